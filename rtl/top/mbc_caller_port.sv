module mbc_caller_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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
  input  logic         sto_start,
  input  logic [128:0] sto_chain_in,
  output logic [128:0] sto_chain_out,
  output logic         call_valid,
  input  logic         call_ready_next,
  input  logic [56:0]  call_chain_in,
  output logic [56:0]  call_chain_out,
  output logic         pulse_returned,
  output logic         well_returned,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  input  logic [32:0]  reg_chain_in,
  output logic [32:0]  reg_chain_out,
  output logic         reg_idle,

  output logic         caller_sti_valid,
  input  logic         caller_sti_ready,
  output logic [127:0] caller_sti_data,
  output logic         caller_sti_last,
  output logic         caller_pls_valid,
  input  logic         caller_pls_ready,
  output logic [127:0] caller_pls_data,
  output logic         caller_pls_last,
  input  logic         caller_sto_valid,
  output logic         caller_sto_ready,
  input  logic [127:0] caller_sto_data,
  input  logic         caller_sto_last,
  input  logic         caller_call_valid,
  output logic         caller_call_ready,
  input  logic [63:0]  caller_call_data,
  input  logic         caller_crd_pulse,
  input  logic         caller_crd_well,
  output logic         caller_reg_req,
  output logic         caller_reg_we,
  output logic [11:0]  caller_reg_addr,
  output logic [31:0]  caller_reg_wdata,
  input  logic         caller_reg_ack,
  input  logic [31:0]  caller_reg_rdata,
  input  logic         caller_reg_err,
  input  logic         caller_reg_idle
);

  logic         sto_select;
  logic         call_ready;
  logic         request_clk;
  logic         response_clk;
  logic         sto_last;
  logic [127:0] sto_data;
  logic [56:0]  call_record;
  logic         reg_err;
  logic [31:0]  reg_rdata;

  // Local copies of the merges' grant and ready registers, so that the chains start at a register of the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sto_select <= 1'b0;
      call_ready <= 1'b0;
    end else begin
      sto_select <= sto_start || (sto_select && !(sto_valid && sto_ready && sto_last));
      call_ready <= call_ready_next;
    end
  end

  // A stage ignores a take while it is empty, so the far side's ready serves as the take.

  // toward the caller
  mbc_link_in #(
    .WIDTH(129)
  ) u_sti (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(sti_valid),
    .in_ready(sti_ready),
    .in_data({sti_last, sti_data}),
    .head_valid(caller_sti_valid),
    .head_data({caller_sti_last, caller_sti_data}),
    .head_take(caller_sti_ready)
  );

  mbc_link_in #(
    .WIDTH(129)
  ) u_pls (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(pls_valid),
    .in_ready(pls_ready),
    .in_data({pls_last, pls_data}),
    .head_valid(caller_pls_valid),
    .head_data({caller_pls_last, caller_pls_data}),
    .head_take(caller_pls_ready)
  );

  // from the caller
  mbc_link_in #(
    .WIDTH(129)
  ) u_sto (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(caller_sto_valid),
    .in_ready(caller_sto_ready),
    .in_data({caller_sto_last, caller_sto_data}),
    .head_valid(sto_valid),
    .head_data({sto_last, sto_data}),
    .head_take(sto_ready)
  );

  // Bits 31, 27 and 23:22 of a record are zero and the instance field (30:28) is filled in by the merge, so the
  // stage holds only the other 57 bits.
  mbc_link_in #(
    .WIDTH(57)
  ) u_call (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(caller_call_valid),
    .in_ready(caller_call_ready),
    .in_data({caller_call_data[63:32], caller_call_data[26:24], caller_call_data[21:0]}),
    .head_valid(call_valid),
    .head_data(call_record),
    .head_take(call_ready)
  );

  // credit returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_returned <= 1'b0;
      well_returned <= 1'b0;
    end else begin
      pulse_returned <= caller_crd_pulse;
      well_returned <= caller_crd_well;
    end
  end

  // register access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      caller_reg_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_idle <= 1'b1;
    end else begin
      caller_reg_req <= reg_req;
      reg_ack <= caller_reg_ack;
      reg_idle <= caller_reg_idle;
    end
  end

  mbc_clock_gate u_request_gate (
    .clk(clk),
    .enable(reg_req),
    .test_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    caller_reg_we <= reg_we;
    caller_reg_addr <= reg_addr;
    caller_reg_wdata <= reg_wdata;
  end

  mbc_clock_gate u_response_gate (
    .clk(clk),
    .enable(caller_reg_ack),
    .test_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    reg_rdata <= caller_reg_rdata;
    reg_err <= caller_reg_err;
  end

  // Returned words are masked here and ORed along a chain of ports toward the merges, so that one word for each half
  // of the band runs to the middle instead of one for each caller.
  assign sto_chain_out = sto_chain_in | ({sto_last, sto_data} & {129{sto_select}});
  assign call_chain_out = call_chain_in | (call_record & {57{call_ready}});
  assign reg_chain_out = reg_chain_in | ({reg_err, reg_rdata} & {33{reg_ack}});

endmodule
