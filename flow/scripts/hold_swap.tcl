source $::env(MBC_ROOT)/flow/scripts/setup.tcl
set level $::env(MBC_LEVEL)
source $::env(MBC_ROOT)/flow/$level/settings.tcl
set build $::env(MBC_BUILD)/$level
open_database_corners $build/5_2_route.odb

# extraction as in the final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/5_3_hold_swap.spef
read_spef $build/5_3_hold_swap.spef

# flow constraints on the built tree, both modes
set ::clock_tree_built 1
read_constraints $::env(MBC_ROOT)/flow/constraints/$level.flow.sdc
set_propagated_clock [all_clocks]

set slow [sta::find_scene SS]
set fast [sta::find_scene FF]
set setup_floor [expr {max(0.0, $hold_swap_setup_floor)}]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# endpoints under the hold target at FF, worst first: {pin slack}
proc hold_misses {} {
  set misses {}
  foreach end [find_timing_paths -path_delay min -scenes FF -slack_max $::hold_swap_target \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    dict set misses [$end pin] [ps [$end slack]]
  }
  return [lsort -stride 2 -index 1 -real $misses]
}

proc worst_hold_path {pin} {
  return [lindex [find_timing_paths -path_delay min -scenes FF -to $pin -group_path_count 1] 0]
}

proc summary {} {
  return [list [ps [sta::worst_slack_scene $::fast min]] [ps [sta::worst_slack_scene $::slow min]] \
    [ps [sta::worst_slack_scene $::slow max]] [ps [sta::worst_slack_scene $::fast max]]]
}

# Cells of the data path that have a slower threshold of the same footprint. Clock tree cells, clock gates and
# macros are left alone, and so are synchronizer stages, whose settling time a slower threshold would cut.
proc swap_candidates {path_end} {
  set candidates {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    set module [$inst getModule]
    if {[$master isBlock] || [string match ICG* [$master getName]] ||
        ($module ne "NULL" && [string match mbc_sync* [$module getName]])} {
      continue
    }
    if {![regexp {^(.+_ASAP7_75t_)(SL|L)$} [$master getName] -> base vt]} {
      continue
    }
    set slower [[ord::get_db] findMaster $base[dict get {SL L L R} $vt]]
    if {$slower ne "NULL" && [lsearch -exact -index 0 $candidates $inst] < 0} {
      lappend candidates [list $inst $slower [$pin instance]]
    }
  }
  return $candidates
}

proc swap {inst master} {
  if {![$inst swapMaster $master]} {
    error "hold swap: [$inst getName] refuses [$master getName]"
  }
}

# The endpoint's gain and the worst setup slack through the cell, both in ps, or "refused" and the reason. Another
# endpoint under the target may lose up to 0.1 ps, because a register's clock pin load moves its neighbours on the
# same clock net by a few hundredths of a ps, and is tried again in the next pass. The swap is undone either way.
proc try_swap {inst master cell pin slack misses} {
  set original [$inst getMaster]
  set slew_violations [sta::max_slew_violation_count]
  set capacitance_violations [sta::max_capacitance_violation_count]
  set worst_setup [ps [sta::worst_slack_scene $::slow max]]
  swap $inst $master

  set gain [expr {[ps [[worst_hold_path $pin] slack]] - $slack}]
  set through [find_timing_paths -path_delay max -scenes SS -group_path_count 1 -through [get_pins -of_objects $cell]]
  set through_setup [expr {[llength $through] ? [ps [[lindex $through 0] slack]] : $worst_setup}]
  set result [list $gain $through_setup]
  if {$gain < 0.01} {
    set result {refused "no gain"}
  } elseif {$through_setup < $::setup_floor} {
    set result [list refused [format "setup %.2f ps through it" $through_setup]]
  } elseif {[ps [sta::worst_slack_scene $::slow max]] < min($worst_setup, $::setup_floor)} {
    set result [list refused [format "setup %.2f ps elsewhere" [ps [sta::worst_slack_scene $::slow max]]]]
  } elseif {[sta::max_slew_violation_count] > $slew_violations ||
            [sta::max_capacitance_violation_count] > $capacitance_violations} {
    set result {refused "slew or capacitance"}
  } else {
    foreach {other other_slack} [hold_misses] {
      if {$other ne $pin && (![dict exists $misses $other] || $other_slack < [dict get $misses $other] - 0.1)} {
        set result [list refused [format "hold %.2f ps at %s" $other_slack [get_full_name $other]]]
        break
      }
    }
  }

  swap $inst $original
  return $result
}

