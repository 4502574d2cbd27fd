module mbc_engine #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pulse_valid,
  input  logic [95:0]  pulse_features,
  input  logic [31:0]  pulse_meta,
  input  logic         pulse_last,
  output logic         pulse_take,
  output logic         state_load,
  input  logic [511:0] state_load_data,
  output logic         state_store,
  output logic [511:0] state_store_data,
  input  logic         state_store_done,
  output logic         result_valid,
  output logic [2:0]   result_label,
  output logic [31:0]  result_score,
  output logic [31:0]  result_meta,
  output logic         result_last,
  input  logic         engine_hold,
  output logic         engine_idle,
  input  logic [3:0]   shift_r,
  input  logic [3:0]   shift_z,
  input  logic [3:0]   shift_n,
  input  logic         host_req,
  input  logic         host_we,
  input  logic [9:0]   host_addr,
  input  logic [127:0] host_wdata,
  output logic         host_ack,
  output logic [127:0] host_rdata
);

  logic                running;
  logic                fetch_valid;
  logic                fetch_first;
  logic [4:0]          fetch_bytes;
  logic [6:0]          column;
  logic                output_group;
  logic                output_start;
  logic                current_load;
  logic                current_from_port;
  logic                lane_restart;
  logic                lane_capture;
  logic                lane_unload;
  logic                last_update;

  logic [511:0]        macro_words;
  logic [3:0]          align_offset;
  logic [1:0]          align_macro;
  logic                align_keep;
  logic                align_second;
  logic [5:0]          bias_word;
  logic [127:0]        bias_data;
  logic                bias_ready;
  logic [8*LANES-1:0]  lane_weights;

  logic [7:0]          operand;
  logic [5:0]          unit_index;
  logic [7:0]          unit_state;
  logic                update_write;
  logic [5:0]          update_index;
  logic [7:0]          update_value;

  logic [41*LANES-1:0] lane_results;
  logic                capture_clk;
  logic                unload_clk;

  logic                label_valid;
  logic [2:0]          label_index;
  logic [21:0]         label_logit;

  mbc_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .pulse_valid(pulse_valid),
    .pulse_last(pulse_last),
    .engine_hold(engine_hold),
    .state_store_done(state_store_done),
    .last_update(last_update),
    .result_valid(result_valid),
    .pulse_take(pulse_take),
    .state_load(state_load),
    .state_store(state_store),
    .engine_idle(engine_idle),
    .running(running),
    .fetch_valid(fetch_valid),
    .fetch_first(fetch_first),
    .fetch_bytes(fetch_bytes),
    .column(column),
    .output_group(output_group),
    .output_start(output_start),
    .current_load(current_load),
    .current_from_port(current_from_port),
    .lane_restart(lane_restart),
    .lane_capture(lane_capture),
    .lane_unload(lane_unload)
  );

  mbc_weight_store #(
    .LANES(LANES)
  ) u_weight_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fetch_valid(fetch_valid),
    .fetch_first(fetch_first),
    .fetch_bytes(fetch_bytes),
    .running(running),
    .bias_word(bias_word),
    .host_req(host_req),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .macro_words(macro_words),
    .align_offset(align_offset),
    .align_macro(align_macro),
    .align_keep(align_keep),
    .align_second(align_second),
    .bias_data(bias_data),
    .bias_ready(bias_ready)
  );

  mbc_weight_aligner #(
    .LANES(LANES)
  ) u_weight_aligner (
    .clk(clk),
    .scan_en(scan_en),
    .macro_words(macro_words),
    .offset(align_offset),
    .first_macro(align_macro),
    .keep(align_keep),
    .second(align_second),
    .lane_weights(lane_weights)
  );

  mbc_state_register u_state_register (
    .clk(clk),
    .scan_en(scan_en),
    .pulse_take(pulse_take),
    .pulse_features(pulse_features),
    .column(column),
    .output_group(output_group),
    .current_load(current_load),
    .current_from_port(current_from_port),
    .state_load_data(state_load_data),
    .unit_index(unit_index),
    .unit_state(unit_state),
    .update_write(update_write),
    .update_index(update_index),
    .update_value(update_value),
    .operand(operand),
    .next_state(state_store_data)
  );

  // lanes
  // Every lane captures its input sum and loads its result in the same cycle, so one gate serves each bank.
  mbc_clock_gate u_capture_gate (
    .clk(clk),
    .enable(lane_capture),
    .test_en(scan_en),
    .gated_clk(capture_clk)
  );

  mbc_clock_gate u_unload_gate (
    .clk(clk),
    .enable(lane_unload),
    .test_en(scan_en),
    .gated_clk(unload_clk)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    mbc_lane u_lane (
      .clk(clk),
      .capture_clk(capture_clk),
      .unload_clk(unload_clk),
      .weight(lane_weights[8*i +: 8]),
      .operand(operand),
      .restart_ahead(lane_restart),
      .result(lane_results[41*i +: 41])
    );
  end

  mbc_activation #(
    .LANES(LANES)
  ) u_activation (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lane_unload(lane_unload),
    .lane_results(lane_results),
    .bias_word(bias_word),
    .bias_data(bias_data),
    .bias_ready(bias_ready),
    .shift_r(shift_r),
    .shift_z(shift_z),
    .shift_n(shift_n),
    .unit_index(unit_index),
    .unit_state(unit_state),
    .update_write(update_write),
    .update_index(update_index),
    .update_value(update_value),
    .last_update(last_update),
    .label_valid(label_valid),
    .label_index(label_index),
    .label_logit(label_logit)
  );

  mbc_output_layer u_output_layer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pulse_take(pulse_take),
    .pulse_meta(pulse_meta),
    .pulse_last(pulse_last),
    .output_start(output_start),
    .label_valid(label_valid),
    .label_index(label_index),
    .label_logit(label_logit),
    .result_valid(result_valid),
    .result_label(result_label),
    .result_score(result_score),
    .result_meta(result_meta),
    .result_last(result_last)
  );

endmodule
