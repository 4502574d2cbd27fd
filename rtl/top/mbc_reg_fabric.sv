module mbc_reg_fabric (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            issue,
  input  logic [7:0]      target,
  input  logic            request_we,
  input  logic [11:0]     request_addr,
  input  logic [31:0]     request_wdata,
  output logic [7:0]      reg_req,
  output logic [7:0]      reg_we,
  output logic [7:0][11:0] reg_addr,
  output logic [7:0][31:0] reg_wdata,
  input  logic [7:0]      reg_ack,
  input  logic [7:0][31:0] reg_rdata,
  input  logic [7:0]      reg_err,
  input  logic [7:0]      reg_idle,
  output logic [7:0]      response_ack,
  output logic            response_err,
  output logic [31:0]     response_rdata,
  output logic [7:0]      caller_idle
);

  logic [31:0] acked_rdata;

  // request band register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_req <= '0;
    end else begin
      reg_req <= {8{issue}} & target;
    end
  end

  // one request register for each caller port, loaded only for its target
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (issue && target[i]) begin
        reg_we[i] <= request_we;
        reg_addr[i] <= request_addr;
        reg_wdata[i] <= request_wdata;
      end
    end
  end

  // response band register
  always_comb begin
    acked_rdata = '0;
    for (int i = 0; i < 8; i++) begin
      acked_rdata = acked_rdata | (reg_rdata[i] & {32{reg_ack[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_ack <= '0;
      caller_idle <= '1;
    end else begin
      response_ack <= reg_ack;
      caller_idle <= reg_idle;
    end
  end

  always_ff @(posedge clk) begin
    response_err <= |(reg_err & reg_ack);
    response_rdata <= acked_rdata;
  end

endmodule
