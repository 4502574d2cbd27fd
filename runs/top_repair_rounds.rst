Repair rounds of the seventh pass
=================================

The seventh pass's first repair round (``runs/top_seventh_pass.rst``) left the routed top at -46.4 ps of setup at
SS, four clock pins over the clock slew limit and one router short. Two more rounds of the same stage
(``eco/eco.tcl``) ran on the database and the extracted parasitics of the round before, with eight threads
(``make top-a0-eco-2 top-a0-eco-3 FLOW_THREADS=8``, flow of commit 5af63d1). The first round's own log was
overwritten when a stale stamp started it again; that rerun repeated its repair to the same figures (452 cells
added, 789 resized, 119 threshold swaps, 2,465 nets to route again) before it was stopped in detailed routing, and
its database was kept.

Second round
------------

``eco/mbc_top_a0_2.tcl``: setup by threshold swaps, sizing and pin swaps, hold to 4 ps, and two targeted reroutes.

- Leaf clock nets with a sink over 65 ps at SS are routed again. Two leaves of ``u_dispatch/u_fanout`` qualified
  (79.6 and 69.8 ps at SS, 76.2 and 65.9 ps at TT); every other register clock pin was under 60 ps at SS.
  ``clknet_4_0__leaf_u_dispatch/u_fanout/data_clk`` ran from its buffer at (494, 36) down to the rows at y = 10 um,
  east on M2 to x = 511 um and up again on M3 to ``out_data[55]`` and ``[57]``.
- Nets in the first round's violation report are routed again, with a 0.3 um keep-out on the violation's layer
  beside the caller edge that it touched. ``crossing_run49030`` had left an M6 short against ``u_caller3``'s
  obstruction at (803.38, 116.22), and a keep-out on M6 from x = 803.412 to 803.712 um took it away.

.. code-block:: text

   eco cells: 36 added, 2 resized, 19 threshold swaps, 0 unchanged cells moved, largest legalization move 22.87 um
   eco nets: 80 to route again, 2 clock nets among them, 0 other clock nets
   eco detailed route: 0 violations
   eco time detailed_route: 1526.8 s

.. list-table::
   :header-rows: 1

   * - figure (stage reports, extracted parasitics)
     - after the first round
     - after the second round
   * - setup at SS, func
     - -46.4 ps, 25 endpoints, -195.4 ps
     - -22.7 ps, 8 endpoints, -63.2 ps
   * - hold at SS / FF, func
     - +8.3 / +3.2 ps
     - +8.3 / +3.2 ps
   * - data nets over 150 ps at SS
     - 913
     - 907
   * - router violations
     - 1
     - 0

The repair judged +0.57 ps on its estimates. The worst paths after it are ``u_call_merge/east_held[16]`` (-22.7 ps),
fed through seven BUFx3 repeaters along the band from ``u_port2/call_ready``, and ``u_state_merge/u_out/spare_data[0]``
(-14.0 ps). The reroute of the two clock leaves took the same detour: at TT ``out_data[55]`` and ``[57]`` read
75.4 ps and ``[39]`` and ``[40]`` 63.9 ps.

Hold behind the callers
-----------------------

Flat timing of both netlists on the first round's sign-off parasitics (``checks/flat_timing.tcl`` with its paths
printed, in a scratch copy) found hold misses that the run on the callers' views did not show, all at registers that
take a caller output:

.. code-block:: text

   SS  u_port3/u_sto/spare_data[43]/D   flat -10.07 ps   views +20.1 ps
   SS  u_port3/u_call/head_data[35]/D   flat  -8.19 ps   views +22.6 ps
   FF  u_port3/u_call/head_data[35]/D   flat  -4.36 ps   views +13.5 ps

On the first of them flat timing clocks ``u_caller3/u_egress/sto_data[43]`` at 820.9 ps and the data reach the port
register at 929.4 ps, 358.2 ps after the caller's clock pin (571.2 ps). The view's arc from ``clk`` to
``sto_data[43]`` is 409 ps at that load, which the top derates to 388.0 ps as the early delay. ``write_timing_model``
keeps one delay for each arc, from the late analysis: the caller alone gives 360.3 ps early and 425.6 ps late to that
output, and views written with and without the derates came out identical. With the callers' early delays at 0.87
of the view's, the top's run on the views gave -12.6 ps and -9.3 ps at SS on the two paths and -5.9 ps at FF on the
third, a little harsher than flat timing; 0.88 gave -8.5, -5.3 and -3.4 ps.

Third round
-----------

``eco/mbc_top_a0_3.tcl``: the callers' early delays at 0.87 (``eco_caller_early_derate``), setup by threshold swaps
alone to a 5 ps margin, hold to 4 ps, and a BUFx4 beside the far sinks of each leaf clock net over 65 ps at SS
(``eco_clock_split_buffer``), placed on the nearest free site by the stage itself. Its first attempt, with sizing and
a 15 ps margin, resized 246 cells, still left -17.9 ps on its estimates and stopped in ``check_placement``
(``DPL-0006 Site aligned check failed (2)``, then DPL-0033): the legalizer had left the two new clock buffers where
``insert_buffer`` put them. Threshold swaps keep every cell's outline and route, so the slack that they buy is the
one on the extracted parasitics.

