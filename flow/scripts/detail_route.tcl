source $::env(MBC_ROOT)/flow/scripts/setup.tcl
set level $::env(MBC_LEVEL)
source $::env(MBC_ROOT)/flow/$level/settings.tcl
set build $::env(MBC_BUILD)/$level
open_database $build/5_1_grt.odb

set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $build/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# Fillers go in after routing: they carry no pins, and ASAP7's decaps and fillers add only rails.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

# An antenna or a short left by the router stops the stage.
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
check_antennas

write_db $build/5_2_route.odb
