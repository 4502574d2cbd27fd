# What the caller's timing views leave out at its inputs: for each data input, the worst setup and hold slack from the
# port with the clock ideal at the clk port, once without and once with the on-chip variation derates of the
# caller's constraints. write_timing_model takes the internal clock and data delays without derates, so the
# difference is how much more the top would need at that pin than the view asks for. One corner a session.
# MBC_GAP_SOURCE names another routed caller database under the caller's build folder (the B0 ECO's eco/7_eco), whose
# parasitics stand beside it a corner a file.
set corner $::env(MBC_CORNER)
set build $::env(MBC_BUILD)/mbc_caller
source $::env(MBC_ROOT)/flow/scripts/setup.tcl
if {[info exists ::env(MBC_GAP_SOURCE)]} {
  set source $build/$::env(MBC_GAP_SOURCE)
  set spef ${source}_$corner.spef
} else {
  set source $build/6_final
  set spef $build/6_final.spef
}
open_database $source.odb $corner
set ::clock_tree_built 1
create_clock -name clk -period 943 [get_ports clk]
set_propagated_clock [all_clocks]
# scan_en stays free, as in the views, which carry the shift paths that the top times in shift mode
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay -clock clk 0 $inputs
set_output_delay -clock clk 0 [all_outputs]
read_spef $spef

proc input_slacks {} {
  set result {}
  foreach port $::inputs {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
      error "caller_view_gap: [get_full_name $port] has no setup or hold check ($setup, $hold)"
    }
    dict set result [get_full_name $port] [list $setup $hold]
  }
  return $result
}

set plain [input_slacks]
# the caller's on-chip variation, as in flow/constraints/mbc_caller.func.sdc
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set derated [input_slacks]

set sums {0 0}
set worst {0 "" 0 ""}
set file [open $::env(MBC_OUT) w]
puts $file "# input setup_gap_ps hold_gap_ps at $corner (caller_view_gap.tcl, generated)"
dict for {name pair} $plain {
  lassign $pair setup0 hold0
  lassign [dict get $derated $name] setup1 hold1
  set setup_gap [expr {$setup0 - $setup1}]
  set hold_gap [expr {$hold0 - $hold1}]
  puts $file [format "%s %.2f %.2f" $name $setup_gap $hold_gap]
  lset sums 0 [expr {[lindex $sums 0] + $setup_gap}]
  lset sums 1 [expr {[lindex $sums 1] + $hold_gap}]
  if {$setup_gap > [lindex $worst 0]} {lset worst 0 $setup_gap; lset worst 1 $name}
  if {$hold_gap > [lindex $worst 2]} {lset worst 2 $hold_gap; lset worst 3 $name}
}
close $file
set count [dict size $plain]
puts [format "caller_view_gap %s: %d inputs, setup gap %.1f ps on average, at most %.1f ps (%s); hold gap %.1f ps on average, at most %.1f ps (%s)" \
  $corner $count [expr {[lindex $sums 0] / $count}] [lindex $worst 0] [lindex $worst 1] \
  [expr {[lindex $sums 1] / $count}] [lindex $worst 2] [lindex $worst 3]]
