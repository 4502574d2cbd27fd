Release run from a clean checkout
=================================

``make -j2 signoff`` on a clean clone of commit 829eca5, its ``build/`` a link to an empty folder, with an empty
``HOME`` and the default ``FLOW_THREADS=8`` and ``SIGNOFF_JOBS=6`` (the ECO rounds that are signed off at the thread
counts that ``eco/eco.mk`` pins for them), OpenROAD 26Q2 and signoff 1.6d. It started at 21:58 UTC on 2026-12-28.

Each stage's database was compared by MD5 sum with the one that the records and sign-off runs before it were made
from (the working build folder, whose stages were run one at a time over several days).

Progress
--------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - caller: synthesis, floorplan, placement, tree, global route, detailed route, hold swap, hold ECO, final
     - every database identical to the working build's (``1_synth.v`` to ``6_final.def``)
   * - caller A0 sign-off (``signoff run signoff/mbc_caller.toml -j 6 --record``)
     - SIGNOFF PASS, 28 checks; setup +5.4 ps, hold +1.4 ps; ``runs/signoff.csv`` unchanged by its record
   * - caller B0 ECO (four threads) and its sign-off
     - ``eco/7_eco.odb`` identical; SIGNOFF PASS, 29 checks, setup +5.5 ps, hold +4.1 ps, ``eco_changed_pct``
       0.16; record unchanged
   * - top: synthesis to the routed and final database (``6_final.odb``)
     - every database identical to the working build's
   * - top A0 repair round 1 (``a0_eco``)
     - its first detailed route left the same violations as the working build's (``7_eco_drc_before_cleanup_0.rpt``
       identical) and its netlist ``7_eco.v`` is identical, but its reroute rounds (``eco/cleanup.tcl``) ended with
       666 violations where the working build's ended with one: ``Error: eco.tcl, 888 eco: detailed route left 666
       violations``, make exit 2 at 03:34 UTC
   * - top A0 repair rounds 2 to 6, top B0 ECO, top sign-offs, own checks
     - not run

The clean build did not reproduce the top's first repair round: the reroute rounds took a different course from the
same routed database. Release 1.0 is not declared.

The run was started again at commit fbd1438 and at 4bfa97c (below). In both, the caller's B0 ECO, whose stamp the
changed ECO scripts renewed, gave the same ``7_eco.odb`` again and its sign-off exited 0. The run at 4bfa97c was in the
first round's detailed route when the machine stopped, and its build folder was not kept.

Cause of the first round's divergence
-------------------------------------

The recorded first round was not made by one run of the stage as it stands. Its stage session (the ECO script of
commit 87bad2a) stopped with the detailed route's 665 violations after writing its filled database, and the reroute
rounds then ran in a session of their own on that database, which took the count to one. Two things in the
committed flow differed from that:

- the reroute rounds ran inside the stage's session (``eco/cleanup.tcl`` sourced by ``eco/eco.tcl``), whose
  incremental global route still held the repair's state: 666 violations left (run above);
- the stage's retry after DRT-1231 (``u_port6/caller_reg_addr[0]``, net ``net38975``) routed the net globally with
  the ceiling layer, which the stage took for every incremental global route only after the recorded round ran.

With the reroute rounds in a session of their own (``eco/cleanup_session.tcl``, commit fbd1438) the clean build's
detailed route again left the same 665 violations, but the reroute rounds' first global route read 614,798 guides
against the recorded 616,244, their first iteration stood at 185 violations at 10% against 212, and the router
stopped on a new DRT-1231 (``u_port6/u_pls/spare_data[30]/SE``): make exit 2 at 07:06 UTC. The same session on the
recorded pre-cleanup database repeated the recorded counts (212, 1,072, 1,355 and 1,594 violations at 10 to 40% of the
first iteration) before it was stopped. Commit 4bfa97c routes the retry's net on the detailed route's layers for the
first round alone (``eco_access_retry_ceiling 0`` in ``eco/mbc_top_a0.tcl``), and the run was started again there.

Later rounds from the recorded databases
----------------------------------------

