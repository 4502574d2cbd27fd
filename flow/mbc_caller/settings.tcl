# floorplan
# The core holds 54% of cells and macros. Placement repair grew the scan netlist by 24% and the clock tree and
# hold buffers come on top, so the core is sized for 1.30 times the scan netlist, at an aspect of 170 to 158.
set utilization 0.54
set growth 1.30
set aspect [expr {158.0 / 170.0}]
set core_margin 1.08
set macro_halo 2.0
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
