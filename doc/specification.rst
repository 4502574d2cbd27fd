Marowijne-BC specification
==========================

Marowijne-BC is the base caller of a real-time sequencing analysis chip. It turns pulse features from the pulse
detector into base calls with a gated recurrent unit (GRU). Eight identical caller instances (``mbc_caller``,
``u_caller0`` to ``u_caller7``) do the arithmetic, and a shared top (``mbc_top``) takes chunks from the read-staging
block, hands each chunk to an instance with room, and merges the returned states and call records back onto the staging
block's links. The design is built in ASAP7 at 1.06 GHz, as two hardened levels: the caller partition and the top.

.. toctree::

   interface
   arithmetic
   caller
   protocol
   design_review
   integration

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level
     - ``mbc_top``
   * - hardened partition, eight copies
     - ``mbc_caller``, instances ``u_caller0`` to ``u_caller7``
   * - clocks
     - ``clk`` (core, 943 ps), ``cfg_clk`` (configuration, 10 ns, asynchronous to ``clk``)
   * - resets
     - ``rst_n`` (core domain), ``cfg_rst_n`` (configuration domain), both active low
   * - modes
     - ``func``, ``shift``
   * - revisions
     - A0 (base targets), B0 (timing ECO on the routed A0 databases)
   * - sizing parameter
     - ``LANES`` of ``mbc_caller``, 16

Throughput
----------

A caller takes 976 cycles a pulse at 16 lanes (doc/arithmetic.rst gives the schedule), so eight busy callers call
8 x 1.0604 GHz / 976 = 8.69 million pulses a second, or 8,692 a millisecond. The goal of 8,550 a millisecond leaves 16
cycles a pulse for stalls. Chunk changes cost nothing, because the next chunk's state is loaded while the first group's
input columns run, and the last state is written back while the output group runs.

Clocks
------

``clk`` enters at the middle of the south edge and ``cfg_clk`` on the east edge. The configuration bridge is the only
crossing between them. In ``shift`` both clocks run at 100 MHz.

Each caller builds its own tree. Its macro clock pins are hung on the tree ahead of the registers that drive them, so
that the skew gives the 50 ps of macro input hold (55 ps with the 10% derate of the typical-only macro views) instead of
delay buffers. The macro read paths gain the same time, which suits the 240 ps macro clock-to-output.

The SRAM clock pins are taken off ``clk`` before the tree is built. Each SRAM then gets a BUFx4 beside its clock pins,
fed from a tree net that no clock gate drives, so that the pins are clocked 80 ps before the mean register arrival at
SS. The skew is kept below the SRAM clock-to-output at FF less the register hold, so that the paths out of the SRAMs
keep their hold margin. Both SRAM figures come from the typical-only view with its 10% derate, so these margins are
estimates.

The top's tree clocks its band registers at the callers' mean register arrival at each corner, taken from the callers'
timing views, because the top times each caller through a view that includes the caller's own insertion delay. The
port registers stay on the same balanced tree, since port budgets count from the mean register arrival.

