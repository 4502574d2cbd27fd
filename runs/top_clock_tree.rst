Top clock tree
==============

The top's registers must be clocked at the callers' mean register arrival, which lies a caller's insertion delay
behind its clock pin. The caller's timing view carries that delay as ``max_clock_tree_path`` (351.8 ps at SS and
223.2 ps at FF on the routed caller).

First trial: the builder's own insertion-delay balancing
--------------------------------------------------------

Built with the caller pins as sinks and their views' insertion delay, the tree came out balanced for the callers:
the top registers' mean arrival was 850 ps at SS and every caller pin lay at 483 to 499 ps, within 20 ps of
850 - 352. Timing was not:

::

   u_pls_in/u_spare_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1347.90 1576.71 -228.81 (VIOLATED)
   u_pls_in/u_head_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1354.96 1574.12 -219.17 (VIOLATED)
   u_pulse_router/u_fanout/u_data_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1359.94 1560.89 -200.95 (VIOLATED)

The builder balanced the clock gates' clock pins with the caller pins at about 500 ps and made up the 350 ps to the
registers with delay buffers behind each gate. A gate's enable is then checked 350 ps before the registers that it
feeds, and the enables that come from the callers' ready outputs through the pulse router missed by up to 229 ps
(WNS -229 ps, TNS -4.4 us after repair, 2,689 hold buffers). The same trial showed that the asynchronous reset's bound
of 900 ps cannot hold once its input delay counts from a mean arrival of 850 ps (-617 ps on ``rst_n`` into the
bridge's synchronizer). A bound of two core cycles was tried, and the early check rejected it, since the
specification's limits allow no ``set_max_delay`` above 0.9 ns. The bound is back at 900 ps, and the reset ports
need an input delay that does not count from the mean register arrival, or a mean near 400 ps. The routed top's
tree and route ran with the 1.8 ns bound, which only changes what repair did to the reset's own wire.

Second build: a tree to the pins, callers hung ahead
----------------------------------------------------

The tree is now built with ``-no_insertion_delay``, so registers, gates and caller pins are balanced together, and
each caller's pin is then moved through a BUFx16f of its own to the free tree net whose arrival plus the buffer's
delay is nearest the registers' mean less the caller's insertion (``block_balance_*`` in the top's settings). The
gates stay ahead of their registers by their own branch only.
