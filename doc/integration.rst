Integration notes
=================

Marowijne-BC is delivered as one hardened block, ``mbc_top``, which contains eight hardened ``mbc_caller`` partitions.
The chip sees only ``mbc_top``. The read-staging block abuts its whole south edge.

Outline and pins
----------------

The die is a 2:1 rectangle of 826.7 x 413.4 um. Signals route on M1 to M7, and the power grid adds M7 and M8 straps over the
whole die.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - south
     - ``call_``, ``sto_``, ``rst_n``, ``clk``, ``sti_``, ``pls_``, in the staging block's order below
     - M5
   * - east
     - ``cfg_clk``, ``cfg_rst_n``, every ``cfg_`` port, ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - M4

The south edge order, from west to east, is the staging block's and is fixed from RTL freeze on. The complete list,
one pin a line, is ``flow/mbc_top/south_pins.txt``, which the floorplan script reads. The pins before ``clk`` share the
west half of the edge evenly, and ``clk`` and the pins after it the east half, so that ``clk`` enters at the middle.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - pins
   * - call records
     - ``call_valid``, ``call_ready``, ``call_data[0]`` to ``call_data[63]``
   * - states out
     - ``sto_valid``, ``sto_ready``, ``sto_last``, ``sto_data[0]`` to ``sto_data[127]``
   * - reset and clock
     - ``rst_n``, ``clk``
   * - states in
     - ``sti_valid``, ``sti_ready``, ``sti_last``, ``sti_data[0]`` to ``sti_data[127]``
   * - pulses
     - ``pls_valid``, ``pls_ready``, ``pls_last``, ``pls_data[0]`` to ``pls_data[127]``

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the block's registers, so the chip's clock must reach the staging
block's registers at that arrival at every corner. The ``clk`` tree inside the block is balanced across its port,
band and caller registers. On the seventh pass's repaired top, the top's registers arrive 894.3 ps after the ``clk``
port at SS and 560.0 ps at FF on average (``make check-flat-timing``, ``runs/top_seventh_pass.rst``). The arrival at
TT has not been measured, and the figures will move with the top's next layout.

.. list-table::
   :header-rows: 1

   * - ports
     - budget at 943 ps
   * - ``pls_*`` inputs
     - 380 ps input delay
   * - ``sti_*`` inputs
     - 420 ps input delay
   * - ``sto_*`` outputs
     - 420 ps output delay
   * - ``call_*`` outputs
     - 470 ps output delay
   * - ``pls_ready``, ``sti_ready``
     - 470 ps output delay
   * - ``sto_ready``, ``call_ready``
     - 420 ps input delay
   * - ``cfg_*``
     - 4 ns each way against ``cfg_clk``
   * - ``scan_*`` in ``shift``
     - 3 ns each way

Drivers are taken as ``BUFx4_ASAP7_75t_R`` and loads as 4 fF. ``rst_n`` and ``cfg_rst_n`` are asynchronous and go
through two-stage synchronizers, so they need no timing at the boundary beyond their minimum lengths
(doc/interface.rst). Inside the block they are bounded to 900 ps from the port, counted from the clock's edge at the
port with 420 ps allowed outside.

Caller abstract
---------------

The top sees each caller only through its abstract, written from the caller's routed database by
``flow/scripts/abstract.tcl`` (``make caller-abstract``) for the top's flow, and again by the hand-off targets below.
The figures below are those of the views written from the signed-off A0 caller. The B0 views
(``make caller-b0-abstract``) have the same LEF, and their mean register arrivals lie within 0.02 ps of A0's
(``runs/caller_b0_eco.rst``).

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - LEF
     - outline 186.084 x 173.07 um, 553 signal pins on M5 along the south edge, ``VDD`` and ``VSS`` as full-width M6
       straps every 5.4 um, and M1 to M6 blocked over the whole outline (``write_abstract_lef
       -bloat_occupied_layers``), so the top routes over a caller on M7 only
   * - Liberty, one for each of SS, TT and FF
     - ``write_timing_model`` of the routed caller with its extracted parasitics and propagated clock, in an
       OpenROAD session with that corner alone. The constraints are the functional ones with ``scan_en`` left free,
       so that the view also carries the scan paths that the top times in ``shift``. No power is modelled.
   * - mean register arrival, one for each corner
     - the mean ``clk`` latency of the caller's registers: 293.85 ps at SS, 224.99 ps at TT and 186.16 ps at FF.
       The Liberty view carries only the longest and shortest clock paths (``max_clock_tree_path`` 349 to 368 ps
       at SS), so the top's clock tree stage reads this figure to place its band registers on the callers'
       registers.

