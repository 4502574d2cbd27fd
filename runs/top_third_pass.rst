Third top pass
==============

This pass rebuilt both levels from the committed files on a new machine, signed the caller off again, changed the
top's return paths and clock trunks, and took the top through its clock tree and into routing.

Caller rebuilt
--------------

The caller's flow took 28 minutes from synthesis to GDS at eight threads. Sign-off on it failed one check, hold at
FF, by 0.007 ps on one scan input, while the flow's own extraction had it at -2.08 ps after the threshold swaps:

::

   fail hold/func/FF: -7e-06 ns (at least 0), u_engine/g_lane[4].u_lane/result[5]$_DFF_P_/QN to
        u_engine/g_lane[4].u_lane/accumulator[5]$_DFF_P_/SI; 1 of 16695 endpoints miss

The swap stage had no slower threshold left on that path. A new stage, ``flow/scripts/hold_eco.tcl``
(``5_4_hold_eco``), applies the swaps, puts a BUFx2 in front of each data pin that is still under the 4 ps target at
FF, legalizes only the new cells and routes the signal nets again from the unchanged placement. Incremental routing
was tried first and failed: the guides that it built for a database routed in another session missed the pins of
untouched nets (``pin not visited``), and the router then crashed. On the caller the stage added 41 buffers and
routed with no violation. Sign-off then passed all 27 checks:

.. list-table::
   :header-rows: 1

   * - figure
     - before the hold ECO
     - after it
   * - setup, SS
     - +5.6 ps
     - +5.4 ps
   * - hold, FF
     - -0.007 ps
     - +1.4 ps
   * - cell area
     - 7,712.2 um2
     - 7,715.2 um2
   * - power
     - 31.39 mW
     - 31.38 mW

The first sign-off run after the ECO read a GDS written before it, and failed ``lvs`` and ``drc`` on 639,184 missing
shapes. ``make caller-final`` wrote the GDS again, and the run of record followed.

Return paths
------------

The second pass's global route overflowed along the middle of the band, where the merges drew the words of all
eight ports. Each port now masks its returned word and ORs it into a chain toward the merge, and the register
fabric's request register is shared by every port. The merges' output stages lost their clock gates, since their
enables carried the ready inputs' budget. Each step was judged at placement, with ideal clocks at SS:

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS at placement
     - worst path
   * - chains to the middle of the band, output stages without gates
     - -110 ps
     - ``call_ready``, at the west end of the south edge, 154 ps of wire to the call merge
   * - chains turned toward the merges' pins
     - -230 ps
     - the state merge's grant out to the far port, then its word back along the chain
   * - ports copy the merges' grant and ready, call merge registers its two chains
     - -126 ps
     - ``call_ready`` into the call merge's next ready, then out to the far port's copy
   * - call merge takes a record on its registered promise of space
     - into the far port's grant copy (``u_port3/sto_select``), which took the state merge's next grant, and
       that depends on the last bit of the chain
   * - ports set their grant copy on the merge's start and clear it on their own last beat
     - again into ``u_port3/sto_select``, now through the merge's start, whose pick reads the record count from
       the call merge at the west end
   * - state merge reads the record count from a register
     - +0.1 ps
     -

The top's bench, coverage (100% of lines, 99.7% of branches) and mutants (27 of 30, 17 of 20) passed after each
change. Timing-driven placement crashed in ``repair_design`` once, with a stack overflow 8,186 frames deep in
``RepairDesign::repairNetJunc``. The flow now gives every openroad stage a 256 MB stack.

Global route demand with no overflow pass, on the placed top:

::

   Layer      second pass    this pass
   M2              95,893       17,600
   M3             129,495      134,570
   M4              73,659       11,675
   M5              23,801       14,239
   M6              28,191        6,228
   M7               2,472            1

The horizontal overflow in the band fell by 80%. The vertical overflow over the lower callers is on repeater nets
that cross a lower caller from the channel between the rows to the band. The placer put their repeaters under
the M7 straps, where a global route cell has no free M7 track, and a route with no overflow pass runs straight.

Clock tree
----------

Pads at the trunks' shared start had left the callers' clock pins 19.6 ps apart (design review C7). The pads now
go in front of each trunk's last buffer, the registers' root is padded to stand late, and each trunk's last buffer
is then sized so that its pin stands one mean register arrival of the caller (293.9 ps at SS, which the caller's
abstract stage now writes) before the top's registers. The stage fails if either spread is over 6 ps:

::

   cts: u_caller3 last trunk buffer BUFx12f_ASAP7_75t_L, pin at 368.5 ps at SS against 364.5 ps
   cts: u_caller6 last trunk buffer BUFx3_ASAP7_75t_L, pin at 365.6 ps at SS against 364.5 ps
   cts: callers at 366.2 ps within 5.2 ps, top registers at 658.3 ps at SS, -1.7 ps from the callers' registers

