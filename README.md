# Marowijne-BC

Marowijne-BC is the GRU pulse-to-base caller of a real-time sequencing analysis chip, in ASAP7 at 1.06 GHz. Eight
hardened caller instances (`mbc_caller`), each with 16 int8 multiply-accumulate lanes and eight SRAM macros, run one
GRU step and a greedy output layer for every pulse. A shared top (`mbc_top`) hands chunks of pulses to whichever caller
has room over 128-bit valid/ready links, and merges the returned hidden states and 64-bit call records onto the
read-staging block's links. Weights, configuration and status go through a request/acknowledge port on its own clock.

![mbc_top after placement](runs/mbc_top_placed.png)

The design is not signed off. Both levels are placed at full size; clock trees, routing, GDS and the sign-off runs
are still to come, so every timing figure below uses ideal clocks and placement parasitics.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS with 5% OCV, 28 ps setup uncertainty | 943 ps (1.06 GHz) | caller WNS -0.5 ps, top WNS -1.2 ps, both placed with ideal clocks | `runs/table.rst`: clean CI path; top with a fabric register per caller |
| caller placed timing before the clock tree | WNS no worse than -47 ps | -0.5 ps | as above |
| sustained throughput, eight callers | at least 8,550 pulses a ms | 8,692 pulses a ms, 976.00 cycles a pulse on every caller | testbench run `test=workload` |
| caller size | 27,000 cells planned, 54,000 ceiling | 41,276 cells, 7,676 flip-flops after synthesis | `runs/caller_timing_repair.rst` |
| top size | 14,000 cells planned, 28,000 ceiling | 8,053 cells after synthesis | `runs/top_first_placement.rst` |
| SLVT share | at most 35% of cells | caller 4.2%, top 0.8% after placement | `make check-slvt` on the placed databases |
| caller utilization | 54% | 52.5% after placement (cells and macros over the core) | caller floorplan check |
| top outline | 2:1 rectangle | 790.3 x 395.3 um | top floorplan check |
| channels between callers | at most 12 um | 12 um | top floorplan check |
| routing layers | callers M1-M6, top M1-M7 | set in the flow and held by the floorplan check | floorplan check |
| mutants caught (sign-off `mutants`) | 85% of 30, 70% of 20 in control | top 27 of 30 and 17 of 20; caller 29 of 30 and 19 of 20 | `signoff run --only mutants`, both levels |
| testbench time | all runs under 40 s | about 28 s for the three runs; the caller-level extra bench 2.2 s | `signoff run --only bench` |
| hold (5 ps A0, 10 ps B0), transitions (150 ps A0, 120 ps B0), IR drop (3%), DRC, LVS | | not measured yet: no clock tree or routing | |
| hold buffers | under 10% of cell area after the ECO | not measured yet | |
| B0 ECO | at most 4% of instances, WNS at or above zero | not started | |

Eight mutants survive and are listed here until a test catches them. In the caller's own run, a sequencer column
that runs on while the engine is idle (no effect found at the ports) and a pulse-link skid buffer that takes a beat
against ready (only reachable in the first cycle after reset, when valids must be low). In the top's run, a bias read
from the wrong weight macro (not yet explained), an inverted in-flight count in a caller's egress, a write that also
marks a weight read done, the lost reset of the sequencer's state store, and two that need more pulses on one caller
than the top's bench can run (pulse FIFO address bit 6 and bit 9 of `PULSES`, both caught by the caller-level bench).

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the model's self-tests, checks the committed vectors against the model, runs the sign-off command's `lock`,
`design`, `bench` and `mutants` checks on both levels, takes the caller through synthesis, floorplan and placement,
holds the placed caller to the floorplan and scan targets, and runs `signoff run --early` on the placed caller and on
the top's netlist. It takes about 25 minutes on 15 cores.

| target | what it does |
| --- | --- |
| `make bench` | the testbench on the RTL through `signoff`, both levels |
| `make caller-place`, `make top-place` | a level through placement, in `build/flow/` |
| `make caller-check`, `make top-check` | the floorplan and scan check on a placed level |
| `make early` | `signoff run --early` on both levels |
| `make check-four-state`, `check-scan-shift`, `check-slvt`, `check-hold-buffers`, `check-flat-timing` | the project's own checks |
| `make vectors`, `make vectors-check`, `make model-test` | the reference model and its vector sets |
| `make model` | the Murphi protocol models (needs the Debian package `rumur`) |

Stages rebuild when the content of their inputs changes. `build/` may be a link to a folder outside the checkout.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, Python 3 and Tcl. `make model` also needs `rumur`.

## Contents

| folder | contents |
| --- | --- |
| `doc/` | the specification (`specification.rst` and the pages it lists), design review and integration notes |
| `rtl/` | the SystemVerilog RTL: `caller/`, `top/`, wrappers in `lib/`, simulation models of the macros in `models/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the vector generator and the Murphi protocol models |
| `tests/` | vector sets (`cases/`) and the developer benches of the engine, shell and top |
| `flow/` | synthesis settings, constraints by level and mode, and the project's own Tcl stages |
| `checks/` | the project's own checks that `signoff` does not make |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that `signoff` reads |
| `runs/` | the run table, run records and layout pictures |
