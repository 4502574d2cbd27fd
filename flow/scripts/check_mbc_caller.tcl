# weight store: two face-to-face pairs along the north edge
set kinds {}
foreach macro $macros {
  dict lappend kinds [[$macro getMaster] getName] $macro
}
set weights {}
foreach macro [dict get $kinds fakeram_256x128] {
  lappend weights [list [[$macro getBBox] xMin] $macro]
}
set weights [lsort -integer -index 0 $weights]
foreach {west east} $weights {
  set west [lindex $west 1]
  set east [lindex $east 1]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "[$west getName] and [$east getName] do not face each other"
  }
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {abs($channel - $weight_channel) > 0.5} {
    fail [format "weight pin channel of %.2f um" $channel]
  }
  foreach macro [list $west $east] {
    if {[$core yMax] - [[$macro getBBox] yMax] > $dbu / 2} {
      fail "[$macro getName] is off the north edge"
    }
  }
}

# state buffer on the east edge, pins facing west
foreach macro [dict get $kinds fakeram7_64x256] {
  if {[$macro getOrient] ne "R0" || [$core xMax] - [[$macro getBBox] xMax] > $dbu / 2} {
    fail "[$macro getName] is not on the east edge facing west"
  }
}

# pulse FIFO in the south-east, below the state buffer
set fifo_west [$core xMax]
foreach macro [dict get $kinds fakeregfile_128x64] {
  set box [$macro getBBox]
  set fifo_west [expr {min($fifo_west, [$box xMin])}]
  if {[$box yMax] > [$core yMin] + [$core dy] / 2 || [$box xMin] < [$core xMin] + [$core dx] / 2} {
    fail "[$macro getName] is not in the south-east"
  }
}

# every signal pin on the south edge on the pin layer, the pulse link below the FIFO
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$box yMin] != [$die yMin] || [$layer getName] ne $pin_layer} {
    fail "pin [$bterm getName] is not on the south edge on $pin_layer"
  }
  if {[string match pls_* [$bterm getName]] && [$box xMin] < $fifo_west - 20 * $dbu} {
    fail "pin [$bterm getName] is far from the pulse FIFO"
  }
}
