First top placement
===================

The top was placed with the caller's abstract (LEF from ``write_abstract_lef``, Liberty from
``write_timing_model`` at SS, TT and FF, each corner in its own session, from the placed caller with ideal
clocks). The die is 791.9 x 395.8 um with a band of 26.5 um, because the caller came out at 186.5 x 173.6 um
instead of the planned 172 x 160 um.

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

.. list-table::
   :header-rows: 1

   * - figure
     - first complete run
     - with aligned caller pitch
   * - WNS (ps)
     - -85
     - -60
   * - TNS (ns)
     - -0.33
     - -0.15
   * - failing endpoints
     - 7
     - 4
   * - buffers added by repair
     - 5,920
     - 5,990

Every failing endpoint is a ``reg_wdata`` bit from ``u_reg_fabric`` to ``u_caller4``, the west caller of the
upper row, with 13 to 18 buffers on the path. One fabric register drives all eight callers across the band, so
the far caller needs a register of its own, or one for each row, in the RTL. The caller's view gives that pin
88 ps of setup. The floorplan check passed on this database.

Slack here rests on the caller's abstract, taken before its clock tree, and on placement parasitics, so it is
an estimate.