.. code-block:: text

   eco before repair: setup SS -22.75 ps, FF 182.41 ps, hold SS -12.58 ps, FF -8.77 ps
   eco clock split: u_dispatch/u_fanout/eco_clock_split58401 drives 2 sinks of clknet_4_0__leaf_u_dispatch\/u_fanout\/data_clk at (510.41, 34.70)
   eco clock split: u_dispatch/u_fanout/eco_clock_split58402 drives 2 sinks of clknet_4_3__leaf_u_dispatch\/u_fanout\/data_clk at (483.44, 33.48)
   eco cells: 59 added, 4 resized, 66 threshold swaps, 0 unchanged cells moved, largest legalization move 24.50 um
   eco nets: 138 to route again, 4 clock nets among them, 0 other clock nets
   eco detailed route: 0 violations

The hold figures before the repair are those with the callers' early delays at 0.87. On the extracted parasitics
(views without that factor, as sign-off reads them) the round left setup at -2.8 ps at SS on
``u_call_merge/east_held[16]`` and hold at -5.7 ps at FF on 12 endpoints of ``u_dispatch/u_fanout``, whose two leaf
nets it had routed again on placement estimates. The leaves still took their detour, and at TT eight of their
remaining sinks read 63.5 to 65.0 ps of clock slew, where the second round had left four at 63.8 to 75.5 ps.

Fourth round
------------

``eco/mbc_top_a0_4.tcl``: as the third, without any clock change.

.. code-block:: text

   eco before repair: setup SS -2.85 ps, FF 190.11 ps, hold SS 1.18 ps, FF -5.70 ps
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0032] Inserted 8 hold buffers.
   eco cells: 21 added, 0 resized, 3 threshold swaps, 0 unchanged cells moved, largest legalization move 18.42 um
   eco nets: 42 to route again, 0 clock nets among them, 0 other clock nets
   eco detailed route: 0 violations
   eco time detailed_route: 1371.7 s

.. list-table::
   :header-rows: 1

   * - figure (stage reports, extracted parasitics, the callers' views as sign-off reads them)
     - first round
     - second round
     - third round
     - fourth round
   * - setup at SS, func
     - -46.4 ps, 25 endpoints
     - -22.7 ps, 8 endpoints
     - -2.8 ps, 1 endpoint
     - +1.2 ps
   * - hold at SS / FF, func
     - +8.3 / +3.2 ps
     - +8.3 / +3.2 ps
     - +1.2 / -5.7 ps
     - +8.3 / +4.1 ps
   * - setup and hold in shift
     - met
     - met
     - met
     - met
   * - data nets over 150 ps at SS
     - 913
     - 907
     - 908
     - 907
   * - detailed route
     - 665 violations, then 1 after reroute rounds
     - 0 (1,527 s)
     - 0 (1,980 s)
     - 0 (1,372 s)

Each round judged its setup on estimates for the nets that it changed, and those estimates were off by as much as
the margin it aimed for: +0.57 ps became -22.7 ps in the second round, and -20.3 ps became -2.8 ps in the third. The
fourth changed 21 cells and 42 nets, estimated -7.9 ps after its hold buffers and came out at +1.2 ps. The leaf clock
nets of ``u_dispatch/u_fanout`` in the band next to the south pins are still over the clock slew limit. A reroute did
not move them, and a split left the rest of each leaf worse.

Sign-off
--------

``signoff run signoff/mbc_top.toml -j 6 --record`` on ``build/flow/mbc_top/a0_eco_4/7_eco.odb`` and its GDS ended in
SIGNOFF OPEN after 95 minutes (drc the last at 5,696 s, beside other runs): 27 checks passed, slack among them, and
clocks and electrical stay open. A first run, started before the pending list was brought up to date, failed on its
``slack`` row, under which nothing failed any more, and was stopped.

.. list-table::
   :header-rows: 1

   * - check
     - after the first round (seventh pass record)
     - after the fourth round
     - after the sixth round (margined caller views)
   * - setup at SS, func
     - -46.4 ps, 25 endpoints
     - +0.6 ps (``sto_ready`` to ``u_state_merge/u_out/spare_data[9]``)
     - +4.4 ps (``sti_data[31]`` to ``u_sti_in/head_data[31]``)
   * - hold at FF / SS, func
     - +3.2 / +8.3 ps
     - +4.1 / +8.3 ps
     - +4.0 / +8.3 ps (FF: ``u_port3/u_sti/head_data[36]`` to ``u_caller3/sti_data[36]``)
   * - port skew at SS / TT / FF
     - 27.7 / 22.6 / 19.9 ps
     - 30.8 / 25.2 / 22.3 ps
     - 30.8 / 25.3 / 22.3 ps
   * - clock slew at TT
     - 76.2 ps, 4 pins
     - 65.0 ps, 8 pins (``u_dispatch/u_fanout/out_data[62]`` and neighbours)
     - 54.9 ps (``u_port6/u_pls/head_valid``), 0 pins over 60 ps
   * - data slew at SS, pins over 150 ps
     - 928.1 ps, 956
     - 925.5 ps, 946
     - 925.5 ps, 946
   * - wire length, router violations
     - 1,319,200 um, 0
     - 1,320,148 um, 0
     - 1,320,650 um, 0
   * - power, IR drop
     - 259.4 mW, 0.57%
     - 259.4 mW, 0.57%
     - 259.4 mW, 0.57%

``signoff run signoff/mbc_top.toml -j 8 --record`` on ``build/flow/mbc_top/a0_eco_6/7_eco.odb`` (commit 55fe2e9 for
the configuration; the pending list then held only electrical and the flat timing row) ended in SIGNOFF OPEN after
about 85 minutes (drc 4,712 s): 28 checks passed, slack and clocks among them, and electrical open. On the same
database the project's own checks pass: scan shift (36 chains, 71,628 flip-flops with the callers' netlist), SLVT
2.3% (1,380 of 60,566 cells), hold buffers 4.41% (5,864 buffers, 427.5 of 9,694.0 um2), and flat timing
(``make check-flat-timing`` on that sign-off's netlist and parasitics) at SS and FF in both modes:

.. code-block:: text

   reference clk default mean_ps 893.2 register u_port4/u_sti/spare_data[64]$_DFF_P_/CLK (0.0 ps from the mean)
   flat_timing SS func setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps 0.0 hold_tns_ps 0.0
   flat_timing SS shift setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps 0.0 hold_tns_ps 0.0
   flat_timing FF func setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps 0.0 hold_tns_ps 0.0
   flat_timing FF shift setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps 0.0 hold_tns_ps 0.0
   clock_arrival FF func band_ps 557.6 caller_ps 583.8 difference_ps -26.2 (5728 band and 61472 caller registers)

The rest of this section and the next describe the fourth round's database.

The project's own checks on the same database: scan shift passes (36 chains, 71,628 flip-flops with the callers'
netlist), SLVT share 2.3% (1,374 of 60,378 cells), hold buffers 4.28% of the top's cell area (5,680 buffers). The
four-state check, which reads the RTL, was not run again. Flat timing (``make check-flat-timing``) fails:

