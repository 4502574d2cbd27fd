set level $::env(MBC_LEVEL)
source $::env(MBC_ROOT)/flow/$level/settings.tcl
set database [expr {[info exists ::env(MBC_DATABASE)] ? $::env(MBC_DATABASE) : "$::env(MBC_BUILD)/$level/3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# targets by level: utilization within its tolerance, blocks, chains, top signal and supply layers
set targets [dict get {
  mbc_caller {utilization 0.54 tolerance 0.03 blocks 8 chains 4 signal M6 supply M6}
  mbc_top {blocks 8 chains 36 signal M7 supply M8}
} $level]

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# two rectangles {x0 y0 x1 y1} share area
proc overlap {first second} {
  lassign $first x0 y0 x1 y1
  lassign $second u0 v0 u1 v1
  return [expr {$x1 > $u0 && $x0 < $u1 && $y1 > $v0 && $y0 < $v1}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# utilization of cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set placed_utilization [expr {$used / $core_area}]
if {[dict exists $targets utilization]} {
  set target [dict get $targets utilization]
  set tolerance [dict get $targets tolerance]
  if {$utilization != $target} {
    fail "the flow sizes the core for $utilization, not $target"
  }
  if {abs($placed_utilization - $target) > $tolerance} {
    fail [format "utilization %.3f is outside %.2f +- %.2f" $placed_utilization $target $tolerance]
  }
}
puts [format "utilization %.3f (core %.1f x %.1f um)" $placed_utilization [um [$core dx]] [um [$core dy]]]

# macros: placed, on the grid, inside the core, R0 or MY, apart, and clear of cells within the halo
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != [dict get $targets blocks]} {
  fail "[llength $macros] macros or blocks where [dict get $targets blocks] are planned"
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$macro getPlacementStatus]"
  }
  if {[$macro getOrient] ni {R0 MY}} {
    fail "$name is [$macro getOrient]"
  }
  if {$x % $grid || $y % $grid} {
    fail "$name lies off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  foreach other $macros {
    if {$other ne $macro && [overlap [corners $box] [corners [$other getBBox]]]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$macro getName]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [corners [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlap $box [lrange $keepout 0 3]]} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the keep-out of [lindex $keepout 4]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells in all lie in keep-outs"
}

# level-specific arrangement, pin sides and chain count
source $::env(MBC_ROOT)/flow/scripts/check_$level.tcl

# Scan chains: from each scan_in port through SI and QN, across buffers and through the scan ports of
# hardened blocks, to its scan_out port.
proc driven_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend loads {*}[driven_loads [[$inst getFirstOutput] getNet]]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

set on_chain {}
for {set chain 0} {$chain < [dict get $targets chains]} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "scan_in\[$chain\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  while {!$ended} {
    set next {}
    foreach load [driven_loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [list [$load getInst] QN]
      } elseif {[regexp {^scan_in\[(\d+)\]$} [[$load getMTerm] getName] -> bit]} {
        lappend next [list [$load getInst] "scan_out\[$bit\]"]
      }
    }
    if {$ended} {
      break
    }
    if {[llength $next] != 1} {
      fail "chain $chain breaks after $length flops ([llength $next] scan inputs follow)"
      break
    }
    lassign [lindex $next 0] flop output
    set key "[$flop getName] $output"
    if {[dict exists $on_chain $key]} {
      fail "chain $chain loops at $key"
      break
    }
    dict set on_chain $key $chain
    incr length
    set net [[$flop findITerm $output] getNet]
  }
  puts "chain $chain: $length stages"
}

set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $on_chain "[$inst getName] QN"]} {
      lappend unchained [$inst getName]
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    set module [$inst getModule]
    if {$module eq "NULL" || ![string match mbc_sync* [$module getName]]} {
      fail "[$inst getName] ($master) is not a scan flop"
    }
  }
}
# a synchronizer stage feeds no chain
foreach inst [$block getInsts] {
  set module [$inst getModule]
  if {$module eq "NULL" || ![string match mbc_sync* [$module getName]] || ![regexp {^DFF} [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [driven_loads [[$inst getFirstOutput] getNet]] {
    if {[string match *dbBTerm* $load] ? [string match scan_out* [$load getName]] : [[$load getMTerm] getName] eq "SI"} {
      fail "synchronizer stage [$inst getName] feeds a scan chain"
    }
  }
}

if {[llength $unchained]} {
  fail "[llength $unchained] scan flops are on no chain, [lindex $unchained 0] among them"
}
if {$scan_flops == 0} {
  fail "no scan flops"
}

# routing layers
set limit [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {$limit > [[$tech findLayer [dict get $targets signal]] getRoutingLevel]} {
  fail "the flow routes up to $max_routing_layer, above [dict get $targets signal]"
}
if {[$block getMaxRoutingLayer] != $limit} {
  fail "the database routes up to level [$block getMaxRoutingLayer], the settings say $max_routing_layer"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit && [$bterm getSigType] ni {POWER GROUND}} {
        fail "pin [$bterm getName] lies on [[$box getTechLayer] getName]"
      }
    }
  }
}
set supply_limit [[$tech findLayer [dict get $targets supply]] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" && [$box isVia]} {
        continue
      }
      if {[$layer getRoutingLevel] > $supply_limit} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

if {[llength $failures]} {
  error "floorplan check: [llength $failures] failures"
}
puts "floorplan check passed"
