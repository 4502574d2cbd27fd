First caller route and sign-off run
===================================

Detailed route
--------------

The first detailed route of the caller ran 48 passes in 16 minutes on 8 threads and stopped at one violation, which
no later pass cleared:

::

   violation type: Metal Spacing
     srcs: inst:u_state_buffer/g_half\[1\].u_ram/u_macro net:u_state_buffer/g_half\[0\].read_data\[0\]
     bbox = (151.7540, 125.1840) - (151.7900, 125.2320) on Layer M4

The two state macros were stacked with no gap, so the M4 wire to the top pin of the lower macro had no room below
the upper one. The floorplan now leaves 2 um between them (``state_gap``). The same run then stopped in filler
placement (``DPL-0050 No fillers found for LVTN``), because only RVT fillers were listed, and the routed database
was lost with it. The stage now writes the routed database before filling and lists the fillers of every threshold.
With the gap the caller routed with no violations.

Sign-off of the first routed caller
-----------------------------------

``signoff run signoff/mbc_caller.toml`` on that database took 22 minutes and failed eight checks. Bench, gate-level
simulation, coverage, mutants, equivalence, crossings, power and static IR drop passed.

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause
     - fix
   * - routing, drc
     - 14,835 M2 minimum-area and 3,081 M3 corner-spacing errors, 19,516 V1 enclosure markers
     - ``final.tcl`` extracted parasitics before writing the database, and extraction drops the router's patches
     - the hand-off views are written before extraction
   * - lvs
     - 14 M2 wire ends of the database missing from the GDS
     - 3 nm M2 segments with a zero end extension, which KLayout's DEF reader joins to their neighbours
     - open
   * - slack
     - hold -4.3 ps at FF on six scan and lane endpoints
     - the extracted tree moved hold by up to 12 ps against global route
     - hold margin raised from 8 to 12 ps
   * - clocks
     - 41 of 776 port registers 51 ps from the mean (limit 47 ps)
     - the link and egress registers sit behind clock gates whose branches arrive about 45 ps early
     - each early gate moves to a later free tree net (``gate_balance_threshold``)
   * - electrical
     - 164 ps at the pulse FIFO's clock buffers (limit 150 ps)
     - one BUFx4 drives both clock pins of a 33.6 um tall macro
     - BUFx8
   * - structure
     - seven constant outputs, ten unread inputs
     - the call record's zero and instance fields and the pulse beat's ignored field
     - listed under ``[[allow]]`` with the interface's reasons

Figures of that run: setup slack +4.8 ps, hold slack -4.3 ps, 41,268 cells after synthesis, 7,669 um2 of cells,
319 mm of wire, 31.3 mW.

A repair stage after detailed route was also tried: extraction, hold repair (243 buffers), legalization and an
incremental global and detailed route of the 1,079 nets whose pins had changed. The router finished, but 28 nets
were left open (``checkConnectivity break``), so the stage was dropped and the margin went into the global-route
repair instead.
