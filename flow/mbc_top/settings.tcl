# floorplan
set caller_channel 12.0
set edge_margin 5.0
# The band carries every east-west bus between the callers' columns and the centre, since over the callers the top
# has only M7, which runs north-south. At 27 um it overflowed by 420,961 at global route.
set band_height 45.0
set port_height 14.0
set macro_halo 1.0
set bridge_width 40.0
set bridge_cells u_cfg_*

# pins and routing
set south_layer M5
set east_layer M4
set max_routing_layer M7

# placement, displacement in um
set place_density 0.55
# one tie cell for each constant input, this far from it in um (flow/scripts/place.tcl)
set tie_separation 0

# Repair would put repeaters on long nets over the callers, where no rows are, so the band drivers are sized
# instead. A cell that still lands over a caller moves to the band or the channel between the rows. Nets into the
# callers are repaired to 120 ps, so that the later stepping's limit needs no new repeaters.
set repair_options {-max_wire_length 1000 -slew_margin 20}
set max_displacement {200 100}

# Nets between the band and the upper callers get a buffer in the channel between the rows and one at the top of the
# band, both at the caller pin's x (flow/scripts/caller_nets.tcl). The driver of the run between them is the
# smallest of the list whose far end meets the slew target, in ps, on the layer's resistance and capacitance.
set crossing_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set crossing_end_buffer BUFx2_ASAP7_75t_L
set crossing_slew 120
set crossing_layer M7

# scan: clock port, first scan_in bit and number of chains of the top's own flops
set scan_chains {clk 32 3 cfg_clk 35 1}

# Clock tree. The builder would balance the callers' pins against their views' insertion delay and put the delay
# behind the top's clock gates, which then close 350 ps ahead of their registers. The tree is built for the top's
# own registers, and the callers get trunks of their own afterwards. Without the insertion delay of the clock gates'
# subtrees and level balancing, the gated registers came out up to 450 ps after the free ones.
set clock_options {-balance_levels}
# The global router left a quarter of the tree's wires above the leaves on M2 and M3, though its clock layers start
# at M4, and doubled their estimated delay. The tree is estimated at the kohm/um and fF/um that fit its global routes.
set clock_wire_rc {0.040 0.25}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
# taps of the balanced trunk along the band (flow/scripts/cts.tcl), a power of two
set clock_taps 8
set clock_tap_buffer BUFx16f_ASAP7_75t_L
# Repeaters along the trunk at most this far apart, in um. With one every 24 um the trunk took 14 repeaters and
# 450 ps to each tap, which the derates count twice between taps.
set clock_trunk_step 100
# A clock gate whose registers arrive this early, in ps at SS, moves to a later free tree net within reach, in um.
set gate_balance_threshold 15
set gate_balance_reach 60
set clock_cluster_diameter 60
# Leaves whose registers spread over more than this, in um, are cut among copies of their buffer
# (flow/scripts/cts.tcl). The builder left leaves of up to 203 um in the band, which routed on M2 and M3.
set leaf_split_span 50
set leaf_split_buffer BUFx8_ASAP7_75t_L

# Free leaves whose registers arrive more than the threshold, in ps at SS, before the given percentile of all
# registers get pads in front of them.
set leaf_balance_threshold 15
set leaf_balance_percentile 75
set leaf_pad_buffer BUFx4_ASAP7_75t_L

# Callers' clock trunks: one buffer every spacing in um along each chain, pads tried largest first, and the
# tolerance in ps at SS to which the chains and the registers' root are padded.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_spacing 120
set trunk_pad_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set trunk_tolerance 6

# hold margin in ps
set hold_margin 5

# Global route stops after a bounded number of overflow passes and keeps what is left, so that the congestion map
# can be read. Detailed routing starts only from a database without overflow.
set global_route_options {-congestion_iterations 30 -allow_congestion}

# Global routing capacity held back for the detailed router, by layer. Over the callers M7 is the only layer, and
# with a quarter of it held back the router took 1,417 of the 2,180 runs to the upper callers around them, through
# the side channels on M3 and M5 (runs/top_caller_nets.rst).
set routing_adjustment {M2-M6 0.25 M7 0.0}

# Repair at global route reroutes each new repeater's neighbourhood, and at the top it had not finished
# repair_design in 15 minutes, so the top is repaired after its tree and judged on the routed database.
set repair_at_route 0

# Global route sees M8 at no capacity, so that it keeps M7 open over the callers (flow/scripts/global_route.tcl).
# With M7 as its top layer it closed M7 over them and left 184,313 of overflow before its passes, against 45,887.
set global_route_ceiling M8

# hold fix by threshold swaps on the routed database, target in ps at FF and setup floor in ps at SS
set hold_swap_target 4
set hold_swap_setup_floor 0
# Above this many endpoints under the target the swaps are not tried (flow/scripts/hold_swap.tcl): on the routed top
# with 2,304 misses at FF, the stage had not ended after 13 minutes.
set hold_swap_endpoint_limit 300

# The hold ECO routes every signal and clock net again after its edits. On the fifth pass's first rebuild, with slew
# repair, setup sizing and 4,455 hold buffers on the extracted parasitics (eco_repair_options, eco_setup_sequence),
# the rerouted top came out at setup -560.9 ps at SS, with slews up to 2.4 ns behind repair buffers that legalization
# had moved off their nets, and hold -64.0 ps at FF, against -237.3 and -82.3 ps before. The stage is left to the
# threshold swaps at the top.
set hold_eco_depth 0

# Pads for the callers' clock pins after global route, in front of each pin's last trunk buffer
# (flow/scripts/route_clock_align.tcl).
set route_align_pad BUFx12_ASAP7_75t_L

# Taps of the trunk aligned again on global-route parasitics (flow/scripts/route_clock_align.tcl): pads in front of a
# tap short by more than twice trunk_tolerance, then the tap buffer's size among these for the rest. On the sixth
# pass's second layout the taps' spread went from 36.5 ps to 16.9 ps with pads and to 10.1 ps with sizes down to BUFx8.
set route_align_tap_pad BUFx12_ASAP7_75t_L
set route_align_tap_sizes {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
