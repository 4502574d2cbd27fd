module mbc_caller_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 1024;
  localparam int STREAM_WORDS = 973;
  localparam int MAX_CHUNKS = 96;
  localparam int MAX_PULSES = 1024;
  localparam int MAX_RECORDS = 1024;
  localparam int MAX_SENDS = 128;
  localparam int MOST_ERRORS = 12;

  localparam logic [11:0] STATUS = 12'h001;
  localparam logic [11:0] SHIFT = 12'h002;
  localparam logic [11:0] WADDR = 12'h004;
  localparam logic [11:0] WDATA = 12'h008;
  localparam logic [11:0] PULSES = 12'h010;
  localparam logic [11:0] CALLS = 12'h011;
  localparam logic [11:0] CHUNKS = 12'h012;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sti_valid = 1'b0;
  logic sti_ready;
  logic [127:0] sti_data = '0;
  logic sti_last = 1'b0;
  logic pls_valid = 1'b0;
  logic pls_ready;
  logic [127:0] pls_data = '0;
  logic pls_last = 1'b0;
  logic sto_valid;
  logic sto_ready = 1'b1;
  logic [127:0] sto_data;
  logic sto_last;
  logic call_valid;
  logic call_ready = 1'b1;
  logic [63:0] call_data;
  logic crd_pulse;
  logic crd_well;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_err;
  logic reg_idle;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  mbc_caller dut (
    .clk(clk),
    .rst_n(rst_n),
    .sti_valid(sti_valid),
    .sti_ready(sti_ready),
    .sti_data(sti_data),
    .sti_last(sti_last),
    .pls_valid(pls_valid),
    .pls_ready(pls_ready),
    .pls_data(pls_data),
    .pls_last(pls_last),
    .sto_valid(sto_valid),
    .sto_ready(sto_ready),
    .sto_data(sto_data),
    .sto_last(sto_last),
    .call_valid(call_valid),
    .call_ready(call_ready),
    .call_data(call_data),
    .crd_pulse(crd_pulse),
    .crd_well(crd_well),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .reg_idle(reg_idle),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real clk_ns;
  int seed;
  int lanes;
  string cases;
  longint cycle = 0;
  longint watchdog;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MOST_ERRORS)
      $display("error: cycle %0d: %s", cycle, text);
    if (errors == MOST_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // vectors of set main
  logic [127:0] header_mem [MAX_CHUNKS];
  logic [127:0] state_mem [4 * MAX_CHUNKS];
  logic [127:0] pulse_mem [MAX_PULSES];
  logic [127:0] return_mem [5 * MAX_CHUNKS];
  logic [63:0] index_mem [MAX_CHUNKS];
  logic [63:0] record_mem [MAX_RECORDS];
  logic [127:0] weight_mem [WORDS];
  logic [31:0] count_line [3];
  logic [31:0] shift_line [1];
  int chunks;

  function automatic int chunk_length(int g);
    return int'(index_mem[g][47:32]);
  endfunction

  function automatic int chunk_pulse(int g);
    return int'(index_mem[g][63:48]);
  endfunction

  function automatic int chunk_record(int g);
    return int'(index_mem[g][31:16]);
  endfunction

  function automatic int chunk_records(int g);
    return int'(index_mem[g][15:0]);
  endfunction

  // the plan: chunks in sti_ order, each with its own tag
  int plan_count = 0;
  int send_chunk [MAX_SENDS];
  logic [7:0] send_tag [MAX_SENDS];
  int pulses_planned = 0;
  int calls_planned = 0;

  function automatic void plan_chunk(int g);
    if (plan_count >= MAX_SENDS) begin
      fail("the plan is too long");
      return;
    end
    send_chunk[plan_count] = g;
    send_tag[plan_count] = 8'(8'h80 + plan_count);
    pulses_planned += chunk_length(g);
    calls_planned += chunk_records(g);
    plan_count++;
  endfunction

  function automatic int find_chunk(int shortest, int longest, int skip);
    for (int g = 0; g < chunks; g++) begin
      bit used;
      used = 1'b0;
      for (int s = 0; s < plan_count; s++)
        if (send_chunk[s] == g || int'(header_mem[send_chunk[s]][5:0]) == int'(header_mem[g][5:0]))
          used = 1'b1;
      if (!used && chunk_length(g) >= shortest && chunk_length(g) <= longest) begin
        if (skip == 0)
          return g;
        skip--;
      end
    end
    fail($sformatf("set main has no free chunk of %0d to %0d pulses", shortest, longest));
    return 0;
  endfunction

  // clock
  initial begin
    forever begin
      #(clk_ns / 2.0) clk = 1'b1;
      cycle++;
      if (watchdog > 0 && cycle > watchdog) begin
        fail($sformatf("watchdog: the run passed %0d cycles", watchdog));
        finish_run();
      end
      #(clk_ns / 2.0) clk = 1'b0;
    end
  end

  // register port: one request at a time, answered by reg_ack
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value, output logic refused);
    int waited;
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    waited = 0;
    while (!reg_ack) begin
      @(negedge clk);
      waited++;
      if (waited > 100) begin
        fail($sformatf("no reg_ack for %h", address));
        finish_run();
      end
    end
    value = reg_rdata;
    refused = reg_err;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic refusal = 1'b0);
    logic [31:0] value;
    logic refused;
    reg_access(1'b1, address, data, value, refused);
    if (refused !== refusal)
      fail($sformatf("write of %h to %h: reg_err %0d, expected %0d", data, address, refused, refusal));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic refused;
    reg_access(1'b0, address, '0, value, refused);
    if (refused || value !== expected)
      fail($sformatf("read of %h: %h with reg_err %0d, expected %h", address, value, refused, expected));
  endtask

  int state_send = 0;

  // a well has one chunk in the caller at a time
  function automatic bit well_held(int s);
    for (int t = state_send; t < s; t++)
      if (header_mem[send_chunk[t]][5:0] == header_mem[send_chunk[s]][5:0])
        return 1'b1;
    return 1'b0;
  endfunction

  // senders: valid is held until the beat moves, so a link register that takes a beat twice is seen
  bit sti_on = 1'b0;
  bit pls_on = 1'b0;
  int sti_send = 0;
  int sti_beat = 0;
  int pls_send = 0;
  int pls_position = 0;
  int pls_limit = 0;

  // outputs of the caller as they stand before each rising edge, so that no block races the edge that moves them
  logic sti_ready_seen = 1'b0;
  logic pls_ready_seen = 1'b0;
  logic sto_valid_seen = 1'b0;
  logic [127:0] sto_data_seen = '0;
  logic sto_last_seen = 1'b0;
  logic call_valid_seen = 1'b0;
  logic [63:0] call_data_seen = '0;
  logic crd_pulse_seen = 1'b0;
  logic crd_well_seen = 1'b0;

  always @(negedge clk) begin : sampler
    sti_ready_seen = sti_ready;
    pls_ready_seen = pls_ready;
    sto_valid_seen = sto_valid;
    sto_data_seen = sto_data;
    sto_last_seen = sto_last;
    call_valid_seen = call_valid;
    call_data_seen = call_data;
    crd_pulse_seen = crd_pulse;
    crd_well_seen = crd_well;
  end

  // credits as the top keeps them, taken at the header and returned by crd_pulse and crd_well
  int pulse_credits = 128;
  int well_credits = 64;

  always @(posedge clk) begin : senders
    if (crd_pulse_seen)
      pulse_credits++;
    if (crd_well_seen)
      well_credits++;
    if (sti_valid && sti_ready_seen) begin
      if (sti_beat == 0) begin
        pulse_credits -= chunk_length(send_chunk[sti_send]);
        well_credits--;
      end
      sti_valid <= 1'b0;
      if (sti_beat == 4) begin
        sti_beat = 0;
        sti_send++;
      end else begin
        sti_beat++;
      end
    end
    if (pls_valid && pls_ready_seen) begin
      pls_valid <= 1'b0;
      if (pls_position == chunk_length(send_chunk[pls_send]) - 1) begin
        pls_position = 0;
        pls_send++;
      end else begin
        pls_position++;
      end
    end
  end

  always @(negedge clk) begin : sources
    if (!sti_valid && sti_on && sti_send < plan_count) begin
      int g;
      g = send_chunk[sti_send];
      if (sti_beat == 0) begin
        sti_data = header_mem[g];
        sti_data[23:16] = send_tag[sti_send];
      end else begin
        sti_data = state_mem[4 * g + sti_beat - 1];
      end
      sti_last = sti_beat == 4;
      sti_valid = sti_beat != 0 || (!well_held(sti_send) && pulse_credits >= chunk_length(g) && well_credits > 0);
    end
    if (!pls_valid && pls_on && pls_send < plan_count && pls_send < pls_limit) begin
      int g;
      g = send_chunk[pls_send];
      pls_data = pulse_mem[chunk_pulse(g) + pls_position];
      pls_last = pls_position == chunk_length(g) - 1;
      pls_valid = 1'b1;
    end
  end

  // receivers: every record and state against the vectors, chunk after chunk
  int record_send = 0;
  int record_done = 0;
  int state_beat = 0;
  int returned = 0;
  int calls_seen = 0;
  int pulses_done = 0;
  bit sto_waiting = 1'b0;
  logic [127:0] sto_held;

  always @(posedge clk) begin : receivers
    if (rst_n && sto_waiting && (!sto_valid_seen || sto_data_seen !== sto_held))
      fail("sto_ dropped or changed a beat that had not moved");
    sto_waiting = rst_n && sto_valid_seen && !sto_ready;
    sto_held = sto_data_seen;

    while (record_send < plan_count && record_done == chunk_records(send_chunk[record_send])) begin
      record_send++;
      record_done = 0;
    end

    if (rst_n && call_valid_seen && call_ready) begin
      logic [63:0] expected;
      if (record_send >= plan_count) begin
        fail($sformatf("call record %h beyond the plan", call_data_seen));
      end else begin
        expected = record_mem[chunk_record(send_chunk[record_send]) + record_done];
        if (call_data_seen !== expected)
          fail($sformatf("chunk %0d record %0d: %h, expected %h", record_send, record_done, call_data_seen, expected));
        record_done++;
        calls_seen++;
      end
    end

    if (rst_n && sto_valid_seen && sto_ready) begin
      logic [127:0] expected;
      if (state_send >= plan_count) begin
        fail($sformatf("sto_ beat %h beyond the plan", sto_data_seen));
      end else begin
        int g;
        g = send_chunk[state_send];
        expected = return_mem[5 * g + state_beat];
        if (state_beat == 0) begin
          expected[23:16] = send_tag[state_send];
          if (record_send <= state_send)
            fail($sformatf("chunk %0d: state left before its records", state_send));
        end
        if (sto_data_seen !== expected)
          fail($sformatf("chunk %0d: sto_ beat %0d %h, expected %h", state_send, state_beat, sto_data_seen, expected));
        if (sto_last_seen !== (state_beat == 4))
          fail($sformatf("chunk %0d: sto_last_seen %0d on beat %0d", state_send, sto_last_seen, state_beat));
        if (state_beat == 4) begin
          state_beat = 0;
          pulses_done += chunk_length(g);
          state_send++;
          returned++;
        end else begin
          state_beat++;
        end
      end
    end
  end

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_returned(int count, longint patience);
    longint deadline;
    deadline = cycle + patience;
    while (returned < count) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("%0d of %0d chunks returned", returned, count));
        finish_run();
      end
    end
  endtask

  initial begin : run
    int pulse_cycles;
    logic [31:0] value;
    logic refused;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_ns))
      clk_ns = 0.943;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    if (!$value$plusargs("watchdog=%d", watchdog))
      watchdog = 1000000;
    void'($urandom(seed));

    $readmemh({cases, "/main/counts.hex"}, count_line);
    chunks = int'(count_line[0]);
    if (chunks < 16 || chunks > MAX_CHUNKS || count_line[1] > MAX_PULSES || count_line[2] > MAX_RECORDS) begin
      fail($sformatf("set main has unusable counts %h %h %h", count_line[0], count_line[1], count_line[2]));
      finish_run();
    end
    $readmemh({cases, "/main/sti_header.hex"}, header_mem, 0, chunks - 1);
    $readmemh({cases, "/main/sti_state.hex"}, state_mem, 0, 4 * chunks - 1);
    $readmemh({cases, "/main/sto_data.hex"}, return_mem, 0, 5 * chunks - 1);
    $readmemh({cases, "/main/chunk_index.hex"}, index_mem, 0, chunks - 1);
    $readmemh({cases, "/main/pls_data.hex"}, pulse_mem, 0, int'(count_line[1]) - 1);
    $readmemh({cases, "/main/call_data.hex"}, record_mem, 0, int'(count_line[2]) - 1);
    $readmemh({cases, "/main/shift.hex"}, shift_line);

    // reset, then two quiet cycles before the first request
    wait_clk(8);
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk(3);

    reg_access(1'b0, 12'h000, '0, value, refused);
    lanes = int'(value[7:0]);
    if (refused || value[31:8] != 24'h4D4201 || lanes < 12 || lanes > 20) begin
      fail($sformatf("ID reads %h", value));
      finish_run();
    end
    pulse_cycles = (192 + lanes - 1) / lanes * 76 + 64;
    for (int w = 0; w < WORDS; w++)
      weight_mem[w] = '0;
    $readmemh($sformatf("%s/main/weights_l%0d.hex", cases, lanes), weight_mem);

    // weights and shifts
    reg_write(WADDR, 32'd0);
    for (int w = 0; w < STREAM_WORDS; w++)
      for (int part = 0; part < 4; part++)
        reg_write(WDATA + 12'(part), weight_mem[w][32 * part +: 32]);
    reg_write(SHIFT, shift_line[0]);
    $display("weights written by cycle %0d", cycle);

    // pulses come first and meet a closed pls_ while their state has not arrived
    plan_chunk(find_chunk(3, 4, 0));
    pls_limit = 1;
    pls_on = 1'b1;
    wait_clk(40);
    if (pls_send != 0 || pls_position > 2)
      fail($sformatf("pls_ took %0d pulses before the chunk's state", pls_send != 0 ? chunk_length(send_chunk[0]) : pls_position));

    // nine states ahead of their pulses fill the header queue of eight, so sti_ must hold the ninth
    for (int k = 0; k < 9; k++)
      plan_chunk(find_chunk(1, 2, 0));
    plan_chunk(find_chunk(9, 12, 0));
    sti_on = 1'b1;
    wait (pls_send == 1);
    wait_clk(300);
    if (sti_send != 9)
      fail($sformatf("sti_ took %0d transfers while the pulses of eight waited", sti_send));

    // a guarded write to a caller that holds chunks is refused and changes nothing
    reg_write(SHIFT, 32'h0, 1'b1);
    reg_write(WADDR, 32'h7, 1'b1);
    reg_expect(SHIFT, shift_line[0]);
    reg_access(1'b0, STATUS, '0, value, refused);
    if (refused || value[0] || value[14:8] != 7'd9)
      fail($sformatf("STATUS %h with nine chunks held", value));

    // the rest arrives, with sto_ held closed for a while so that results queue up
    @(negedge clk);
    sto_ready = 1'b0;
    pls_limit = plan_count;
    wait_clk(3 * pulse_cycles);
    @(negedge clk);
    sto_ready = 1'b1;
    wait_returned(plan_count, longint'(pulses_planned + 4) * pulse_cycles);

    // over 64 chunks and 512 pulses since reset, so the slot ring, the pulse FIFO and bit 9 of PULSES all wrap or flip
    pls_limit = MAX_SENDS;
    for (int g = 0; g < chunks && (pulses_planned <= 520 || plan_count <= 66); g++) begin
      bit used;
      used = 1'b0;
      for (int t = 0; t < plan_count; t++)
        if (send_chunk[t] == g)
          used = 1'b1;
      if (!used && chunk_length(g) <= 40)
        plan_chunk(g);
    end
    if (pulses_planned <= 512 || plan_count <= 64)
      fail($sformatf("only %0d chunks and %0d pulses planned", plan_count, pulses_planned));
    wait_returned(plan_count, longint'(pulses_planned + 4) * pulse_cycles);
    wait_clk(20);

    // counters after known traffic
    reg_expect(STATUS, 32'h1);
    if (pulse_credits != 128 || well_credits != 64)
      fail($sformatf("%0d pulse credits and %0d well credits came back, expected 128 and 64", pulse_credits, well_credits));
    reg_expect(PULSES, 32'(pulses_planned));
    reg_expect(CALLS, 32'(calls_planned));
    reg_expect(CHUNKS, 32'(plan_count));
    if (!reg_idle)
      fail("reg_idle is low with every chunk returned");
    reg_write(SHIFT, 32'h123);
    reg_expect(SHIFT, 32'h123);
    $display("%0d chunks, %0d pulses and %0d records checked by cycle %0d", plan_count, pulses_planned, calls_seen, cycle);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end
endmodule
