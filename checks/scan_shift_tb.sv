`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:CYCLES-1];
  string             pattern_path;
  string             samples_path;
  int                samples;

  `include "scan_shift_dut.svh"

  // shift clock, 100 MHz
  always #5000 clk = !clk;

  // Outputs are sampled and the next bits applied on the falling edge, so that sample k is what the chains
  // show after k rising edges.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_path) || !$value$plusargs("samples=%s", samples_path)) begin
      $fatal(1, "scan_shift_tb: +pattern and +samples are needed");
    end
    $readmemb(pattern_path, pattern);
    samples = $fopen(samples_path, "w");
    if (samples == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", samples_path);
    end

    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      $fdisplay(samples, "%b", scan_out);
      scan_in = pattern[cycle];
      @(negedge clk);
    end

    $fclose(samples);
    $display("scan_shift_tb done");
    $finish;
  end

endmodule
