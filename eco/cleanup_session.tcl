# The ECO stage's reroute rounds (eco/cleanup.tcl) in a session of their own, for settings that set
# eco_cleanup_session: eco/eco.tcl leaves its filled database with the detailed route's violations as 7_eco_routed.odb,
# and this session opens it, takes the fillers out, runs the rounds, fills again and writes the stage's database.
#
# The top's first A0 repair round met its reroute rounds so: its detailed route left 665 violations, and the rounds
# in a session of their own took them to one. The same rounds in the stage's own session, right after its detailed
# route, stopped at 666 (the clean build of commit 829eca5, runs/release_run.rst); that session's incremental global
# route still holds the repair's state, where a new session builds the routing grid from the database.
source $::env(MBC_ROOT)/flow/scripts/setup.tcl
source $::env(MBC_ROOT)/eco/libraries.tcl
set level $::env(MBC_LEVEL)
source $::env(MBC_ROOT)/flow/$level/settings.tcl
source $::env(MBC_ROOT)/eco/$::env(ECO_SETTINGS).tcl
source $::env(MBC_ROOT)/flow/scripts/fences.tcl
set build $::env(MBC_BUILD)/$level
set out $build/$eco_folder
set started [clock milliseconds]
proc step_time {name} {
  set now [clock milliseconds]
  puts [format "eco time %s: %.1f s" $name [expr {($now - $::started) / 1000.0}]]
  set ::started $now
}
if {![info exists eco_cleanup_session]} {
  error "eco cleanup session: the settings $::env(ECO_SETTINGS) do not set eco_cleanup_session"
}
foreach file [list $out/7_eco_routed.odb $out/7_eco_drc.rpt] {
  if {![file exists $file]} {
    error "eco cleanup session: no $file from the stage's session"
  }
}
open_database_corners $out/7_eco_routed.odb
set block [ord::get_db_block]
source $::env(MBC_ROOT)/eco/session.tcl
remove_fillers
if {![info exists detail_route_iterations]} {
  set detail_route_iterations 64
}
set file [open $out/7_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
if {!$violations} {
  error "eco cleanup session: $out/7_eco_drc.rpt names no violation"
}
puts "cleanup session: $violations violations in $out/7_eco_drc.rpt"
source $::env(MBC_ROOT)/eco/cleanup.tcl

# fill as in the stage's session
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
write_db $out/7_eco.odb
write_def $out/7_eco.def
write_verilog $out/7_eco.v
eco_check_violations $violations
