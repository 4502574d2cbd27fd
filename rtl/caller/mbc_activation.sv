module mbc_activation #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                lane_unload,
  input  logic [41*LANES-1:0] lane_results,
  output logic [5:0]          bias_word,
  input  logic [127:0]        bias_data,
  input  logic                bias_ready,
  input  logic [3:0]          shift_r,
  input  logic [3:0]          shift_z,
  input  logic [3:0]          shift_n,
  output logic [5:0]          unit_index,
  input  logic [7:0]          unit_state,
  output logic                update_write,
  output logic [5:0]          update_index,
  output logic [7:0]          update_value,
  output logic                last_update,
  output logic                label_valid,
  output logic [2:0]          label_index,
  output logic [21:0]         label_logit
);

  localparam int GATE_ROWS = 192;
  localparam int GATE_GROUPS = (GATE_ROWS + LANES - 1) / LANES;
  localparam bit PARTIAL_GROUP = GATE_GROUPS * LANES != GATE_ROWS;
  localparam int LANE_BITS = LANES > 16 ? 5 : 4;

  // row kinds, the top two bits of the row number
  localparam logic [1:0] KIND_R = 2'd0;
  localparam logic [1:0] KIND_Z = 2'd1;
  localparam logic [1:0] KIND_N = 2'd2;
  localparam logic [1:0] KIND_OUTPUT = 2'd3;

  logic                 draining;
  logic [LANE_BITS-1:0] lane;
  logic [7:0]           row;
  logic [1:0]           kind;
  logic                 issue;
  logic                 group_last;
  logic [40:0]          result;
  logic [2:0]           half;
  logic [15:0]          bias_low;
  logic [15:0]          bias_high;
  logic signed [15:0]   state_bias;
  logic signed [15:0]   input_bias;

  logic [6:1]           valid;
  logic [7:0]           row_1;
  logic [7:0]           row_2;
  logic [7:0]           row_3;
  logic [7:0]           row_4;
  logic [5:0]           unit_5;
  logic [5:0]           unit_6;

  logic signed [21:0]   lane_state;
  logic signed [18:0]   lane_input;
  logic signed [7:0]    r_value;
  logic signed [29:0]   scaled;
  logic [3:0]           shift;
  logic signed [21:0]   half_unit;
  logic signed [21:0]   shifted;
  logic signed [8:0]    z_value;
  logic signed [8:0]    difference;
  logic signed [21:0]   state_sum;
  logic signed [18:0]   input_sum;
  logic signed [21:0]   gated;
  logic signed [18:0]   input_2;
  logic signed [21:0]   rounded;
  logic [3:0]           shift_3;
  logic [7:0]           quantized;
  logic signed [7:0]    candidate;
  logic signed [7:0]    old_state;
  logic signed [16:0]   blend;
  logic signed [9:0]    update_sum;
  logic signed [7:0]    candidate_6;

  logic [511:0]         r_store;
  logic [511:0]         z_store;
  logic [7:0]           function_value;
  logic                 r_shift;
  logic                 z_shift;
  logic                 r_clk;
  logic                 z_clk;

  // drain, one row a cycle once its bias word is in
  assign kind = row[7:6];
  assign issue = draining && bias_ready;

  if (PARTIAL_GROUP) begin : g_partial
    assign group_last = lane == LANE_BITS'(LANES - 1) || row == 8'd191 || row == 8'd198;
  end else begin : g_whole
    assign group_last = lane == LANE_BITS'(LANES - 1) || row == 8'd198;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      lane <= '0;
      row <= '0;
    end else begin
      if (lane_unload) begin
        draining <= 1'b1;
      end else if (issue && group_last) begin
        draining <= 1'b0;
      end
      if (issue) begin
        lane <= group_last ? '0 : lane + 1'b1;
        row <= row == 8'd198 ? 8'd0 : row + 8'd1;
      end
    end
  end

  // two bias bytes a row, four for an n row
  always_comb begin
    case (kind)
      KIND_N: bias_word = {2'b01, row[5:2]};
      KIND_OUTPUT: bias_word = 6'd32;
      default: bias_word = {2'b00, row[6:3]};
    endcase
  end

  assign half = kind == KIND_N ? {row[1:0], 1'b0} : row[2:0];
  assign bias_low = bias_data[16*half +: 16];
  assign bias_high = bias_data[16*{row[1:0], 1'b1} +: 16];
  assign state_bias = kind == KIND_N ? bias_high : bias_low;
  assign input_bias = kind == KIND_N ? bias_low : 16'd0;

  // bias add
  assign result = lane_results[41*lane +: 41];
  assign lane_state = result[21:0];
  assign lane_input = result[40:22];

  always_ff @(posedge clk) begin
    state_sum <= lane_state + 22'(state_bias);
    input_sum <= lane_input + 19'(input_bias);
    row_1 <= row;
  end

  assign label_valid = valid[1] && row_1[7:6] == KIND_OUTPUT;
  assign label_index = row_1[2:0];
  assign label_logit = state_sum;

  // r times the state part
  // r and z rows pass unscaled, as if r were 1.0, so that all rows share the rounding below.
  assign r_value = {1'b0, r_store[6:0]};
  assign scaled = r_value * state_sum;

  always_ff @(posedge clk) begin
    if (row_1[7:6] == KIND_N && !r_store[7]) begin
      gated <= 22'(scaled >>> 7);
    end else begin
      gated <= state_sum;
    end
    input_2 <= input_sum;
    row_2 <= row_1;
  end

  // sum and rounding
  always_comb begin
    case (row_2[7:6])
      KIND_R: shift = shift_r;
      KIND_Z: shift = shift_z;
      default: shift = shift_n;
    endcase
  end

  assign half_unit = shift == 4'd0 ? 22'sd0 : 22'sd1 <<< (shift - 4'd1);

  always_ff @(posedge clk) begin
    rounded <= 22'(input_2) + gated + half_unit;
    shift_3 <= shift;
    row_3 <= row_2;
  end

  // shift and saturate
  assign shifted = rounded >>> shift_3;

  always_ff @(posedge clk) begin
    if (shifted > 22'sd127) begin
      quantized <= 8'd127;
    end else if (shifted < -22'sd128) begin
      quantized <= 8'd128;
    end else begin
      quantized <= shifted[7:0];
    end
    row_4 <= row_3;
  end

  // sigmoid into the r and z stores, tanh for n rows
  mbc_piecewise_linear u_function (
    .value(quantized),
    .tanh(row_4[7:6] == KIND_N),
    .result(function_value)
  );

  assign unit_index = row_4[5:0];

  always_ff @(posedge clk) begin
    candidate <= function_value;
    old_state <= unit_state;
    unit_5 <= row_4[5:0];
  end

  // z (h - n)
  assign z_value = {1'b0, z_store[7:0]};
  assign difference = 9'(old_state) - 9'(candidate);

  always_ff @(posedge clk) begin
    blend <= z_value * difference;
    candidate_6 <= candidate;
    unit_6 <= unit_5;
  end

  // h' into the next-state register
  // The blend lies between n and h, so the sum never needs saturation.
  assign update_sum = 10'(candidate_6) + 10'((blend + 17'sd64) >>> 7);
  assign update_write = valid[6];
  assign update_index = unit_6;
  assign update_value = update_sum[7:0];
  assign last_update = valid[6] && unit_6 == 6'd63;

  // stage valids
  // Output rows leave the pipeline after stage 1, and r and z rows after stage 4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid[1] <= issue;
      valid[2] <= valid[1] && row_1[7:6] != KIND_OUTPUT;
      valid[3] <= valid[2];
      valid[4] <= valid[3];
      valid[5] <= valid[4] && row_4[7:6] == KIND_N;
      valid[6] <= valid[5];
    end
  end

  // r and z stores, filled in unit order and read once in the same order
  assign r_shift = (valid[4] && row_4[7:6] == KIND_R) || (valid[1] && row_1[7:6] == KIND_N);
  assign z_shift = (valid[4] && row_4[7:6] == KIND_Z) || valid[5];

  mbc_clock_gate u_r_gate (
    .clk(clk),
    .enable(r_shift),
    .test_en(scan_en),
    .gated_clk(r_clk)
  );

  mbc_clock_gate u_z_gate (
    .clk(clk),
    .enable(z_shift),
    .test_en(scan_en),
    .gated_clk(z_clk)
  );

  always_ff @(posedge r_clk) begin
    r_store <= {function_value, r_store[511:8]};
  end

  always_ff @(posedge z_clk) begin
    z_store <= {function_value, z_store[511:8]};
  end

  no_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    !lane_unload || !draining);

  update_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    !valid[6] || (update_sum >= -10'sd128 && update_sum <= 10'sd127));

  stores_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(valid[4] && row_4[7:6] == KIND_R && valid[1] && row_1[7:6] == KIND_N));

endmodule
