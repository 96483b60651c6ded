Keep-out of the engine checked against the hand-off abstracts of release 1.0
============================================================================

``make handoff-keepout``, ``make handoff-keepout-fault`` and ``make handoff-keepout-edges`` ran at commit 0b96f6c on the hand-off views of runs/handoff_3.rst, which ``make handoff`` wrote from the build of runs/signoff_3.rst (commit 17523c7).
Those views were linked into ``build/handoff`` unchanged, and their abstracts have the SHA-256 checksums of the manifest (``lstm_engine.lef`` beginning 9e7623df, ``lstm_tile.lef`` beginning 7e692cbc).
The check read doc/keepout_figures.txt, the platform's tech LEF and signoff/lstm_engine_bumps.toml, and took 0.6 s.
The first version took 37 s, almost all of it in one regular expression over the tech LEF, which now is read line by line with the same result.

Result
------

The engine's abstract passed all 43 items.
The tile's passed 18 and failed 6, so the target failed (build/handoff_work/keepout/check.txt):

::

   PASS lstm_engine outline: lstm_engine 495.936 x 309.96 um, stated 495.936 x 309.960
   PASS lstm_engine pin groups: south M5 261, west M4 70, east M4 67, north M5 32
   PASS lstm_engine pin_depth: deepest pin 0.216 um from its edge, stated 0.216, 0 deeper
   PASS lstm_engine pin_track M4: 137 pins, 0 off the tracks at y = 0.012 + k * 0.048
   PASS lstm_engine pin_track M5: 293 pins, 0 off the tracks at x = 0.012 + k * 0.048
   PASS lstm_engine supply VDD: 23 vertical straps on M9, stated 23 of 1.6 um at 9.52 + k * 21.6 from 4.311 to 305.649
   PASS lstm_engine supply VSS: 23 vertical straps on M9, stated 23 of 1.6 um at 6.32 + k * 21.6 from 4.311 to 305.649
   PASS lstm_engine blocked M9: 1 obstructions cover 0 0 495.936 309.960
   PASS lstm_engine free Pad: 0 obstructions, 0 pin shapes
   PASS lstm_engine rules: USEMINSPACING OBS OFF in the technology LEF, so an obstruction keeps the spacing of its full width
   PASS lstm_engine routing_halo M4: 0.072 um, widest spacing of the layer 0.072 um
   PASS lstm_engine routing_halo M8: 1.0 um from 1.8 um of parallel run, widest spacing of the layer 1 um from 1.79975 um
   PASS lstm_engine placement_halo: 2.0 um, macro_halo in flow/lstm_engine/settings.tcl 2.0
   PASS lstm_engine bump_points VDD: 1029 feed points, stated 1029, 0 off the VDD straps
   FIGURE lstm_engine bump_pad: 16.0 um pads, 3.0 um Pad spacing; 904 VDD and VSS feed points at one height on straps closer than 19 um, on 32 strap pairs, closest 3.2 um
   PASS lstm_engine bump_reach west: pads on the outermost fed straps reach 1.680 um beyond the west edge, stated 1.680
   FAIL lstm_tile blocked M1: 1 obstructions ({0.895 0 47.952 141.503}), point 0.448 70.751 of 0 0 49.032 142.560 not covered
   ...
   FAIL lstm_tile blocked M6: 1 obstructions ({0.895 0 47.952 141.503}), point 0.448 70.751 of 0 0 49.032 142.560 not covered
   PASS lstm_tile free M7: 0 obstructions, 0 pin shapes
   FAIL keepout_check: 6 of 67 items failed

The tile's hand-off abstract ends its obstructions where the tile's shapes end, because flow/scripts/handoff_views.tcl writes it with ``write_abstract_lef -bloat_occupied_layers`` alone.
The abstract that the top was floorplanned and routed against comes from flow/scripts/tile_views.tcl, which widens every obstruction to the outline (runs/engine_early_1.rst).
The same check on that file (``build/lstm_tile/views/lstm_tile.lef`` of the same build) passed all 24 of the tile's items.
The Integration notes (Views) and the manifest's note both say that the tile's abstract obstructs M1 to M6 over the whole outline, so the figure stays as stated.
The fix is for the hand-off to write the tile's abstract as the tile views do, or to copy that file, and then to run ``make handoff`` and this check again.
Neither was done here, because the release views are read-only and the hand-off scripts lie outside this change.

The bump figure is not a pass or fail item.
It shows that 16 um pads cannot be drawn at the positions of the bump file, which the Integration notes (Keep-out, Supply straps and bumps) now state as an open item.

Shapes near the outline
-----------------------

``make handoff-keepout-edges`` read the hand-off GDS of the engine in 17 s.
Each figure is the distance of the nearest shape that is not joined to a pin at the outline, within 6 um, with the pins on that edge in brackets (build/handoff_work/keepout/edges.txt):

