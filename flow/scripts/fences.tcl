# Cells that buffering and repair add belong to no fence, and the legalizer keeps them out of every fence.
# Before each legalization, each new cell joins the group of the nearest fence and is moved inside it, so that
# no cell is left over a block.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
    }
  }
  foreach inst [$block getInsts] {
    if {![llength $fences] || [$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $fence]
      }
    }
    lassign [lindex $best 1] x0 y0 x1 y1 region
    if {![llength [$region getGroups]]} {
      odb::dbGroup_create $region [$region getName]
    }
    [lindex [$region getGroups] 0] addInst $inst
    $inst setLocation [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}] \
      [expr {min(max($y, $y0), $y1 - [[$inst getMaster] getHeight])}]
  }
}
