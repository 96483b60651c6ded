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

Whole sign-off run
------------------

``signoff run signoff/lstm_tile.toml --record -j 4`` was run on this database from a checkout of commit 7602c0f, which carries the split drop budget (0.6% inside the tile), with this tile's build folder and the tile's synthesized netlist of the frozen RTL (about 45 minutes, build/signoff/lstm_tile_3):

::

   SIGNOFF PASS lstm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   slack    setup/func/SS 0.019764 ns (u_cells/g_slot[0].u_pipe/multiplier_q[5] to partial_low_q[21])
            hold/func/FF  0.004177 ns
   ir       drop/VDD 0.46614 % (at most 0.6), drop/VSS 0.45757 % (at most 0.6)
   clocks   slew/func/TT 25.486 ps (at most 60); port skew 6.4 ps at SS
   power    6.566 mW on the workload run at TT (100% of 118,718 pins annotated)

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - runs/tile_route_2.rst
     - this run
   * - setup slack, func, SS (ps)
     - +21.4
     - +19.8
   * - hold slack (ps)
     - +8.1
     - +4.2
   * - static drop, VDD / VSS (limit)
     - 0.47% (1%)
     - 0.466% / 0.458% (0.6%)
   * - power at TT, workload (mW)
     - 6.63
     - 6.57

This tile replaces that of runs/tile_route_2.rst as the signed-off tile.
Its hold slack is 4 ps less than the old tile's, and flat timing through both levels can read hold inside a block a few picoseconds worse than the block alone, so the top's flat run must show that this margin holds.
