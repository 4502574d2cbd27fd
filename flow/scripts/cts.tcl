source $::env(MBC_ROOT)/flow/scripts/setup.tcl
set level $::env(MBC_LEVEL)
source $::env(MBC_ROOT)/flow/$level/settings.tcl
set build $::env(MBC_BUILD)/$level
open_database_corners $build/3_place.odb
set sdc $::env(MBC_ROOT)/flow/constraints/$level.flow.sdc
read_constraints $sdc
source $::env(MBC_ROOT)/flow/scripts/fences.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, at 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# The SRAM clock pins come off the clock before the tree is built. The builder would put them on a macro tree
# of their own, clocked well before the registers, and they are hung back on the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mbc_caller"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins held off the tree"

# tree
repair_clock_inverters
if {![info exists clock_options]} {
  set clock_options {}
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets -apply_ndr none {*}$clock_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each SRAM clock pin goes on the tree net whose slow-corner arrival is nearest the registers' mean arrival less
# the planned skew, among the nets within reach. The skew is the macros' input hold at both corners, so the paths
# into the macros need no delay cells.
proc clock_arrival_ps {pin_name} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk SS] * 1e12}]
}

# Outputs of the buffers that the clock reaches through other buffers alone, never behind a gate, with their
# arrival at SS: {name net arrival x y}.
proc free_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set upstream $inst
    while {$upstream ne "" && [string match BUF* [[$upstream getMaster] getName]]} {
      set driver_net [[$upstream findITerm A] getNet]
      set upstream ""
      if {$driver_net eq "NULL"} {
        break
      }
      foreach driver [$driver_net getITerms] {
        if {[$driver isOutputSignal]} {
          set upstream [$driver getInst]
        }
      }
    }
    if {$upstream ne "" || $driver_net eq "NULL" || [$driver_net getName] ne "clk"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] x y
    lappend taps [list [$inst getName] $net [clock_arrival_ps [$inst getName]/Y] $x $y]
  }
  return $taps
}

if {[llength $macro_clock_pins]} {
  set mean_ps [expr {[mean_clock_arrival clk SS]}]
  set target_ps [expr {$mean_ps - $macro_clock_skew}]
  puts [format "cts: mean register arrival %.1f ps at SS, SRAM clock target %.1f ps" $mean_ps $target_ps]

  set taps [free_taps]

  # Each SRAM gets a buffer of its own beside its clock pins, fed from the tap nearest the target less the
  # buffer's delay.
  set pins_of {}
  foreach entry $macro_clock_pins {
    dict lappend pins_of [[lindex $entry 0] getInst] [lindex $entry 0]
  }
  set count 0
  dict for {inst iterms} $pins_of {
    set pin_box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach tap $taps {
      lassign $tap name net arrival x y
      set distance_um [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance_um > $macro_clock_reach} {
        continue
      }
      set cost [expr {abs($arrival + $macro_clock_buffer_delay - $target_ps) + 0.2 * $distance_um}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $name $net $arrival $distance_um]
      }
    }
    if {$best eq ""} {
      error "cts: [llength $taps] tree nets, none within $macro_clock_reach um of [$inst getName]"
    }
    lassign $best cost name net arrival distance_um
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_buffer_$count]
    set output [odb::dbNet_create $block macro_clock_$count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
      $iterm connect $output
    }
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    $buffer setLocation [expr {$pin_x + $side * 3 * $dbu}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s from %s (%.1f ps at SS, %.0f um away)" [$inst getName] [$net getName] $arrival $distance_um]
    incr count
  }
  estimate_parasitics -placement
}

# Each caller's view holds its own insertion delay (max_clock_tree_path at SS), so its clock pin must arrive that
# much ahead of the top's registers. A caller that the builder left off that mark by more than the threshold is
# hung through a buffer of its own on the free tree net whose arrival makes up the difference.
proc view_insertion_ps {master_name} {
  set file [open $::env(MBC_BUILD)/mbc_caller/abstract/${master_name}_SS.lib]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "cts: no max_clock_tree_path in the view of $master_name"
  }
  return $value
}

