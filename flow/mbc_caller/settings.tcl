# floorplan
# The core holds 54% of cells and macros. Placement repair grew the scan netlist by 24% and the clock tree and
# hold buffers come on top, so the core is sized for 1.30 times the scan netlist, at an aspect of 170 to 158.
set utilization 0.54
set growth 1.30
set aspect [expr {158.0 / 170.0}]
set core_margin 1.08
set macro_halo 2.0
set state_gap 2.0
set weight_channel 8.0
set fifo_channel 8.0
set fifo_lift 10.8
set pin_layer M5
set max_routing_layer M6

# scan: clock port, first scan_in bit and number of chains
set scan_chains {clk 0 4}

# placement, displacement in um
set place_density 0.62
set max_displacement {27 27}
set repair_options {}

# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
# A clock gate whose registers arrive this early, in ps at SS, moves to a later free tree net within reach, in um.
set gate_balance_threshold 15
set gate_balance_reach 60
set clock_cluster_diameter 40

# The SRAM clock pins run ahead of the mean register arrival by the planned skew, in ps at SS, through a buffer
# of their own on a tree net within reach, in um.
set macro_clock_skew 80
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_buffer_delay 25
set macro_clock_reach 150

# Hold margin in ps, for the 4 to 6 ps that flat timing loses against the caller alone and for the extracted
# tree, which moved hold by up to 12 ps against global route.
set hold_margin 12

# global routing capacity held back for the detailed router, by layer
set routing_adjustment {M2-M6 0.25}

# Hold on the routed database is fixed by threshold swaps alone, to a target in ps at FF. Sign-off's extraction
# read up to 3.1 ps less hold slack than the flow's at some endpoints. Setup through a swapped cell keeps the
# floor, in ps at SS, which is most of the 6.7 ps that the routed caller had.
set hold_swap_target 4
set hold_swap_setup_floor 5