The callers' clock pins are taken off ``clk`` before the top's tree is built, so the tree serves only the top's own
registers and clock gates, which all stand in the south band. The band is cut into eight sections of equal width
about the clock port (96.2 um), and every register and clock gate hangs on the tap buffer (BUFx16f) at the centre of
its section, on a horizontal line through the band's mean sink height. The taps are fed by a trunk of equal wire
lengths, a binary tree of BUFx16f from a root at the port: two branches of 192 um, four of 96 um and eight of 48 um,
with a repeater at most 100 um apart, so that every tap is reached through the same four repeaters and the same wire.
The builder then builds a local tree under each tap and under each clock gate, and each tap is padded in front until
its registers' mean arrival at SS meets the latest tap's. Eight sections keep a local tree within about 100 um of
its tap, the length at which the routed leaves of the builder's own tree still agreed with their estimate, and four
repeaters keep the non-common part of a path between two taps short, since the 5% derates count it on both sides.
The builder's own distribution ran as a chain of buffers along the band, and its far end arrived up to 110 ps later
on global routes than estimated (runs/top_clock_distribution.rst). With the trunk, the routed arrivals stay within
a standard deviation of 12.4 ps of the estimate on the seventh pass, but all of them come 81.4 ps early, which is the
trunk's share (runs/top_seventh_pass.rst). The tree stage estimates clock wires at 0.040 kohm/um and
0.25 fF/um, the values that fitted the routed tree, since the global router leaves about a quarter of the wires above
the leaves on M2 and M3 although its clock layers start at M4. The trunk's segments route on the upper layers and come
out 65 to 93 ps faster than that estimate, by different amounts for different taps, so the global-route stage
measures each tap's registers again on global-route parasitics and pads a tap that is short of the latest by more than
12 ps with BUFx12 buffers in front of it, then gives each tap still short by more than 6 ps the buffer size (BUFx16f
to BUFx6f) that brings it nearest. On the seventh pass this took the taps' spread from 38.8 to 10.3 ps, and port skew
came out at 27.7 ps at SS (runs/top_seventh_pass.rst).

The builder's registers behind no clock gate come out well before the gated ones, so each such leaf buffer whose
registers arrive more than 15 ps before the registers' 75% point gets BUFx4 pads in front of it, and each clock gate
whose registers arrive early moves to a later tree net within 60 um.

Each caller gets a trunk of its own from a BUFx16f at the clock port: BUFx16f buffers at most 120 um apart along the
middle of the band, one under the caller's clock pin and, for the upper row, one more in the channel just below its
pin, which the trunk reaches over the lower caller on M7. The trunks are padded at their ends, in front of their last
buffer, toward the latest pin at SS, since a pad there loads only its own trunk. Pads in front of the registers' root
then put the registers' mean arrival at or just after the callers' pins plus the callers' mean register arrival,
since the trunks can be delayed further but hardly made faster. The caller's abstract stage writes that mean beside
each timing view, because the view carries only the longest clock path (``max_clock_tree_path``), which stood 64 ps
above the mean. Last, each trunk is padded where it is still early, and its last buffer takes the size (BUFx2 to
BUFx16f) that brings its pin nearest one mean register arrival of the caller before the top's registers. The clock
tree stage fails if either spread is over twice the 6 ps tolerance, and the global-route stage pads the callers'
trunks and the registers' root again on global-route parasitics. The builder's own balancing against the views'
insertion delay was tried first and put it behind the top's clock gates, whose enables then missed by up to 229 ps
(runs/top_clock_tree.rst).

Resets
------

The top synchronizes ``rst_n`` and sends each caller a registered synchronous reset. Each unit of the band (the
south links, the dispatch, the pulse router and its west stage, both merges, the configuration core, the register
fabric and each port) gets a register of its own as well, so every unit and every caller leaves reset in the same
cycle, and no reset net spans the band. Every flip-flop that needs a reset uses it synchronously, because no ASAP7 scan flip-flop has an
asynchronous reset. ``cfg_rst_n`` resets only the
configuration half of the bridge. Minimum lengths and the effect of each reset alone are in doc/interface.rst.

Test
----

Every flip-flop but the synchronizer stages is a scan flip-flop. Each caller has four chains, declared as ports in its
RTL and stitched by location after placement. The top adds three chains in ``clk`` and one in ``cfg_clk``, and brings
all 36 chains to ``scan_`` pins on the east edge. Clock gates are ``ICGx1_ASAP7_75t_R`` with their test enable on
``scan_en``.

Timing budgets
--------------

The period is 943 ps. Setup uncertainty is 28 ps, the on-chip variation derate 5% on cells and nets, and the
typical-only macro views take 10%. A register-to-register stage keeps about 780 ps for logic and wire at the slow
corner once clock-to-output, setup and derate are taken off. The macro clock-to-output of 218 ps in the typical-only
view becomes 240 ps with its derate, an estimate, so
every macro output goes straight into a register near its pins.

