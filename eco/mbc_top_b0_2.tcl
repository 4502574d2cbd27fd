# source and result, under build/flow/mbc_top
set eco_source eco/7_eco
set eco_folder eco_2
set eco_constraints mbc_top_b0

# A second B0 round on the first's routed database, with the caller views and derate of the first
# (eco/mbc_top_b0.tcl). Run once (make top-b0-2 FLOW_THREADS=9), it routed to 0 violations and left setup at SS at
# -120.5 ps and hold at FF at -24.6 ps on its extraction, where its estimates had read +5.0 and +6.0 ps: nets that it
# routed again through the south band came out far slower than estimated (the net from u_port2/wire59013 and the
# load that the round sized up, place39964, took 155.9 ps against 107.2; 213.8 ps at place37599 on a path into
# u_port4). The top's B0 database stays the first round's (runs/top_repair_rounds.rst).
set eco_caller_views mbc_caller/eco/abstract_margin
set eco_caller_early_derate 0.87
set eco_new_nets placement
set eco_slew_margin 5
set eco_hold_buffer_percent 3
set eco_setup_sequence "sizeup,swap"

# The first round's extraction missed setup by 50.7 ps at SS on 11 endpoints of u_call_merge, all behind
# u_port2/call_ready: a slew buffer that the repair put in the keep box (u_port2/wire59013) was moved 7 um west of it,
# away from its loads at x 496 to 539 um, and its net then took 54.4 ps at place39964/A (165 ps of transition). Sizing
# up 18 cells on those paths meets them again on the round's estimates; the registers stay out of the setup repair,
# since a register that it sizes takes its old master again afterwards (+5.0 to -0.1 ps in a trial of this round).
set eco_setup_margin 5
set eco_setup_keep_registers 1

# Hold at FF came out at -3.4 ps on 25 endpoints where the first round's estimates read +4.0 ps, so this round repairs
# to 6 ps on the extracted parasitics of the first round, and ahead of that restores the registers that repair_design
# sized (17 in a trial; restored after the hold repair, they took hold from +6.0 to -2.1 ps). A margin of 8 ps on the
# first round's source took 1,963 hold buffers, which with its slew buffers would have passed 4% of the instances.
set eco_hold_margin 6
set eco_restore_registers_before_hold 1

# The first round's keep box, its nets' wires kept; cells on its nets stay out of the setup repair too, which sized
# one of them and stopped with ODB-0372 in a trial.
set eco_keep_box {478 18 512 42}
set eco_keep_box_slew 114
set eco_keep_box_cells 1

# With the 40 by 20 um window of the first round, and with 60 by 30 um, the legalizer stopped with DPL-0017 at a
# locked register of u_port2 (port2's fence is 89 to 97% full between x 459 and 560 um). In sessions on the saved
# state before legalization, 120 by 40 um and 250 by 80 um placed every cell.
set eco_max_displacement {120 40}
