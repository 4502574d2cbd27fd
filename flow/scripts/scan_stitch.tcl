# Chains by location, within one clock domain each. A domain's scan flops are split into strips from west to
# east, one for each of its chains. A chain runs north through the west half of its strip and back south
# through the east half, in bands that alternate direction, so that it starts and ends near the south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(5.4 * $dbu)}]

# the clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  if {[llength [$net getBTerms]]} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      return [clock_source [[$driver findITerm $input] getNet]]
    }
  }
  error "clock net [$net getName] has no driver"
}

set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] [list $x $y $inst]
  }
}

foreach {clock first chains} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "no scan flops on $clock"
  }
  set flops [lsort -integer -index 0 [dict get $domains $clock]]
  dict unset domains $clock
  set count [llength $flops]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]

    set order {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {1 -1} {
      set keyed {}
      foreach flop $part {
        lassign $flop x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list [expr {$direction * $row}] [expr {$direction * $along}] [lindex $flop 2]]
      }
      foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $flop 2]
      }
    }

    set bit [expr {$first + $chain}]
    set previous [$block findNet "scan_in\[$bit\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # The RTL ties scan_out low through a port buffer. The buffer now takes the chain instead.
    set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan_out\[$bit\] is not driven by a port buffer"
    }
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
    puts "scan: chain $bit on $clock has [llength $order] flops"
  }
}
if {[dict size $domains]} {
  error "scan flops on [dict keys $domains] have no chain"
}

# tie cells that no longer drive anything
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
