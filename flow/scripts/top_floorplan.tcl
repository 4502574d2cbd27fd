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

# Outline from the caller's size: four callers and three channels across, two rows and a channel up, the band
# below. The die is twice as wide as it is tall, so the band takes what the rows leave. Pitches are rounded down
# to the site and row grid, so that no channel grows past its width.
set caller_master [[ord::get_db] findMaster mbc_caller]
set caller_width [expr {double([$caller_master getWidth]) / $dbu}]
set caller_height [expr {double([$caller_master getHeight]) / $dbu}]
set column_pitch [expr {floor(($caller_width + $caller_channel) / 0.054) * 0.054}]
set row_pitch [expr {floor(($caller_height + $caller_channel) / 0.27) * 0.27}]
set core_left [expr {ceil($edge_margin / 0.054) * 0.054}]
set core_bottom [expr {ceil($edge_margin / 0.27) * 0.27}]
set die_width [expr {ceil(($core_left + 3 * $column_pitch + $caller_width + $edge_margin) / 0.054) * 0.054}]
set die_height [expr {round($die_width / 2 / 0.27) * 0.27}]
set band [expr {floor(($die_height - $edge_margin - $core_bottom - $row_pitch - $caller_height) / 0.27) * 0.27}]
if {$band < $band_minimum} {
  error [format "band of %.1f um is below %.1f um" $band $band_minimum]
}
puts [format "floorplan: die %.3f x %.3f um, band %.2f um" $die_width $die_height $band]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]
source $platform/openRoad/make_tracks.tcl

# callers 0 to 3 west to east above the band, 4 to 7 above them, all R0
for {set index 0} {$index < 8} {incr index} {
  set x [expr {$core_left + ($index % 4) * $column_pitch}]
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

# The band holds all of the top's own cells, with the configuration bridge at its east end, and the channel
# between the rows takes repeaters. Without the fences the placer leaves cells over the callers, where there
# are no rows.
set west [expr {round($core_left * $dbu)}]
set east [expr {round(($die_width - $edge_margin) * $dbu)}]
set bridge_west [expr {round(($die_width - $edge_margin - $bridge_width) * $dbu)}]
set band_bottom [expr {round($core_bottom * $dbu)}]
set band_top [expr {round(($core_bottom + $band) * $dbu)}]
set channel_bottom [expr {round($channel_bottom * $dbu)}]
set channel_top [expr {round($channel_top * $dbu)}]
set fences [list \
  band $west $band_bottom $bridge_west $band_top \
  bridge $bridge_west $band_bottom $east $band_top \
  channel $west $channel_bottom $east $channel_top]
foreach {name x0 y0 x1 y1} $fences {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  dict set regions $name $region
}

# The channel's group is made when its first repeater appears, since the placer cannot take an empty one.
foreach name {band bridge} {
  dict set groups $name [odb::dbGroup_create [dict get $regions $name] $name]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [expr {[string match $bridge_cells [$inst getName]] ? "bridge" : "band"}]
  [dict get $groups $name] addInst $inst
}
if {![llength [[dict get $groups bridge] getInsts]]} {
  error "no cell matches $bridge_cells"
}

# taps in every row, rows cut around the callers
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(MBC_ROOT)/flow/scripts/top_pdn.tcl

write_db $build/2_floorplan.odb
