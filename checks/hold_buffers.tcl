set database $::env(CHECK_DATABASE)
set limit $::env(HOLD_BUFFER_LIMIT_PCT)
if {![file exists $database]} {
  error "hold_buffers: $database is missing"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# repair_timing -hold names the buffers it inserts holdN, inside the module of the endpoint
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      error "hold_buffers: [$inst getName] is a [$master getName], not a buffer"
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

if {$cell_area == 0.0} {
  error "hold_buffers: $database holds no standard cells"
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers %d, %.1f um2 of %.1f um2 of cells" $hold_count $hold_area $cell_area]
puts [format "hold_buffer_area_pct %.2f" $share]
if {$share > $limit} {
  error [format "hold_buffers: hold buffers take %.2f%% of the cell area, above %s%%" $share $limit]
}
