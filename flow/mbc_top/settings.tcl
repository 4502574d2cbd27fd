# floorplan
set caller_channel 12.0
set edge_margin 5.0
set band_minimum 24.0
set macro_halo 1.0
set bridge_width 40.0
set bridge_cells u_cfg_*

# pins and routing
set south_layer M5
set east_layer M4
set max_routing_layer M7

# placement, displacement in um
set place_density 0.55

# Repair would put repeaters on long nets over the callers, where no rows are, so the band drivers are sized
# instead. A cell that still lands over a caller moves to the band or the channel between the rows. Nets into the
# callers are repaired to 120 ps, so that the later stepping's limit needs no new repeaters.
set repair_options {-max_wire_length 1000 -slew_margin 20}
set max_displacement {200 100}

# scan: clock port, first scan_in bit and number of chains of the top's own flops
set scan_chains {clk 32 3 cfg_clk 35 1}

# Clock tree. The builder would balance the callers' pins against their views' insertion delay and put the delay
# behind the top's clock gates, which then close 350 ps ahead of their registers. The tree is built to the pins
# instead, and the callers are hung ahead of the registers afterwards.
set clock_options {-no_insertion_delay}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
# A clock gate whose registers arrive this early, in ps at SS, moves to a later free tree net within reach, in um.
set gate_balance_threshold 15
set gate_balance_reach 60
set clock_cluster_diameter 60

# A caller whose clock pin is off the top's register arrival less its insertion by more than the threshold, in ps
# at SS, is hung through its own buffer on a tree net within reach, in um.
set block_balance_threshold 20
set block_balance_reach 700
set block_buffer BUFx16f_ASAP7_75t_L
set block_buffer_delay 30

# hold margin in ps
set hold_margin 5

# The top's setup misses after the tree are the long nets from the upper callers and the callers' ready outputs
# into the clock gates, hundreds of ps each, which need pipeline stages and not repeaters. On the congested top
# every repeater of repair at global route reroutes its neighbourhood (30 minutes without an end in repair_design),
# so this first pass leaves repair at global route out. Hold was repaired after the tree.
set repair_at_route 0

# Over the callers the top has only M7, which runs north-south, so every east-west net must use the band or the
# middle channel, and the merges' and fan-outs' buses to eight callers overflow them. Global route did not converge
# in 25 minutes of overflow passes. This first pass routes the top as it stands, with the congestion left in and
# a short detailed route, so that sign-off can judge the rest.
set global_route_options {-congestion_iterations 5 -allow_congestion}
set detail_route_iterations 3

# global routing capacity held back for the detailed router, by layer
set routing_adjustment {M2-M7 0.25}

# hold fix by threshold swaps on the routed database, target in ps at FF and setup floor in ps at SS
set hold_swap_target 4
set hold_swap_setup_floor 0
