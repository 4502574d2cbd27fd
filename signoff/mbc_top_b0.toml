include = "signoff/mbc_top_base.limits.toml"
design = "designs/mbc_top.json"
patience = 4

# -D constraints=mbc_top times this configuration on the A0 constraints, which must fail sdc. The caller's views
# are those of its B0 ECO, their timing views with the derate gap of the caller's input paths in their input checks
# (make caller-b0-margined-views); -D caller_views=build/flow/mbc_caller/abstract -D caller_libs=build/flow/mbc_caller/abstract_margin
# picks the A0 ones that the A0 top signs off with.
[vars]
constraints = "mbc_top_b0"
caller_views = "build/flow/mbc_caller/eco/abstract"
caller_libs = "build/flow/mbc_caller/eco/abstract_margin"

# netlist of A0, since B0 changes no logic
[files]
synth = "build/flow/mbc_top/1_synth.v"
odb = "build/flow/mbc_top/eco/7_eco.odb"
gds = "build/flow/mbc_top/eco/7_eco.gds"

[frozen]
start = "build/flow/mbc_top/a0_eco_6/7_eco.odb"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "B0 is an ECO on the routed A0 top that only adds and resizes cells, with outline, pins and clock tree unchanged"

# B0 hold uncertainty and data-net transition limit
[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "clk"
modes = ["func"]
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
uncertainty_ns = [0.010, 0.028]

# The ECO may add or resize at most 4% of the A0 instances.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 4.0

[[mode]]
name = "func"
sdc = ["flow/constraints/$constraints.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/$constraints.shift.sdc"]

# the hardened caller, through its own level's views
[[macro]]
name = "mbc_caller"
lef = "$caller_views/mbc_caller.lef"
gds = "build/flow/mbc_caller/eco/7_eco.gds"
lib = { slow = "$caller_libs/mbc_caller_SS.lib", typical = "$caller_libs/mbc_caller_TT.lib", fast = "$caller_libs/mbc_caller_FF.lib" }

# run-time copies of the kit's views without their power tables, so that macro power is the specification's alone
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]
lib = { typical = "build/flow/macros/fakeram_256x128.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]
lib = { typical = "build/flow/macros/fakeram7_64x256.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
lib = { typical = "build/flow/macros/fakeregfile_128x64.lib" }

# configuration bridge and resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside resets, each taken through a two-stage synchronizer in every domain that it clears or informs"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_front.front_request", "u_cfg_core.core_ack", "u_cfg_core.core_busy"]
reason = "the bridge's request, acknowledge and busy flags, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_front.front_we", "u_cfg_front.front_addr", "u_cfg_front.front_wdata", "u_cfg_core.core_err", "u_cfg_core.core_rdata"]
reason = "held stable by the four-phase handshake while the synchronized request or acknowledge selects them"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in shift the resets are held inactive by the tester, and the chains stay within their own clock"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_caller*.scan_in"]
modes = ["func"]
reason = "the callers' scan inputs reach only the scan multiplexers of their first flops, which scan_en = 0 holds on the functional data in func; shift times the chains against clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after floorplan and placement"

[power]
# The bench steps cfg_clk to fast_cfg_ns (0.23 ns by default) inside the workload, which the func mode signs off at 10
# ns, so the power run keeps the signed-off period, as in signoff/mbc_top.toml.
workload = "test=workload +fast_cfg_ns=10 +watchdog=1000000"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