.. list-table::
   :header-rows: 1

   * - path
     - structure
   * - weight macro to lanes
     - macro, register at the pin channel, aligner, lane weight register
   * - state to lanes
     - state register, pipelined 64-to-1 byte select, register, broadcast to the lanes
   * - lane
     - operand registers, 8 x 8 multiply, product register, 24-bit accumulate in one cycle
   * - activation
     - bias add, requantize, piecewise-linear function, the r and z products split into sum and carry rows, the
       update, nine stages
   * - top to caller
     - caller port register in the band below the caller, long net on M7 with repeaters, caller input register
   * - caller to top
     - caller output register, long net on M7 with repeaters, caller port register
   * - along the band
     - caller port register, the chain of ports' OR gates or a wire to the middle of the band, merge or register
       fabric logic, register

Caller ports are registered on both sides. Each caller input has 520 ps of input delay, the top's share of the link,
and each output has 520 ps of output delay. The top's port budgets are the specification's: 380 ps input delay on
``pls_``, 420 ps on ``sti_``, 420 ps output delay on ``sto_`` and 470 ps on ``call_``, and 4 ns each way on ``cfg_``.
Ready outputs of the input links take the 470 ps output delay and ready inputs of the output links the 420 ps input
delay. Scan ports in ``shift`` take 3 ns each way.

Caller ports
------------

Each caller is reached through a register stage of its own in the top, ``u_port0`` to ``u_port7``
(``mbc_caller_port``), which is placed in the band directly below the caller's column. The dispatch, the pulse router,
both merges and the register fabric stay in the middle of the band and see only the ports. Every long net, up a column
to a caller or along the band to the middle, therefore runs from a register to a register with a whole cycle.
Returned words reach their merges on chains through the ports. Each port masks its ``sto_`` word with the state
merge's grant, its ``call_`` record with the call merge's ready and its ``reg_`` response with its acknowledge, and
ORs the result into the chain. One or two words of each kind then run along the band in place of eight, which the
first global route of the ports called for. The ports keep their own copies of the merges' grant and ready
registers, so that every chain starts at a register beside it. A port sets its copy of the state merge's grant when
the merge starts its transfer and clears it on its own last beat, which is when the merge clears the grant. The
merge's round robin stands near the middle of the band and ports 0, 4, 3 and 7 at the band's ends, so the start
leaves the merge from a register (``start_pick``). A port's copy is then set two cycles after the merge's decision,
and the merge raises its first ready to that port only then. This costs one cycle for each state transfer, for every
port alike. The output stage of each merge stands near its pins, since it loads on the ready input within that
input's budget. The ``sto_`` chains end at the second column, below the ``sto_`` pins (ports 0, 4 from the west and 3, 7, 2, 6, 1, 5
from the east). The east chain crosses three columns, so it has a register of its own between ports 6 and 1,
which is placed between the third and second columns. The state merge holds the chain's word for a cycle before its
output stage, so a beat of ports 0, 4, 1 and 5 reaches the output stage a cycle after it is taken and a beat of ports
3, 7, 2 and 6 two cycles after. The merge takes a beat only when no earlier one is still on its way, so at most every
third cycle from the near ports and every fourth from the far ones. The ``call_`` pins are at the west end of the south edge, so the call merge registers the west
chain (ports 1, 5, 0, 4) at its output stage and the east chain (3, 7, 2, 6) in the middle of the band, and moves
a record to its output stage a cycle after it is taken. It therefore takes a record at most every third cycle,
far above the rate at which the callers return them. The ``reg_`` chains meet in the middle (0, 4, 1, 5 and 3, 7,
2, 6).
The register fabric's request register is shared by every port, since a port loads it only in the cycle of its own
``reg_req``. Every
output of a port toward its caller is a register output, and every input from the caller reaches a port register
through a few gates at most.

