source $::env(MBC_ROOT)/flow/scripts/setup.tcl
set level $::env(MBC_LEVEL)
source $::env(MBC_ROOT)/flow/$level/settings.tcl
source $::env(MBC_ROOT)/flow/scripts/fences.tcl
set build $::env(MBC_BUILD)/$level
open_database_corners $build/5_2_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
puts "hold eco: $count threshold swaps"

# Extraction drops the detailed router's patches from the database, so the database with the swaps is written
# before it. Without buffers it is the stage's result: written after extraction, the routed top had lost its patches
# and showed 34,291 M2 minimum-area violations at sign-off.
write_db $build/5_4_hold_eco.odb

# extraction as in the final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/5_4_hold_eco_before.spef
read_spef $build/5_4_hold_eco_before.spef

set ::clock_tree_built 1
read_constraints $::env(MBC_ROOT)/flow/constraints/$level.flow.sdc
set_propagated_clock [all_clocks]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc hold_slack_ps {pin} {
  set path [lindex [find_timing_paths -path_delay min -scenes FF -to $pin -group_path_count 1] 0]
  return [ps [$path slack]]
}

proc setup_slack_ps {pin} {
  set path [lindex [find_timing_paths -path_delay max -scenes SS -to $pin -group_path_count 1] 0]
  return [ps [$path slack]]
}

# Every cell and its master before the ECO's edits: only new and resized cells move in legalization.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Electrical repair on the extracted parasitics, for a level that sets eco_repair_options. Repair on global routes
# stops at the top with GRT-0183 (heap underflow in the router's incremental 3D maze), and the tree stage's repair
# sees placement estimates, which miss the detours of nets that cross the callers: the fourth pass's routed top had
# 2,322 pins over 150 ps at SS. The new buffers' nets are timed without parasitics until the final extraction.
set repaired 0
if {[info exists eco_repair_options]} {
  set count_before [llength [$block getInsts]]
  repair_design {*}$eco_repair_options
  set repaired [expr {[llength [$block getInsts]] - $count_before}]
  puts "hold eco: repair_design added $repaired cells"
}

# Setup repair on the same parasitics, by sizing, threshold swaps and pin swaps, for a level that sets
# eco_setup_sequence. Sized cells are legalized with the new ones.
if {[info exists eco_setup_sequence]} {
  repair_timing -setup -repair_tns 100 -sequence $eco_setup_sequence
  set repaired 1
}

# Endpoints that the swaps left under the target get delay buffers in front of their data pin, one at a time,
# while the setup slack at the slow corner stays above the floor by a buffer's delay there. New wires are timed
# without parasitics until the final extraction, so the buffers stand next to their pins.
if {![info exists hold_eco_buffer]} {
  set hold_eco_buffer BUFx2_ASAP7_75t_R
}
if {![info exists hold_eco_depth]} {
  set hold_eco_depth 3
}
if {![info exists hold_eco_setup_cost]} {
  set hold_eco_setup_cost 20
}
set misses {}
foreach end [find_timing_paths -path_delay min -scenes FF -slack_max $hold_swap_target -group_path_count 100000 \
               -endpoint_path_count 1] {
  lappend misses [get_full_name [$end pin]]
}
set buffers {}
foreach name $misses {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    puts "hold eco: $name is a block pin, left alone"
    continue
  }
  lassign [$inst getLocation] x y
  set slack [hold_slack_ps $pin]
  set added 0
  while {$slack < $hold_swap_target && $added < $hold_eco_depth} {
    if {[setup_slack_ps $pin] < $hold_swap_setup_floor + $hold_eco_setup_cost} {
      puts [format "hold eco: %s stays at %.2f ps, setup %.2f ps" $name $slack [setup_slack_ps $pin]]
      break
    }
    set index [expr {[llength $buffers] / 2}]
    insert_buffer -buffer_cell $hold_eco_buffer -load_pins $pin -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name hold_eco_$index -net_name hold_eco_net_$index
    lappend buffers $name hold_eco_$index
    incr added
    set slack [hold_slack_ps $pin]
    puts [format "hold eco: hold_eco_%d in front of %s, hold %.2f ps, setup %.2f ps" $index $name $slack \
      [setup_slack_ps $pin]]
  }
}
puts "hold eco: [expr {[llength $buffers] / 2}] buffers for [llength $misses] endpoints under $hold_swap_target ps"

# Only the new cells move, into the sites that the fillers free. Incremental routing of a database that another
# session routed left guides that missed the pins of untouched nets, so the signal wires are routed again from the
# unchanged placement.
if {[llength $buffers] || $repaired} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # New cells of a fenced level join their nearest fence. Repair may leave a buffer over a block, far from a row,
  # so a level that repairs here gives the legalizer its reach.
  join_fences
  if {[info exists eco_max_displacement]} {
    detailed_placement -max_displacement $eco_max_displacement
  } else {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set ceiling [expr {[info exists global_route_ceiling] ? $global_route_ceiling : $max_routing_layer}]
  set_routing_layers -signal M2-$ceiling -clock M4-$ceiling
  foreach {layers adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  if {$ceiling ne $max_routing_layer} {
    set_global_routing_layer_adjustment $ceiling 1.0
  }
  if {![info exists global_route_options]} {
    set global_route_options {-congestion_iterations 50}
  }
  global_route {*}$global_route_options -congestion_report_file $build/5_4_hold_eco_congestion.rpt
  if {![info exists detail_route_iterations]} {
    set detail_route_iterations 64
  }
  set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
  detailed_route -output_drc $build/5_4_hold_eco_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
  puts "hold eco: detailed route, [detailed_route_num_drvs] violations"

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
  write_db $build/5_4_hold_eco.odb
}