.. code-block:: text

   flat_timing SS func setup_wns_ps -27.5 setup_tns_ps -4392.9 hold_wns_ps 0.0 hold_tns_ps 0.0
   clock_arrival SS func band_ps 891.3 caller_ps 920.2 difference_ps -28.9 (5728 band and 61472 caller registers)
   flat_timing SS shift setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps 0.0 hold_tns_ps 0.0
   flat_timing FF func setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps -2.5 hold_tns_ps -4.3
   flat_timing FF shift setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps -2.5 hold_tns_ps -4.3

Hold at SS, which missed by 10.1 ps on the first round's database, is met. The setup misses, read in a scratch copy
of the check, lay at the south input registers (``u_sti_in/head_data``, ``u_pls_in/head_data``, -21 to -24 ps), the
state merge's output stage (-27.5 ps at ``u_state_merge/u_out/spare_data[9]``, from ``sto_ready``) and
``u_caller4/u_ingress/u_pls_link`` (-25.5 ps). The constraints measure the ports' budgets from the register nearest
the mean clock arrival (sign-off's ``at_mean_arrival``). Sign-off takes that mean over the top's own registers, since
the callers are blocks to it (893.1 ps at SS, 559.4 ps at FF), while in flat timing it took in the callers' 61,472
registers too, which arrive 28.9 ps after the band's, and chose a caller register as the reference.

Flat timing with sign-off's reference
-------------------------------------

``checks/flat_timing.tcl`` now reads the constraints from copies in which ``at_mean_arrival`` is replaced by its own
``flat_reference``: the same choice, on sign-off's arrival measure, made over the registers outside the callers. Its
reference lines match sign-off's port-skew means. It also stops on an unannotated driver that it cannot find, where
before any such name would have counted as a driver without a load. ``make check-flat-timing`` on the same database
and parasitics (commit d4b1d46):

.. code-block:: text

   reference clk default mean_ps 893.1 register u_port4/u_sto/spare_data[102]$_DFF_P_/CLK (0.0 ps from the mean)
   flat_timing SS func setup_wns_ps -25.5 setup_tns_ps -52.5 hold_wns_ps 0.0 hold_tns_ps 0.0
   flat_timing SS shift setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps 0.0 hold_tns_ps 0.0
   reference clk default mean_ps 559.4 register u_call_merge/u_out/spare_data[3]$_DFFE_PP_/CLK (0.0 ps from the mean)
   flat_timing FF func setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps -2.5 hold_tns_ps -4.3
   flat_timing FF shift setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps -2.5 hold_tns_ps -4.3

The port paths are met. Three setup endpoints miss at SS, all behind ``u_caller4``'s inputs
(``u_ingress/u_pls_link/out_data[94]`` -25.5 ps, ``[59]`` -23.2 ps, ``u_regs/offset[0]`` -3.7 ps), and four hold
endpoints at FF behind ``u_caller0``'s (``u_egress/crd_well`` -2.5 ps and three ``u_ingress/u_pls_link/skid_data``
bits). The top's own timing through the caller's views, in a scratch session on the same netlist, parasitics and
constraints, reads those pins with room to spare:

.. code-block:: text

   u_caller4/pls_data[94] (mbc_caller)  1545.6 1533.5   12.1 (MET)     SS, setup; flat -25.5 ps behind it
   u_caller4/pls_data[59] (mbc_caller)  1551.1 1537.4   13.7 (MET)     SS, setup; flat -23.2 ps
   u_caller0/sto_ready (mbc_caller)      579.6  584.8    5.3 (MET)     FF, hold; flat -2.5 ps (crd_well)

