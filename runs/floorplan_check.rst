Floorplan and scan check on bad inputs
======================================

``check_floorplan.tcl`` holds a placed database and the flow's settings to the floorplan and scan targets. It
passed on the placed caller and the placed top. It was then run on a copy of the placed caller with one state
buffer macro turned to R180, the scan input of one flop cut and ``pls_last`` moved to the north edge:

::

   FAIL u_state_buffer/g_half\[0\].u_ram/u_macro is R180
   FAIL u_egress/place6592 lies in the keep-out of u_state_buffer/g_half\[0\].u_ram/u_macro
   FAIL u_state_buffer/g_half\[0\].u_ram/u_macro is not on the east edge facing west
   FAIL pin pls_last is not on the south edge on M5
   FAIL pin pls_last is far from the pulse FIFO
   FAIL chain 3 breaks after 111 flops (0 scan inputs follow)
   FAIL 1813 scan flops are on no chain, u_egress/_4376_ among them
   Error: check_floorplan.tcl, 261 floorplan check: 11 failures

With the caller's settings changed to route up to M7 and to size the core for 60%:

::

   FAIL the flow sizes the core for 0.60, not 0.54
   FAIL the flow routes up to M7, above M6
   FAIL the database routes up to level 6, the settings say M7

Pointed at a database that does not exist, it stopped with ``[ERROR ORD-0007] /tmp/none.odb does not exist.``
and exit status 1. Every run above ended with exit status 1, and the clean ones with 0.
