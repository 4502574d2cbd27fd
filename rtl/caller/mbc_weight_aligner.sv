module mbc_weight_aligner #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [511:0]       macro_words,
  input  logic [3:0]         offset,
  input  logic [1:0]         first_macro,
  input  logic               keep,
  input  logic               second,
  output logic [8*LANES-1:0] lane_weights
);

  // With 16 lanes every gate column is one whole word, so only the output group's seven bytes are shifted.
  localparam bit TWO_WORDS = LANES > 16;
  localparam int SHIFTED = LANES == 16 ? 7 : LANES;
  localparam int WINDOW_BYTES = TWO_WORDS ? 47 : 31;

  logic [127:0]            first_word;
  logic [127:8]            last_word;
  logic [119:0]            residue;
  logic [8*WINDOW_BYTES-1:0] window;
  logic                    residue_clk;

  assign first_word = macro_words[128 * first_macro +: 128];

  if (TWO_WORDS) begin : g_two_words
    logic [1:0]   second_macro;
    logic [127:0] second_word;

    assign second_macro = first_macro + 2'd1;
    assign second_word = macro_words[128 * second_macro +: 128];
    assign window = {second_word, first_word, residue};
    assign last_word = second ? second_word[127:8] : first_word[127:8];
  end else begin : g_one_word
    assign window = {first_word, residue};
    assign last_word = first_word[127:8];
  end

  // lane bytes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    if (i < SHIFTED) begin : g_shifted
      assign lane_weights[8*i +: 8] = window[8 * ({2'b00, offset} + 6'(i)) +: 8];
    end else begin : g_direct
      assign lane_weights[8*i +: 8] = first_word[8*i +: 8];
    end
  end

  // the unread bytes of the last word fetched
  mbc_clock_gate u_residue_gate (
    .clk(clk),
    .enable(keep),
    .test_en(scan_en),
    .gated_clk(residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    residue <= last_word;
  end

endmodule
