module mbc_state_register (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         pulse_take,
  input  logic [95:0]  pulse_features,
  input  logic [6:0]   column,
  input  logic         output_group,
  input  logic         current_load,
  input  logic         current_from_port,
  input  logic [511:0] state_load_data,
  input  logic [5:0]   unit_index,
  output logic [7:0]   unit_state,
  input  logic         update_write,
  input  logic [5:0]   update_index,
  input  logic [7:0]   update_value,
  output logic [7:0]   operand,
  output logic [511:0] next_state
);

  logic [95:0]  features;
  logic [511:0] current;
  logic [5:0]   state_index;
  logic         input_column;
  logic [63:0]  candidates;
  logic [2:0]   candidate_select;
  logic         features_clk;
  logic         current_clk;

  // pulse features
  mbc_clock_gate u_features_gate (
    .clk(clk),
    .enable(pulse_take),
    .test_en(scan_en),
    .gated_clk(features_clk)
  );

  always_ff @(posedge features_clk) begin
    features <= pulse_features;
  end

  // current state
  mbc_clock_gate u_current_gate (
    .clk(clk),
    .enable(current_load),
    .test_en(scan_en),
    .gated_clk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= current_from_port ? state_load_data : next_state;
  end

  assign unit_state = current[8*unit_index +: 8];

  // next state, one byte a cycle
  for (genvar b = 0; b < 64; b++) begin : g_next
    logic byte_clk;
    logic [7:0] value;

    mbc_clock_gate u_byte_gate (
      .clk(clk),
      .enable(update_write && update_index == 6'(b)),
      .test_en(scan_en),
      .gated_clk(byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      value <= update_value;
    end

    assign next_state[8*b +: 8] = value;
  end

  // operand select, first level
  // The output group reads the next state, every gate group the current state and features.
  assign state_index = column[5:0] - 6'd12;
  assign input_column = column < 7'd12;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 8; a++) begin
      if (a == 0 && input_column) begin
        candidates[0 +: 8] <= features[8*column[3:0] +: 8];
      end else if (output_group) begin
        candidates[8*a +: 8] <= next_state[8*(8*a + int'(state_index[2:0])) +: 8];
      end else begin
        candidates[8*a +: 8] <= current[8*(8*a + int'(state_index[2:0])) +: 8];
      end
    end
    candidate_select <= input_column ? 3'd0 : state_index[5:3];
  end

  // broadcast byte
  always_ff @(posedge clk) begin
    operand <= candidates[8*candidate_select +: 8];
  end

endmodule
