source $::env(MBC_ROOT)/flow/scripts/setup.tcl
set level $::env(MBC_LEVEL)
source $::env(MBC_ROOT)/flow/$level/settings.tcl
set build $::env(MBC_BUILD)/$level
open_database $build/5_4_hold_eco.odb
set block [ord::get_db_block]

# Extraction drops the router's patches from the wires, so the hand-off views are written first.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/6_final_logic.v

# extraction with the platform's rules, one set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_final.spef

# The timer takes the extracted parasitics only from the SPEF.
read_spef $build/6_final.spef

# constraints on the extracted tree, which picks the port budgets' reference register
set ::clock_tree_built 1
read_constraints $::env(MBC_ROOT)/flow/constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# reports at SS, functional mode
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area