Each later A0 round was run by the stage of commit fbd1438 (``eco/eco.tcl`` with its settings, the recorded thread
count) in a scratch build folder whose sources were the recorded databases and parasitics of the round before:

.. list-table::
   :header-rows: 1

   * - round
     - result against the recorded round
   * - 2 (``a0_eco_2``, eight threads)
     - ``7_eco.odb``, ``7_eco.def``, ``7_eco.v``, ``7_eco_drc.rpt`` and ``7_eco_nets.txt`` identical
   * - 3 (eight threads)
     - identical, the same five files
   * - 4 (eight threads)
     - identical, the same five files
   * - 5 (eight threads)
     - identical, the same five files
   * - 6 (six threads), top B0 (nine threads)
     - not compared: round 6 had not ended when the machine stopped, and top B0 was not started

A first attempt at rounds 2 and 6 stopped with ``Error: eco.tcl, 487 can't read "driver": no such variable``, after
the hold repair: ``eco/eco.tcl`` was edited while they ran, and a session reads its script as it goes, so it went on
in the middle of the edited file. The scratch runs were then made from a clone of the commit, as the release run is.

Run from an empty build folder on a new machine
-----------------------------------------------

``make -j2 signoff`` on a clean clone of commit 4bfa97c, with the same settings as above, started again from an empty
build folder on another machine of the same kind at 00:54 UTC on 2026-12-30, since none of the earlier build folders
had been kept. It is the run from which the top's databases, and so the item lists of the sign-off checks on them,
are to come.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - caller: synthesis to ``6_final.odb`` (01:10 UTC), its views
     - no database of the earlier runs was left to compare with; the sign-offs below judged them
   * - caller A0 sign-off
     - SIGNOFF PASS, exit 0; ``runs/signoff.csv`` unchanged by its record, so every figure is the recorded one
       (setup +5.4 ps, hold +1.4 ps, 28 checks)
   * - caller B0 ECO and its sign-off
     - SIGNOFF PASS, exit 0, 29 checks, setup +5.5 ps, hold +4.1 ps; record unchanged
   * - top: synthesis to ``6_final.odb`` (04:28 UTC)
     - detailed route ended with 0 violations; no earlier database left to compare with
   * - top repair round 1 (``a0_eco``)
     - the stage session's first detailed route met DRT-1231 at ``u_port6/caller_reg_addr[0]`` (net ``net38975``) as
       recorded; its retry's global route read 616,244 guides, and its detailed route stood at 665 violations from
       the 59th to the 64th iteration at 07:04 UTC, the count that the recorded round's session left. The session of
       reroute rounds then read 616,244 guides and stood at 212, 1,072, 1,355 and 1,594 violations at 10 to 40% of
       its first iteration, as recorded, when the machine stopped
   * - round 1's reroute rounds, again (14:23 UTC)
     - the build folder was kept. The stage's second session (``eco/cleanup_session.tcl``, the command that make runs
       for it, eight threads) was run by hand on the round's saved ``7_eco_routed.odb``, its violation report put
       back under the name that the session reads (the stopped session had renamed it). Again 212 to 1,594 violations
       at 10 to 40% of the first iteration; the rounds left 1 violation (554 nets routed again) at 15:29 UTC, as
       recorded. ``make -j2 signoff`` then went on from there. After the round: setup -46.4 ps at SS on 25
       endpoints (-195.4 ps in all), hold met at SS and FF, 913 data nets over 150 ps at SS (worst 928.1 ps at
       ``crossing_band48791/A``) and 894 at FF (worst 910.4 ps), the recorded figures
   * - top repair rounds 2 to 5 (eight threads each, 15:29 to 17:43 UTC)
     - each routed to 0 violations; the stage's reports after them read setup -22.7, -2.8, 0.0 and -0.3 ps at SS in
       func and hold at FF in func 0.0, -5.7, 0.0 and -9.1 ps, with 36, 59, 21 and 170 cells added: the recorded
       figures of each round
   * - top repair round 6 (six threads, 17:43 to 18:28 UTC)
     - routed to 0 violations with 17 cells added, as recorded; the stage's reports read setup met at SS and hold met
       at FF in both modes, 907 data nets over 150 ps at SS (worst 925.5 ps) and 890 at FF (worst 908.2 ps)
   * - top B0 ECO (nine threads, from 18:30 UTC)
     - stopped by the machine stop at 20:10 UTC in its detailed route, at 258 violations in its 13th iteration
   * - top A0 sign-off (``signoff run signoff/mbc_top.toml -j 6 --record``, from 18:33 UTC)
     - stopped by the same machine stop before it ended; not run again
   * - top B0 ECO, again (``make top-b0`` in the same clone and build folder, nine threads, 21:39 to 23:24 UTC)
     - 1,264 cells added and 11 resized, 2,513 nets routed again; the router read 20,683, 3,318 and 2,348 violations
       in its first three iterations and the recorded counts after them, and ended at 0 (``eco detailed route: 0
       violations``). The stage's reports after it read the recorded figures: setup -50.7 ps at SS in func on 11
       endpoints (-257.0 ps in all), hold -3.4 ps at FF in func on 25 endpoints, hold at SS +11.0 ps, setup and hold
       met in shift (+0.7 ps of hold at FF), 1,334 data nets over 120 ps at SS (worst 928.7 ps at
       ``crossing_band48791/A``) and 1,079 at FF (worst 911.3 ps)

