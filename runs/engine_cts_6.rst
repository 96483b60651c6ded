Top tree on the tile of runs/tile_route_3.rst
=============================================

The top's clock-tree and global-route stages were run at 8 threads on the placement of runs/engine_place_5.rst (commit f667e6c, held by ``make -o build/lstm_engine/4_place.odb``), in a build folder of their own, with the routed tile of runs/tile_route_3.rst and its views in place of the signed-off tile.
Flow scripts and settings are those of the commit that adds this record: the register offset ``clock_tile_offset`` is 255 ps in place of 305 ps, since the new tile's registers are clocked 53 ps earlier (mean 275.3 ps against 328.2 ps at SS), and the scan lockup latches are hung on the tiles' trunk nets (flow/scripts/lockup_clock.tcl, reasons in runs/engine_route_2.rst).

A first pass at the old offset of 305 ps (same placement and tile) brought the top's registers to the same 552.7 / 584.5 / 655.6 ps as runs/engine_cts_5.rst, since the offset and not the tile sets them, and missed setup by 31.0 ps after the tree and 58.7 ps at global route; it was stopped there.

::

   trunk round 1: tile pins min 275.4 mean 275.8 max 276.2, registers min 498.5 mean 519.4 max 611.2, short 11.4 ps
   trunk round 2: tile pins min 275.7 mean 276.1 max 276.5, registers min 508.1 mean 529.0 max 624.6, short 2.0 ps
   scan_lockup_0 .. scan_lockup_15 clocked from clock_trunk_4/5/7/8_clk, the clocks of their tiles
   clock buffer clkbuf_leaf_42_clk_regs left without loads, taken out
   [INFO RSZ-0032] Inserted 9201 hold buffers.

   reports/5_1_cts.txt   setup_wns_ps 0.0   hold_wns_fast_ps 0.4
                         latency clk slow registers 14261 min_ps 283.9 mean_ps 528.9 max_ps 561.1
   reports/5_2_grt.txt   setup_wns_ps -121.5   setup_tns_ps -322.7   hold_wns_fast_ps 1.4   (0 overflow)
                         latency clk slow registers 14261 min_ps 318.9 mean_ps 551.2 max_ps 594.7

The latency lines count the sixteen lockup latches, which now sit on the trunk (the minimum); the flip-flops started at 508.1 ps in the last trunk round, before repair.
Against runs/engine_cts_5.rst at global route (570.5 / 612.4 / 683.0 ps), the latest register comes 88 ps earlier.
After the tree every endpoint met setup in the flow's own mode.
At global route the only setup misses are the flow-mode paths from the scan_in ports to each chain's first flip-flop (worst scan_in[10], -121.5 ps): the flow mode times them at 833 ps, while sign-off's func mode holds scan_en at 0 and its shift mode has a 10 ns period, and neither counted them on the top of runs/engine_route_2.rst.

Not done in this run: detailed routing (started at 6 threads after this record's figures), final, GDS, the tile's own sign-off run on the tile of runs/tile_route_3.rst, and the insertion and skew through the hierarchy, which need the routed top.
