source $::env(MBC_ROOT)/flow/scripts/setup.tcl
source $::env(MBC_ROOT)/eco/libraries.tcl
set level $::env(MBC_LEVEL)
source $::env(MBC_ROOT)/flow/$level/settings.tcl
source $::env(MBC_ROOT)/eco/$::env(ECO_SETTINGS).tcl
source $::env(MBC_ROOT)/flow/scripts/fences.tcl
set build $::env(MBC_BUILD)/$level
set out $build/$eco_folder
file mkdir $out

set started [clock milliseconds]
proc step_time {name} {
  set now [clock milliseconds]
  puts [format "eco time %s: %.1f s" $name [expr {($now - $::started) / 1000.0}]]
  set ::started $now
}

# A threshold swap keeps the cell's outline and pins, so the cell neither moves nor needs its nets routed again.
proc footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] {} cell
  return [list $cell [$master getWidth] [$master getHeight]]
}

open_database_corners $build/$eco_source.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(MBC_ROOT)/eco/session.tcl
eco_global_layers
# A level whose guides no longer reach every pin of some net (RSZ-0074 at the top) estimates the new nets on
# placement instead.
remove_fillers
global_route -start_incremental
if {[info exists eco_new_nets] && $eco_new_nets eq "placement"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# Extracted parasitics of the routed database at each corner, read after the global-route estimate so that they
# stand on every net that the repair leaves alone. A net that the repair changes is estimated again from its
# incremental global route.
# A source that an ECO wrote has a file a corner; the flow's routed database has one.
foreach corner {SS FF} {
  set spef $build/${eco_source}_$corner.spef
  if {![file exists $spef]} {
    set spef $build/$eco_source.spef
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $::env(MBC_ROOT)/flow/constraints/$eco_constraints.flow.sdc
set_propagated_clock [all_clocks]

# A caller's timing view keeps one delay for each clock-to-output arc, from the late analysis, so the early arrival
# that the top derives from it is later than the caller's own early path, and hold at the registers behind the
# callers is judged too kindly. The repair takes the callers' early delays at eco_caller_early_derate instead.
if {[info exists eco_caller_early_derate]} {
  set_timing_derate -early $eco_caller_early_derate -cell_delay [get_cells -filter "ref_name == mbc_caller" *]
}
step_time "open and parasitics"

proc worst_slack {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
  return [get_property $path slack]
}

proc report_slacks {label} {
  puts [format "eco %s: setup SS %.2f ps, FF %.2f ps, hold SS %.2f ps, FF %.2f ps" $label \
    [worst_slack max SS] [worst_slack max FF] [worst_slack min SS] [worst_slack min FF]]
}
report_slacks "before repair"

# A leaf net of a clock tree (one that drives no cell that passes the clock on) with a sink over
# eco_clock_reroute_slew (ps, at SS) on the source's parasitics, where its route took a detour, loses its wires and
# is routed again like a touched net. Every other clock net keeps its routes, the trunk and the taps among them.
# A buffer that an earlier round of this stage put beside a leaf's far sinks (eco_clock_split) leaves the net a leaf.
proc clock_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match *eco_clock_split* [[$iterm getInst] getName]]} {
      continue
    }
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
        return 0
      }
    }
  }
  return 1
}
set reroute_clock_nets {}
set clock_split_pins {}
if {[info exists eco_clock_reroute_slew]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![clock_leaf_net $net]} {
      continue
    }
    set worst 0.0
    set worst_pin ""
    set over {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {$slew > $eco_clock_reroute_slew} {
          lappend over $iterm
        }
      }
    }
    if {$worst > $eco_clock_reroute_slew} {
      dict set reroute_clock_nets [$net getName] [format "%s %.1f ps" $worst_pin $worst]
      dict set clock_split_pins [$net getName] $over
    }
  }
  puts "eco clock nets over $eco_clock_reroute_slew ps at SS, routed again: [dict size $reroute_clock_nets]"
  dict for {name text} $reroute_clock_nets {
    puts "  $name: $text"
  }
}

