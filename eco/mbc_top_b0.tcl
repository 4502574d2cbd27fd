# source and result, under build/flow/mbc_top
set eco_source a0_eco_6/7_eco
set eco_folder eco
set eco_constraints mbc_top_b0

# the callers as their own B0 ECO left them, under build/flow, through views whose input checks carry the derate gap
# of the caller's own input paths (finding C31; make caller-b0-margined-views)
set eco_caller_views mbc_caller/eco/abstract_margin

# Margins as for the caller. An A0 repair of the top takes the same stage with eco_constraints mbc_top, the A0
# caller views (no eco_caller_views) and a folder of its own.
set eco_slew_margin 5
set eco_hold_margin 4
set eco_hold_buffer_percent 3
set eco_setup_sequence "sizeup,swap"
# With a window of 20 by 10 um one of the 330 new cells in port2's fence found no site, and the legalizer then placed
# the whole fence again and stopped (DPL-0017 at u_port6/u_pls/head_data[122]); the A0 rounds' window serves.
set eco_max_displacement {40 20}

# The top's guides miss pins on some nets (RSZ-0074), so its new nets are estimated on placement.
set eco_new_nets placement

# The kept runs over the lower callers are not sized at B0: on the seventh pass 979 of the 2,180 stayed over 114 ps
# with drivers up to BUFx24, and legalization could not place a sized band driver (DPL-0017 at crossing_band45635).
# Wider M7 was not tried: the layer's width table allows 0.032 um and then 0.16 um, five tracks a run, and the
# extraction rules list M7's resistance for the 0.032 um width alone. Their transition waits for a floorplan in which
# they do not cross the callers (runs/top_floorplan_comparison.rst).

# Hold behind the callers as in the third A0 round (eco/mbc_top_a0_3.tcl): the callers' early clock-to-output delays
# at 0.87 of their views' late delay.
set eco_caller_early_derate 0.87

# The first run of this stage, on the fourth A0 round's database, stopped at the second detailed-route iteration with
# DRT-1231 at u_port6/u_pls/spare_data[103]$_DFF_P_/SE, whose scan enable net had kept its A0 wires beside a new hold
# buffer. Rerouted after the error, the router began again at 64,366 violations, against 34,809 at its first
# iteration, so that net is routed again from the start.
# Run on the sixth round's database, three trials of this stage stopped after the router's second iteration with
# DRT-1231 at u_port3/u_sti/spare_data[86]$_DFF_P_/D (net37798), and began again; that net too is routed again from
# the start.
set eco_reroute_nets {net50440 net37798}

# Run on the fourth A0 round's database, this stage's detailed route did not converge (34,802 violations at its first
# iteration, 8,383 at its sixth), and 9,373 of 9,734 violations in a shortened run lay in one patch of the south band,
# x 480 to 510 um and y 20 to 40 um, where u_dispatch's logic and the port registers fill every site (64.6 um2 of
# cells in an 8 by 8 um square at x 494, y 22). On the sixth round, with the caller views margined, keeping the repair
# off the nets with a pin in the box below still left 8,782 violations after three iterations, 8,200 of them in
# x 480 to 512, y 24 to 40; 170 of the 209 rerouted nets among them had a pin in the box, on new cells that
# legalization had put there (a placement blockage does not keep the legalizer off free sites). So the box's nets
# keep their wires, and new cells placed in it move west or east of it before legalization, which then sees the
# box's free sites filled for the time being. A lower
# global-route capacity over its densest square (eco_route_regions) did not change the router's second iteration
# (10,138 against 10,440) and is not used (runs/top_repair_rounds.rst).
set eco_keep_box {478 18 512 42}
set eco_keep_box_slew 114
