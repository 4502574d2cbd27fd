# Marowijne-BC

Marowijne-BC is the GRU pulse-to-base caller of a real-time sequencing analysis chip, in ASAP7 at 1.06 GHz. Eight
hardened caller instances (`mbc_caller`), each with 16 int8 multiply-accumulate lanes and eight SRAM macros, run one
GRU step and a greedy output layer for every pulse. A shared top (`mbc_top`) hands chunks of pulses to whichever caller
has room over 128-bit valid/ready links, and merges the returned hidden states and 64-bit call records onto the
read-staging block's links. Weights, configuration and status go through a request/acknowledge port on its own clock.

![mbc_caller after routing](runs/mbc_caller_routed.png)

The design is not signed off. The caller (above, after routing) is signed off in both revisions: its A0 sign-off
run gives SIGNOFF PASS on all 28 checks that apply, in both modes at SS and FF, on the database that the flow builds
from a clean build folder, and its B0 ECO on that database gives SIGNOFF PASS on 29 checks with 0.16% of its
instances changed (`runs/caller_b0_eco.rst`; figures in `runs/signoff.csv`). The top is not signed off. Its seventh
pass, from the RTL of commit 35f4891 through the flow of commit 2df372f, was repaired on its routed database in six
rounds of the ECO stage (`runs/top_seventh_pass.rst`, `runs/top_repair_rounds.rst`; the sixth round's settings at
commit 55fe2e9). Its sign-off on the sixth round's database (`signoff run signoff/mbc_top.toml -j 8 --record`, the
callers timed through views that carry the on-chip variation of their own input paths) ends in SIGNOFF OPEN with 28
checks passed, slack and clocks among them: setup +4.4 ps and hold +4.0 ps, met at SS, TT and FF in both modes; port
skew at most 30.8 ps (limit 47); clock slew at most 54.9 ps at TT (limit 60). Flat timing of both netlists meets
setup and hold at SS and FF. Electrical stays open on the pending list: 946 pins exceed the 150 ps transition limit at
SS, most of them the far ends of the runs that cross the lower callers unbuffered on M7. A global-route comparison
(`runs/top_floorplan_comparison.rst`) places that class in the floorplan: with the band between the caller rows and
repeaters up the side channels, no net in a caller row exceeded 120 ps. The top's B0 ECO on the sixth round's
database (`make top-b0 FLOW_THREADS=9`, commit 8adfa09) routes to 0 violations with 2.1% of the instances changed,
but its B0 sign-off (`signoff run signoff/mbc_top_b0.toml -j 8 --record`, commit 36ed968; four checks were run
again on their own after the causes below were mended, and passed) misses B0's slack: setup -50.7 ps at SS on 11
endpoints and hold -3.4 ps at FF on 25, both on the pending list after three attempts, with electrical. The caller's
B0 sign-off, run again on its present GDS, gives SIGNOFF PASS on 29 checks. Release 1.0 is not declared.

![mbc_top after routing and its sixth repair round (seventh pass)](runs/mbc_top_routed.png)

