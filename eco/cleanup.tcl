# Rounds of rerouting for the violations that the ECO stage's detailed route leaves. Sourced by eco/eco.tcl after its
# detailed route, with $out, $block, $violations and the layer procedures set, and the fillers not yet placed.
#
# On the top's seventh pass the stage's detailed route settled at 666 violations from its 15th iteration to its 64th
# (shorts, end-of-line and cut spacing, many against the power straps in the band), among 568 nets. The router
# keeps the wires of the nets that the stage did not touch, so it cannot move them out of the way. Each round destroys
# the wires of every signal net named in a violation, clock nets excepted, gives them guides by an incremental global
# route and routes again, while the count falls, at most eco_cleanup_rounds times.

proc cleanup_violation_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  return [dict keys $names]
}

if {![info exists eco_cleanup_rounds]} {
  set eco_cleanup_rounds 3
}
set cleanup_nets {}
for {set round 0} {$violations > 0 && $round < $eco_cleanup_rounds} {incr round} {
  set names [cleanup_violation_nets $out/7_eco_drc.rpt]
  set nets {}
  set skipped {}
  foreach name $names {
    # the report escapes nothing, the database keeps the netlist's escapes
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "eco cleanup: the violation report names $name, which is no net of the database"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend skipped $name
      continue
    }
    lappend nets $net
  }
  if {![llength $nets]} {
    break
  }
  puts "eco cleanup round $round: $violations violations, [llength $nets] signal nets routed again, clock nets kept: $skipped"
  eco_global_layers
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend cleanup_nets [$net getName]
  }
  global_route -end_incremental -congestion_report_file $out/7_eco_congestion_cleanup_$round.rpt
  eco_detail_layers
  file rename -force $out/7_eco_drc.rpt $out/7_eco_drc_before_cleanup_$round.rpt
  set before $violations
  detailed_route -output_drc $out/7_eco_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco cleanup round $round: $violations violations after, $before before"
  step_time "cleanup round $round"
  if {$violations >= $before} {
    break
  }
}
set file [open $out/7_eco_nets.txt a]
puts $file [join [lsort -unique $cleanup_nets] \n]
close $file
puts "eco cleanup: [llength [lsort -unique $cleanup_nets]] nets routed again for violations, $violations violations left"
