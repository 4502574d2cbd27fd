Seventh top pass
================

This pass built the top from the RTL of commit 35f4891 (the state merge's start from a register, a one-beat stage
for pulses to callers 0 and 4) with the tree stage that lists every clock's nets for the builder, the taps of the
balanced trunk aligned again on global-route parasitics, and the repair stage with the cure for DRT-1231. All runs
used OpenROAD 26Q2, signoff 1.6d and eight threads for the flow stages (``make top-final FLOW_THREADS=8``, then
``make top-a0-eco FLOW_THREADS=8``), on the flow of commit 2df372f for placement to the routed database and of
commit 87bad2a for the repair stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - seventh pass
     - sixth pass, second layout
   * - placement
     - cells by threshold, worst setup on placement parasitics
     - L 22,509, R 27,834, SL 706 (1.4%), +2.1 ps
     -
   * - tree stage (placement parasitics)
     - worst setup / total, worst hold at SS, hold buffers
     - -14.6 ps / -56 ps, +3.5 ps, 2,008
     - -0.3 ps / -0.4 ps, +1.0 ps, 5,854
   * - global route
     - overflow, wire length
     - 0, 1,423,659 um
     - 0, 1,394,063 um
   * - global route
     - taps' mean register arrivals at SS, spread: after global route / after pads / after sizes
     - 38.8 ps / 16.7 ps (9 pads) / 10.3 ps (six taps at BUFx8)
     - 22 ps, not aligned
   * - global route
     - callers' pins against the registers less the callers' own insertion, before / after
     - 85.0 ps / -5.9 ps (44 pads, 2 at the registers' root)
     - 128 ps early / within the tolerance
   * - global route
     - worst setup / total at SS, worst hold
     - -115.4 ps / -3.8 ns, -45.0 ps
     - -95.7 ps / -8.1 ns, -21.6 ps
   * - detailed route
     - violations, run time
     - 0, 46.6 min
     - 0, about 53 min
   * - extracted (hold-swap stage)
     - worst setup / total at SS, worst hold at SS / FF, endpoints under 4 ps at FF
     - -108.4 ps / -0.92 ns, -2.5 / -28.3 ps, 255
     - -87.6 ps / -3.8 ns, -1.2 / -16.3 ps, 567

``cfg_clk`` now has a tree (``CTS-0027 Generating H-Tree topology for net cfg_clk``, 97 sinks). The worst setup
paths on the extracted routed database are clock-gate enables and single registers across the band:

.. code-block:: text

   u_port3/u_sto/u_spare_gate/u_icg/ENA        -108.37  from u_state_merge/caller_ready[3]
   u_reg_fabric/response_rdata[0]/D             -83.40
   u_reg_fabric/response_rdata[1]/D             -58.35
   u_port7/u_sto/u_spare_gate/u_icg/ENA         -40.59
   u_dispatch/pulse_credit[63]/D                -40.14
   u_call_merge/east_held[16]/D                 -36.23

The first runs from ``u_state_merge/caller_ready[3]`` through six BUFx10 repeaters along the band (359 ps) and a
NOR2x1 and an AND3x1 (197 ps) into the gate's enable, whose clock arrives 222 ps before the launching register's,
since a clock gate sits at the head of its leaf tree. The state chain's and the pulse router's paths of the sixth
pass (-95.7 and -93.3 ps on global routes) are gone.

Clock estimate against global routes
------------------------------------

Measured as in ``runs/top_clock_distribution.rst`` on this pass's tree (``4_cts.odb``, routed globally again with
the stage's settings): routed minus estimated arrival at SS over 10,135 registers of ``clk``, -81.4 ps on average
with a standard deviation of 12.4 ps; within each 100 um slice of the band 2.6 to 10.8 ps. The nets below the taps
agree with their estimate (-0.8 ps in cells and -0.7 ps in wires a stage above the leaves, -0.2 and +0.6 ps at the
leaves). The offset is the trunk's: the taps came out 65.2 to 92.6 ps earlier than estimated, the four west taps by
80.7 to 92.6 ps and the four east taps by 65.2 to 69.1 ps. The global-route stage's tap alignment takes the taps'
spread from 38.8 to 10.3 ps; the estimate's own mean and spread stay outside the 10 ps and 5 ps that the tree stage
is meant to hold, since the trunk is still estimated at the signal layers' resistance. The alignment is a step of the
flow within the plan's structure; it was not put through a review by concrete cases.

Runs over the lower callers
---------------------------

The 2,180 runs between the band and the channel between the rows are kept from repair. With a BUFx6f driving each
and 110.8 ps at the far end on the placement estimate at M7's resistance, the routed database has far ends over
150 ps on several hundred of them. Read from the routed DEF, 191 of the 1,256 runs driven from the band have less
than 100 um of M7: 127 of them lie within 20 um of a side channel between the lower callers and 42 near the outer
edges, and they climb the 173 um of the lower row on M3 (125 um on average) and M5 (57 um), where the global router
found free vertical tracks. The other 1,065 runs take 177 um of M7 on average. On the extracted parasitics the repair stage
found 781 runs over 142.5 ps, and 749 of them stayed over it with drivers up to BUFx24: the run's wire, not its
driver, sets the far-end slew.

Global-route trials on this pass's tree, far ends on global-route parasitics with the drivers as placed:

.. list-table::
   :header-rows: 1

   * - global routing capacity beside the lower callers (over the lower row's height)
     - runs over 150 ps
     - worst
   * - as the stage sets it
     - 300
     - 503.7 ps
   * - M2-M6 adjusted by 0.8 in the three side channels
     - 290
     - 455.2 ps
   * - M2-M6 adjusted by 0.95 in the side channels and the outer edges
     - 249
     - 467.8 ps
   * - M3 and M5 closed (1.0) in the side channels and the outer edges
     - 208
     - 369.1 ps

Closing the vertical layers beside the lower callers moves most of the detours onto M7 (208 runs over, 163 of them
with more than 150 um of M7 at 184 ps on average), but the region adjustment does not reach every global-routing
cell that straddles a channel's edge, and the long M7 runs stay over. Neither stronger drivers nor closed layers brought
the runs under 150 ps; the remaining means are wider M7 for the runs (a non-default rule), whose effect only an
extraction after detailed routing shows, or repeaters over the lower callers, where the top has no rows. That is the next layout's change, and the repair stage's sizing below is only a
partial measure.

Repair on the routed database
-----------------------------

The repair stage (``make top-a0-eco FLOW_THREADS=8``, ``eco/eco.tcl`` of commit 87bad2a with
``eco/mbc_top_a0.tcl``) ran on the routed database and its extracted parasitics. Its first attempt stopped in
``repair_design`` with EST-0104 (inconsistent parasitics state), since the kept runs' drivers had been swapped on nets
with extracted parasitics ahead of it; they are now sized after the hold repair. The figures below were read from the
stage's output as it ran: its log files were overwritten at 15:46 by a make run that a stale stamp started and that
was stopped before it repaired anything.

.. code-block:: text

   eco before repair: setup SS -108.37 ps, FF 188.28 ps, hold SS -2.45 ps, FF -30.08 ps
   eco kept nets: 2180 kept from repair, 781 drivers sized, 749 still over 142.5 ps
   eco after the registers' sizes are restored: setup SS 0.05 ps, FF 188.28 ps, hold SS 8.30 ps, FF 4.10 ps
   eco cells: 452 added, 789 resized, 119 threshold swaps, 0 unchanged cells moved,
              largest legalization move 31.91 um (crossing_band45869)
   eco nets: 2465 to route again, 0 of them clock nets

Detailed routing met DRT-1231 once, at ``u_port6/caller_reg_addr[0]/D`` (net ``net38975``), after its first
optimization iteration had reached 683 violations; the stage destroyed that net's wires, routed it globally again
and ran the detailed router again, which is the cure that the stage lacked on the sixth pass. The second run went
from 23,059 violations to 666 by its 15th iteration and stayed there to its 64th (665 at the end, 4,131 s in all):
265 shorts, 141 end-of-line keep-outs, 118 cut spacings, 113 metal spacings and 28 others, among 568 nets, many
against the power straps in the band. The router keeps the wires of the nets that the stage did not touch.

The stage now has reroute rounds (``eco/cleanup.tcl``): every signal net named in a violation, clock nets excepted,
loses its wires, gets guides by an incremental global route and is routed again, while the count falls. They were
run in a session of their own on the stage's database (the stage itself now sources them after its detailed
route): the first round rerouted 554 nets and left 1 violation (1,594 s; 12 clock nets in violations were kept), and
the second rerouted that net and left it (1,295 s):

.. code-block:: text

   violation type: Short
       srcs: inst:u_caller3 net:crossing_run49030
       bbox = (803.3810, 116.2240) - (803.4120, 116.2560) on Layer M6

a run over the east outer edge whose M6 wire touches the caller's obstruction at its right edge.

On the extracted parasitics of the result (``make top-a0-eco``, reports ``before_*.log`` and ``after_*.log``):

.. list-table::
   :header-rows: 1

   * - figure
     - routed database
     - after the repair
   * - setup at SS, func: worst, total, failing endpoints
     - -108.4 ps, -901.2 ps, 115
     - -46.4 ps, -195.4 ps, 25
   * - hold at FF / SS, func
     - -30.1 ps (82 endpoints) / -2.4 ps (2)
     - +3.2 ps / +8.3 ps
   * - setup and hold in shift
     - met
     - met (hold +3.6 ps at FF)
   * - data nets over 150 ps at SS
     - 859, worst 724.5 ps at ``crossing_band47045/A``
     - 913, worst 928.1 ps at ``crossing_band48791/A``

The estimates on which the repair judged its setup (+0.05 ps) did not hold once 3,019 nets had been routed again:
the worst paths after it are ``u_reg_fabric/response_rdata[0]`` (-46.4 ps), ``u_call_merge/east_held[16]`` and
``[13]`` (-29.2, -27.6 ps) and the clock-gate enable ``u_port3/u_sto/u_spare_gate`` (-27.0 ps). The kept runs' slews
did not improve: the stronger drivers moved up to 32 um in legalization, away from their pins' x, and the rerouted
runs took other layers. Hold is met at both corners.

Sign-off
--------

``signoff run signoff/mbc_top.toml -j 10 --record`` on ``build/flow/mbc_top/a0_eco/7_eco.odb`` and its GDS, with a
run of the timing and layout checks alone beside it (``--only slack,clocks,electrical,...``, 9 minutes, ``--out
build/signoff/top.s7t``), which gave the same timing figures.

.. list-table::
   :header-rows: 1

   * - check
     - sixth pass, second layout (before repair)
     - seventh pass, repaired
   * - setup at SS, func
     - -87.6 ps, 220 endpoints, -3.8 ns
     - -46.4 ps, 25 endpoints, -0.20 ns
   * - hold at FF / SS
     - -14.6 ps (117 endpoints) / -0.9 ps (1)
     - +3.2 / +8.3 ps
   * - data slew at SS, pins over 150 ps
     - 638.5 ps, 1,026
     - 928.1 ps, 956
   * - port skew at SS / TT / FF
     - 63.3 / 48.6 ps / met
     - 27.7 / 22.6 / 19.9 ps
   * - clock slew at TT
     - 285.4 ps, 104 pins (``cfg_clk``)
     - 76.2 ps, 4 pins (``u_dispatch/u_fanout/out_data[57]`` and neighbours)
   * - wire length
     - 1,283,600 um
     - 1,319,200 um

The full run ended in SIGNOFF OPEN after 51 minutes (drc the last at 3,082 s): 26 checks passed and slack, clocks
and electrical are open, each on its pending row. Among the passes: drc (258 rules on 698 of the die's 3,486
windows, 0 markers outside the 18 rules that stock blocks break), lvs (metal and vias traced to the cells' pins),
gatesim (6 of 6 runs on the synthesized and the final netlist), equiv, bench (8,692 pulses a ms), coverage (934 of
936 lines, 378 of 379 branches), mutants (27 of 30, 18 of 20 in control), power (259.4 mW at TT in the workload
window, each caller at its own 31.37 mW), ir (0.57% on VDD, 0.53% on VSS with ideal supplies on the M8 pins), levels
and goals (die area 341,750 um2 against 341,760). The router violation that the reroute rounds left at
``(803.38, 116.22)`` on M6 is not among the deck's markers; whether one of the drawn windows covers that point was
not checked, and sign-off's router count reads 0. It stays listed here until a layout routes without it. The run is recorded in ``runs/signoff.csv``.

Flat timing (``make check-flat-timing``, the top's and the caller's final netlists with their sign-off parasitics, one
session a corner and mode) fails, as the top's own setup miss makes it:

.. code-block:: text

   flat_timing SS func setup_wns_ps -46.4 setup_tns_ps -4349.9 hold_wns_ps -10.1 hold_tns_ps -41.2
   clock_arrival SS func band_ps 894.3 caller_ps 920.2 difference_ps -25.8 (5728 band and 61472 caller registers)
   flat_timing FF func setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps -4.4 hold_tns_ps -31.1
   clock_arrival FF func band_ps 560.0 caller_ps 583.8 difference_ps -23.8 (5728 band and 61472 caller registers)

The hold misses (at most -10.1 ps) are not seen by the run on the callers' timing views, which meets hold; the
check does not print its paths, and they were not read. The FF shift session gave the same figures as FF func.

A count of the pins over 150 ps at SS on the same parasitics with the flow's constraints found 954: 880 at the far
ends of the kept runs and 74 on other nets, the worst of those 193 ps (``port_sti_data[67]``).

The pictures ``runs/mbc_top_routed.png`` (the repaired top), ``runs/mbc_top_clock_band.png`` and
``runs/mbc_top_clock_tree.png`` (this pass's tree, from ``6_final.odb``; the repair changed no clock net) come from
this pass.

Top B0
------

``make top-b0 FLOW_THREADS=4`` on the repaired A0 database (``a0_eco/7_eco``, its parasitics a corner each) with the
caller's B0 views, first with the kept runs' drivers sized toward 114 ps:

.. code-block:: text

   eco before repair: setup SS -46.41 ps, FF 184.50 ps, hold SS 3.33 ps, FF -1.80 ps
   eco after repair, new nets on global routes: setup SS 0.44 ps, FF 184.50 ps, hold SS 10.84 ps, FF 4.00 ps
   eco kept nets: 2180 kept from repair, 475 drivers sized, 979 still over 114.0 ps
   eco: 3 resized registers restored
   [ERROR DPL-0017] cannot place instance crossing_band45635.

Legalization found no room in the band for a sized driver. B0's settings no longer size the kept runs' drivers. The
second run repaired to the same figures on its estimates and stopped in legalization too:

.. code-block:: text

   eco: 3 resized registers restored
   [ERROR DPL-0017] cannot place instance u_port6/u_pls/head_data\[122\]$_DFF_P_.

The register lies in a port fence that the repair's sizing (B0's sequence is ``sizeup,swap``) had filled, the case
that kept sizing out of the A0 repair on the sixth pass; why the legalizer tried to place a register whose master the
stage had given back was not read. The top's B0 has no database on this pass, and its transition limit of 120 ps on
the kept runs waits for the next layout.

Three further repair rounds on this database, its sign-off after them and the top's B0 ECO on the result are recorded in
``runs/top_repair_rounds.rst``.
