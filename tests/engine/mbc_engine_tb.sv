`timescale 1ns/1ps

module mbc_engine_tb;

  parameter int LANES = 16;

  localparam int GATE_GROUPS = (192 + LANES - 1) / LANES;
  localparam int PULSE_CYCLES = GATE_GROUPS * 76 + 64;
  localparam int MAX_CHUNKS = 128;
  localparam int MAX_PULSES = 1024;
  localparam int MAX_RECORDS = 1024;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pulse_valid;
  logic [95:0]  pulse_features;
  logic [31:0]  pulse_meta;
  logic         pulse_last;
  logic         pulse_take;
  logic         state_load;
  logic [511:0] state_load_data;
  logic         state_store;
  logic [511:0] state_store_data;
  logic         state_store_done;
  logic         result_valid;
  logic [2:0]   result_label;
  logic [31:0]  result_score;
  logic [31:0]  result_meta;
  logic         result_last;
  logic         engine_hold;
  logic         engine_idle;
  logic [3:0]   shift_r;
  logic [3:0]   shift_z;
  logic [3:0]   shift_n;
  logic         host_req;
  logic         host_we;
  logic [9:0]   host_addr;
  logic [127:0] host_wdata;
  logic         host_ack;
  logic [127:0] host_rdata;

  mbc_engine #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pulse_valid(pulse_valid),
    .pulse_features(pulse_features),
    .pulse_meta(pulse_meta),
    .pulse_last(pulse_last),
    .pulse_take(pulse_take),
    .state_load(state_load),
    .state_load_data(state_load_data),
    .state_store(state_store),
    .state_store_data(state_store_data),
    .state_store_done(state_store_done),
    .result_valid(result_valid),
    .result_label(result_label),
    .result_score(result_score),
    .result_meta(result_meta),
    .result_last(result_last),
    .engine_hold(engine_hold),
    .engine_idle(engine_idle),
    .shift_r(shift_r),
    .shift_z(shift_z),
    .shift_n(shift_n),
    .host_req(host_req),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata)
  );

  // vector set
  logic [127:0] weights [1024];
  logic [31:0]  shift_file [1];
  logic [31:0]  counts [3];
  logic [127:0] states [4*MAX_CHUNKS];
  logic [127:0] pulses [MAX_PULSES];
  logic [63:0]  chunk_index [MAX_CHUNKS];
  logic [63:0]  records [MAX_RECORDS];
  logic [127:0] returned [5*MAX_CHUNKS];

  int           chunk_of [MAX_PULSES];
  logic         last_of [MAX_PULSES];

  string        set_path;
  int           chunk_count;
  int           reset_chunk;
  bit           gaps;
  bit           holds;
  real          period_ns;

  int           errors = 0;
  int           result_checks = 0;
  int           state_checks = 0;

  // shell model state
  int           next_pulse;
  int           end_pulse;
  int           gap_wait;
  int           hold_wait;
  int           load_chunk;
  logic [1:0]   load_delay;
  logic [511:0] noise;
  int           loads_expected;
  int           loads_seen;
  int           result_pulse;
  int           record_of [MAX_CHUNKS];
  int           store_chunk;
  int           store_age;
  logic [511:0] store_copy;
  int           done_wait;
  int           last_take;
  int           cycle;
  int           back_to_back;
  int           shortest_period;
  int           takes;
  int           result_count;
  logic         store_busy;
  int           write_cycle [64];
  int           pulse_start;
  int           byte_margin;
  int           drain_end;
  int           drain_slack;

  function automatic int field(input logic [63:0] entry, input int number);
    return int'(entry[16*number +: 16]);
  endfunction

  function automatic logic [31:0] meta_of(input int pulse);
    logic [127:0] beat;
    beat = pulses[pulse];
    return {8'(chunk_of[pulse]), beat[112] ^ beat[96], last_of[pulse], beat[101:96], beat[127:112]};
  endfunction

  function automatic logic [511:0] start_state(input int chunk);
    return {states[4*chunk + 3], states[4*chunk + 2], states[4*chunk + 1], states[4*chunk]};
  endfunction

  function automatic logic [511:0] final_state(input int chunk);
    return {returned[5*chunk + 4], returned[5*chunk + 3], returned[5*chunk + 2], returned[5*chunk + 1]};
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always #(period_ns / 2.0) clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // pulse FIFO head
  assign pulse_features = pulses[next_pulse][95:0];
  assign pulse_meta = meta_of(next_pulse);
  assign pulse_last = last_of[next_pulse];

  always @(posedge clk) begin
    int gap;
    if (!rst_n) begin
      pulse_valid <= 1'b0;
      gap_wait <= 0;
    end else if (pulse_take) begin
      gap = gaps && $urandom_range(3) == 0 ? $urandom_range(3000) : 0;
      next_pulse <= next_pulse + 1;
      gap_wait <= gap;
      pulse_valid <= gap == 0 && next_pulse + 1 < end_pulse;
    end else if (!pulse_valid && gap_wait > 0) begin
      gap_wait <= gap_wait - 1;
    end else if (!pulse_valid) begin
      pulse_valid <= next_pulse < end_pulse;
    end
  end

  // record queue back-pressure
  always @(posedge clk) begin
    if (!rst_n || !holds) begin
      engine_hold <= 1'b0;
      hold_wait <= 0;
    end else if (hold_wait > 0) begin
      hold_wait <= hold_wait - 1;
    end else begin
      engine_hold <= $urandom_range(1) == 1;
      hold_wait <= $urandom_range(1500);
    end
  end

  // state buffer, read two cycles after state_load
  always @(posedge clk) begin
    load_delay <= {load_delay[0], state_load};
    noise <= {16{$urandom()}};
    if (pulse_take) begin
      load_chunk <= chunk_of[next_pulse];
    end
  end

  assign state_load_data = load_delay[1] ? start_state(load_chunk) : noise;

  // idle while no pulse is inside and no store is open
  always @(posedge clk) begin
    if (!rst_n) begin
      store_busy <= 1'b0;
    end else begin
      if (engine_idle !== (takes == result_count && !store_busy)) begin
        fail($sformatf("engine_idle %b with %0d pulses inside and store %b", engine_idle, takes - result_count, store_busy));
      end
      if (state_store) begin
        store_busy <= 1'b1;
      end else if (state_store_done) begin
        store_busy <= 1'b0;
      end
    end
  end

  // take and load order
  always @(posedge clk) begin
    if (rst_n && pulse_take && (!pulse_valid || engine_hold)) begin
      fail("pulse taken while none is offered or the record queue is full");
    end
    if (rst_n && pulse_take) begin
      takes <= takes + 1;
      if (next_pulse == field(chunk_index[chunk_of[next_pulse]], 3) || takes == 0) begin
        loads_expected <= loads_expected + 1;
      end
      if (cycle - last_take == PULSE_CYCLES) begin
        back_to_back <= back_to_back + 1;
      end else if (takes > 0 && !gaps && !holds) begin
        fail($sformatf("take %0d cycles after the previous one", cycle - last_take));
      end
      if (takes > 0 && cycle - last_take < PULSE_CYCLES) begin
        fail($sformatf("take only %0d cycles after the previous one", cycle - last_take));
      end
      if (takes > 0 && cycle - last_take < shortest_period) begin
        shortest_period <= cycle - last_take;
      end
      last_take <= cycle;
    end
    if (rst_n && state_load) begin
      loads_seen <= loads_seen + 1;
      if (loads_seen + 1 != loads_expected) begin
        fail("state_load at a pulse that does not start a chunk");
      end
    end
  end

  // every h' byte is in the next-state register before the output group reads it
  always @(posedge clk) begin
    int unit;
    if (rst_n && dut.running && dut.output_group && dut.column >= 7'd12) begin
      unit = int'(dut.column) - 12;
      if (write_cycle[unit] <= pulse_start) begin
        fail($sformatf("h' byte %0d read before it was written", unit));
      end else if (cycle - write_cycle[unit] < byte_margin) begin
        byte_margin = cycle - write_cycle[unit];
      end
    end
    if (rst_n && dut.update_write) begin
      write_cycle[dut.update_index] = cycle;
    end
    if (rst_n && pulse_take) begin
      pulse_start = cycle;
    end
  end

  // a group's rows are drained before the next group unloads
  always @(posedge clk) begin
    if (rst_n && dut.lane_unload && cycle - drain_end < drain_slack) begin
      drain_slack = cycle - drain_end;
    end
    if (rst_n && dut.u_activation.issue && dut.u_activation.group_last) begin
      drain_end = cycle;
    end
  end

  // results in pulse order
  always @(posedge clk) begin
    if (rst_n && result_valid) begin
      int chunk;
      logic [31:0] meta;
      logic [63:0] record;
      chunk = chunk_of[result_pulse];
      meta = meta_of(result_pulse);
      result_checks <= result_checks + 1;
      if (result_meta !== meta || result_last !== last_of[result_pulse]) begin
        fail($sformatf("pulse %0d: meta %h last %b, expected %h %b", result_pulse, result_meta, result_last, meta, last_of[result_pulse]));
      end
      record = records[record_of[chunk]];
      if (record_of[chunk] < field(chunk_index[chunk], 1) + field(chunk_index[chunk], 0) && record[15:0] == meta[15:0]) begin
        if (result_label !== record[26:24] || result_score !== record[63:32]) begin
          fail($sformatf("pulse %0d: label %0d score %0d, expected %0d %0d", result_pulse, result_label, $signed(result_score),
                         record[26:24], $signed(record[63:32])));
        end
        record_of[chunk] <= record_of[chunk] + 1;
      end else if (result_label !== 3'd0) begin
        fail($sformatf("pulse %0d: label %0d score %0d, expected blank", result_pulse, result_label, $signed(result_score)));
      end
      result_pulse <= result_pulse + 1;
      result_count <= result_count + 1;
    end
  end

  // returned states, held for 64 cycles
  always @(posedge clk) begin
    state_store_done <= 1'b0;
    if (rst_n && state_store) begin
      state_checks <= state_checks + 1;
      if (state_store_data !== final_state(store_chunk)) begin
        fail($sformatf("chunk %0d: returned state differs", store_chunk));
      end
      store_copy <= state_store_data;
      store_age <= 1;
      done_wait <= 1 + $urandom_range(62);
      store_chunk <= store_chunk + 1;
    end else if (store_age > 0) begin
      if (store_age <= 64 && state_store_data !== store_copy) begin
        fail("returned state changed within 64 cycles");
      end
      store_age <= store_age + 1;
      if (done_wait == 1) begin
        state_store_done <= 1'b1;
      end
      done_wait <= done_wait - 1;
    end
  end

  // weight store access, driven and sampled at the falling edge
  task automatic host_access(input logic write, input int address, input logic [127:0] data);
    @(negedge clk);
    host_req = 1'b1;
    host_we = write;
    host_addr = 10'(address);
    host_wdata = data;
    @(negedge clk);
    host_req = 1'b0;
    host_wdata = 128'(~data);
    while (!host_ack) begin
      @(negedge clk);
    end
    if (!write && host_rdata !== weights[address]) begin
      fail($sformatf("word %0d reads %h", address, host_rdata));
    end
  endtask

  task automatic run_chunks(input int first, input int last);
    int wait_cycles;
    int wait_limit;
    next_pulse = field(chunk_index[first], 3);
    end_pulse = field(chunk_index[last - 1], 3) + field(chunk_index[last - 1], 2);
    result_pulse = next_pulse;
    store_chunk = first;
    for (int k = first; k < last; k++) begin
      record_of[k] = field(chunk_index[k], 1);
    end
    wait_cycles = 0;
    wait_limit = 4000 * (end_pulse - next_pulse + 4);
    while ((result_pulse < end_pulse || store_chunk < last || !engine_idle) && wait_cycles < wait_limit) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (result_pulse != end_pulse || store_chunk != last) begin
      fail($sformatf("chunks %0d to %0d did not finish: %0d results and %0d states missing", first, last - 1,
                     end_pulse - result_pulse, last - store_chunk));
    end
    for (int k = first; k < last; k++) begin
      if (record_of[k] != field(chunk_index[k], 1) + field(chunk_index[k], 0)) begin
        fail($sformatf("chunk %0d: %0d expected calls never came", k, field(chunk_index[k], 1) + field(chunk_index[k], 0) - record_of[k]));
      end
    end
  endtask

  initial begin
    int chunk_limit;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    if (!$value$plusargs("set=%s", set_path)) begin
      set_path = "tests/cases/short";
    end
    if (!$value$plusargs("chunks=%d", chunk_limit)) begin
      chunk_limit = MAX_CHUNKS;
    end
    if (!$value$plusargs("reset_chunk=%d", reset_chunk)) begin
      reset_chunk = 0;
    end
    gaps = $test$plusargs("gaps");
    holds = $test$plusargs("holds");

    $readmemh($sformatf("%s/weights_l%0d.hex", set_path, LANES), weights);
    $readmemh({set_path, "/shift.hex"}, shift_file);
    $readmemh({set_path, "/counts.hex"}, counts);
    $readmemh({set_path, "/sti_state.hex"}, states);
    $readmemh({set_path, "/pls_data.hex"}, pulses);
    $readmemh({set_path, "/chunk_index.hex"}, chunk_index);
    $readmemh({set_path, "/call_data.hex"}, records);
    $readmemh({set_path, "/sto_data.hex"}, returned);
    chunk_count = int'(counts[0]) < chunk_limit ? int'(counts[0]) : chunk_limit;

    for (int k = 0; k < int'(counts[0]); k++) begin
      for (int p = 0; p < field(chunk_index[k], 2); p++) begin
        chunk_of[field(chunk_index[k], 3) + p] = k;
        last_of[field(chunk_index[k], 3) + p] = p == field(chunk_index[k], 2) - 1;
      end
    end

    {shift_n, shift_z, shift_r} = shift_file[0][11:0];
    host_req = 1'b0;
    host_we = 1'b0;
    host_addr = '0;
    host_wdata = '0;
    next_pulse = 0;
    end_pulse = 0;
    result_pulse = 0;
    store_chunk = 0;
    store_age = 0;
    done_wait = 0;
    load_delay = '0;
    loads_expected = 0;
    loads_seen = 0;
    last_take = 0;
    cycle = 0;
    takes = 0;
    result_count = 0;
    back_to_back = 0;
    shortest_period = 1 << 30;
    for (int b = 0; b < 64; b++) begin
      write_cycle[b] = 0;
    end
    pulse_start = 0;
    byte_margin = 1 << 30;
    drain_end = 0;
    drain_slack = 1 << 30;

    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // weights, then a read-back sample
    for (int w = 0; w < 1024; w++) begin
      host_access(1'b1, w, weights[w]);
    end
    for (int w = 0; w < 1024; w += 97) begin
      host_access(1'b0, w, '0);
    end
    host_access(1'b0, 1023, '0);
    if (!engine_idle) begin
      fail("engine not idle after weight load");
    end

    if (reset_chunk > 0 && reset_chunk < chunk_count) begin
      // reset in mid-chunk, then start again on fresh chunks
      fork
        run_chunks(0, chunk_count);
        begin
          while (result_pulse < field(chunk_index[reset_chunk], 3) + 1) begin
            @(negedge clk);
          end
          repeat ($urandom_range(500)) @(negedge clk);
          rst_n = 1'b0;
        end
      join_any
      disable fork;
      repeat (4) @(negedge clk);
      next_pulse = 0;
      end_pulse = 0;
      loads_expected = 0;
      loads_seen = 0;
      takes = 0;
      result_count = 0;
      rst_n = 1'b1;
      @(negedge clk);
      if (!engine_idle || pulse_take || state_store || result_valid) begin
        fail("engine busy after reset");
      end
      run_chunks(reset_chunk + 1, chunk_count);
    end else begin
      run_chunks(0, chunk_count);
    end

    // weights are unchanged by the traffic
    for (int w = 5; w < 1024; w += 211) begin
      host_access(1'b0, w, '0);
    end

    $display("FIGURE cycles_per_pulse %0d", shortest_period);
    $display("FIGURE back_to_back_pulses %0d", back_to_back);
    $display("FIGURE state_byte_margin %0d", byte_margin);
    $display("FIGURE drain_slack %0d", drain_slack);
    $display("%0d results and %0d states checked, %0d errors", result_checks, state_checks, errors);
    if (errors == 0 && result_checks > 0 && state_checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(4.0e7);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