![the top's clock tree in the band, stretched upright four times: trunk red, taps orange, callers' trunks blue](runs/mbc_top_clock_band.png)

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS with 5% OCV, 28 ps setup uncertainty | 943 ps (1.06 GHz) | caller +5.4 ps setup over both corners and modes; top +4.4 ps at SS in func after its sixth repair round, met at every corner and in shift, and met in flat timing of both netlists | sign-off, `runs/signoff.csv`; `make check-flat-timing` |
| hold, 5 ps uncertainty (A0), at FF and SS | at least 0 | caller +1.4 ps at FF after the hold ECO; top +4.0 ps at FF and +8.3 ps at SS after its sixth repair round, met in flat timing | sign-off `slack`; `make check-flat-timing` |
| hold, 10 ps uncertainty (B0), at FF and SS | at least 0 | caller B0 +4.1 ps at FF, +15.8 ps at SS; top B0 -3.4 ps at FF on 25 endpoints (open), and its setup at SS -50.7 ps on 11 (open) | caller and top B0 sign-off, `runs/caller_b0_eco.rst`, `runs/top_repair_rounds.rst` |
| data-net transition | 150 ps (A0), 120 ps (B0) | caller: no net over 150 ps, and none over 120 ps in B0 (worst 111.7 ps at SS); top 925.5 ps at SS on 946 pins over 150 ps, the far ends of the runs over the lower callers; top B0 928.7 ps at SS on 1,614 pins over 120 ps (1,299 at TT, 1,195 at FF) | sign-off `electrical` |
| port registers within 5% of the period of the mean arrival | 47 ps | caller passes; top 30.8 ps at SS, 25.3 ps at TT, 22.3 ps at FF; clock slew at most 54.9 ps at TT (limit 60 ps) | sign-off `clocks` |
| sustained throughput, eight callers | at least 8,550 pulses a ms | 8,692 pulses a ms, 976.00 cycles a pulse on every caller | testbench run `test=workload` |
| caller size | 27,000 cells planned, 54,000 ceiling | 41,268 cells after synthesis, 7,715 um2 of cells after routing | caller sign-off |
| top size | 14,000 cells planned, 28,000 ceiling | 31,012 cells after synthesis, within sign-off's `size` check (42,000) | top sign-off |
| SLVT share | at most 35% of cells | caller 4.6%; top 2.3% (1,380 of 60,566) after its sixth repair round, 2.4% (1,454 of 61,830) in B0 | `checks/slvt_share.tcl` |
| hold buffers | under 10% of cell area after the ECO | caller 3.3% (3,535 buffers), 3.41% (3,611) in B0; top 4.41% after its sixth repair round (5,864 buffers, 427.5 of 9,694.0 um2 of the top's own cells), 4.93% in B0 (6,656 buffers, 485.2 of 9,847.3 um2) | `checks/hold_buffers.tcl` |
| caller utilization | 54% | 54.6% of the core with the clock tree and hold buffers | `make caller-check-final` |
| top outline and channels | 2:1, channels at most 12 um | 826.7 x 413.4 um, 11.8 um channels | top floorplan check |
| routing layers | callers M1-M6, top M1-M7 | signal routes within those layers; the top's power grid also has M8 straps, and its supply pins are on M8; sign-off `routing` passes its rules on both levels | sign-off |
| static IR drop | 3% a rail, 1% to the caller and 2% to the top | caller 0.50% on each rail (ideal supplies on its M6 pins); top 0.57% on VDD and 0.53% on VSS (ideal supplies on its M8 pins) | sign-off `ir` |
| DRC and LVS | no class of error beyond a stock block's | caller passes both (with no LVS deck for the kit, metal and vias are traced to the cells' pins, and the SRAMs are black boxes); top passes both | sign-off `drc`, `lvs` |
| line and branch coverage | 90% each | caller 100% of lines and branches; top 99.8% of lines (934 of 936) and 99.7% of branches (378 of 379), all that a legal sender reaches | `make coverage`, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30 and 18 of 20 with the west pulse stage (28 of 30 before it, with the counter phase of the credits run); caller 29 of 30 and 19 of 20 with its extra bench, 28 of 30 and 19 of 20 with the top's bench alone | sign-off `mutants` |
| power in the workload window | | caller 31.4 mW at TT with the specification's macro figures; top 259.4 mW, each caller counted at its own 31.37 mW | sign-off `power` |
| B0 exposure | at most 4% of instances changed | caller: 4 hold endpoints under 5 ps at FF, 4 nets between 120 and 150 ps, about 8 changes (0.02%); top not measured on the sixth pass (fifth pass 2.63% in func) | `make check-b0-exposure B0_SPEF=1` |
| B0 changes | at most 4% of instances added or resized | caller 0.16% (82 added, 1 resized); top 2.14% (1,264 added, 11 resized) in its B0 ECO on the sixth A0 round | caller and top B0 sign-off goal `eco_changed_pct`; `runs/top_repair_rounds.rst` |

## RTL freeze

The RTL is frozen at commit 1a2afb2, the last change to `rtl/`. The caller's last change (8ffa8b2) moved its
assertions and their reset flag under `ifndef SYNTHESIS`, which left its synthesized netlist unchanged, and the
caller is signed off on the frozen RTL. The top's last changes came from its sign-off runs and global routes
(`runs/top_fifth_pass.rst`): the state merge holds each beat a cycle before its output stage, and every band unit and
every caller has a reset register of its own. A register for each port's state word was tried and taken out again,
since it congested the band.

| level | outline | notes |
| --- | --- | --- |
| `mbc_caller` | 186.1 x 173.1 um | core 183.9 x 170.9 um at 54% utilization; the routed caller fills 54.6% of it |
| `mbc_top` | 826.7 x 413.4 um | 2:1, with 11.8 um channels between the callers |