The views take their input checks from the caller's internal clock and data delays without the on-chip variation
derates (C31 in ``doc/design_review.rst``). ``make caller-view-gap`` times each of the caller's 312 data inputs with
the clock ideal at its port, without and with the derates:

.. code-block:: text

   caller_view_gap SS: 312 inputs, setup gap 21.1 ps on average, at most 24.7 ps (pls_data[83]); hold gap 20.1 ps on average, at most 24.0 ps (reg_addr[2])
   caller_view_gap FF: 312 inputs, setup gap 12.2 ps on average, at most 14.0 ps (pls_data[83]); hold gap 11.9 ps on average, at most 14.2 ps (reg_wdata[23])

At ``pls_data[94]`` the gap is 23.3 ps of the 37.6 ps between the two readings at SS, and at ``sto_ready`` 12.1 ps of
the 7.8 ps at FF; the rest lies in the caller's clock pin, whose view measures the internal clock from an ideal
edge at the port. The three setup endpoints sit behind the unbuffered runs over the lower callers
(``crossing_band45873`` drives 687 ps of slew into ``crossing_channel45872``). ``scan_en``'s gap (238.6 ps of setup
at SS) comes from the caller's 4.7 ns chain of scan enable buffers, which both modes hold static by case analysis.

``make caller-margined-views`` writes copies of the views whose 304 checked inputs carry their gap
(``flow/scripts/view_margin.py``). Timed through them in the same scratch session, the top reads setup -11.2 ps at SS
(TNS -20.7 ps, ``u_caller4/pls_data[94]`` and ``[59]``) and hold -6.9 ps at FF (TNS -124.2 ps, most of it at
``u_caller0``'s ``pls_data`` inputs, some at ``u_caller1`` and ``u_caller3``): harsher than flat timing for hold, and
kinder for setup, by the clock pin's share. No stage or sign-off reads these copies yet, and no repair round has run
against them.

Fifth and sixth rounds
----------------------

``eco/mbc_top_a0_5.tcl`` reads the callers through ``make caller-margined-views`` (the views with each input's
derate gap) and splits the slowest leaf's sinks. The eight register clock pins over 60 ps at TT after the fourth
round all sit on ``clknet_4_3__leaf_u_dispatch/u_fanout/data_clk``, whose BUFx16f driver stands at (495.3, 32.7) um,
13 to 23 um from them in the same rows, and whose route after the third round's reroute ran 108 um on M2 to M7 for ten
sinks (21.7 um of M2, 27.6 of M3, 23.6 of M4, 17.3 of M5, 6.9 of M6, 11.1 of M7, from the DEF). The third round's
split had taken that leaf's two far sinks on the other side of the driver, and the stage no longer took the leaf as a
leaf once it drove that split buffer: a first try of this round with the threshold at 65, then 60 ps, selected no net
(``eco clock nets over 60 ps at SS, routed again: 0``), although the stage's own session read 69.3 ps at
``out_data[62]``. The stage now keeps a net with a split buffer among its loads a leaf.

.. code-block:: text

   eco before repair: setup SS -11.23 ps, FF 190.11 ps, hold SS 2.63 ps, FF -6.86 ps
   eco clock nets over 60 ps at SS, routed again: 1
     clknet_4_3__leaf_u_dispatch\/u_fanout\/data_clk: u_dispatch/u_fanout/out_data[62]$_DFF_P_/CLK 69.3 ps
   eco clock split: u_dispatch/u_fanout/eco_clock_split58484 drives 9 sinks of clknet_4_3__leaf_u_dispatch\/u_fanout\/data_clk at (508.94, 33.81)
   [INFO RSZ-0032] Inserted 168 hold buffers.
   eco cells: 170 added, 0 resized, 3 threshold swaps, 0 unchanged cells moved, largest legalization move 22.80 um
   eco nets: 341 to route again, 2 clock nets among them, 0 other clock nets
   eco detailed route: 0 violations            (750, 123, 100, 1, 0 by iteration; 1,937 s)

The nine sinks are the eight registers and the input of the third round's split buffer, whose slew was also over
60 ps. On the round's extracted parasitics ``out_data[62]`` reads 52.7 ps of clock slew at SS (69.3 before), and no
register clock pin is over 59.8 ps. Through the margined views hold at FF behind ``u_caller0`` is met, and setup at
SS rose from -11.2 to -0.3 ps (``u_caller4/pls_data[59]``), but the split moved the clocks of five
``u_dispatch/u_fanout`` registers and hold at FF fell to -9.1 ps there (``out_data[39]``, ``[40]``, ``[56]``, ``[54]``,
``[53]``), as after the third round.

``eco/mbc_top_a0_6.tcl`` is the fourth round's recipe on the fifth round's database, through the margined views:

.. code-block:: text

   eco before repair: setup SS -0.31 ps, FF 190.08 ps, hold SS 6.12 ps, FF -9.11 ps
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0032] Inserted 16 hold buffers.
   eco cells: 17 added, 0 resized, 3 threshold swaps, 0 unchanged cells moved, largest legalization move 12.77 um
   eco nets: 34 to route again, 0 clock nets among them, 0 other clock nets
   eco detailed route: 0 violations            (206, 6, 2, 0 by iteration; 2,221 s)
   eco after func SS setup worst slack 5.2 ps
   eco after func SS hold worst slack 8.3 ps
   eco after func FF hold worst slack 4.0 ps
   eco after shift SS setup worst slack 156.8 ps, hold 8.3 ps; FF hold 4.1 ps