.. list-table::
   :header-rows: 1

   * - signals
     - stage in the port
   * - ``sti_``, ``pls_``
     - two entries (head and spare) toward the caller at full throughput, with a registered ready toward the dispatch
       and the pulse router, or the pulse router's west stage for ports 0 and 4
   * - ``sto_``, ``call_``
     - two entries from the caller at full throughput, with a registered ready toward the caller. The ``call_`` stage
       holds 57 bits, leaving out the zero bits (31, 27, 23:22) and the instance field that the merge fills in.
   * - ``crd_pulse``, ``crd_well``
     - one register, and one more in the dispatch ahead of the credit counters
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - one register toward the caller
   * - ``reg_ack``, ``reg_rdata``, ``reg_err``, ``reg_idle``
     - one register from the caller

The merges' output stages toward the staging block load on ``sto_ready`` and ``call_ready`` in the same cycle, so
they have no clock gates. A gate's enable would have to settle ahead of the gate's clock, which comes a subtree's
delay (155 ps at SS) before its registers, and the ready inputs' 420 ps budget left too little for that.

A beat takes one cycle through a port when the far side is ready. The dispatch and the pulse router send a beat toward
the ports only into an empty output register, so at most every second cycle. The ports' ready then loads only that
register's valid bits, and the clock gates of the south links and of the output register are enabled from registers
beside them. Both rates are far above what the callers use.

The pulse router stands by the ``pls_`` pins, east of the middle of the band, so ports 0 and 4 at the west end lie
more than half the band's width from its output register, which is more wire than one cycle covers. Pulses for those
two ports pass a west stage (``u_pls_west``, ``mbc_link_stage``) in the band between, which holds one beat: 129 data
bits and a valid bit for each of the two ports. It takes a beat from the router only while it is empty and gives
that as the router's ready for both ports, so the link keeps its rate of a beat every second cycle and the stage's
clock gate is enabled from its own valid bits. Its data bank loads in every empty cycle. Ports 1 and 5 lie about two
thirds as far from the router and ports 3 and 7 beside it, so they have no such stage. Pulses to callers 0 and 4
therefore take one cycle more than to the others (doc/interface.rst gives the latencies).

The dispatch registers the credit returns from the ports once more before its counters. It judges which callers have
room for the header at the head in the cycle before the decision, from its counters and the header's length, and
registers the result, so the decision and the counter update read only registers of the dispatch. A header can
therefore be dispatched from the second cycle after it reaches the head of ``sti_``. A returned credit can be used by a
decision from the fourth cycle after the caller raises ``crd_pulse`` or ``crd_well``: the port, the dispatch and the
counters each take a cycle, and the room is judged one cycle ahead. The register fabric has four stages in each direction, within the depth of
eight that the minimum reset length allows. Toward a caller they are the bridge's issue register, the fabric's request
register, the port and the caller's capture register. Back from it they are the caller's acknowledge, the port, the
fabric's response register and the bridge's acknowledge.

A call record held in a port counts as a record of its caller still in the top. The state merge reads that count a
cycle late, from a register, since it comes from the call merge at the far end of the band. The order rule allows it,
because a state's first beat reaches the merge's candidates at least two cycles after the caller's last record shows
in its port. The head of the port's ``call_``
stage is valid whenever the stage holds a record, so the state merge starts a caller's state only while that head is
empty and no record taken from the caller is left in the merge's output. A record is counted from the cycle after it
moves on the caller's ``call_`` link, which is as early as the caller's order rule needs.

The ``sto_`` stage must stay shorter than a state transfer. It holds at most two of the five beats, so the caller's
last beat, and the well credit that follows it, leave the caller only after the state merge has taken the header.
Every record of the caller has then left ``call_``, which is what ``IDLE`` promises.

Floorplan
---------

