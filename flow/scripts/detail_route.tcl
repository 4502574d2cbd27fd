source $::env(MBC_ROOT)/flow/scripts/setup.tcl
set level $::env(MBC_LEVEL)
source $::env(MBC_ROOT)/flow/$level/settings.tcl
set build $::env(MBC_BUILD)/$level
open_database $build/5_1_grt.odb

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
if {![info exists detail_route_iterations]} {
  set detail_route_iterations 64
}
detailed_route -output_drc $build/5_2_route_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1

set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
write_db $build/5_2_route_unfilled.odb

# Fillers go in after routing, since they carry no pins. Each threshold needs fillers of its own implant.
set fillers {}
foreach vt {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement
check_antennas

write_db $build/5_2_route.odb
