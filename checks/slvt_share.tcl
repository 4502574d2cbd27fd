set database $::env(CHECK_DATABASE)
set limit $::env(SLVT_LIMIT_PCT)
if {![file exists $database]} {
  error "slvt_share: $database is missing"
}
read_db $database

# standard cells by threshold, without taps, fillers and decaps
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    error "slvt_share: [$inst getName] has a master of no known threshold ($name)"
  }
  dict incr counts $vt
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  error "slvt_share: $database holds no standard cells"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts "cells LVT [dict get $counts L] RVT [dict get $counts R] SLVT [dict get $counts SL]"
puts [format "slvt_share_pct %.1f" $share]
if {$share > $limit} {
  error [format "slvt_share: %.1f%% of the cells are SLVT, above %s%%" $share $limit]
}
