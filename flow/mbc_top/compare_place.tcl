source $::env(MBC_ROOT)/flow/scripts/setup.tcl
set level $::env(MBC_LEVEL)
set settings settings.tcl
if {[info exists ::env(MBC_SETTINGS)]} {
  set settings $::env(MBC_SETTINGS)
}
source $::env(MBC_ROOT)/flow/$level/$settings
set build $::env(MBC_BUILD)/$level
open_database $build/2_floorplan.odb
read_constraints $::env(MBC_ROOT)/flow/constraints/$level.flow.sdc
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer

# a first placement only to find where the flops lie
global_placement -density $place_density -overflow 0.3
source $::env(MBC_ROOT)/flow/scripts/scan_stitch.tcl

# The timing-driven placer keeps the buffers of its trial repairs, and with the middle floorplan's fences it put
# all 9,399 of them in the south strip, which left setup at -1.28 ns. Here it keeps none, for every floorplan,
# and repair_design buffers the placed design.
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0

# Synthesis leaves one tie cell for each constant, whatever its fanout: at the top one TIELO drove 438 inputs in three
# ports, with 5.7 ns of slew on the routed net. A level that sets tie_separation gets a tie cell beside each load.
if {[info exists tie_separation]} {
  repair_tie_fanout -separation $tie_separation TIELOx1_ASAP7_75t_L/L
  repair_tie_fanout -separation $tie_separation TIEHIx1_ASAP7_75t_L/H
}
estimate_parasitics -placement

source $::env(MBC_ROOT)/flow/scripts/fences.tcl

buffer_ports
if {[info exists crossing_buffers]} {
  source $::env(MBC_ROOT)/flow/scripts/caller_nets.tcl
}
if {[info exists south_repeater]} {
  source $::env(MBC_ROOT)/flow/mbc_top/south_repeaters.tcl
}
repair_design -buffer_gain 4.0 {*}$repair_options
join_fences
detailed_placement -max_displacement $max_displacement
if {[info exists crossing_buffers]} {
  size_crossing_drivers
}

# setup repair with sizing, Vt swaps and buffering, then legal again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
join_fences
detailed_placement -max_displacement $max_displacement
check_placement
estimate_parasitics -placement

# reports
if {[info exists crossing_buffers]} {
  report_crossing_moves
}
report_design_area
set vt_count {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr vt_count $vt
  }
}
puts [format "cells by threshold: %s, SLVT %.1f%%" $vt_count [expr {100.0 * [dict get $vt_count SL] / ([dict get $vt_count L] + [dict get $vt_count R] + [dict get $vt_count SL])}]]
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1

# Any finding of check_setup (an unconstrained endpoint, a missing clock, a loop) or a supply pin off the grid
# stops the flow.
utl::teeStringBegin
check_setup
set findings [string trim [utl::teeStringEnd]]
if {$findings ne ""} {
  error "check_setup: $findings"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_place.odb
