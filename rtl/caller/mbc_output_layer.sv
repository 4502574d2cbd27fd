module mbc_output_layer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pulse_take,
  input  logic [31:0] pulse_meta,
  input  logic        pulse_last,
  input  logic        output_start,
  input  logic        label_valid,
  input  logic [2:0]  label_index,
  input  logic [21:0] label_logit,
  output logic        result_valid,
  output logic [2:0]  result_label,
  output logic [31:0] result_score,
  output logic [31:0] result_meta,
  output logic        result_last
);

  logic [31:0]        meta;
  logic               last;
  logic signed [21:0] best;
  logic signed [21:0] logit;
  logic               pulse_clk;
  logic               result_clk;

  // pulse fields, held for the result
  // The next pulse is taken before this one's result leaves, so the fields move on at the output group.
  mbc_clock_gate u_pulse_gate (
    .clk(clk),
    .enable(pulse_take),
    .test_en(scan_en),
    .gated_clk(pulse_clk)
  );

  always_ff @(posedge pulse_clk) begin
    meta <= pulse_meta;
    last <= pulse_last;
  end

  mbc_clock_gate u_result_gate (
    .clk(clk),
    .enable(output_start),
    .test_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_meta <= meta;
    result_last <= last;
  end

  // greedy argmax, first maximum wins
  assign logit = label_logit;

  always_ff @(posedge clk) begin
    if (label_valid && (label_index == 3'd0 || logit > best)) begin
      best <= logit;
      result_label <= label_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= label_valid && label_index == 3'd6;
    end
  end

  assign result_score = 32'(best);

endmodule
