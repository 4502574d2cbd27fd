First top route
===============

The top was taken through global and detailed route once, with the caller's routed views, to find what the
layout asks of the RTL and the floorplan. It does not meet timing or routing, and it was routed as it stands.

Tree
----

With the tree built to the pins and the callers hung ahead of the registers (``runs/top_clock_tree.rst``), the
registers' mean arrival was 491.8 ps at SS and every caller was hung on the root net (97.6 ps), through a BUFx16f
placed halfway along a wire of up to 700 um. Those wires were far slower than the estimate:

::

   cts: top registers at 491.8 ps at SS, callers' insertion 363.6 ps
   cts: u_caller7 from clknet_0_clk (97.6 ps at SS, was 494.7 ps, target 128.2 ps)
   ...
                      525.6  525.6   clock network delay (propagated)
               296.7    0.0  525.6 ^ u_caller7/clk (mbc_caller)

Caller 7's pin arrived at 525.6 ps with a 296.7 ps slew, so the callers ended up later than the top's registers
rather than ahead of them. The worst paths after repair at the tree (WNS -543 ps, TNS -164 us, 7,561 hold buffers)
run from the upper callers' outputs to the call merge in the middle of the band:

::

   u_caller7/call_valid (mbc_caller)                      546.3 1072.0
   u_call_merge/wire60476/Y (BUFx16f_ASAP7_75t_SL)        158.0 1258.7
   u_call_merge/place49693/Y (BUFx12f_ASAP7_75t_SL)       267.6 1526.3
   ...
   u_call_merge/grant_index[2]$_SDFFE_PN1P_/D                  1764.8   -543.3 slack

About 450 ps of that path is wire, on nets that the placement stage kept free of repeaters because no rows lie over
the callers.

Global route
------------

Over the callers the top has only M7, which runs north-south, so every east-west net uses the 30 um band or the
middle channel. Global route did not converge: the first run was stopped after 25 minutes of overflow passes, and
repair at global route, where each repeater reroutes its neighbourhood, ran 30 minutes in ``repair_design``
without an end. The top now routes globally with five overflow passes, the congestion left in, and no repair:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1558787        538600           34.55%             4 /  0 / 3493
   M3             1876123        818717           43.64%             0 /  5 / 289847
   M4             1438450        482596           33.55%             4 /  0 / 1115
   M5             1388271        450312           32.44%             1 /  3 / 108227
   M6              897494        249183           27.76%             2 /  0 / 476
   M7              882916        117446           13.30%             0 /  2 / 17803
   Total          8042041       2656854           33.04%            11 / 10 / 420961

   tns max -306557.31
   worst slack max -689.55
   worst slack min -122.66

What the top needs
------------------

- The merges and the link fan-outs must be split by caller column, so that each column's buses run north-south
  over M7 to registers in the band below it and only merged words run east-west.
- The upper callers' links need a register stage in the middle channel, and the callers' ready outputs must reach
  the top's clock gates from a register.
- The caller clock pins need a buffered trunk of their own, with repeaters in the band and channels, instead of
  one buffer on a 700 um wire.

Detailed route
--------------

Detailed route stopped in pin access, at the same pin of every caller:

::

   [ERROR DRT-0073] No access point for u_caller0/call_data[0] (mbc_caller).
   [ERROR DRT-0073] No access point for u_caller4/call_data[0] (mbc_caller).
   [ERROR DRT-0073] No access point for u_caller5/call_data[0] (mbc_caller).

The pin is an M5 bar of the caller's abstract at x = 31.536 um on its south edge, between ``call_ready`` and
``call_data[1]``, and is found by no access point in any of the eight instances, in both rows. Its neighbours at the
same pitch are reached. Its net is an ordinary two-pin net into the call merge, like its neighbours', and within
2 um of it the top has only the band's rails and an M5 VDD strap 1.3 um to the east, which ends 1.3 um below the
caller's edge. The cause was not found in this pass, so the top has no routed database and no GDS yet, and its
sign-off run was not made.
