module mbc_reg_fabric (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            issue,
  input  logic [7:0]      target,
  input  logic            request_we,
  input  logic [11:0]     request_addr,
  input  logic [31:0]     request_wdata,
  output logic [7:0]      reg_req,
  output logic            reg_we,
  output logic [11:0]     reg_addr,
  output logic [31:0]     reg_wdata,
  input  logic [7:0]      reg_ack,
  input  logic [32:0]     west_chain,
  input  logic [32:0]     east_chain,
  input  logic [7:0]      reg_idle,
  output logic [7:0]      response_ack,
  output logic            response_err,
  output logic [31:0]     response_rdata,
  output logic [7:0]      caller_idle
);

  // request band register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_req <= '0;
    end else begin
      reg_req <= {8{issue}} & target;
    end
  end

  // One request register serves every port, since a port loads it only in the cycle of its own request.
  always_ff @(posedge clk) begin
    if (issue) begin
      reg_we <= request_we;
      reg_addr <= request_addr;
      reg_wdata <= request_wdata;
    end
  end

  // response band register, from the ports' chains of acknowledged words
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
    {response_err, response_rdata} <= west_chain | east_chain;
  end

endmodule