# The legalizer left the inserted clock buffers where insert_buffer put them, off the sites (DPL-0006, then
# DPL-0033 in check_placement), so such a buffer takes the free site nearest to it itself, within five rows.
proc place_on_free_site {inst} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set nearby {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
      continue
    }
    set bounds [$other getBBox]
    if {[$bounds xMax] > $x - $reach && [$bounds xMin] < $x + $reach && [$bounds yMax] > $y - $reach && [$bounds yMin] < $y + $reach} {
      lappend nearby [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    }
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > 5 * [[$row getSite] getHeight] || [$box xMax] < $x - $reach || [$box xMin] > $x + $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set taken {}
    foreach bounds $nearby {
      lassign $bounds x0 y0 x1 y1
      if {$y1 > [$box yMin] && $y0 < [$box yMax]} {
        lappend taken [list $x0 $x1]
      }
    }
    set start [expr {[$box xMin] + max(0, ($x - $reach - [$box xMin]) / $site) * $site}]
    for {set left $start} {$left + $width <= min([$box xMax], $x + $reach)} {incr left $site} {
      set free 1
      foreach interval $taken {
        if {$left < [lindex $interval 1] && $left + $width > [lindex $interval 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        set cost [expr {abs($left - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $left [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free site within reach of [$inst getName]"
  }
  lassign $best cost left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus LOCKED
  lappend ::site_placed $inst
}
set site_placed {}

# With eco_clock_split_buffer, the sinks over the slew also get a buffer of their own beside them: a leaf net that
# was routed again on the second A0 round took the same detour round the band's congestion, so its far sinks are fed
# from a buffer at their centre, and the detour then drives one input.
if {[info exists eco_clock_split_buffer]} {
  dict for {name iterms} $clock_split_pins {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $iterms] / $dbu}] [expr {$sum_y / [llength $iterms] / $dbu}]]
    set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set cell [insert_buffer -load_pins $pins -buffer_cell $eco_clock_split_buffer -location $location \
      -buffer_name eco_clock_split -net_name eco_clock_split]
    set new_net [[sta::sta_to_db_pin [get_pins [get_full_name $cell]/Y]] getNet]
    $new_net setSigType CLOCK
    place_on_free_site [$block findInst [get_full_name $cell]]
    dict set reroute_clock_nets [$new_net getName] "split from $name"
    puts [format "eco clock split: %s drives %d sinks of %s at (%.2f, %.2f)" [get_full_name $cell] [llength $pins] \
      $name {*}$location]
  }
}

# Signal nets that the source's detailed route left in a violation (its ${eco_source}_drc.rpt) are routed again.
# Where the violation is against a block's obstruction, a keep-out of eco_block_keepout um on that layer lines the
# block's edge beside it, within 1 um of the violation along the edge, for this stage's routing only.
set reroute_violation_nets {}
set keepouts {}
if {[info exists eco_reroute_source_violations] && $eco_reroute_source_violations} {
  set report $build/${eco_source}_drc.rpt
  if {![file exists $report]} {
    error "eco: no violation report $report of the source"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set count 0
  foreach {match srcs x0 y0 x1 y1 layer_name} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    incr count
    set blocks {}
    foreach {item kind name} [regexp -all -inline {(inst|net):(\S+)} $srcs] {
      if {$kind eq "net"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL"} {
          error "eco: the source's violation report names $name, which is no net of the database"
        }
        if {[$net getSigType] eq "SIGNAL"} {
          dict set reroute_violation_nets [$net getName] 1
        }
      } else {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
          lappend blocks $inst
        }
      }
    }
    foreach inst $blocks {
      set box [$inst getBBox]
      set layer [[ord::get_db_tech] findLayer $layer_name]
      set keep [expr {round($eco_block_keepout * $dbu)}]
      set vx0 [expr {round($x0 * $dbu)}]
      set vy0 [expr {round($y0 * $dbu)}]
      set vx1 [expr {round($x1 * $dbu)}]
      set vy1 [expr {round($y1 * $dbu)}]
      set margin $dbu
      # the edge nearest the violation
      set edges [list [list [expr {abs($vx1 - [$box xMax])}] east] [list [expr {abs($vx0 - [$box xMin])}] west] \
        [list [expr {abs($vy1 - [$box yMax])}] north] [list [expr {abs($vy0 - [$box yMin])}] south]]
      set edge [lindex [lsort -integer -index 0 $edges] 0 1]
      switch $edge {
        east {set rect [list [$box xMax] [expr {$vy0 - $margin}] [expr {[$box xMax] + $keep}] [expr {$vy1 + $margin}]]}
        west {set rect [list [expr {[$box xMin] - $keep}] [expr {$vy0 - $margin}] [$box xMin] [expr {$vy1 + $margin}]]}
        north {set rect [list [expr {$vx0 - $margin}] [$box yMax] [expr {$vx1 + $margin}] [expr {[$box yMax] + $keep}]]}
        south {set rect [list [expr {$vx0 - $margin}] [expr {[$box yMin] - $keep}] [expr {$vx1 + $margin}] [$box yMin]]}
      }
      lappend keepouts [odb::dbObstruction_create $block $layer {*}$rect]
      puts "eco keep-out on $layer_name beside the $edge edge of [$inst getName]: [lmap v $rect {format %.3f [expr {double($v) / $dbu}]}]"
    }
  }
  puts "eco source violations: $count in $report, [dict size $reroute_violation_nets] signal nets routed again, [llength $keepouts] keep-outs"
}

# Untouched signal nets named in eco_reroute_nets lose their wires and are routed again with the touched ones: a
# net on whose pin an earlier run of the same stage stopped with DRT-1231 then has its pin's access point from the
# router's start, and the router need not begin again with the first run's violations in place.
if {[info exists eco_reroute_nets]} {
  foreach name $eco_reroute_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      error "eco: eco_reroute_nets names $name, which is no signal net of the database"
    }
    dict set reroute_violation_nets $name 1
  }
  puts "eco nets named to be routed again: $eco_reroute_nets"
}

