# Callers' clock pins against the top's registers, once more on global-route parasitics. Sourced by
# global_route.tcl at the top, after global route and before repair, inside an incremental global route.
#
# The tree stage aligns the callers' pins to the registers on placement estimates, with clock wires at M5's
# resistance. On the routed top of the third pass the registers then stood 70.1 ps after the callers' own registers at
# SS (98 ps later than estimated) and the callers' pins spread over 83 ps, which cost up to 175 ps of hold at FF
# into the port registers. The global routes give each clock net its layers, so each caller pin whose arrival at SS
# falls short of the registers' mean less the caller's own mean register arrival gets pads in front of its last trunk
# buffer, and the registers' root gets pads if a pin stands late. New pads sit beside the buffer they feed and are
# legalized and routed with the rest of the increment.

proc align_arrival_ps {pin_name} {
  sta::find_timing
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk SS] * 1e12}]
}

proc align_caller_inner_ps {} {
  set path $::env(MBC_BUILD)/mbc_caller/abstract/mbc_caller_SS.arrival
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  if {![string is double -strict $text]} {
    error "clock align: no mean register arrival in $path"
  }
  return $text
}

# a buffer of the given master in front of an input pin, at the pin's cell
proc align_pad {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

proc align_measure {} {
  global align_callers
  estimate_parasitics -global_routing
  set result {}
  foreach name $align_callers {
    dict set result $name [align_arrival_ps $name/clk]
  }
  dict set result registers [mean_clock_arrival clk SS]
  return $result
}

proc align_report {label arrivals inner} {
  global align_callers
  set times {}
  foreach name $align_callers {
    lappend times [dict get $arrivals $name]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set registers [dict get $arrivals registers]
  puts [format "clock align: %s callers %.1f ps (%.1f to %.1f), registers %.1f ps, %.1f ps from the callers' registers at SS" \
    $label $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $registers [expr {$registers - $mean - $inner}]]
  return [list [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [expr {$registers - $mean - $inner}]]
}

set block [ord::get_db_block]
set align_callers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mbc_caller"} {
    lappend align_callers [$inst getName]
  }
}
set align_callers [lsort $align_callers]
set inner [align_caller_inner_ps]

# Taps of the balanced trunk (flow/scripts/cts.tcl), aligned again on global-route parasitics. The tree stage pads each
# tap to the latest on placement estimates, but on the sixth pass's global routes the taps' registers still stood up
# to 22 ps apart, since the trunk's 100 um segments route on the upper layers and the estimate does not know which.
# A tap whose sampled registers' mean arrival falls short of the latest tap's by more than twice the tolerance gets
# pads of route_align_tap_pad in front of its buffer: one first, which gives the tap's step, then as many as the
# rest of the shortfall rounds to. A pad takes about 20 ps, so a tap that is then still short by more than the
# tolerance takes the size of tap buffer, from route_align_tap_sizes, that brings it nearest the latest tap.
proc align_tap_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        set pins [concat $pins [align_tap_registers [$output getNet]]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [$inst getName]/CLK
    }
  }
  return $pins
}

proc align_tap_means {samples} {
  estimate_parasitics -global_routing
  set means {}
  dict for {index sample} $samples {
    set sum 0
    foreach pin $sample {
      set sum [expr {$sum + [align_arrival_ps $pin]}]
    }
    dict set means $index [expr {$sum / [llength $sample]}]
  }
  return $means
}

proc align_tap_report {label means} {
  set values [dict values $means]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  puts [format "clock align: taps %s %.1f to %.1f ps at SS, spread %.1f ps" $label $earliest $latest \
    [expr {$latest - $earliest}]]
  dict for {index mean} $means {
    puts [format "clock align:   clock_tap_%d %.1f ps" $index $mean]
  }
  return [expr {$latest - $earliest}]
}

