module mbc_pulse_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write,
  input  logic [127:0] write_data,
  input  logic         state_written,

  output logic         pulse_valid,
  output logic [95:0]  pulse_features,
  output logic [31:0]  pulse_meta,
  output logic         pulse_last,
  input  logic         pulse_take,

  output logic         crd_pulse
);

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic         read;
  logic         read_pending;
  logic [127:0] read_data;
  logic         head_full;
  logic [126:0] head;
  logic         head_clk;
  logic         chunk_start;
  logic [6:0]   chunks_ready;

  logic         head_full_next;
  logic         chunk_start_next;
  logic [6:0]   chunks_ready_next;

  // storage
  mbc_pulse_ram u_ram_low (
    .clk(clk),
    .write(write),
    .write_address(write_pointer[6:0]),
    .write_data(write_data[63:0]),
    .read(read),
    .read_address(read_pointer[6:0]),
    .read_data(read_data[63:0])
  );

  mbc_pulse_ram u_ram_high (
    .clk(clk),
    .write(write),
    .write_address(write_pointer[6:0]),
    .write_data(write_data[127:64]),
    .read(read),
    .read_address(read_pointer[6:0]),
    .read_data(read_data[127:64])
  );

  assign read = (write_pointer != read_pointer) & ~read_pending & (~head_full | pulse_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      read_pending <= read;
    end
  end

  // head register, loaded straight from the macro outputs
  mbc_clock_gate u_head_gate (
    .clk(clk),
    .enable(read_pending),
    .test_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= {read_data[127:120], read_data[118:0]};
  end

  assign pulse_features = head[95:0];
  assign pulse_meta = {head[126:119], 2'b00, head[117:96]};
  assign pulse_last = head[118];

  // a chunk's first pulse waits until the chunk's state is in its slot
  assign head_full_next = read_pending | (head_full & ~pulse_take);
  assign chunk_start_next = pulse_take ? pulse_last : chunk_start;
  assign chunks_ready_next = chunks_ready + 7'(state_written) - 7'(pulse_take & chunk_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      chunk_start <= 1'b1;
      chunks_ready <= 7'd0;
      pulse_valid <= 1'b0;
      crd_pulse <= 1'b0;
    end else begin
      head_full <= head_full_next;
      chunk_start <= chunk_start_next;
      chunks_ready <= chunks_ready_next;
      pulse_valid <= head_full_next & (~chunk_start_next | (chunks_ready_next != 7'd0));
      crd_pulse <= pulse_take;
    end
  end

endmodule
