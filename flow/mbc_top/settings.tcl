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
# instead. A cell that still lands over a caller moves to the band or the channel between the rows.
set repair_options {-max_wire_length 1000}
set max_displacement {200 100}

# scan: clock port, first scan_in bit and number of chains of the top's own flops
set scan_chains {clk 32 3 cfg_clk 35 1}
