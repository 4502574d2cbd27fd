module mbc_caller #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sti_valid,
  output logic         sti_ready,
  input  logic [127:0] sti_data,
  input  logic         sti_last,
  input  logic         pls_valid,
  output logic         pls_ready,
  input  logic [127:0] pls_data,
  input  logic         pls_last,
  output logic         sto_valid,
  input  logic         sto_ready,
  output logic [127:0] sto_data,
  output logic         sto_last,
  output logic         call_valid,
  input  logic         call_ready,
  output logic [63:0]  call_data,
  output logic         crd_pulse,
  output logic         crd_well,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,
  output logic         reg_idle,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         pulse_valid;
  logic [95:0]  pulse_features;
  logic [31:0]  pulse_meta;
  logic         pulse_last;
  logic         pulse_take;
  logic         state_load;
  logic [511:0] state_load_data;
  logic         state_store;
  logic [511:0] state_store_data;
  logic         state_store_done;
  logic         result_valid;
  logic [2:0]   result_label;
  logic [31:0]  result_score;
  logic [31:0]  result_meta;
  logic         result_last;
  logic         engine_hold;
  logic         engine_idle;
  logic [3:0]   shift_r;
  logic [3:0]   shift_z;
  logic [3:0]   shift_n;
  logic         host_req;
  logic         host_we;
  logic [9:0]   host_addr;
  logic [127:0] host_wdata;
  logic         host_ack;
  logic [127:0] host_rdata;

  logic         write_request;
  logic         write_half;
  logic [5:0]   write_slot;
  logic [255:0] write_data;
  logic         write_grant;
  logic         state_written;
  logic         read_request;
  logic         read_half;
  logic [5:0]   read_slot;
  logic         read_grant;
  logic         fifo_write;
  logic [127:0] fifo_write_data;
  logic         slot_taken;
  logic         links_busy;
  logic         call_sent;
  logic         reset_n;

  // the chains are stitched in layout
  assign scan_out = 4'd0;

  // local reset
  // The port reset is registered once before it fans out, because the top's share of the cycle leaves too little
  // for the tree. A reg_req in the first cycle after rst_n rises is lost, so the top must not send one then.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  mbc_ingress u_ingress (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .sti_valid(sti_valid),
    .sti_ready(sti_ready),
    .sti_data(sti_data),
    .sti_last(sti_last),
    .pls_valid(pls_valid),
    .pls_ready(pls_ready),
    .pls_data(pls_data),
    .pls_last(pls_last),
    .write_request(write_request),
    .write_half(write_half),
    .write_slot(write_slot),
    .write_data(write_data),
    .write_grant(write_grant),
    .state_written(state_written),
    .fifo_write(fifo_write),
    .fifo_write_data(fifo_write_data),
    .slot_taken(slot_taken),
    .links_busy(links_busy)
  );

  mbc_pulse_fifo u_pulse_fifo (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .write(fifo_write),
    .write_data(fifo_write_data),
    .state_written(state_written),
    .pulse_valid(pulse_valid),
    .pulse_features(pulse_features),
    .pulse_meta(pulse_meta),
    .pulse_last(pulse_last),
    .pulse_take(pulse_take),
    .crd_pulse(crd_pulse)
  );

  mbc_state_buffer u_state_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .state_load(state_load),
    .state_load_data(state_load_data),
    .state_store(state_store),
    .state_store_data(state_store_data),
    .state_store_done(state_store_done),
    .write_request(write_request),
    .write_half(write_half),
    .write_slot(write_slot),
    .write_data(write_data),
    .write_grant(write_grant),
    .read_request(read_request),
    .read_half(read_half),
    .read_slot(read_slot),
    .read_grant(read_grant)
  );

  mbc_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .pulse_valid(pulse_valid),
    .pulse_features(pulse_features),
    .pulse_meta(pulse_meta),
    .pulse_last(pulse_last),
    .pulse_take(pulse_take),
    .state_load(state_load),
    .state_load_data(state_load_data),
    .state_store(state_store),
    .state_store_data(state_store_data),
    .state_store_done(state_store_done),
    .result_valid(result_valid),
    .result_label(result_label),
    .result_score(result_score),
    .result_meta(result_meta),
    .result_last(result_last),
    .engine_hold(engine_hold),
    .engine_idle(engine_idle),
    .shift_r(shift_r),
    .shift_z(shift_z),
    .shift_n(shift_n),
    .host_req(host_req),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata)
  );

  mbc_egress u_egress (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_label(result_label),
    .result_score(result_score),
    .result_meta(result_meta),
    .result_last(result_last),
    .pulse_take(pulse_take),
    .engine_hold(engine_hold),
    .state_store_done(state_store_done),
    .read_request(read_request),
    .read_half(read_half),
    .read_slot(read_slot),
    .read_grant(read_grant),
    .state_read_data(state_load_data),
    .sto_valid(sto_valid),
    .sto_ready(sto_ready),
    .sto_data(sto_data),
    .sto_last(sto_last),
    .call_valid(call_valid),
    .call_ready(call_ready),
    .call_data(call_data),
    .crd_well(crd_well),
    .call_sent(call_sent)
  );

  mbc_caller_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .reg_idle(reg_idle),
    .host_req(host_req),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .shift_r(shift_r),
    .shift_z(shift_z),
    .shift_n(shift_n),
    .slot_taken(slot_taken),
    .slot_freed(crd_well),
    .pulse_stored(fifo_write),
    .pulse_taken(pulse_take),
    .pulse_finished(result_valid),
    .call_sent(call_sent),
    .links_busy(links_busy),
    .engine_idle(engine_idle)
  );

endmodule