::

   layer             south          north           west           east
   well          4.455 (0)      4.455 (0)      4.320 (0)      4.320 (0)
   Gate          4.315 (0)      4.315 (0)      4.337 (0)      4.337 (0)
   Active        4.347 (0)      4.347 (0)      4.366 (0)      4.366 (0)
   M1            4.311 (0)      4.311 (0)      4.320 (0)      4.320 (0)
   M2            2.844 (0)      3.276 (0)      0.211 (0)      0.589 (0)
   M3            0.043 (0)      1.003 (0)      0.216 (0)      0.594 (0)
   M4            0.048 (1)      1.008 (0)     0.205 (70)     4.651 (67)
   M5          0.133 (261)     3.829 (32)      2.832 (1)      5.064 (0)
   M6            0.256 (0)          - (0)      4.560 (0)      4.344 (0)
   M7            0.245 (0)          - (0)      5.048 (0)      4.344 (0)
   M8            5.520 (0)          - (0)      5.048 (0)      4.344 (0)
   M9            4.311 (0)      4.311 (0)      5.520 (0)          - (0)

The devices start at the core, 4.32 um in, as the rows do (4.32 to 491.616 um and 4.32 to 305.640 um in 6_final.def).
Under the obstruction the engine's wires come within 0.043 um of the south edge on M3, 0.048 um on M4 and 0.211 um of the west edge on M2, so the parent must keep the wire distances of the tech LEF from the outline.
The M9 figures are the supply straps themselves.
The GDS has no shape on V9 (95/0), and the platform's KLayout layer map gives Pad no GDS layer at all, so the bump pads could not be streamed with the kit's map as it stands.

Fault run
---------

``make handoff-keepout-fault`` ran the check on five edited copies of the engine's abstract and on a missing one, and each failed with the lines that its case expects (tests/cases/keepout):

::

   garbled:
     FAIL lstm_engine: build/handoff_work/keepout/fault/garbled.lef line 1113: cannot read 'RECT  6.336 0 ;'
   no_pins:
     FAIL lstm_engine signal_pins: 0 signal pins, stated 430
     FAIL lstm_engine pins: no signal pins in build/handoff_work/keepout/fault/no_pins.lef
   wrong_layers:
     FAIL lstm_engine blocked M9: no obstruction
     FAIL lstm_engine free Pad: 1 obstructions, 0 pin shapes
   wrong_outline:
     FAIL lstm_engine outline: lstm_engine 495.936 x 344.96 um, stated 495.936 x 309.960
   wrong_pins:
     FAIL lstm_engine pin edges and layers: 1 pins off their stated edge or layer {emb_tdata[0] on M3 at west}
     FAIL lstm_engine pin_depth: deepest pin 0.600 um from its edge, stated 0.216, 1 deeper {clk 0.600}
   absent:
     FAIL lstm_engine: build/handoff_work/keepout/fault/absent.lef is missing
   keepout_check failed on all 5 wrong abstracts and the missing one, as it must

.. list-table:: Before and after
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - Integration notes before
     - after this run
   * - layers over the engine
     - M1 to M9 closed, from the views
     - M1 to M9 blocked and Pad free in the abstract, checked; Pad kept for the bump pads
   * - placement halo
     - not given
     - 2.0 um, the engine's own macro halo, against a rule minimum of one row or one site
   * - wire distances from the outline
     - stop at the outline
     - 0.018 um on M1 to M3, 0.072 um on M4 to M7, 1.0 um on M8 and M9 beside the outline, from the tech LEF
   * - pins
     - free tracks needed outside the edge
     - 430 pins on M4 and M5 tracks, 0.216 um deep, origin on 0.048 um
   * - bumps
     - must land on the listed positions
     - pads reach 4.29 um beyond the north and 1.68 um beyond the west edge, and the pattern cannot be drawn with 16 um pads
   * - tile abstract
     - M1 to M6 over the whole outline
     - true of the views the top was built with, not of the hand-off's copy (6 items fail)

Not checked: no parent was placed or routed around the engine, so the 2.0 um halo and the wire distances rest on the rules and on the engine's own routing, not on a parent's.
No pad layout was drawn or checked with the kit's rules, and the north and south reach of the pads comes from the bump rows of the Integration notes, not from the bump file.
The static drop was not analysed again.

Fix of the tile abstract
------------------------

``make handoff`` now copies the tile's abstract from build/lstm_tile/views/lstm_tile.lef, the file that the top was placed and routed against, instead of writing it afresh from the routed tile (flow/scripts/handoff_views.tcl, commit 26238de).
On the same build, ``make handoff`` then ran in 145 s at ``-j3`` and ``make handoff-keepout`` passed:

::

   PASS lstm_tile blocked M6: 1 obstructions cover 0 0 49.032 142.560
   PASS keepout_check: 67 items
