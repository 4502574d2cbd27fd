module mbc_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_clk,
  input  logic       cfg_rst_n,
  output logic       core_reset_n,
  output logic       cfg_reset_n,
  output logic [7:0] caller_reset_n
);

  mbc_sync u_core_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(rst_n),
    .sync_out(core_reset_n)
  );

  mbc_sync u_cfg_sync (
    .clk(cfg_clk),
    .rst_n(1'b1),
    .async_in(cfg_rst_n),
    .sync_out(cfg_reset_n)
  );

  // one reset flop per caller
  always_ff @(posedge clk) begin
    caller_reset_n <= {8{core_reset_n}};
  end

endmodule
