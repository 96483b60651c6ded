First clean ``make signoff`` (stopped in the top's ECO round)
============================================================

``make signoff`` ran on a clean checkout of commit b1d58ad with an empty build folder, on this 15-core machine, from 16:42 UTC.
Both levels were built to the top's routed database, and the tile went through its whole sign-off and scan shift.
The top's ECO round stopped, so the top got no GDS and no sign-off run, and the run was stopped by hand once its top sign-off had begun on the unfinished database.

Part times (build/signoff_times.txt)
------------------------------------

::

   tile_tree         406 s  exit 0   (synthesis to the tile's tree stage and its tree-stage views, 14 threads)
   engine_place      983 s  exit 0   (top synthesis to placement on the tree-stage views, 11 threads)
   tile_flow         994 s  exit 0   (beside engine_place: tile route, final, GDS, views, timing, 14 threads)
   tile_signoff      931 s  exit 0   (beside engine_flow, -j 3)
   scan_shift_tile   151 s  exit 0
   engine_flow      3159 s  exit 2   (tree stage, global route, detailed route at 14 threads, final, ECO round)

   top stages        5_1_cts 187 s   5_2_grt 768 s   5_3_route 2,002 s   6_final 109 s
   tile stages       5_1_cts 118 s   5_2_grt 120 s   5_3_route 735 s   6_final 35 s

The top's detailed route took 33 minutes here, against 73.5 minutes for the same flow in runs/engine_route_5.rst on the machine of that session.

The tile
--------

::

   SIGNOFF PASS lstm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.019764 hold_slack_ns=0.004177 cell_area_um2=4336 power_mw=6.5658 synth_cells=31768

Every recorded figure equals that of runs/tile_rebuild_1.rst (``runs/signoff.csv`` was written again unchanged).
The scan shift through both tile chains passed.

The top to its final stage
--------------------------

::

   global route      setup 0.0 ps; hold +3.3 ps at FF, +6.6 ps at SS; 62,582 cells, 9,144.5 um2, utilization 56.11%
                     registers mean 545.8, max 602.3 ps at SS on routed estimates
   detailed route    iterations 0 to 6: 15,518, 1,653, 1,046, 53, 6, 3, 3, then 0 violations
                     683,115 um of wire, 570,182 vias; peak 24.0 GB; 0 router markers, 0 unrouted nets

On the extracted final database, timed with sign-off's uncertainty (the flow's own session for the ECO round), 15 endpoints missed hold at FF by up to 4.9 ps (g_column[1].u_bank_feeder/held_q[0][17] at SI; the weight buffers' write data by up to 4.2 ps).

The ECO round (commit b1d58ad)
------------------------------

::

   eco: 0 drivers of nets over their slew limit, 0 swapped to SL
   eco: 46 launching registers swapped to R for hold, 0 kept for their setup slack
   clock slew round 0: 0 drivers of pins over 58.0 ps at SS, 0 resized, 0 split, 0 repeated
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
     0 | ... | -1.746 | g_column[0].u_operand_feeder/cfg_slot_mask[0]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7691/Y' and net 'net7690' ...
   Error: eco.tcl, 161 RSZ-0074

The one miss that the register swaps left runs from the port scan_in[0] through two LVT port buffers (wire9812, wire9811) into the SI pin, so no register could be swapped for it.
The hold buffer that the repair put in then sent the round into its second electrical repair, which stopped on the incomplete global route of net7690, as in runs/engine_route_5.rst.

Commit 9f75f2e swaps the data-path cells of such a path (from a port, a tile pin or an R register) to R as well, in up to three rounds, and reports a stop of the electrical repair after hold buffers instead of failing on it.
Run by hand on this build's routed top, that round gave:

::

   eco: 46 launching registers and 3 cells on paths from ports, tile pins and R registers swapped to R for hold, 0 kept for their setup slack
   eco: 1 launching registers and 0 cells on paths from ports, tile pins and R registers swapped to R for hold, 0 kept for their setup slack
   [INFO RSZ-0033] No hold violations found.
   eco: setup WNS 0.0 ps before the setup repair
   eco: 0 cells new, resized or moved, 0 with their neighbours
   eco: 0 more nets without wires after the global route, routed with the rest
   eco: no cell added or moved, the routed wires stand (flavour swaps need none)

   final (FLOW_FINAL_INPUT=5_4_eco, 129 s)
   setup 0.0 ps; hold +2.1 ps at FF, +8.6 ps at SS; registers max 523.1 ps at SS; 62,582 cells, 9,144.5 um2

The second clean run (runs/signoff_2.rst) starts from commit 9f75f2e.
