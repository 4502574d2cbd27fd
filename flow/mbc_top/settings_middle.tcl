source $::env(MBC_ROOT)/flow/mbc_top/settings.tcl

# floorplan with the band between the caller rows
# The band keeps the present height, and the south strip takes the height of the channel that the present
# floorplan has between the rows, so that the die and the callers' columns stay as they are.
set band_height 45.0

# Each caller faces its own port fence, with the area per port of the present floorplan, where two ports share
# 14 um of the band under their column.
set port_height 7.0

# The staging links' port registers stand in the south strip, found as the modules of the registers on the
# south data pins.
set south_data_pins {pls_data* sti_data* sto_data* call_data*}