In a session at TT on the sixth round's extraction, the worst register clock slew is 54.9 ps
(``u_port6/u_pls/head_valid``), none over 55 ps. The sixth round's database is the top's A0 from here on: sign-off,
the own checks, the hand-off and B0 read it, and sign-off reads the callers through the margined views.

B0 on the fourth round
----------------------

``make top-b0 FLOW_THREADS=8`` from ``a0_eco_4`` with the caller's B0 views, the callers' early delays at 0.87 and the
A0 rounds' 40 by 20 um legalization window:

.. code-block:: text

   eco before repair: setup SS 1.22 ps, FF 190.11 ps, hold SS 1.13 ps, FF -0.89 ps
   [INFO RSZ-0038] Inserted 517 buffers in 950 nets.
   [INFO RSZ-0032] Inserted 572 hold buffers.
   eco after repair, new nets on global routes: setup SS 5.12 ps, FF 190.11 ps, hold SS 9.54 ps, FF 4.00 ps
   eco cells: 1089 added, 15 resized, 18 threshold swaps, 0 unchanged cells moved, largest legalization move 29.37 um
   eco nets: 2185 to route again, 0 clock nets among them, 0 other clock nets
   eco detailed route: DRT-1231 at u_port6/u_pls/spare_data\[103\]$_DFF_P_/SE, net net50440 loses its wires and is routed again

The 1,104 changed cells are 1.8% of the 60,378 placed. The legalization that stopped the seventh pass's second B0 run
(DPL-0017 at the locked register ``u_port6/u_pls/head_data[122]``) came from the legalizer: once one new cell of a
fence finds no site within the window, it places the whole fence again, locked cells included, and fails. In a session
on the saved state of that run, the 20 by 10 um window failed and 40 by 20 um and 60 by 30 um placed every cell. The
detailed route had gone from 34,809 to 11,996 violations when DRT-1231 came, restarted after the cure at 64,366, and
was stopped there for lack of time.

A second run routed that scan enable net again from the start (``eco_reroute_nets`` in ``eco/mbc_top_b0.tcl``) and
met no DRT-1231, but did not converge: 34,802, 11,903, 9,734, 8,776, 8,446 and 8,383 violations in its first six
iterations, about 10 minutes each, when it was stopped. A third run of the same repair, from a scratch settings file that stopped the
router after three iterations so that it wrote its report (``detail_route_iterations 2``), placed 9,731 of its 9,734 violations
in the south band and 9,373 of them in one patch of about 30 by 20 um, x 480 to 510 um and y 20 to 40 um, inside
``u_dispatch`` (shorts 3,908, end-of-line keep-outs 3,477; M2 3,400, M3 2,567, M4 2,252). A scratch copy of the stage cut
before its global route, on the same source, shows that patch and its surroundings (50 by 33 um) holding 6,156 cells, 883.5 um2 of them, before the
repair added 186: 80 hold buffers and about 100 of repair_design's buffers for the 120 ps limit, 27.8 um2 in all. The
first A0 repair round's router report had its largest share there as well (157 of 665 violations in x 450 to 500 um).
Of the nets in violation inside that patch, 2,025 of 2,282 are nets that the repair did not touch, which the router
tore up and could not place again; the patch is at the edge of what it can route, as the first A0 round's report
showed. A scratch copy of the stage with a placement blockage over the patch (x 478 to 512 um, y 18 to 42 um) during
the ECO's legalization, on the sixth A0 round's database, moved the new cells out of it (1,081 added, largest move
29.3 um) but the router's first iteration read the same (21,524 violations at 60%, against 20,279), and it was
stopped. The new cells' places are therefore not the cause; the nets that the repair changes inside the patch are
(257 of them among those in violation). A second scratch copy of the stage, on the sixth A0 round's database, kept
the repair off every signal net with a pin in the patch (3,661 nets marked dont-touch before repair_design, hold
repair and legalization) and stopped the router after three iterations:

.. code-block:: text

   scratch: 3661 nets in the dispatch patch kept from the repair
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 511 hold buffers.
   eco after repair, new nets on global routes: setup SS 5.18 ps, FF 190.08 ps, hold SS 9.54 ps, FF -0.77 ps
   eco cells: 980 added, 11 resized, 21 threshold swaps, 0 unchanged cells moved, largest legalization move 28.66 um
   eco nets: 1964 to route again, 0 clock nets among them, 0 other clock nets
   [INFO DRT-0199]   Number of violations = 16125.
   [INFO DRT-0199]   Number of violations = 1673.
   [INFO DRT-0199]   Number of violations = 1161.

against 34,802, 11,903 and 9,734 in the same iterations without it on the fourth round's database. The router's count falls much faster, but the repair leaves
hold at -0.77 ps at FF on paths whose only repairable nets lie in the patch. Of the 1,161 violations left, 562 lie
in x 490 to 506 um, y 18 to 34 um, inside the kept box (559 of them in x 496 to 500 um), where the cells fill every
site (64.6 um2 of cells in the 8 by 8 um square at x 494 to 502, y 22 to 30, on the sixth round's database); 271 of
those 562 involve nets that the stage routes again through that square, such as new buffers' nets that pass it. (An
earlier reading of the same report counted the 763 violations of the 50 um bin x 450 to 500 um as lying west of the
box; most of them lie inside it.) The stage's first reroute round (``eco/cleanup.tcl``) then routed 752 signal nets
again and its router's first iteration read 10,708 violations, and the run was stopped there.

