create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 5 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays take 10% instead of 5%.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# shift mode holds scan_en high
set_case_analysis 1 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 150 [current_design]

# Every port gets 3 ns each way against its own clock. Chain 35 runs on cfg_clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]
set config_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* scan_in[35]}]
set config_outputs [get_ports {cfg_ack cfg_rdata* cfg_err scan_out[35]}]
set core_inputs [delete_from_list [all_inputs] [concat [get_ports {clk cfg_clk rst_n cfg_rst_n}] $config_inputs]]
set core_outputs [delete_from_list [all_outputs] $config_outputs]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$config -max 3000 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 3000 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# resets, each against its own clock
# The resets count from the clock's edge at the port and not from a reference register. Their only check is the
# bound below, which the tree's insertion delay would otherwise fill, and they are held to no port budget.
set_input_delay -clock clk -max 420 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock cfg_clk -max 420 [get_ports cfg_rst_n]
set_input_delay -clock cfg_clk -min 0 [get_ports cfg_rst_n]

# rst_n and cfg_rst_n are asynchronous and reach only two-stage synchronizers, so they keep a bound.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# A synchronizer input needs no hold check.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# configuration bridge: request synchronizer and the held word that it qualifies, and busy and acknowledge
# synchronizers and the held response that the acknowledge qualifies
set to_core [get_pins {u_cfg_core/u_request_sync/sync_stage1*/D u_cfg_core/request_*/D u_cfg_core/select*/D}]
set to_port [get_pins {u_cfg_front/u_busy_sync/sync_stage1*/D u_cfg_front/u_ack_sync/sync_stage1*/D
  u_cfg_front/cfg_rdata*/D u_cfg_front/cfg_err*/D}]

# The held words stay unchanged until the handshake beside them returns, so the paths into the core's request
# synchronizer and capture registers keep a bound.
set_max_delay 900 -ignore_clock_latency -from [get_clocks cfg_clk] -to $to_core
# Those crossings need no hold check.
set_false_path -hold -from [get_clocks cfg_clk] -to $to_core
# The paths back into the port's synchronizers and response registers keep the same bound.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to $to_port
# They need no hold check either.
set_false_path -hold -from [get_clocks clk] -to $to_port