From here on, every change to the RTL needs a reason from a report, a review or a failing test.

The top's RTL was changed twice since, for setup misses at SS. After the sign-off run (`runs/top_fifth_pass.rst`),
the east state chain gained a register between ports 6 and 1, the dispatch registers the credit returns and judges a
header's room a cycle ahead of its decision, and the dispatch and the pulse router send a beat toward the ports only
into an empty register, so that the south links' clock gates are enabled from registers beside them. After global
routes with the balanced clock trunk, the state merge sends its start to the ports from a register, and pulses for
callers 0 and 4 pass a register stage of one beat (`u_pls_west`) on their way west. A state transfer then starts a
cycle later and pulses reach callers 0 and 4 a cycle later (`doc/interface.rst`, Latency). Synthesis gives 31,012
cells and 10,232 flip-flops against 30,723 and 10,092 before, and the workload still gives 8,692 pulses a ms. The
routed top and its figures above come from this RTL (seventh pass).

The south edge's pin order, which is the read-staging block's, is recorded in `doc/integration.rst` and generated
into `flow/mbc_top/south_pins.txt`; it stays as it is.

## Open items

The top is not signed off. Its sign-off on the database of the sixth repair round
(`build/flow/mbc_top/a0_eco_6/7_eco.odb`) ends in SIGNOFF OPEN, and its one open check has a row in `signoff/pending`:

- Data-net transition (`electrical`): 946 pins over 150 ps at SS, the worst 925.5 ps at `crossing_band48791/A`, most
  of them the far ends of the 2,180 runs between the band and the upper callers, which cross the lower callers
  unbuffered on M7. The check fails its six slew items and no other (`signoff run signoff/mbc_top.toml --only
  electrical,slack` on the database rebuilt from an empty build folder, `runs/release_run.rst`): `slew/func/SS` and
  `slew/shift/SS` with 946 pins over (worst 925.5 ps), `slew/func/TT` and `slew/shift/TT` with 928 (913.8 ps), and
  `slew/func/FF` and `slew/shift/FF` with 920 (908.2 ps), all at `crossing_band48791/A`. Its six capacitance items
  and `port_buffers` pass, and slack passes all 30 of its items. The row is `mbc_top:electrical:slew/*/*`.
  Three attempts missed: drivers sized on the layer's estimate at placement, drivers up to BUFx24 on extracted
  parasitics in the first repair round, and M3 and M5 closed beside the lower callers at global route
  (`runs/top_seventh_pass.rst`). M7 allows no width between 0.032 and 0.16 um. At global route with ideal clocks, a
  floorplan with the band between the caller rows, the lower row mirrored and repeaters up the side channels left no
  net in a caller row over 120 ps, against 301 in the present floorplan, and cut the wire length by 23%
  (`runs/top_floorplan_comparison.rst`). It needs the specification to allow mirrored callers and a band wider than
  the 12 um channels, and it has not been taken further than global route.
- The top's B0: `make top-b0 FLOW_THREADS=9` at commit 8adfa09, on the sixth A0 round with the caller's margined B0
  views, keeps the repair off the nets of the crowded patch of `u_dispatch` and the port registers and keeps new
  cells out of it (`eco_keep_box`, `keep_box_clear`). It added 1,264 cells and resized 11, and its detailed route
  converged to 0 violations. Its B0 sign-off (commit 36ed968) passes every check but slack and electrical, which are
  on the pending list. Slack fails three of its 30 items, each with a row of its own: `setup/func/SS` at -50.7 ps on
  11 endpoints behind `u_port2/call_ready`, where a slew buffer that left the kept patch went to the side away from
  its loads, and `hold/func/FF` and `hold/shift/FF` at -3.4 ps on the same 25 endpoints, where the stage's estimates
  on global routes had read +4.0 ps. Electrical fails six of its 13 items, its six slew items (`slew/*/*`):
  `slew/func/SS` and `slew/shift/SS` with 1,614 pins over 120 ps (worst 928.7 ps), `slew/func/TT` and
  `slew/shift/TT` with 1,299 (916.9 ps), and `slew/func/FF` and `slew/shift/FF` with 1,195 (911.3 ps), all at
  `crossing_band48791/A`; its capacitance items and `port_buffers` pass (`signoff run signoff/mbc_top_b0.toml --only
  electrical,slack` on the B0 database rebuilt from an empty build folder, `runs/release_run.rst`, where slack fails
  the same three items with the same figures). A second round on that
  database (`make top-b0-2`) met both on its estimates and came out at -120.5 and -24.6 ps once routed, its nets
  routed again through the south band far slower than estimated; B0 stays on the first round
  (`runs/top_repair_rounds.rst`, C32 in `doc/design_review.rst`). That run of sign-off failed `crossings`, `power`
  and `ir` on two entries that its configuration lacked against A0's (the scan inputs' crossing into the callers and
  the workload's `cfg_clk` period), and `levels` because the caller's B0 GDS had been written again since the
  caller's B0 sign-off. With the entries added, and the caller's B0 sign-off run again (SIGNOFF PASS, 29 checks),
  the four passed in runs of their own (`signoff run signoff/mbc_top_b0.toml --only crossings`, `--only power,ir`
  and `--only levels`, each with its own `--out`). Hand-off
  views of B0 (`make handoff-B0`) are written from this database.
