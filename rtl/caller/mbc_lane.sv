module mbc_lane (
  input  logic        clk,
  input  logic        capture_clk,
  input  logic        unload_clk,
  input  logic [7:0]  weight,
  input  logic [7:0]  operand,
  input  logic        restart_ahead,
  output logic [40:0] result
);

  // A sum over 76 products fits 22 bits, and over the 12 input columns 19 bits.
  logic signed [7:0]  weight_q;
  logic signed [7:0]  operand_q;
  logic               restart;
  logic signed [15:0] product;
  logic signed [21:0] accumulator;
  logic signed [21:0] sum;
  logic signed [18:0] input_sum;

  always_ff @(posedge clk) begin
    weight_q <= weight;
    operand_q <= operand;
    restart <= restart_ahead;
    product <= weight_q * operand_q;
    accumulator <= sum;
  end

  assign sum = (restart ? 22'sd0 : accumulator) + 22'(product);

  // input columns of the group
  always_ff @(posedge capture_clk) begin
    input_sum <= accumulator[18:0];
  end

  // drained by the activation unit during the next group
  always_ff @(posedge unload_clk) begin
    result <= {input_sum, sum};
  end

endmodule
