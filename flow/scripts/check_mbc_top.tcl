# outline twice as wide as tall
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 2.0) > 0.01} {
  fail [format "die is %.3f times as wide as tall" $ratio]
}

# callers in two rows of four, with channels of at most 12 um
set columns {}
set rows {}
foreach macro $macros {
  if {[[$macro getMaster] getName] ne "mbc_caller"} {
    fail "[$macro getName] is not a caller"
    continue
  }
  set box [$macro getBBox]
  dict set columns [$box xMin] [$box xMax]
  dict set rows [$box yMin] [$box yMax]
}
if {[dict size $columns] != 4 || [dict size $rows] != 2} {
  fail "callers stand in [dict size $rows] rows and [dict size $columns] columns"
}
foreach edges [list $columns $rows] {
  set previous ""
  foreach low [lsort -integer [dict keys $edges]] {
    if {$previous ne ""} {
      set channel [um [expr {$low - $previous}]]
      if {$channel > 12.01 || $channel < 0} {
        fail [format "channel of %.2f um between callers" $channel]
      }
    }
    set previous [dict get $edges $low]
  }
}

# staging block pins on the south edge in the recorded order, configuration and scan on the east edge
set file [open $::env(MBC_ROOT)/flow/mbc_top/south_pins.txt]
set south [split [string trim [read $file]] "\n"]
close $file
set previous -1
foreach name $south {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "recorded pin $name does not exist"
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] != [$die yMin]} {
    fail "pin $name is not on the south edge"
  }
  if {[$box xMin] <= $previous} {
    fail "pin $name is out of the recorded order"
  }
  set previous [$box xMin]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $south} {
    continue
  }
  if {![string match cfg_* $name] && ![string match scan_* $name]} {
    fail "pin $name has no recorded side"
  } elseif {[[$bterm getBBox] xMax] != [$die xMax]} {
    fail "pin $name is not on the east edge"
  }
}