- The caller's timing views leave out the on-chip variation of the caller's own clock and data paths at its inputs
  (21.1 ps of setup and 20.1 ps of hold on average at SS, `make caller-view-gap`, C31 in `doc/design_review.rst`).
  The top's A0 repair rounds 5 and 6 and its sign-off read views that carry each input's gap
  (`make caller-margined-views`), and the A0 caller's hand-off Liberty carries it too. The part that lies in the
  caller's clock pin is not modelled, so the margined views read setup kinder and hold harsher than flat timing.
- The tree stage's estimate of the clock arrivals misses its goal: on the seventh pass's global routes the registers
  came out 81.4 ps earlier than estimated on average, with a standard deviation of 12.4 ps (goals 10 and 5 ps).
- The flow's stage scripts are shared by both levels, and a stage reruns whenever its settings file or a shared
  script changes. Stamps renewed by hand for such changes must have their outputs touched in order, stage by stage,
  or make rebuilds the stages below; asking make for two stamps at once rebuilt the first round before it was stopped.
- The detailed router repeats exactly only at a fixed thread count. `eco/eco.mk` pins the rounds whose databases
  are signed off to the counts they ran with (the top's sixth A0 round six, its B0 nine, the caller's B0 four); the
  others take `FLOW_THREADS` (eight). `make -j2 signoff` from a clean checkout has not completed
  (`runs/release_run.rst`). At commit 829eca5 every database of the caller, its B0 ECO and the top's flow to
  `6_final.odb` came out identical to the ones that the records come from, and the caller's A0 and B0 sign-offs gave
  SIGNOFF PASS with the recorded figures, but the top's first repair round left 666 router violations where the
  recorded round left one. That round had been made by the stage's session and then a session of reroute rounds of
  its own, with the net of a DRT-1231 retry routed on the detailed route's layers, and the stage now does the same
  (commits fbd1438 and 4bfa97c). Rounds 2 to 5, run by the stage from the recorded databases, gave identical
  databases. A run at commit 4bfa97c from an empty build folder, on a new machine, started at 00:54 UTC on
  2026-12-30: both caller sign-offs passed with their recorded figures, the top's six A0 repair rounds and its B0
  ECO gave the recorded router counts and timing reports, and `--only electrical,slack` on the top's A0 and B0
  databases gave the item lists above. Two machine stops cut it; round 1's session of reroute rounds was run
  again by hand with the command that make runs for it, and the top's two full sign-offs have not run on these
  databases.
