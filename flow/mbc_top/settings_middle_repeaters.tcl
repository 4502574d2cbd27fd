source $::env(MBC_ROOT)/flow/mbc_top/settings_middle.tcl

# Nets between the south strip and the band go up the side channel nearest their ends, with a repeater at
# least every spacing in um along the lower row's height.
set south_repeater BUFx4_ASAP7_75t_L
set south_repeater_spacing 60
