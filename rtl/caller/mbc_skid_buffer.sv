module mbc_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             occupied
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             out_open;
  logic             skid_valid_next;
  logic             skid_clk;
  logic             out_clk;

  assign accept = in_valid & in_ready;
  assign out_open = ~out_valid | out_ready;
  assign skid_valid_next = ~out_open & (skid_valid | accept);
  assign occupied = out_valid | skid_valid;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_open) begin
        out_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  // the skid register follows the input while it is empty, so it already
  // holds the beat that arrives in the cycle the output stalls
  mbc_clock_gate u_skid_gate (
    .clk(clk),
    .enable(in_ready),
    .test_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  mbc_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_open),
    .test_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= in_data;
    end
  end

endmodule
