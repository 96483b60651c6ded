Top from an empty build folder to global route with the class fixes
===================================================================

The top was built from the build folder that held only the tile of runs/tile_rebuild_1.rst, at 11 threads, beside the tile's sign-off run.
Synthesis, floorplan and grid ran at commit a65bde3; each attempt below names the commit whose scripts it ran.
Where a later commit changed only constraints or settings that the earlier stages do not read for their results (hold uncertainty, hold margins), those stages' databases were held with ``make -o``; every other stage ran from its inputs.

Stage times
-----------

::

   1_synth 177 s   2_floorplan 16 s   3_pdn 418 to 514 s   3_scan 15 s   4_global 933 s   4_place 473 s

The grid stage takes 7 to 8.5 minutes, most of it in the floorplan drop estimate with 1,029 feed points a net.

Grid and bumps (commit a65bde3)
-------------------------------

::

   reports/3_ir.txt   VDD worst_drop_mv 10.43 drop_pct 1.49 feed_points 1029
                      VSS worst_drop_mv 10.23 drop_pct 1.46 feed_points 1029

The floorplan estimate has the macros at their budget figures and no placed cells, so its worst point is in a tile (u_tile_5, 0.69 V); it read 1.54% and 1.48% on the old grid with one 16 um source a bump.
It cannot see the weight-read registers, where sign-off found the routed top's worst drop, and it is no judge of the new grid there: that needs the routed top's sign-off run.

Attempt 1: global placement stopped (commit a65bde3)
----------------------------------------------------

::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0035] Found 1 fanout violations.
   [INFO RSZ-0038] Inserted 2285 buffers in 523 nets.
   [CRITICAL RSZ-2008] buffering pin wire2279/Y: wire step options empty

The stop came in the rebuffering pass of the first timing-driven iteration.
With the pass's repairs not kept (``-keep_resize_below_overflow 0``, commit 9962125) it stopped at the same pin, in the same pass.
Without the flow mode's fanout limit during global placement (commit 5d48b5d) the stage passed in 933 s; the detailed placement stage then repaired 618 fanout violations with 1,659 buffers in 797 nets, and placement ended with setup met (WNS +20.5 ps in the repair's own report).

Attempt 2: tree stage with 20 ps of hold margin (commit 5d48b5d)
----------------------------------------------------------------

::

   trunk round 2: tile pins min 275.7 mean 276.1 max 276.5, registers min 508.9 mean 528.5 max 593.2, short 2.6 ps
   u_bank_0/u_ram: clocked beside clknet_leaf_5_clk_regs
   clock buffer u_bank_0/delaybuf_67_clk left without loads, taken out   (and the rest of each SRAM's old branch)
   clock slew round 0: 17 drivers of pins over 55.0 ps at SS, 15 resized
   clock slew round 2: 10 drivers of pins over 55.0 ps at SS, 1 resized
   [INFO RSZ-0046] Found 15890 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 19260 hold buffers.

   reports/5_1_cts.txt   setup_wns_ps -172.6   setup_tns_ps -14612.5   hold_wns_fast_ps -65.6   hold_wns_slow_ps -53.0
                         latency clk slow registers 14261 min_ps 286.3 mean_ps 528.1 max_ps 566.8
                         cells 69814   utilization_pct 56.46

What it showed:

- The SRAMs' old branches are now taken out, so no clock buffer is left without a load.
- 20 ps of hold margin on every check made 15,890 endpoints to repair, nearly every one a scan flip-flop's SI fed from the previous QN; the 19,260 buffers then cost setup -172.6 ps. The margin is now 5 ps, and the checks that lost hold after routing on the top of runs/engine_route_3.rst (the SRAMs' inputs and the embedding input's registers) get 20 ps more hold uncertainty at their clock pins in the flow mode.
- The worst hold path, -94.3 ps at FF into u_reset_pipe/pin_q, was clocked through four long-wire buffers (wire9924 to wire9927) on the net from the clock root and one (max_length9932) on a leaf, with 149.9 ps of slew at the register's clock pin. They came from repair_design after the tree, which in this OpenROAD repairs clock nets too. Electrical repair at the top now holds the clock nets untouched (repair_data_nets in flow/scripts/lockup_clock.tcl, commit 238525d).

The global-route stage of this attempt was stopped at its start.

Attempt 3: 5 ps of hold margin, 20 ps more at the ten SRAMs and the embedding input (commit 238525d)
----------------------------------------------------------------------------------------------------

::

   repair_design: 1682 clock nets held
   [INFO RSZ-0046] Found 6013 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13248 hold buffers.
   reports/5_1_cts.txt        setup_wns_ps 0.0   hold_wns_fast_ps 0.3   hold_wns_slow_ps 6.3
                              latency clk slow registers 14261 min_ps 286.3 mean_ps 528.0 max_ps 566.8
                              cells 63802   utilization_pct 56.17
   reports/5_2_grt_initial.txt  setup_wns_ps -35.9   hold_wns_fast_ps -48.7   hold_tns_fast_ps -6297.3
                              latency clk slow registers 14261 min_ps 323.1 mean_ps 548.1 max_ps 601.7
   global route               0 overflow on every layer (M2 15.7%, M3 18.9%, M7 0.5% used)
   [ERROR DPL-0036] Detailed placement failed.   (14 cells of u_weight_feeder, hold buffers among them)

What it showed:

- Holding the clock nets took the long-wire buffer off the leaf: the reset pipe's register now met hold after repair. The four long-wire buffers on the root net stayed, since they already stood in the placed database, where the clock is ideal.
- Most of the 13,248 buffers went to the SRAMs' inputs (20 ps on top of the SRAM's own hold time). Those of the weight buffers' write data and of the wgt_tdata ports landed in and around the weight-read fence, which global route's legalization could then not place.
- From the tree stage to global route the registers' clock came 20 to 35 ps later on routed estimates, and hold at FF fell from +0.3 to -48.7 ps, worst from wgt_tdata into the weight feeder's input registers: the input ports' hold moves with the estimated tree.
- The extra uncertainty is now 15 ps and only at the state banks and the embedding input, the two places where the routed top lost hold (attempt 4).

