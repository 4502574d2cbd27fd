source $::env(MBC_ROOT)/flow/scripts/setup.tcl
set level $::env(MBC_LEVEL)
source $::env(MBC_ROOT)/flow/$level/settings.tcl
source $::env(MBC_ROOT)/flow/scripts/fences.tcl
set build $::env(MBC_BUILD)/$level
open_database_corners $build/4_cts.odb
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(MBC_ROOT)/flow/constraints/$level.flow.sdc
set_propagated_clock [all_clocks]

# global route
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
foreach {layers adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The global router blocks its top layer over a block whose obstructions reach the layer below, so at the top M7
# was closed over the callers. A ceiling layer above the top one, with no capacity, keeps it open, and detailed
# routing stays below it.
if {[info exists global_route_ceiling]} {
  set_routing_layers -signal M2-$global_route_ceiling -clock M4-$global_route_ceiling
  foreach {layers adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  set_global_routing_layer_adjustment $global_route_ceiling 1.0
}
if {![info exists global_route_options]} {
  set global_route_options {-congestion_iterations 50}
}
global_route {*}$global_route_options -congestion_report_file $build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route: before repair"
report_tns
report_worst_slack -max
report_worst_slack -min

# the callers' clock pins aligned again to the registers on global-route parasitics (flow/scripts/route_clock_align.tcl)
if {[info exists route_align_pad]} {
  global_route -start_incremental
  source $::env(MBC_ROOT)/flow/scripts/route_clock_align.tcl
  global_route -end_incremental -congestion_report_file $build/5_1_congestion_align.rpt
  estimate_parasitics -global_routing
  align_report "after the increment:" [align_measure] $inner
  report_tns
  report_worst_slack -max
  report_worst_slack -min
}

# repair on global-route parasitics, each change legalized and rerouted
if {![info exists repair_at_route] || $repair_at_route} {
  if {![info exists repair_design_at_route] || $repair_design_at_route} {
    global_route -start_incremental
    repair_design {*}$repair_options
    join_fences
    detailed_placement -max_displacement $max_displacement
    global_route -end_incremental -congestion_report_file $build/5_1_congestion_design.rpt
  }

  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
  join_fences
  detailed_placement -max_displacement $max_displacement
  global_route -end_incremental -congestion_report_file $build/5_1_congestion_timing.rpt
}
check_placement

# reports, ahead of antenna repair, which may drop the global routes that the estimate reads
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

# antennas
repair_antennas -iterations 5 -ratio_margin 20
check_antennas
global_connect

write_db $build/5_1_grt.odb
