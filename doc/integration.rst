Integration notes
=================

Marowijne-BC is delivered as one hardened block, ``mbc_top``, which contains eight hardened ``mbc_caller`` partitions.
The chip sees only ``mbc_top``. The read-staging block abuts its whole south edge.

Outline and pins
----------------

The die is a 2:1 rectangle of 826.7 x 413.4 um. Signals route on M1 to M7, and the power grid adds M7 and M8 straps over the
whole die.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - south
     - ``call_``, ``sto_``, ``rst_n``, ``clk``, ``sti_``, ``pls_``, in the staging block's order below
     - M5
   * - east
     - ``cfg_clk``, ``cfg_rst_n``, every ``cfg_`` port, ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - M4

The south edge order, from west to east, is the staging block's and is fixed from RTL freeze on. The complete list,
one pin a line, is ``flow/mbc_top/south_pins.txt``, which the floorplan script reads. The pins before ``clk`` share the
west half of the edge evenly, and ``clk`` and the pins after it the east half, so that ``clk`` enters at the middle.

.. list-table::
   :header-rows: 1

   * - group, west to east
     - pins
   * - call records
     - ``call_valid``, ``call_ready``, ``call_data[0]`` to ``call_data[63]``
   * - states out
     - ``sto_valid``, ``sto_ready``, ``sto_last``, ``sto_data[0]`` to ``sto_data[127]``
   * - reset and clock
     - ``rst_n``, ``clk``
   * - states in
     - ``sti_valid``, ``sti_ready``, ``sti_last``, ``sti_data[0]`` to ``sti_data[127]``
   * - pulses
     - ``pls_valid``, ``pls_ready``, ``pls_last``, ``pls_data[0]`` to ``pls_data[127]``

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the block's registers, so the chip's clock must reach the staging
block's registers at that arrival. The ``clk`` tree inside the block is balanced across its port, band and caller
registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget at 943 ps
   * - ``pls_*`` inputs
     - 380 ps input delay
   * - ``sti_*`` inputs
     - 420 ps input delay
   * - ``sto_*`` outputs
     - 420 ps output delay
   * - ``call_*`` outputs
     - 470 ps output delay
   * - ``pls_ready``, ``sti_ready``
     - 470 ps output delay
   * - ``sto_ready``, ``call_ready``
     - 420 ps input delay
   * - ``cfg_*``
     - 4 ns each way against ``cfg_clk``
   * - ``scan_*`` in ``shift``
     - 3 ns each way

Drivers are taken as ``BUFx4_ASAP7_75t_R`` and loads as 4 fF. ``rst_n`` and ``cfg_rst_n`` are asynchronous and go
through two-stage synchronizers, so they need no timing at the boundary beyond their minimum lengths
(doc/interface.rst). Inside the block they are bounded to 900 ps from the port, counted from the clock's edge at the
port with 420 ps allowed outside.

Test
----

In ``shift`` both clocks run at 100 MHz with ``scan_en`` high. Chain k of caller i is on ``scan_in[4i + k]`` and
``scan_out[4i + k]``. Bits 32 to 34 are the top's ``clk`` chains and bit 35 its ``cfg_clk`` chain. The flip-flops are
ASAP7 ``SDFH`` cells, which have only an inverted output, so a chain may invert its data. Clock gates open when
``scan_en`` is high.