After repair the tree stage ends at -11.9 ps (TNS -0.09 ns) on the state merge's output stage and the dispatch's
pulse credits, with hold +3.8 ps and 4 hold buffers, against -52.9 ps and 6,755 hold buffers in the second pass.
The SLVT share is 2.0% and hold buffers take 3.2% of the cell area. The scan shift check passes through all 36
chains (71,170 flip-flops) on the netlist after this tree, with the rebuilt caller's routed netlist linked in, and
the four-state check passes on the RTL.

Global route
------------

The first global route, with 30 overflow passes, ran 61 minutes at one thread and brought the overflow from
184,313 to 5,242, which is not zero, so detailed route was not started on it:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2315731        634861           27.42%             1 /  0 / 179
   M3             2910100        828121           28.46%             0 /  2 / 4082
   M5             2139774        523058           24.44%             0 /  1 / 690
   M7             1365402        162370           11.89%             0 /  1 / 243
   Total         12327684       3063324           24.85%             4 /  4 / 5242

What is left is vertical, over the lower callers of columns 1 to 3, on nets that cross a lower caller between the
channel between the rows and the band, most of them buffered nets of ``u_port6``'s ``sto_`` stage, each over the
caller's full height (303 global route cells) in cells with no free track. Timing on the global routes, before
repair, read -3,150 ps of setup and -507 ps of hold. Neither was diagnosed, and that run was stopped in its
repair, so its database was not kept.

Global route did not use M7 over the callers, which the floorplan counts on for the upper row's nets. On the
placed top with no overflow pass, M7 carried 4.7% of its resource, about a tenth of what the upper callers' nets
need to cross the lower callers on it, and every overflowing global route cell over a lower caller reported a
capacity of 0. Removing the M7 straps (M3 overflow 132,979) or every obstruction of the caller's abstract (M3
overflow unchanged at 134,570) changed neither. With M8 added to the router's range, M7's resource over the whole
die grew from 1,365,402 to 3,338,152, so the router closes its top layer over a block that is obstructed on the
layer below. Those trials ran on a copy of the placed database:

.. list-table::
   :header-rows: 1

   * - global route with no overflow pass
     - M7 resource
     - M7 demand
     - overflow
   * - M2 to M7, as in the flow
     - 1,365,402
     - 64,148
     - 184,313
   * - M2 to M8
     - 3,338,152
     - 315,064
     - 2,898
   * - M2 to M8, M8 at no capacity
     - 3,338,152
     - 264,638
     - 45,887

The top's global route now takes M8 into its range at no capacity (``global_route_ceiling``), and detailed
routing stays on M2 to M7. On the same tree, global route then ended with no overflow after 12 passes, in about
five minutes:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1378240        318351           23.10%             0 /  0 /  0
   M7             3338152        280557            8.40%             0 /  0 /  0
   M8                   0             0            0.00%             0 /  0 /  0
   Total         14300434       2691801           18.82%             0 /  0 /  0

Timing on these global routes, before repair, reads -281.7 ps of setup (TNS -91.4 ns) and -234.8 ps of hold.

Repair at global route, which reroutes each new repeater's neighbourhood, had not finished ``repair_design`` in
15 minutes and was stopped. The top's global route stage now skips it (``repair_at_route``), and the top's hold is
left to the threshold swaps, since the hold ECO stage routes every net again. Detailed route on M2 to M7 from this
database ended with no violation after 42 minutes at eight threads (29,190 violations after its first pass, 897
after the second, 16 after the ninth), with 1,544,407 um of wire and nothing on M8, and the antenna check found no
violation:

::

   Total wire length on LAYER M6 = 183670 um.
   Total wire length on LAYER M7 = 159993 um.
   Total wire length on LAYER M8 = 0 um.
   detailed route: 0 violations
   [INFO ANT-0002] Found 0 net violations.

On the routed top, with the flow's extraction, the hold swap stage's first report reads -175.0 ps of hold at FF
at ``u_port1/reg_ack``, again on registers of the ports that capture from the callers:

::

   u_port1/reg_ack$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)  707.53  532.50 -175.04 (VIOLATED)
   u_port1/pulse_returned$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_SL)  668.11  523.37 -144.74 (VIOLATED)
   u_port5/reg_ack$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_R)  699.26  586.87 -112.38 (VIOLATED)

Not run
-------

The top's hold swap stage was still working through its endpoints when the session stopped, so the top's final
stage, GDS, sign-off run, flat timing check and B0 exposure have not run. The caller's pictures and sign-off
figures in this pass are from the rebuilt caller.
