# source and result, under build/flow/mbc_top
set eco_source a0_eco_3/7_eco
set eco_folder a0_eco_4
set eco_constraints mbc_top

# A fourth A0 repair round. The third came out at -2.8 ps of setup at SS (u_call_merge/east_held[16]) and -5.7 ps of
# hold at FF on 12 endpoints of u_dispatch/u_fanout, whose leaf clock nets it had split and routed again on
# estimates. This round changes no clock net: threshold swaps for setup, buffers for hold, on the third round's
# extracted parasitics.
set eco_caller_early_derate 0.87
set eco_setup_margin 5
set eco_slew_margin 5
set eco_hold_margin 4
set eco_hold_buffer_percent 6
set eco_setup_sequence "vt_swap"
set eco_max_displacement {40 20}

# The top's guides miss pins on some nets (RSZ-0074), so its new nets are estimated on placement.
set eco_new_nets placement

# violations that the third round's detailed route may have left
set eco_reroute_source_violations 1
set eco_block_keepout 0.3
