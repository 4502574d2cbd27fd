module mbc_link_in #(
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_take
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             head_free;
  logic             head_load;
  logic             spare_load;
  logic             spare_valid_next;
  logic             head_clk;
  logic             spare_clk;

  assign accept = in_valid && in_ready;
  assign head_free = !head_valid || head_take;
  assign head_load = head_free && (spare_valid || accept);
  assign spare_load = accept && !head_free;
  assign spare_valid_next = spare_valid ? !head_free : spare_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_load || !head_free;
      spare_valid <= spare_valid_next;
      in_ready <= !spare_valid_next;
    end
  end

  // data banks
  mbc_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : in_data;
  end

  mbc_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
