source [file join [file dirname [info script]] mbc_top.flow.sdc]

# B0 margins
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]
set_max_transition 120 [current_design]
