source $::env(MBC_ROOT)/flow/scripts/setup.tcl
source $::env(MBC_ROOT)/flow/mbc_top/settings.tcl
set build $::env(MBC_BUILD)/mbc_top
open_database $build/3_place.odb
read_constraints $::env(MBC_ROOT)/flow/constraints/mbc_top.flow.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# No clock tree is built, so the clocks stay ideal. Their nets are marked special, which global routing skips,
# so that thousands of unbuffered clock pins do not stand in for a tree.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [get_property [get_pins [$iterm getName]] is_clock]} {
      lappend clock_nets $net
      $net setSpecial
      break
    }
  }
}

# global route with the flow's layers, adjustments and ceiling (flow/scripts/global_route.tcl)
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
foreach {layers adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
if {[info exists global_route_ceiling]} {
  set_routing_layers -signal M2-$global_route_ceiling -clock M4-$global_route_ceiling
  foreach {layers adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  set_global_routing_layer_adjustment $global_route_ceiling 1.0
}
utl::teeStringBegin
global_route {*}$global_route_options -congestion_report_file $build/5_1_congestion.rpt -verbose
set route_log [utl::teeStringEnd]
set overflow ""
set wire_length ""
set usage ""
foreach line [split $route_log "\n"] {
  regexp {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> usage overflow
  regexp {Total wirelength: (\d+) um} $line -> wire_length
}
if {$overflow eq "" || $wire_length eq ""} {
  error "no overflow or wire length in the global router's report"
}
set routed_clock_nets [llength [lmap net $clock_nets {expr {[llength [$net getGuides]] ? $net : [continue]}}]]
puts "compare: [llength $clock_nets] clock nets left to ideal clocks, $routed_clock_nets of them with guides"
if {$routed_clock_nets} {
  error "global routing routed clock nets"
}
estimate_parasitics -global_routing

# timing on global-route parasitics
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_total [sta::total_negative_slack_cmd max]

# A net crosses a caller row when its guides reach past both edges of the row, over a caller or up a side
# channel, and it runs in the row when they reach 40 um or more into it. Callers' outlines less a margin tell the
# nets that go over a caller from those that only reach its pins.
set margin [expr {10 * $micron}]
set reach [expr {40 * $micron}]
set callers {}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bounds [$inst getBBox]
    lappend callers [list [expr {[$bounds xMin] + $margin}] [expr {[$bounds yMin] + $margin}] \
      [expr {[$bounds xMax] - $margin}] [expr {[$bounds yMax] - $margin}]]
    dict set rows [$bounds yMin] [$bounds yMax]
  }
}

proc crossing {net} {
  set low ""
  set high ""
  set over 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {$low eq "" || [$box yMin] < $low} {
      set low [$box yMin]
    }
    if {$high eq "" || [$box yMax] > $high} {
      set high [$box yMax]
    }
    foreach caller $::callers {
      lassign $caller x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set over 1
      }
    }
  }
  set crossed 0
  set inside 0
  if {$low ne ""} {
    dict for {y0 y1} $::rows {
      if {$low < $y0 + $::margin && $high > $y1 - $::margin} {
        set crossed 1
      }
      if {min($high, $y1) - max($low, $y0) >= $::reach} {
        set inside 1
      }
    }
  }
  return [list $crossed $inside $over]
}

# Data nets by the worst slew at their loads at SS, on global-route parasitics. Callers' input pins count as
# loads, output ports do not, since a port buffer stands beside each. A net that runs in a row without crossing
# it is a piece of a crossing that repair has cut.
set counts {150 0 120 0}
set crossing_counts {150 0 120 0}
set worst 0
set worst_net ""
set crossing_nets 0
set row_nets 0
set over_callers 0
set crossing_worst 0
set over_lines {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set slew 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  lassign [crossing $net] crossed inside over
  incr crossing_nets $crossed
  incr row_nets $inside
  incr over_callers $over
  if {$inside} {
    set crossing_worst [expr {max($crossing_worst, $slew)}]
  }
  foreach limit {150 120} {
    if {$slew > $limit} {
      dict incr counts $limit
      if {$inside} {
        dict incr crossing_counts $limit
      }
    }
  }
  if {$slew > 150} {
    set where [lindex {{} {in a row}} $inside]
    if {$crossed} {
      set where "crosses a row"
    }
    lappend over_lines [list $slew [$net getName] $where [lindex {{} {over a caller}} $over]]
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_net [$net getName]
  }
}
puts "compare: data nets over 150 ps at SS, worst first"
foreach line [lrange [lsort -real -decreasing -index 0 $over_lines] 0 19] {
  lassign $line slew name crossed over
  puts [format "  %7.1f ps  %-40s %s %s" $slew $name $crossed $over]
}