set block_count 0
set insertion_ps ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ne "mbc_caller"} {
    continue
  }
  if {$insertion_ps eq ""} {
    set mean_ps [mean_clock_arrival clk SS]
    set taps [free_taps]
    set insertion_ps [view_insertion_ps [$master getName]]
    puts [format "cts: top registers at %.1f ps at SS, callers' insertion %.1f ps" $mean_ps $insertion_ps]
  }
  set clock_pin [$inst findITerm clk]
  set arrival_ps [clock_arrival_ps [$inst getName]/clk]
  set target_ps [expr {$mean_ps - $insertion_ps}]
  if {abs($arrival_ps - $target_ps) <= $block_balance_threshold} {
    puts [format "cts: %s stays at %.1f ps" [$inst getName] $arrival_ps]
    continue
  }
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach tap $taps {
    lassign $tap name net arrival x y
    set distance_um [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance_um > $block_balance_reach} {
      continue
    }
    set cost [expr {abs($arrival + $block_buffer_delay - $target_ps) + 0.05 * $distance_um}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $name $net $arrival $x $y]
    }
  }
  if {$best eq ""} {
    error "cts: no tree net within $block_balance_reach um of [$inst getName]/clk"
  }
  lassign $best cost name net arrival tap_x tap_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $block_buffer] block_clock_buffer_$block_count]
  set output [odb::dbNet_create $block block_clock_$block_count]
  $output setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $clock_pin connect $output
  # The buffer stands halfway between the tap and the pin and splits the long wire. Legalization moves it into the
  # band or a channel.
  $buffer setLocation [expr {($tap_x + $pin_x) / 2}] [expr {($tap_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s from %s (%.1f ps at SS, was %.1f ps, target %.1f ps)" [$inst getName] [$net getName] \
    $arrival $arrival_ps $target_ps]
  incr block_count
}
if {$block_count} {
  estimate_parasitics -placement
}

# The builder balances gated branches against free ones only coarsely, and the port registers sit behind gates
# whose branches came out about 45 ps ahead of the mean. Each gate whose registers arrive early by more than the
# threshold moves to the free tree net within reach whose arrival makes up the difference.
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
      set sinks [concat $sinks [gated_sinks [$output getNet]]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [$inst getName]/CLK
    }
  }
  return $sinks
}

set mean_ps [mean_clock_arrival clk SS]
set taps [free_taps]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set arrivals {}
  foreach pin [gated_sinks $gated] {
    if {![catch {clock_arrival_ps $pin} arrival]} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set shift [expr {$mean_ps - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {$shift < $gate_balance_threshold} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set wanted [expr {[clock_arrival_ps [$inst getName]/CLK] + $shift}]
  lassign [$inst getLocation] gate_x gate_y
  set best ""
  foreach tap $taps {
    lassign $tap name net arrival x y
    set distance_um [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    if {$distance_um > $gate_balance_reach} {
      continue
    }
    set cost [expr {abs($arrival - $wanted) + 0.2 * $distance_um}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $arrival]
    }
  }
  if {$best eq "" || abs([lindex $best 2] - $wanted) > $shift / 2} {
    puts [format "cts: %s stays, its registers %.1f ps early" [$inst getName] $shift]
    continue
  }
  $clock_pin connect [lindex $best 1]
  puts [format "cts: %s to %s, its registers %.1f ps early" [$inst getName] [[lindex $best 1] getName] $shift]
}
estimate_parasitics -placement

# Port budgets count from the mean register arrival, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# legalize the tree, then setup and hold at both corners
join_fences
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
join_fences
detailed_placement -max_displacement $max_displacement
check_placement
estimate_parasitics -placement

global_connect

# reports
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -digits 1
report_design_area

write_db $build/4_cts.odb
