Runs
====

One row for each run of the flow that decided something. Slack is at the slow corner with ideal clocks and
placement parasitics until the clock tree is built. Area is that of the cells and blocks. Hold, overflow and DRC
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
