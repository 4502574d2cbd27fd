source $::env(MBC_ROOT)/flow/scripts/setup.tcl
set level $::env(MBC_LEVEL)
source $::env(MBC_ROOT)/flow/$level/settings.tcl

set mode $::env(CHECK_MODE)
set database $::env(CHECK_DATABASE)
set b0_hold_margin $::env(B0_HOLD_MARGIN_PS)
set b0_slew_limit $::env(B0_SLEW_LIMIT_PS)
set change_limit $::env(B0_CHANGE_LIMIT_PCT)
set trial [expr {[info exists ::env(CHECK_TRIAL)] && $::env(CHECK_TRIAL) eq "1"}]
set spef_pattern [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set constraints $::env(MBC_ROOT)/flow/constraints/$level.$mode.sdc
foreach path [list $database $constraints] {
  if {![file readable $path]} {
    error "b0_exposure: cannot read $path"
  }
}

# The slow corner holds the transition limit and guards setup during the trial repair, the fast one holds hold.
if {[catch {open_database_corners $database} message]} {
  error "b0_exposure: cannot open $database: $message"
}
set block [ord::get_db_block]

# routed or placed
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# parasitics before the constraints, so that the port delays count from the right clock arrival
if {$spef_pattern ne ""} {
  foreach corner {SS FF} {
    set spef [string map [list % $corner] $spef_pattern]
    if {![file readable $spef]} {
      error "b0_exposure: cannot read $spef"
    }
    read_spef -corner $corner $spef
  }
  set parasitics "sign-off SPEF ([string map {% CORNER} $spef_pattern])"
} elseif {$routed} {
  set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
  if {[info exists routing_adjustment]} {
    foreach {layers adjustment} $routing_adjustment {
      set_global_routing_layer_adjustment $layers $adjustment
    }
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes, no SPEF given"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF given"
}

# A routed database has its clock tree, which the constraints then time as propagated.
set ::clock_tree_built $routed
read_constraints $constraints
set clocks [expr {$routed ? "propagated clocks" : "ideal clocks"}]
set a0_slew_limit [sta::max_slew_check_limit]
if {$a0_slew_limit <= 0} {
  error "b0_exposure: $constraints sets no transition limit"
}
puts "b0_exposure $level $mode: $database, $parasitics, $clocks"

# Hold endpoints under the B0 margin at FF. The first are failures against the database's own constraints, the
# second pass them by less than the margin.
proc hold_exposure {} {
  # A path end lives only until the next search, so each is read at once.
  set worst [find_timing_paths -path_delay min -corner FF -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst]} {
    error "b0_exposure: no hold check is timed at FF"
  }
  set counts [dict create failing 0 under_margin 0 worst [get_property [lindex $worst 0] slack]]
  set ends [find_timing_paths -path_delay min -corner FF -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $::b0_hold_margin -sort_by_slack]
  set kinds {}
  set listed {}
  foreach end $ends {
    set slack [get_property $end slack]
    set pin [$end pin]
    if {[llength $listed] < 20} {
      lappend listed [get_full_name $pin] $slack
    }
    if {$slack < 0} {
      dict incr counts failing
    } else {
      dict incr counts under_margin
    }
    if {[$pin is_top_level_port]} {
      dict incr kinds port
    } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      dict incr kinds macro
    } else {
      dict incr kinds [get_name [$pin port]]
    }
  }
  dict set counts kinds $kinds
  dict set counts listed $listed
  return $counts
}

# data nets by their worst transition at SS
proc slew_exposure {} {
  set scenes [list [sta::find_scene SS]]
  set counts {examined 0 between 0 over 0 worst 0.0}
  foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    set clock 0
    set worst 0.0
    foreach pin $pins {
      if {[sta::is_clock $pin]} {
        set clock 1
        break
      }
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3])}]
        }
      }
    }
    if {$clock || ![llength $pins]} {
      continue
    }
    dict incr counts examined
    dict set counts worst [expr {max([dict get $counts worst], $worst)}]
    if {$worst > $::a0_slew_limit} {
      dict incr counts over
    } elseif {$worst > $::b0_slew_limit} {
      dict incr counts between
    }
  }
  if {[dict get $counts examined] == 0 || [dict get $counts worst] == 0.0} {
    error "b0_exposure: no data net has a transition at SS"
  }
  return $counts
}

