create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays take 10% instead of 5%.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]

# boundary
# The caller's views for the top are written without the driving cell, which write_timing_model would fold into
# every arc.
if {![info exists ::env(MBC_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_max_transition 150 [current_design]

# links, register fabric, credits and idle, each with the top's share of the cycle
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 520 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 520 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