Attempt 4: 15 ps more only at the state banks and the embedding input (commit 5feba30)
--------------------------------------------------------------------------------------

::

   [INFO RSZ-0046] Found 5886 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11790 hold buffers.
   reports/5_1_cts.txt          setup_wns_ps 0.0   hold_wns_fast_ps -0.8   hold_wns_slow_ps 6.3
                                latency clk slow registers 14261 min_ps 286.3 mean_ps 528.0 max_ps 566.8
                                cells 62344   cell_area_um2 9120.8
   reports/5_2_grt_initial.txt  setup_wns_ps -34.8   hold_wns_fast_ps -18.6   hold_wns_slow_ps -3.9
                                latency clk slow registers 14261 min_ps 323.1 mean_ps 546.9 max_ps 601.7
   repair at global route       setup WNS 0.000; hold: 1536 endpoints, 1497 buffers, +5.004 ps at FF
   fence weight_read: 198 cells joined
   [ERROR DPL-0036] Detailed placement failed.   (10 hold buffers, hold22111 to hold22533)

Where the tree stage's 11,790 hold buffers end: 3,672 at scan flip-flops' SI, 575 at their D, 16 at the banks' write data, and the rest inside logic cones, most of them behind the input ports.
The repair at global route met setup and hold with 1,497 buffers, but the cells that the repair had put inside the weight-read fence all joined it, and the last legalization found no site for ten of them.
Fences now take in only what they have room for (flow/scripts/fences.tcl).

Time budget of ``make signoff``
-------------------------------

The parts measured in this run and the last ones that were measured for the later stages:

.. list-table::
   :header-rows: 1

   * - part
     - wall time
     - from
   * - tile flow to GDS, views and timing (14 threads)
     - 58 min
     - runs/tile_rebuild_1.rst
   * - top: synthesis, floorplan, grid, scan swap, global and detailed placement (11 threads)
     - 34 to 36 min
     - this run
   * - top: tree stage
     - 14 min
     - this run
   * - top: global route with repair
     - 28 to 30 min up to its last legalization
     - this run
   * - top: detailed route
     - 1 h 46 min at 10 threads, 2 h 19 min at 8
     - runs/engine_route_2.rst, runs/engine_route_3.rst
   * - top: final, GDS and timing
     - about 15 min
     - estimate
   * - top: ECO round with its detailed route
     - about as long as a detailed route, when the round changes anything
     - runs/engine_route_3.rst (not finished)
   * - top: whole sign-off run
     - 2 h 14 min at -j 6
     - runs/engine_route_2.rst

The tile's sign-off (43 min) and scan shift run beside the top's flow, and the measurements beside the top's sign-off.
In sequence the rest adds up to about 8 h 30 min with an ECO round that needs routing and 6 h 45 min without one, against the 6 hours allowed.
The detailed routes and the top's sign-off are two thirds of it.

Attempt 5: fences that take in only what fits (commit 90dd92a)
--------------------------------------------------------------

The tree stage's database of attempt 4 was held with ``make -o`` (its fences had taken nothing in), and global route ran again:

::

   repair at global route       setup WNS 0.000; hold: 1536 endpoints, 1497 buffers, +5.004 ps at FF
   fence weight_read: 198 cells joined, 0 left free for the legalizer to move out
   [ERROR DPL-0036] Detailed placement failed.   (the same 10 hold buffers, hold22111 to hold22533)

The fence had room for all 198 cells by area, and the same ten hold buffers failed, so the fence is not the cause.
The worst hold endpoints before this repair were the tiles' input pins (u_tile_0/feed_cprev_valid, -8.5 ps), and the ten buffers are likely among those inserted at the tiles' pins, over the hard tiles, where no free site lies within the legalizer's reach of 500 sites across and 100 rows up or down; that was not checked before the session's end.
Timing at global route is met (setup 0.0 ps, hold +5.0 ps at FF after repair), and this stage failure is what stops the top from reaching detailed routing.
