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

  typedef struct packed {
    logic [29:0] sum;
    logic [29:0] carry;
  } carry_save_t;

  // three rows into two
  function automatic carry_save_t compress(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    carry_save_t reduced;
    reduced.sum = a ^ b ^ c;
    reduced.carry = {(a[28:0] & b[28:0]) | (a[28:0] & c[28:0]) | (b[28:0] & c[28:0]), 1'b0};
    return reduced;
  endfunction

  logic                 draining;
  logic [LANE_BITS-1:0] lane;
  logic [7:0]           row;
  logic [1:0]           kind;
  logic                 issue;
  logic                 group_last;
  logic [2:0]           half;
  logic [15:0]          bias_low;
  logic [15:0]          bias_high;

  logic [9:1]           valid;
  logic [7:0]           row_1;
  logic [7:0]           row_2;
  logic [7:0]           row_3;
  logic [7:0]           row_4;
  logic [7:0]           row_5;
  logic [5:0]           unit_6;
  logic [5:0]           unit_7;
  logic [5:0]           unit_8;
  logic [5:0]           unit_9;

  logic [40:0]          result;
  logic signed [15:0]   state_bias;
  logic signed [15:0]   input_bias;
  logic [11:0]          shifts;
  logic [3:0]           shift;
  logic [3:0]           shift_2;
  logic [3:0]           shift_3;
  logic [3:0]           shift_4;
  logic [14:0]          half_unit;
  logic signed [21:0]   lane_state;
  logic signed [18:0]   lane_input;
  logic signed [21:0]   state_sum;
  logic signed [18:0]   input_sum;
  logic [7:0]           multiplier;
  logic [29:0]          state_wide;
  logic [8:0][29:0]     rows;
  carry_save_t [2:0]    level_1;
  carry_save_t [1:0]    level_2;
  carry_save_t          level_3;
  carry_save_t          level_4;
  logic [29:0]          product_sum;
  logic [29:0]          product_carry;
  logic signed [29:0]   rounding_sum;
  logic signed [21:0]   rounded;
  logic signed [21:0]   shifted;
  logic [7:0]           quantized;
  logic signed [7:0]    candidate;
  logic signed [7:0]    old_state;
  logic signed [8:0]    difference;
  logic signed [7:0]    candidate_7;
  logic signed [4:0]    z_high;
  logic signed [4:0]    z_low;
  logic signed [12:0]   blend_high;
  logic signed [12:0]   blend_low;
  logic signed [7:0]    candidate_8;
  logic signed [17:0]   update_sum;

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

  // lane and bias select
  always_ff @(posedge clk) begin
    result <= lane_results[41*lane +: 41];
    state_bias <= kind == KIND_N ? bias_high : bias_low;
    input_bias <= kind == KIND_N ? bias_low : 16'd0;
    row_1 <= row;
  end

  // bias add, the r operand and the rounding half
  // SHIFT is registered here to cut the path from the register block. It changes only while the caller is idle, so
  // the extra cycle is never seen.
  always_ff @(posedge clk) begin
    shifts <= {shift_n, shift_z, shift_r};
  end

  always_comb begin
    case (row_1[7:6])
      KIND_R: shift = shifts[3:0];
      KIND_Z: shift = shifts[7:4];
      default: shift = shifts[11:8];
    endcase
  end

  assign lane_state = result[21:0];
  assign lane_input = result[40:22];

  // r and z rows take 128 as their r, so that all rows share the sums below.
  always_ff @(posedge clk) begin
    state_sum <= lane_state + 22'(state_bias);
    input_sum <= lane_input + 19'(input_bias);
    multiplier <= row_1[7:6] == KIND_N ? r_store[7:0] : 8'd128;
    half_unit <= shift == 4'd0 ? 15'd0 : 15'd1 << (shift - 4'd1);
    shift_2 <= shift;
    row_2 <= row_1;
  end

  assign label_valid = valid[2] && row_2[7:6] == KIND_OUTPUT;
  assign label_index = row_2[2:0];
  assign label_logit = state_sum;

  // r times the state part, as a sum and a carry row
  // The input part and the rounding half go in scaled by 128, so the shift by 7 below still rounds only r times the
  // state part. r is at most 128, so its top two bits share a row.
  assign state_wide = 30'(state_sum);

  for (genvar i = 0; i < 6; i++) begin : g_row
    assign rows[i] = multiplier[i] ? state_wide << i : 30'd0;
  end

  assign rows[6] = multiplier[7] ? state_wide << 7 : multiplier[6] ? state_wide << 6 : 30'd0;
  assign rows[7] = 30'(input_sum) << 7;
  assign rows[8] = 30'(half_unit) << 7;

  // 3:2 reduction
  assign level_1[0] = compress(rows[0], rows[1], rows[2]);
  assign level_1[1] = compress(rows[3], rows[4], rows[5]);
  assign level_1[2] = compress(rows[6], rows[7], rows[8]);
  assign level_2[0] = compress(level_1[0].sum, level_1[0].carry, level_1[1].sum);
  assign level_2[1] = compress(level_1[1].carry, level_1[2].sum, level_1[2].carry);
  assign level_3 = compress(level_2[0].sum, level_2[0].carry, level_2[1].sum);
  assign level_4 = compress(level_3.sum, level_3.carry, level_2[1].carry);

  always_ff @(posedge clk) begin
    product_sum <= level_4.sum;
    product_carry <= level_4.carry;
    shift_3 <= shift_2;
    row_3 <= row_2;
  end

  // sum and rounding
  assign rounding_sum = product_sum + product_carry;

  always_ff @(posedge clk) begin
    rounded <= 22'(rounding_sum >>> 7);
    shift_4 <= shift_3;
    row_4 <= row_3;
  end

  // shift and saturate
  assign shifted = rounded >>> shift_4;

  always_ff @(posedge clk) begin
    if (shifted > 22'sd127) begin
      quantized <= 8'd127;
    end else if (shifted < -22'sd128) begin
      quantized <= 8'd128;
    end else begin
      quantized <= shifted[7:0];
    end
    row_5 <= row_4;
  end

  // sigmoid into the r and z stores, tanh for n rows
  mbc_piecewise_linear u_function (
    .value(quantized),
    .tanh(row_5[7:6] == KIND_N),
    .result(function_value)
  );

  assign unit_index = row_5[5:0];

  always_ff @(posedge clk) begin
    candidate <= function_value;
    old_state <= unit_state;
    unit_6 <= row_5[5:0];
  end

  // h - n
  always_ff @(posedge clk) begin
    difference <= 9'(old_state) - 9'(candidate);
    candidate_7 <= candidate;
    unit_7 <= unit_6;
  end

  // z (h - n), one half of z each
  assign z_high = {1'b0, z_store[7:4]};
  assign z_low = {1'b0, z_store[3:0]};

  always_ff @(posedge clk) begin
    blend_high <= z_high * difference;
    blend_low <= z_low * difference;
    candidate_8 <= candidate_7;
    unit_8 <= unit_7;
  end

  // h' into the next-state register
  // n goes in scaled by 128, with the rounding 64 in its empty low bits. The result lies between n and h, so it
  // never needs saturation.
  assign update_sum = (18'(blend_high) <<< 4) + 18'(blend_low) + 18'(signed'({candidate_8, 7'b1000000}));

  always_ff @(posedge clk) begin
    update_value <= update_sum[14:7];
    unit_9 <= unit_8;
  end

  assign update_write = valid[9];
  assign update_index = unit_9;
  assign last_update = valid[9] && unit_9 == 6'd63;

  // stage valids
  // Output rows leave the pipeline after stage 2, and r and z rows after stage 5.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid[1] <= issue;
      valid[2] <= valid[1];
      valid[3] <= valid[2] && row_2[7:6] != KIND_OUTPUT;
      valid[4] <= valid[3];
      valid[5] <= valid[4];
      valid[6] <= valid[5] && row_5[7:6] == KIND_N;
      valid[7] <= valid[6];
      valid[8] <= valid[7];
      valid[9] <= valid[8];
    end
  end

  // r and z stores, filled in unit order and read once in the same order
  assign r_shift = (valid[5] && row_5[7:6] == KIND_R) || (valid[1] && row_1[7:6] == KIND_N);
  assign z_shift = (valid[5] && row_5[7:6] == KIND_Z) || valid[7];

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

`ifndef SYNTHESIS
  // The assertions hold once a reset has acted. Before the first one the registers keep their power-up values, and
  // at the top the callers' reset arrives a few cycles late through its synchronizer. The flag serves only the
  // assertions, so it stands with them outside synthesis.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_overrun: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !lane_unload || !draining);

  update_in_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !valid[8] || (update_sum >>> 7 >= -18'sd128 && update_sum >>> 7 <= 18'sd127));

  stores_apart: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(valid[5] && row_5[7:6] == KIND_R && valid[1] && row_1[7:6] == KIND_N));
`endif

endmodule
