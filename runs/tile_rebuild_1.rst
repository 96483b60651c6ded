Tile rebuilt from an empty build folder
=======================================

``lstm_tile`` was built from an empty build folder at commit a65bde3 (the stage scripts that the tile shares with the top, with the tile's settings unchanged in effect), the way ``make signoff`` builds it: ``make THREADS=14 tile-gds``, then ``make THREADS=14 tile-views tile-timing``, then its whole sign-off run with ``--record -j 3`` beside the top's synthesis, grid and placement at 11 threads, then ``make scan-shift-tile GATE_JOBS=1``.

Wall time of each part
----------------------

::

   1_synth 229 s   2_floorplan 18 s   3_pdn 41 s   3_scan 12 s   4_global 311 s   4_place 97 s
   5_1_cts 411 s   5_2_grt 364 s   5_3_route 1704 s   6_final 106 s   6_gds 13 s     (14 threads)
   tile-views tile-timing   302 s
   tile sign-off          2572 s (-j 3)
   scan-shift-tile         310 s

The tile flow took 53 minutes and its views and timing 5 more; the sign-off run 43 minutes.

Results
-------

::

   reports/5_2_grt.txt        setup_wns_ps 8.7    hold_wns_fast_ps 10.0   hold_wns_slow_ps 22.6
   reports/6_final_timing_func.rpt (flow)  setup_wns_ps 19.8   hold_wns_fast_ps 7.7   hold_wns_slow_ps 27.5

   SIGNOFF PASS lstm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 26 pin shapes on M6; VSS over its 26 pin shapes on M6
   figures: setup_slack_ns=0.019764 hold_slack_ns=0.004177 power_mw=6.5658 cell_area_um2=4336
            ir_drop_pct=0.466 placed_cells=33727 wire_length_um=1.2381e+05

   SCAN_SHIFT PASS lstm_tile in 304 s (2 chains of 1398 and 1397 flip-flops, 2860 shift cycles)

Every figure that ``--record`` wrote equals that of runs/tile_route_3.rst, so runs/signoff.csv did not change: the committed scripts rebuild the signed-off tile exactly at 14 threads.