# cells, places and pins before the repair
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

# the worst transition at a net's loads, on the parasitics that stand on it
proc kept_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Signal nets with a pin in eco_keep_box ({x0 y0 x1 y1} um) are kept from the repair, and legalization places no new
# cell in the box, so that their wires stay and the router has no new net to fit where the cells already fill every
# site. A kept net whose far end is over
# eco_keep_box_slew (ps) is reported, and with eco_keep_box_repair_slew set it is left to repair_design after all.
# A hold endpoint that the repair leaves under its margin has its own net released and is repaired again. The
# flags are cleared after the repair.
set box_kept {}
set box_kept_insts {}
if {[info exists eco_keep_box]} {
  lassign [lmap v $eco_keep_box {expr {round($v * $dbu)}}] kx0 ky0 kx1 ky1
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set bbox [[$iterm getInst] getBBox]
      set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      if {$cx >= $kx0 && $cx <= $kx1 && $cy >= $ky0 && $cy <= $ky1} {
        dict set box_kept [$net getName] $net
        break
      }
    }
  }
  set over {}
  dict for {name net} $box_kept {
    set slew [kept_net_slew $net]
    if {$slew > $eco_keep_box_slew} {
      lappend over [format "%s %.1f ps" $name $slew]
      if {[info exists eco_keep_box_repair_slew] && $eco_keep_box_repair_slew} {
        dict unset box_kept $name
      }
    }
  }
  # With eco_keep_box_cells, a cell with a pin on a kept net is kept from the setup repair too: sizing it would
  # disconnect that pin (ODB-0372 in a trial second B0 round) and route its nets again. It stays open to
  # repair_design and the hold repair, which buffer at its pins (kept cells stopped repair_design with RSZ-3006).
  dict for {name net} $box_kept {
    $net setDoNotTouch 1
    if {![info exists eco_keep_box_cells] || !$eco_keep_box_cells} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isDoNotTouch]} {
        dict set box_kept_insts [$inst getName] $inst
      }
    }
  }
  puts [format "eco keep box: %d signal nets and %d cells kept from the repair, %d of the box's nets over %.1f ps%s%s" \
    [dict size $box_kept] [dict size $box_kept_insts] [llength $over] $eco_keep_box_slew \
    [expr {[info exists eco_keep_box_repair_slew] && $eco_keep_box_repair_slew ? " (left to the repair)" : " (kept)"}] \
    [expr {[llength $over] ? ": [lrange $over 0 9]" : ""}]]
}

