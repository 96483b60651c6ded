Router markers read again on the routed tile
============================================

The detailed router ends the tile's route stage at 0 markers, yet a new detailed-router session on the same database reads 254 spacing markers, and the ECO of release 1.1 had to route around them (runs/tile_eco_1.rst).
This run finds that the markers are the clock nets' own routing rule applied to their pin stubs on M1 and M2, and routes the tile of release 1.0.1 again with a rule that a later session reads the same way.
Every session ran at 4 threads in a build folder of its own, on copies of the databases of runs/signoff_6.rst.
The probes are flow/probes/route_markers.tcl (a new session with every net held fixed, which routes nothing and reads the markers), flow/probes/marker_shapes.tcl (the shapes and rules at a marker), flow/probes/route_eco_probe.tcl (one scripted change routed in one session) and flow/probes/compare_def_wires.py (the wires of two DEFs compared net by net).

Markers on the released tile
----------------------------

A new session on the released tile of release 1.0.1 (6_final.odb, the database the ECO started from) reads the 254 markers of runs/tile_eco_1.rst, the same in both iterations:

::

   [INFO DRT-0199]   Number of violations = 254.
   Viol/Layer          M1     M2
   Metal Spacing       96    158

.. table:: Markers of the new session on release 1.0.1's tile, by layer and the nets on each side (build/lstm_tile/probe/released_101_summary.txt)

   =====  ============================================  =======
   layer  between                                       markers
   =====  ============================================  =======
   M1     clock net and the VDD or VSS rail             77
   M1     clock net and a cell (mostly its clock gate)  17
   M1     clock net alone or against another            2
   M2     clock net and the VDD or VSS rail             140
   M2     clock net and a data net                      15
   M2     clock net and a cell or another clock net     3
   =====  ============================================  =======

Each marker lies on one of 95 clock nets, at a clock buffer's input or a clock gate's pin.
The first one is typical.
The buffer ``clkbuf_4_12_0_u_cells/slope_clock`` (BUFx12_ASAP7_75t_SL) stands at x 2.268 um, y 63.180 um, and the top arm of its pin A, on which the net's access via lands, ends at y 63.423 um.
The VDD follow-pin rail on M1 and M2 starts at y 63.441 um, so the stub lies 0.018 um from the rail, which is the layers' minimum spacing.
The M2 pad of the same via lies 0.027 um from the rail.

Cause
-----

Every clock net of the tile carries a non-default rule, which the clock tree builder creates and assigns by default, because flow/scripts/clock_tree.tcl gives it no ``-apply_ndr`` (CTS_NDR_0 to CTS_NDR_43, 44 rules).
Each rule keeps the default width and doubles the spacing on every layer: 0.036 um on M1 to M3, 0.048 um on M4 and M5, 0.064 um on M6.
Both the first router session and a later one read the same rules from the database.

