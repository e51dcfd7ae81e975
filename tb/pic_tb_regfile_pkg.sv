package pic_tb_regfile_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Frozen-cycle check of the register files (sim/fakeregfile_128x64.sv), which the model runs at
  // its pins. A bench that knows the lanes' frozen edges sets judging and frozen with nonblocking
  // assignments at each core_clk edge, for the edge that comes next: the models read them at
  // their clock edges, before the update. Without judging (the top's bench) the models judge
  // nothing, so a bench that relies on the check must also compare the counts below.
  localparam int unsigned MAX_MACROS = 256;

  // set by the bench
  bit judging = 1'b0;
  bit frozen = 1'b0;

  // written by the models: each one registers at time zero and counts its judged edges
  int unsigned macros = 0;
  string macro_name [MAX_MACROS];
  longint unsigned frozen_read_edges [MAX_MACROS + 1] = '{default: 0};
  longint unsigned frozen_write_edges [MAX_MACROS + 1] = '{default: 0};
  longint unsigned reads [MAX_MACROS + 1] = '{default: 0};
  longint unsigned writes [MAX_MACROS + 1] = '{default: 0};

  // a model past MAX_MACROS counts in the spare last slot, and macros tells the bench so
  function automatic int unsigned register_macro(string name);
    int unsigned id;
    id = macros < MAX_MACROS ? macros : MAX_MACROS;
    if (id < MAX_MACROS) begin
      macro_name[id] = name;
    end
    macros++;
    return id;
  endfunction

endpackage