The top is a 2:1 rectangle of 826.7 x 413.4 um. The eight callers stand in two rows of four, all in R0, with
channels of 11.8 um between them, so four callers of 186.1 um and three channels take 779.7 um of the width. Each
caller stands on a multiple of 0.432 um, the least common multiple of the M5 pitch and the site width, so that its M5
pins lie on the top's tracks. A south band of 45.1 um holds the port registers, the caller ports below their columns,
dispatch, both merges and the clock entry, with the configuration bridge at its east end. The band's height sets the
die: 5 um edges, the band, two callers of 173.1 um and a channel of about 12 um between the rows give 413.4 um once
each is rounded to the 0.27 um row height. The width that the 2:1 outline then leaves goes to margins of 23.5 um beside the
callers. A band of 27 um
overflowed by 420,961 at global route, because over the callers the top has only M7, which runs north-south, so
every east-west bus uses the band or the channel between the rows (runs/top_first_route.rst). The caller ports stand
in the top 14 um of the band, each column's two below it, and the rest of the top's cells fill the band below and
between them. Repeaters and clock buffers go to the channels. The staging block abuts the whole south edge, so
``pls_``, ``sti_``, ``sto_`` and ``call_`` pins lie there in the staging block's order (doc/integration.rst). ``cfg_``
and ``scan_`` pins are on the east edge.

Each caller's core is 183.9 x 170.9 um, within an outline of 186.1 x 173.1 um, so that its cells and macros fill
54% of the core. The caller synthesizes to 41,268 cells at 16 lanes (runs/signoff.csv), about 5,350 um2 of standard
cells before scan and repair, well above the 27,000 cells first estimated, because the flow maps without ABC to meet
the clock (runs/trial_synthesis.rst). Its macros take 9,292 um2:
four ``fakeram_256x128`` of 16.72 x 84 um, two ``fakeram7_64x256`` of 33.25 x 46.8 um and two ``fakeregfile_128x64``
of 8.36 x 33.6 um. All caller pins are on the south edge on M5. The lower row connects from the band. Each net
between the band and an upper caller crosses the lower caller straight up on M7, which no caller uses, between two
BUFx6f at the pin's x: one at the top of the band and one in the channel between the rows, below the pin. The run
between them is kept from repair, and the drivers are sized for 120 ps at the far end. Repeaters that repair put
midway had been moved into the narrow channels between the columns, and the runs to them detoured there on M2 and
M3 (runs/top_caller_nets.rst). M7 is given to the global router at its full capacity, since over a caller it is the
only layer.

Every macro pin lies on M4 along the macro's west edge, so macros are placed in R0 or MY only. The four weight macros
stand along the caller's north edge as two face-to-face pairs with a pin channel of about 8 um in each pair. The lanes
and the aligner sit below those channels. The state buffer macros stack on the east edge with their pins facing west,
toward the state register and the activation unit in the middle. The pulse FIFO macros sit at the south-east, next to
the ``pls_`` pins. Ingress and egress line the south edge.

Power and routing
-----------------

Callers route on M1 to M6. Their grid has M1 and M2 rails with M5 and M6 straps, and their supply pins are on M6. The
top routes signals on M1 to M7 and adds M7 and M8 straps over the whole die. The IR check feeds the top at points that
stand for the chip's bumps on a pitch of about 40 um. The 3% drop allowed on each rail is shared as 1% in each caller
and 2% in the top, because the two drops add.

Macro power is taken as 2.0 mW for each ``fakeram_256x128``, 1.5 mW for each ``fakeram7_64x256`` and 1.0 mW for each
``fakeregfile_128x64``, 13 mW a caller. These are estimates. The shipped macro Liberty views carry 1.345 pJ a clock edge,
about 2.85 mW a clock pin at 1.06 GHz, which sign-off would add to these figures, so the flow writes run-time copies of
the three views without power tables and the sign-off configurations name them. The caller's power, and with it both IR
checks, comes from the testbench's sustained workload with every lane busy.
