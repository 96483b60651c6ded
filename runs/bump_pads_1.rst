Bump pads that the Pad rules allow, and the top's static drop on them
=====================================================================

The bump positions of release 1.0.1 (signoff/lstm_engine_bumps.toml) cannot be drawn as 16 um pads (runs/keepout_1.rst).
Their rows over the SRAM row are 17.5 um apart, and VDD and VSS bumps of one row sit on straps 3.2 um apart.
This run places pads that the tech LEF allows on the frozen M9 straps of the top and runs the top's static drop on them.
The top's database, flow/scripts/engine_pdn.tcl and flow/scripts/engine_bumps.tcl are unchanged.

Pattern
-------

``make engine-bump-pads`` (flow/scripts/engine_bump_pads.tcl, commit a73f68e) read ``build/lstm_engine/3_pdn.odb`` of the build of runs/signoff_5.rst, linked read-only, and took 7 s.
It reads the Pad spacing for two 16 um pads from the database's technology, the M9 straps of each net and the top of the SRAM row, and wrote build/lstm_engine/reports/bumps_pads.txt:

::

   pad_size 16.0 pad_spacing 3.0 min_pitch 19.0
   m9_strap_pitch 21.6 strap_width 1.6 straps_y 4.311 305.649 sram_top 88.32
   columns 23 pitch 21.600 first 7.920 last 483.120
   rows 11 of 16 grid rows, pitch 19.000: 12.480 31.480 50.480 69.480 88.480 107.480 145.480 183.480 221.480 259.480 297.480
   VDD pads 127 feed_points 1016
   VSS pads 126 feed_points 1008

The columns are centred between the VSS and VDD straps of each pair, so every pad covers one strap of its own net.
The column pitch is one strap pitch (21.6 um), the smallest that is not below 19 um.
The rows take 19 um over the SRAM row and 38 um above it.
The file that it wrote, signoff/lstm_engine_bumps_pads.toml, begins a20c1c6a in SHA-256.

Static drop
-----------

``signoff run build/lstm_engine_bump_pads.toml --only ir -j 3 --out build/signoff/bumps_ir`` ran on the top of runs/signoff_5.rst.
The configuration was signoff/lstm_engine.toml with the pad file included in place of the release's bump file.
The ir check took 1,364 s and passed:

::

   PASS  ir           2 of 2 items passed, 1364 s
           note: static, with ideal supplies: VDD at the 1016 points of power.sources; VSS at the 1008 points of power.sources
   drop/VDD  0.80229 % (at most 2.4), 5.62 mV at u_weight_feeder/delaybuf_59_clk (243.648, 42.93)
   drop/VSS  0.75457 % (at most 2.4), 5.28 mV at wire9883 (243.54, 42.66)

The solver's logs give 1.77e-01 W on each net, the 177.3 mW of the release's power check.
The figures before are those of the release's sign-off run on the same database (build/signoff/lstm_engine/report.json and ir/ of runs/signoff_5.rst).
The worst drop of each region was read from the two voltage maps (``NET.voltage.csv``), with the SRAM row below y = 88.32 um and the tiles above y = 167.4 um.

.. table:: Top's static drop at TT, an estimate on the SRAM budget figures

   ===========================  ============================  ===============================  ============================  ===============================
   figure                       release bumps, VDD            bump pads, VDD                   release bumps, VSS            bump pads, VSS
   ===========================  ============================  ===============================  ============================  ===============================
   feed points                  1,029                         1,016                            1,029                         1,008
   worst, whole top             0.746% at ``u_wbuf_1/u_ram``  0.802% in the weight-read fence  0.709% at ``u_wbuf_1/u_ram``  0.755% in the weight-read fence
   worst over the SRAM row      0.746%                        0.802%                           0.709%                        0.755%
   worst over the feeder strip  0.593%                        0.555%                           0.590%                        0.584%
   worst over the tiles         0.713%                        0.506%                           0.688%                        0.514%
   average drop                 1.06 mV                       0.74 mV                          0.87 mV                       0.76 mV
   ===========================  ============================  ===============================  ============================  ===============================

