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
