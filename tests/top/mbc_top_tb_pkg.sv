package mbc_top_tb_pkg;

  // stub behaviour, set by the bench
  int unsigned sti_ready_percent = 70;
  int unsigned pls_ready_percent = 70;
  int unsigned sto_gap_percent = 20;
  int unsigned engine_cycles_min = 8;
  int unsigned engine_cycles_max = 40;
  int unsigned reg_latency_max = 6;

  int unsigned stub_errors = 0;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // stand-in for the engine: label, score and state update of one pulse
  function automatic logic [2:0] label_of(input logic [127:0] pulse);
    return 3'(mix(pulse[31:0] ^ pulse[127:96] ^ pulse[63:32]) % 7);
  endfunction

  function automatic logic [31:0] score_of(input logic [127:0] pulse);
    return mix(pulse[95:64] + pulse[127:96]);
  endfunction

  function automatic logic [511:0] next_state(input logic [511:0] state, input logic [127:0] pulse);
    return {state[503:0], state[511:504]} ^ {416'd0, pulse[95:0]};
  endfunction

  function automatic logic [63:0] record_of(input logic [127:0] pulse);
    return {score_of(pulse), 1'b0, 3'd0, 1'b0, label_of(pulse), 2'b00, pulse[101:96], pulse[127:112]};
  endfunction

endpackage