Two traps decide how the views are written. With several corners loaded in one session, every view gets the slow
clock-to-output, which hides hold at the top. A driving cell on the clock port is folded into every arc (about
25 ps), which makes the top read hold from a caller better than flat timing does. The views are therefore
written one corner a session from constraints without ``set_driving_cell``. The SRAM macros inside a caller have
only a typical Liberty view and an empty layout in the kit, so the caller's GDS holds no SRAM geometry and its timing
through the SRAMs rests on the typical view with a 10% derate. Every figure that goes through an SRAM is therefore
an estimate, and so is the top's timing of every path into or out of a caller, which the top reads through these
views.

A third limit remains in the views themselves. ``write_timing_model`` keeps one delay for each clock-to-output arc,
taken from the late analysis, and ignores the derates (views written with and without them are identical). The top
derates that delay like any cell's, so its early arrival at a caller output is 0.95 of the late one, later than the
caller's own early path. On ``u_caller3/sto_data[43]`` at SS the view gave 409 ps to the pin and the top 388 ps
early, where flat timing of both netlists gave 358 ps (``runs/top_repair_rounds.rst``). Hold at the registers that
take caller outputs therefore reads up to about 30 ps better at SS, and 15 ps at FF, through the views than flat.
The top's repair takes the callers' early delays at 0.87 of the view (``eco_caller_early_derate``), and an integrator
who times hold through these views needs the same allowance, or flat timing.

The same holds at the inputs: the view's setup and hold checks come from the caller's internal clock and data delays
without derates, 21.1 ps of setup and 20.1 ps of hold less on average at SS than the caller's own paths need, and
12.2 and 11.9 ps at FF (``make caller-view-gap``). ``make caller-margined-views`` writes copies of the views whose
input checks carry each input's gap; the top's last two repair rounds and its A0 sign-off read them, and so does the
A0 hand-off Liberty. ``make caller-b0-margined-views`` does the same on the caller's B0 database (21.8 and 20.2 ps at
SS, 12.6 and 11.9 ps at FF), for the top's B0 ECO, its B0 sign-off and the B0 hand-off Liberty.

Revisions
---------

