Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the level boundary and the corners, the clock and power plans, and the design's own
hazards. The R findings were fixed in the plan before design work, and C1 to C15 come from the same kind of review of
later changes. C16 to C32 are the failing cases that the closure runs found, taken from their run records. They
changed the design or stay open, and they were not put through such a review. Faults of the flow that a run found
and the flow then fixed (tie cells, GDS path ends, router patches, tool errors) stay in the run records.

The last column names the test or run that covers each finding and says how it ended. Where no such run exists yet,
or where it fails, the column says so. The top's figures are those of its seventh pass (``runs/top_seventh_pass.rst``)
unless another record is named. The top reads each caller through the caller's timing views, and the SRAMs have only
a typical Liberty view, so timing figures on paths into or out of a caller, or through an SRAM, are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The B0 configuration included the A0 limits, so its 120 ps transition limit and 10 ps hold uncertainty could
       not bind (an included value cannot be tightened, and the first matching clock entry wins). B0 would have been
       judged at A0's limits.
     - high
     - The locked limits are split into a ``_base`` file for both revisions and an A0 file. The B0 configurations
       include only ``_base`` and add the B0 targets.
     - early runs of both B0 configurations on the A0 constraints, which fail ``sdc`` as they must
       (``runs/b0_configuration.rst``), and the caller's B0 sign-off, which passes 29 checks
       (``runs/caller_b0_eco.rst``). The top's B0 sign-off has not run, since the top has no B0 database.
   * - R2
     - ``rst_n`` is released while the host still holds ``cfg_req`` for an access already answered with ``cfg_err``
       during reset. The core half performs it and sends a stray acknowledge, which ends the host's next access with
       stale data.
     - high
     - After reset the core half accepts a request only once it has seen it low. The interface gives the outcome of an
       access in flight at reset and a minimum reset length covering two ``cfg_clk`` cycles and the fabric's depth.
     - bench run ``test=reset_handshake``, which passes in sign-off's ``bench`` at both levels
   * - R3
     - ``cfg_`` inputs fed straight into core-domain synchronizers miss the 0.9 ns crossing bound by about 3 ns against
       their 4 ns input delay, and a write goes through while only ``cfg_rst_n`` is asserted.
     - high
     - Every ``cfg_`` input and output is a ``cfg_clk`` flip-flop cleared by ``cfg_rst_n``. Only those flip-flops cross
       to ``clk``.
     - sign-off ``crossings`` and ``constrained`` at the top, which pass, and the ``cfg_rst_n`` sweep in phase
       ``reload`` of bench run ``test=workload``, which passes. Sign-off ``slack`` at the top is open, with its
       misses on other paths (-46.4 ps at SS in ``func``, met in ``shift``).
   * - R4
     - A0 closed at its own margins leaves B0 over its 4% budget: about 4,000 hold buffers on macro inputs per caller,
       half of the repaired endpoints under 5 ps, and about 2,000 nets over a lower caller at 110 to 140 ps.
     - high
     - Macro clock pins lead their driving registers by planned skew. Drivers of crossing nets are sized for 120 ps at
       the far end. A0 hold repair keeps a margin. The first full pass reports the B0 exposure and counts a trial ECO.
     - ``make check-hold-buffers``: caller 3.3% in A0 and 3.41% in B0 (``runs/caller_b0_eco.rst``), top 4.22% on
       the seventh pass's repaired database (given in ``README.md``, not in the pass's record). ``make
       check-b0-exposure B0_SPEF=1``: caller 22 changes (0.04%, ``runs/b0_configuration.rst``), top 2.63% in
       ``func`` on the fifth pass (``runs/top_fifth_pass.rst``), not run since. The caller's B0 ``frozen`` and goal
       figures pass at 0.16% (82 added, 1 resized). The top has none, since its B0 ECO stopped (C28).
   * - R5
     - The top balanced its band registers against the callers' clock pins, but caller flip-flops clock later by their
       own insertion delay. At FF, hold from a band register into a caller misses by about 45 ps on about 2,500 inputs.
     - high
     - The top's tree clocks the band registers at the callers' mean register arrival at each corner, taken from the
       callers' timing views.
     - ``make check-flat-timing`` at SS and FF, which fails: hold -10.1 ps at SS and -4.4 ps at FF, with the callers'
       registers 25.8 ps after the band's at SS and 23.8 ps at FF. Sign-off on the callers' views meets hold (+3.2 ps
       at FF, an estimate). ``make check-hold-buffers`` at the top gives 4.22% (see R4).
   * - R6
     - The stages gave a turn of 14 cycles at 16 lanes, over the 12 allowed.
     - medium
     - The output group reads the next-state register in column order, so it needs only bytes finished in earlier
       groups and starts in the next cycle. The turn is one cycle.
     - the sequencer's assertions ``turn_one_cycle`` and ``pulse_period`` in every bench run, and the schedule check
       of bench run ``test=workload``, which measures 976.00 cycles a pulse on every caller and
       ``FIGURE pulses_per_ms`` 8,692 (``runs/signoff.csv``)
   * - R7
     - With no gap between groups, the next group's first product overwrites the accumulators one cycle after the last
       accumulate, and an activation unit taking one row a cycle loses most of a group.
     - medium
     - Each lane has a 48-bit result register loaded at the group's end, which the activation unit drains.
     - the bit-exact comparison with the reference model in every bench run, which passes at both levels
   * - R8
     - The host stops every caller and writes weights while traffic runs. The top keeps dispatching to callers with
       room, so none goes idle and every weight write fails.
     - medium
     - Callers leave reset stopped. A stopped caller gets no new chunks, drains and reports idle, so one caller can be
       reloaded while the others carry traffic.
     - phase ``reload`` of bench run ``test=workload``, which passes
   * - R9
     - A caller with a fast bench of its own takes its power from that bench, and a short bench with idle lanes
       understates both IR checks.
     - medium
     - The caller is tested where it stands by the top's workload.
     - sign-off ``power`` at both levels on the workload window from 57,548 to 63,029 ns (``runs/signoff.csv``),
       which passes with every pin annotated: 31.37 mW for the caller and 259.4 mW for the top, each caller counted
       at its own figure. Both rest on the specification's SRAM figures and are estimates.
   * - R10
     - Sign-off adds the specified macro power to the macro views' own 1.345 pJ a clock edge, so a caller would count
       about 42 mW of macro power instead of 13 mW.
     - medium
     - The flow writes run-time copies of the three views without power tables, and the sign-off configuration names
       them.
     - ``power/instances.tsv`` of the caller's A0 sign-off run, in which every SRAM has zero internal power and only
       the switching of its pins (at most 0.017 mW). The 2.0, 1.5 and 1.0 mW are not listed there. The run's macro
       power of 13.05 mW is the specification's 13.0 mW and that switching.
   * - R11
     - ``cells`` is locked at twice the estimates, and the size check allows 1.5 times that, so an 81,000-cell caller
       would pass.
     - medium
     - No change. ``cells`` is a ceiling against runaway synthesis. The estimate is held by choosing ``LANES`` at trial
       synthesis, by the reported count and by the utilization check.
     - the counts of ``runs/trial_synthesis.rst`` and the run table, and ``make caller-check-final``, which reads
       54.6% of the core (given in ``README.md``, not in a run record)
   * - C1
     - An output register clocked at the callers' mean register arrival leaves too little of the 445 ps for the
       ``call_`` output budget, and inputs need hold padding to match the insertion delay.
     - none
     - No change. Port budgets count from the mean clock arrival at the top's registers (``at_mean_arrival``), the
       chip's convention for a balanced clock, so insertion delay is not part of the budget. The port registers stay
       on the balanced tree, since sign-off holds registers on port paths to within 30 ps of the mean.
     - sign-off ``clocks`` at the top, whose port skew passes at 27.7 ps at SS, 22.6 ps at TT and 19.9 ps at FF
       against 47 ps. The check is open on clock slew (C27).
   * - C2
     - A register read of a weight word, or a ``SHIFT`` write, reaches a running caller while its lanes read weights
       every cycle. One side gets the wrong word, or a pulse is requantized with two shifts.
     - high
     - Weight reads and writes, ``WADDR`` accesses and ``SHIFT`` writes are refused with ``cfg_err`` unless the target
       caller is stopped and idle.
     - phase ``workload`` of bench run ``test=workload``, which writes ``WADDR``, ``WDATA3`` and ``SHIFT`` and
       reads ``WADDR`` and ``WDATA1`` of a running caller, expects each to be refused and then checks ``SHIFT``
       unchanged; it passes
   * - C3
     - A broadcast weight write with one caller still busy is applied by the idle callers and refused by the busy one,
       so the instances end up with different weights.
     - high
     - Each caller sends its idle status to the top, and the top refuses a guarded broadcast write, reaching no caller,
       unless all eight are stopped and idle.
     - phase ``workload`` of bench run ``test=workload``, which tries a broadcast of ``WADDR``, ``WDATA0`` to
       ``WDATA3`` and ``SHIFT`` while caller 7 runs and checks every caller unchanged; it passes
   * - C4
     - A sender may run any number of state transfers ahead of their pulses. With only the stalls the interface
       stated, the dispatch model overflowed the chunk-order queue at the fifth header.
     - high
     - The dispatch holds a header while five dispatched chunks wait for their last pulse (four queued and one
       whose route is open).
     - ``make model`` (``dispatch.m`` found the overflow and passes with the stall, ``doc/protocol.rst``) and
       test ``proto_order_queue_full`` in phase ``protocol`` of bench run ``test=workload``, which passes
   * - C5
     - ``sto_last`` sat in the clock-gated data bank of the top's output register, so it stayed unknown after reset
       while ``sto_valid`` was low.
     - low
     - Control bits of an output register are reset flip-flops outside the gated bank.
     - ``make check-four-state``, which passes
   * - C6
     - One register-fabric request register drove all eight callers, and the far upper caller missed setup by 60 ps
       on ``reg_wdata`` at placement.
     - medium
     - Each caller had its own request register, loaded only when the request is for it. Since each caller is now
       reached through a port in the band that registers the request again, one fabric register serves every port
       (along the band to a port register, within one cycle), which also takes 315 registers and 135 wires out of
       the middle of the band. Placement met setup with it (+0.1 ps, ``runs/top_third_pass.rst``).
     - the top's placement runs (``runs/top_first_placement.rst``, ``runs/top_third_pass.rst``)
   * - C7
     - The caller ports and clock trunks of the top's second floorplan were reviewed in the same way. After trunk
       padding the callers' clock pins arrive from 363.6 ps (``u_caller6``) to 383.2 ps (``u_caller2``) at SS, a
       19.6 ps spread against the 6 ps tolerance, since each pad loads the shared trunk root and moves the pins padded
       before it. The pins are not measured again after the buffer ahead of the registers' roots. The registers are
       aligned to the view's ``max_clock_tree_path`` (363.6 ps) rather than the callers' mean register arrival
       (349.4 ps), so ``u_caller6``'s port registers stand about 23 ps after that caller's registers, which costs hold
       on every path from the caller into its port.
     - medium
     - Fixed. Repeating the padding against the latest pin for three rounds was tried first and ended at 19.7 ps,
       since every round moved the latest pin again. The pads now go in front of each trunk's last buffer, where they
       load only their own trunk, the registers' root is padded to stand late, and each trunk's last buffer is sized
       to the wanted time. The registers are aligned to the callers' mean register arrival, which the caller's
       abstract stage writes for each corner (293.9 ps at SS). The clock tree stage failed when either spread was over
       6 ps, and now fails over 12 ps, since the global-route stage aligns the pins again. The third pass's tree put the pins within 5.2 ps at 366.2 ps, and the registers 1.7 ps early against
       the callers' registers, at SS with placement parasitics (``runs/top_third_pass.rst``). On the seventh pass's
       repaired top, flat timing puts the callers' registers 25.8 ps after the band's at SS and 23.8 ps at FF.
     - the top's clock tree log, one line for each caller after the last step; ``make check-flat-timing`` at SS and
       FF, which fails on hold (see R5)
   * - C8
     - The balanced trunk of the top's tree and the buffered nets to the upper callers were reviewed in the same way
       (``runs/top_clock_distribution.rst``). The callers' pins and the band registers are balanced at SS only. A near
       caller's trunk is padded with cells and a far one is mostly wire, so at FF, where cell delays shrink to about
       0.55 of SS and wires do not, an inner lower caller clocks about 46 ps before the band registers, and its short
       outputs into the band need that much more hold delay.
     - high
     - Open. The alignment should be checked at FF as well as SS in the tree and global-route stages.
     - sign-off hold at FF, met at +3.2 ps after the repair stage (an estimate), and ``make check-flat-timing`` at
       FF, which fails at -4.4 ps. The alignment at FF is not in the flow yet.
   * - C9
     - The registers at the south pins stand at the callers' pins plus the callers' mean register arrival, about
       900 ps at SS, and the port budgets count from the mean register arrival. The read-staging block then has to
       be clocked with the same latency at every corner, and the integration notes do not say so.
     - high
     - Open. The integration notes are to state the clock latency of the south-edge registers at SS, TT and FF as a
       requirement on the staging block.
     - partly fixed. The integration notes give the top's mean register arrival at SS and FF from
       ``make check-flat-timing`` (894.3 and 560.0 ps). TT is not measured. Sign-off's port-register skew check
       covers the spread, not the latency.
   * - C10
     - The two centre sections of the trunk share only its root, so registers a micrometre apart across the clock
       port have the whole trunk as non-common path: about 33 ps of derate at SS and 25 ps at FF, where sections 0 and
       1 lose only about 10 ps. The dispatch and the pulse router sit there.
     - medium
     - Open. Hold across the centre is repaired by the tree stage and the ECO stage; a shared branch for the centre
       sections or a region for each band unit would remove it.
     - sign-off hold at FF, met on the repaired top (+3.2 ps). It has not been grouped by section.
   * - C11
     - The routed arrivals stay within 11.6 ps (standard deviation) of the tree stage's estimate, which predicts a
       range of about 33 ps among the eight callers' pins after detailed route, where no stage measures them.
     - medium
     - Open. The spread of the callers' pins is measured on global routes only.
     - ``make check-flat-timing`` on the final database, which reports the offset of the callers' registers
       against the band's (25.8 ps at SS, 23.8 ps at FF), not the pins' range
   * - C12
     - The upper callers' clock trunks run about 180 um on M7 over the lower callers, past the 120 um spacing, and are
       estimated at the wire values fitted to the tree on M2 to M4. On global routes the callers' pins arrived
       about 125 ps earlier than estimated, and the global-route stage put 44 to 58 pads on their trunks.
     - medium
     - Open. The M7 runs want an estimate of their own.
     - the global-route stage's clock alignment lines: 85.0 ps before and -5.9 ps after 44 pads on the seventh pass.
       No estimate of its own has been written.
   * - C13
     - The 2,180 M7 runs to the upper callers are kept from repair and sized for 120 ps on estimates, so a run that
       lands between 120 and 150 ps passes A0 and falls to B0, where the top may change at most 4% of its instances.
     - medium
     - Open. On global routes 1,938 runs meet 120 ps and 242 do not (``runs/top_caller_nets.rst``), and after
       detailed routing the far ends of some reach 638.5 ps at SS (``runs/top_sixth_pass.rst``).
     - sign-off ``electrical`` on A0, which is open (C26), and ``make check-b0-exposure``, not run on the top since
       the fifth pass
   * - C14
     - M7 is given to the global router at its full capacity, while the top's supply straps also use M7 over the
       callers, so the router may promise tracks that detailed routing then lacks.
     - medium
     - None needed. The router reads the straps as obstructions, so only its reserve for detailed routing is gone,
       and the second layout of the sixth pass routed with no violation.
     - detailed route violations of the top: none on the sixth pass's second layout (``runs/top_sixth_pass.rst``) and
       on the seventh pass's routed database. After the repair stage's reroute rounds one short is left, a run's
       M6 wire against ``u_caller3``'s obstruction. It is not among sign-off's DRC markers, whose sampled windows
       were not checked for that point, and sign-off's router count reads 0.
   * - C15
     - Hold repaired to A0's 5 ps uncertainty leaves every path within 5 ps of it for B0, which has 10 ps and a 4%
       limit on changed instances.
     - high
     - Partly. The ECO stage repairs hold at FF to 4 ps above the level's uncertainty; repairing A0 against 10 ps
       would leave B0 only the transition limit.
     - the caller's B0 ECO: A0 missed hold at 10 ps by 3.6 ps on four scan inputs, and 76 hold buffers and 6 slew
       buffers closed it (``runs/caller_b0_eco.rst``). ``make check-b0-exposure B0_SPEF=1`` has not run on the
       repaired top.
   * - C16
     - Every caller pin stood 30 nm off the top's M5 tracks, since the callers were placed at x = 5.022 um and the
       tracks lie on a 0.048 um pitch from 0.012 um. Detailed routing stopped in pin access on every caller
       (DRT-0073, ``runs/top_second_pass.rst``).
     - high
     - The callers stand on multiples of 0.432 um, the least common multiple of the M5 pitch and the site width.
     - pin access, which completes for every pin, and sign-off ``routing`` at the top, which passes
   * - C17
     - The merges and the register fabric drew the returned words of all eight ports to the middle of the band, and
       global route overflowed there (353,511 with no overflow pass, ``runs/top_second_pass.rst``).
     - high
     - Each port masks its word and ORs it into a chain toward the merge, and one fabric request register serves
       every port (``runs/top_third_pass.rst``).
     - global route of the top, with no overflow on the layouts of the fourth to seventh passes
   * - C18
     - The merges' output stages were clock gated, and the gates are clocked 155 ps before their registers, so the
       ``call_ready`` and ``sto_ready`` inputs had to settle that much earlier than their 420 ps budget allows
       (``runs/top_second_pass.rst``).
     - medium
     - The output stages have no clock gates.
     - sign-off ``slack`` at SS, which is open. Four of its 25 missing endpoints are loaded from ``sto_ready`` into the
       state merge's output stage, by at most 6.3 ps.
   * - C19
     - The global router gives no M7 capacity over a block that is obstructed on M6, so the nets to the upper
       callers could not cross the lower row on M7 and overflowed on M3 and M5 (``runs/top_third_pass.rst``).
     - high
     - The top's global route takes M8 into its range at no capacity, and detailed routing stays on M2 to M7.
     - global route of the top, with no overflow on the layouts of the fourth to seventh passes
   * - C20
     - The state merge loaded its output stage from the ports' valid along the band, a data path of 1,111 ps
       (``runs/top_fourth_pass.rst``), and the east state chain ran through six ports into the merge (-177.5 ps,
       ``runs/top_fifth_pass.rst``).
     - high
     - The merge holds each beat a cycle before its output stage, and the east chain has a register between ports
       6 and 1. A state now reaches ``sto_`` one or two cycles later (``doc/interface.rst``, Latency).
     - sign-off ``slack`` at the top, in which neither path is among the misses. The top's developer bench
       (``tests/top``) checks the latencies, and no result of it is recorded.
   * - C21
     - The reset synchronizer's output reached the band registers through about 980 ps of buffers, and synthesis
       merged the callers' eight reset registers into one (``runs/top_fifth_pass.rst``).
     - high
     - Each band unit and each caller has a reset register of its own, in an instance of its own. Every unit leaves
       reset in the same cycle, four cycles after ``rst_n``.
     - sign-off ``slack`` at the top, in which no reset path is among the misses, ``make check-four-state``, which
       passes, and bench run ``test=reset_handshake``
   * - C22
     - Single-cycle paths across the band missed setup on global routes: the ports' credit returns into the dispatch
       counters (-123.9 ps), a port's ready into the south links' clock-gate enables (-140.6 ps), the state merge's
       start to the far ports (-95.7 ps) and the pulse router to the west ports (-93.3 ps)
       (``runs/top_sixth_pass.rst``).
     - high
     - The dispatch registers the returns and judges the room a cycle ahead, the dispatch and the router send a beat
       only into an empty register, the state merge's start leaves from a register, and pulses for callers 0 and 4
       pass a one-beat stage. A credit now counts from the fourth cycle, and the latencies grow by a cycle.
     - ``make model`` (``dispatch.m``, within the limits that ``doc/protocol.rst`` gives), test
       ``proto_pulse_credits`` in sign-off's ``bench``, and sign-off ``slack`` at the top, in which none of these
       paths is among the misses
   * - C23
     - The builder's clock distribution ran as a chain of buffers along the band. On global routes the registers
       arrived 99.7 ps later than estimated on average, with a standard deviation of 29.3 ps that no uniform
       correction of the estimate removed (``runs/top_clock_distribution.rst``).
     - high
     - A balanced trunk feeds eight taps, each through the same four repeaters (``doc/specification.rst``, Clocks).
     - the distribution measurements of ``runs/top_clock_distribution.rst`` (standard deviation 11.6 ps) and sign-off
       port skew, which passes on the seventh pass
   * - C24
     - The tree stage estimates the trunk at the signal layers' resistance, while it routes on the upper layers. On
       the seventh pass's global routes the registers arrived 81.4 ps earlier than estimated, with a standard
       deviation of 12.4 ps, against goals of 10 and 5 ps, and the taps spread by 38.8 ps.
     - medium
     - Partly. The global-route stage aligns the taps again on global-route parasitics, which took the spread to
       10.3 ps. That step was not reviewed by concrete cases, and the estimate itself still misses its goals.
     - sign-off port skew, which passes (27.7 ps at SS). No run checks the estimate against the goals.
   * - C25
     - A clock gate sits at the head of its leaf tree, so its clock arrives about 220 ps before that of the register
       that launches its enable. An enable that crosses the band then misses setup, as at
       ``u_port3/u_sto/u_spare_gate`` (-108.4 ps before the repair stage, -27.0 ps after).
     - high
     - Met by the repair rounds on the routed top (sizing and threshold swaps), with the gate still at the head of
       its leaf tree.
     - sign-off ``slack`` after the fourth and sixth repair rounds (``runs/top_repair_rounds.rst``)
   * - C26
     - The runs over the lower callers reach 150 ps by their wire, not their driver: 749 of the 781 runs over
       142.5 ps stayed over with drivers up to BUFx24, and 191 runs near the side channels and the outer edges climb
       the lower row on M3 and M5. Closing those layers beside the lower callers left 208 runs over 150 ps.
     - high
     - Open. Three attempts missed (drivers sized at placement, drivers up to BUFx24 on extracted parasitics, M3 and
       M5 closed beside the lower callers). M7 allows no width between 0.032 and 0.16 um. A global-route comparison
       with the band between the caller rows and repeaters up the side channels left no net in a caller row over
       120 ps (``runs/top_floorplan_comparison.rst``), so the cause is the floorplan.
     - sign-off ``electrical``, which is open after the sixth repair round (946 pins over 150 ps at SS)
   * - C27
     - The builder left 18 leaves of over 50 um (384 registers), with up to 512 ps of clock slew and hold misses of
       up to 177 ps at FF (``runs/top_fourth_pass.rst``).
     - high
     - A leaf that spreads over more than 50 um is cut into groups, each behind a BUFx8 at its centre.
     - sign-off ``clocks`` at TT, which passes after the sixth repair round (54.9 ps). After the fourth, eight pins
       of one ``u_dispatch/u_fanout`` leaf beside the south pins, which detoured up to M7, read 65.0 ps; neither a
       reroute nor a buffer beside its two far sinks had helped, and a buffer at the centre of those eight in the
       fifth round did (``runs/top_repair_rounds.rst``).
   * - C28
     - A cell that the top's repair sizes up or adds cannot always be legalized in the full port fences or near its
       net. Legalization stopped with DPL-0017 on the sixth pass, buffers moved off their nets over the callers made
       the fifth pass's ECO worse than its input, and both runs of the top's B0 ECO stopped with DPL-0017.
     - high
     - Partly. The A0 repair keeps to threshold and pin swaps and gives resized registers their old master. B0 no
       longer sizes the drivers of the runs over the lower callers. Its second run stopped at
       ``u_port6/u_pls/head_data[122]``, a locked register: one of the 330 new cells of port2's fence found no site
       within the 20 by 10 um window, and the legalizer then placed the whole fence again and failed. With the A0
       rounds' 40 by 20 um window the same repair legalized (1,089 cells added, 15 resized).
     - ``make top-b0`` (``runs/top_repair_rounds.rst``)
   * - C29
     - The repair stage judges setup on estimates for the nets that it routes again. It reached +0.05 ps on them,
       and after 3,019 nets were routed again the extracted top read -46.4 ps.
     - medium
     - Met by further rounds on each round's extracted parasitics, the last two repairing setup by threshold swaps
       alone, which change no route. The estimate itself is not corrected.
     - sign-off ``slack`` after the fourth repair round, which passes (``runs/top_repair_rounds.rst``)
   * - C30
     - A caller's timing view keeps one delay for each clock-to-output arc, from the late analysis, and the top took
       0.95 of it as the early delay. Hold at the registers behind the callers read 30 ps better at SS through the
       views than in flat timing (``u_port3/u_sto/spare_data[43]``: +20.1 against -10.1 ps).
     - high
     - The repair rounds take the callers' early delays at 0.87 of the view's, which matched flat timing within
       3 ps on the worst paths. Sign-off still reads the views as written.
     - ``make check-flat-timing`` on the repaired top, and sign-off ``slack``
   * - C31
     - A caller's timing view takes its input checks from the caller's internal clock and data delays without the
       on-chip variation derates, which flat timing applies. At the caller's 312 data inputs the derates would ask
       21.1 ps more setup and 20.1 ps more hold on average at SS, and 12.2 and 11.9 ps at FF (at most 24.7 and
       24.0 ps). Through the views the top read +12.1 ps of setup at ``u_caller4/pls_data[94]`` at SS, where flat
       timing reads -25.5 ps at the register behind it, and +5.3 ps of hold at ``u_caller0/sto_ready`` at FF, where
       flat timing reads -2.5 ps.
     - high
     - Partly. ``make caller-margined-views`` writes copies of the views whose input checks carry each input's gap,
       the fifth and sixth repair rounds repaired the top against them, and the top's A0 sign-off reads them. Hold
       at FF behind ``u_caller0`` is then repaired; the part of the difference that lies in the caller's clock pin
       is not modelled, so the margined views read setup kinder and hold harsher than flat timing.
       ``make caller-b0-margined-views`` does the same for B0's caller views (21.8 and 20.2 ps at SS), which the
       top's B0 ECO and B0 sign-off configuration read; no B0 top has been signed off on them yet.
     - ``make caller-view-gap`` (the differences for each input), the top's A0 sign-off ``slack`` and
       ``make check-flat-timing`` on the sixth round (``runs/top_repair_rounds.rst``)
   * - C32
     - The top's ECO stage estimates the nets that it routes again on placement, and in the crowded south band the
       router detours round the congestion. The first B0 round read +5.2 ps of setup at SS and +4.0 ps of hold at FF
       on its estimates and -50.7 and -3.4 ps on its extraction (a slew buffer that left the kept patch went to the
       side away from its loads); a second round on that database read +5.0 and +6.0 ps, and -120.5 and -24.6 ps
       once routed, its resized and new cells' nets up to 120 ps slower than estimated.
     - high
     - Open. C29's remedy, rounds that change no route, does not serve B0, whose slew and hold repair adds cells.
       The top's B0 database is the first round's, and B0's slack at the top stands in ``signoff/pending`` after
       three attempts. The crowding lies in the south band, where ``u_dispatch``'s logic and the port registers
       fill every site around x 480 to 510 um; the floorplan with the band between the caller rows
       (``runs/top_floorplan_comparison.rst``) has not been compared on it.
     - the first and second B0 rounds' reports (``make top-b0``, ``make top-b0-2``) and the top's B0 sign-off
       (``runs/top_repair_rounds.rst``)
