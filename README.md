# Marowijne-BC

Marowijne-BC is the GRU pulse-to-base caller of a real-time sequencing analysis chip, in ASAP7 at 1.06 GHz. Eight
hardened caller instances (`mbc_caller`), each with 16 int8 multiply-accumulate lanes and eight SRAM macros, run one
GRU step and a greedy output layer for every pulse. A shared top (`mbc_top`) hands chunks of pulses to whichever caller
has room over 128-bit valid/ready links, and merges the returned hidden states and 64-bit call records onto the
read-staging block's links. Weights, configuration and status go through a request/acknowledge port on its own clock.

![mbc_caller after routing](runs/mbc_caller_routed.png)

The design is not signed off. The caller (above, after routing) is signed off: its sign-off run gives SIGNOFF PASS on
all 27 checks that apply, in both modes at SS and FF, on the database that this checkout's flow builds from a clean
build folder, with its hold ECO stage (its global route and hold ECO stages ran again after their last script changes
and gave the same databases; figures in `runs/signoff.csv`, record in `runs/top_third_pass.rst`). The top has been
taken through placement and its clock tree a third time, with the returned words chained through the caller ports
toward the merges and the callers' clock trunks aligned to their mean register arrival, and through global route,
which now ends with no overflow (`runs/top_third_pass.rst`). Its detailed route ends with no violation. It has no
checked GDS or sign-off run yet. The open items stand in `signoff/pending` and below.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS with 5% OCV, 28 ps setup uncertainty | 943 ps (1.06 GHz) | caller +5.4 ps setup over both corners and modes; top WNS -11.9 ps (TNS -0.09 ns) after its clock tree, with placement parasitics | sign-off, `runs/signoff.csv` (caller); `runs/top_third_pass.rst` (top) |
| hold, 5 ps uncertainty (A0), at FF and SS | at least 0 | caller +1.4 ps at FF after the hold ECO; top +3.8 ps after its tree, with placement parasitics | as above |
| data-net transition | 150 ps (A0), 120 ps (B0) | caller: no net over 150 ps; top not measured on a routed database | sign-off `electrical` |
| port registers within 5% of the period of the mean arrival | 47 ps | caller passes | sign-off `clocks` |
| sustained throughput, eight callers | at least 8,550 pulses a ms | 8,692 pulses a ms, 976.00 cycles a pulse on every caller | testbench run `test=workload` |
| caller size | 27,000 cells planned, 54,000 ceiling | 41,268 cells after synthesis, 7,715 um2 of cells after routing | caller sign-off |
| top size | 14,000 cells planned, 28,000 ceiling | 30,211 cells after synthesis, within sign-off's `size` check | `signoff run --only size` |
| SLVT share | at most 35% of cells | caller 4.6%; top 2.0% after the tree | `checks/slvt_share.tcl` |
| hold buffers | under 10% of cell area after the ECO | caller 3.3% (3,535 buffers); top 3.2% after the tree | `checks/hold_buffers.tcl` |
| caller utilization | 54% | 54.6% of the core with the clock tree and hold buffers | `make caller-check-final` |
| top outline and channels | 2:1, channels at most 12 um | 826.7 x 413.4 um, 11.8 um channels | top floorplan check |
| routing layers | callers M1-M6, top M1-M7 | as specified; sign-off `routing` passes on the caller | sign-off |
| static IR drop | 3% a rail, 1% to the caller and 2% to the top | caller 0.50% on each rail (ideal supplies on its M6 pins); top not run | sign-off `ir` |
| DRC and LVS | no class of error beyond a stock block's | caller passes both (with no LVS deck for the kit, metal and vias are traced to the cells' pins, and the SRAMs are black boxes); top not run | sign-off `drc`, `lvs` |
| line and branch coverage | 90% each | caller 100% of lines and branches; top 100% of lines and 99.7% of branches | `make coverage`, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | top 27 of 30 and 17 of 20; caller 29 of 30 and 19 of 20 with its extra bench | sign-off `mutants` |
| power in the workload window | | caller 31.4 mW at TT with the specification's macro figures | sign-off `power` |
| B0 exposure | at most 4% of instances changed | caller: 4 hold endpoints under 5 ps at FF, 4 nets between 120 and 150 ps, about 8 changes (0.02%); top not run | `make check-b0-exposure B0_SPEF=1` |

## RTL freeze

The caller's RTL is frozen at commit c7f60da, the last change to `rtl/caller` and `rtl/lib`, and the caller is
signed off on it. Its outline at 54% utilization is 186.1 x 173.1 um (core 183.9 x 170.9 um), and the routed
caller fills 54.6% of its core. From here on, every change to the caller's RTL needs a reason from a report, a
review or a failing test.

The top's RTL is not frozen. This pass changed its return paths five times on placement reports (the returned words
chained through the ports, the merges' output stages without clock gates, the call merge's registered chains and
the ports' own grant and ready copies, `runs/top_third_pass.rst`), and the top has no sign-off run yet, so the report
that would freeze it has not been read. The top's outline is 826.7 x 413.4 um, a 2:1 rectangle with 11.8 um
channels between the callers.

The south edge's pin order, which is the read-staging block's, is recorded in `doc/integration.rst` and generated
into `flow/mbc_top/south_pins.txt`; it stays as it is.

## Open items

- The top's first global route on this pass closed M7 over the callers, since M7 was the router's top layer and
  the caller's abstract blocks M1 to M6, and it ended with 5,242 of overflow after 30 passes. With M8 in the router's
  range at no capacity, global route ends with no overflow after 12 passes (`runs/top_third_pass.rst`).
- Timing on the top's global routes reads -281.7 ps of setup (TNS -91.4 ns) and -234.8 ps of hold before repair.
  The worst hold paths run from the callers into registers of `u_port1` and `u_port5` (-234.8 ps at
  `u_port1/reg_ack`) and have not been diagnosed. Repair at global route is off at the top (it had not finished
  `repair_design` in 15 minutes).
- Detailed route of the top ends with no violation after 42 minutes (`runs/top_third_pass.rst`). On the routed
  top the flow's extraction reads -175.0 ps of hold at FF at `u_port1/reg_ack`. The hold swap stage was still
  running when the session stopped, so the top has no final database or GDS yet.
- The top has no sign-off run. The flat timing check and the top's B0 exposure wait for it. The scan shift
  through the top's 36 chains (71,170 flip-flops) passes on the netlist after the third pass's tree.
- The hold ECO stage routes every signal net again after it adds its buffers, which takes about 13 minutes on the
  caller and would take as long as global and detailed route at the top, so the top's hold is left to the
  threshold swaps. Incremental routing of the routed database failed (`runs/top_third_pass.rst`).
- The B0 ECO has not been written. Its configurations (`signoff/*_b0.toml`) exist, and an early run of each on the A0
  constraints fails `sdc`, as it must (`runs/b0_configuration.rst`).
- The flow's stage scripts are shared by both levels, and a stage reruns whenever its settings file or a shared
  script changes, even for a setting or a branch that only the other level or a later stage reads. A change to the
  top's clock tree script reruns the caller's tree stage, which gives the same database.

## Surviving mutants and known weaknesses

Sign-off's `mutants` check passes on both levels, and these mutants survive the benches. Each needs a better
test. None has been written yet.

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
