First caller placement
======================

The first caller RTL was taken through synthesis, floorplan and global placement with the flow's own stages at
the slow corner (SS, 0.63 V, 100 C), with scan flops swapped in, four chains stitched by location, the clock gates
in, 5% derates, the macros' 10% derate and 28 ps of setup uncertainty. Clocks are ideal at this stage.

Synthesis gave 41,683 cells, 7,474 flops and 106 clock gates, with 5,351 um2 of standard cells (5,897 um2 once the
flops are scan flops) and 26% SLVT. The estimate was 27,000 cells. The core was sized for 54% and came out at
178.0 x 165.5 um instead of 170 x 158 um.

::

   Design area 16598 um^2 56% utilization.
   tns max -48522.85
   wns max -346.28
   scan: chain 0 on clk has 1868 flops

The worst endpoints, grouped by register, with the cells on the worst path:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst slack (ps)
     - cells
     - start of the worst path
   * - ``u_activation/gated``
     - 16
     - -346
     - 26
     - ``u_activation/r_store``
   * - ``u_activation/blend``
     - 7
     - -336
     - 26
     - ``u_activation/candidate``
   * - ``u_activation/rounded``
     - 9
     - -322
     - 32
     - ``u_regs/shift``
   * - ``u_activation/label_logit``
     - 11
     - -313
     - 28
     - ``u_activation/row``
   * - ``u_activation/input_sum``
     - 8
     - -306
     - 27
     - ``u_activation/row``
   * - ``g_lane[*]/product``
     - 85
     - -185
     - 22
     - ``g_lane[*]/operand_q``
   * - ``g_lane[*]/accumulator`` and ``result``
     - 212
     - -160
     - 24
     - ``u_sequencer/restart_delay``
   * - ``u_regs/g_part[*].held`` and counters
     - 90
     - -148
     - 11
     - port ``rst_n``
   * - ``u_weight_store/read_address``, ``word_pointer``
     - 46
     - -102
     - 22
     - ``u_sequencer/column``

The activation unit does a multiply and its sums in one stage (the r-gated state sum, the z blend, the shift and
round with the ``SHIFT`` field, the label logit), so those paths need more pipeline stages in the RTL. The lanes'
8 x 8 multiply takes about 850 ps with its operand buffering and needs either the Vt swap of timing repair or a
faster multiplier. ``restart`` leaves one sequencer flop for all 16 lanes and 22 accumulator bits each, and
``rst_n`` goes from the port straight into the reset logic of every flop with only the top's 520 ps left, so both
want a register near their loads. The weight read address is computed from the column counter in one stage.

Timing repair was not part of this run. The check of floorplan and scan passed on the placed database.
