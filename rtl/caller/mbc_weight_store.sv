module mbc_weight_store #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fetch_valid,
  input  logic         fetch_first,
  input  logic [4:0]   fetch_bytes,
  input  logic         running,
  input  logic [5:0]   bias_word,
  input  logic         host_req,
  input  logic         host_we,
  input  logic [9:0]   host_addr,
  input  logic [127:0] host_wdata,
  output logic         host_ack,
  output logic [127:0] host_rdata,
  output logic [511:0] macro_words,
  output logic [3:0]   align_offset,
  output logic [1:0]   align_macro,
  output logic         align_keep,
  output logic         align_second,
  output logic [127:0] bias_data,
  output logic         bias_ready
);

  localparam bit TWO_WORDS = LANES > 16;
  localparam int SUM_BITS = TWO_WORDS ? 6 : 5;
  localparam logic [7:0] BIAS_ADDRESS = 8'd235;

  // a pulse's first step starts from offset 15 and takes LANES bytes
  localparam logic [5:0] FIRST_SUM = 6'(15 + LANES);

  logic [9:0]   word_pointer;
  logic [3:0]   byte_offset;
  logic [9:0]   first_word;
  logic [3:0]   first_offset;
  logic [SUM_BITS-1:0] continue_sum;
  logic [SUM_BITS-1:0] offset_sum;
  logic [1:0]   fetch_words;
  logic [3:0]   lane_read;
  logic [3:0][7:0] lane_address;
  logic [1:0]   bias_macro;
  logic [7:0]   bias_address;
  logic         bias_fetch;
  logic         bias_valid;
  logic [5:0]   bias_index;
  logic [2:0]   bias_delay;
  logic [2:0]   host_delay;
  logic [1:0][1:0] host_macro;
  logic [1:0]   load_macro;
  logic [3:0]   read_request;
  logic [3:0][7:0] read_address;
  logic         write;
  logic         bias_clk;
  logic [2:0][3:0] offset_delay;
  logic [2:0][1:0] macro_delay;
  logic [2:0]   keep_delay;
  logic [2:0]   second_delay;

  // lane read sequence
  assign first_word = fetch_first ? 10'd0 : word_pointer;
  assign first_offset = fetch_first ? 4'd15 : byte_offset;
  assign continue_sum = SUM_BITS'(byte_offset) + SUM_BITS'(fetch_bytes);
  assign offset_sum = fetch_first ? SUM_BITS'(FIRST_SUM) : continue_sum;

  if (TWO_WORDS) begin : g_two_words
    assign fetch_words = fetch_valid ? offset_sum[5:4] : 2'd0;
  end else begin : g_one_word
    assign fetch_words = {1'b0, fetch_valid && offset_sum[4]};
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      word_pointer <= first_word + {8'd0, fetch_words};
      byte_offset <= offset_sum[3:0];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_lane_read
    if (TWO_WORDS) begin : g_pair
      logic [9:0] second_word;

      assign second_word = first_word + 10'd1;
      assign lane_read[m] = (fetch_words != 2'd0 && first_word[1:0] == 2'(m)) || (fetch_words[1] && second_word[1:0] == 2'(m));
      assign lane_address[m] = first_word[1:0] == 2'(m) ? first_word[9:2] : second_word[9:2];
    end else begin : g_single
      assign lane_read[m] = fetch_words[0] && first_word[1:0] == 2'(m);
      assign lane_address[m] = first_word[9:2];
    end
  end

  // bias reader, on a macro the lanes leave free
  assign bias_ready = bias_valid && bias_index == bias_word;
  assign bias_macro = bias_word[1:0];
  assign bias_address = BIAS_ADDRESS + {4'd0, bias_word[5:2]};
  assign bias_fetch = running && !bias_ready && bias_delay == 3'd0 && !lane_read[bias_macro];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= '0;
      bias_delay <= '0;
      host_delay <= '0;
      bias_valid <= 1'b0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        read_request[m] <= lane_read[m] || (bias_fetch && bias_macro == 2'(m));
      end
      bias_delay <= {bias_delay[1:0], bias_fetch};
      host_delay <= {host_delay[1:0], host_req};
      if (bias_delay[2]) begin
        bias_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      read_address[m] <= lane_read[m] ? lane_address[m] : bias_address;
    end
    if (bias_delay[2]) begin
      bias_index <= bias_word;
    end
    host_macro[0] <= host_addr[1:0];
    host_macro[1] <= host_macro[0];
  end

  // macros
  // Host accesses drive the macro pins straight from the shell, because they come only while the engine is idle.
  assign write = host_req && host_we;

  for (genvar m = 0; m < 4; m++) begin : g_bank
    logic         enable;
    logic [7:0]   address;
    logic [127:0] read_data;
    logic [127:0] word;
    logic         read_done;
    logic         word_clk;

    assign enable = read_request[m] || (host_req && host_addr[1:0] == 2'(m));
    assign address = host_req ? host_addr[9:2] : read_address[m];

    mbc_weight_ram u_ram (
      .clk(clk),
      .enable(enable),
      .write(write),
      .address(address),
      .write_data(host_wdata),
      .read_data(read_data)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_done <= 1'b0;
      end else begin
        read_done <= enable && !write;
      end
    end

    mbc_clock_gate u_word_gate (
      .clk(clk),
      .enable(read_done),
      .test_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= read_data;
    end

    assign macro_words[128*m +: 128] = word;
  end

  // aligner controls, two cycles after the read
  always_ff @(posedge clk) begin
    offset_delay[0] <= first_offset;
    offset_delay[1] <= offset_delay[0];
    offset_delay[2] <= offset_delay[1];
    macro_delay[0] <= first_word[1:0];
    macro_delay[1] <= macro_delay[0];
    macro_delay[2] <= macro_delay[1];
    second_delay <= {second_delay[1:0], fetch_words[1]};
  end

  // The residue is loaded only when the last word fetched still has bytes to give, which stops its clock in every
  // gate group at 16 lanes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_delay <= '0;
    end else begin
      keep_delay <= {keep_delay[1:0], fetch_words != 2'd0 && offset_sum[3:0] != 4'd15};
    end
  end

  assign align_offset = offset_delay[2];
  assign align_macro = macro_delay[2];
  assign align_keep = keep_delay[2];
  assign align_second = second_delay[2];

  // bias word, also the host read data
  mbc_clock_gate u_bias_gate (
    .clk(clk),
    .enable(bias_delay[2] || host_delay[1]),
    .test_en(scan_en),
    .gated_clk(bias_clk)
  );

  assign load_macro = host_delay[1] ? host_macro[1] : bias_macro;

  always_ff @(posedge bias_clk) begin
    bias_data <= macro_words[128*load_macro +: 128];
  end

  assign host_ack = host_delay[2];
  assign host_rdata = bias_data;

`ifndef SYNTHESIS
  // The assertions hold once a reset has acted. Before the first one the registers keep their power-up values, and
  // at the top the callers' reset arrives a few cycles late through its synchronizer. The flag serves only the
  // assertions, so it stands with them outside synthesis.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  bias_word_stable: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    bias_delay == 3'd0 || (!host_req && bias_word == $past(bias_word)));
`endif

endmodule
