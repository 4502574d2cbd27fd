module mbc_caller_stub (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sti_valid,
  output logic         sti_ready,
  input  logic [127:0] sti_data,
  input  logic         sti_last,
  input  logic         pls_valid,
  output logic         pls_ready,
  input  logic [127:0] pls_data,
  input  logic         pls_last,
  output logic         sto_valid,
  input  logic         sto_ready,
  output logic [127:0] sto_data,
  output logic         sto_last,
  output logic         call_valid,
  input  logic         call_ready,
  output logic [63:0]  call_data,
  output logic         crd_pulse,
  output logic         crd_well,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,
  output logic         reg_idle,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  import mbc_top_tb_pkg::*;

  // slots in arrival order, as a ring
  logic [5:0]   slot_well [64];
  logic [7:0]   slot_length [64];
  logic [7:0]   slot_tag [64];
  logic [511:0] slot_state [64];
  int           slot_taken [64];
  int           slot_calls [64];
  int           slot_records_left [64];
  bit           slot_loaded [64];
  bit           slot_done [64];
  int           slots_used;
  int           in_slot;
  int           run_slot;
  int           out_slot;
  int           in_beat;
  int           out_beat;
  int           countdown;

  logic [128:0] pulse_fifo [$];
  logic [69:0]  record_queue [$];

  // register port
  logic [31:0]  shift;
  logic [9:0]   waddr;
  logic [31:0]  wdata_part [4];
  logic [127:0] weight [int];
  int           pulses_done;
  int           calls_sent;
  int           chunks_sent;
  int           reg_countdown;
  bit           reg_open;
  logic         reg_we_held;
  logic [11:0]  reg_addr_held;
  logic [31:0]  reg_wdata_held;
  int           guarded_writes;
  int           writes_seen;
  int           max_pulses_held;
  int           max_slots_used;

  assign scan_out = scan_in;

  task automatic fail(input string text);
    stub_errors++;
    $display("%t %m: %s", $time, text);
  endtask

  task automatic clear();
    slots_used = 0;
    in_slot = 0;
    run_slot = 0;
    out_slot = 0;
    in_beat = 0;
    out_beat = 0;
    countdown = 0;
    pulse_fifo.delete();
    record_queue.delete();
    for (int i = 0; i < 64; i++) begin
      slot_loaded[i] = 0;
      slot_done[i] = 0;
      slot_taken[i] = 0;
      slot_calls[i] = 0;
      slot_records_left[i] = 0;
    end
    shift = 0;
    waddr = 0;
    pulses_done = 0;
    calls_sent = 0;
    chunks_sent = 0;
    reg_open = 0;
  endtask

  initial begin
    clear();
    guarded_writes = 0;
    writes_seen = 0;
    max_pulses_held = 0;
    max_slots_used = 0;
  end

  function automatic bit holds_nothing();
    return slots_used == 0 && pulse_fifo.size() == 0 && record_queue.size() == 0;
  endfunction

  function automatic logic [31:0] read_register(input logic [11:0] offset, output bit err);
    err = 0;
    case (offset)
      12'h000: return 32'h4D42_0110;
      12'h001: return {8'd0, 8'(pulse_fifo.size()), 1'b0, 7'(slots_used), 7'd0, holds_nothing()};
      12'h002: return shift;
      12'h004: return {22'd0, waddr};
      12'h008, 12'h009, 12'h00A, 12'h00B: begin
        logic [127:0] word;
        word = weight.exists(int'(waddr)) ? weight[int'(waddr)] : 128'd0;
        return word[32 * offset[1:0] +: 32];
      end
      12'h010: return pulses_done;
      12'h011: return calls_sent;
      12'h012: return chunks_sent;
      default: begin
        err = 1;
        return 0;
      end
    endcase
  endfunction

  function automatic bit write_register(input logic [11:0] offset, input logic [31:0] value);
    case (offset)
      12'h002: shift = value;
      12'h004: waddr = value[9:0];
      12'h008, 12'h009, 12'h00A: wdata_part[offset[1:0]] = value;
      12'h00B: begin
        wdata_part[3] = value;
        weight[int'(waddr)] = {wdata_part[3], wdata_part[2], wdata_part[1], wdata_part[0]};
        waddr = waddr + 10'd1;
      end
      default: return 1;
    endcase
    return 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      clear();
      sti_ready <= 0;
      pls_ready <= 0;
      sto_valid <= 0;
      sto_last <= 0;
      call_valid <= 0;
      crd_pulse <= 0;
      crd_well <= 0;
      reg_ack <= 0;
      reg_err <= 0;
      reg_rdata <= 0;
      reg_idle <= 1;
    end else begin
      crd_pulse <= 0;
      crd_well <= 0;
      reg_ack <= 0;

      // state in
      if (sti_valid && sti_ready) begin
        if (in_beat == 0) begin
          if (slots_used == 64) begin
            fail("state beyond the well credits");
          end
          slot_well[in_slot] = sti_data[5:0];
          slot_length[in_slot] = sti_data[15:8];
          slot_tag[in_slot] = sti_data[23:16];
          slot_taken[in_slot] = 0;
          slot_calls[in_slot] = 0;
          slot_records_left[in_slot] = 0;
          slot_done[in_slot] = 0;
          slots_used++;
          if (slots_used > max_slots_used) begin
            max_slots_used = slots_used;
          end
          if (sti_last) begin
            fail("sti_last on a header");
          end
        end else begin
          slot_state[in_slot][128 * (in_beat - 1) +: 128] = sti_data;
          if (sti_last != (in_beat == 4)) begin
            fail("sti_last misplaced");
          end
        end
        in_beat++;
        if (in_beat == 5) begin
          slot_loaded[in_slot] = 1;
          in_slot = (in_slot + 1) % 64;
          in_beat = 0;
        end
      end

      // pulses in
      if (pls_valid && pls_ready) begin
        if (pulse_fifo.size() == 128) begin
          fail("pulse beyond the pulse credits");
        end
        pulse_fifo.push_back({pls_last, pls_data});
        if (pulse_fifo.size() > max_pulses_held) begin
          max_pulses_held = pulse_fifo.size();
        end
      end

      // records out
      if (call_valid && call_ready) begin
        logic [69:0] entry;
        entry = record_queue.pop_front();
        slot_records_left[entry[69:64]]--;
        calls_sent++;
      end

      // state out
      if (sto_valid && sto_ready) begin
        out_beat++;
        if (out_beat == 5) begin
          slot_loaded[out_slot] = 0;
          slot_done[out_slot] = 0;
          out_slot = (out_slot + 1) % 64;
          slots_used--;
          chunks_sent++;
          out_beat = 0;
          crd_well <= 1;
        end
      end

      // engine
      if (countdown > 0) begin
        countdown--;
      end else if (slot_loaded[run_slot] && !slot_done[run_slot] && pulse_fifo.size() > 0 && record_queue.size() < 4) begin
        logic [128:0] pulse;
        pulse = pulse_fifo.pop_front();
        crd_pulse <= 1;
        pulses_done++;
        slot_taken[run_slot]++;
        if (pulse[101:96] != slot_well[run_slot]) begin
          fail($sformatf("pulse of well %0d in a chunk of well %0d", pulse[101:96], slot_well[run_slot]));
        end
        if (pulse[128] != (slot_taken[run_slot] == int'(slot_length[run_slot]))) begin
          fail("pls_last does not match the chunk length");
        end
        slot_state[run_slot] = next_state(slot_state[run_slot], pulse[127:0]);
        if (label_of(pulse[127:0]) != 3'd0) begin
          record_queue.push_back({6'(run_slot), record_of(pulse[127:0])});
          slot_records_left[run_slot]++;
          slot_calls[run_slot]++;
        end
        if (pulse[128]) begin
          slot_done[run_slot] = 1;
          run_slot = (run_slot + 1) % 64;
        end
        countdown = $urandom_range(engine_cycles_max, engine_cycles_min);
      end

      // output registers
      call_valid <= record_queue.size() > 0;
      if (record_queue.size() > 0) begin
        call_data <= record_queue[0][63:0];
      end

      if (slot_done[out_slot] && slot_records_left[out_slot] == 0 && !(sto_valid && !sto_ready)
          && (out_beat != 0 || $urandom_range(99) >= sto_gap_percent)) begin
        sto_valid <= 1;
        sto_last <= out_beat == 4;
        if (out_beat == 0) begin
          sto_data <= {88'd0, 8'(slot_calls[out_slot]), 5'd0, 3'd0, slot_tag[out_slot], slot_length[out_slot], 2'd0,
                       slot_well[out_slot]};
        end else begin
          sto_data <= slot_state[out_slot][128 * (out_beat - 1) +: 128];
        end
      end else if (!(sto_valid && !sto_ready)) begin
        sto_valid <= 0;
      end

      sti_ready <= $urandom_range(99) < sti_ready_percent;
      pls_ready <= $urandom_range(99) < pls_ready_percent;

      // register port
      if (reg_req) begin
        if (reg_open) begin
          fail("second register access while one is open");
        end
        reg_open = 1;
        reg_we_held = reg_we;
        reg_addr_held = reg_addr;
        reg_wdata_held = reg_wdata;
        reg_countdown = $urandom_range(reg_latency_max, 1);
        if (reg_we) begin
          writes_seen++;
        end
        if ((reg_addr == 12'h004 || reg_addr[11:2] == 10'h002 || (reg_addr == 12'h002 && reg_we))) begin
          if (reg_we) begin
            guarded_writes++;
          end
          if (!holds_nothing()) begin
            fail("guarded access while holding a chunk");
          end
        end
      end else if (reg_open) begin
        reg_countdown--;
        if (reg_countdown == 0) begin
          bit err;
          logic [31:0] value;
          reg_open = 0;
          if (reg_we_held) begin
            err = write_register(reg_addr_held, reg_wdata_held);
            value = 0;
          end else begin
            value = read_register(reg_addr_held, err);
          end
          reg_ack <= 1;
          reg_err <= err;
          reg_rdata <= value;
        end
      end

      reg_idle <= holds_nothing();
    end
  end

endmodule
