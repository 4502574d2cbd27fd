module mbc_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sti_valid,
  output logic         sti_ready,
  input  logic [127:0] sti_data,
  input  logic         sti_last,
  input  logic         pls_valid,
  output logic         pls_ready,
  input  logic [127:0] pls_data,
  input  logic         pls_last,

  output logic         write_request,
  output logic         write_half,
  output logic [5:0]   write_slot,
  output logic [255:0] write_data,
  input  logic         write_grant,
  output logic         state_written,

  output logic         fifo_write,
  output logic [127:0] fifo_write_data,

  output logic         slot_taken,
  output logic         links_busy
);

  localparam int TAGS = 8;

  logic         state_valid;
  logic         state_pop;
  logic [127:0] state_beat_data;
  logic         state_beat_last;
  logic         state_busy;
  logic         pulse_valid;
  logic         pulse_pop;
  logic [117:0] pulse_beat_data;
  logic         pulse_beat_last;
  logic         pulse_busy;

  logic         expect_header;
  logic [1:0]   state_beat;
  logic [127:0] even_beat;
  logic         even_clk;
  logic         header_pop;
  logic         even_pop;
  logic         odd_pop;

  logic [7:0]   tags [TAGS];
  logic [2:0]   tag_write_pointer;
  logic [2:0]   tag_read_pointer;
  logic [3:0]   tag_count;
  logic         tags_full;
  logic         tags_empty;
  logic         tag_pop;

  // link registers
  mbc_skid_buffer #(
    .WIDTH(129)
  ) u_sti_link (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(sti_valid),
    .in_ready(sti_ready),
    .in_data({sti_last, sti_data}),
    .out_valid(state_valid),
    .out_ready(state_pop),
    .out_data({state_beat_last, state_beat_data}),
    .occupied(state_busy)
  );

  // pulse bits 111:102 are not carried
  mbc_skid_buffer #(
    .WIDTH(119)
  ) u_pls_link (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(pls_valid),
    .in_ready(pls_ready),
    .in_data({pls_last, pls_data[127:112], pls_data[101:0]}),
    .out_valid(pulse_valid),
    .out_ready(pulse_pop),
    .out_data({pulse_beat_last, pulse_beat_data}),
    .occupied(pulse_busy)
  );

  assign links_busy = state_busy | pulse_busy;

  // state transfers
  assign tags_full = tag_count == 4'(TAGS);
  assign tags_empty = tag_count == 4'd0;
  assign header_pop = state_valid & expect_header & ~tags_full;
  assign even_pop = state_valid & ~expect_header & ~state_beat[0];
  assign odd_pop = write_request & write_grant;
  assign state_pop = header_pop | even_pop | odd_pop;

  assign write_request = state_valid & ~expect_header & state_beat[0];
  assign write_half = state_beat[1];
  assign write_data = {state_beat_data, even_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      state_beat <= 2'd0;
      write_slot <= 6'd0;
      state_written <= 1'b0;
      slot_taken <= 1'b0;
    end else begin
      if (header_pop) begin
        expect_header <= 1'b0;
        state_beat <= 2'd0;
      end else if (even_pop | odd_pop) begin
        expect_header <= state_beat_last;
        state_beat <= state_beat + 2'd1;
      end
      if (odd_pop & state_beat[1]) begin
        write_slot <= write_slot + 6'd1;
      end
      state_written <= odd_pop & state_beat[1];
      slot_taken <= header_pop;
    end
  end

  // beats 0 and 2 wait here for their partner, because the state macros
  // have no write mask
  mbc_clock_gate u_even_gate (
    .clk(clk),
    .enable(even_pop),
    .test_en(scan_en),
    .gated_clk(even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_beat <= state_beat_data;
  end

  // tags of chunks whose pulses are still to come
  assign tag_pop = pulse_pop & pulse_beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_pointer <= 3'd0;
      tag_read_pointer <= 3'd0;
      tag_count <= 4'd0;
    end else begin
      if (header_pop) begin
        tag_write_pointer <= tag_write_pointer + 3'd1;
      end
      if (tag_pop) begin
        tag_read_pointer <= tag_read_pointer + 3'd1;
      end
      tag_count <= tag_count + 4'(header_pop) - 4'(tag_pop);
    end
  end

  for (genvar entry = 0; entry < TAGS; entry++) begin : g_tag
    logic       tag_clk;
    logic [7:0] tag;

    mbc_clock_gate u_tag_gate (
      .clk(clk),
      .enable(header_pop & (tag_write_pointer == 3'(entry))),
      .test_en(scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= state_beat_data[23:16];
    end

    assign tags[entry] = tag;
  end

  // pulses into the FIFO, with the last flag in the meta's zero bit 22
  assign pulse_pop = pulse_valid & ~tags_empty;
  assign fifo_write = pulse_pop;
  assign fifo_write_data = {tags[tag_read_pointer], 1'b0, pulse_beat_last, pulse_beat_data[101:96],
                            pulse_beat_data[117:102], pulse_beat_data[95:0]};

endmodule
