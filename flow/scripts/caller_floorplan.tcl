source $::env(MBC_ROOT)/flow/scripts/setup.tcl
source $::env(MBC_ROOT)/flow/mbc_caller/settings.tcl
set build $::env(MBC_BUILD)/mbc_caller
open_database $build/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flops become scan flops before the core is sized, so the size counts them.
source $::env(MBC_ROOT)/flow/scripts/scan_swap.tcl

# core size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / 0.054) * 0.054}]
set core_height [expr {ceil($core_area / $core_width / 0.27) * 0.27}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# macros of one kind, in name order
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

# Rows in a pin channel are reached only by the M5 straps inside it, so each channel is centred on a strap
# pair (pitch 5.4 um, 0.396 um from the core edge). The channel moves by less than one pitch, west with floor
# and east with ceil.
proc channel_on_strap {channel_left channel_width direction} {
  global core_margin
  set centre [expr {$channel_left + $channel_width / 2}]
  set pair [tcl::mathfunc::$direction [expr {($centre - $core_margin - 0.396) / 5.4}]]
  return [expr {$core_margin + 0.396 + $pair * 5.4 - $channel_width / 2}]
}

# Macro pins sit on the M4 tracks only at multiples of 0.048 um, so tops are rounded down to that grid.
proc below_top {top height} {
  return [expr {floor(($top - $height) / 0.048) * 0.048}]
}

set left $core_margin
set right [expr {$core_margin + $core_width}]
set bottom $core_margin
set top [expr {$core_margin + $core_height}]

# State buffer stacked on the east edge, pins facing west. Abutted, a wire to the lower macro's top pin was
# left too close to the upper macro.
set state [macros_of $block fakeram7_64x256]
set state_master [[lindex $state 0 1] getMaster]
set state_width [expr {double([$state_master getWidth]) / $dbu}]
set state_height [expr {double([$state_master getHeight]) / $dbu}]
foreach entry $state position {0 1} {
  place_macro -macro_name [lindex $entry 0] -orientation R0 \
    -location [list [expr {$right - $state_width}] [below_top $top [expr {($position + 1) * $state_height + $position * $state_gap}]]]
}

# Weight store along the north edge as two face-to-face pairs (MY, then R0), so that the pins of each pair
# meet in one channel. The pairs split the width left of the state buffer into two equal gaps.
set weights [macros_of $block fakeram_256x128]
set weight_master [[lindex $weights 0 1] getMaster]
set weight_width [expr {double([$weight_master getWidth]) / $dbu}]
set weight_height [expr {double([$weight_master getHeight]) / $dbu}]
set pair_width [expr {2 * $weight_width + $weight_channel}]
set gap [expr {($core_width - $state_width - 2 * $pair_width) / 2}]
foreach pair {0 1} {
  set channel [channel_on_strap [expr {$left + $pair * ($pair_width + $gap) + $weight_width}] $weight_channel \
    [lindex {ceil floor} $pair]]
  set y [below_top $top $weight_height]
  place_macro -macro_name [lindex $weights [expr {2 * $pair}] 0] -orientation MY \
    -location [list [expr {$channel - $weight_width}] $y]
  place_macro -macro_name [lindex $weights [expr {2 * $pair + 1}] 0] -orientation R0 \
    -location [list [expr {$channel + $weight_channel}] $y]
}

# pulse FIFO face to face in the south-east corner, above the ingress registers
set fifo [macros_of $block fakeregfile_128x64]
set fifo_width [expr {double([[[lindex $fifo 0 1] getMaster] getWidth]) / $dbu}]
set channel [channel_on_strap [expr {$right - $fifo_width - $fifo_channel}] $fifo_channel floor]
set y [expr {$bottom + $fifo_lift}]
place_macro -macro_name [lindex $fifo 0 0] -orientation MY -location [list [expr {$channel - $fifo_width}] $y]
place_macro -macro_name [lindex $fifo 1 0] -orientation R0 -location [list [expr {$channel + $fifo_channel}] $y]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# South edge pins, west to east: register fabric and credits, calls, clock, reset and scan, then states out,
# states in and pulses, which end below the FIFO.
set pin_order {
  reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* reg_err reg_idle crd_pulse crd_well
  call_valid call_ready call_data*
  scan_en scan_in* rst_n clk scan_out*
  sto_valid sto_ready sto_last sto_data*
  sti_valid sti_ready sti_last sti_data*
  pls_valid pls_ready pls_last pls_data*
}
set ports {}
foreach pattern $pin_order {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && ![dict exists $ports $name]} {
      lappend names $name
    }
  }
  foreach name [lsort -dictionary $names] {
    dict set ports $name 1
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {[dict size $ports] != $signal_ports} {
  error "pin order covers [dict size $ports] of $signal_ports ports"
}

set end_gap 4.0
set pitch [expr {($die_width - 2 * $end_gap) / [dict size $ports]}]
set index 0
foreach name [dict keys $ports] {
  set x [expr {$end_gap + ($index + 0.5) * $pitch}]
  set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0.144] -pin_size {0.024 0.288}
  incr index
}

# taps in every row, rows cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(MBC_ROOT)/flow/scripts/caller_pdn.tcl

write_db $build/2_floorplan.odb
