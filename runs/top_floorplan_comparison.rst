Top floorplan comparison
========================

The top's band (every top register, both merges, dispatch and the port stages) lies along the south edge, under
the lower row of callers. The 2,180 nets between the band and the upper callers' pins cross a lower caller on M7,
the only layer that the callers leave free, with no rows for repeaters over the 173 um of the caller. On the
seventh pass several hundred of their far ends stayed over the 150 ps data transition limit with BUFx24 drivers
(``top_seventh_pass.rst``, Runs over the lower callers). This run compares that floorplan with one that puts the
band between the two caller rows, at global route and with the same scripts and settings for both.

Floorplans
----------

Both floorplans keep the locked die, the callers' columns and their 11.8 um side channels, the south edge's pin
order (``flow/mbc_top/south_pins.txt``) and the routing layers (top M1-M7). In the middle floorplan the lower row is
mirrored about the x axis (MX), so that the pins of every caller face the band, and the south edge keeps only the
port registers of the staging links. They are found as the modules that drive the south output data pins or load
the south input data pins (``u_pls_in``, ``u_sti_in``, ``u_call_merge/u_out`` and ``u_state_merge/u_out``, 3,080
cells before placement).

.. list-table::
   :header-rows: 1

   * - item
     - present (``flow/scripts/top_floorplan.tcl``)
     - middle (``flow/mbc_top/floorplan_middle.tcl``)
   * - south of the lower row
     - band, 45.09 um
     - port registers of the staging links, 11.88 um
   * - lower row (``u_caller0`` to ``u_caller3``)
     - y 50.22 to 223.29 um, R0, pins facing south
     - y 17.01 to 190.08 um, MX, pins facing north
   * - between the rows
     - channel, 11.88 um
     - band, 45.09 um
   * - port stages
     - one 14 um fence under each column for its two callers
     - one 7 um fence along each caller's pin edge
   * - upper row (``u_caller4`` to ``u_caller7``)
     - y 235.17 to 408.24 um, R0
     - the same
   * - east pins
     - beside the band and beside the channel
     - beside the band

The middle floorplan moves the crossing to the other side of the lower row. The nets between the south port
registers and the band now cross it, and the nets to the upper callers do not.

How it was run
--------------

``make top-floorplan-compare`` builds each floorplan in its own folder under ``$(MBC_BUILD)/mbc_top_compare``, from
the top's netlist and the caller's views as the flow left them, and writes ``comparison.txt`` beside them. The run
reported here used the netlist of ``build/flow/mbc_top/1_synth.v`` and the caller's A0 views, copied into a build
folder of its own, with at most two floorplans at a time on two threads each (``FLOW_THREADS=2``). A second run of
the target from the committed scripts placed and routed the present and middle floorplans again and gave the same
figures.

.. list-table::
   :header-rows: 1

   * - stage
     - script
   * - floorplan
     - ``flow/scripts/top_floorplan.tcl`` as it is, or ``flow/mbc_top/floorplan_middle.tcl`` with
       ``flow/mbc_top/settings_middle.tcl``
   * - placement
     - ``flow/mbc_top/compare_place.tcl``, a copy of ``flow/scripts/place.tcl`` with the changes below, and the top's
       ``settings.tcl``
   * - global route and figures
     - ``flow/mbc_top/compare_route.tcl``, the layers, adjustments and ceiling of ``flow/scripts/global_route.tcl``

No clock tree is built and the clocks are ideal in both floorplans. The 90 clock nets are marked special, so that
the global router leaves them out, and the run checks that none of them has a guide. The figures are taken on
global-route parasitics at SS with the flow's constraints. Timing goes through the callers' abstract views, so
every timing and slew figure here is an estimate.

The copy of the placement stage differs from the flow's in two places. Its timing-driven global placement keeps
none of the buffers of its trial repairs (``-keep_resize_below_overflow 0``), and where a level sets
``south_repeater`` it sources ``flow/mbc_top/south_repeaters.tcl`` next to ``flow/scripts/caller_nets.tcl``. The
first change was needed for the middle floorplan (below). It applies to both floorplans, and it makes the present
floorplan worse at global route than the flow's own placement stage does.

The middle floorplan was run twice, once with repair alone on the nets across the lower row and once with those
nets taken up the side channels (``middle_repeaters``). ``flow/mbc_top/south_repeaters.tcl`` runs after
``buffer_ports`` and before ``repair_design``. It finds each signal net with ends on both sides of the lower row,
picks the side channel or outer margin that adds the least to its path, and puts three BUFx4 repeaters up that
channel, one every 57.7 um of the row's height, with ``insert_buffer`` (``south_repeater`` and
``south_repeater_spacing`` in ``flow/mbc_top/settings_middle_repeaters.tcl``). The repeaters join the channel fence,
and the runs between them are marked ``set_dont_touch``, so that repair neither buffers a run nor takes a repeater
out. Repair then buffers the ends. Marking the repeaters themselves stopped ``repair_design`` with RSZ-3006 on the
nets into them.

First attempt
-------------

