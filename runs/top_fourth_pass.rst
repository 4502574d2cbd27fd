Fourth top pass
===============

This pass took the third pass's routed top through its final stage and GDS, ran sign-off on it for the first time,
read what failed, and changed the flow where the causes lay: the clock leaves, the callers' alignment after routing,
the tie cells, the GDS writer's path ends and the hold stage's patches.

First sign-off of the routed top
--------------------------------

The routed database of the third pass (``5_2_route.odb``, detailed route with no violation) went through the hold
swap stage, which now stops over 300 misses (it found 2,648 under the 4 ps target at FF and tried none), the hold
ECO stage at depth 0, the final stage and the GDS. ``signoff run signoff/mbc_top.toml --record`` on it (signoff 1.6d,
``-j 6``) ended in SIGNOFF FAIL after 73 minutes, most of them in drc: 19 checks passed (lock, size, design,
structure, placement, equiv, grid, bench, macros, coverage, parasitics, rtl, corners, constrained, exceptions, sdc,
mutants, levels), and these did not:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause, as read from the reports
   * - slack
     - setup -285.1 ps at SS (708 endpoints, -15.2 ps at TT); hold -177.2 ps at FF (2,304 endpoints), -130.9 ps at
       SS; pulse width -149 ps at SS on 5 clock pins
     - setup: see below; hold and pulse width: the clock leaves and the callers' alignment, below
   * - clocks
     - slew 518 ps at TT on 270 clock pins (limit 60 ps); port skew 136 ps at SS (limit 47.15 ps)
     - the long leaves
   * - electrical
     - slew 5.7 ns at SS on 3,036 pins
     - one TIELO driving 438 inputs of u_port0, u_port1 and u_port3 (synthesis leaves one tie cell a constant), and
       no repair on global routes at the top
   * - routing, drc
     - 34,291 M2 minimum-area markers, 42,999 V1 enclosure markers, corner spacing on M2 to M7
     - the hold ECO stage wrote its database after ``extract_parasitics``, which drops the detailed router's
       patches
   * - lvs, drc
     - gds/wires: 6 wire ends missing from the GDS
     - KLayout's DEF reader draws a path that ends with a 3 nm step at extension 0 short by up to 6 nm
   * - gatesim
     - every run fails at its first clock edge on the caller's assertion ``store_closed``
     - the callers' assertions are judged before their reset has acted: at the top the callers' reset comes through
       the top's synchronizer a few cycles after power-up
   * - crossings
     - 32 crossings from ``scan_in`` to the callers' ``scan_in`` pins with no entry
     - not listed
   * - power, ir
     - the workload runs cfg_clk at 0.23 ns, against 10 ns in func
     - the bench steps cfg_clk to its fast period inside the workload

Hold on the routed top
^^^^^^^^^^^^^^^^^^^^^^

The worst hold path, ``u_caller1/reg_ack`` to ``u_port1/reg_ack`` at FF, was captured through the leaf net
``clknet_leaf_18_clk_regs``: 25 registers over 190 um of the band, 398 um of routed wire of which 197 um on M2 and
131 um on M3, 80.6 fF, 512 ps of slew and 170.9 ps of wire delay at the far register. The global router gives a
net that reaches a register's clock pin the signal layers, whatever ``set_routing_layers -clock`` says, and the tree
builder had left 18 leaves over 50 um (384 registers) in spite of its 60 um cluster diameter.

Against the tree stage's estimate (clock wires at M5's resistance), the routed register arrivals at FF came out
79.0 ps later on average (standard deviation 19.0 ps, from +34.6 to +192.5 ps). Estimates at M3's and M2's
resistance and the platform's own reduced the mean difference to 56.1, 21.9 and 34.6 ps, but not its spread (19.2,
21.7 and 21.0 ps). Measured the way the tree stage aligns them:

.. list-table::
   :header-rows: 1

   * - corner
     - parasitics
     - callers' pins, mean (range)
     - top registers, mean
     - registers less pins less the callers' own mean arrival
   * - SS
     - tree estimate
     - 368.4 (365.4 to 371.3) ps
     - 660.8 ps
     - -1.4 ps
   * - SS
     - extracted
     - 394.7 (346.8 to 430.1) ps
     - 758.6 ps
     - +70.1 ps
   * - FF
     - tree estimate
     - 242.9 ps
     - 404.4 ps
     - -24.7 ps
   * - FF
     - extracted
     - 267.5 (235.4 to 294.8) ps
     - 483.3 ps
     - +29.6 ps

