First top placement
===================

The top was placed with the caller's abstract (LEF from ``write_abstract_lef``, Liberty from
``write_timing_model`` at SS, TT and FF, each corner in its own session, from the placed caller with ideal
clocks). With the caller at 186.1 x 173.1 um instead of the estimated 172 x 160 um, the die is 790.3 x 395.3 um
and the band 27.0 um.

The first run stopped in legalization:

::

   [INFO DPL-0034] Detailed placement failed on the following 177 instances:
   [ERROR DPL-0036] Detailed placement failed.

The failing cells were port buffers beside the east pins and repeaters that repair had put on long nets. Both
lay over the callers, which have no rows. The global placer also left 2,146 of the top's cells over the callers,
since they fill nine tenths of the core. The fixes:

- every top cell is fenced into the band, with the configuration bridge (``u_cfg_*``) in its own fence at the
  east end, and the channel between the rows is a third fence for repeaters
- before each legalization, a cell that buffering or repair added joins the nearest fence and is moved inside it
- repair leaves long wires alone (``-max_wire_length 1000``) and sizes the band drivers instead
- the scan pins of the upper callers lie on the east edge beside the channel, all other east pins beside the
  band

Two constraint faults showed on the way. ``check_setup`` found ``rst_n`` and ``cfg_rst_n`` without an input
delay, and in functional mode the scan inputs to the upper callers failed setup by 663 ps. The resets now take
the common 420 ps budget against their own clock under their 900 ps bound, and in functional mode the setup of
the scan ports is left to the shift mode.

The first complete run also failed the floorplan check, since each caller's position had been rounded to the
site grid on its own: one channel came out at 12.02 um and the east callers 12 nm outside the core. The column
and row pitches are now rounded down to the grid once.

.. list-table::
   :header-rows: 1

   * - figure
     - first complete run
     - with aligned caller pitch
     - latest caller view
     - a fabric register for each caller
   * - WNS (ps)
     - -85
     - -60
     - -70
     - -1.2
   * - TNS (ns)
     - -0.33
     - -0.15
     - -0.22
     - -0.001
   * - failing endpoints
     - 7
     - 4
     - 6
     - 1
   * - buffers added by repair
     - 5,920
     - 5,990
     - not counted
     - not counted

The first two columns used an earlier caller view of 186.5 x 173.6 um.

Up to the third column every failing endpoint was a ``reg_wdata`` bit from ``u_reg_fabric`` to ``u_caller4``, the
west caller of the upper row, with 11 to 18 buffers on the path. One fabric register drove all eight callers
across the band, and the caller's view gives that pin 88 ps of setup. With a request register for each caller
in the RTL, one endpoint is left, ``u_dispatch/well_credit`` at -1.2 ps with 22 cells from ``u_sti_in``. The
floorplan check passed on this database.

Slack here rests on the caller's abstract, taken before its clock tree, and on placement parasitics, so it is
an estimate.
