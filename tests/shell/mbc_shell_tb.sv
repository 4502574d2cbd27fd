module mbc_shell_tb;

  localparam int PERIOD = 10;
  localparam int PULSE_CREDITS = 128;
  localparam int WELL_CREDITS = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         sti_valid = 1'b0;
  logic         sti_ready;
  logic [127:0] sti_data = '0;
  logic         sti_last = 1'b0;
  logic         pls_valid = 1'b0;
  logic         pls_ready;
  logic [127:0] pls_data = '0;
  logic         pls_last = 1'b0;
  logic         sto_valid;
  logic         sto_ready = 1'b0;
  logic [127:0] sto_data;
  logic         sto_last;
  logic         call_valid;
  logic         call_ready = 1'b0;
  logic [63:0]  call_data;
  logic         crd_pulse;
  logic         crd_well;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic         reg_idle;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  always #(PERIOD / 2) clk = ~clk;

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

  class Chunk;
    int           number;
    logic [5:0]   well;
    logic [7:0]   tag;
    int           length;
    logic [511:0] state;
    int           results;
    int           calls;
  endclass

  typedef struct packed {
    int          chunk;
    logic [63:0] record;
  } expected_call_t;

  int errors = 0;
  int cycle = 0;
  int chunk_target = 0;
  int chunks_dispatched = 0;
  int chunks_returned = 0;
  int pulses_taken = 0;
  int pulse_credits = PULSE_CREDITS;
  int well_credits = WELL_CREDITS;
  int max_length = 6;
  int long_percent = 2;
  int next_length = 0;
  bit traffic_on = 1'b0;
  bit [63:0] wells_busy = '0;

  int sti_percent = 100;
  int pls_percent = 100;
  int sto_percent = 100;
  int call_percent = 100;
  int mode_cycles = 0;
  int mode_scale = 1;
  bit sparse = 1'b0;
  bit steady = 1'b0;
  int last_take = -1;
  int take_gap_min = 0;
  int take_gap_max = 0;
  longint take_gap_sum = 0;
  int take_gaps = 0;

  logic [128:0]   sti_beats [$];
  logic [128:0]   pls_beats [$];
  logic [128:0]   pulse_expect [$];
  logic [511:0]   load_expect [$];
  logic [511:0]   store_expect [$];
  Chunk           running [$];
  Chunk           finished [$];
  Chunk           outstanding [$];
  expected_call_t call_expect [$];

  logic [127:0] weights [1024];
  logic [31:0]  held [3];
  logic [11:0]  shift_model = '0;
  logic [9:0]   waddr_model = '0;
  int           pulses_model = 0;
  int           calls_model = 0;
  int           chunks_model = 0;

  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  function automatic logic [511:0] random_state();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("%0d ERROR %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void clear_traffic();
    sti_beats.delete();
    pls_beats.delete();
    pulse_expect.delete();
    load_expect.delete();
    store_expect.delete();
    running.delete();
    finished.delete();
    outstanding.delete();
    call_expect.delete();
    pulse_credits = PULSE_CREDITS;
    well_credits = WELL_CREDITS;
    wells_busy = '0;
    chunks_dispatched = 0;
    chunks_returned = 0;
    chunk_target = 0;
    next_length = 0;
    pulses_model = 0;
    calls_model = 0;
    chunks_model = 0;
  endfunction

  // dispatch, as the top does it: a chunk goes out only with credits for all of it
  function automatic void dispatch();
    Chunk chunk;
    int well;
    if (chunks_dispatched >= chunk_target || well_credits == 0 || wells_busy == '1) begin
      return;
    end
    if (sparse && outstanding.size() != 0) begin
      return;
    end
    if (next_length == 0) begin
      if ($urandom_range(0, 99) < long_percent) begin
        next_length = $urandom_range(100, 128);
      end else begin
        next_length = $urandom_range(1, max_length);
      end
    end
    if (pulse_credits < next_length) begin
      return;
    end
    do begin
      well = $urandom_range(0, 63);
    end while (wells_busy[well]);
    chunk = new();
    chunk.number = chunks_dispatched;
    chunk.well = 6'(well);
    chunk.tag = 8'($urandom);
    chunk.length = next_length;
    chunk.state = random_state();
    wells_busy[well] = 1'b1;
    pulse_credits -= next_length;
    well_credits--;
    chunks_dispatched++;
    running.push_back(chunk);
    outstanding.push_back(chunk);
    load_expect.push_back(chunk.state);

    // ignored header fields carry noise
    sti_beats.push_back({1'b0, 24'($urandom), random_word(), random_word(), 8'($urandom), 5'd0, 3'($urandom),
                         chunk.tag, 8'(next_length), 2'd0, chunk.well});
    for (int beat = 0; beat < 4; beat++) begin
      sti_beats.push_back({beat == 3, chunk.state[128*beat +: 128]});
    end
    for (int pulse = 0; pulse < chunk.length; pulse++) begin
      logic [95:0] features;
      logic [15:0] index;
      logic        last;
      features = {random_word(), random_word(), random_word()};
      index = 16'($urandom);
      last = pulse == chunk.length - 1;
      pls_beats.push_back({last, index, 10'($urandom), chunk.well, features});
      pulse_expect.push_back({last, chunk.tag, 2'd0, chunk.well, index, features});
    end
    next_length = 0;
  endfunction

  // link senders and receivers
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      sti_valid <= 1'b0;
      pls_valid <= 1'b0;
    end else begin
      if (sti_valid & sti_ready) begin
        void'(sti_beats.pop_front());
      end
      if (sti_beats.size() != 0 && ((sti_valid & ~sti_ready) || $urandom_range(0, 99) < sti_percent)) begin
        sti_valid <= 1'b1;
        {sti_last, sti_data} <= sti_beats[0];
      end else begin
        sti_valid <= 1'b0;
        sti_last <= 1'b0;
        sti_data <= {random_word(), random_word(), random_word(), random_word()};
      end

      if (pls_valid & pls_ready) begin
        void'(pls_beats.pop_front());
      end
      if (pls_beats.size() != 0 && ((pls_valid & ~pls_ready) || $urandom_range(0, 99) < pls_percent)) begin
        pls_valid <= 1'b1;
        {pls_last, pls_data} <= pls_beats[0];
      end else begin
        pls_valid <= 1'b0;
        pls_last <= 1'b0;
      end

      sto_ready <= $urandom_range(0, 99) < sto_percent;
      call_ready <= $urandom_range(0, 99) < call_percent;

      if (crd_pulse) begin
        pulse_credits++;
      end
      if (crd_well) begin
        well_credits++;
      end
      if (traffic_on) begin
        dispatch();
      end
    end
  end

  // ready and valid patterns change now and then
  always @(posedge clk) begin
    if (steady) begin
      mode_cycles <= 1;
    end else if (mode_cycles == 0) begin
      mode_cycles <= mode_scale * $urandom_range(200, 3000);
      sparse <= 1'b0;
      case ($urandom_range(0, 8))
        0: begin
          sti_percent <= 100;
          pls_percent <= 100;
          sto_percent <= 100;
          call_percent <= 100;
        end
        1: begin
          sti_percent <= 50;
          pls_percent <= 50;
          sto_percent <= 50;
          call_percent <= 50;
        end
        2: begin
          sto_percent <= 5;
          call_percent <= 100;
        end
        3: begin
          sto_percent <= 100;
          call_percent <= 3;
        end
        4: begin
          sti_percent <= 2;
          pls_percent <= 100;
        end
        5: begin
          sti_percent <= 100;
          pls_percent <= 10;
          sto_percent <= $urandom_range(0, 100);
          call_percent <= $urandom_range(0, 100);
        end

        // the engine waits on an empty caller while the state trickles in
        6: begin
          sparse <= 1'b1;
          sti_percent <= 3;
          pls_percent <= 100;
        end

        // one output blocked until the engine is held
        7: begin
          call_percent <= 0;
          sto_percent <= 100;
        end
        default: begin
          call_percent <= 100;
          sto_percent <= 0;
        end
      endcase
    end else begin
      mode_cycles <= mode_cycles - 1;
    end
  end

  // engine interface and output checks
  logic [1:0]   load_stage = 2'b00;
  logic         pulse_valid_seen = 1'b0;
  logic         take_seen = 1'b0;
  logic         sto_hold = 1'b0;
  logic [128:0] sto_held;
  logic         call_hold = 1'b0;
  logic [63:0]  call_held;
  int           sto_beat = 0;
  Chunk         returning;
  logic [511:0] returning_state;
  int           last_beat_cycle = -10;
  int           store_open_cycle = -1;
  int           reset_cycles = 0;
  int           release_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      load_stage <= 2'b00;
      pulse_valid_seen <= 1'b0;
      take_seen <= 1'b0;
      sto_hold <= 1'b0;
      call_hold <= 1'b0;
      sto_beat <= 0;
      store_open_cycle <= -1;
      last_take <= -1;
      reset_cycles <= reset_cycles + 1;
      release_cycles <= 0;

      // the caller registers rst_n once, so its ports settle in the second cycle
      if (reset_cycles > 1 && (sti_ready | pls_ready | sto_valid | call_valid | crd_pulse | crd_well | reg_ack)) begin
        fail("a port is active in reset");
      end
    end else begin
      reset_cycles <= 0;
      if (release_cycles < 2) begin
        release_cycles <= release_cycles + 1;
        if (sti_ready | pls_ready) begin
          fail("a ready is high while the caller's own reset is on");
        end
      end

      // pulses handed to the engine
      if (pulse_valid_seen & ~dut.pulse_valid & ~take_seen) begin
        fail("pulse_valid fell without a take");
      end
      pulse_valid_seen <= dut.pulse_valid;
      take_seen <= dut.pulse_take;
      if (crd_pulse != take_seen) begin
        fail("crd_pulse is not one cycle after the take");
      end
      if (dut.pulse_take) begin
        if (!dut.pulse_valid || dut.engine_hold) begin
          fail("take without pulse_valid or during engine_hold");
        end
        if (pulse_expect.size() == 0) begin
          fail("take with no pulse expected");
        end else begin
          if ({dut.pulse_last, dut.pulse_meta, dut.pulse_features} !== pulse_expect[0]) begin
            fail($sformatf("pulse %0d: got %h expected %h", pulses_taken,
                           {dut.pulse_last, dut.pulse_meta, dut.pulse_features}, pulse_expect[0]));
          end
          void'(pulse_expect.pop_front());
        end
        pulses_taken++;

        // pulse period while the engine never waits for the shell
        if (last_take >= 0) begin
          if (take_gaps == 0 || cycle - last_take < take_gap_min) begin
            take_gap_min <= cycle - last_take;
          end
          if (cycle - last_take > take_gap_max) begin
            take_gap_max <= cycle - last_take;
          end
          take_gap_sum <= take_gap_sum + longint'(cycle - last_take);
          take_gaps <= take_gaps + 1;
        end
        last_take <= pulse_expect.size() != 0 ? cycle : -1;
      end

      // state loads: data two cycles after the request
      load_stage <= {load_stage[0], dut.state_load};
      if (load_stage[1]) begin
        if (load_expect.size() == 0) begin
          fail("state load with no chunk expected");
        end else begin
          if (dut.state_load_data !== load_expect[0]) begin
            fail("state_load_data differs from the chunk's state");
          end
          void'(load_expect.pop_front());
        end
      end

      // state stores
      if (dut.state_store) begin
        store_expect.push_back(dut.state_store_data);
        store_open_cycle <= cycle;
      end
      if (dut.state_store_done) begin
        if (store_open_cycle < 0) begin
          fail("state_store_done with no store open");
        end else if (cycle - store_open_cycle > 64) begin
          fail("state store took more than 64 cycles");
        end
        store_open_cycle <= -1;
      end

      // results become expected records
      if (dut.result_valid) begin
        pulses_model++;
        if (running.size() == 0) begin
          fail("result with no chunk running");
        end else begin
          running[0].results++;
          if (dut.result_label != 3'd0) begin
            running[0].calls++;
            call_expect.push_back('{chunk: running[0].number,
                                    record: {dut.result_score, 5'd0, dut.result_label, 2'd0,
                                             dut.result_meta[21:0]}});
          end
          if (dut.result_last) begin
            if (running[0].results != running[0].length) begin
              fail("result_last does not close the chunk");
            end
            finished.push_back(running[0]);
            void'(running.pop_front());
          end
        end
      end

      // call records
      if (call_hold && (!call_valid || call_data !== call_held)) begin
        fail("call_ changed before it moved");
      end
      call_hold <= call_valid & ~call_ready;
      call_held <= call_data;
      if (call_valid & call_ready) begin
        calls_model++;
        if (call_expect.size() == 0) begin
          fail("call record with none expected");
        end else begin
          if (call_data !== call_expect[0].record) begin
            fail($sformatf("call record %h expected %h", call_data, call_expect[0].record));
          end
          void'(call_expect.pop_front());
        end
      end

      // states out, after every record of the chunk
      if (sto_hold && (!sto_valid || {sto_last, sto_data} !== sto_held)) begin
        fail("sto_ changed before it moved");
      end
      sto_hold <= sto_valid & ~sto_ready;
      sto_held <= {sto_last, sto_data};
      if (sto_valid & sto_ready) begin
        if (sto_beat == 0) begin
          if (finished.size() == 0 || store_expect.size() == 0) begin
            fail("sto_ header before the chunk finished");
          end else begin
            returning = finished.pop_front();
            returning_state = store_expect.pop_front();
            if (sto_data !== {88'd0, 8'(returning.calls), 8'd0, returning.tag, 8'(returning.length), 2'd0,
                              returning.well}) begin
              fail($sformatf("sto_ header %h for chunk %0d", sto_data, returning.number));
            end
            foreach (call_expect[i]) begin
              if (call_expect[i].chunk == returning.number) begin
                fail($sformatf("state of chunk %0d left before its records", returning.number));
                break;
              end
            end
          end
          if (sto_last) begin
            fail("sto_last on a header");
          end
        end else begin
          if (sto_data !== returning_state[128*(sto_beat - 1) +: 128]) begin
            fail($sformatf("sto_ beat %0d of chunk %0d", sto_beat - 1, returning.number));
          end
          if (sto_last != (sto_beat == 4)) begin
            fail("sto_last misplaced");
          end
        end
        if (sto_beat == 4) begin
          sto_beat <= 0;
          last_beat_cycle <= cycle;
          wells_busy[returning.well] = 1'b0;
          chunks_returned++;
          chunks_model++;
          if (outstanding.size() != 0) begin
            void'(outstanding.pop_front());
          end
        end else begin
          sto_beat <= sto_beat + 1;
        end
      end
      if (crd_well != (last_beat_cycle == cycle - 1)) begin
        fail("crd_well is not one cycle after the last sto_ beat");
      end
    end
  end

  // register access
  int accesses_open = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      accesses_open <= 0;
    end else if (reg_req && !reg_ack) begin
      accesses_open <= accesses_open + 1;
    end else if (reg_ack && !reg_req) begin
      if (accesses_open == 0) begin
        fail("reg_ack with no access open");
      end
      accesses_open <= accesses_open - 1;
    end
  end

  // inputs driven from tasks change 1 ns after the edge, because Verilator
  // otherwise lets a flop behind a clock gate see the new value
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] value,
                        output logic [31:0] data, output logic error);
    int wait_cycles;
    @(posedge clk);
    reg_req <= #1 1'b1;
    reg_we <= #1 write;
    reg_addr <= #1 address;
    reg_wdata <= #1 value;
    @(posedge clk);
    reg_req <= #1 1'b0;
    reg_we <= #1 1'($urandom);
    reg_addr <= #1 12'($urandom);
    reg_wdata <= #1 $urandom;
    wait_cycles = 0;
    while (!reg_ack) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > 200) begin
        fail("no reg_ack");
        break;
      end
    end
    data = reg_rdata;
    error = reg_err;
    @(posedge clk);
    if (reg_ack) begin
      fail("reg_ack longer than one cycle");
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic error_expected);
    logic [31:0] data;
    logic        error;
    access(1'b0, address, 32'd0, data, error);
    if (error !== error_expected || data !== (error_expected ? 32'd0 : value)) begin
      fail($sformatf("read %03h: %h err %0d, expected %h err %0d", address, data, error, value, error_expected));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic error_expected);
    logic [31:0] data;
    logic        error;
    access(1'b1, address, value, data, error);
    if (error !== error_expected || data !== 32'd0) begin
      fail($sformatf("write %03h: err %0d, expected err %0d", address, error, error_expected));
    end
  endtask

  task automatic check_registers();
    logic [31:0] id;
    id = {16'h4D42, 8'h01, 8'(dut.LANES)};
    expect_read(12'h000, id, 1'b0);
    expect_read(12'h001, 32'h0000_0001, 1'b0);
    expect_read(12'h002, {20'd0, shift_model}, 1'b0);
    expect_read(12'h004, {22'd0, waddr_model}, 1'b0);
    expect_read(12'h010, pulses_model, 1'b0);
    expect_read(12'h011, calls_model, 1'b0);
    expect_read(12'h012, chunks_model, 1'b0);
  endtask

  task automatic check_word(input logic [9:0] address);
    expect_write(12'h004, {22'd0, address}, 1'b0);
    for (int part = 0; part < 4; part++) begin
      expect_read(12'h008 + 12'(part), weights[address][32*part +: 32], 1'b0);
    end
    waddr_model = address;
    expect_read(12'h004, {22'd0, address}, 1'b0);
  endtask

  task automatic register_map();
    logic [11:0] holes [10] = '{12'h003, 12'h005, 12'h007, 12'h00C, 12'h00F, 12'h013, 12'h020, 12'h100,
                                12'h802, 12'hFFF};
    check_registers();
    foreach (holes[i]) begin
      expect_read(holes[i], 32'd0, 1'b1);
      expect_write(holes[i], $urandom, 1'b1);
    end
    expect_write(12'h000, $urandom, 1'b1);
    expect_write(12'h001, $urandom, 1'b1);
    expect_write(12'h010, $urandom, 1'b1);
    expect_write(12'h011, $urandom, 1'b1);
    expect_write(12'h012, $urandom, 1'b1);
    shift_model = 12'($urandom);
    expect_write(12'h002, {20'($urandom), shift_model}, 1'b0);
    expect_read(12'h002, {20'd0, shift_model}, 1'b0);
    if ({dut.shift_n, dut.shift_z, dut.shift_r} !== shift_model) begin
      fail("SHIFT does not reach the engine");
    end
    waddr_model = 10'($urandom);
    expect_write(12'h004, {22'($urandom), waddr_model}, 1'b0);
    expect_read(12'h004, {22'd0, waddr_model}, 1'b0);
    check_registers();
  endtask

  task automatic load_weights();
    logic [31:0] data;
    logic        error;
    expect_write(12'h004, 32'd0, 1'b0);
    for (int word = 0; word < 1024; word++) begin
      for (int part = 0; part < 4; part++) begin
        weights[word][32*part +: 32] = $urandom;
        expect_write(12'h008 + 12'(part), weights[word][32*part +: 32], 1'b0);
      end
    end
    held[0] = weights[1023][31:0];
    held[1] = weights[1023][63:32];
    held[2] = weights[1023][95:64];

    // 1024 writes bring WADDR round to zero
    waddr_model = 10'd0;
    expect_read(12'h004, 32'd0, 1'b0);
    for (int i = 0; i < 12; i++) begin
      check_word(10'($urandom));
    end
    check_word(10'd1023);
    check_word(10'd0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic run_traffic(input int chunks, input bit probe);
    int timeout;
    bit held_long;
    logic [31:0] status;
    logic        error;
    chunk_target += chunks;
    traffic_on = 1'b1;
    timeout = 0;
    while (chunks_returned < chunk_target) begin
      @(posedge clk);
      timeout++;
      if (timeout > 40_000_000) begin
        fail("traffic timed out");
        break;
      end
      // guarded accesses while a chunk is surely held
      held_long = 1'b0;
      if (running.size() != 0) begin
        held_long = running[0].length - running[0].results > 2;
      end
      if (probe && held_long && $urandom_range(0, 999) == 0) begin
        if (reg_idle) begin
          fail("reg_idle high while a chunk is held");
        end
        access(1'b0, 12'h001, 32'd0, status, error);
        if (error || status[0] || status[14:8] == 7'd0 || status[14:8] > 7'd64 || status[23:16] > 8'd128
            || (status & 32'hFF00_80FE) != 32'd0) begin
          fail($sformatf("STATUS %h while a chunk is held", status));
        end
        expect_write(12'h004, $urandom, 1'b1);
        expect_read(12'h008 + 12'($urandom_range(0, 3)), 32'd0, 1'b1);
        expect_write(12'h008 + 12'($urandom_range(0, 3)), $urandom, 1'b1);
        expect_write(12'h002, $urandom, 1'b1);
        expect_read(12'h002, {20'd0, shift_model}, 1'b0);
        expect_read(12'h000, {16'h4D42, 8'h01, 8'(dut.LANES)}, 1'b0);
      end
    end
    traffic_on = 1'b0;
  endtask

  task automatic check_idle();
    wait_cycles(20);
    if (!reg_idle) begin
      fail("reg_idle low after the traffic");
    end
    if (pulse_credits != PULSE_CREDITS || well_credits != WELL_CREDITS) begin
      fail($sformatf("credits %0d and %0d not all back", pulse_credits, well_credits));
    end
    if (call_expect.size() != 0 || pulse_expect.size() != 0 || finished.size() != 0) begin
      fail("records, pulses or chunks left over");
    end
    check_registers();
  endtask

  initial begin
    int chunks;
    int reset_at;
    logic [31:0] data;
    logic        error;
    if (!$value$plusargs("chunks=%d", chunks)) begin
      chunks = 120;
    end
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("long_percent=%d", long_percent));
    void'($value$plusargs("mode_scale=%d", mode_scale));
    steady = $test$plusargs("steady");

    wait_cycles(70);
    rst_n <= #1 1'b1;
    wait_cycles(3);
    if (!reg_idle || !sti_ready || !pls_ready) begin
      fail("caller not ready after reset");
    end

    $display("registers");
    register_map();
    $display("weights");
    load_weights();
    shift_model = 12'($urandom);
    expect_write(12'h002, {20'd0, shift_model}, 1'b0);

    $display("traffic, %0d chunks", chunks);
    run_traffic(chunks, 1'b1);
    check_idle();

    // the refused writes left the holding register and WADDR alone
    waddr_model = 10'($urandom);
    expect_write(12'h004, {22'd0, waddr_model}, 1'b0);
    data = $urandom;
    expect_write(12'h00B, data, 1'b0);
    weights[waddr_model] = {data, held[2], held[1], held[0]};
    check_word(waddr_model);
    expect_read(12'h004, {22'd0, waddr_model}, 1'b0);

    $display("reset in mid traffic");
    chunk_target = chunks_dispatched + chunks;
    traffic_on = 1'b1;
    reset_at = $urandom_range(2000, 20000);
    wait_cycles(reset_at);
    traffic_on = 1'b0;
    rst_n <= #1 1'b0;
    wait_cycles(64);
    clear_traffic();
    shift_model = '0;
    waddr_model = '0;

    // an access in the first cycle allowed after the reset
    rst_n <= #1 1'b1;
    repeat (2) @(posedge clk);
    reg_req <= #1 1'b1;
    reg_we <= #1 1'b0;
    reg_addr <= #1 12'h000;
    @(posedge clk);
    reg_req <= #1 1'b0;
    repeat (2) @(posedge clk);
    if (!reg_ack || reg_err || reg_rdata !== {16'h4D42, 8'h01, 8'(dut.LANES)}) begin
      fail("first access after reset");
    end
    wait_cycles(20);
    check_registers();
    check_word(10'($urandom));
    check_word(10'($urandom));

    $display("traffic after reset, %0d chunks", chunks);
    run_traffic(chunks, 1'b0);
    check_idle();

    if (steady && take_gaps != 0) begin
      $display("cycles between takes: min %0d, max %0d, mean %0.1f", take_gap_min, take_gap_max,
               real'(take_gap_sum) / take_gaps);
    end
    $display("%0d cycles, %0d chunks, %0d pulses, %0d records, %0d errors", cycle, chunks_model, pulses_model,
             calls_model, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