# slew
repair_design -slew_margin $eco_slew_margin {*}$repair_options
step_time "repair_design"

# Setup, only where the database misses it. A margin (eco_setup_margin, ps) allows for the routes of the nets that
# the repair changes, which are estimated on placement until they are routed again.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 0
}
if {[worst_slack max SS] < $eco_setup_margin || [worst_slack max FF] < $eco_setup_margin} {
  # With eco_setup_keep_registers, registers are kept from the setup repair: a register that it sizes up takes its
  # old master again below, which took a trial second B0 round from +5.0 to -0.1 ps of setup at SS.
  set setup_kept $box_kept_insts
  if {[info exists eco_setup_keep_registers] && $eco_setup_keep_registers} {
    foreach inst [get_cells -quiet [all_registers]] {
      set dbinst [sta::sta_to_db_inst $inst]
      if {![$dbinst isDoNotTouch]} {
        dict set setup_kept [$dbinst getName] $dbinst
      }
    }
  }
  dict for {name inst} $setup_kept {
    $inst setDoNotTouch 1
  }
  repair_timing -setup -repair_tns 100 -sequence $eco_setup_sequence -setup_margin $eco_setup_margin
  dict for {name inst} $setup_kept {
    $inst setDoNotTouch 0
  }
  step_time "repair_timing -setup"
}

# A register of another size would change its clock net, whose route the stage keeps, so a register that the repair
# resized takes its old master again (a threshold swap keeps the outline and stays). With
# eco_restore_registers_before_hold this is done ahead of the hold repair, which then sees the registers' final sizes
# (restored after it, 17 registers that repair_design had sized took a trial second B0 round from +6.0 to -2.1 ps of
# hold at FF).
proc restore_registers {} {
  global masters
  set restored 0
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set old [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
    if {[$inst getMaster] ne $old && [footprint $old] ne [footprint [$inst getMaster]]} {
      $inst swapMaster $old
      incr restored
    }
  }
  puts "eco: $restored resized registers restored"
}
if {[info exists eco_restore_registers_before_hold] && $eco_restore_registers_before_hold} {
  restore_registers
  report_slacks "after the registers' sizes are restored, ahead of the hold repair"
}

# hold
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent
step_time "repair_timing -hold"
if {[dict size $box_kept]} {
  set released {}
  foreach corner {FF SS} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max [expr {$eco_hold_margin - 0.001}] \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [dict exists $box_kept [$net getName]]} {
        $net setDoNotTouch 0
        dict unset box_kept [$net getName]
        lappend released [get_full_name $pin]
      }
    }
  }
  puts "eco keep box: [llength $released] hold endpoints under the margin on kept nets, their nets released: [lrange $released 0 9]"
  if {[llength $released]} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent
    step_time "repair_timing -hold on the released nets"
  }
  set still 0
  dict for {name net} $box_kept {
    $net setDoNotTouch 0
    if {[kept_net_slew $net] > $eco_keep_box_slew} {
      incr still
    }
  }
  puts [format "eco keep box: %d nets left as they were, %d of them over %.1f ps" [dict size $box_kept] $still $eco_keep_box_slew]
}
report_slacks "after repair, new nets on global routes"