B0 on the sixth round
---------------------

The stage now has the keep-off as a setting (``eco_keep_box`` in ``eco/eco.tcl``): signal nets with a cell centre in
the box are marked dont-touch before the repair, a hold endpoint that the repair leaves under its margin on such a
net has that net released for a second hold pass, and the flags are cleared after the repair. It also has
``eco_route_regions``, which lowers the global-route capacity of a region for the stage's incremental routes. The
callers are now read through their B0 views with the derate gap of their input paths (``make
caller-b0-margined-views``: 21.8 ps of setup and 20.2 ps of hold on average at SS, 12.6 and 11.9 ps at FF, as for
A0), so the repair adds more hold buffers than the scratch runs above (742 against 511 in the first pass).

Three trials ran side by side from the sixth round's database, five threads each:

.. list-table::
   :header-rows: 1

   * - trial
     - cells added, resized
     - nets routed again
     - router, first and second iteration
   * - keep box x 478 to 512, y 18 to 42 um, and capacity 0.7 on M2 to M7 over x 488 to 508, y 16 to 36 um
     - 1,264 and 11
     - 2,512
     - 34,823 and 10,138
   * - the same, with the box's 28 nets over 114 ps left to the repair
     - 1,285 and 11
     - 2,553
     - 36,936 and 10,850
   * - the capacity region alone, no keep box
     - 1,312 and 15
     - 2,614
     - 25,231 and 5,285

Each repair ended at +4.00 ps of hold at FF and +5.18 ps of setup at SS on global routes. The keep box held 3,588
nets; 50 hold endpoints on them were under the margin after the first pass and were met after their nets were
released. All three routers then stopped with DRT-1231 at ``u_port3/u_sti/spare_data[86]$_DFF_P_/D``, a pin of the
untouched net ``net37798``, and began again from their first iteration after that net lost its wires. Against the
keep box alone in the scratch run above (16,125 and 1,673), the capacity region made the router's first iterations
worse, and it was dropped: the first two trials were stopped. ``net37798`` joins ``eco_reroute_nets``, so that it is
routed again from the start.

With the keep box alone and ``net37798`` routed from the start (``make top-b0 FLOW_THREADS=8``), the router read
33,653, 10,440 and 8,782 violations in its first three iterations, far above the scratch run's 16,125, 1,673 and
1,161 without the derate gap, and it was stopped. A scratch copy of the same run that stopped the router after three
iterations gave the same counts and wrote its report: 8,200 of the 8,782 violations lie in x 480 to 512 um,
y 24 to 40 um (3,124 in the 8 um square at x 496, y 24), mostly on nets that the stage did not touch
(``u_dispatch/net51598``, ``net51600`` and others, about 100 each). 2,159 violations involve a net that the stage
routes again; of the 209 such nets in the patch, 150 have a pin inside the keep box, nearly all on new cells: the
repair's BUFx12f wire buffers at y 37 to 38 um and hold buffers, which legalization had put on the box's free sites
(128 new cells in the box, against 51 that the repair itself placed there). The margined views add 231 hold buffers,
most of them at x 100 to 200 and 700 to 800 um, away from the patch; what they change there is which nets cross it.

A placement blockage over the box during legalization changed nothing: the same cells, the same largest move
(28.88 um) and 33,653 violations in the first iteration. In a session on the saved legalized database the legalizer
left the 128 new cells in a hard dbBlockage, and put 123 of them back after they had been moved out of it; it places
cells on any free site. The stage now clears the box itself (``keep_box_clear`` in ``eco/eco.tcl``): new cells that
the repair put in the box move to the nearest place west or east of it within a fence and join that fence (moved
into the fences' parts above or below the box, which are full, they stopped the legalizer with DPL-0017 at
``u_port2/u_pls/spare_data[124]``), and every free site of the box holds a temporary filler while the legalizer
runs, 24,760 of them. In the saved session that left 14 new cells overlapping the box's edges, with the largest move
46.4 um.

A scratch run with a wider keep box (x 472 to 518, y 14 to 46 um; 5,665 nets kept, 80 of them over 114 ps, and no
fillers yet) read 20,475 and 4,239 violations in its first two iterations.

With ``keep_box_clear`` (``make top-b0 FLOW_THREADS=9``, commit 8adfa09): 51 new cells moved out of the box and 24,760
free sites filled during legalization, largest legalization move 49.90 um (``u_port6/u_sto/hold59926``); 1,264 cells
added, 11 resized, 2,513 nets routed again. The router read 20,683, 3,318 and 2,348 violations in its first three
iterations, then 1,373, 1,242, 1,187, 1,122, 1,077, 997, 838, 625 and 447, and ended at 0 (``eco detailed route:
0 violations``, 6,662.5 s).

Its extraction and the stage's reports (``build/flow/mbc_top/eco/after_func.log``, B0 constraints, extracted
parasitics of each corner) read, against the sixth A0 round under the same constraints:

.. list-table::
   :header-rows: 1

   * - func
     - sixth A0 round
     - first B0 round
   * - setup at SS
     - +5.2 ps
     - -50.7 ps, 11 endpoints failing (-257.0 ps in all)
   * - hold at FF
     - -1.0 ps, 65 endpoints failing
     - -3.4 ps, 25 endpoints failing
   * - hold at SS
     - +3.3 ps
     - +11.0 ps
   * - data nets over 120 ps at SS
     - 1,274, worst 925.5 ps
     - 1,334, worst 928.7 ps (``crossing_band48791/A``)

In shift mode setup and hold were met at both corners (+0.7 ps of hold at FF). The setup misses all start at
``u_port2/call_ready`` and end in ``u_call_merge`` (``east_held[16]``, ``east_held[13]``, ``pending_count[6]``,
``taken_held``)::

   u_port2/wire58112/Y (BUFx16f_ASAP7_75t_R)          5.0 fF  13.0   32.8 1112.8
   u_port2/wire59013/Y (BUFx16f_ASAP7_75t_R)   7 loads 33.2 fF  18.7   32.5 1147.6
   u_port2/place39964/A (BUFx2_ASAP7_75t_SL)                   165.0   54.4 1202.0
   ...
   u_call_merge/east_held[16]$_DFF_P_/D                                   1818.0
                             -50.7   slack (VIOLATED)

In the A0 database ``wire58112`` drove the same seven loads itself (135.1 ps at ``place39964/A``, over B0's 120 ps),
and the path met with +6.0 ps. The repair split that net with ``wire59013``, which it placed in the keep box;
``keep_box_clear`` moved it to the nearest side, 7 um west of the box at x 471.4 um, while its loads lie at x 496 to
539 um, and the net to them then took 54.4 ps. Hold at FF missed where the repair's estimates on global routes had
read +4.0 ps: the 7.4 ps between the two is the estimate's error on the nets that the stage routed again, worst at
``u_dispatch/u_fanout/out_data[57]$_DFF_P_/D`` (-3.4 ps) and at inputs of ``u_caller3`` (-1.1 to -1.3 ps).

Second B0 round
---------------

A second round of the stage on the first's routed database and extracted parasitics (``eco/mbc_top_b0_2.tcl``,
``make top-b0-2``, result in ``build/flow/mbc_top/eco_2``) repairs setup with a 5 ps margin and hold with 6 ps. Four
trials in scratch sessions, stopped after legalization, set its settings:

- With the setup sequence ``unbuffer,sizeup,swap,buffer`` the setup repair stopped with GRT-0703 (no routed segment
  at a pin); the round keeps ``sizeup,swap``.
- The setup repair sized a cell with a pin on a kept net of the box and stopped with ODB-0372 (a pin of a
  dont-touch net); with ``eco_keep_box_cells`` such cells stay out of the setup repair. Kept for repair_design as
  well, they stopped it with RSZ-3006, so they stay open to it and to the hold repair.
- The setup repair met +5.0 ps by sizing 18 cells, but a register that it sized took its old master again afterwards,
  and setup fell to -0.1 ps: registers stay out of the setup repair (``eco_setup_keep_registers``).
- 17 registers that repair_design sized were restored after the hold repair, which took hold at FF from +6.0 to
  -2.1 ps; they are now restored ahead of it (``eco_restore_registers_before_hold``).
- A hold margin of 8 ps, tried on a rerun of the first round from the sixth A0 round, took 1,963 hold buffers, which
  with its 472 slew buffers and 66 resized cells is 4.1% of the instances, over B0's 4%.
- The legalizer stopped with DPL-0017 at a locked register of ``u_port2/u_pls`` with the first round's 40 by 20 um
  window and with 60 by 30 um. In sessions on the state saved before legalization it placed every cell with 120 by
  40 um and with 250 by 80 um; it also placed the new cells other than hold buffers, and each third of port2's 149
  hold buffers on its own, but not all of port2's hold buffers together. Port2's fence is 89 to 97% full between
  x 459 and 560 um. The round takes 120 by 40 um.
- Sending new cells that leave the keep box to the side of their nets' other pins, rather than to the nearest side,
  was tried with the smaller windows only, where legalization failed either way; it is not used.

The run (``make top-b0-2 FLOW_THREADS=9``, settings of commit 33d01dd) repaired to +5.00 ps of setup at SS and
+6.00 ps of hold at FF on its estimates, with 191 slew buffers in 677 nets, 53 cells resized by repair_design (17
registers among them, restored ahead of the hold repair), 18 sized for setup and 547 hold buffers. It moved 45 new
cells out of the keep box, and the legalizer placed every cell, the largest move 77.06 um
(``u_port6/u_sto/hold60767``): ``eco cells: 830 added, 54 resized``, 1,716 nets routed again. The router read 15,626,
2,468 and 1,884 violations in its first three iterations and ended at 0 after 29 (4,847.1 s). Its extraction and
reports (``build/flow/mbc_top/eco_2/after_func.log``) then read:

.. list-table::
   :header-rows: 1

   * - func
     - first B0 round
     - second B0 round
   * - setup at SS
     - -50.7 ps, 11 endpoints
     - -120.5 ps, 48 endpoints (-1,988.1 ps in all)
   * - hold at FF
     - -3.4 ps, 25 endpoints
     - -24.6 ps, 8 endpoints, all in ``u_dispatch/u_fanout`` (``out_data[42]`` to ``[44]``)
   * - data nets over 120 ps at SS
     - 1,334, worst 928.7 ps
     - 1,473, worst 753.1 ps (``crossing_band49201/A``)

