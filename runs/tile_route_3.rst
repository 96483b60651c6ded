Tile routed with the tree of runs/tile_cts_3.rst
================================================

The tile of runs/tile_cts_3.rst (placement of runs/tile_route_2.rst, clock-tree and global-route stages of commit 3bf00ee) was routed, finished and streamed at 4 threads in a build folder of its own, with the flow scripts of commit e33c588: ``make THREADS=4 -o build/lstm_tile/4_place.odb -o build/lstm_tile/5_1_cts.odb -o build/lstm_tile/5_2_grt.odb build/lstm_tile/5_3_route.odb``, then ``tile-gds tile-views tile-timing`` with the earlier stages held by ``-o``.
Its timing views were written one corner a session (5_views_FF, 5_views_TT, 5_views_SS).

::

   reports/5_3_route.txt          drc_markers 0   unrouted_nets 0   (detailed route 5,008 s at 4 threads)
   reports/6_final_func.txt       setup_wns_ps 19.8   hold_wns_fast_ps 7.7   hold_wns_slow_ps 27.5
                                  latency clk slow registers 2795 min_ps 256.7 mean_ps 275.3 max_ps 293.0 spread_ps 36.3
                                  latency clk fast registers 2795 min_ps 146.6 mean_ps 160.2 max_ps 173.1 spread_ps 26.5
                                  cells 33727   cell_area_um2 4336.0
   reports/6_final_shift.txt      setup_wns_ps 6758.9   hold_wns_fast_ps 25.2

.. list-table::
   :header-rows: 1

   * - routed tile, flow's extraction (SS unless noted)
     - runs/tile_route_2.rst
     - this run
   * - register arrival, min / mean / max (ps)
     - 309.7 / 328.2 / 354.0
     - 256.7 / 275.3 / 293.0
   * - spread (ps)
     - 44.3
     - 36.3
   * - setup WNS, func (ps)
     - +21.4
     - +19.8
   * - hold WNS at FF, func (ps)
     - +8.1
     - +7.7
   * - cells, cell area (um2)
     - 33,832, 4,344.6
     - 33,727, 4,336.0

The registers come 53 to 61 ps earlier after routing, with 8 ps less spread and about the same slack.
The tree on the latest path now reads: port 40.3 ps, root gate ICGx3 51.8 ps, three BUFx12 levels of about 29 ps, one delay buffer 24.9 ps, a leaf clock gate 28.0 ps and two more BUFx12 levels to the register at 291.2 ps (reports/6_final_timing_func.rpt).

What this run did not do: the tile's whole sign-off run on this database had not been made when this record was written, so the signed-off tile stays that of runs/tile_route_2.rst, and the top routed in runs/engine_route_2.rst reads the views of that tile.
The top's tree with these views and a register offset to match is runs/engine_cts_6.rst.
