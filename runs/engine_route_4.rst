Top routed from committed files
===============================

The top of runs/engine_cts_7.rst (built from an empty build folder at commits a65bde3 to 90dd92a, on the tile of runs/tile_rebuild_1.rst) went through global route again at commit 500a6ec, then detailed routing, the final stage, the ECO round and a whole sign-off run, all at 11 threads.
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
