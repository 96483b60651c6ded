ECO route in one session on the tile of release 1.2
===================================================

Release 1.1's tile ECO routed its change in rounds of two router iterations, because a new detailed-router session read 254 spacing markers on the released tile and stopped with DRT-1231 when the unchanged nets were held fixed (runs/tile_eco_1.rst).
The markers were the clock nets' double-spacing rule read at their pin stubs, and the route stage now sets every non-default rule to the layer's own width and spacing below the lowest clock layer (runs/router_markers_1.rst).
This run shows the ECO's route step on the first tile routed with that stage, in one session with the unchanged nets held fixed.

The tile is 6_final.odb of the clean ``make signoff`` of commit b8e66d8 for release 1.2, whose route stage logged ``route: 132 layer rules below M4 set to the layer's width and spacing`` and ended at 0 markers.
It was copied into a build folder of its own, and every router session ran at 4 threads with the scripts of commit d0def24 (flow/scripts/tile_eco_route.tcl, flow/eco_route.mk, tests/cases/eco_route/buffer.tcl).
The flow scripts up to the final stage are those of b8e66d8.

Route step
----------

flow/scripts/tile_eco_route.tcl reads the ECO's database before routing (5_4_eco_preroute.odb) and the list of changed nets (reports/5_4_eco_nets.txt), which the ECO's change script writes.
It holds every other routed net fixed and routes in one ``detailed_route`` with the flow's limit of 64 iterations.
The step fails on a router error, on any marker in the final report (reports/5_4_eco_drc.rpt) and on a changed net left without wires, and writes 5_4_eco.odb and reports/5_4_eco_route.txt.
It does not depend on release 1.1's change script (flow/scripts/tile_eco.tcl), which writes the same two inputs.

``make tile-eco-route-check`` (flow/eco_route.mk) copies a routed tile (``ECO_ROUTE_INPUT``, build/lstm_tile/6_final.odb unless given) into build/eco_route and runs tests/cases/eco_route/buffer.tcl on it.
That script places one BUFx2_ASAP7_75t_R on the first two-pin data net of slot 0 by name, beside its load with every other cell locked, takes up the net's wires and gives both nets guides by the incremental global route.
The target then runs the route step and fails unless the step ends with 0 markers and no DRT error, and unless every net apart from the two changed ones has the same wires as in the input, TAPER marks left out (flow/probes/compare_def_wires.py on the DEFs of both databases).

Markers read on the tile
------------------------

A new router session with every net held fixed (flow/probes/route_markers.tcl) read no marker on the tile and stopped after its first iteration:

::

   probe: 32907 nets held fixed
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 0.
   probe: detailed_route 575 s
   probe: 0 markers

Change routed in one session
----------------------------

::

   eco: buffer on net, from u_cells/g_slot\[0\].u_pipe/u_cell_saturate/_046__4330 to u_cells/g_slot\[0\].u_pipe/u_cell_saturate/_046_/C
   eco: buffer at 19.332 13.770
   eco: 2 changed nets, 32906 nets held fixed
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed_route 523 s
   eco: 0 router markers, 0 changed nets without wires
   32907 nets in both, 1 with different wires ['net']
   TAPER marks 1211 and 425
   2 nets allowed to change, 0 others with different wires [], 0 others without wires []
   eco_route: PASS, one session, 0 markers, held nets unchanged

The router found nothing to repair after its first iteration, so the session ended there with no DRT error.
The one net with other wires is the buffered net itself (``net``), and the buffer's output net is new.
The 101 clock nets that the session wrote back lost TAPER marks and kept their wires, as in runs/router_markers_1.rst.
The wire length stayed at the route stage's 121,580 um, and the vias went from 310,835 to 310,839.

Failure on release 1.0.1's tile
-------------------------------

The same target on release 1.0.1's tile (6_final.odb of runs/signoff_6.rst, routed before the route stage's fix) picked the same net as runs/router_markers_1.rst and failed in the route step's third iteration, after 1,590 s:

::

   make tile-eco-route-check ECO_ROUTE_INPUT=<release 1.0.1's 6_final.odb>
   eco: buffer on net, from u_cells/g_slot\[0\].u_pipe/u_cell_saturate/_046__3853 to u_cells/g_slot\[0\].u_pipe/u_cell_saturate/_046_/C
   eco: 2 changed nets, 33878 nets held fixed
   [INFO DRT-0199]   Number of violations = 256.
   [INFO DRT-0199]   Number of violations = 254.
   [ERROR DRT-1231] Pin u_cells/g_slot\[3\].u_pipe/u_act/base_q\[10\]$_DFF_P_/SE does not have access point
   Error: tile_eco_route.tcl, 38 DRT-1231
   eco_route: 5_4_eco_route failed

The 254 markers are those that a new session reads on that tile, so the route step cannot be used on a database routed before the fix.
The session wrote no database, and no wire comparison was made.

.. table:: The ECO route step with one added buffer, 4 threads (logs of each run)

   ==================================  ===============================  ===================================
   figure                              release 1.0.1's tile             release 1.2's tile
   ==================================  ===============================  ===================================
   markers read by a new session       254 (runs/router_markers_1.rst)  0, after 575 s
   markers after the first iteration   256                              0
   markers after the second iteration  254                              not run, nothing to repair
   end of the route step               DRT-1231 in the third iteration  0 markers
   detailed_route                      1,590 s (session, to the error)  523 s
   held nets with other wires          not compared                     0 (101 clock nets lost TAPER marks)
   make tile-eco-route-check           fails after 1,600 s              passes after 545 s
   ==================================  ===============================  ===================================

The wire comparison's own failing cases are ``make tile-eco-route-check-fault``, on a small DEF under tests/cases/eco_route: it passes a clock net that lost its TAPER mark and whose paths came back in another order, and fails on a held net whose wire moved and on one left without wires.

What was not run
----------------

The ECO'd databases went through no final stage, timing, stream or sign-off run, because the change is a test input and not a release change.
Release 1.1's own change (flow/scripts/tile_eco.tcl) was not routed with the new step.
The top of release 1.2 was not read in a new router session, since its routed database was not ready in time for a session of about an hour at 4 threads.