The pads give 58 VDD and 57 VSS pads over the SRAM row, where the release's bumps gave 70 of each, so the worst point there rises by 0.056% on VDD and moves from the weight buffer into the weight-read fence beside it.
Over the tiles the drop falls, because the pads reach all 23 straps of each net there, where the release's bumps reached 14.
With the tile's 0.466% and 0.458% (runs/signoff_4.rst) the two levels add to 1.27% on VDD and 1.21% on VSS, within the specification's 3%.
No change of the pattern was needed.

Keep-out check
--------------

``make handoff-keepout`` (commit d042500) read both bump files with the hand-off abstracts of runs/signoff_5.rst and passed all 77 items, 53 of the engine and 24 of the tile:

::

   PASS lstm_engine bump_pads signoff/lstm_engine_bumps_pads.toml VDD: 127 pads, stated 127, 0 without a feed point, 0 feed points outside a VDD pad
   PASS lstm_engine bump_pads signoff/lstm_engine_bumps_pads.toml spacing: 253 pads of 16.0 um, closest 3.000 um apart, 0 pairs closer than the Pad spacing of 3 um
   PASS lstm_engine bump_grid signoff/lstm_engine_bumps_pads.toml: 21.6 x 19.0 um from (7.920, 12.480), pad and spacing 19 um, 0 pads off the grid
   PASS lstm_engine bump_reach signoff/lstm_engine_bumps_pads.toml west: pads reach 0.080 um beyond the west edge, stated 0.080

``make handoff-keepout-fault`` failed the check on both edited pad files, as it must:

::

   pads_close:
     FAIL lstm_engine bump_pads build/handoff_work/keepout/fault/pads_close.toml VDD: 127 pads, stated 127, 0 without a feed point, 1 feed points outside a VDD pad 31.120 38.480
     FAIL lstm_engine bump_pads build/handoff_work/keepout/fault/pads_close.toml spacing: 253 pads of 16.0 um, closest 1.000 um apart, 1 pairs closer than the Pad spacing of 3 um VDD (29.520, 29.480) and VSS (29.520, 12.480)
     FAIL lstm_engine bump_grid build/handoff_work/keepout/fault/pads_close.toml: 21.6 x 19.0 um from (7.920, 12.480), pad and spacing 19 um, 1 pads off the grid VDD (29.520, 29.480)
   pads_off_grid:
     FAIL lstm_engine bump_grid build/handoff_work/keepout/fault/pads_off_grid.toml: 21.6 x 19.0 um from (7.920, 12.480), pad and spacing 19 um, 1 pads off the grid VDD (7.920, 298.480)
     FAIL lstm_engine bump_reach build/handoff_work/keepout/fault/pads_off_grid.toml north: pads reach -3.480 um beyond the north edge, stated -4.480

Failed and not checked
----------------------

The first run of the drop read 1.25e-01 W, because the build folder had no sign-off report of the tile and the eight tiles counted with no power.
It was stopped, ``build/signoff/lstm_tile`` was linked to the tile's report of runs/signoff_5.rst, and the run above followed.
Its VDD figure, 0.80% at 5.62 mV, equalled that of the full run, because the worst point lies in the SRAM row, away from the tiles.

The pads are not drawn in any layout, so no DRC deck has seen them, and the platform's GDS layer map still has no Pad layer.
The feed points stand for V9 arrays, and the solver takes each as a 1.6 um square on the strap.
The drop was not run on the ECO'd design of release 1.1, which does not exist yet.
Its sign-off configuration (signoff/lstm_engine_eco.toml) now includes the pad file.
The release's bump positions were not run again, because their figures are in the release's sign-off report.
The floorplan estimate of flow/scripts/engine_bumps.tcl was not run on the pads, because that script is part of the frozen flow.
