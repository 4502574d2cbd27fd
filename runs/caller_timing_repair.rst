Caller timing repair at placement
=================================

The first placement left 489 failing endpoints (WNS -346 ps), mostly in the activation unit and the lanes. The
cells on those paths were nearly all RVT, because synthesis mapped to the slowest threshold that met its own
estimate. The placement stage now runs ``repair_timing -setup`` after legalization, then legalizes again.

On the first placed database alone, repair took 186 s and swapped 1,131 cells to a faster threshold:

::

   [INFO RSZ-0051] Resized 1297 instances: 166 up, 0 up match, 0 down, 1131 VT
   [INFO RSZ-0040] Inserted 154 buffers.
   wns max -0.70
   tns max -1.43

Built into the flow, with the core allowance for repair and the clock tree raised from 12% to 30% of the scan
netlist's area (the first run had grown 24% in placement alone):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - core (um)
     - 178.0 x 165.5
     - 183.8 x 170.9
   * - utilization after placement
     - 56.3%
     - 52.9%
   * - WNS (ps)
     - -346
     - 0
   * - TNS (ns)
     - -48.5
     - 0
   * - SLVT share of cells
     - not counted
     - 5.1%

These figures use ideal clocks and placement parasitics at the slow corner. The long activation and lane paths
are still long in the RTL, and they meet only through LVT and SLVT cells, so the clock tree and hold repair will
eat into a margin of zero.