# Routing demand in the band from the guides: wire on each layer against the layer's tracks over the band,
# in all and in the fullest 20 um stretch. Pin access on M1 is left out, and power straps are not taken off
# the tracks.
set band [$block findRegion band]
set band_y0 [tcl::mathfunc::min {*}[lmap box [$band getBoundaries] {$box yMin}]]
set band_y1 [tcl::mathfunc::max {*}[lmap box [$band getBoundaries] {$box yMax}]]
set core [$block getCoreArea]
set stretch [expr {20 * $micron}]
set demand {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set y0 [expr {max([$box yMin], $band_y0)}]
    set y1 [expr {min([$box yMax], $band_y1)}]
    if {$y1 <= $y0} {
      continue
    }
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] < 2} {
      continue
    }
    set name [$layer getName]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      for {set bin [expr {[$box xMin] / $stretch}]} {$bin * $stretch < [$box xMax]} {incr bin} {
        set length [expr {min([$box xMax], ($bin + 1) * $stretch) - max([$box xMin], $bin * $stretch)}]
        dict incr demand "$name $bin" $length
      }
    } else {
      dict incr demand "$name [expr {([$box xMin] + [$box xMax]) / 2 / $stretch}]" [expr {$y1 - $y0}]
    }
  }
}
set band_lines {}
set band_total 0.0
set band_tracks 0.0
foreach layer [lsort [lsort -unique [lmap key [dict keys $demand] {lindex $key 0}]]] {
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  set tracks [expr {double([$core xMax] - [$core xMin]) * ($band_y1 - $band_y0) / $pitch}]
  set stretch_tracks [expr {double($stretch) * ($band_y1 - $band_y0) / $pitch}]
  set sum 0.0
  set fullest 0.0
  dict for {key length} $demand {
    if {[lindex $key 0] eq $layer} {
      set sum [expr {$sum + $length}]
      set fullest [expr {max($fullest, $length)}]
    }
  }
  set band_total [expr {$band_total + $sum}]
  set band_tracks [expr {$band_tracks + $tracks}]
  lappend band_lines [format "%-4s %9.0f um of %9.0f um of tracks, %5.1f%%, fullest stretch %5.1f%%" $layer \
    [expr {$sum / $micron}] [expr {$tracks / $micron}] [expr {100 * $sum / $tracks}] [expr {100 * $fullest / $stretch_tracks}]]
}
puts [format "compare: routing demand in the band, y %.2f to %.2f um" [expr {double($band_y0) / $micron}] \
  [expr {double($band_y1) / $micron}]]
foreach line $band_lines {
  puts "  $line"
}
set file [open $build/band_demand.txt w]
puts $file [join $band_lines "\n"]
close $file

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# figures, one a line
set figures [list \
  "global-route overflow" $overflow \
  "global-route usage %" $usage \
  "wire length um" $wire_length \
  "data nets over 150 ps" [dict get $counts 150] \
  "data nets over 120 ps" [dict get $counts 120] \
  "worst data-net slew ps" [format %.1f $worst] \
  "worst slew net" $worst_net \
  "nets crossing a caller row" $crossing_nets \
  "nets in a caller row" $row_nets \
  "nets over a caller" $over_callers \
  "in a row, over 150 ps" [dict get $crossing_counts 150] \
  "in a row, over 120 ps" [dict get $crossing_counts 120] \
  "in a row, worst slew ps" [format %.1f $crossing_worst] \
  "setup WNS at SS ps" [format %.1f [sta::time_sta_ui $setup]] \
  "setup TNS at SS ps" [format %.1f [sta::time_sta_ui $setup_total]] \
  "hold WNS at SS ps" [format %.1f [sta::time_sta_ui $hold]] \
  "band wire um" [format %.0f [expr {$band_total / $micron}]] \
  "band track usage %" [format %.1f [expr {100 * $band_total / $band_tracks}]] \
  "instances" [llength [$block getInsts]] \
  "area um2" [format %.0f $area]]
set file [open $build/compare.txt w]
foreach {name value} $figures {
  puts $file "$name\t$value"
  puts "compare: $name $value"
}
close $file