# Nets kept from repair (at the top the runs over the lower callers, flow/scripts/caller_nets.tcl) are skipped by
# repair_design. A kept net whose far end misses eco_kept_net_slew (ps, at SS) on the routed parasitics gets the
# weakest driver of eco_kept_net_drivers that meets it, or the strongest, and is routed again as a resized cell's net.
# The drivers are sized after the repair: a master swapped on a net with extracted parasitics ahead of repair_design
# stopped it with EST-0104 (inconsistent parasitics state).
if {[info exists eco_kept_net_drivers]} {
  set kept 0
  set sized 0
  set still {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    incr kept
    set before [kept_net_slew $net]
    if {$before <= $eco_kept_net_slew} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "eco: kept net [$net getName] at [format %.1f $before] ps has no buffer driving it"
    }
    set old [$driver getMaster]
    set chosen $old
    set chosen_slew $before
    foreach master $eco_kept_net_drivers {
      $driver swapMaster [[ord::get_db] findMaster $master]
      set slew [kept_net_slew $net]
      if {$slew < $chosen_slew} {
        set chosen [$driver getMaster]
        set chosen_slew $slew
      }
      if {$slew <= $eco_kept_net_slew} {
        break
      }
    }
    $driver swapMaster $chosen
    if {$chosen ne $old} {
      incr sized
    }
    if {$chosen_slew > $eco_kept_net_slew} {
      lappend still [format "%s %.1f ps" [$net getName] $chosen_slew]
    }
  }
  puts [format "eco kept nets: %d kept from repair, %d drivers sized, %d still over %.1f ps%s" $kept $sized \
    [llength $still] $eco_kept_net_slew [expr {[llength $still] ? ": [lrange $still 0 9]" : ""}]]
  step_time "kept nets"
}

# A register of another size would change its clock net, whose route the stage keeps, so a register that the repair
# resized takes its old master again (a threshold swap keeps the outline and stays).
restore_registers
report_slacks "after the registers' sizes are restored"

# Only new and resized cells move in legalization. Every other placed cell is locked, and set back to PLACED after.
set added {}
set resized {}
set swapped 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]
            && [footprint [[ord::get_db] findMaster [dict get $masters $name]]] ne [footprint [$inst getMaster]]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr swapped
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set repaired_places {}
foreach inst [concat $added $resized] {
  dict set repaired_places [$inst getName] [$inst getLocation]
}
# After join_fences: new cells that the repair put inside the keep box go to the nearest place west or east of it
# within a fence, joining that fence (the fences' parts above and below the box were full), and every free site of the box takes a temporary filler for the legalization, which
# places cells on free sites only and does not honour a placement blockage. A filler inside a fence joins it.
# Returns the fillers.
proc keep_box_clear {box cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap v $box {expr {round($v * $dbu)}}] bx0 by0 bx1 by1
  # the parts of each fence outside the box
  set pieces {}
  set fences {}
  foreach region [$block getRegions] {
    foreach b [$region getBoundaries] {
      lassign [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] x0 y0 x1 y1
      lappend fences [list $x0 $y0 $x1 $y1 $region]
      if {$x1 <= $bx0 || $x0 >= $bx1 || $y1 <= $by0 || $y0 >= $by1} {
        lappend pieces [list $x0 $y0 $x1 $y1 $region]
        continue
      }
      if {$x0 < $bx0} {lappend pieces [list $x0 $y0 $bx0 $y1 $region]}
      if {$x1 > $bx1} {lappend pieces [list $bx1 $y0 $x1 $y1 $region]}
    }
  }
  set moved 0
  foreach inst $cells {
    set b [$inst getBBox]
    if {!([$b xMax] > $bx0 && [$b xMin] < $bx1 && [$b yMax] > $by0 && [$b yMin] < $by1)} {
      continue
    }
    set w [expr {[$b xMax] - [$b xMin]}]
    set h [expr {[$b yMax] - [$b yMin]}]
    set x [$b xMin]
    set y [$b yMin]
    set best ""
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1 region
      if {$x1 - $x0 < $w || $y1 - $y0 < $h} {
        continue
      }
      set nx [expr {min(max($x, $x0), $x1 - $w)}]
      set ny [expr {min(max($y, $y0), $y1 - $h)}]
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $nx $ny $region]
      }
    }
    if {$best eq ""} {
      error "eco: no fence outside the keep box for [$inst getName]"
    }
    lassign $best distance nx ny region
    if {![llength [$region getGroups]]} {
      odb::dbGroup_create $region [$region getName]
    }
    set group [lindex [$region getGroups] 0]
    if {[$inst getGroup] ne $group} {
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      $group addInst $inst
    }
    $inst setLocation $nx $ny
    $inst setPlacementStatus PLACED
    incr moved
  }
  # occupied spans inside the box
  set spans {}
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {[$b xMax] > $bx0 && [$b xMin] < $bx1 && [$b yMax] > $by0 && [$b yMin] < $by1} {
      lappend spans [list [$b xMin] [$b xMax] [$b yMin] [$b yMax]]
    }
  }
  set master [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_R]
  set fillers {}
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r yMin] < $by0 || [$r yMax] > $by1 || [$r xMax] <= $bx0 || [$r xMin] >= $bx1} {
      continue
    }
    set site [[$row getSite] getWidth]
    set taken {}
    foreach span $spans {
      lassign $span x0 x1 y0 y1
      if {$y0 < [$r yMax] && $y1 > [$r yMin]} {
        lappend taken [list $x0 $x1]
      }
    }
    set taken [lsort -integer -index 0 $taken]
    set origin [$r xMin]
    set x [expr {$origin + (max($bx0, $origin) - $origin + $site - 1) / $site * $site}]
    set end [expr {min($bx1, [$r xMax])}]
    set i 0
    while {$x + $site <= $end} {
      while {$i < [llength $taken] && [lindex $taken $i 1] <= $x} {
        incr i
      }
      set blocked 0
      foreach span [lrange $taken $i end] {
        if {[lindex $span 0] >= $x + $site} {
          break
        }
        if {[lindex $span 1] > $x} {
          set blocked [lindex $span 1]
          break
        }
      }
      if {$blocked} {
        set x [expr {$origin + ($blocked - $origin + $site - 1) / $site * $site}]
        continue
      }
      set filler [odb::dbInst_create $block $master keep_box_fill_[llength $fillers]]
      $filler setOrient [$row getOrient]
      $filler setLocation $x [$r yMin]
      $filler setPlacementStatus LOCKED
      foreach fence $fences {
        lassign $fence x0 y0 x1 y1 region
        if {$x >= $x0 && $x + $site <= $x1 && [$r yMin] >= $y0 && [$r yMax] <= $y1} {
          if {![llength [$region getGroups]]} {
            odb::dbGroup_create $region [$region getName]
          }
          [lindex [$region getGroups] 0] addInst $filler
          break
        }
      }
      lappend fillers $filler
      set x [expr {$x + $site}]
    }
  }
  puts "eco keep box: $moved new cells moved out of it, [llength $fillers] free sites filled for the legalization"
  return $fillers
}

