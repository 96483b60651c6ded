Tile clock tree without single-load buffers ahead of its root gate
=================================================================

The tile's clock-tree stage was run again on the tile's placement of runs/tile_route_2.rst (flow scripts of commit 090bd7f), with the clock-tree script and tile settings of this commit, at 4 threads from ``make -o build/lstm_tile/4_place.odb`` in a build folder of its own.
After the tree is built, the stage now takes out the clock buffers that each drive a single clock gate (two, ``clkbuf_0_clk`` and ``clkbuf_1_0__f_clk``, between the clock port and the root gate), sizes the gate fed straight from the port to ICGx3, and then, as before, takes delay buffers out of the ungated branch until its port registers are back in the window (six here).
The change follows the tile tree probe of runs/engine_trunk_1.rst, which found that the top cannot meet the 595 ps insertion limit through the hierarchy with the tile's tree as it was.

::

   single-load clock buffer clkbuf_1_0__f_clk taken out
   single-load clock buffer clkbuf_0_clk taken out
   root clock gate u_control/u_root_gate/u_icg sized to ICGx3_ASAP7_75t_R
   [INFO RSZ-0032] Inserted 1432 hold buffers.
   setup_wns_ps 9.0   setup_tns_ps 0.0   hold_wns_fast_ps 8.1   hold_tns_fast_ps 0.0      (reports/5_1_cts.txt)
   latency clk slow registers 2795 min_ps 285.2 mean_ps 302.8 max_ps 321.9 spread_ps 36.6

.. list-table::
   :header-rows: 1

   * - figure after the clock tree (SS unless noted)
     - tile of runs/tile_route_2.rst
     - this run
   * - register arrival, min / mean / max (ps)
     - 337.3 / 354.9 / 374.0
     - 285.2 / 302.8 / 321.9
   * - spread (ps)
     - 36.6
     - 36.6
   * - setup WNS (ps)
     - +9.0
     - +9.0
   * - hold WNS at FF (ps)
     - +8.1
     - +8.1
   * - hold buffers
     - 1,486
     - 1,432

The tile's registers come 52 ps earlier at the same spread and slack.
On the routed tile the latest register was 381.9 ps with the late derate; if routing keeps the 52 ps, about 330 ps, and with the legal trunk of runs/engine_cts_5.rst (about 290 ps with derate) the tile's registers would reach about 620 ps, still some 25 ps over the 595 ps limit.
The tree below the root gate, whose first levels drive only two or three loads each, is the next place to look.
Global routing with repair followed at 4 threads (flow scripts of this commit):

::

   setup_wns_ps 8.7   setup_tns_ps 0.0   hold_wns_fast_ps 10.0   hold_tns_fast_ps 0.0      (reports/5_2_grt.txt)
   latency clk slow registers 2795 min_ps 294.7 mean_ps 312.4 max_ps 334.2 spread_ps 39.5

Against the tile of runs/tile_route_2.rst at the same stage (349.0 / 366.8 / 397.5 ps, spread 48.5 ps, setup +9.3 ps, hold +10.0 ps at FF), the registers come 54 to 63 ps earlier with a smaller spread and the same slack.
Detailed routing of this tile was running when this record was written.
The tile has not yet been routed with this tree: its routed database, views and sign-off stay those of runs/tile_route_2.rst, and the tile's committed scripts now build a tile that differs from it in the clock tree.
