Top routed at 14 threads, and an ECO round without routing
==========================================================

The global-routed top of runs/engine_early_1.rst (attempt 5, commit da8faec) was detailed-routed at 14 threads (commit 58d34fe, ``ROUTE_THREADS``), in the build folder of that run, with the tile of runs/tile_rebuild_1.rst beneath it.
That tile's whole sign-off ran again in the same folder at ``-j 3`` beside the route: SIGNOFF PASS, 28 checks, 37 minutes; ``make scan-shift-tile`` passed in 251 s.

Detailed route
--------------

::

   wall time        4,408 s (73.5 min) at 14 threads; peak memory 23.9 GB
   violations       iteration 0: 15,956   1: 1,857   2: 1,169   3: 37   ...   7: 0
   wire, vias       682,999 um, 570,596 vias
   final (243 s)    setup 0.0 ps at SS; hold -1.0 ps at FF (TNS -2.2), -4.9 ps at SS
                    (the flow's own view, with sign-off's clock uncertainty)
   registers        latency max 522.9 ps at SS
   clock pin slew   worst 52.1 ps at TT, 55.1 ps at SS, at g_column[7].u_operand_feeder/cfg_slot_mask[1]
   data slew        one pin over its limit at SS: g_column[3].u_bank_feeder/_2648_/B, 351 ps against 320,
                    driven by _2647_ (AND2x2_R, 268 ps at its output)

The route of runs/engine_route_4.rst took 1 h 35 min at 11 threads.
The clock pins that read up to 109.7 ps at TT on that top are within 60 ps here; the split leaves of attempt 5 of runs/engine_early_1.rst are what changed.

The ECO round with buffers (commit e0a31dc)
-------------------------------------------

On this routed top the round of commit e0a31dc split one clock driver, added 14 slew buffers (margin 20 ps) and 20 hold buffers (23 endpoints): 36 cells, and 275 nets rerouted.
Its detailed route ran 3,552 s and stopped with DRT-1231 at the start of its second optimization iteration (1,267 violations down to 714), on a pin that the round had not touched: u_embed_ring/g_group[19].entry_q[0][82]/SE.
The previous ECO route (runs/engine_route_4.rst) also stopped, after two hours, on an untouched pin (u_embed_ring/g_group[19].entry_q[0][66]/SI).
On this top an ECO route costs about as much as the first iterations of a whole route (about an hour), and it may not end; that does not fit in ``make signoff``.

The ECO round without routing (commits b294e44 to b1d58ad)
---------------------------------------------------------

Sign-off times hold with 10 ps less uncertainty than the flow's pre-route view, so most of the round's hold buffers answered misses that sign-off does not have.
The round now repairs, in order, on the extracted parasitics:

1. clock pin slew (drivers resized, split or repeated; flow/scripts/lockup_clock.tcl);
2. data slew misses, by swapping the driver to its SL flavour;
3. hold under 2 ps at FF and SS, by swapping the launching register from L or SL to R where its setup slack pays 20 ps for it;
4. only then buffers, for what is left, to sign-off's own limits, and setup repair only on a negative WNS.

Cells are compared by footprint (the master's name without its flavour), so a flavour swap is no moved or new cell and reroutes nothing.
On this top the round was 1 slew swap and 18 hold swaps, no cell added or moved, no net to reroute.

In its first form the swaps ran after ``global_route -start_incremental``; the incremental global route then took up the wires of 85 nets on the swapped cells, and the final report, lacking their parasitics, read hold -14.3 ps at FF.
From commit b1d58ad the swaps come before the incremental global route, and every net left without wires after it is routed with the rest and counted in the round's log.
That form had not been run to a final report when this record was written; the clean ``make signoff`` (runs/signoff_1.rst) is its first run.
