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

# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 60

# hold margin in ps
set hold_margin 5

# global routing capacity held back for the detailed router, by layer
set routing_adjustment {M2-M7 0.25}
