module mbc_caller_regs #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,
  output logic         reg_idle,

  output logic         host_req,
  output logic         host_we,
  output logic [9:0]   host_addr,
  output logic [127:0] host_wdata,
  input  logic         host_ack,
  input  logic [127:0] host_rdata,

  output logic [3:0]   shift_r,
  output logic [3:0]   shift_z,
  output logic [3:0]   shift_n,

  input  logic         slot_taken,
  input  logic         slot_freed,
  input  logic         pulse_stored,
  input  logic         pulse_taken,
  input  logic         pulse_finished,
  input  logic         call_sent,
  input  logic         links_busy,
  input  logic         engine_idle
);

  localparam logic [31:0] ID = {16'h4D42, 8'h01, 8'(LANES)};

  logic         request;
  logic         write;
  logic [11:0]  offset;
  logic [31:0]  write_value;
  logic         request_clk;
  logic [11:0]  shift;
  logic [9:0]   weight_address;
  logic [31:0]  held_part [3];
  logic [6:0]   slots_in_use;
  logic [7:0]   pulses_held;
  logic [31:0]  pulses_finished;
  logic [31:0]  calls_sent;
  logic [31:0]  chunks_sent;

  logic         is_id;
  logic         is_status;
  logic         is_shift;
  logic         is_weight_address;
  logic         is_weight_data;
  logic         is_pulses;
  logic         is_calls;
  logic         is_chunks;
  logic         read_only;
  logic         guarded;
  logic         refused;
  logic         to_host;
  logic         accepted_write;
  logic [31:0]  read_value;
  logic [31:0]  host_part;

  // access capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  mbc_clock_gate u_request_gate (
    .clk(clk),
    .enable(reg_req),
    .test_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    write <= reg_we;
    offset <= reg_addr;
    write_value <= reg_wdata;
  end

  // decode
  assign is_id = offset == 12'h000;
  assign is_status = offset == 12'h001;
  assign is_shift = offset == 12'h002;
  assign is_weight_address = offset == 12'h004;
  assign is_weight_data = offset[11:2] == 10'h002;
  assign is_pulses = offset == 12'h010;
  assign is_calls = offset == 12'h011;
  assign is_chunks = offset == 12'h012;

  assign read_only = is_id | is_status | is_pulses | is_calls | is_chunks;
  assign guarded = is_weight_address | is_weight_data | (is_shift & write);
  assign refused = ~(read_only | is_shift | is_weight_address | is_weight_data) | (read_only & write)
                 | (guarded & ~reg_idle);

  // weight reads and the write of part 3 go through the engine's host port
  assign to_host = request & ~refused & is_weight_data & (~write | (offset[1:0] == 2'd3));
  assign accepted_write = request & ~refused & write;

  always_comb begin
    read_value = 32'd0;
    if (is_id) begin
      read_value = ID;
    end
    if (is_status) begin
      read_value = {8'd0, pulses_held, 1'b0, slots_in_use, 7'd0, slots_in_use == 7'd0};
    end
    if (is_shift) begin
      read_value = {20'd0, shift};
    end
    if (is_weight_address) begin
      read_value = {22'd0, weight_address};
    end
    if (is_pulses) begin
      read_value = pulses_finished;
    end
    if (is_calls) begin
      read_value = calls_sent;
    end
    if (is_chunks) begin
      read_value = chunks_sent;
    end
  end

  assign host_part = host_rdata[32*offset[1:0] +: 32];

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= 32'd0;
      host_req <= 1'b0;
    end else begin
      reg_ack <= (request & ~to_host) | host_ack;
      reg_err <= request & refused;
      if (host_ack) begin
        reg_rdata <= write ? 32'd0 : host_part;
      end else if (request & ~refused & ~write) begin
        reg_rdata <= read_value;
      end else begin
        reg_rdata <= 32'd0;
      end
      host_req <= to_host;
    end
  end

  assign host_we = write;
  assign host_addr = weight_address;
  assign host_wdata = {write_value, held_part[2], held_part[1], held_part[0]};

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift <= 12'd0;
      weight_address <= 10'd0;
    end else begin
      if (accepted_write & is_shift) begin
        shift <= write_value[11:0];
      end
      if (accepted_write & is_weight_address) begin
        weight_address <= write_value[9:0];
      end else if (host_ack & write) begin
        weight_address <= weight_address + 10'd1;
      end
    end
  end

  assign shift_r = shift[3:0];
  assign shift_z = shift[7:4];
  assign shift_n = shift[11:8];

  for (genvar part = 0; part < 3; part++) begin : g_part
    logic        part_clk;
    logic [31:0] held;

    mbc_clock_gate u_part_gate (
      .clk(clk),
      .enable(~rst_n | (accepted_write & is_weight_data & (offset[1:0] == 2'(part)))),
      .test_en(scan_en),
      .gated_clk(part_clk)
    );

    always_ff @(posedge part_clk) begin
      if (!rst_n) begin
        held <= 32'd0;
      end else begin
        held <= write_value;
      end
    end

    assign held_part[part] = held;
  end

  // status and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_in_use <= 7'd0;
      pulses_held <= 8'd0;
      pulses_finished <= 32'd0;
      calls_sent <= 32'd0;
      chunks_sent <= 32'd0;
      reg_idle <= 1'b1;
    end else begin
      slots_in_use <= slots_in_use + 7'(slot_taken) - 7'(slot_freed);
      pulses_held <= pulses_held + 8'(pulse_stored) - 8'(pulse_taken);
      if (pulse_finished) begin
        pulses_finished <= pulses_finished + 32'd1;
      end
      if (call_sent) begin
        calls_sent <= calls_sent + 32'd1;
      end
      if (slot_freed) begin
        chunks_sent <= chunks_sent + 32'd1;
      end
      reg_idle <= (slots_in_use == 7'd0) & (pulses_held == 8'd0) & ~links_busy & engine_idle;
    end
  end

endmodule
