# Nets between the south strip and the band would cross a lower caller, where the top has only M7 and no rows.
# Each such net gets a chain of repeaters up a side channel instead, inserted before repair_design so that repair
# only buffers the ends of the chain. Sourced by the placement stage where a level sets south_repeater.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# lower row and the channels beside it
set lower {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    lappend lower [$inst getBBox]
  }
}
set row_bottom [tcl::mathfunc::min {*}[lmap box $lower {$box yMin}]]
set row_top [tcl::mathfunc::max {*}[lmap box $lower {$box yMax}]]
set channel [$block findRegion channel]
set gaps {}
foreach box [$channel getBoundaries] {
  if {[$box yMin] <= $row_bottom && [$box yMax] >= $row_top} {
    lappend gaps [list [$box xMin] [$box xMax]]
  }
}
if {![llength $gaps]} {
  error "no channel beside the lower callers"
}
if {![llength [$channel getGroups]]} {
  odb::dbGroup_create $channel channel
}
set channel_group [lindex [$channel getGroups] 0]

# nets with ends on both sides of the lower row, clock nets left to the clock tree
proc side {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$y < $::row_bottom} {
    return south
  } elseif {$y > $::row_top} {
    return band
  }
  return middle
}

set south_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[get_property [get_pins [$iterm getName]] is_clock]} {
      set loads {}
      break
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads] || [side $driver] eq "middle"} {
    continue
  }
  set far [lmap load $loads {expr {[side $load] ni [list [side $driver] middle] ? $load : [continue]}}]
  if {[llength $far]} {
    lappend south_nets [list $driver $far]
  }
}

# Each net takes the channel that adds the least to its path, and its repeaters stand evenly up the channel.
# The runs between repeaters are kept from repair once every chain is built, so that repair neither buffers them
# nor takes a repeater out. Kept repeaters instead stopped repair_design with RSZ-3006 on the nets into them.
set count [expr {int(ceil(double($row_top - $row_bottom) / $micron / $south_repeater_spacing))}]
set step [expr {double($row_top - $row_bottom) / $count}]
set repeaters {}
set runs {}
set per_gap {}
foreach south_net $south_nets {
  lassign $south_net driver far
  set driver_x [lindex [$driver getAvgXY] 1]
  set far_x 0.0
  foreach load $far {
    set far_x [expr {$far_x + [lindex [$load getAvgXY] 1] / double([llength $far])}]
  }
  set best ""
  foreach gap $gaps {
    set middle [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
    set cost [expr {abs($driver_x - $middle) + abs($far_x - $middle)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $middle]
    }
  }
  set x [expr {double([lindex $best 1]) / $micron}]
  dict incr per_gap [format %.1f $x]

  # from the far end back to the driver, each repeater driving the one after it
  set upward [expr {[side $driver] eq "south"}]
  set pins [lmap load $far {get_pins [$load getName]}]
  for {set index 0} {$index < $count} {incr index} {
    set position [expr {$upward ? $count - 1 - $index : $index}]
    set y [expr {($row_bottom + ($position + 0.5) * $step) / $micron}]
    set repeater [insert_buffer -load_pins $pins -buffer_cell $south_repeater -location [list $x $y] \
      -buffer_name south_repeater -net_name south_run]
    $channel_group addInst [$block findInst [get_full_name $repeater]]
    lappend repeaters $repeater
    if {$index > 0} {
      lappend runs [get_nets -of_objects [get_pins [get_full_name $repeater]/Y]]
    }
    set pins [get_pins [get_full_name $repeater]/A]
  }
}
if {[llength $runs]} {
  set_dont_touch $runs
}
puts "south repeaters: [llength $south_nets] nets cross the lower callers, [llength $repeaters] repeaters,\
  nets by channel x: $per_gap"