Before ``make top-b0`` ran, a restarted ``make -j2 signoff`` had extracted the first round's parasitics again, and
the second round's stamp changed, so that round began again. Each SPEF that the stage writes holds the time of its
writing in its ``*DATE`` line, and each GDS holds it too; a stamp over such a file changes whenever the file is
written again, although nothing else in it changes. The same had made rounds 2 to 6 run again in the restart at
15:20 UTC. That make was stopped in the second round's detailed route, the second round's stamp was given back its
date (its inputs differ from the ones the round ran on only in that line), and ``make top-b0`` then started from the
sixth round's databases as they were. The top's B0 stamp changed through the caller's B0 abstract GDS, which had been
written again, and B0 had no database left in any case.

Electrical and slack of the top's A0
------------------------------------

``signoff run signoff/mbc_top.toml --only electrical,slack -j 2 --out build/signoff/mbc_top.elec`` on the sixth
round's database of this run (the build folder above, the configuration of commit 5a33808), ended 18:49 UTC:
``SIGNOFF PARTIAL``, slack PASS with 30 of 30 items (setup +4.4 ps, hold +4.0 ps, the recorded figures), electrical
OPEN with 7 of 13 items passed. Every item of the electrical check::

   fail slew/func/SS: 946 pins over; worst crossing_band48791/A 0.9255 ns (at most 0.15), crossing_band48781/A 0.9108 ns
   pass capacitance/func/SS: 0 pins over; worst u_dispatch/_2193_/Y 3.595 fF (at most 23.04)
   fail slew/func/TT: 928 pins over; worst crossing_band48791/A 0.9138 ns (at most 0.15), crossing_band48781/A 0.9069 ns
   pass capacitance/func/TT: 0 pins over; worst u_dispatch/_2193_/Y 3.753 fF (at most 23.04)
   fail slew/func/FF: 920 pins over; worst crossing_band48791/A 0.9082 ns (at most 0.15), crossing_band48781/A 0.9053 ns
   pass capacitance/func/FF: 0 pins over; worst u_dispatch/_2193_/Y 3.942 fF (at most 23.04)
   fail slew/shift/SS: 946 pins over; worst crossing_band48791/A 0.9255 ns (at most 0.15), crossing_band48781/A 0.9108 ns
   pass capacitance/shift/SS: 0 pins over; worst u_dispatch/_2193_/Y 3.595 fF (at most 23.04)
   fail slew/shift/TT: 928 pins over; worst crossing_band48791/A 0.9138 ns (at most 0.15), crossing_band48781/A 0.9069 ns
   pass capacitance/shift/TT: 0 pins over; worst u_dispatch/_2193_/Y 3.753 fF (at most 23.04)
   fail slew/shift/FF: 920 pins over; worst crossing_band48791/A 0.9082 ns (at most 0.15), crossing_band48781/A 0.9053 ns
   pass capacitance/shift/FF: 0 pins over; worst u_dispatch/_2193_/Y 3.942 fF (at most 23.04)
   pass port_buffers: 0 ports meet logic with no buffer or pad between
   note: neither Liberty nor the SDC limits fanout