Shift mode met setup and hold at both corners. The worst path is the first round's, slower where the round changed
it::

   u_port2/wire59013/Y (BUFx16f_ASAP7_75t_R)   7 loads 45.7 fF  15.2   35.1 1159.3
   u_port2/place39964/Y (BUFx3_ASAP7_75t_SL)                31.0  155.9 1315.2
   ...
   u_call_merge/east_held[16]$_DFF_P_/D                                1885.8
                             -120.5   slack (VIOLATED)

``place39964``, sized up from BUFx2 for setup, has its input net routed again, and the net from ``wire59013`` rose
from 33.2 to 45.7 fF; with the buffer it takes 155.9 ps against 107.2 ps in the first round. On a path from
``u_dispatch/u_fanout/out_data[62]`` into ``u_port4``, a slew buffer of this round (``wire60044``, 44.0 fF, three
loads) leads to 213.8 ps at ``place37599``. The round's estimates on placement saw neither: the nets that it routes
again cross the crowded south band, where the router detours, and the wider window let the legalizer take new cells
up to 77 um from where the repair put them. The top's B0 database stays the first round's, and the second round is
not part of ``make signoff``. Three attempts at B0's slack at the top have now missed (the ECO on the fourth A0 round,
which did not route, and these two rounds), and the class stands in ``signoff/pending``.

B0 sign-off
-----------

``signoff run signoff/mbc_top_b0.toml -j 8 --record`` on the first B0 round's database (commit 36ed968, the
configuration's pending rows for B0 slack and electrical added) ended in SIGNOFF FAIL with 24 checks passed, DRC,
LVS, clocks, frozen and goals among them (``eco_changed_pct`` 2.14). Its misses::

   OPEN  slack        27 of 30 items passed
         fail setup/func/SS: -0.050667 ns, u_port2/call_ready$_SDFF_PN0_/QN to u_call_merge/east_held[16]$_DFF_P_/D; 11 of 22928 endpoints miss
         fail hold/func/FF: -0.003394 ns, u_sti_in/head_data[57]$_DFF_P_/QN to u_dispatch/u_fanout/out_data[57]$_DFF_P_/D; 25 of 22913 endpoints miss
         fail hold/shift/FF: -0.003394 ns (the same endpoints)
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 1614 pins over; worst crossing_band48791/A 0.9287 ns (at most 0.12)
   FAIL  crossings    fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_caller7.scan_in[3] (clk)
   FAIL  power        fail period/cfg_clk: the workload test=workload runs cfg_clk at 0.23 ns, and the mode func signs it off at 10 ns
   ERROR ir           the workload's power is not known
   FAIL  levels       fail mbc_caller: no run of its own has judged this GDS

Slack and electrical are those of the stage's own reports, and stand in ``signoff/pending`` under the items that
miss. Slack's three failing items are all listed above, and their rows are ``mbc_top_b0:slack:setup/func/SS`` and
``mbc_top_b0:slack:hold/*/FF``. The electrical lines above are cut short. On the same B0 database, rebuilt from an
empty build folder with the same router counts and reports, ``--only electrical,slack`` fails the same three slack
items with the same figures, and exactly the six slew items of the electrical check: 1,614, 1,299 and 1,195 pins over
120 ps at SS, TT and FF in each mode, the worst 928.7, 916.9 and 911.3 ps at ``crossing_band48791/A``. Every
capacitance item and ``port_buffers`` pass (``runs/release_run.rst``). The row of the slew items is
``mbc_top_b0:electrical:slew/*/*``. On A0's database the check fails exactly its six slew items too (946, 928 and
920 pins over 150 ps), and its row is ``mbc_top:electrical:slew/*/*``.
``crossings``,
``power`` and ``ir`` failed on the B0 configuration itself: it lacked the ``[[crossing]]`` entry for the scan inputs
into the callers and the workload's ``+fast_cfg_ns=10`` that ``signoff/mbc_top.toml`` has. With both added, runs
of their own passed them (``--only crossings``: 6 of 6 items; ``--only power,ir``: power 4 of 4, 8.41 mW for the top's
own cells against 8.40 mW in A0, and ir 2 of 2). ``levels`` failed because the caller's B0 GDS had been written again
since the caller's B0 sign-off judged it (the GDS holds its time of writing). The caller's B0 sign-off, run again on
that GDS (``signoff run signoff/mbc_caller_b0.toml -j 12 --record``), gave SIGNOFF PASS with 29 checks and the same
figures, and ``--only levels`` on the top then passed (1 of 1 items).

Flat timing of both B0 netlists with their B0 sign-off parasitics (``make checks-b0``'s ``check-flat-timing``,
run on its own) reads setup -50.7 ps at SS in func (-257.0 ps in all) and hold -3.4 ps at FF in func and in shift,
on a single endpoint (-3.4 ps in all), where sign-off through the caller's views counts 25. On the B0 databases the
project's own checks pass: scan shift (36 chains, 71,628 flip-flops), SLVT 2.4% (1,454 of 61,830 cells) and hold
buffers 4.93% (6,656 buffers, 485.2 of 9,847.3 um2) at the top, SLVT 4.6% and hold buffers 3.41% at the caller.
