# source and result, under build/flow/mbc_top
set eco_source 6_final
set eco_folder a0_eco
set eco_constraints mbc_top

# The A0 repair of the routed top: slew 5% under the 150 ps limit, hold 4 ps over the 5 ps uncertainty at FF, and
# setup by sizing and swaps where it is negative, on the extracted parasitics that the tree stage could not see.
set eco_slew_margin 5
set eco_hold_margin 4
set eco_hold_buffer_percent 6
set eco_setup_sequence "vt_swap,sizeup,swap"
set eco_max_displacement {40 20}

# The top's guides miss pins on some nets (RSZ-0074), so its new nets are estimated on placement.
set eco_new_nets placement

# The runs over the lower callers are kept from repair (flow/scripts/caller_nets.tcl). One whose far end misses 5%
# under the limit on the routed parasitics takes a stronger driver, weakest first.
set eco_kept_net_slew 142.5
set eco_kept_net_drivers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# The detailed route leaves 665 violations. Its reroute rounds run in a session of their own (eco/cleanup_session.tcl)
# on the database that the stage wrote, as they did for the database that the later rounds and sign-off were made
# from; they took the 665 to one there, where the same rounds in the stage's own session stopped at 666. The one
# left, a run's M6 wire against u_caller3's east edge, stands for the second round, which routes it again beside a
# keep-out.
set eco_cleanup_session 1
set eco_violations_left 1

# That database's detailed route met DRT-1231 at u_port6/caller_reg_addr[0] and routed the pin's net again on the
# detailed route's layers, before the stage's incremental global routes all took the ceiling layer. Its stored guides,
# from which the reroute rounds start, came from that route: with the ceiling layer the same 665 violations were left
# but the guides differed (614,798 against 616,244 in the reroute rounds' first global route), and the reroute rounds
# stopped on a new DRT-1231 in their first iteration (clean build of commit fbd1438).
set eco_access_retry_ceiling 0
