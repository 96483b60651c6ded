Tile ECO of release 1.1
=======================

Release 1.1 raises an h of -128 to -127 (Interface document, section Arithmetic).
It was made as an ECO on the routed tile of release 1.0.1, the build of runs/signoff_5.rst copied into a build folder of its own, by ``make eco-tile`` at commit 03bc6bd (flow/scripts/tile_eco.tcl and flow/scripts/tile_eco_route.tcl in the patched copy build/eco).
The frozen RTL, the flow's scripts and the databases of release 1.0.1 were not changed.

The change
----------

The D pin of each result register of h carries ``slot_active ? h : 0``.
Bit 0 of the new value is ``D[0] | (D[7] & ~|D[6:1])``, which is zero in an inactive slot as before, so the change needs no register and reads no other net.
Each slot gets three cells: an OR4x1 of D[1] to D[4], a NOR3x1 of that and D[5], D[6], and an AO21x1 of D[7], the NOR and D[0], which drives the register's D pin.

.. table:: Cells added, in the least filled 4 um square within 8 um of each slot's registers and their drivers (build/eco/build/lstm_tile/reports/5_4_eco_cells.txt)

   ====  ===================  ================
   slot  cells                place (um)
   ====  ===================  ================
   0     OR4x1, NOR3x1, AO21  x 37.4 to 38.1, y 11.1 to 11.9
   1     OR4x1, NOR3x1, AO21  x 42.0, y 6.8 to 7.3
   2     OR4x1, NOR3x1, AO21  x 41.9 to 42.0, y 9.2 to 9.7
   3     OR4x1, NOR3x1, AO21  x 38.3 to 39.0, y 7.6 to 8.9
   ====  ===================  ================

Every existing cell was locked while the legalizer placed the twelve new cells in sites that the fillers had held.
The incremental global route gave guides to the 44 changed nets (eight D nets and three new nets a slot), whose wires were taken up.

Routing
-------

The first attempt routed with every other net left free and ran the detailed router's usual 64 iterations.
Its first iteration ended with 287 markers, and after the second 254 spacing markers on M1 and M2 stayed put.
A new session of the detailed router on the released tile's 5_3_route.odb, with nothing changed, reads the same 254 markers:

::

   [INFO DRT-0199]   Number of violations = 254.
   Viol/Layer          M1     M2
   Metal Spacing       96    158

Each lies between a clock net (``clknet_*``, ``delaynet_*_clk``) and the VDD or VSS rail, at the input pin of a BUFx12 clock buffer next to the rail.
The router that made these wires ended at 0 markers in release 1.0.1, and the sign-off deck passes them (runs/signoff_5.rst), so they are the router's reading of its own vias in a later session.
Left free, it reroutes nets all over the tile to repair them, and the attempt was stopped after 30 minutes at 4 threads.

Holding every unchanged net fixed (wire type FIXED) and running three iterations stopped the router in its third iteration with DRT-1231 on a scan-enable pin that the ECO did not touch:

::

   [ERROR DRT-1231] Pin u_cells/g_slot\[3\].u_pipe/u_act/base_q\[10\]$_DFF_P_/SE does not have access point

This is the error on which every incremental ECO route of the top stopped (runs/engine_route_2.rst, runs/engine_route_5.rst).
It shows up here in the first iteration that repairs with a wider window, with markers of the kind above on untouched nets still open.

The ECO therefore routes in rounds of two iterations, each in a session of its own.
A second detailed_route in the same session read every marker twice (511) and routed nothing new.
Round 0 routes the changed nets.
A later round takes up the wires of both nets of every marker on a changed net and routes them again from their guides.
A round counts as clean when no marker lies on a changed net, and the ECO fails after four rounds that are not.
With the new cells beside their registers, and with them 20 rows further in, the second iteration left two and four shorts on changed nets, so the cells now go to the least filled square nearby.

.. table:: Rounds of the ECO route, 12 threads

   =====  =====  ========================  ==============================  =============
   round  time   markers after iteration   on changed nets                 nets routed
   =====  =====  ========================  ==============================  =============
   0      376 s  311, then 257             3 (two shorts on M3, one on M2)  44
   1      380 s  265, then 254             0                               6 more
   =====  =====  ========================  ==============================  =============

The 254 markers left are those of the released tile.
The fixed wire type does not keep the router's repair iteration off every unchanged net: the sign-off's frozen check counts 119 nets with changed wires, 47 of them taken up by the ECO.

Touched paths
-------------

Setup at SS and hold at FF at the D pins of the 32 result registers, on the extracted layout before (reports/5_4_eco_paths_before.txt) and after (reports/6_final_eco_paths.txt), ps:

.. table:: Worst slack of each slot, bit 0 and the other seven bits

   ====  ==================  ==================  ==================  ==================
   slot  bit 0 setup SS      bits 1-7 setup SS   bit 0 hold FF       bits 1-7 hold FF
   ====  ==================  ==================  ==================  ==================
   0     510.2 to 380.6      473.5 to 460.5      68.0 to 79.6        58.7 to 62.0
   1     468.9 to 365.5      464.5 to 447.9      77.4 to 86.8        63.7 to 68.1
   2     477.5 to 352.6      450.1 to 440.7      79.2 to 88.6        69.4 to 72.0
   3     504.4 to 355.2      469.1 to 456.0      64.2 to 84.2        60.9 to 64.5
   ====  ==================  ==================  ==================  ==================

Bit 0 gains the three cells and the wire to them, the other bits their new loads.
Setup at FF at bit 0 went from 641.5, 623.6, 629.9 and 654.8 ps to 582.7, 566.0, 573.4 and 584.3 ps in slots 0 to 3, and the other bits keep at least 615.7 ps; hold at SS rose at every pin, to at least 134.5 ps.
These FF setup figures come from a session of their own with the same procedure (flow/scripts/tile_eco_paths.tcl), which the stage has reported since, on the databases before and after.
The tile's worst setup (+19.8 ps at SS) and hold (+7.7 ps at FF in the flow's own report) lie on other paths and did not move.
The abstract written from the ECO'd tile equals release 1.0.1's byte for byte, which the stage checks.