proc report_exposure {label} {
  set hold [hold_exposure]
  puts [format "b0_exposure hold FF %s %s: %d endpoints fail, %d pass by less than %s ps, worst slack %.1f ps" \
    $::mode $label [dict get $hold failing] [dict get $hold under_margin] $::b0_hold_margin [dict get $hold worst]]
  set kinds [lsort -stride 2 -index 1 -integer -decreasing [dict get $hold kinds]]
  puts "b0_exposure hold FF $::mode $label by pin: [expr {[llength $kinds] ? $kinds : "none"}]"
  foreach {name slack} [dict get $hold listed] {
    puts [format "  %-64s %7.1f" $name $slack]
  }
  set slew [slew_exposure]
  puts [format "b0_exposure slew SS %s %s: %d of %d data nets between %s and %g ps, %d over, worst %.1f ps" \
    $::mode $label [dict get $slew between] [dict get $slew examined] $::b0_slew_limit $::a0_slew_limit \
    [dict get $slew over] [dict get $slew worst]]
  return [list [dict get $hold failing] [dict get $hold under_margin] [dict get $slew between] [dict get $slew over]]
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      dict set masters [$inst getName] [$master getName]
    }
  }
  return $masters
}

proc changes {before after} {
  set added 0
  set resized 0
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne $master} {
      incr resized
    }
  }
  return [list $added $resized]
}

lassign [report_exposure before] failing under_margin between over
set instances [cell_masters]
set instance_count [dict size $instances]
set budget [expr {int(floor($instance_count * $change_limit / 100.0))}]

# estimate: a buffer for each hold endpoint under the margin and a resize for each slow net
set estimate [expr {$under_margin + $between}]
puts [format "b0_exposure estimate %s: %d changes of %d instances, %.2f%%, budget %d at %s%%" \
  $mode $estimate $instance_count [expr {100.0 * $estimate / $instance_count}] $budget $change_limit]
if {$failing || $over} {
  puts "b0_exposure note: $failing hold endpoints and $over nets already miss the database's own constraints"
}

# Trial repair, in memory only. The first pass brings the database to its own constraints, so that only the
# second pass, with the B0 margins, counts against the budget. On a signed-off A0 database the first pass is empty.
if {$trial} {
  if {$spef_pattern ne ""} {
    estimate_parasitics -placement
    puts "b0_exposure note: the trial repair runs on placement parasitics, since repair does not update a SPEF"
  }
  repair_design {*}$repair_options
  repair_timing -hold
  lassign [changes $instances [cell_masters]] a0_added a0_resized
  puts "b0_exposure trial $mode A0 pass: $a0_added added, $a0_resized resized"

  set start [cell_masters]
  set slew_margin [expr {100.0 * (1.0 - $b0_slew_limit / $a0_slew_limit)}]
  repair_design -slew_margin $slew_margin {*}$repair_options
  repair_timing -hold -hold_margin $b0_hold_margin
  lassign [changes $start [cell_masters]] b0_added b0_resized
  set b0_changes [expr {$b0_added + $b0_resized}]
  lassign [report_exposure "after trial"] failing under_margin between over
  puts [format "b0_exposure trial %s B0 pass: %d added, %d resized, %.2f%% of %d instances, budget %d at %s%%" \
    $mode $b0_added $b0_resized [expr {100.0 * $b0_changes / $instance_count}] $instance_count $budget $change_limit]
  puts [format "b0_exposure trial %s left: %d hold endpoints fail, %d under the margin, %d nets between %s and %g ps, %d over" \
    $mode $failing $under_margin $between $b0_slew_limit $a0_slew_limit $over]
  puts [format "b0_trial_changes_pct %.2f" [expr {100.0 * $b0_changes / $instance_count}]]
  if {$b0_changes > $budget} {
    error "b0_exposure: the trial B0 repair changes $b0_changes instances, above $change_limit% ($budget)"
  }
}
