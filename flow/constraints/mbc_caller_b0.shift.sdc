source [file join [file dirname [info script]] mbc_caller.shift.sdc]

# B0 margins
# The A0 figures set above are replaced, since a later set_clock_uncertainty or set_max_transition on the same
# object overrides the earlier one.
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 120 [current_design]
