package pic_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // xorshift generator, so every simulator draws the same sequence for a seed
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    if (random_state == 0) begin
      random_state = 64'd1;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + (random_word() % (high - low + 1));
  endfunction

  function automatic bit random_chance(int unsigned percent);
    return (random_word() % 100) < percent;
  endfunction

  // primitive fields
  function automatic int unsigned box_tiles(logic [159:0] prim);
    int unsigned x_min = prim[100:96];
    int unsigned y_min = prim[105:101];
    int unsigned x_max = prim[110:106];
    int unsigned y_max = prim[115:111];
    if (x_min > x_max || y_min > y_max) begin
      return 0;
    end
    return (x_max - x_min + 1) * (y_max - y_min + 1);
  endfunction

  function automatic bit box_empty(logic [159:0] prim);
    return box_tiles(prim) == 0;
  endfunction

endpackage
