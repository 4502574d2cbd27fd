# source and result, under build/flow/mbc_top
set eco_source a0_eco_2/7_eco
set eco_folder a0_eco_3
set eco_constraints mbc_top

# A third A0 repair round, for hold at the registers behind the callers. The callers' timing views keep one
# clock-to-output delay for each arc, from the late analysis, and the top took the early delay as 0.95 of it. Flat
# timing of both netlists on the first round's sign-off parasitics found hold at -10.1 ps (SS) and -4.4 ps (FF) at
# u_port3's registers behind u_caller3, where the views gave +20.1 and +13.5 ps. With the callers' early delays at
# 0.87 the views gave -12.6 ps at SS on the same path (flat -10.1) and -5.9 ps at FF on the worst flat path
# (flat -4.4), so the repair sees those misses a little more harshly than flat timing does.
set eco_caller_early_derate 0.87

# The second round repaired setup to +0.57 ps on estimates and came out at -22.7 ps at SS once its 80 nets were routed
# again, the first from +0.05 to -46.4 ps. A first try of this round with sizing and a 15 ps margin resized 246 cells
# and left -17.9 ps on its estimates. Threshold swaps keep every cell's outline and route, so their slack is the one
# on the extracted parasitics, and this round repairs setup by swaps alone, to a small margin.
set eco_setup_margin 5

# the other margins of the first two rounds
set eco_slew_margin 5
set eco_hold_margin 4
set eco_hold_buffer_percent 6
set eco_setup_sequence "vt_swap"
set eco_max_displacement {40 20}

# The top's guides miss pins on some nets (RSZ-0074), so its new nets are estimated on placement.
set eco_new_nets placement

# violations that the second round's detailed route may have left
set eco_reroute_source_violations 1
set eco_block_keepout 0.3

# The second round's reroute of two leaf clock nets took the same detour (75.5 and 63.9 ps at TT after it), so the
# far sinks get a buffer of their own beside them.
set eco_clock_reroute_slew 65
set eco_clock_split_buffer BUFx4_ASAP7_75t_L
