# Marowijne-BC

Marowijne-BC is the GRU pulse-to-base caller of a real-time sequencing analysis chip, in ASAP7 at 1.06 GHz. Eight
hardened caller instances (`mbc_caller`), each with 16 int8 multiply-accumulate lanes and eight SRAM macros, run one
GRU step and a greedy output layer for every pulse. A shared top (`mbc_top`) hands chunks of pulses to whichever caller
has room over 128-bit valid/ready links, and merges the returned hidden states and 64-bit call records onto the
read-staging block's links. Weights, configuration and status go through a request/acknowledge port on its own clock.

![mbc_caller after routing](runs/mbc_caller_routed.png)

The design is not signed off. The caller (above, after routing) is signed off: its sign-off run gives SIGNOFF PASS on
all 27 checks that apply, in both modes at SS and FF, on the database that this checkout's flow builds from a clean
build folder, with its hold ECO stage (figures in `runs/signoff.csv`, record in `runs/top_third_pass.rst`). The top
is routed and has a GDS, and sign-off has run on it in both modes: SIGNOFF FAIL, with every miss in `signoff/pending`
and below (record in `runs/top_fourth_pass.rst`, figures in `runs/signoff.csv`).

![mbc_top after routing](runs/mbc_top_routed.png)

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS with 5% OCV, 28 ps setup uncertainty | 943 ps (1.06 GHz) | caller +5.4 ps setup over both corners and modes; top -210.1 ps at SS in func (769 endpoints), met at TT and FF and in shift | sign-off, `runs/signoff.csv` (both levels); `runs/top_fourth_pass.rst` |
| hold, 5 ps uncertainty (A0), at FF and SS | at least 0 | caller +1.4 ps at FF after the hold ECO; top -62.4 ps at FF (1,220 endpoints) and -53.9 ps at SS (230), in both modes | as above |
| data-net transition | 150 ps (A0), 120 ps (B0) | caller: no net over 150 ps; top 650.9 ps at SS, 2,322 pins over 150 ps | sign-off `electrical` |
| port registers within 5% of the period of the mean arrival | 47 ps | caller passes; top 141.5 ps at SS, 22 of 937 port registers over | sign-off `clocks` |
| sustained throughput, eight callers | at least 8,550 pulses a ms | 8,692 pulses a ms, 976.00 cycles a pulse on every caller | testbench run `test=workload` |
| caller size | 27,000 cells planned, 54,000 ceiling | 41,268 cells after synthesis, 7,715 um2 of cells after routing | caller sign-off |
| top size | 14,000 cells planned, 28,000 ceiling | 30,211 cells after synthesis, within sign-off's `size` check | `signoff run --only size` |
| SLVT share | at most 35% of cells | caller 4.6%; top 2.5% after routing | `checks/slvt_share.tcl` |
| hold buffers | under 10% of cell area after the ECO | caller 3.3% (3,535 buffers); top 3.15% (4,270 buffers) after routing, with no hold ECO | `checks/hold_buffers.tcl` |
| caller utilization | 54% | 54.6% of the core with the clock tree and hold buffers | `make caller-check-final` |
| top outline and channels | 2:1, channels at most 12 um | 826.7 x 413.4 um, 11.8 um channels | top floorplan check |
| routing layers | callers M1-M6, top M1-M7 | as specified; sign-off `routing` passes its rules on both levels | sign-off |
| static IR drop | 3% a rail, 1% to the caller and 2% to the top | caller 0.50% on each rail (ideal supplies on its M6 pins); top 0.57% on VDD and 0.53% on VSS (ideal supplies on its M8 pins), in a run of `power` and `ir` alone after the workload's fix | sign-off `ir` |
| DRC and LVS | no class of error beyond a stock block's | caller passes both (with no LVS deck for the kit, metal and vias are traced to the cells' pins, and the SRAMs are black boxes); top passes both | sign-off `drc`, `lvs` |
| line and branch coverage | 90% each | caller 100% of lines and branches; top 100% of lines and 99.7% of branches | `make coverage`, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30 and 17 of 20; caller 29 of 30 and 19 of 20 with its extra bench | sign-off `mutants` |
| power in the workload window | | caller 31.4 mW at TT with the specification's macro figures; top 257.7 mW, each caller counted at its own 31.38 mW, in the same run of `power` and `ir` alone | sign-off `power` |
| B0 exposure | at most 4% of instances changed | caller: 4 hold endpoints under 5 ps at FF, 4 nets between 120 and 150 ps, about 8 changes (0.02%); top in func: 534 hold endpoints under 5 ps at FF beside 1,221 that fail, 1,289 nets between 120 and 150 ps beside 2,151 over, about 1,823 changes (3.05% of 59,738) | `make check-b0-exposure B0_SPEF=1` |

