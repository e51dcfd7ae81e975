module pic_top_lane_probe (
  input logic [1:0] gated_clock
);

  timeunit 1ns;
  timeprecision 1ps;

  int part = -1;

  // The partition's number is read from the instance above the probe (u_part0 to u_part3), so that
  // one bind serves the RTL, the routed netlists and sign-off's renamed copies alike.
  function automatic int part_of(string scope);
    int dot;
    int at;
    dot = -1;
    for (int i = scope.len() - 1; i >= 0; i--) begin
      if (scope[i] == ".") begin
        dot = i;
        break;
      end
    end
    at = dot - 1;
    while (at >= 0 && (scope[at] == " " || scope[at] == "\\")) begin
      at--;
    end
    if (at < 4 || scope.substr(at - 4, at - 1) != "part" || scope[at] < "0" || scope[at] > "3") begin
      return -1;
    end
    return scope[at] - "0";
  endfunction

  initial begin
    part = part_of($sformatf("%m"));
    if (part < 0) begin
      pic_top_tb_lanes_pkg::unplaced.push_back($sformatf("%m"));
    end else begin
      pic_top_tb_lanes_pkg::probes[part]++;
    end
  end

  // gated clock edges
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always @(posedge gated_clock[lane]) begin
      if (part >= 0) begin
        pic_top_tb_lanes_pkg::gated_pulses[2 * part + lane]++;
      end
    end
  end

endmodule

// This file stays out of the top's bench file list, because sign-off refuses a bench that binds
// into the design. The droop checks compile it after the bench and run with +droop_lanes.
// The partition's routed netlist holds each lane's gate as an escaped cell name, which
// PIC_TB_PART_NETLIST selects.
`ifdef PIC_TB_PART_NETLIST
bind pic_part pic_top_lane_probe u_lane_probe (
  .gated_clock ({\g_lane[1].u_lane.u_clock_gate.u_icg .GCLK, \g_lane[0].u_lane.u_clock_gate.u_icg .GCLK})
);
`else
bind pic_part pic_top_lane_probe u_lane_probe (
  .gated_clock ({g_lane[1].u_lane.u_clock_gate.gclk, g_lane[0].u_lane.u_clock_gate.gclk})
);
`endif