if {[info exists clock_taps] && [info exists route_align_tap_pad]} {
  set samples {}
  set tap_ends {}
  for {set index 0} {$index < $clock_taps} {incr index} {
    set tap_net [$block findNet clock_tap_${index}_clk]
    set tap_inst [$block findInst clock_tap_$index]
    if {$tap_net eq "NULL" || $tap_inst eq "NULL"} {
      error "clock align: no clock_tap_$index in the database"
    }
    set pins [align_tap_registers $tap_net]
    if {![llength $pins]} {
      error "clock align: clock_tap_$index reaches no register"
    }
    set sample {}
    for {set position 0} {$position < [llength $pins]} {incr position 7} {
      lappend sample [lindex $pins $position]
    }
    dict set samples $index $sample
    dict set tap_ends $index [$tap_inst findITerm A]
  }
  set means [align_tap_means $samples]
  align_tap_report "after global route:" $means
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set tap_steps {}
  set tap_pads 0
  for {set round 0} {$round < 2} {incr round} {
    set before $means
    set added {}
    dict for {index mean} $means {
      set short [expr {$latest - $mean}]
      if {$round == 0} {
        set number [expr {$short > 2 * $trunk_tolerance ? 1 : 0}]
      } elseif {[dict exists $tap_steps $index]} {
        set number [expr {int(round($short / [dict get $tap_steps $index]))}]
      } else {
        set number 0
      }
      for {set count 0} {$count < $number} {incr count} {
        dict set tap_ends $index [align_pad [dict get $tap_ends $index] $route_align_tap_pad \
          clock_tap_${index}_route_pad_$tap_pads]
        incr tap_pads
        dict incr added $index
      }
    }
    if {![dict size $added]} {
      break
    }
    set means [align_tap_means $samples]
    if {$round == 0} {
      dict for {index number} $added {
        set step [expr {([dict get $means $index] - [dict get $before $index]) / $number}]
        if {$step < 1} {
          error [format "clock align: a %s in front of clock_tap_%d adds only %.2f ps" $route_align_tap_pad $index $step]
        }
        dict set tap_steps $index $step
      }
    }
  }
  align_tap_report "after $tap_pads pads at the taps:" $means

  # sizes of the tap buffers, all short taps at once, since each tap buffer loads only its own trunk end
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set short_taps {}
  dict for {index mean} $means {
    if {$latest - $mean > $trunk_tolerance} {
      lappend short_taps $index
    }
  }
  if {[llength $short_taps]} {
    set best {}
    foreach index $short_taps {
      set master [[[$block findInst clock_tap_$index] getMaster] getName]
      dict set best $index [list [expr {abs($latest - [dict get $means $index])}] $master]
    }
    foreach master $route_align_tap_sizes {
      foreach index $short_taps {
        [$block findInst clock_tap_$index] swapMaster [[ord::get_db] findMaster $master]
      }
      set trial [align_tap_means $samples]
      foreach index $short_taps {
        set miss [expr {abs($latest - [dict get $trial $index])}]
        if {$miss < [lindex [dict get $best $index] 0]} {
          dict set best $index [list $miss $master]
        }
      }
    }
    foreach index $short_taps {
      [$block findInst clock_tap_$index] swapMaster [[ord::get_db] findMaster [lindex [dict get $best $index] 1]]
      puts [format "clock align: clock_tap_%d takes %s" $index [lindex [dict get $best $index] 1]]
    }
    set means [align_tap_means $samples]
    align_tap_report "after sizing the taps:" $means
  }
}

set arrivals [align_measure]
align_report "after global route:" $arrivals $inner

# the registers' root is padded while the latest pin stands later than the registers allow
set latest 0
foreach name $align_callers {
  set latest [expr {max($latest, [dict get $arrivals $name])}]
}
set root [[$block findInst tree_root_buffer] findITerm A]
set count 0
while {$latest + $inner - [dict get $arrivals registers] > $trunk_tolerance && $count < 12} {
  set root [align_pad $root $route_align_pad route_tree_pad_$count]
  incr count
  set arrivals [align_measure]
}
if {$count} {
  puts "clock align: $count pads at the registers' root"
}

# Each early pin gets pads in rounds: the first pad of each caller gives its step, and the rest follow from it.
set ends {}
foreach name $align_callers {
  set driver ""
  foreach iterm [[[[$block findInst $name] findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "clock align: no driver on the clock pin of $name"
  }
  dict set ends $name [$driver findITerm A]
}
set steps {}
set added {}
set pads 0
for {set round 0} {$round < 4} {incr round} {
  set target [expr {[dict get $arrivals registers] - $inner}]
  set before $arrivals
  set placed 0
  foreach name $align_callers {
    set short [expr {$target - [dict get $arrivals $name]}]
    if {$short <= $trunk_tolerance} {
      continue
    }
    set number 1
    if {[dict exists $steps $name]} {
      set number [expr {max(0, int(round($short / [dict get $steps $name])))}]
    }
    for {set index 0} {$index < $number} {incr index} {
      dict set ends $name [align_pad [dict get $ends $name] $route_align_pad ${name}_route_pad_$pads]
      incr pads
      incr placed
      dict incr added $name
    }
  }
  if {!$placed} {
    break
  }
  set arrivals [align_measure]
  foreach name $align_callers {
    if {![dict exists $steps $name] && [dict exists $added $name]} {
      set step [expr {([dict get $arrivals $name] - [dict get $before $name]) / [dict get $added $name]}]
      if {$step < 1} {
        error [format "clock align: a %s in front of %s adds only %.2f ps" $route_align_pad $name $step]
      }
      dict set steps $name $step
    }
  }
}
lassign [align_report "after $pads pads on the callers' trunks:" $arrivals $inner] spread offset
join_fences
detailed_placement -max_displacement $max_displacement
