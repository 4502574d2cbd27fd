B0 configurations and exposure on the placed databases
======================================================

B0 is signed off by ``signoff/mbc_caller_b0.toml`` and ``signoff/mbc_top_b0.toml``. Each includes only the
``_base`` limits of its level and adds the B0 targets itself: 10 ps of hold uncertainty on every clock in both
modes and a data-net transition limit of 0.120 ns. The ``[frozen]`` table compares the ECO's database
(``eco/7_eco.odb``) with the routed A0 database (``6_final.odb``) for logic, clock tree, ports, pin shapes, pin
order and outline. A goal holds the added and resized cells to 4% of the A0 instances. The synthesized netlist is
the A0 one, since B0 changes no logic.

The B0 constraints (``flow/constraints/*_b0.*.sdc``) source the A0 file of the same mode and then replace the
hold uncertainty and the transition limit, so that every other constraint stays that of A0. The ``flow`` file
is for the ECO's own repair. Each configuration picks its constraint set through ``[vars] constraints``, and the
top picks the caller's views through ``[vars] caller_views``. Their defaults are the B0 files and the views of
the caller's ECO.

Wrong constraints
-----------------

An early run of each B0 configuration was made on the placed database of its level, once with the B0
constraints and once with ``-D constraints=mbc_caller`` (or ``mbc_top``), which reads the A0 files. The top took
``-D caller_views=build/flow/mbc_caller/abstract``, the views that it was placed with. On the A0 constraints the
caller's run failed ``sdc`` with:

::

   FAIL  sdc          18 of 22 items passed, 144 s
           fail uncertainty/func: clk hold: 0.005 ns (above 0 and at least 0.01)
           fail limits/func: set_max_transition: 0.15 (at most 0.12)
           fail uncertainty/shift: clk hold: 0.005 ns (above 0 and at least 0.01)
           fail limits/shift: set_max_transition: 0.15 (at most 0.12)

and the top's with:

::

   FAIL  sdc          19 of 23 items passed, 84 s
           fail uncertainty/func: cfg_clk hold, clk hold: 0.005 ns (above 0 and at least 0.01)
           fail limits/func: set_max_transition: 0.15 (at most 0.12)
           fail uncertainty/shift: cfg_clk hold, clk hold: 0.005 ns (above 0 and at least 0.01)
           fail limits/shift: set_max_transition: 0.15 (at most 0.12)

.. list-table::
   :header-rows: 1

   * - level
     - constraints
     - verdict
     - ``sdc`` items passed
   * - ``mbc_caller``
     - A0
     - FAIL
     - 18 of 22
   * - ``mbc_caller``
     - B0
     - PARTIAL
     - 22 of 22
   * - ``mbc_top``
     - A0
     - FAIL
     - 19 of 23
   * - ``mbc_top``
     - B0
     - PARTIAL
     - 23 of 23

``lock``, ``placement`` (taps), ``exceptions`` and ``constrained`` passed in all four runs, so no early failure
other than the constraints showed. The runs on the B0 constraints noted that the design description's ``flow.sdc``
names the A0 functional file, which the B0 modes do not list, and both top runs noted that ``rst_n`` and
``cfg_rst_n`` are timed by their ``set_max_delay`` alone.

B0 exposure
-----------

``make -f checks/checks.mk check-b0-exposure`` runs ``checks/b0_exposure.tcl`` on each level's database in one
session for each mode, with the SS and FF corners loaded together. It reads the A0 constraints and counts the
hold endpoints at FF with less than 5 ps of slack and the data nets whose worst transition at SS lies between
120 ps and the A0 limit. A third session, on the flow's constraints, makes a trial repair in memory. Its first
pass brings the database to its own constraints, and its second pass, with a hold margin of 5 ps and a slew
margin that takes 150 ps down to 120 ps, is counted against 4% of the instances. Given ``B0_SPEF=1``, each level
is timed with the SPEF of its own sign-off run.

It was developed on the placed databases (``CHECK_STAGE=3_place``), with ideal clocks and placement parasitics,
so the figures below show that the check works and are not a forecast for the routed design.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mbc_caller``
     - ``mbc_top``
   * - instances (taps and fill aside)
     - 45,688
     - 31,006
   * - hold endpoints failing A0 at FF, func
     - 36
     - 0
   * - hold endpoints under 5 ps at FF, func
     - 44 (78 of all 80 on macro inputs)
     - 0 (worst 8.4 ps)
   * - hold endpoints under 5 ps at FF, shift
     - 13, all on macro inputs
     - 0
   * - data nets between 120 and 150 ps at SS
     - 2 of 47,038 (worst 121.9 ps)
     - 59 of 33,250
   * - data nets over 150 ps at SS
     - 0
     - 2,233 (worst 330.7 ps)
   * - trial, A0 pass
     - 47 hold buffers
     - 3,213 buffers
   * - trial, B0 pass
     - 45 added (4 for slew, 41 for hold), 0.10%
     - 69 added, 5 resized, 0.24%
   * - after the trial
     - worst hold slack 5.0 ps, worst slew 116.9 ps
     - worst slew 119.9 ps

The caller's session lines for the trial:

::

   [INFO RSZ-0046] Found 36 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 47 hold buffers.
   b0_exposure trial flow A0 pass: 47 added, 0 resized
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
   [INFO RSZ-0046] Found 47 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 41 hold buffers.
   b0_exposure trial flow B0 pass: 45 added, 0 resized, 0.10% of 45688 instances, budget 1827 at 4%

The placed top already misses the A0 limit on 2,233 nets. Nearly all of them end at caller inputs
(``sti_data`` 512, ``pls_data`` 404, ``reg_wdata`` 60, ``reg_addr`` 48), which are the nets that cross a lower
caller. The first trial pass then put 3,213 buffers on them without regard to the rows, which the flow's fences
would not allow. The top's B0 figure therefore means little until its A0 database meets 150 ps on those nets.
The three sessions took 2 min 20 s for the caller and 1 min 33 s for the top.

The check failed (make exit status 2) on a file that is no database:

::

   Error: b0_exposure.tcl, 22 b0_exposure: cannot open /work/main/build/b0/bad.odb: database file is not an OpenDB Database

and on a missing sign-off SPEF (``B0_SPEF=1`` with no sign-off run):

::

   Error: b0_exposure.tcl, 57 b0_exposure: cannot read /work/main/build/b0/no_signoff/mbc_caller/parasitics/SS.spef

Not yet run
-----------

No routed A0 database or ECO database exists yet, so neither B0 configuration has had a whole run. The
``frozen`` check, the change goal, the SPEF path of the exposure check and its global-route estimate on a routed
database are untested. The trial repair neither legalizes nor reroutes, and after a SPEF it repairs on placement
parasitics. Macro places and the power grid are not compared by ``frozen``, since its ``placement`` item would
also forbid the moves that legalization needs and its ``layers`` item would freeze the signal wires on the same
layers.

Exposure of the routed caller
-----------------------------

``make check-b0-exposure LEVEL=mbc_caller B0_SPEF=1`` on the routed caller, with sign-off's parasitics:

::

   b0_exposure hold FF func before: 1 endpoints fail, 20 pass by less than 5 ps, worst slack -0.6 ps
   b0_exposure hold FF func before by pin: SI 21
   b0_exposure slew SS func before: 2 of 51263 data nets between 120 and 150 ps, 0 over, worst 140.3 ps
   b0_exposure estimate func: 22 changes of 51252 instances, 0.04%, budget 2050 at 4%
   b0_exposure hold FF shift before: 0 endpoints fail, 1 pass by less than 5 ps, worst slack 4.5 ps

Every exposed hold endpoint is a scan input. The trial repair stopped on the routed database
(``RSZ-0074 Failed to build tree from global routes``), and before that its A0 pass on placement parasitics added
1,005 hold buffers that the extracted database does not need, so it now runs only on request (``B0_TRIAL=1``) and
on placed databases. The estimate of one buffer a hold endpoint and one change a slow net stands in for it.
