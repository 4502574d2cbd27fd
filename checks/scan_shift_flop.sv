`timescale 1ps/1ps

// The kit's scan flop with 1 ps on its output. In a zero-delay netlist a flop behind a clock gate and
// clock buffers sees its edge several delta cycles late and can take its neighbour's new value.
module scan_shift_flop (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  wire cell_qn;

  SDFHx1_ASAP7_75t_R u_cell (
    .QN(cell_qn),
    .D(D),
    .SE(SE),
    .SI(SI),
    .CLK(CLK)
  );

  assign #1 QN = cell_qn;

endmodule
