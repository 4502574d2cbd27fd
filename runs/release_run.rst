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

The clean build does not reproduce the top's first repair round: the reroute rounds took a different course from the
same routed database. The cause is not yet found; the cleanup script and the shared ECO scripts changed after that
round was run, with its stamp renewed by hand on the reading that the changes did not alter earlier rounds, and
that reading is what this run contradicts. Release 1.0 is not declared.
