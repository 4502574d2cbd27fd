Runs
====

One row for each run of the flow that decided something. Slack is at the slow corner with ideal clocks and
placement parasitics until the clock tree is built, then with the built tree, and from detailed route on it is
sign-off's (``signoff run``), over both corners and both modes. Area is that of the cells and blocks. Hold, overflow and DRC
are empty until the stages that measure them run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first caller RTL
     - ``mbc_caller``
     - global placement
     - -346
     - -48.5
     -
     -
     -
     - 16,598
     - ``caller_first_placement.rst``
   * - timing repair at placement
     - ``mbc_caller``
     - global placement
     - 0
     - 0
     -
     -
     -
     - 16,609
     - ``caller_timing_repair.rst``
   * - first top placement
     - ``mbc_top``
     - legalization failed
     -
     -
     -
     -
     -
     -
     - ``top_first_placement.rst``
   * - top in fences
     - ``mbc_top``
     - global placement
     - -85
     - -0.33
     -
     -
     -
     - 263,991
     - ``top_first_placement.rst``
   * - top with aligned caller pitch
     - ``mbc_top``
     - global placement
     - -60
     - -0.15
     -
     -
     -
     - 263,998
     - ``top_first_placement.rst``
   * - clean CI path, 8 threads, 11.0 min
     - ``mbc_caller``
     - global placement
     - -0.5
     - -0.0005
     -
     -
     -
     - 16,503
     -
   * - whole make chain, latest RTL
     - ``mbc_top``
     - global placement
     - -70
     - -0.22
     -
     -
     -
     - 262,663
     - ``top_first_placement.rst``
   * - a fabric register for each caller
     - ``mbc_top``
     - global placement
     - -1.2
     - -0.001
     -
     -
     -
     - 262,886
     - ``top_first_placement.rst``
   * - first caller tree, SRAM clocks on existing nets
     - ``mbc_caller``
     - clock tree stopped
     -
     -
     -
     -
     -
     -
     - ``caller_clock_tree.rst``
   * - caller tree, SRAM clock buffers
     - ``mbc_caller``
     - clock tree
     - -0.17
     - -0.0002
     - +7.6
     -
     -
     -
     - ``caller_clock_tree.rst``
   * - caller global route, 0.25 adjustment
     - ``mbc_caller``
     - global route
     - +0.03
     - 0
     - +4.5
     - 0
     -
     - 17,009
     - ``caller_clock_tree.rst``
   * - caller detailed route, abutted state macros
     - ``mbc_caller``
     - detailed route stopped
     -
     -
     -
     -
     - 1
     -
     - ``caller_first_route.rst``
   * - first routed caller, sign-off
     - ``mbc_caller``
     - GDS
     - +4.8
     - 0
     - -4.3
     - 0
     - routing rules failed, patches lost
     -
     - ``caller_first_route.rst``
   * - repair after detailed route
     - ``mbc_caller``
     - detailed route, 28 open nets
     -
     -
     -
     -
     -
     -
     - ``caller_first_route.rst``
   * - caller with gate balancing, 12 ps hold margin, at global route
     - ``mbc_caller``
     - global route
     - +0.02
     - 0
     - +12.0
     - 0
     -
     - 17,157
     - 
   * - caller with gate balancing, sign-off
     - ``mbc_caller``
     - GDS
     - +6.7
     -
     - -0.56 (one scan endpoint at FF)
     - 0
     - 0
     -
     - ``caller_first_route.rst``
   * - top tree with the builder's insertion delay, trial
     - ``mbc_top``
     - clock tree
     - -229
     - -4,414
     - +4.7
     -
     -
     -
     - ``top_clock_tree.rst``
   * - top tree to the pins, callers hung on 700 um wires
     - ``mbc_top``
     - clock tree
     - -543
     - -164,023
     - +5.0
     -
     -
     -
     - ``top_first_route.rst``
   * - top global route, five overflow passes, no repair
     - ``mbc_top``
     - global route
     - -690
     - -306,557
     - -122.7
     - 420,961
     -
     -
     - ``top_first_route.rst``
   * - top with caller ports and a 45 um band
     - ``mbc_top``
     - global placement
     - +0.5
     - 0
     -
     -
     -
     - 267,543
     - ``top_second_pass.rst``
   * - top tree, builder without insertion delay, caller trunks
     - ``mbc_top``
     - clock tree
     - -178
     - -9.0
     - -3.7
     -
     -
     -
     - ``top_second_pass.rst``
   * - top tree with level balancing
     - ``mbc_top``
     - clock tree
     - -171
     - -6.9
     - -1.9
     -
     -
     -
     - ``top_second_pass.rst``
   * - top tree with free leaves padded, root pad on one root
     - ``mbc_top``
     - clock tree
     - -138
     - -7.5
     - -0.3
     -
     -
     -
     - ``top_second_pass.rst``
   * - top tree with one buffer ahead of both roots
     - ``mbc_top``
     - clock tree
     - -52.9
     - -0.14
     - +3.2
     -
     -
     - 268,618
     - ``top_second_pass.rst``
   * - top global route with no overflow pass, second floorplan
     - ``mbc_top``
     - global route
     -
     -
     -
     - 353,511
     -
     -
     - ``top_second_pass.rst``
   * - caller rebuilt in a clean build folder, sign-off
     - ``mbc_caller``
     - GDS
     - +5.6
     - 0
     - -0.007
     - 0
     - 0
     - 17,004
     - ``top_third_pass.rst``
   * - caller hold ECO stage, sign-off
     - ``mbc_caller``
     - GDS
     - +5.4
     - 0
     - +1.4
     - 0
     - 0
     - 17,007
     - ``top_third_pass.rst``
   * - top chains to the middle, output stages without gates
     - ``mbc_top``
     - global placement
     - -110
     - -17.3
     -
     -
     -
     -
     - ``top_third_pass.rst``
   * - top chains toward the merges' pins
     - ``mbc_top``
     - global placement
     - -230
     - -52.3
     -
     -
     -
     -
     - ``top_third_pass.rst``
   * - top ports copy grant and ready, call merge registers its chains
     - ``mbc_top``
     - global placement
     - -126
     - -0.24
     -
     -
     -
     -
     - ``top_third_pass.rst``
   * - top call merge on its registered space
     - ``mbc_top``
     - global placement
     - -30.3
     - -0.03
     -
     -
     -
     -
     - ``top_third_pass.rst``
   * - top ports set their own grant copy
     - ``mbc_top``
     - global placement
     - -40.1
     - -0.06
     -
     -
     -
     -
     - ``top_third_pass.rst``
   * - top state merge reads the record count from a register
     - ``mbc_top``
     - global placement
     - +0.1
     - 0
     -
     -
     -
     -
     - ``top_third_pass.rst``
   * - top global route with no overflow pass, third pass
     - ``mbc_top``
     - global route
     -
     -
     -
     - 184,313
     -
     -
     - ``top_third_pass.rst``
   * - top tree, trunks padded at their ends and sized
     - ``mbc_top``
     - clock tree
     - -11.9
     - -0.09
     - +3.8
     -
     -
     - 267,971
     - ``top_third_pass.rst``
   * - top global route, 30 overflow passes, third pass
     - ``mbc_top``
     - global route
     - -3,150
     - -668
     - -507
     - 5,242
     -
     -
     - ``top_third_pass.rst``
   * - top global route with an M8 ceiling at no capacity
     - ``mbc_top``
     - global route
     - -281.7
     - -91.4
     - -234.8
     - 0
     -
     -
     - ``top_third_pass.rst``
   * - top detailed route after the M8-ceiling global route
     - ``mbc_top``
     - detailed route
     -
     -
     -
     - 0
     - 0
     -
     - ``top_third_pass.rst``
   * - first sign-off of the routed top (third pass's database)
     - ``mbc_top``
     - sign-off
     - -285.1
     - -89.4
     - -177.2
     - 0
     - fail
     - 9,843
     - ``top_fourth_pass.rst``
   * - top global route, leaves cut, callers aligned on global routes
     - ``mbc_top``
     - global route
     - -272.2
     - -79.8
     - -48.9
     - 0
     -
     -
     - ``top_fourth_pass.rst``
   * - top sign-off, fourth pass
     - ``mbc_top``
     - sign-off
     - -210.1
     - -64.5
     - -62.4
     - 0
     - pass
     - 9,882
     - ``top_fourth_pass.rst``
   * - top, state merge held a cycle (first rebuild)
     - ``mbc_top``
     - global route
     - -246.3
     - -59.3
     - -87.5
     - 0
     -
     - 268,053
     - ``top_fifth_pass.rst``
   * - first rebuild, hold ECO with slew repair, setup sizing and 4,455 hold buffers, rerouted
     - ``mbc_top``
     - final
     - -560.9
     - -89.1
     - -64.0
     - 0
     - 3
     - 268,678
     - ``top_fifth_pass.rst``
   * - a register for each port's state word
     - ``mbc_top``
     - global route
     - -774.2
     - -160.4
     - -164.1
     - 170
     -
     -
     - ``top_fifth_pass.rst``
   * - reset registers for every unit and caller, state merge held a cycle
     - ``mbc_top``
     - clock tree
     - -0.4
     - 0.0
     -
     -
     -
     - 268,088
     - ``top_fifth_pass.rst``
   * - same, callers aligned on global routes
     - ``mbc_top``
     - global route
     - -164.3
     - -30.1
     - -93.1
     - 0
     -
     - 268,096
     - ``top_fifth_pass.rst``
   * - same, detailed route
     - ``mbc_top``
     - detailed route
     - -177.5
     - -29.3
     - -105.1
     - 0
     - 0
     - 268,096
     - ``top_fifth_pass.rst``
   * - top sign-off, fifth pass
     - ``mbc_top``
     - sign-off
     - -177.5
     - -29.3
     - -103.7
     - 0
     - pass
     - 9,968
     - ``top_fifth_pass.rst``
   * - caller B0 ECO, sign-off
     - ``mbc_caller``
     - B0 GDS
     - +5.5
     - 0
     - +4.1
     - 0
     - 0
     - 17,013
     - ``caller_b0_eco.rst``
   * - sixth pass, first layout (trunk of 14 repeaters a tap), tree
     - ``mbc_top``
     - clock tree
     - -13.1
     - -0.082
     - -2.8
     - 
     - 
     - 268,326
     - ``top_sixth_pass.rst``
   * - same, global route, callers aligned
     - ``mbc_top``
     - global route
     - -160.2
     - -20.2
     - -43.5
     - 0
     - 
     - 268,340
     - ``top_sixth_pass.rst``
   * - same, detailed route and sign-off timing
     - ``mbc_top``
     - sign-off
     - -131.8
     - -16.4
     - -65.4
     - 0
     - 0
     - 268,340
     - ``top_sixth_pass.rst``
   * - sixth pass, second layout (crossing nets, trunk of 4 repeaters a tap), tree
     - ``mbc_top``
     - clock tree
     - -0.3
     - -0.0004
     - +1.0
     - 
     - 
     - 267,406
     - ``top_sixth_pass.rst``
   * - same, global route, callers aligned
     - ``mbc_top``
     - global route
     - -95.7
     - -8.1
     - -21.6
     - 0
     - 
     - 267,417
     - ``top_sixth_pass.rst``
   * - same, detailed route and sign-off timing
     - ``mbc_top``
     - sign-off
     - -87.6
     - -3.8
     - -14.6
     - 0
     - 0
     - 267,417
     - ``top_sixth_pass.rst``
   * - seventh pass (RTL 35f4891, taps aligned at global route), placement
     - ``mbc_top``
     - placement
     - +2.1
     - 0
     -
     -
     -
     - 266,509
     - ``top_seventh_pass.rst``
   * - same, tree
     - ``mbc_top``
     - clock tree
     - -14.6
     - -0.056
     - +3.5
     -
     -
     - 267,505
     - ``top_seventh_pass.rst``
   * - same, global route, taps and callers aligned
     - ``mbc_top``
     - global route
     - -115.4
     - -3.8
     - -45.0
     - 0
     -
     - 267,518
     - ``top_seventh_pass.rst``
   * - same, detailed route (extracted, hold-swap stage)
     - ``mbc_top``
     - detailed route
     - -108.4
     - -0.92
     - -28.3
     - 0
     - 0
     - 267,518
     - ``top_seventh_pass.rst``
   * - same, repair stage and its reroute rounds, sign-off
     - ``mbc_top``
     - sign-off
     - -46.4
     - -0.20
     - +3.2
     - 0
     - 1
     - 267,795
     - ``top_seventh_pass.rst``
   * - same, second repair round (stage report, extracted)
     - ``mbc_top``
     - repair stage
     - -22.7
     - -0.063
     - +3.2
     -
     - 0
     -
     - ``top_repair_rounds.rst``
   * - same, third repair round (stage report, extracted)
     - ``mbc_top``
     - repair stage
     - -2.8
     - -0.003
     - -5.7
     -
     - 0
     -
     - ``top_repair_rounds.rst``
   * - same, fourth repair round (stage report, extracted)
     - ``mbc_top``
     - repair stage
     - +1.2
     - 0
     - +4.1
     -
     - 0
     -
     - ``top_repair_rounds.rst``
   * - floorplan comparison, present floorplan (``make top-floorplan-compare``)
     - ``mbc_top``
     - global route, ideal clocks
     - -230.8
     - -4.06
     - +20.3
     - 0
     -
     - 266,123
     - ``top_floorplan_comparison.rst``
   * - floorplan comparison, band between the caller rows, repair alone
     - ``mbc_top``
     - global route, ideal clocks
     - -77.8
     - -1.33
     - +20.7
     - 0
     -
     - 266,018
     - ``top_floorplan_comparison.rst``
   * - floorplan comparison, band between the caller rows, repeaters up the side channels
     - ``mbc_top``
     - global route, ideal clocks
     - -73.0
     - -0.70
     - +20.7
     - 0
     -
     - 266,062
     - ``top_floorplan_comparison.rst``
   * - seventh pass after its fourth repair round, sign-off
     - ``mbc_top``
     - sign-off
     - +0.6
     - 0
     - +4.1
     - 0
     - 0
     - 267,324
     - ``top_repair_rounds.rst``
   * - same, fifth repair round (stage report, extracted, the callers through the margined views)
     - ``mbc_top``
     - repair stage
     - -0.3
     - -0.0003
     - -9.1
     -
     - 0
     -
     - ``top_repair_rounds.rst``
   * - same, sixth repair round (stage report, extracted, margined views)
     - ``mbc_top``
     - repair stage
     - +5.2
     - 0
     - +4.0
     -
     - 0
     -
     - ``top_repair_rounds.rst``
   * - B0 ECO on the fourth repair round, second run (stopped after six router iterations)
     - ``mbc_top``
     - detailed route
     -
     -
     -
     -
     - 8,383
     -
     - ``top_repair_rounds.rst``
   * - seventh pass after its sixth repair round, sign-off (callers through the margined views)
     - ``mbc_top``
     - sign-off
     - +4.4
     - 0
     - +4.0
     - 0
     - 0
     - 267,339
     - ``top_repair_rounds.rst``
   * - B0 ECO on the sixth repair round, keep box and capacity region (stopped after the router's second iteration)
     - ``mbc_top``
     - detailed route
     -
     -
     -
     -
     - 10,138
     -
     - ``top_repair_rounds.rst``
   * - same, keep box alone (stopped after three router iterations)
     - ``mbc_top``
     - detailed route
     -
     -
     -
     -
     - 8,782
     -
     - ``top_repair_rounds.rst``
   * - same, wide keep box (x 472 to 518, y 14 to 46 um), scratch (stopped after eight router iterations)
     - ``mbc_top``
     - detailed route
     -
     -
     -
     -
     - 2,177
     -
     - ``top_repair_rounds.rst``
   * - B0 ECO on the sixth repair round, keep box cleared of new cells (first B0 round; stage report, extracted)
     - ``mbc_top``
     - detailed route
     - -50.7
     - -0.257
     - -3.4
     -
     - 0
     -
     - ``top_repair_rounds.rst``
   * - second B0 round on the first's database (stage report, extracted; not taken)
     - ``mbc_top``
     - detailed route
     - -120.5
     - -1.988
     - -24.6
     -
     - 0
     -
     - ``top_repair_rounds.rst``
   * - first B0 round, B0 sign-off (SIGNOFF FAIL: slack and electrical open; crossings, power, ir and levels mended after)
     - ``mbc_top``
     - sign-off
     - -50.7
     - -0.257
     - -3.4
     - 0
     - 0
     -
     - ``top_repair_rounds.rst``
