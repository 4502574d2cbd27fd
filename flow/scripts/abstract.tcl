# Views of the caller for the top. With several corners loaded every view would get the slow clock-to-output,
# and a driving cell on the clock port would be folded into every arc, so each corner has a session of its own
# and the constraints leave the driving cell out. The LEF comes with the slow corner.
set corner $::env(MBC_CORNER)
set build $::env(MBC_BUILD)/mbc_caller
source $::env(MBC_ROOT)/flow/scripts/setup.tcl
open_database $build/$::env(MBC_ABSTRACT_SOURCE).odb $corner

# functional constraints without the driving cell, and with the scan paths that the top times in shift
set routed [file exists $build/$::env(MBC_ABSTRACT_SOURCE).spef]
if {$routed} {
  set ::clock_tree_built 1
}
set ::env(MBC_ABSTRACT) 1
read_constraints $::env(MBC_ROOT)/flow/constraints/mbc_caller.func.sdc
unset_case_analysis [get_ports scan_en]
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $build/$::env(MBC_ABSTRACT_SOURCE).spef
} else {
  estimate_parasitics -placement
}

file mkdir $build/abstract
# The top aligns its registers to the caller's mean register arrival, which the view does not carry.
set arrival_file [open $build/abstract/mbc_caller_$corner.arrival w]
puts $arrival_file [format "%.2f" [mean_clock_arrival clk]]
close $arrival_file

write_timing_model -library_name mbc_caller_$corner -cell_name mbc_caller $build/abstract/mbc_caller_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/mbc_caller.lef
}