The middle floorplan was first placed with the flow's own ``flow/scripts/place.tcl``. The timing-driven placer kept
the 9,399 buffers of its trial repairs and put every one of them in the south strip's fence, so nets between ports
in the band ran down a side channel to a buffer under the lower row and back:

.. code-block:: text

   u_port3/_327_/Y                      92.8  (662.7, 191.2)
   u_port3/wire67342/Y                 186.6  (615.0, 101.0)
   u_port3/place46604/Y                297.4  (676.7,  15.4)
   ...
   u_state_merge/far_stage[71]$_DFF_P_/D  2108.5

Placement ended at -1,275.6 ps of setup (3,617 failing endpoints), and global routing was stopped in its extra
overflow iterations. In a trial with a scratch copy of the floorplan script that made the south fence last instead
of first, the fence no longer took the buffers, but placement still ended at -1,152.7 ps. The comparison therefore
uses the placement copy above for every floorplan.

Results
-------

.. list-table:: Global route with ideal clocks, SS, global-route parasitics (estimates)
   :header-rows: 1

   * - figure
     - present
     - middle, repair alone
     - middle, repeaters up the side channels
   * - global-route overflow
     - 0
     - 0
     - 0
   * - global-route usage, all layers
     - 13.85%
     - 10.22%
     - 10.52%
   * - wire length
     - 1,328,891 um
     - 994,162 um
     - 1,021,188 um
   * - data nets over 150 ps, worst
     - 650, 488.8 ps
     - 283, 400.5 ps
     - 136, 479.2 ps
   * - data nets over 120 ps
     - 1,239
     - 714
     - 581
   * - nets that cross a caller row
     - 2,148
     - 167
     - 0
   * - nets that run 40 um or more into a caller row
     - 2,148
     - 1,043
     - 956
   * - nets over a caller (10 um or more inside its outline)
     - 1,833
     - 166
     - 0
   * - of the nets in a row, over 150 ps / over 120 ps, worst
     - 244 / 301, 488.8 ps
     - 183 / 252, 400.5 ps
     - 0 / 0, 60.3 ps
   * - setup at SS, worst / total
     - -230.8 ps / -4.06 ns
     - -77.8 ps / -1.33 ns
     - -73.0 ps / -0.70 ns
   * - hold at SS
     - +20.3 ps
     - +20.7 ps
     - +20.7 ps
   * - band, guide wire / share of its tracks
     - 1,007,045 um / 21.3%
     - 937,311 um / 19.8%
     - 945,874 um / 20.0%
   * - instances, area of cells and callers
     - 60,858, 266,123 um2
     - 58,800, 266,018 um2
     - 59,184, 266,062 um2

With the flow's own placement stage, the present floorplan gave 300 data nets over 150 ps (worst 427.7 ps), 618
over 120 ps, -46.1 ps of setup at SS and 1,299,696 um of wire on the same global route, 223 of the nets over 150 ps
being runs to the upper callers. That is the better baseline for the present floorplan, but the middle floorplan
has no such figure, because that stage does not place it (First attempt).

.. figure:: top_floorplan_present.png

   Present floorplan, placed: the band along the south edge.

.. figure:: top_floorplan_middle.png

   Middle floorplan, placed: the port registers along the south edge, the band between the rows.

Lines from the reports
----------------------

Global route, all layers, then the guides' wire in the band (``band_demand.txt``), present and middle:

.. code-block:: text

   present  Total  15624140  2163266  13.85%  0 / 0 / 0      GRT-0018 Total wirelength: 1328891 um
   middle   Total  15595438  1594526  10.22%  0 / 0 / 0      GRT-0018 Total wirelength: 994162 um

   present band, y 5.13 to 50.22 um
     M2   330037 um of 1022912 um of tracks, 32.3%, fullest stretch 64.1%
     M3   233716 um of 1022912 um of tracks, 22.8%, fullest stretch 48.2%
     M4   236124 um of  767184 um of tracks, 30.8%, fullest stretch 61.9%
     M6   122348 um of  575388 um of tracks, 21.3%, fullest stretch 42.3%
   middle band, y 190.08 to 235.17 um
     M2   349092 um of 1022912 um of tracks, 34.1%, fullest stretch 60.3%
     M3   229104 um of 1022912 um of tracks, 22.4%, fullest stretch 43.0%
     M4   226210 um of  767184 um of tracks, 29.5%, fullest stretch 50.3%
     M6    86880 um of  575388 um of tracks, 15.1%, fullest stretch 32.5%
   middle with repeaters, the same band
     M2   353417 um of 1022912 um of tracks, 34.6%, fullest stretch 61.3%
     M3   229367 um of 1022912 um of tracks, 22.4%, fullest stretch 42.7%
     M4   232398 um of  767184 um of tracks, 30.3%, fullest stretch 49.5%
     M6    87280 um of  575388 um of tracks, 15.2%, fullest stretch 30.8%

The global router left no overflow in any of the three runs, so its congestion report is empty. The band's figures are
the guides' wire on each layer against the layer's tracks over the band's full width, without the power straps, in
all and in the fullest 20 um stretch.

Worst data nets and setup endpoints:

.. code-block:: text

   present  488.8 ps  crossing_run55339            crosses a row
            417.3 ps  crossing_run54193            crosses a row
   middle   400.5 ps  u_pls_in/net48853            in a row
            383.7 ps  net49019                     in a row
            380.2 ps  u_call_merge/u_out/net49089  in a row

   present  u_call_merge/east_held[16]$_DFF_P_/D       -230.75 (VIOLATED)
            u_call_merge/east_held[13]$_DFF_P_/D       -227.59 (VIOLATED)
   middle   u_reg_fabric/response_err$_DFF_P_/D         -77.78 (VIOLATED)
            u_call_merge/pending_count[5]$_SDFF_PN0_/D  -71.56 (VIOLATED)

The middle floorplan's worst nets are pieces of the crossings that repair cut. ``u_pls_in/net48853`` runs from
``u_pls_in/wire48854`` at (417.1, 145.0), in the side channel between ``u_caller1`` and ``u_caller2``, to
``u_pls_in/wire48853`` at (516.4, 15.4) in the south strip.

With repeaters up the side channels, the placement stage reported 478 nets across the lower row and 1,434
repeaters, and the global router needed two of its extra iterations to clear its overflow:

.. code-block:: text

   south repeaters: 478 nets cross the lower callers, 1434 repeaters, nets by channel x: 215.7 150 611.4 133
     812.6 77 413.6 94 14.4 24
   [INFO GRT-0102] Start extra iteration 2/30
   Total  15595456  1640870  10.52%  0 / 0 / 0

   479.2 ps  u_call_merge/net42340               band, x 77.6 to 270.2 um, from a BUFx3
   286.0 ps  net38659                            south strip, input38660 at x 413.2 to the first repeater at x 611.5
   244.5 ps  u_dispatch/u_fanout/south_run39773  from the top repeater at (611.2, 161.6) into the band

The project's floorplan check (``flow/scripts/check_floorplan.tcl``), run by hand on the placed databases, passes on
the present floorplan and fails on the middle one:

.. code-block:: text

   FAIL u_caller0 is MX
   FAIL u_caller1 is MX
   FAIL u_caller2 is MX
   FAIL u_caller3 is MX
   FAIL channel of 45.09 um between callers

Reading
-------

With its nets taken up the side channels, the middle floorplan removes the crossings' slew problem. No net crosses
a caller or runs over one, and the 956 nets that run in a row's height (the repeater runs and their ends) are at
most 60.3 ps at SS. With the same placement stage the present floorplan has 301 nets in the lower row over 120 ps,
244 of them over 150 ps and the worst at 488.8 ps. Repair alone is not enough in the middle floorplan. It cuts the
478 nets across the lower row with buffers that the fences pull into the side channels, and 252 of the pieces in
the row stay over 120 ps, such as ``u_pls_in/net48853`` above.

The band costs no more than before. The guides fill 20.0% of its tracks against 21.3%, with M2 a little fuller
(34.6% against 32.3%) and the fullest 20 um stretches emptier (M2 61.3% against 64.1%, M4 49.5% against 61.9%), and
the global router leaves no overflow in either band. The whole top routes 23% less wire (1,021,188 against 1,328,891
um) and uses 10.5% of the routing resources against 13.9%, since the 2,148 runs of about 175 um to the upper
callers are gone. Setup at SS is -73.0 ps against -230.8 ps with the same placement stage. Its worst endpoints
(``u_reg_fabric/response_rdata[2]``, ``u_call_merge/east_held[15]``) are band paths that the present floorplan
misses as well. Note that the flow's own placement stage gives the present floorplan -46.1 ps, and that stage does
not place the middle floorplan.

The cost lies on the south side. The 478 nets across the lower row take 1,434 repeaters (146 um2 at BUFx4, before
repair sized some of them up), up to
150 nets in one channel (x 215.7 um), and horizontal runs along the south strip from a port register to its
channel, 198 um for ``net38659``. The strip holds the 3,080 cells of the four port stages along 816 um. Of the 136 nets
still over 150 ps, none lies in a caller row. They are long runs in the band and the south strip that repair left
with small drivers, the kind that repair on global-route parasitics would take, which this comparison does not run.

The middle floorplan breaks two rules that the project's floorplan check holds. The plan stands every caller in
R0, and the check reads the 45.09 um between the rows as a channel against the 12 um target. Whether the band
between the rows is a channel between instances must be settled against the specification before this floorplan
is taken further.

Not run
-------

No floorplan was taken past global route. There was no clock tree, repair on global-route parasitics, detailed
route, extraction or sign-off, and hold was read at SS only. The slews and slacks are estimates on global-route
parasitics with ideal clocks, through the callers' abstract views. The B0 limit of 120 ps is counted but no B0
view was used. The clock entry of the middle floorplan was not built. ``clk`` enters at x 413.4 um, at the mouth of
the side channel between ``u_caller1`` and ``u_caller2``, and its trunk would climb that channel to the band. The
caller's LEF has no ``SYMMETRY`` statement, so the MX placement would need one from ``flow/scripts/abstract.tcl``
before detailed routing and LVS. The power grid was built and ``check_power_grid`` passed on both rails in every
placement. IR drop was not run.
