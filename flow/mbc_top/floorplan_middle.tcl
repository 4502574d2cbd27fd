source $::env(MBC_ROOT)/flow/scripts/setup.tcl
source $::env(MBC_ROOT)/flow/mbc_top/settings_middle.tcl
set build $::env(MBC_BUILD)/mbc_top
set platform $::env(FLOW_HOME)/platforms/asap7

read_libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(MBC_BUILD)/mbc_caller/abstract/mbc_caller.lef
read_verilog $build/1_synth.v
link_design mbc_top
prepare_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(MBC_ROOT)/flow/scripts/scan_swap.tcl

# outline and columns as in flow/scripts/top_floorplan.tcl
set caller_master [[ord::get_db] findMaster mbc_caller]
set caller_width [expr {double([$caller_master getWidth]) / $dbu}]
set caller_height [expr {double([$caller_master getHeight]) / $dbu}]
set caller_grid 0.432
set column_pitch [expr {floor(($caller_width + $caller_channel) / $caller_grid) * $caller_grid}]
set row_pitch [expr {floor(($caller_height + $caller_channel) / 0.27) * 0.27}]
set core_bottom [expr {ceil($edge_margin / 0.27) * 0.27}]
set band [expr {ceil($band_height / 0.27) * 0.27}]
set die_height [expr {$core_bottom + $band + $row_pitch + $caller_height + $edge_margin}]
set die_height [expr {ceil($die_height / 0.27) * 0.27}]
set die_width [expr {2 * $die_height}]
set core_left [expr {ceil($edge_margin / 0.054) * 0.054}]
set caller_left [expr {round(($die_width - 3 * $column_pitch - $caller_width) / 2 / $caller_grid) * $caller_grid}]

# rows from the south: port strip, lower callers, band, upper callers
set south_top [expr {$core_bottom + $row_pitch - $caller_height}]
set band_bottom [expr {$south_top + $caller_height}]
set band_top [expr {$band_bottom + $band}]
puts [format "floorplan: die %.3f x %.3f um, south strip %.2f um, band %.2f um from y %.3f um, callers from x %.3f um" \
  $die_width $die_height [expr {$south_top - $core_bottom}] $band $band_bottom $caller_left]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]
source $platform/openRoad/make_tracks.tcl

# Callers 0 to 3 stand below the band, mirrored so that their pin edge faces it, and 4 to 7 above it in R0.
# Mirroring about the x axis keeps each M5 pin on its track.
for {set index 0} {$index < 8} {incr index} {
  set x [expr {$caller_left + ($index % 4) * $column_pitch}]
  if {$index < 4} {
    place_macro -macro_name u_caller$index -orientation MX -location [list $x $south_top] -exact
  } else {
    place_macro -macro_name u_caller$index -orientation R0 -location [list $x $band_top] -exact
  }
  [$block findInst u_caller$index] setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bounds [$inst getBBox]
    puts [format "floorplan: %s %s at (%.3f, %.3f) (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
      [expr {double([$bounds xMin]) / $dbu}] [expr {double([$bounds yMin]) / $dbu}] \
      [expr {double([$bounds xMax]) / $dbu}] [expr {double([$bounds yMax]) / $dbu}]]
  }
}

# south edge in the staging block's order, as in the present floorplan
set file [open $::env(MBC_ROOT)/flow/mbc_top/south_pins.txt]
set south [split [string trim [read $file]] "\n"]
close $file
set middle [lsearch -exact $south clk]
set halves [list [lrange $south 0 [expr {$middle - 1}]] [lrange $south $middle end]]
foreach names $halves start [list $edge_margin [expr {$die_width / 2}]] {
  set pitch [expr {($die_width / 2 - $edge_margin) / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {$start + ($name eq "clk" ? 0 : ($index + 0.5) * $pitch)}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer $south_layer -location [list $x 0.144] -pin_size {0.024 0.288}
    incr index
  }
}

# Every configuration and scan pin lies on the east edge beside the band, where the bridge and the port
# buffers stand, since the scan ports of both caller rows now end in the band.
set east_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match cfg_* $name] || [string match scan_* $name]} {
    lappend east_names $name
  }
}
set east_names [lsort -dictionary $east_names]
set pitch [expr {$band / [llength $east_names]}]
set index 0
foreach name $east_names {
  set y [expr {$band_bottom + ($index + 0.5) * $pitch}]
  set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer $east_layer -location [list [expr {$die_width - 0.144}] $y] -pin_size {0.288 0.024}
  incr index
}
if {[llength $south] + [llength $east_names] != [llength [$block getBTerms]]} {
  error "pins left without a side"
}

