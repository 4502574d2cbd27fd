# source and result, under build/flow/mbc_top
set eco_source a0_eco/7_eco
set eco_folder a0_eco_2
set eco_constraints mbc_top

# A second A0 repair round on the first round's routed database and its extracted parasitics. The first round judged
# setup on estimates (+0.05 ps at SS) and lost 46 ps once 3,019 nets were routed again; this round repairs on the
# parasitics of those routes, where few nets change. Margins as in the first round.
set eco_slew_margin 5
set eco_hold_margin 4
set eco_hold_buffer_percent 6
set eco_setup_sequence "vt_swap,sizeup,swap"
set eco_max_displacement {40 20}

# The top's guides miss pins on some nets (RSZ-0074), so its new nets are estimated on placement.
set eco_new_nets placement

# Leaf clock nets whose routes took a detour: on the first round's database two leaf nets of u_dispatch/u_fanout in
# the band, one routed on M2 and M3 down to the south pins' rows and back, gave 69.8 and 79.6 ps at SS (65.9 and 76.2
# ps at TT, limit 60 ps), against 22 to 42 ps at their neighbours on the same net. Every other register clock pin is
# under 60 ps at SS. They are routed again at the clock layers.
set eco_clock_reroute_slew 65

# The first round's reroute rounds left one router short, a run's M6 wire against u_caller3's obstruction at its east
# edge. That net is routed again with a keep-out beside the edge.
set eco_reroute_source_violations 1
set eco_block_keepout 0.3
