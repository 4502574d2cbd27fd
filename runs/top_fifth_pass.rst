Fifth top pass
==============

This pass made the RTL changes that the fourth pass's sign-off called for, moved the top's repairs onto the routed
database's extracted parasitics, and rebuilt the top twice. All runs used signoff 1.6d and ``FLOW_THREADS=8``.

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - result
   * - caller assertions and their ``reset_seen`` flag under ``ifndef SYNTHESIS`` (8ffa8b2)
     - top gatesim failed at the first clock edge on ``store_closed``, judged before the callers' reset had acted
     - caller synthesis unchanged (``1_synth.v`` and ``1_synth.odb`` hash-identical, 41,268 cells); caller sign-off
       PASS again on 27 checks
   * - state merge holds each beat a cycle before its output stage (fbeea00)
     - setup -210.1 ps at SS from the ports' valid into the output stage's 129 load enables
     - the output stage no longer waits on the band; one beat every third cycle
   * - a reset register for each band unit and each caller (``mbc_reset_stage``, e5de984)
     - on the global routes of the first rebuild the synchronizer's output reached the band registers through about
       980 ps of buffers (-202.5 ps into the call merge, -189.5 ps into ``u_port0``), and synthesis had merged the
       callers' eight reset registers into one (-90.1 ps into ``u_caller7``)
     - every unit and caller leaves reset in the same cycle, four cycles after ``rst_n`` (three before)
   * - a register for each port's ``sto_`` word (e5de984, taken out in 1a2afb2)
     - the east state chain ran from ``u_port3``'s grant copy through its 129-bit mask and six ports (-246.3 ps)
     - 1,032 more flip-flops in the ports: see below

Both benches pass on the final RTL (top bench 600,638 checks, sign-off bench 8,692 pulses a ms).

Repairs on the routed database
------------------------------

Repair on global routes stops at the top. ``repair_design`` and ``repair_timing -hold`` both stopped with GRT-0183
(heap underflow in 3D maze routing) on their first new or moved nets, inside an incremental session or not, since
the resizer routes its changed nets itself on global-route parasitics. OpenROAD's pull request 11404 ("grt: recover
edge instead of failing on maze3D") makes the router recover such an edge instead of stopping; the installed 26Q2
build stops. Padding the early register leaves on global routes, with a full global route afterwards,
made setup at SS slightly better and everything else worse (worst -246.3 to -236.6 ps, total -45.7 to -70.0 ns, hold
at SS -87.5 to -103.6 ps), and was not kept.

The hold ECO stage can now repair on the extracted parasitics of the routed database, where a level sets
``eco_repair_options`` and ``eco_setup_sequence``: ``repair_design`` for slew, ``repair_timing -setup`` by sizing,
threshold and pin swaps, then the delay buffers for hold (``hold_eco_depth`` 6). New and resized cells join their
fences and are legalized within ``eco_max_displacement``, and every signal net is routed again. New nets are timed
without parasitics until the final extraction. Trials on the fourth pass's routed top:

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
     - run time
   * - ``repair_design``
     - 3,443 slew violations
     - 3,411 buffers in 3,403 nets, 223 cells resized
     - 6 s
   * - ``repair_timing -setup``
     - -209.3 ps, 795 endpoints, total -64,113 ps
     - -82.8 ps, 118 endpoints, total -1,618 ps (2,361 cells sized or swapped)
     - 3 min
   * - hold buffers
     - 1,770 endpoints under 4 ps at FF
     - 3,158 buffers, largest legalization move 32.5 um
     - under a minute

Clock arrivals after global route
---------------------------------

On the first rebuild's global routes the top's registers arrived at SS from 707 to 1,004 ps, against 642 to 821 ps
on the tree stage's estimate. Split at the leaf buffers' inputs, the whole difference is in the tree above the
leaves: +102.1 ps on average with a standard deviation of 23.3 ps, while the leaves themselves agree within 1.8 ps
(29.1 ps estimated, 30.9 ps routed). Estimating the tree's wires at M3's resistance instead of M5's leaves 82.3 ps of
the mean and 20.7 ps of the spread. The latest registers hang on the leaf-split buffers, whose groups of one or two
registers sit far from their leaf: 741 to 753 ps at their inputs on the estimate and 895 to 909 ps routed.

A register for every port's state word
--------------------------------------

