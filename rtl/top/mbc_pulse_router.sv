module mbc_pulse_router (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         head_valid,
  input  logic [128:0] head_data,
  output logic         head_take,
  input  logic         order_valid,
  input  logic [2:0]   order_caller,
  output logic         order_pop,
  output logic [7:0]   pls_valid,
  input  logic [7:0]   pls_ready,
  output logic [127:0] pls_data,
  output logic         pls_last
);

  logic       route_open;
  logic [7:0] route_target;

  // the route opens ahead of the chunk's first pulse
  assign order_pop = order_valid && !route_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_open <= 1'b0;
    end else if (order_pop) begin
      route_open <= 1'b1;
    end else if (head_take && head_data[128]) begin
      route_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      route_target <= 8'd1 << order_caller;
    end
  end

  mbc_link_fanout #(
    .WIDTH(129)
  ) u_fanout (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .source_valid(head_valid && route_open),
    .source_data(head_data),
    .source_target(route_target),
    .source_take(head_take),
    .out_valid(pls_valid),
    .out_ready(pls_ready),
    .out_data({pls_last, pls_data})
  );

endmodule