The detailed router tapers a net with such a rule to the default rule near its pins, and its spacing check skips the rule's spacing on a tapered shape.
The first session marks those stubs as tapered, and the database keeps the mark as TAPER on each of them (1,261 in the released tile's DEF).
A new session does not take the mark into its spacing check.
It reads every pin stub of a clock net as a plain wire of the net, checks it at 0.036 um against the rails, the neighbouring data wires and the clock gate's own shapes, and finds the 254 stubs that the first session had left at 0.018 to 0.027 um.
When it writes the nets back, most of the marks are gone (422 in the ECO'd tile's DEF of release 1.1).
No marker lies on M3 or above, because the clock nets route on M4 to M6 (runs/tile_eco_1.rst saw the same).

The sign-off deck checks the layers' own rules and passes every one of these stubs (runs/signoff_6.rst).
The markers cost the ECO its single round: with unchanged nets held fixed, the router's later iterations widen their window to repair them and stop with DRT-1231 on an access point of a pin that the ECO did not touch.

Fix
---

The clock nets' rule matters only on the clock layers, because the nets use M1 to M3 only to reach their pins, and there the first session already routes them at the default rule.
The route stage (flow/scripts/detail_route.tcl) now sets every non-default rule's width and spacing below the level's lowest clock layer (M4 in the tile, M5 in the top) to the layer's own values before the detailed route:

::

   route: 132 layer rules below M4 set to the layer's width and spacing

Both sessions then read the same rule on the pin layers, and the double spacing stays on the layers where the clock wires run.
The edited rules are written with the routed database, so the final stage and any ECO session read them.
The stages up to global route are unchanged, and so is the number of router iterations (the route above reached 0 markers in its fifth iteration, release 1.0.1's in its seventh).
Because the route script changes, each level's route stage and everything after it run again once in the flow, which took 953 s for the tile and 2,859 s for the top in the build of runs/signoff_6.rst.

The tile of release 1.0.1 was routed again from its global-route database (5_2_grt.odb of runs/signoff_6.rst) with this script, and its final stage was run:

::

   [INFO DRT-0199]   Number of violations = 6757.      (first iteration; 6838 in release 1.0.1)
   [INFO DRT-0199]   Number of violations = 0.
   reports/5_3_route.txt    drc_markers 0   unrouted_nets 0

.. table:: Tile routed with and without the fix, flow's own reports (SS unless noted)

   =====================================  ======================  =====================
   figure                                 release 1.0.1           with the fix
   =====================================  ======================  =====================
   markers at the end of the route        0                       0
   markers read by a new session          254                     0
   detailed route                         953 s at 12 threads     1,747 s at 4 threads
   wire length (um), vias                 123,807, 318,250        123,750, 317,706
   setup WNS, func (ps)                   +19.8                   +19.1
   hold WNS at FF, func (ps)              +7.7                    +7.2
   register arrival, mean / spread (ps)   275.3 / 36.3            275.0 / 35.7
   =====================================  ======================  =====================

A new session on this tile (6_final.odb, fillers in place) read no marker in 621 s, and stopped after its first iteration because there was nothing to repair. On release 1.0.1's tile the same probe read 254 markers and took 1,254 s for its two iterations.

::

   [INFO DRT-0199]   Number of violations = 0.
   probe: 0 markers

Change routed in one session
----------------------------

One BUFx2_ASAP7_75t_R was added on a two-pin data net of slot 0 (the net ``net`` from ``u_cells/g_slot[0].u_pipe/u_cell_saturate/_046__3853`` to pin C of ``_046_``), placed beside its load with every other cell locked, and given guides by the incremental global route.
Its two nets were then routed in one session with the route stage's 64 iterations and every other net (33,878) held fixed:

::

   [INFO DRT-0199]   Number of violations = 1.      (a short on M3, first iteration)
   [INFO DRT-0199]   Number of violations = 0.
   probe: detailed_route 992 s
   probe: 0 router markers, 100 held nets with changed wires

The router gave no DRT-1231 and stopped after its second iteration.
The 100 held nets that it wrote back are the tile's clock nets, and their wires are the same as before but for the TAPER marks (1,283 before the session, 484 after), which flow/probes/compare_def_wires.py shows on the DEFs written before and after.
The same comparison on release 1.1 finds 35 of the released tile's nets with other wires after the ECO and 100 clock nets that differ only in the marks.
The sign-off's frozen check of release 1.1 counted 119 nets with changed wires, and whether it counts the marks was not read here.

The same probe with the same buffer on release 1.0.1's tile (6_final.odb of runs/signoff_6.rst) stopped in its third iteration, after 23 minutes, on the pin of runs/tile_eco_1.rst:

::

   [INFO DRT-0199]   Number of violations = 256.
   [INFO DRT-0199]   Number of violations = 254.
   [ERROR DRT-1231] Pin u_cells/g_slot\[3\].u_pipe/u_act/base_q\[10\]$_DFF_P_/SE does not have access point

.. table:: One added buffer routed in one session, unchanged nets held fixed (build/lstm_tile/probe/eco_probe_101.log and eco_probe.log)

   ====================================  ===============================================  ========================
   figure                                release 1.0.1's tile                             with the fix
   ====================================  ===============================================  ========================
   markers after the first iteration     256 (254, a short on M3, a cut spacing on V3)    1 (a short on M3)
   markers after the second iteration    254                                              0
   end of the session                    DRT-1231 in the third iteration                  0 markers, after 992 s
   ====================================  ===============================================  ========================

What was not run
----------------

The ECO'd tile of release 1.1 (eco/build/lstm_tile/6_final.odb) was not read again in a new session here, and runs/tile_eco_1.rst records the same 254 markers on it.
The top was not read in a new session, which takes about an hour at 4 threads.
Its DEF of release 1.0.1 holds 132 rules (the trunk's clock_trunk and the clock tree's CTS_NDR rules, double spacing on every layer) on 282 nets, and they take the same edit below M5, so the top is expected to gain in the same way, but this is unchecked.
The routed tile was taken through the final stage only, without its sign-off run, stream or views.
