Top routed from committed files
===============================

The top of runs/engine_cts_7.rst (built from an empty build folder at commits a65bde3 to 90dd92a, on the tile of runs/tile_rebuild_1.rst) went through global route again at commit 500a6ec, then detailed routing and the final stage at 11 threads, a whole sign-off run, and the ECO round, whose routing did not finish in the session.
Its databases from synthesis to the tree stage were held with ``make -o`` where later commits changed only settings that those stages do not read for their results (hold uncertainty and margins, the tile views' folder); every stage from global route on ran from committed scripts.

Global route (commit 500a6ec)
-----------------------------

The last legalization of the stage now moves cells as far as the level's placement limit allows ({1000 500} um, as the tree and ECO stages do), and the ten hold buffers that found no site in runs/engine_cts_7.rst were placed: they had been put at the SRAMs' pins, in the pin channels, which have no rows.

::

   before repair     setup -34.8 ps (TNS -762.4), hold -18.6 ps at FF (TNS -1526.7)
   after repair      setup 0.0 ps, hold +0.3 ps at FF, +7.6 ps at SS; 1,497 hold buffers; no overflow
                     no pin over the slew, capacitance or fanout limits; 63,900 cells, 9,242.4 um2
   register latency  mean 548.9, max 603.6 ps at SS on routed estimates
   stage time        1,681 s

The repair reached +5.0 ps at FF; the electrical repair and legalization after it took hold to +0.3 ps.

Detailed route and final (commit 500a6ec)
-----------------------------------------

::

   detailed route    0 violations after 5 optimization iterations; 685,775 um of wire, 583,284 vias
                     elapsed time 01:29:45 at 11 threads (stage 5,691 s), peak 23.9 GB
   final, func       setup 0.0 ps; hold -10.3 ps at FF (TNS -30.6), +3.5 ps at SS
   final, both modes hold -12.0 ps at FF (TNS -529.3); no pin over the electrical limits
   register latency  mean 490.2, max 529.7 ps at SS (extracted), 74 ps below the global-route estimate
   stage times       6_final 256 s, 6_gds 53 s, timing 162 s (func) and 148 s (shift)

The hold misses at FF are at input ports into late registers (scan_in[3] into g_column[1].u_bank_feeder/cprev[44], -10.3 ps in func).

Whole sign-off run before the ECO (commit 500a6ec)
--------------------------------------------------

``signoff run signoff/lstm_engine.toml -j 11`` was run whole on the final database, copied with the tile of runs/tile_rebuild_1.rst and its sign-off folder into a build folder of its own (a checkout of commit 500a6ec), beside the ECO round.
It was not recorded: its figures are the run's, and runs/signoff.csv keeps those of runs/engine_route_2.rst.

::

   SIGNOFF FAIL lstm_engine (not signed off): 25 passed; failed: ir, electrical, record; open: slack, clocks
   FAIL  electrical   nothing fails under the pending row lstm_engine:electrical: remove the row
   FAIL  ir           nothing fails under the pending row lstm_engine:ir: remove the row
                      drop/VDD 0.89443 % (at most 2.4), 6.26 mV at u_weight_feeder/delaybuf_77_clk (243.648, 42.93)
                      drop/VSS 0.952 % (at most 2.4), 6.66 mV at u_weight_feeder/delaybuf_79_clk (243.648, 43.2)
   OPEN  slack        hold/func/FF and hold/shift/FF: -0.002528 ns, u_output_reader/stage_data_q[28] to fifo_q[2][28] at SI;
                      11 of 31471 endpoints miss, by 0.008003 ns in all; setup 0.0 ps at SS
   OPEN  clocks       slew/func/TT and slew/shift/TT: 109.7 ps (at most 60), g_column[6].u_operand_feeder/cfg_acc_shift[0]/CLK;
                      10 of 14261 pins over; port skew 37.9 ps at SS (at most 41.65)
   FAIL  record       cell_area_um2 9242.4 (recorded 8969), power_mw 177.34 (124.96), wire_length_um 6.8578e+05 (6.7201e+05)
   PASS  drc (0 violations, 310 of 1550 windows), lvs, routing (0 router violations), power, placement, levels, ...
   wall time          8,039 s (2 h 14 min) at -j 11, beside an 8-thread ECO route; the routing check ended last (8,005 s)

What it decided:

- Electrical (class 3) is closed on a routed top: the slew and capacitance margin, the fanout limit and the port buffers leave no pin over a limit at any corner, where runs/engine_route_2.rst had 86 pins and 65 unbuffered ports. The pending row is removed.
- Static drop (class 4) is closed: 0.95% on VSS and 0.89% on VDD against 2.4%, where runs/engine_route_2.rst read 2.68%; the worst point is still in the weight-read fence. The doubled M5 and M8 straps and the feed points along each bump's strap did it. The floorplan estimate of the same grid read 1.49% (reports/3_ir.txt, no placed cells); against the routed figure that is a factor of 0.64, where on the old grid the factor was 2.68 / 1.54 = 1.74, so the estimate is no bound either way and only the routed sign-off judges the grid. The pending row is removed.
- Hold before the ECO misses by 2.5 ps on 11 endpoints, all at the output reader's FIFO scan inputs; setup is met with 0.0 ps at SS.
- Ten leaves of the register tree leave clock pins at up to 109.7 ps at TT. Each was at its largest size when the tree stage's slew repair ended (ten drivers left in its last round), so resizing could not reach them. The repair now splits the sinks of such a driver (flow/scripts/lockup_clock.tcl).
- The record check compares the run's figures with runs/signoff.csv, which holds the figures of the top of runs/engine_route_2.rst; the clean ``make signoff`` run writes new ones with ``--record``. Power rose from 124.96 to 177.34 mW, 159.3 mW of it in the macros (the tiles and the SRAMs); the cause of the rise was not traced.
- The whole run takes as long at -j 11 as at -j 6 (2 h 14 min both), because its routing check runs last and longest.

Clock tree through the hierarchy (``make measure-clock-tree``, before the ECO)
------------------------------------------------------------------------------

::

   group        sinks    min ps    max ps   skew ps
   lstm_engine   14271     244.3     568.3     324.0
   u_tile_0      2795     510.4     549.3      38.9
   ...
   u_tile_7      2795     495.0     533.9      38.9
   scan lockup latches: 16, clocked 244.3 to 269.0 ps, left out of the skew
   PASS insertion_delay: 568.3 ps at u_weight_feeder/g_read_field[4].field_q[14]/CLK (early 491.1 ps, mean 529.7 ps), limit 595.0
   PASS clock_skew: 85.1 ps from 483.2 at u_sequencer/element_enable_s4[6]/CLK to 568.3, limit 100.0
   PASS parasitics: 0 drivers without parasitics
   PASS clock_tree: insertion 568.3 ps, skew 85.1 ps at SS

Class 1 is met on a top built from committed files: 568.3 ps against 595, 26.7 ps to spare, with skew 85.1 ps; the flow's own figure for the top's registers (without the derate) fell from 603.6 ps at global route to 529.7 ps on the extracted wires, so a tree that reads up to about 600 ps at global route is within the limit once routed. The ECO adds no clock buffer, so these figures hold after it.

Flat timing through both levels (``make measure-flat-timing``, before the ECO)
------------------------------------------------------------------------------

::

   PASS setup_SS: WNS 0.0 ps, TNS 0.0 ps, 0 violating endpoints
   FAIL hold_FF: WNS -2.5 ps, TNS -8.0 ps, 11 violating endpoints
   PASS constrained_SS, constrained_FF: 0 unconstrained endpoints
   PASS parasitics_SS, parasitics_FF: 0 drivers without parasitics
   FAIL flat_timing: flat setup at SS, WNS 0.0 ps; flat hold at FF, WNS -2.5 ps

Flat timing and sign-off now agree (-2.5 ps, 11 endpoints, 8.0 ps in all). The setup miss of runs/engine_route_2.rst (-22.1 ps into the tiles' first scan flip-flops) is gone with the lockup latches on the trunk.

The ECO round (commit 500a6ec)
------------------------------

The round ran by hand with the recipe of ``make engine-eco`` (the build's ``make -o`` list cannot pass to the recipe's inner make), at 4 and then 8 threads:

::

   input (flow's final)  setup 0.0 ps; hold -12.0 ps at FF
   repair                21 slew misses (19 buffers, 3 resized); setup within its 10 ps margin at 11 endpoints (lockup
                         latches, slack 0.0); hold: 890 endpoints under the 5 ps margin, 1,057 hold buffers, +5.005 ps at FF
   eco: 1081 cells new, resized or moved, 4139 with their neighbours
   eco: 1076 cells added, 8423 nets rerouted
   5_4_eco 366 s

The first routing attempt (4 threads) was killed by the kernel for memory after 31 minutes, when a second top's detailed route (runs/engine_early_1.rst) and the sign-off run stood beside it; that second route was stopped, and the round ran again at 8 threads.
Its detailed route took up 8,423 nets, and its first iteration alone took 55 minutes with 11,652 violations left: taking up the nets of every changed cell's row neighbours, which kept the pins beside new hold buffers accessible, makes the round's route about as long as the first one.
It did not stop on a pin without access (DRT-1231), the point where every earlier ECO route on this design had ended; after 1 h 20 min its first optimization iteration was at 60% with 6,187 violations, and the round had no routed result when this record was written.

Time budget of ``make signoff``
-------------------------------

Measured parts, the top's placement now beside the tile's routing (runs/engine_early_1.rst for the top's stages up to global route):

.. list-table::
   :header-rows: 1

   * - part
     - wall time
     - from
   * - tile to its tree stage and its tree-stage views (14 threads)
     - about 21 min
     - runs/tile_rebuild_1.rst stage times
   * - tile's routing, final, GDS, views and timing, beside the top's synthesis to placement (26 min alone)
     - about 41 to 45 min
     - runs/tile_rebuild_1.rst, runs/engine_early_1.rst
   * - top: tree stage and global route
     - 35 to 44 min
     - runs/engine_early_1.rst
   * - top: detailed route (11 threads)
     - 1 h 35 min
     - this run
   * - top: final, GDS and timing
     - 10 min
     - this run
   * - top: ECO round without routing, then final, GDS and timing again
     - about 16 min
     - this run
   * - top: ECO route
     - over 1 h 40 min at 8 threads and not finished (8,423 nets taken up)
     - this run
   * - top: whole sign-off run (-j 11)
     - 2 h 14 min
     - this run

Without an ECO route this adds up to about 6 hours; an ECO round that changes a thousand cells and takes up their neighbours' nets adds one and a half hours or more.
The round of this run repaired hold to its 5 ps margin at 890 endpoints, where sign-off had 11 misses of at most 2.5 ps, and the neighbours' nets (taken up so that the pins beside new buffers keep their access) made its route a second full route.
So ``make signoff`` fits its 6 hours only if the routed top needs a small ECO or none: hold repaired with more margin before routing, or an ECO margin and rip-up sized to the misses that sign-off sees.
Neither was tried in this session.