The callers' trunks were partly routed on M2 as well (100 um of ``u_caller0_trunk_0_clk``), although a global route
of the same database in a separate session kept that net on M4 to M6; the difference is not explained.

Setup on the routed top
^^^^^^^^^^^^^^^^^^^^^^^

The 708 setup misses at SS are 256 data bits of the state merge's output stage (``u_state_merge/u_out``) and the
merges' and dispatch's control registers. The worst path runs from ``u_port3/u_sto/head_valid`` along the band
through five BUFx10 (250 ps) into the state merge's ``moved`` term, which loads the output stage: 1,111 ps of data
path against a 943 ps period, with the launching leaf 115 ps later than the capturing one. The data path alone
misses, so the state merge needs a register stage between the ports' valid and its output stage's load, as the call
merge has; that is an RTL change, not made in this pass.

Changes
-------

- ``cts.tcl``: a leaf whose registers spread over more than ``leaf_split_span`` (50 um at the top) is cut into
  groups of at most that span, each behind a ``leaf_split_buffer`` (BUFx8) at its centre. A first version put
  copies of the leaf buffer on the leaf buffer's input; where a weak buffer drove that input, the copies stretched
  it, and one arrived 199 ps late on global routes (hold -134.7 ps at ``u_port3/reg_idle``).
- ``route_clock_align.tcl``, sourced by ``global_route.tcl`` where ``route_align_pad`` is set: on global-route
  parasitics, each caller's clock pin gets pads in front of its last trunk buffer up to the registers' mean less the
  callers' own mean register arrival. On the copies-version tree, global route read the pins from 348.2 to 427.7 ps
  at SS and the registers 71.9 ps late; 26 BUFx12 pads brought the pins to 461.6 to 477.0 ps and the offset to
  -1.5 ps, with hold at FF from -173.6 to -134.7 ps and setup from -359.1 to -347.7 ps.
- ``place.tcl``: ``repair_tie_fanout`` where the level sets ``tie_separation`` (the top).
- ``def_wire_ends.py``: the DEF is streamed to GDS after six such path ends are rewritten so that each ends where the
  database's wire ends.
- ``hold_eco.tcl``: the database with the swaps is written before extraction, and again only after a reroute.
- ``hold_swap.tcl``: no swaps over ``hold_swap_endpoint_limit`` misses (300 at the top).
- ``mbc_top.toml``: the power run keeps cfg_clk at 10 ns (``+fast_cfg_ns=10``); the ``scan_in`` crossing is listed
  for func.

Repair on global routes was tried once more, with ``repair_timing -setup`` alone (no ``repair_design``): it stopped
after 20 minutes with EST-0104 (inconsistent parasitics state). ``repair_timing -hold`` on the same trial database
stopped at once with GRT-0183 (heap underflow during 3D maze routing, on a new net of the state merge), also without
an incremental session, since the resizer routes its new nets itself on global-route parasitics. On the pass's own
global routes, with M8 taken out of the router's range, it stopped the same way on ``u_port1/u_sto/_175_``. Repair
on global routes stays off at the top.

The gatesim failure has a fix: a flag in each of the three caller modules with assertions, set by the first reset,
disables them until then. With it, gatesim on the top passed all 6 runs (synthesis and final netlists, three random
starts and all ones). Synthesis of the caller with the flags gives 41,234 cells instead of 41,268, while a synthesis
of the unchanged RTL gave the committed netlist again, apart from source attributes. The fix changes the caller's
netlist, so it waits for the caller's next rebuild and is not in the repository.

The pass's run
--------------

