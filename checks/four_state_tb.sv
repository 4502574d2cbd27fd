`timescale 1ps/100fs

// a caller's control outputs, then the reset and handshakes that the top sends it
`define CALLER_CONTROL(i) \
  check("u_caller``i.reg_ack", dut.u_caller``i.reg_ack); \
  check("u_caller``i.reg_err", dut.u_caller``i.reg_err); \
  check("u_caller``i.reg_idle", dut.u_caller``i.reg_idle); \
  check("u_caller``i.crd_pulse", dut.u_caller``i.crd_pulse); \
  check("u_caller``i.crd_well", dut.u_caller``i.crd_well); \
  check("u_caller``i.sti_ready", dut.u_caller``i.sti_ready); \
  check("u_caller``i.pls_ready", dut.u_caller``i.pls_ready); \
  check("u_caller``i.sto_valid", dut.u_caller``i.sto_valid); \
  check("u_caller``i.call_valid", dut.u_caller``i.call_valid); \
  check("u_caller``i.rst_n", dut.u_caller``i.rst_n); \
  check("u_caller``i.reg_req", dut.u_caller``i.reg_req); \
  check("u_caller``i.sti_valid", dut.u_caller``i.sti_valid); \
  check("u_caller``i.pls_valid", dut.u_caller``i.pls_valid); \
  check("u_caller``i.sto_ready", dut.u_caller``i.sto_ready); \
  check("u_caller``i.call_ready", dut.u_caller``i.call_ready)

module four_state_tb;

  localparam real CLK_HALF = 471.5;
  localparam int CFG_CLK_HALF = 5000;
  localparam int RESET_CYCLES = 64;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int HOLD_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         pls_valid = 1'b0;
  logic         pls_ready;
  logic [127:0] pls_data = '0;
  logic         pls_last = 1'b0;
  logic         sti_valid = 1'b0;
  logic         sti_ready;
  logic [127:0] sti_data = '0;
  logic         sti_last = 1'b0;
  logic         sto_valid;
  logic         sto_ready = 1'b1;
  logic [127:0] sto_data;
  logic         sto_last;
  logic         call_valid;
  logic         call_ready = 1'b1;
  logic [63:0]  call_data;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         cfg_err;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  int unknown_count = 0;
  int sample_count = 0;
  string reported[$];

  mbc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .pls_valid(pls_valid),
    .pls_ready(pls_ready),
    .pls_data(pls_data),
    .pls_last(pls_last),
    .sti_valid(sti_valid),
    .sti_ready(sti_ready),
    .sti_data(sti_data),
    .sti_last(sti_last),
    .sto_valid(sto_valid),
    .sto_ready(sto_ready),
    .sto_data(sto_data),
    .sto_last(sto_last),
    .call_valid(call_valid),
    .call_ready(call_ready),
    .call_data(call_data),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_err(cfg_err),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #CLK_HALF clk = !clk;
  always #CFG_CLK_HALF cfg_clk = !cfg_clk;

  task automatic check(input string name, input logic [35:0] value);
    bit known_before;
    if (^value === 1'bx) begin
      known_before = 1'b0;
      foreach (reported[i]) begin
        known_before |= reported[i] == name;
      end
      if (!known_before) begin
        $display("unknown %s = %0b from %0d ps", name, value, $time);
        reported.push_back(name);
      end
      unknown_count++;
    end
  endtask

  task automatic check_all();
    check("pls_ready", pls_ready);
    check("sti_ready", sti_ready);
    check("sto_valid", sto_valid);
    check("sto_last", sto_last);
    check("call_valid", call_valid);
    check("cfg_ack", cfg_ack);
    check("cfg_err", cfg_err);
    check("scan_out", scan_out);
    `CALLER_CONTROL(0);
    `CALLER_CONTROL(1);
    `CALLER_CONTROL(2);
    `CALLER_CONTROL(3);
    `CALLER_CONTROL(4);
    `CALLER_CONTROL(5);
    `CALLER_CONTROL(6);
    `CALLER_CONTROL(7);
    sample_count++;
  endtask

  // Both resets are held for the core reset's minimum length, which also covers four cfg_clk cycles, and
  // the outputs are sampled on the falling clk edge from the end of that length on.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    if ($time < CFG_RESET_CYCLES * 2 * CFG_CLK_HALF) begin
      $fatal(1, "four_state: reset shorter than %0d cfg_clk cycles", CFG_RESET_CYCLES);
    end

    repeat (HOLD_CYCLES) begin
      @(negedge clk);
      check_all();
    end

    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      check_all();
    end

    $display("four_state samples %0d unknown %0d", sample_count, unknown_count);
    if (unknown_count != 0) begin
      $fatal(1, "four_state: FAIL");
    end
    $display("four_state: PASS");
    $finish;
  end

endmodule