# Fences. Each caller's port stage stands in the band along the caller's pin edge, the lower callers' at its
# bottom and the upper callers' at its top. The rest of the top's cells fill the band between them, with the
# configuration bridge at its east end, and the staging links' port registers fill the south strip. Repeaters
# go to the channels beside the callers.
proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set west $core_left
set east [expr {$die_width - $edge_margin}]
set core_top [expr {$die_height - $edge_margin}]
set lower_ports [expr {$band_bottom + $port_height}]
set upper_ports [expr {$band_top - $port_height}]
set bridge_west [expr {$east - $bridge_width}]
set column_edges {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$caller_left + $column * $column_pitch}]
  lappend column_edges $x [expr {$x + $caller_width}]
}

dict set boxes south [list $west $core_bottom $east $south_top]
dict set boxes band [list $west $lower_ports $bridge_west $upper_ports]
dict set boxes bridge [list $bridge_west $lower_ports $east $upper_ports]
set previous $west
foreach {x0 x1} $column_edges {
  dict lappend boxes band $previous $band_bottom $x0 $lower_ports $previous $upper_ports $x0 $band_top
  dict lappend boxes channel $previous $south_top $x0 $band_bottom $previous $band_top $x0 $core_top
  set previous $x1
}
dict lappend boxes band $previous $band_bottom $east $lower_ports $previous $upper_ports $east $band_top
dict lappend boxes channel $previous $south_top $east $band_bottom $previous $band_top $east $core_top
for {set column 0} {$column < 4} {incr column} {
  lassign [lrange $column_edges [expr {2 * $column}] [expr {2 * $column + 1}]] x0 x1
  dict set boxes port$column [list $x0 $band_bottom $x1 $lower_ports]
  dict set boxes port[expr {$column + 4}] [list $x0 $upper_ports $x1 $band_top]
}

dict for {name coordinates} $boxes {
  set region [odb::dbRegion_create $block $name]
  foreach {x0 y0 x1 y1} $coordinates {
    odb::dbBox_create $region [um_to_dbu $x0] [um_to_dbu $y0] [um_to_dbu $x1] [um_to_dbu $y1]
  }
  $region setRegionType INCLUSIVE
  dict set regions $name $region
}

# modules of the port registers behind the south data pins: the drivers of the outputs, the loads of the inputs
set south_modules {}
foreach pattern $south_data_pins {
  foreach port [get_ports $pattern] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] != ([get_property $port direction] eq "output")} {
        continue
      }
      set module [file dirname [[$iterm getInst] getName]]
      if {$module ni $south_modules} {
        lappend south_modules $module
      }
    }
  }
}
if {"." in $south_modules} {
  error "a south data pin connects to a cell outside every module"
}
puts "floorplan: south strip modules [lsort $south_modules]"

dict for {name region} $regions {
  if {$name ne "channel"} {
    dict set groups $name [odb::dbGroup_create $region $name]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set fence band
  if {[string match $bridge_cells $name]} {
    set fence bridge
  } elseif {[regexp {^u_port(\d)/} $name -> caller]} {
    set fence port$caller
  } else {
    foreach module $south_modules {
      if {[string match $module/* $name]} {
        set fence south
      }
    }
  }
  [dict get $groups $fence] addInst $inst
}
dict for {name group} $groups {
  puts [format "floorplan: %d cells in the %s fence" [llength [$group getInsts]] $name]
  if {![llength [$group getInsts]]} {
    error "no cell in the $name fence"
  }
}

# taps in every row, rows cut around the callers
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(MBC_ROOT)/flow/scripts/top_pdn.tcl

write_db $build/2_floorplan.odb
