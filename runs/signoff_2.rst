Second clean ``make signoff`` (stopped in the top's ECO route)
=============================================================

``make signoff`` ran again on a clean checkout with an empty build folder from 18:16 UTC, starting at commit 9f75f2e.
Before the top's sign-off could begin, the checkout was moved to commit 47f08cf, which changes only signoff/pending and records, so that sign-off would not fail on pending rows with nothing left under them (the hold and clock slew rows, found empty by a sign-off run of slack, clocks and electrical on the ECO-repaired top of runs/signoff_1.rst).
The run never reached that point: the top's ECO round needed routing, and its detailed route stopped twice on DRT-1231, so the run was stopped by hand in its third routing attempt.

Part times (build/signoff_times.txt)
------------------------------------

::

   tile_tree         446 s  exit 0
   tile_flow        1411 s  exit 0   (beside engine_place, and beside a sign-off run on the first clean build)
   engine_place     1414 s  exit 0
   tile_signoff      993 s  exit 0   SIGNOFF PASS lstm_tile: 27 passed, figures as runs/signoff_1.rst
   scan_shift_tile   132 s  exit 0
   engine_flow       stopped by hand after 5_4_eco_route_2

   top stages        3_pdn 443 s   4_global 680 s   5_1_cts 202 s   5_2_grt 705 s   5_3_route 2,154 s
                     6_final 102 s   5_4_eco 102 s   5_4_eco_route_1 1,456 s   5_4_eco_route_2 1,512 s

The top's placement stages ran slower than in runs/signoff_1.rst (3_pdn 443 s against 190 s, 4_global 680 s against 528 s) because a two-job sign-off run on the first build shared the machine with them.

The top
-------

The two clean builds are not identical: this top has 62,587 cells at global route against 62,582, and hold at SS of +6.8 ps against +6.6 ps there.
The stages run at pinned thread counts, so the difference comes from a stage that is not repeatable at a fixed count; it has not been traced.

::

   global route      setup 0.0 ps; hold +3.3 ps at FF, +6.8 ps at SS; 62,587 cells, 9,145.3 um2
   detailed route    0 violations after the last iteration; 683,147 um of wire, 570,229 vias
   final             setup 0.0 ps; hold -4.0 ps at FF, -4.1 ps at SS (TNS -14.5 ps at FF), with sign-off's uncertainty
                     registers mean 488.1, max 523.9 ps at SS

The ECO round (commit 9f75f2e)
------------------------------

::

   eco: 0 drivers of nets over their slew limit, 0 swapped to SL
   eco: 31 launching registers and 3 cells on paths from ports, tile pins and R registers swapped to R for hold, 0 kept for their setup slack
   eco: 3 launching registers and 0 cells on paths from ports, tile pins and R registers swapped to R for hold, 0 kept for their setup slack
   clock slew round 0: 1 drivers of pins over 58.0 ps at SS, 0 resized, 1 split, 0 repeated
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
     0 | ... | -9.477 | -17.554 | g_column[0].u_bank_feeder/held_q[1][30]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 4 cells new, resized or moved, 16 with their neighbours
   eco: 3 cells added, 35 nets rerouted

Unlike the first build, this top needed a clock buffer (one leaf split for clock pin slew) and two hold buffers, so the round went to detailed routing.

ECO routing
-----------

::

   attempt 1   1,456 s   iteration 0: 782 violations, iteration 1: 714, then
               [ERROR DRT-1231] Pin u_embed_ring/g_group\[3\].entry_q\[1\]\[44\]$_DFF_P_/SI does not have access point
               [ERROR DRT-1231] Pin g_column\[1\].u_operand_feeder/feed_weight\[7\]$_DFF_P_/SE does not have access point
   attempt 2   1,512 s   the wires of 231 more nets (every cell within 2 um of those pins) taken up;
               iteration 0: 1,057 violations, iteration 1: 718, then
               [ERROR DRT-1231] Pin u_embed_ring/g_group\[19\].entry_q\[0\]\[82\]$_DFF_P_/SE does not have access point

Every cell within 2 um of the named pins was unchanged by the round.
The pin of attempt 2 is the one on which the ECO route of runs/engine_route_5.rst stopped, on another build of the top.
Every ECO route of this top, in five runs, has stopped so on an untouched SE or SI pin of a scan flip-flop at the start of the router's third iteration, while every whole route of it has ended clean.
The cause inside the router has not been found.

ECO route from the guides (commit c6371a0), by hand on this build
-----------------------------------------------------------------

Commit c6371a0 takes up the wires of every net and routes the whole top again from its guides after a round that changed cells, then runs a second round of flavour swaps alone (``make engine-eco-swaps``) for what the new wires moved.
Its stages were run by hand on this build's round-1 database, in order: the route (from an interim copy of flow/scripts/eco_route.tcl that differed from the committed one only in how it logged a DRT-1231 stop), the final stage, ``make engine-eco-swaps``, and ``make -o build/lstm_engine/6_final.odb engine-gds engine-timing``.

::

   eco: wires of 65229 nets taken up, every net routed from its guides
   route             2,128 s at 14 threads; iterations 15,700, 1,653, 1,044, 60, 20, 20, then 0 violations
                     683,114 um of wire, 570,189 vias
   final             setup 0.0 ps; hold -0.2 ps at FF (TNS -0.2 ps), +7.7 ps at SS
   eco: 15 launching registers and 0 cells on paths from ports, tile pins and R registers swapped to R for hold, 0 kept for their setup slack
   eco: hold WNS after the swaps 2.0 ps
   final             setup 0.0 ps; hold +2.0 ps at FF, +7.7 ps at SS; 62,590 cells, 9,145.7 um2
                     registers mean 488.0, max 522.9 ps at SS
   stage times       6_final 121 s   5_4_eco_swaps 80 s   6_final 117 s   6_gds 32 s

The route from the guides took 35.5 minutes, about as long as the first route and less than one failed incremental attempt with its rerun.

Measurements on that top (``make signoff-engine-side``, beside its sign-off run)
-------------------------------------------------------------------------------

::

   PASS flat_timing: flat setup at SS, WNS 0.0 ps; flat hold at FF, WNS 2.0 ps
   PASS insertion_delay: 560.8 ps at u_embed_ring/g_group[21].entry_q[0][0]$_DFF_P_/CLK (early 483.5 ps, mean 522.2 ps), limit 595.0
   PASS clock_skew: 97.2 ps from 463.5 at u_sequencer/zero_s3[5]$_DFF_P_/CLK to 560.8 at u_embed_ring/g_group[21].entry_q[0][0]$_DFF_P_/CLK, limit 100.0
   scan lockup latches: 16, clocked 241.7 to 255.7 ps, left out of the skew

The flat timing row of signoff/pending is removed with these figures; the list is now empty.
``make handoff`` wrote both levels' views from this build (24 files, manifest at commit c6371a0).

::

   PASS power_ratio: full load 110.2694 mW; idle at 7.1% of full load; partial at 37.4% of full load
   PASS gating_coverage: 97.4% of the engine's flip-flops are clock gated
   PASS vt_share: SLVT 3.6% of the engine's cells
   SCAN_SHIFT PASS lstm_engine in 679 s (16 chains, 4642 shift cycles)
   part times    gate_activity 1,513 s   measure 1,231 s   scan_shift_engine 691 s   reset_x 3 s (all exit 0)

Sign-off of that top
--------------------

``signoff run signoff/lstm_engine.toml --record -j 13`` on the build above, from commit c6371a0, beside the measurements, 21:28 to 22:31 UTC:

::

   PASS  slack        36 of 36 items passed, 2084 s
   PASS  clocks, electrical, drc, lvs, ir, routing, power, levels, goals and 19 more
   figures: ... cell_area_um2=9145.7 wire_length_um=6.8311e+05 power_mw=177.19 period_ns=0.833 setup_slack_ns=0 hold_slack_ns=0.002026 timed_endpoints=63110
   SIGNOFF PASS lstm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Further lines from the same run's reports, which the documents quote:

::

   ir      drop/VDD 0.74629 % (at most 2.4), 5.22 mV at u_wbuf_1/u_ram (279.605, 46.224)
           drop/VSS 0.73943 % (at most 2.4), 5.18 mV at u_bank_1/hold12540 (110.889, 78.84)
   tile    drop/VDD 0.46614 % (at most 0.6), drop/VSS 0.45757 % (at most 0.6)
   clocks  port_skew/func/SS/clk 0.039857 ns (at most 0.04165), mean 0.488; 0 of 766 port registers over
           port_skew/func/TT/clk 0.027872 ns, mean 0.3735   port_skew/func/FF/clk 0.021613 ns, mean 0.3119
   slack   setup_slack_shift_SS_ns=4.49789 hold_slack_shift_FF_ns=0.002026
   drc     the deck ran on 310 of the die's 1550 windows; 164444 markers lie in 18 rules that stock blocks break too
   power   power_mw=177.19 macro_power_mw=159.32; each lstm_tile counts with the 6.566 mW of its own run
   scan    chains 0 to 14: 2289 (even, inverted) and 2288 (odd, not inverted) flip-flops; chain 15: 2277, inverted; one lockup each
   reset   28 control outputs sampled in 4803 cycles from cycle 6, 16 output beats; RESET_X PASS

runs/signoff.csv holds this run's figures for the top and the second clean run's for the tile.
Not run on this top: ``signoff run --release``. ``make handoff-compare`` ran later on the same build (runs/handoff_2.rst).