With 1,032 more flip-flops in the ports, the tree stage inserted 2,247 hold buffers for 3,006 endpoints (4,061 for
1,824 before), its legalization moved cells by 93,205 um in all (13,846 um before, largest move 65.2 um against
13.7 um), and global route ended after 26 minutes with 170 overflows, 1,955,420 um of wire against 1,653,295 um, and
setup at -774.2 ps. The stage then stopped with EST-0005. The registers were taken out again.

The hold ECO on the first rebuild
---------------------------------

The first rebuild (state merge held, no reset registers) routed clean and went through the hold ECO with all three
repairs. In its session, ``repair_design`` added 3,509 buffers for 3,376 slew violations, ``repair_timing -setup``
took setup from -220.2 to -71.8 ps (21 endpoints, 1,815 cells sized or swapped), and 4,455 delay buffers went in for
1,860 endpoints under 4 ps at FF. Legalization moved cells by up to 56.5 um, and the full reroute ended with 3
violations after 64 iterations. Extracted again, the result was worse than the routed database it started from:

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS
     - hold at FF
     - worst slew
   * - routed, before the ECO
     - -237.3 ps
     - -82.3 ps
     -
   * - after the ECO
     - -560.9 ps
     - -64.0 ps
     - 2,446 ps at ``u_port5/u_sto/wire52747/A``

The worst paths ran through the new repair buffers, which legalization had moved off their nets over the callers,
and new hold misses came with the clock nets' new routes. The ECO stays in the script for a level that sets its
options, and the top runs the stage with the threshold swaps alone (none, over 300 misses).

Final rebuild
-------------

With the reset registers and the held state merge (1a2afb2), the tree stage met setup on its estimate (-0.4 ps) with
1,529 hold buffers, global route had no overflow (1,657,888 um, 4 minutes), the callers' pins were aligned with 35
pads (offset from +75.7 to -0.9 ps at SS), and detailed route ended with no violation in 49 minutes.

``signoff run signoff/mbc_top.toml --record`` on it (``-j 8``, 64 minutes, an hour of it in drc) ended in SIGNOFF
FAIL with 24 checks passed: lock, placement, size, structure, design, crossings, grid, equiv, bench, rtl, macros,
coverage, parasitics, corners, exceptions, constrained, sdc, lvs, routing, power, ir, mutants, drc and goals.

.. list-table::
   :header-rows: 1

   * - check
     - fourth pass
     - this pass
   * - setup at SS, func
     - -210.1 ps, 769 endpoints
     - -177.5 ps, 614 endpoints
   * - hold at FF
     - -62.4 ps, 1,220 endpoints
     - -103.7 ps, 1,872 endpoints
   * - hold at SS
     - -53.9 ps, 230 endpoints
     - -94.3 ps, 769 endpoints
   * - data slew at SS
     - 650.9 ps, 2,322 pins over 150 ps
     - 434.0 ps, 2,306 pins
   * - port skew at SS
     - 141.5 ps, 22 of 937 registers
     - 112.7 ps, 276 of 930 registers
   * - clock slew at TT
     - 112.3 ps, 38 pins
     - 145.9 ps, 43 pins
   * - gatesim
     - failed on the callers' assertions
     - 6 of 6 runs pass
   * - mutants caught
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20

``gatesim`` failed only on its pending row, which no longer applied. ``levels`` failed because the check read the
caller's report while the caller's own sign-off run, started nine minutes earlier, was still under way; the callers
were then left out of the recorded power (7.2 mW for the top's own cells). A run of ``levels``, ``gatesim``, ``power``
and ``ir`` alone on the same database afterwards passed all four: 258.2 mW at TT with each caller at its own
31.38 mW, and 0.57% static drop on VDD and 0.53% on VSS. The worst setup path runs from
``u_port3/u_sto/head_data[9]`` along the east state chain into ``u_state_merge/data_held[9]``. The worst hold paths
end at scan inputs in ``u_dispatch/u_fanout`` and ``u_port1/u_sto``, whose leaves arrive late against their
neighbours'.

Own checks on the same database: scan shift passes (36 chains, 71,325 flip-flops), four-state passes, SLVT 1.8%,
hold buffers 2.94% (4,016 buffers). Flat timing reads setup -177.5 ps at SS and hold -116.9 ps at SS and -106.5 ps
at FF, with the band registers 14.9 ps after the callers' registers at SS and 0.1 ps before them at FF, and fails on
the negative slack. B0 exposure in func: 354 hold endpoints under 5 ps at FF beside 1,874 that fail, 1,224 nets
between 120 and 150 ps beside 2,135 over, and about 1,578 changes, 2.63% of 59,935 instances.

Not run in this pass: a hold repair of the final database, and any change to the tree stage for the skew above the
leaves.