# New cells stay out of the keep box too, so that no net routed again has a pin inside it.
join_fences
set keep_fillers {}
if {[info exists eco_keep_box]} {
  set keep_fillers [keep_box_clear $eco_keep_box $added]
}
detailed_placement -max_displacement $eco_max_displacement
foreach filler $keep_fillers {
  odb::dbInst_destroy $filler
}
foreach inst [concat $locked $site_placed] {
  $inst setPlacementStatus PLACED
}
check_placement
step_time "legalization"

# Moves of the legalizer, against the repair's place for a new cell and the database's place for any other.
set largest 0.0
set largest_name ""
set moved_existing 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $repaired_places $name]} {
    set from [dict get $repaired_places $name]
  } elseif {[dict exists $places $name]} {
    set from [dict get $places $name]
  } else {
    continue
  }
  lassign $from x0 y0
  lassign [$inst getLocation] x1 y1
  set move [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$move > 0 && [dict exists $places $name] && ![dict exists $repaired_places $name]} {
    incr moved_existing
  }
  if {$move > $largest} {
    set largest $move
    set largest_name $name
  }
}
puts [format "eco cells: %d added, %d resized, %d threshold swaps, %d unchanged cells moved, largest legalization move %.2f um (%s)" \
  [llength $added] [llength $resized] $swapped $moved_existing $largest $largest_name]
if {$moved_existing} {
  error "eco: legalization moved $moved_existing cells that the repair did not change"
}

