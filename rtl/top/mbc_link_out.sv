module mbc_link_out #(
  parameter int WIDTH = 129
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space_next,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             head_free;
  logic             head_load;
  logic             spare_load;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             head_clk;
  logic             spare_clk;

  assign head_free = !out_valid || out_ready;
  assign head_load = head_free && (spare_valid || push);
  assign spare_load = push && (spare_valid || !head_free);
  assign head_valid_next = head_load || !head_free;
  assign spare_valid_next = spare_load || (spare_valid && !head_free);

  // a push is only made against space promised a cycle ahead
  assign space_next = !(head_valid_next && spare_valid_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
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
    out_data <= spare_valid ? spare_data : push_data;
  end

  mbc_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_en(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= push_data;
  end

endmodule