## RTL freeze

The caller's RTL is frozen at commit c7f60da, the last change to `rtl/caller` and `rtl/lib`, and the caller is
signed off on it. Its outline at 54% utilization is 186.1 x 173.1 um (core 183.9 x 170.9 um), and the routed
caller fills 54.6% of its core. From here on, every change to the caller's RTL needs a reason from a report, a
review or a failing test.

The top's RTL is not frozen, and the caller's needs one more change. The top's first sign-off runs call for two RTL
changes (`runs/top_fourth_pass.rst`):

- The state merge loads its output stage from the ports' valid in the same cycle. On the routed top that path takes
  1,111 ps at SS against the 943 ps period before any clock skew (setup -210.1 ps at sign-off), so the state merge
  needs a register stage between the ports' valid and its output stage, as the call merge has.
- Gate-level simulation of the top fails on the callers' assertions, which are judged before the callers' reset has
  acted. A flag in each caller module with assertions, set by the first reset, holds them off until then; with it the
  top's gatesim passed all six runs, but the caller's synthesis gives 41,234 cells instead of 41,268, so the change
  waits for the caller's next rebuild, with its sign-off run again.

The top's outline is 826.7 x 413.4 um, a 2:1 rectangle with 11.8 um channels between the callers.

The south edge's pin order, which is the read-staging block's, is recorded in `doc/integration.rst` and generated
into `flow/mbc_top/south_pins.txt`; it stays as it is.

## Open items

Sign-off of the top (`signoff run signoff/mbc_top.toml --record` on commit 1837438, `runs/top_fourth_pass.rst`)
ends in SIGNOFF FAIL. Every miss has a row in `signoff/pending`:

- Setup -210.1 ps at SS in func on the state merge's output stage and the dispatch's credits: the RTL change above.
- Hold -62.4 ps at FF (1,220 endpoints) from clock skew that the tree stage does not
  see: it balances on placement estimates with clock wires at M5's resistance, while the global router gives every net
  that reaches a register's clock pin the signal layers. Long leaves are now cut (`leaf_split_span`) and the callers'
  pins are aligned again on global routes (`route_clock_align.tcl`, 28 pads, offset from +77.1 to -1.8 ps at SS);
  the flat band-to-caller arrival difference is 17.2 ps at SS. The hold swaps stop over 300 misses (1,767 under 4 ps
  at FF), and the hold ECO, which routes every net again, is not run at the top.
- Repair on global routes does not run at the top: on a trial database of this pass, `repair_timing -hold` stopped
  with GRT-0183 (heap underflow in 3D maze routing) on one of its first new nets, and `repair_timing -setup` with
  EST-0104 after 20 minutes. So the top's long
  nets keep slews of up to 650.9 ps (2,322 pins over 150 ps) and its clock pins up to 112.3 ps at TT (38 over 60 ps).
- Port skew 141.5 ps at SS on 22 of the 937 port registers, the worst in the state merge's output stage.
- Gatesim: the callers' assertions before their reset, above.
- `power` and `ir` stopped in the recorded run: the workload ran cfg_clk at its fast 0.23 ns, and with
  `+fast_cfg_ns=10` it passed the bench's watchdog. With `+watchdog=1000000` as well, a run of `power` and `ir` alone
  on the same database passed both (257.7 mW; 0.57% drop on VDD).