The six failing items are the slew items of both modes at every corner, each at the same nets' far ends, and are
what the pending row ``mbc_top:electrical:slew/*/*`` covers; no other item of either check fails.

Electrical and slack of the top's B0
------------------------------------

``signoff run signoff/mbc_top_b0.toml --only electrical,slack -j 8 --out build/signoff/mbc_top_b0.elec`` on the B0
database above (the build folder of this run, the configuration of commit c0b7b93), ended 23:59 UTC: ``SIGNOFF
PARTIAL``, figures ``setup_slack_ns=-0.050667 hold_slack_ns=-0.003394``. Slack is OPEN with 27 of 30 items passed,
and electrical OPEN with 7 of 13 items passed. The failing slack items::

   fail setup/func/SS: -0.050667 ns (at least 0), u_port2/call_ready$_SDFF_PN0_/QN to u_call_merge/east_held[16]$_DFF_P_/D; 11 of 22928 endpoints miss, by 0.257 ns in all
   fail hold/func/FF: -0.003394 ns (at least 0), u_sti_in/head_data[57]$_DFF_P_/QN to u_dispatch/u_fanout/out_data[57]$_DFF_P_/D; 25 of 22913 endpoints miss, by 0.01901 ns in all
   fail hold/shift/FF: -0.003394 ns (at least 0), u_sti_in/head_data[57]$_DFF_P_/QN to u_dispatch/u_fanout/out_data[57]$_DFF_P_/D; 25 of 22913 endpoints miss, by 0.01901 ns in all

The other 27 pass; of the setup items the least is +125.4 ps (TT, func), and of the hold items +8.8 ps at TT and
+11.0 ps at SS.
Every item of the electrical check::

   fail slew/func/SS: 1614 pins over; worst crossing_band48791/A 0.9287 ns (at most 0.12), crossing_band48781/A 0.9109 ns (at most 0.12)
   pass capacitance/func/SS: 0 pins over; worst u_dispatch/_2193_/Y 3.904 fF (at most 23.04)
   fail slew/func/TT: 1299 pins over; worst crossing_band48791/A 0.9169 ns (at most 0.12), crossing_band48781/A 0.907 ns (at most 0.12)
   pass capacitance/func/TT: 0 pins over; worst u_dispatch/_2193_/Y 4.061 fF (at most 23.04)
   fail slew/func/FF: 1195 pins over; worst crossing_band48791/A 0.9113 ns (at most 0.12), crossing_band48781/A 0.9054 ns (at most 0.12)
   pass capacitance/func/FF: 0 pins over; worst u_dispatch/_2193_/Y 4.251 fF (at most 23.04)
   fail slew/shift/SS: 1614 pins over; worst crossing_band48791/A 0.9287 ns (at most 0.12), crossing_band48781/A 0.9109 ns (at most 0.12)
   pass capacitance/shift/SS: 0 pins over; worst u_dispatch/_2193_/Y 3.904 fF (at most 23.04)
   fail slew/shift/TT: 1299 pins over; worst crossing_band48791/A 0.9169 ns (at most 0.12), crossing_band48781/A 0.907 ns (at most 0.12)
   pass capacitance/shift/TT: 0 pins over; worst u_dispatch/_2193_/Y 4.061 fF (at most 23.04)
   fail slew/shift/FF: 1195 pins over; worst crossing_band48791/A 0.9113 ns (at most 0.12), crossing_band48781/A 0.9054 ns (at most 0.12)
   pass capacitance/shift/FF: 0 pins over; worst u_dispatch/_2193_/Y 4.251 fF (at most 23.04)
   pass port_buffers: 0 ports meet logic with no buffer or pad between

The failing items are covered by the rows ``mbc_top_b0:slack:setup/func/SS``, ``mbc_top_b0:slack:hold/*/FF`` and
``mbc_top_b0:electrical:slew/*/*``, the last being the slew items of both modes at every corner, each at the same
nets' far ends. No other item of either check fails.
