source $::env(MBC_ROOT)/flow/scripts/setup.tcl
set level $::env(MBC_LEVEL)
source $::env(MBC_ROOT)/flow/$level/settings.tcl
set build $::env(MBC_BUILD)/$level
open_database $build/5_2_route.odb
set block [ord::get_db_block]

# Threshold swaps of the hold stage. Each new master must be the same cell at another threshold, with the same
# size and pins, so that the routed wires still fit.
proc footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] {} cell
  return [list $cell [$master getWidth] [$master getHeight] [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]]
}

set file [open $build/5_3_hold_swaps.txt]
set count 0
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)$} $line -> name master_name]} {
    error "5_3_hold_swaps.txt line $number: cannot read \"$line\""
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "5_3_hold_swaps.txt line $number: no instance $name"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "5_3_hold_swaps.txt line $number: no master $master_name"
  }
  if {[footprint $master] ne [footprint [$inst getMaster]]} {
    error "5_3_hold_swaps.txt line $number: $master_name is not a footprint of [[$inst getMaster] getName]"
  }
  if {![$inst swapMaster $master]} {
    error "5_3_hold_swaps.txt line $number: $name refuses $master_name"
  }
  incr count
}
close $file
puts "final: $count threshold swaps"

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