A0 and B0 are the same design. B0 is a timing ECO on each level's routed A0 database, made because aging guidance
after netlist freeze tightened two margins. Everything at the boundary stays as A0 has it, and B0 changes no file
of the A0 flow or its constraints.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
   * - hold uncertainty, every clock and mode
     - 5 ps
     - 10 ps
   * - data-net transition limit
     - 150 ps
     - 120 ps
   * - constraints
     - ``flow/constraints/LEVEL.MODE.sdc``
     - ``flow/constraints/LEVEL_b0.MODE.sdc``, which source the A0 file of the mode and replace the two figures
       above. ``LEVEL_b0.flow.sdc`` drives the ECO's own repair.
   * - flow
     - ``flow/`` from synthesis to ``6_final.odb``. The top then runs six rounds of its repair stage, each on the
       routed database and extracted parasitics of the one before (``make top-a0-eco`` to ``top-a0-eco-6``,
       ``eco/eco.tcl`` with ``eco/mbc_top_a0.tcl`` to ``eco/mbc_top_a0_6.tcl`` and the A0 constraints; the last two
       through the callers' margined views), into ``a0_eco_6/7_eco.odb``. The first round runs its reroute rounds in
       a session of their own (``eco/cleanup_session.tcl``) and leaves one router short, which the second routes
       again beside a keep-out.
     - ``eco/eco.tcl`` with ``eco/mbc_caller_b0.tcl`` or ``eco/mbc_top_b0.tcl``, its reroute rounds
       (``eco/cleanup.tcl``), extraction (``eco/extract.tcl``), reports (``eco/report.tcl``) and the caller's views
       for the top (``eco/abstract.tcl``), all run from ``eco/eco.mk`` (``make caller-b0``, ``caller-b0-abstract``,
       ``top-b0``). A second round at the top (``eco/mbc_top_b0_2.tcl``, ``make top-b0-2``) left it worse and is
       not part of B0. The top of B0 links the caller's B0 views, margined like A0's (``eco/libraries.tcl``,
       ``make caller-b0-margined-views``).
   * - database signed off
     - caller ``6_final.odb``, top ``a0_eco_6/7_eco.odb``
     - ``eco/7_eco.odb`` of each level, made from the A0 database above, with at most 4% of the A0 instances added
       or resized and existing cells moved only to legalize
   * - sign-off configuration
     - ``signoff/LEVEL.toml``, with the A0 limits
     - ``signoff/LEVEL_b0.toml``, with the ``_base`` limits, the B0 targets, a ``[frozen]`` table and the 4% goal
   * - logic, pins and pin order, outline, floorplan, macros, power grid and clock tree
     - as built
     - unchanged, held by the ``[frozen]`` table
   * - LEF
     - as written
     - the same outline and pins
   * - Liberty, SPEF, netlist and timing
     - A0's
     - rewritten, since buffers are added and cells resized

The setup uncertainty (28 ps), the port budgets and every other constraint are those of A0 in both revisions. Note
that ``eco/eco.tcl`` serves the top's A0 repair stage as well as both B0 ECOs, so a change made to it for B0 also
reruns the top's A0 repair.

.. list-table::
   :header-rows: 1

   * - level and revision
     - state
     - record
   * - ``mbc_caller`` A0
     - SIGNOFF PASS, 28 checks
     - ``runs/signoff.csv``
   * - ``mbc_caller`` B0
     - SIGNOFF PASS, 29 checks, 82 cells added and 1 resized (0.16% of the instances)
     - ``runs/caller_b0_eco.rst``
   * - ``mbc_top`` A0
     - not signed off. After its sixth repair round it ends in SIGNOFF OPEN with 28 checks passed, slack and clocks
       among them, and electrical open.
     - ``runs/top_repair_rounds.rst``
   * - ``mbc_top`` B0
     - not signed off. The ECO on the sixth round's database (1,264 cells added, 11 resized) routes to 0
       violations; its B0 sign-off misses setup at SS by 50.7 ps and hold at FF by 3.4 ps, and data-net
       transition on 1,614 pins at SS, all three on the pending list. Its hand-off views are written from it.
     - ``runs/top_repair_rounds.rst``

Hand-off views
--------------

``make handoff-A0`` and ``make handoff-B0`` write every view of both levels under ``build/handoff/REVISION/LEVEL/``,
A0 from the caller's ``6_final.odb`` and the top's ``a0_eco_6/7_eco.odb``, the databases that their A0 sign-off
reads, and B0 from each level's ``eco/7_eco.odb``. ``make handoff-A0-mbc_caller`` and the like write one level. The targets follow
the content of their inputs like the rest of the flow, so a view is rewritten only when its database, constraints
or script changes. The top's views of a revision are written against the caller's views of the same revision.
``HANDOFF_SOURCE`` names the folder of the routed databases (default ``build/flow``), which is then only read. No
view is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - GDS
     - ``LEVEL.gds``
     - KLayout's ``def2stream.py`` from the DEF with the kit's cell GDS, the DEF's path ends rewritten by
       ``flow/scripts/def_wire_ends.py`` as in the flow; the top's includes the caller's hand-off GDS
   * - LEF
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - netlist
     - ``LEVEL.v``
     - ``write_verilog`` without filler, decap and tap cells
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - ``extract_parasitics`` with the platform's rules, written after the layout views because extraction drops
       the router's patches from the wires. The rules hold one process corner, so the three files are links to one
       extraction.
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``write_timing_model``, one OpenROAD session a corner, on that corner's SPEF, with the functional
       constraints read without ``set_driving_cell`` and ``scan_en`` free; beside each, ``LEVEL_CORNER.arrival``
       holds the level's mean register arrival
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``write_sdc`` of the mode's constraints as OpenSTA resolved them at SS, so that the reference register of
       every port budget is named and the file needs no script of the project
   * - timing summary
     - ``timing.txt``
     - OpenSTA (``sta``), one session for each corner and mode, on the netlist, the SPEF and the Liberty of that
       corner: worst setup slack, setup TNS and failing endpoints, worst hold slack, hold TNS and failing endpoints
   * - IR summary
     - ``ir.txt``
     - ``analyze_power_grid`` on ``VDD`` and ``VSS`` at TT and 0.7 V, with the solver's default sources, which
       feed each rail over all of its pins (M6 straps at the caller, M8 at the top). Cell power is vectorless
       (every input toggling once in ten cycles), each SRAM draws the specification's estimate (2.0, 1.5 and
       1.0 mW), and at the top each caller draws the total of the caller's own summary. M8 and M9 carry no
       resistance in the platform, which stops the solver, so ``set_layer_rc`` gives them the extraction rules'
       figures (8.4e-3 and 8.9e-3).

A0 results
----------

