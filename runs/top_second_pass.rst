Second top pass
===============

The first top layout (``top_first_route.rst``) missed setup by 690 ps, overflowed global route by 420,961 and
stopped detailed route in pin access at ``call_data[0]`` of every caller. This pass changed the RTL, the floorplan
and the clock structure of the top, and took it again through placement, the clock tree and global route.

Changes
-------

RTL. Each caller is reached through a port of its own (``u_port0`` to ``u_port7``, ``mbc_caller_port``) with a
two-entry stage on every link, registered credit returns and one register each way on the register fabric. The
top synthesizes to 29,879 cells (9,458 before), within sign-off's size check. The top's bench passes at 8,692
pulses a ms, with 100% line and 99.7% branch coverage and 27 of 30 mutants caught.

Pin access. Every caller pin stood 30 nm off the top's M5 tracks, since the callers were placed at x = 5.022 um
and the tracks start at 0.012 um on a 0.048 um pitch:

::

   caller pin centre 5.022 + 31.548 = 36.570 um, (36.570 - 0.012) / 0.048 = 761.625 tracks

The callers now stand on multiples of 0.432 um, the least common multiple of the M5 pitch and the site width. The
detailed router's pin access, run alone (``pin_access`` on M2 to M7), shows the offset was the cause. On the first
floorplan's routed database it stops as the detailed route did, and on this pass's database after the tree it
completes for every pin:

::

   first floorplan:   [ERROR DRT-0073] No access point for u_caller0/call_data[0] (mbc_caller).   (every caller)
   second floorplan:  [INFO DRT-0078]   Complete 4042 pins.
                      [INFO DRT-0166] Complete pin access.

Floorplan. The band grows from 27 to 45.1 um, and the die, still 2:1, to 826.7 x 413.4 um, with 11.8 um channels
and 23.5 um margins beside the callers. The caller ports are fenced in the top 14 um of the band below their
columns.

Clock. The callers' clock pins come off the tree before it is built and get BUFx16f trunks of their own from the
clock port, padded to arrive together. The registers' tree is then padded at its root to stand one caller insertion
delay (363.6 ps at SS) after the callers' pins.

``runs/mbc_top_placed.png`` is the placed top of this pass, drawn by ``flow/scripts/layout_image.py`` as ``make
top-image`` does: the band along the south edge, the channel between the rows and the channels between the columns
hold the rows, and the callers stand as blocks.

Clock tree trials
-----------------

With the trunks in place, the tree's own balance decided hold and setup. The free registers (merges' counters,
dispatch, register fabric) came out well before the gated ones (ports, link stages), which cost hold buffers on
every path from a free register into a port and setup on the paths the other way:

.. list-table::
   :header-rows: 1

   * - tree
     - mean arrival of each unit's registers at SS, free and gated
     - hold buffers
     - WNS after the tree
   * - builder with ``-no_insertion_delay``
     - 601 to 750 ps, 747 to 1,041 ps
     - 14,112
     - -178 ps
   * - builder with ``-balance_levels``
     - 593 to 689 ps, 740 to 802 ps
     - 12,756
     - -171 ps
   * - free leaves padded (489 BUFx4, 24.8 ps each), root pad on one of two roots
     - 607 to 683 ps, 740 to 806 ps
     - 11,074
     - -138 ps

The third trial showed the cause of what was left: the builder hangs the registers' own tree
(``clkbuf_regs_0_clk``, behind a chain of its own delay buffers) and the clock gates' tree
(``clkbuf_0_clk``) on the port side by side, and the root pad went in front of the second alone:

::

   u_dispatch/last_chosen[0]   clk (in) -> delaybuf_74..86 -> clkbuf_regs_0_clk -> ... -> CLK   572 ps
   u_sti_in/head_data[15]      clk (in) -> tree_pad_6..0 -> clkbuf_0_clk -> ... -> ICG -> CLK   797 ps

The flow now puts one buffer in front of every tree root on the port and pads in front of that buffer.

With that buffer the registers' mean arrival stands 362.4 ps after the callers' pins (346.0 ps at SS), against the
caller's insertion of 363.6 ps, and the tree comes out as follows after repair:

::

   cts: 440 of 1150 leaves more than 15 ps before 567.9 ps, the registers' 75% point at SS
   cts: 489 leaf pads, registers from 547.0 to 723.9 ps at SS, 75% point 572.0 ps
   cts: 2 tree roots behind one buffer, callers at 348.8 ps, top registers at 576.9 ps at SS
   cts: callers at 346.0 ps, top registers at 708.4 ps at SS, 362.4 ps apart
   [INFO RSZ-0032] Inserted 6755 hold buffers.
   worst slack max -52.87
   worst slack min 3.17

.. list-table::
   :header-rows: 1

   * - after the tree
     - before this pass
     - this pass
   * - WNS, TNS
     - -543 ps, -164 us
     - -52.9 ps, -0.14 ns
   * - hold buffers, share of cell area
     - 7,561, 9.7%
     - 6,755, 4.7%
   * - SLVT share of cells
     - 6.7%
     - 1.6%

The worst path left is ``call_ready``, an input with 420 ps of budget, into the call merge's output stage, whose
clock gate is clocked 155 ps before its registers. The stage loads its head register whenever the head is free,
which depends on the ready input in the same cycle, so the gate's enable carries the port's budget. The same holds
for ``sto_ready`` into the state merge's output stage. Either the output stages' head registers drop their clock
gates, or the gates move later on the tree; neither has been tried.

The tree of this pass was built by the flow's ``cts.tcl`` in a scratch folder at eight threads, from the placed
database that the flow wrote.

The scan shift check (``checks/scan_shift.py``) passes through all 36 of the top's chains on the netlist after this
tree, with the routed caller's netlist linked in: 71,342 flip-flops, 7,848 more than before, which are the ports'.

Global route
------------

Global route with the flow's settings (30 overflow passes) was still in its passes when this record was written,
at about five minutes a pass. The same route with no overflow pass, on the same database, shows where the demand
lies:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2315046        614936           26.56%            40 /  1 / 95893
   M3             2910100        791454           27.20%             1 /  6 / 129495
   M4             2218437        616962           27.81%            25 /  1 / 73659
   M5             2139774        436271           20.39%             1 /  6 / 23801
   M6             1378240        369491           26.81%            12 /  0 / 28191
   M7             1365402        116675            8.55%             0 /  4 / 2472
   Total         12326999       2945789           23.90%            79 / 18 / 353511

Horizontal overflow lies in the band between x = 250 and 600 um, around the state and call merges and the
register fabric, which draw the buses of all eight ports to the middle. Vertical overflow lies over the lower
callers, at 26 to 78 um into each column, under the upper callers' ``call_``, ``reg_`` and first ``sto_`` pins,
while M7 carries only 8.6% of its capacity. Two changes follow from it and have not been tried:

- The merges and the register fabric's response must be split by column, so that each column's two ports are
  merged below it and only merged words run along the band.
- The upper callers' nets must be held to M7 over the lower callers, or their pins spread along the edge, since
  the router puts their vertical runs on M3 and M5 over the lower caller, where the caller's obstruction leaves no
  capacity.