The top was built again from placement with the changes above (flow files of commit f77441a, eight threads):

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - ``repair_tie_fanout`` gave each constant input its own tie cell
   * - clock tree
     - 18 leaves cut into 69 groups behind a BUFx8; 528 leaf pads; callers' pins within 5.3 ps at 366.9 ps and the
       registers 1.4 ps before the callers' mean register arrival after them, at SS on placement estimates; WNS
       -6.2 ps, TNS -0.01 ns and hold +4.3 ps after repair, on placement estimates
   * - global route
     - no overflow, 1,674,119 um, 5 minutes 27 seconds; before alignment setup -272.2 ps and hold -88.8 ps; the
       callers' pins read 348.8 to 437.0 ps at SS and the registers 77.1 ps late; 28 BUFx12 pads brought the pins to
       460.1 to 481.4 ps and the offset to -1.8 ps, and hold to -48.9 ps
   * - detailed route
     - no violation after 46 minutes 36 seconds, 1,549,803 um
   * - hold swaps
     - 1,767 endpoints under the 4 ps target at FF, over the limit of 300: none tried; the flow's extraction read hold
       -63.8 ps at FF and -53.9 ps at SS, setup -210.1 ps at SS
   * - GDS
     - no path end to rewrite in this route

The layout picture is ``runs/mbc_top_routed.png``, drawn by ``flow/scripts/layout_image.py`` from ``6_final.def``
(``make top-image``).

Sign-off of this database (``signoff run signoff/mbc_top.toml -j 12 --record``, files of commit 1837438):
SIGNOFF FAIL after 38 minutes, 22 checks passed (lvs and drc among them), gatesim, routing, power, ir and electrical
failed, slack and clocks open.

.. list-table::
   :header-rows: 1

   * - check
     - finding
   * - slack
     - setup -210.1 ps at SS in func (769 endpoints, 64.5 ns in all), from ``u_port3/u_sto/head_valid`` into
       ``u_state_merge/u_out/head_data[82]``; met at TT and FF and in shift. Hold -62.4 ps at FF (1,220 endpoints,
       16.1 ns), -59.9 ps at TT (580), -53.9 ps at SS (230), in both modes, the worst
       ``u_pls_in/head_data[20]`` to ``u_pulse_router/u_fanout/out_data[20]``. Pulse width now passes.
   * - clocks
     - port skew 141.5 ps at SS (22 of 937 port registers over 47.15 ps), 121.9 ps at TT and 109.2 ps at FF, the
       worst ``u_state_merge/u_out/head_data[34]``; clock slew 112.3 ps at TT on 38 of 9,774 pins (limit 60 ps)
   * - electrical
     - slew 650.9 ps at SS on ``u_dispatch/place40092/A``, 2,322 pins over 150 ps
   * - routing
     - every rule passes; the check fails only on the pending row that no longer applies
   * - lvs
     - passes
   * - gatesim
     - fails as before, on the callers' assertions before their reset
   * - power, ir
     - the workload with ``+fast_cfg_ns=10`` passed the bench's watchdog of 160,000 cycles on the final netlist
       (it takes 556,159 cycles on the RTL); the configuration now gives it ``+watchdog=1000000``, and a run of
       ``power`` and ``ir`` alone on the same database then passed both: 257.69 mW, static drop 0.57% on VDD and
       0.53% on VSS with ideal supplies on the M8 pins
   * - drc
     - passes, on the deck's 698 sampled windows of 3,486

The project's own checks on this database: SLVT 2.5% of cells; hold buffers 4,270, 311.3 um2, 3.15% of the cell
area; flat timing (both netlists, sign-off's SPEF of each level) reads setup -210.1 ps and hold -64.3 ps at SS and
hold -62.4 ps at FF, with the band registers 17.2 ps after the callers' registers at SS and 1.0 ps at FF (69.6 ps at
SS on the first sign-off's database), and fails on the negative slack; scan shift passes through the 36 chains (71,170 flip-flops) with the
caller's final netlist.

B0 exposure (``make check-b0-exposure LEVEL=mbc_top B0_SPEF=1``, sign-off's SPEF): in func, 534 hold endpoints
pass by less than 5 ps at FF beside the 1,221 that fail, 1,289 of 58,828 data nets lie between 120 and 150 ps beside
2,151 over, and the estimate is 1,823 changes of 59,738 instances (3.05%, budget 2,389 at 4%); in shift, 27
endpoints under 5 ps beside 59 that fail, and 1,316 changes (2.20%). The estimate is a buffer for each endpoint under
the margin and a resize for each net between the limits; the endpoints and nets that already miss the A0 constraints
are A0's to mend and are not in it, so the figure holds only once A0 closes.
