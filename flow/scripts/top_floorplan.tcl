source $::env(MBC_ROOT)/flow/scripts/setup.tcl
source $::env(MBC_ROOT)/flow/mbc_top/settings.tcl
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

# Outline from the caller's size and the band: two rows of callers and a channel up, the band below. The die is
# twice as wide as it is tall, and the width that four columns leave goes to the margins beside them. Each caller
# stands on a multiple of the M5 pitch and the site, so that its M5 pins lie on the top's tracks.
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
if {$caller_left < $core_left} {
  error [format "callers start at %.1f um, inside the %.1f um edge margin" $caller_left $core_left]
}
puts [format "floorplan: die %.3f x %.3f um, band %.2f um, callers from x %.3f um" $die_width $die_height $band \
  $caller_left]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]
source $platform/openRoad/make_tracks.tcl

# callers 0 to 3 west to east above the band, 4 to 7 above them, all R0
for {set index 0} {$index < 8} {incr index} {
  set x [expr {$caller_left + ($index % 4) * $column_pitch}]
  set y [expr {$core_bottom + $band + ($index / 4) * $row_pitch}]
  place_macro -macro_name u_caller$index -orientation R0 -location [list $x $y] -exact
  [$block findInst u_caller$index] setPlacementStatus FIRM
}

# The staging block's pin order is recorded in south_pins.txt. The pins before clk fill the west half of the
# south edge and the rest the east half, so that clk enters at the middle.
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

# East edge. Only the band and the channel between the rows have cell rows for the port buffers, so the
# configuration port and the scan ports of the lower callers and of the top lie beside the band, and those of
# the upper callers (bits 16 to 31) beside the channel.
set beside_band {}
set beside_channel {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit >= 16 && $bit < 32} {
    lappend beside_channel $name
  } elseif {[string match cfg_* $name] || [string match scan_* $name]} {
    lappend beside_band $name
  }
}
set channel_bottom [expr {$core_bottom + $band + $caller_height}]
set channel_top [expr {$core_bottom + $band + $row_pitch}]
set east [list [lsort -dictionary $beside_band] $core_bottom [expr {$core_bottom + $band}] \
  [lsort -dictionary $beside_channel] $channel_bottom $channel_top]
foreach {names low high} $east {
  set pitch [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set y [expr {$low + ($index + 0.5) * $pitch}]
    set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer $east_layer -location [list [expr {$die_width - 0.144}] $y] -pin_size {0.288 0.024}
    incr index
  }
}
if {[llength $south] + [llength $beside_band] + [llength $beside_channel] != [llength [$block getBTerms]]} {
  error "pins left without a side"
}

# Fences. Each column's two port stages stand in the top of the band below it, so that every net to a caller
# starts and ends at a register within reach. The rest of the top's cells fill the band below and between them, with
# the configuration bridge at its east end. Repeaters and clock buffers go to the channels, which are every part of
# the core that is neither band nor caller. Without the fences the placer leaves cells over the callers, where there
# are no rows.
proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set west $core_left
set east [expr {$die_width - $edge_margin}]
set band_bottom $core_bottom
set band_top [expr {$core_bottom + $band}]
set port_bottom [expr {$band_top - $port_height}]
set bridge_west [expr {$east - $bridge_width}]
set upper_bottom [expr {$band_top + $row_pitch}]
set core_top [expr {$die_height - $edge_margin}]
set column_edges {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$caller_left + $column * $column_pitch}]
  lappend column_edges $x [expr {$x + $caller_width}]
}

dict set boxes band [list $west $band_bottom $bridge_west $port_bottom]
dict set boxes bridge [list $bridge_west $band_bottom $east $port_bottom]
set previous $west
foreach {x0 x1} $column_edges {
  dict lappend boxes band $previous $port_bottom $x0 $band_top
  dict lappend boxes channel $previous $band_top $x0 $core_top
  set previous $x1
}
dict lappend boxes band $previous $port_bottom $east $band_top
dict lappend boxes channel $previous $band_top $east $core_top
for {set column 0} {$column < 4} {incr column} {
  lassign [lrange $column_edges [expr {2 * $column}] [expr {2 * $column + 1}]] x0 x1
  dict set boxes port$column [list $x0 $port_bottom $x1 $band_top]
  dict lappend boxes channel $x0 [expr {$band_top + $caller_height}] $x1 $upper_bottom
}

dict for {name coordinates} $boxes {
  set region [odb::dbRegion_create $block $name]
  foreach {x0 y0 x1 y1} $coordinates {
    odb::dbBox_create $region [um_to_dbu $x0] [um_to_dbu $y0] [um_to_dbu $x1] [um_to_dbu $y1]
  }
  $region setRegionType INCLUSIVE
  dict set regions $name $region
}

# The channel's group is made when its first repeater appears, since the placer cannot take an empty one.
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
  if {[string match $bridge_cells $name]} {
    set fence bridge
  } elseif {[regexp {^u_port(\d)/} $name -> caller]} {
    set fence port[expr {$caller % 4}]
  } else {
    set fence band
  }
  [dict get $groups $fence] addInst $inst
}
dict for {name group} $groups {
  if {![llength [$group getInsts]]} {
    error "no cell in the $name fence"
  }
}

# taps in every row, rows cut around the callers
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(MBC_ROOT)/flow/scripts/top_pdn.tcl

write_db $build/2_floorplan.odb