# Nets whose pins changed, or whose cells were resized or moved, lose their wires and are routed again. Every
# other net, the clock nets among them, keeps its routes.
set touched {}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach name [concat [dict keys $reroute_clock_nets] [dict keys $reroute_violation_nets]] {
  dict set touched $name [$block findNet $name]
}
set clock_nets {}
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $reroute_clock_nets $name]} {
    lappend clock_nets $name
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco nets: [dict size $touched] to route again, [dict size $reroute_clock_nets] clock nets among them, [llength $clock_nets] other clock nets"
set file [open $out/7_eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
if {[llength $clock_nets]} {
  error "eco: the repair changed clock nets: [lrange $clock_nets 0 9]"
}

global_route -end_incremental -congestion_report_file $out/7_eco_congestion.rpt
step_time "global_route -end_incremental"

eco_detail_layers
if {![info exists detail_route_iterations]} {
  set detail_route_iterations 64
}
# The detailed router can stop with DRT-1231 on a pin of a net that the repair did not touch, whose old wires leave
# the pin no access point beside new cells (at the top: a scan enable pin of u_port3). That net loses its wires
# too, gets guides again from an incremental global route, and the router runs again, at most eco_access_retries
# times.
if {![info exists eco_access_retries]} {
  set eco_access_retries 4
}
set access_nets {}
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $out/7_eco_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1} message]} {
    break
  }
  # The error carries only its number; the pin stands in the session's output, which the stage writes to a file.
  if {$message ne "DRT-1231"} {
    error "eco: detailed route stopped: $message"
  }
  if {![info exists ::env(ECO_STDOUT)]} {
    error "eco: DRT-1231, and no ECO_STDOUT to read its pin from"
  }
  set file [open $::env(ECO_STDOUT)]
  set text [read $file]
  close $file
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    error "eco: DRT-1231, and no pin for it in $::env(ECO_STDOUT)"
  }
  set pin_name [lindex $pins end]
  if {$attempt >= $eco_access_retries} {
    error "eco: detailed route stopped with DRT-1231 after $attempt retries: $message"
  }
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set term_name [string range $pin_name [expr {$split + 1}] end]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL" || [[$inst findITerm $term_name] getNet] eq "NULL"} {
    error "eco: DRT-1231 names $pin_name, which is no connected pin of the database"
  }
  set net [[$inst findITerm $term_name] getNet]
  if {[$net getSigType] eq "CLOCK"} {
    error "eco: DRT-1231 on the clock net [$net getName], whose routes the stage keeps"
  }
  lappend access_nets [$net getName]
  puts "eco detailed route: DRT-1231 at $pin_name, net [$net getName] loses its wires and is routed again"
  # Settings with eco_access_retry_ceiling 0 route it on the detailed route's layers instead (see eco/mbc_top_a0.tcl).
  set retry_ceiling [expr {![info exists eco_access_retry_ceiling] || $eco_access_retry_ceiling}]
  if {$retry_ceiling} {
    eco_global_layers
  }
  global_route -start_incremental
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_report_file $out/7_eco_congestion_access_$attempt.rpt
  if {$retry_ceiling} {
    eco_detail_layers
  }
  set file [open $out/7_eco_nets.txt a]
  puts $file [$net getName]
  close $file
}
puts "eco detailed route: [llength $access_nets] untouched nets routed again after DRT-1231: $access_nets"
set violations [detailed_route_num_drvs]
puts "eco detailed route: $violations violations"
step_time "detailed_route"

# reroute rounds for what the detailed route left (eco/cleanup.tcl): in this session, or where the settings set
# eco_cleanup_session, in a session of its own on the filled database that this one writes (eco/cleanup_session.tcl)
if {$violations && ![info exists eco_cleanup_session]} {
  source $::env(MBC_ROOT)/eco/cleanup.tcl
}

# the keep-outs served this stage's routing only
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

# fill as in the routing stage
set fillers {}
foreach vt {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement
step_time "fill"

# A database with violations left for the cleanup session goes to it under a name of its own. Otherwise extraction
# drops the router's patches, so the views are written here and extracted in a session of their own.
if {$violations && [info exists eco_cleanup_session]} {
  write_db $out/7_eco_routed.odb
  puts "eco: $violations violations left to the cleanup session, database $out/7_eco_routed.odb"
} else {
  write_db $out/7_eco.odb
  write_def $out/7_eco.def
  write_verilog $out/7_eco.v
  eco_check_violations $violations
}
