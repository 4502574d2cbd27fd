Caller clock tree and global route
==================================

The caller's tree is built by ``flow/scripts/cts.tcl`` on the placed database, with clock wires estimated on M5
(``set_wire_rc -clock -layer M5``) and LVT buffers from BUFx4 to BUFx12 under a BUFx16f root. The ten SRAM clock
pins are taken off ``clk`` first. On the first try they were hung straight on the existing tree net nearest the
target arrival within 60 um, and the weight banks found none close enough:

::

   cts: u_engine/u_weight_store/g_bank\[0\].u_ram/u_macro/clk on clknet_leaf_35_clk_regs, 386.2 ps at the buffer, 52 um away
   cts: u_engine/u_weight_store/g_bank\[2\].u_ram/u_macro/clk on net11140, 173.0 ps at the buffer, 59 um away

Bank 0 would have been clocked after the registers that drive it, which is the hold hazard the skew is meant to
remove, and bank 2 nearly 180 ps early. A gated leaf can't serve either, since the SRAMs run on the free clock.
Each SRAM now gets a BUFx4 of its own beside its clock pins, fed from the free tree net within 150 um whose arrival
plus the buffer's 25 ps is nearest the target. The mean register arrival at SS is 349.4 ps, so the target is 269.4 ps:

::

   cts: mean register arrival 349.4 ps at SS, SRAM clock target 269.4 ps
   cts: u_engine/u_weight_store/g_bank\[0\].u_ram/u_macro from u_regs/delaynet_0_clk (250.3 ps at SS, 85 um away)
   cts: u_pulse_fifo/u_ram_high/u_macro from u_ingress/delaynet_25_clk (239.4 ps at SS, 24 um away)
   cts: u_state_buffer/g_half\[1\].u_ram/u_macro from u_engine/u_state_register/delaynet_8_clk (240.7 ps at SS, 22 um away)

After the tree the constraints are read again, so that the port budgets count from the mean register arrival, and
setup and hold are repaired at SS and FF in one session. The worst macro input hold is then 7.6 ps
(``g_bank[1]`` ``wd_in[68]``) with no delay cells in front of the macro. Most hold buffers are on the scan paths
between gated and free branches of the tree.

Global route had no overflow on any layer at the stock adjustment of 0.25 (M2 at 25.6% of its capacity, M3 at
27.4%), so the adjustment stays. Setup lost 38 ps against the placement estimate and was repaired in place.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route, before repair
     - global route, after repair
   * - WNS at SS (ps)
     - -0.17
     - -38.1
     - +0.03
   * - TNS at SS (ns)
     - -0.0002
     - -1.38
     - 0
   * - worst hold, SS and FF (ps)
     - +7.6
     - -9.2
     - +4.5
   * - hold buffers
     - 2,758
     - 2,758
     - 2,866 (2.8% of cell area)
   * - utilization
     -
     -
     - 54%
   * - SLVT share of cells
     -
     -
     - 4.7%

The tree adds 40 delay buffers to balance the gated branches. ``report_clock_skew`` gives 255 ps, between a flop
at 389 ps and the clock pin of ``u_engine/u_unload_gate`` at 162 ps. That pair is a clock-gate enable check, not
two registers, and it has slack. Slack here rests on placement and global-route estimates with the macros'
typical-only views; sign-off's figures follow in the table once the caller is routed.