``make handoff-A0`` was first run with two sessions at a time and one thread each, on the caller's routed database
and on the top of ``runs/top_fifth_pass.rst``. It took 9 min 25 s. A second run after a change to the timing script
reran only the twelve timing sessions, and a third reran nothing. The top's database has since been replaced twice.
``make -j3 handoff-A0`` was run on the top after its fourth repair round, three sessions at a time with one thread
each, in about 13 minutes, and again on the top after its sixth (``build/flow/mbc_top/a0_eco_6/7_eco.odb``, the
database of the top's A0 sign-off), with the caller's Liberty now carrying each input's on-chip variation gap
(``make caller-view-gap``; ``flow/scripts/view_margin.py`` edits the view that ``write_timing_model`` wrote). Both
hand-off GDS files equal the flow's in size. ``make -j3 handoff-B0`` was run on the caller's B0 database and on the
top's first B0 round (``build/flow/mbc_top/eco/7_eco.odb``, the database of the top's B0 sign-off), the caller's
Liberty carrying the gap measured on its B0 database. Its timing summaries agree with the B0 sign-off runs: the
caller meets setup and hold everywhere (hold +4.1 ps at FF, +15.7 ps at SS), and the top reads -50.7 ps of setup at
SS in func on 11 endpoints and -3.4 ps of hold at FF on 25, in both modes, which sign-off also reports.

The caller's timing from ``timing.txt``, in ps. Setup and hold are the worst slacks, and no endpoint fails. The worst
slacks agree with the caller's sign-off run within 2.1 ps, except setup in ``shift``, which reads up to 9.5 ps lower
on a margin of 6.6 ns. Paths through the SRAMs rest on their typical-only view, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - ``func``
     - SS
     - 5.4
     - 12.3
   * - ``func``
     - TT
     - 179.5
     - 7.1
   * - ``func``
     - FF
     - 233.0
     - 1.4
   * - ``shift``
     - SS, TT, FF
     - 6,644.5 or more
     - 12.3, 7.1, 1.4

In ``shift`` the timing sessions move the ``scan_en`` case analysis from the port to the flip-flops' scan enables,
because OpenSTA passes no clock edge through a clock gate whose SE is held at 1 and would leave every gated register
untimed. The handed-off ``shift`` SDC keeps the case analysis on the port, as sign-off reads it.

The caller's IR from ``ir.txt``, at TT and 0.7 V, is an estimate: the SRAM power is the specification's, and the cell
power is vectorless, about three times the 31.4 mW that sign-off's ``power`` check finds for a caller in the
testbench's workload. The drop is 15.3 mV (2.19%) on ``VDD`` and 14.6 mV (2.09%) on ``VSS`` at 102.3 mW, of which
13.0 mW in SRAMs, over the caller's 1% share. Sign-off's ``ir`` check, at the workload's power, reads 0.50% on each
rail (``runs/signoff.csv``) and judges the limit. Since the drop is nearly proportional to the current, the
vectorless drop scaled to 31.4 mW would be about 0.7%.

The top's timing from ``timing.txt`` after its sixth repair round, in ps. No endpoint fails. The worst slacks agree
with the top's A0 sign-off run (setup +4.4 ps at SS, hold +4.0 ps at FF and +8.3 ps at SS) within 0.3 ps. Paths
into and out of the callers are timed on the callers' views, with the input gap added (C31 in
``doc/design_review.rst``); flat timing of both netlists meets setup and hold at SS and FF
(``runs/top_repair_rounds.rst``). The SRAMs have a typical view only, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - ``func``
     - SS
     - 4.7
     - 8.3
   * - ``func``
     - TT
     - 127.8
     - 5.0
   * - ``func``
     - FF
     - 190.2
     - 4.0
   * - ``shift``
     - SS, TT, FF
     - 156.8, 228.9, 269.9
     - 8.3, 5.0, 4.0

The top's ``ir.txt`` reads 13.0 mV (1.86%) on ``VDD`` and 12.1 mV (1.73%) on ``VSS`` at 855.9 mW, vectorless cell
power with each caller at the 102.3 mW of its own summary. Sign-off's ``ir`` check, at the workload's 259.4 mW,
reads 0.57% on ``VDD`` and 0.53% on ``VSS``, and 946 pins exceed the 150 ps transition limit at SS (sign-off
``electrical``, open).

Test
----

In ``shift`` both clocks run at 100 MHz with ``scan_en`` high. Chain k of caller i is on ``scan_in[4i + k]`` and
``scan_out[4i + k]``. Bits 32 to 34 are the top's ``clk`` chains and bit 35 its ``cfg_clk`` chain. The flip-flops are
ASAP7 ``SDFH`` cells, which have only an inverted output, so a chain may invert its data. Clock gates open when
``scan_en`` is high.