- A SPEF or GDS written again holds a new time in its header (`*DATE`, the GDS library's dates), so a stamp over it
  changes although nothing else does: a restarted make that extracts a round again reruns every round below it.
  The flow does not yet leave the time out of these files or out of their stamps.

Closed on the sixth repair round: clock slew (the slowest leaf's eight sinks, 65.0 ps at TT, on a buffer of their
own: sign-off `clocks` passes), and flat timing (`make check-flat-timing`, both netlists with their sign-off
parasitics, the port budgets counted from sign-off's reference register) meets setup and hold at SS and FF in both
modes. The project's own checks on the sixth round's database: scan shift passes (36 chains, 71,628 flip-flops with
the callers' netlist), SLVT 2.3% (1,380 of 60,566 cells), hold buffers 4.41% (5,864 buffers); on the caller's A0 and
B0 databases all pass (four-state, scan shift, SLVT 4.6%, hold buffers 3.34% and 3.41%). On the top's B0 database
scan shift passes (36 chains, 71,628 flip-flops), SLVT is 2.4% and hold buffers 4.93%; flat timing of both B0
netlists with their B0 sign-off parasitics fails as sign-off does: setup -50.7 ps at SS in func (-257.0 ps in all),
and hold -3.4 ps at FF in func and shift, on one endpoint (-3.4 ps in all) against 25 through the caller's views.

## Surviving mutants and known weaknesses

Sign-off's `mutants` check passes on both levels, and these mutants survive the benches. None of them can be seen at
the ports by a sender and a host that keep to the specification, for the reasons given below the table. The top's
`pulses_finished[9]` stuck at 0 (`u_caller2`) was a fifth until the credits run gained its counter phase, in which
every caller runs four chunks of 128 pulses and its `PULSES` and `CALLS` must read 512. The phase takes about
560,000 cycles with its weight load, because a caller finishes a pulse every 976 cycles and a count of 512 cannot be
reached sooner.

| level | set | mutant |
| --- | --- | --- |
| top | all | `rtl/caller/mbc_weight_store.sv:107`, `bias_word[1]` stuck at 1 in `bias_macro == 2'(m)` for macro 3 (`u_caller5`) |
| top | all | `rtl/top/mbc_caller_port.sv:156`, `u_port4.reg_idle` stuck at 1 |
| top | all | `rtl/top/mbc_link_stage.sv:26`, `u_pls_west.out_valid[1]` stuck at 0 in `out_valid & ~out_ready` |
| top | control | `rtl/caller/mbc_weight_store.sv:156`, `enable && !write` stuck at 1 in `read_done` (`u_caller6`) |
| top | control | `rtl/caller/mbc_sequencer.sv:124`, the activation unit's `rst_n` stuck at 1 in `state_store` (`u_caller3`) |
| caller | all | `rtl/caller/mbc_sequencer.sv:69`, `running` stuck at 1 in `running && group_end` |
| caller | control | `rtl/caller/mbc_skid_buffer.sv:24`, `in_ready` stuck at 1 in `in_valid & in_ready` of the pulse link |

The top's five survivors:

- `mbc_weight_store.sv:107` lies in the comparison for macro 3, which the mutated netlist reads as
  `{bias_word[1], bias_word[0]} == 3`. A bias fetch from macro 1 then also reads macro 3 at the bias address and
  reloads macro 3's word register. The aligner takes bytes from a word register only in the one cycle in which the
  word that the lanes fetched arrives there, three cycles after the fetch, and every other cycle of the output group
  takes them from the residue register. A bias fetch in the cycle of a lane fetch from macro 3 leaves the macro to
  the lanes, so the extra read always lands before or after that one cycle. A trial bench with the mutant in all
  eight callers passed the workload run. In caller 5 its 202 extra reads left a bias word in macro 3's register for
  352 cycles, and none of the 5,971 cycles that took bytes of a word just read from macro 3 found one there.
- `u_port4.reg_idle` stuck at 1: a caller raises `reg_idle` in the same cycle as its well credit reaches the top's
  counters, and the port and the register fabric take two more cycles to pass the flag on. In those two cycles the
  mutant sets `IDLE` bit 4 and lets a guarded access through, while the caller is already stopped and idle by the
  specification. A chunk takes its credits at dispatch, before it reaches the caller, so the credits are never all
  back while the caller holds work. A monitor in a trial bench found the window open for 8 cycles of the workload
  run, at most 2 in a row, with the caller's own `reg_idle` high in every one of them.
- `u_pls_west.out_valid[1]` stuck at 0 drops a pulse for caller 4 that port 4 does not take in the first cycle in
  which the west stage shows it. Port 4's ready falls only when its spare entry fills, which needs caller 4 to hold
  its `pls_` link for two cycles while a pulse arrives. A caller holds that link only while it waits for the chunk's
  header, and the header reaches it first (see the skid register below). A monitor bound into a scratch build of the
  bench counted, over all three runs, no cycle in which a port's pulse ready was low under a pulse, and 1,544 pulses
  through the west stage. The top's developer bench, whose caller stubs hold `pls_ready` at random, fails on the
  mutant at once (pulses of the wrong well at caller 4, then its time-out).
- `mbc_weight_store.sv:156` loads a word register in every cycle instead of after each read. The macro model keeps
  `rd_out` from its last read through writes and idle cycles, so the register gets the same word either way. A
  SymbiYosys proof of one bank with the model (k-induction to depth 6, smtbmc with z3, in a scratch harness) found
  the two registers equal from the first read after reset, and fails when the model drives the write data onto
  `rd_out`.
- `mbc_sequencer.sv:124` leaves `state_store` out of the reset. It differs only when the engine's first reset edge
  meets the last row update of a chunk's last pulse. The store that it starts then writes state slot 0 while the
  caller is in reset. The pulse FIFO holds a chunk's first pulse back until the ingress has written that chunk's
  state (`state_written`), so the next chunk's state from `sti_` replaces slot 0 before the engine loads it, as it
  must in any case, since the slot otherwise holds a state from before the reset. A trial bench that let `rst_n`
  fall at 16 offsets from caller 3's last n row met that edge once, and passed with the mutant.

The caller's two survivors cannot be caught at its ports by a sender that keeps to the specification:

- `mbc_sequencer.sv:69` acts only while the engine is idle after a pulse's last column, where it moves `column` and
  `group` on. Every output that reads them is gated by `running`, and the next pulse's first column clears the
  lanes, so the idle engine looks to the lanes like two pulses back to back. A side-by-side proof of the original and
  the mutated sequencer, each with a state register and a lane and with free inputs (SymbiYosys, k-induction to
  depth 12, in a scratch harness that is not in the repository), found every output that leaves them equal; the
  same harness fails on a real fault (`running` taken out of `unload_delay`). The bench's port traces of both were
  equal with and without random back-pressure.
- `mbc_skid_buffer.sv:24`: `in_ready` equals `~skid_valid` in every cycle but the first after the caller's reset,
  so the mutant shows only when `pls_valid` is high in that cycle. `doc/interface.rst` keeps the link valids low for
  two cycles after `rst_n` rises, and the top does. A trial bench that raised `pls_valid` one cycle after the release
  caught the mutant (the pulse was taken twice); one that kept to the rule did not. Holding `pls_valid` against a
  low `pls_ready`, which the bench already does for 367,508 cycles, cannot catch it, since the skid is then full.

The top's benches reach 934 of its 936 lines and 378 of its 379 branches. The two lines left are the caller's skid
register feeding its output stage (`rtl/caller/mbc_skid_buffer.sv:65-66`), which the caller's extra bench covers. The
skid fills only when a link register of the caller holds its beat for two cycles in a row and the next beat arrives in
the second, and since the register stages in the top a caller gets a beat at most every second cycle. No sender or host
that keeps to the specification makes a caller's link wait that long:

- The state link waits only while the engine loads or stores a state, one cycle each, and a store and a load are at
  least 22 cycles apart, because the store falls in the output group of a chunk's last pulse and the load follows the
  take of the next chunk's first pulse.
- The pulse link waits only for its chunk's header, which reaches the caller a cycle ahead of the chunk's first pulse,
  since the pulse router opens the route a cycle after the dispatch's decision.
- The header waits only while eight chunks in the caller lack their last pulse. The top holds a header while five
  dispatched chunks wait for their last pulse and routes one chunk's pulses at a time, so that never happens.

Held outputs stall the engine but not the links, which feed only the state buffer and the pulse FIFO. A probe in a
scratch copy of the bench counted, over all three runs and every caller, a single one-cycle wait on the state links
and none on the pulse links, no skid fill, loads and stores 22 cycles apart at the closest, and at most two chunks
without their last pulse. The bench's `proto_state_port` phase and the credits run, whose outputs stay closed for 64
chunks, were among them.

The design simulates at about 3,300 cycles a second, so gate-level simulation is slow. The lanes' 8 x 8
multiply closes only through threshold swaps. The caller's reset fans out from one register.

The caller is synthesized without ABC (`SYNTH_ARGS = -noabc` in `flow/mbc_caller/config.mk`), so Yosys maps its
generic gates one to one. That gives 41,268 cells, against 26,914 for the same RTL mapped flat with ABC at the
typical corner (`runs/trial_synthesis.rst`, an estimate), because ABC's area mapping left the multipliers and the
activation's adders about 270 ps short at the slow corner. The cell count sets the caller's outline of 186.1 x
173.1 um and with it the top's wire lengths. The mapping stays as it is up to release 1.0.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the model's self-tests, checks the committed vectors against the model, runs the sign-off command's `lock`,
`design`, `bench`, `mutants` and `coverage` checks on both levels, takes the caller through synthesis, floorplan and
placement, holds the placed caller to the floorplan and scan targets, and runs `signoff run --early` on the placed
caller and on the top's netlist. It took about 25 minutes on 15 cores before the credits run gained its counter
phase, which adds about 560,000 cycles to that run at both levels. The top's three bench runs on RTL took 224 s in
all with it, against 46 s before.

| target | what it does |
| --- | --- |
| `make signoff` | both levels from a clean checkout to GDS, the top's A0 repair rounds, both B0 ECOs, `signoff run --record` on the four configurations and the project's own checks on the A0 and B0 databases (`checks-a0`, `checks-b0`); with `make -j2 signoff` each sign-off starts as soon as its level's databases exist (`SIGNOFF_JOBS`, six cores by default), and a stopped run started again skips the sign-offs whose inputs are unchanged (`build/flow/signoff_status`); more than ten hours |
| `make top-a0-eco`, `top-a0-eco-2` to `top-a0-eco-6`, `top-a0-image` | the top's six A0 repair rounds, each on the routed database and parasitics of the one before (`build/flow/mbc_top/a0_eco*/`), and the layout picture of the last |
| `make top-floorplan-compare` | the global-route comparison of the present floorplan with the band between the caller rows (`runs/top_floorplan_comparison.rst`) |
| `make bench`, `make coverage` | the testbench and its coverage on the RTL through `signoff`, both levels |
| `make caller-place`, `caller-cts`, `caller-grt`, `caller-route`, `caller-hold-swap`, `caller-final` | the caller through each stage, in `build/flow/mbc_caller/` |
| `make caller-abstract` | the caller's LEF and one Liberty view a corner, each written in its own session |
| `make caller-view-gap`, `caller-margined-views` | for each caller input, the setup and hold that the views lack of the on-chip variation on the caller's own paths, and copies of the views that carry it, which the top's repair rounds 5 and 6 and its A0 sign-off read |
| `make handoff-A0`, `handoff-B0` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC, timing and IR summaries) in `build/handoff/`, listed in `doc/integration.rst` |
| `make caller-b0`, `caller-b0-abstract`, `caller-b0-check` | the caller's B0 ECO on its routed A0 database, its views for the top, and the hold-buffer and SLVT checks on it, in `build/flow/mbc_caller/eco/` |
| `make caller-b0-margined-views` | the same view gap on the caller's B0 database, and B0 views that carry it, which the top's B0 ECO and B0 sign-off read |
| `make top-b0` | the top's B0 ECO, with the caller's margined B0 views |
| `make top-b0-2` | a second B0 round of the top on the first's routed database; it left the top worse, is not part of B0 and is kept as the record of that attempt |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the top through each stage |
| `make caller-check`, `top-check`, `caller-check-final`, `top-check-final` | the floorplan and scan check on a placed or final level |
| `make early` | `signoff run --early` on both levels |
| `make check-four-state`, `check-scan-shift`, `check-slvt`, `check-hold-buffers`, `check-flat-timing`, `check-b0-exposure` | the project's own checks |
| `make vectors`, `make vectors-check`, `make model-test` | the reference model and its vector sets |
| `make model` | the Murphi protocol models (needs the Debian package `rumur`) |

Stages rebuild when the content of their inputs changes. `build/` may be a link to a folder outside the checkout.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with `read_slang`,
KLayout, Verilator 5, Icarus Verilog, Python 3 and Tcl. `make model` also needs `rumur`.

## Contents

| folder | contents |
| --- | --- |
| `doc/` | the specification (`specification.rst` and the pages it lists), design review and integration notes |
| `rtl/` | the SystemVerilog RTL: `caller/`, `top/`, wrappers in `lib/`, simulation models of the macros in `models/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the vector generator and the Murphi protocol models |
| `tests/` | vector sets (`cases/`), the caller-level extra bench and the developer benches of the engine, shell and top |
| `flow/` | synthesis settings, constraints by level and mode, and the project's own Tcl stages |
| `eco/` | the ECO stage on a routed database, with its settings for each level and revision |
| `checks/` | the project's own checks that `signoff` does not make |
| `signoff/` | sign-off configurations of A0 and B0, the locked limits and the pending list |
| `designs/` | the design descriptions that `signoff` reads |
| `runs/` | the run table, run records, sign-off figures (`signoff.csv`) and layout pictures |