- The `routing` check failed only on its pending row, which no longer applies and has gone.
- The flat timing check (`make check-flat-timing`) fails on the negative slack above. The scan shift through the
  top's 36 chains (71,170 flip-flops) passes on its final netlist with the caller's.
- The B0 ECO has not been written. Its configurations (`signoff/*_b0.toml`) exist, and an early run of each on the A0
  constraints fails `sdc`, as it must (`runs/b0_configuration.rst`).
- The flow's stage scripts are shared by both levels, and a stage reruns whenever its settings file or a shared
  script changes, even for a setting or a branch that only the other level or a later stage reads. A change to the
  top's clock tree script reruns the caller's tree stage, which gives the same database.

## Surviving mutants and known weaknesses

Sign-off's `mutants` check passes on both levels, and these mutants survive the benches. Each needs a better
test. None has been written yet. A read of `IDLE` expecting zero while all eight callers held work was tried against
`u_port4.reg_idle` stuck at 1 and left it alive: `IDLE` reads `~run & credits_full & caller_idle`, so a caller's
idle flag shows only while its run bit is clear and its credits are back; the added read also let another mutant
(`mbc_egress.sv:138`, `in_flight_next[0]` inverted in `u_caller7`) through, and was taken out.

| level | set | mutant |
| --- | --- | --- |
| top | all | `rtl/caller/mbc_weight_store.sv:107`, `bias_word[1]` stuck at 1 in `bias_macro == 2` (`u_caller5`) |
| top | all | `rtl/top/mbc_caller_port.sv`, `u_port4.reg_idle` stuck at 1 |
| top | all | `rtl/lib/mbc_pulse_ram.sv:11`, `write_pointer[6]` stuck at 0 at the macro's `waddr_in` (`u_caller3`) |
| top | control | `rtl/caller/mbc_weight_store.sv:156`, `enable && !write` stuck at 1 in `read_done` (`u_caller6`) |
| top | control | `rtl/caller/mbc_sequencer.sv:124`, the activation unit's `rst_n` stuck at 1 in `state_store` (`u_caller3`) |
| top | control | `rtl/caller/mbc_caller_regs.sv:207`, `pulses_finished[9]` stuck at 0 (`u_caller2`) |
| caller | all | `rtl/caller/mbc_sequencer.sv:69`, `running` stuck at 1 in `running && group_end` |
| caller | control | `rtl/caller/mbc_skid_buffer.sv:24`, `in_ready` stuck at 1 in `in_valid & in_ready` of the pulse link |

The design simulates at about 3,300 cycles a second, so gate-level simulation is slow. The lanes' 8 x 8
multiply closes only through threshold swaps. The caller's reset fans out from one register.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the model's self-tests, checks the committed vectors against the model, runs the sign-off command's `lock`,
`design`, `bench`, `mutants` and `coverage` checks on both levels, takes the caller through synthesis, floorplan and
placement, holds the placed caller to the floorplan and scan targets, and runs `signoff run --early` on the placed
caller and on the top's netlist. It takes about 25 minutes on 15 cores.

| target | what it does |
| --- | --- |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run --record` on each, and the project's own checks; several hours |
| `make bench`, `make coverage` | the testbench and its coverage on the RTL through `signoff`, both levels |
| `make caller-place`, `caller-cts`, `caller-grt`, `caller-route`, `caller-hold-swap`, `caller-final` | the caller through each stage, in `build/flow/mbc_caller/` |
| `make caller-abstract` | the caller's LEF and one Liberty view a corner, each written in its own session |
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
| `checks/` | the project's own checks that `signoff` does not make |
| `signoff/` | sign-off configurations of A0 and B0, the locked limits and the pending list |
| `designs/` | the design descriptions that `signoff` reads |
| `runs/` | the run table, run records, sign-off figures (`signoff.csv`) and layout pictures |