set before [summary]
set misses_before [hold_misses]
report_checks -path_delay min -scenes FF -group_path_count 20 -format end
report_checks -path_delay min -scenes FF -fields {slew capacitance} -digits 2

# Each endpoint under the target takes the one-step swap that gains it most, until it meets the target or no
# swap on its worst path is left. Passes repeat until one keeps nothing. A path search frees the paths of the
# search before it, so a path is read out at once.
set swaps {}
set pass 0
# Each swap is judged against every endpoint under the target, so the search grows with the square of their number.
# Over hold_swap_endpoint_limit endpoints the misses lie in the clock tree, not in single paths, and the stage keeps
# the database as it is and lists every miss.
set endpoint_count [expr {[llength $misses_before] / 2}]
if {[info exists hold_swap_endpoint_limit] && $endpoint_count > $hold_swap_endpoint_limit} {
  puts [format "hold swap: %d endpoints under the %.1f ps target, over the limit of %d: no swaps tried" \
    $endpoint_count $hold_swap_target $hold_swap_endpoint_limit]
}
while {![info exists hold_swap_endpoint_limit] || $endpoint_count <= $hold_swap_endpoint_limit} {
  incr pass
  set kept 0
  foreach pin [dict keys [hold_misses]] {
    while 1 {
      set path_end [worst_hold_path $pin]
      set slack [ps [$path_end slack]]
      if {$slack >= $hold_swap_target} {
        break
      }
      set candidates [swap_candidates $path_end]
      set misses [hold_misses]
      set best ""
      foreach candidate $candidates {
        lassign $candidate inst master cell
        lassign [try_swap $inst $master $cell $pin $slack $misses] gain detail
        if {$gain eq "refused"} {
          puts [format "hold swap: %s to %s refused, %s" [$inst getName] [$master getName] $detail]
        } elseif {$best eq "" || $gain > [lindex $best 0]} {
          set best [list $gain $detail $inst $master]
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best gain through_setup inst master
      puts [format "hold swap: pass %d, %s %s to %s, %s gains %.2f ps, setup %.2f ps through it" $pass \
        [$inst getName] [[$inst getMaster] getName] [$master getName] [get_full_name $pin] $gain $through_setup]
      swap $inst $master
      dict set swaps [$inst getName] [$master getName]
      incr kept
    }
  }
  if {!$kept} {
    break
  }
}

set missed {}
foreach {pin slack} [hold_misses] {
  lappend missed [get_full_name $pin] $slack
  puts [format "hold swap: %s stays at %.2f ps" [get_full_name $pin] $slack]
}

# An endpoint under the target that no swap could fix is listed in the file as a comment.
set file [open $build/5_3_hold_swaps.txt.new w]
dict for {name master} $swaps {
  puts $file "$name $master"
}
foreach {name slack} $missed {
  puts $file [format "# %s %.2f ps" $name $slack]
}
close $file
file rename -force $build/5_3_hold_swaps.txt.new $build/5_3_hold_swaps.txt

# before and after, in ps
set after [summary]
puts [format "hold swap: %d cells swapped, %d of %d endpoints still under the %.1f ps target" [dict size $swaps] \
  [expr {[llength $missed] / 2}] [expr {[llength $misses_before] / 2}] $hold_swap_target]
foreach label {"worst hold FF" "worst hold SS" "worst setup SS" "worst setup FF"} old $before new $after {
  puts [format "hold swap: %-16s %8.2f %8.2f" $label $old $new]
}
report_checks -path_delay min -scenes FF -group_path_count 20 -format end
report_checks -path_delay max -scenes SS -group_path_count 10 -format end
report_checks -path_delay min -scenes FF -fields {slew capacitance} -digits 2
report_check_types -max_slew -max_capacitance -max_fanout -violators
