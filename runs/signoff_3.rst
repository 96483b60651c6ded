Third clean ``make signoff`` (both levels signed off in one run)
================================================================

``make signoff`` ran from commit 17523c7 on a clean checkout with an empty build folder, from 22:47:34 to 01:09:53 UTC, and exited 0.
It rebuilt the tile and the top to GDS, the top's ECO round included, and gave SIGNOFF PASS on ``lstm_tile`` (27 checks) and ``lstm_engine`` (29 checks), both recorded with ``--record``.
Every project script passed on the same databases: flat timing, insertion and skew, the power ratios, gating coverage, SLVT share, utilization and channels, the scan shift of both levels and the four-state reset.
Nothing was run by hand between its start and its end, and no ``make -o`` was used.
The whole run took 2 h 22 min, against the 6 h limit and the 5 h aim.

Part times (build/signoff_times.txt)
------------------------------------

::

   start 2026-12-25T22:47:34Z
   tile_tree          498 s exit 0
   engine_place      1108 s exit 0    (beside tile_flow)
   tile_flow         1115 s exit 0
   tile_signoff      1110 s exit 0    (beside engine_flow)
   scan_shift_tile    151 s exit 0
   engine_flow       3719 s exit 0
   gate_activity      888 s exit 0    (beside engine_signoff, as are the next three)
   measure            972 s exit 0
   scan_shift_engine  593 s exit 0
   reset_x              2 s exit 0
   engine_signoff    3206 s exit 0
   end 2026-12-26T01:09:53Z exit 0

   top stages   1_synth 57 s   3_pdn 208 s   4_global 616 s   4_place 190 s   5_1_cts 223 s   5_2_grt 864 s
                5_3_route 2,133 s   6_final 114 s   5_4_eco 113 s   6_final 101 s   6_gds 26 s   timing 73 s and more

The estimate of 3 h 15 min in the README assumed an ECO round that needs routing, as in runs/signoff_2.rst.
Here the round needed none, which saved about 50 minutes, and the top's placement ran without a second build sharing the machine.

The tile
--------

The tile's databases equal those of runs/signoff_1.rst and runs/signoff_2.rst byte for byte at 4_place and 6_final, so its figures are those of runs/tile_rebuild_1.rst.

::

   SIGNOFF PASS lstm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SCAN_SHIFT PASS lstm_tile in 148 s (2 chains of 1,398 and 1,397 flip-flops, 2,860 shift cycles)

The top
-------

::

   placement       setup +12.9 ps at SS (TNS 0), hold +15.2 ps at SS, ideal clocks (reports/4_place_summary_func.txt)
   placement       DPL-0020 Mirrored 19585 instances (19586 in runs/signoff_1.rst, 19585 in runs/signoff_2.rst)
   tree stage      DPL-0020 Mirrored 25918 instances (25919 in runs/signoff_2.rst)
   global route    0 overflow; setup 0.0 ps; hold +2.1 ps at FF, +5.3 ps at SS; 62,642 cells, 9,149.3 um2
                   registers 316.6 to 602.2 ps at SS (estimated parasitics)
   detailed route  2,133 s at 14 threads, 0 violations; 682,999 um of wire, 570,596 vias
   final           setup 0.0 ps; hold -1.0 ps at FF, -4.9 ps at SS (TNS -2.2 ps at FF), with sign-off's uncertainty

The builds are still not identical, and the stage that differs is now known.
The top's 4_global databases of all three clean builds are equal byte for byte, and 4_place is equal in the second and third and differs in the first.
The only difference in their logs is the count of ``optimize_mirroring`` (DPL-0020), which mirrors one instance more or fewer with the same input and thread count.
The same happens in the tree stage, which calls it again, so this top has 62,642 cells at global route against 62,587 in the second build.
The flow is unchanged, and the item stays open (README, Open).

The ECO round (flow/scripts/eco.tcl)
------------------------------------

::

   eco: 1 drivers of nets over their slew limit, 1 swapped to SL
   eco: 18 launching registers and 3 cells on paths from ports, tile pins and R registers swapped to R for hold, 0 kept for their setup slack
   eco: 0 launching registers and 0 cells on paths from ports, tile pins and R registers swapped to R for hold, 0 kept for their setup slack
   clock slew round 0: 0 drivers of pins over 58.0 ps at SS, 0 resized, 0 split, 0 repeated
   [INFO RSZ-0033] No hold violations found.
   eco: 0 cells added, 0 nets rerouted
   eco: no cell added or moved, the routed wires stand (flavour swaps need none)
   final           setup 0.0 ps; hold +2.1 ps at FF, +8.2 ps at SS; 62,642 cells
                   registers 243.6 to 522.9 ps at SS, mean 488.2 ps

The round fixed every hold miss by flavour swaps, so it needed no routing, and the ECO route from the guides of commit c6371a0 did not run in this build.

Measurements (``make signoff-engine-side``, beside the top's sign-off run)
--------------------------------------------------------------------------

::

   PASS flat_timing: flat setup at SS, WNS 0.0 ps; flat hold at FF, WNS 2.1 ps
   PASS insertion_delay: 560.3 ps at u_embed_ring/g_group[21].entry_q[0][0]$_DFF_P_/CLK (early 483.1 ps, mean 521.7 ps), limit 595.0
   PASS clock_skew: 95.3 ps from 465.0 at u_sequencer/zero_s3[5]$_DFF_P_/CLK to 560.3 at u_embed_ring/g_group[21].entry_q[0][0]$_DFF_P_/CLK, limit 100.0
   tile registers 480.8 to 534.5 ps, 38.9 ps within each tile; scan lockup latches: 16, clocked 241.8 to 256.4 ps, left out of the skew
   standard-cell power 110.2872 mW (internal 66.2286, switching 43.5140, leakage 0.5446), SRAMs 33.5894 mW   (workload)
   PASS partial_ratio: 37.4% of full load (41.2894 of 110.2872 mW), limit 40.0%
   PASS idle_ratio: 7.1% of full load (7.8660 of 110.2872 mW), limit 15.0%
   PASS annotation_workload: 99.2% of 334340 net drivers from the VCD, at least 95.0%
   PASS gating_engine: 97.4% of 36605 flip-flops with 8 tile copies, at least 90.0%
   PASS slvt_engine: 3.6% of 332458 cells with 8 tile copies, at most 35.0%
   PASS floorplan: lstm_tile starting_utilization PASS, 59.79% ...; lstm_engine starting_utilization PASS, 53.99% ...; channels 9.94 to 10.04 um, limit 12.0
   SCAN_SHIFT PASS lstm_engine in 582 s (16 chains, 4642 shift cycles, seeds 1 2)
   RESET_X PASS (28 control outputs sampled in 4803 cycles from cycle 6, 16 output beats)

Chains 0 to 14 hold 2,289 (even chains, inverted between the ports) and 2,288 flip-flops (odd chains, not inverted), chain 15 holds 2,277 (inverted), each with one lockup latch.

Sign-off of the top
-------------------

``signoff run signoff/lstm_engine.toml --record -j 11``, from 00:16 to 01:09 UTC:

::

   PASS  lvs          7 of 7 items passed, 704 s
   PASS  drc          3 of 3 items passed, 1694 s
   PASS  electrical   13 of 13 items passed, 1926 s
   PASS  slack        36 of 36 items passed, 1928 s
   PASS  clocks       10 of 10 items passed, 2382 s
   PASS  ir           2 of 2 items passed, 2834 s
   figures: ... synth_cells=45816 cell_area_um2=9149.3 wire_length_um=6.83e+05 power_mw=177.22 period_ns=0.833 setup_slack_ns=0 hold_slack_ns=0.002118 timed_endpoints=63110
   SIGNOFF PASS lstm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines from the same run's report that the documents quote:

::

   ir      drop/VDD 0.74629 % (at most 2.4), 5.22 mV at u_wbuf_1/u_ram (279.605, 46.224)
           drop/VSS 0.72686 % (at most 2.4), 5.09 mV at u_bank_1/hold12540 (110.889, 78.84)
   clocks  port_skew/func/SS/clk 0.038865 ns (at most 0.04165), mean 0.4882; 0 of 766 port registers over
           port_skew/func/TT/clk 0.027044 ns, mean 0.3737   port_skew/func/FF/clk 0.020828 ns, mean 0.312
           clock_slew_ps=52.101
   slack   setup_slack_shift_SS_ns=4.495964 hold_slack_shift_FF_ns=0.002118
   drc     the deck ran on 310 of the die's 1550 windows; 164293 markers lie in 18 rules that stock blocks break too
   power   power_mw=177.22 macro_power_mw=159.33; each lstm_tile counts with the 6.566 mW of its own run

Lines from both levels' function checks and the tile's slack, in the same runs:

::

   lstm_tile    mutants all 93.333 % (at least 85), 28 of 30 caught; control 75 % (at least 70), 15 of 20 caught
   lstm_engine  mutants all 90 % (at least 85), 27 of 30 caught (1 set aside); control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   lstm_tile    coverage lines 100 % (155 of 155), branches 100 % (28 of 28); rtl_simulation_s=11.627
   lstm_engine  coverage lines 100 % (739 of 739), branches 100 % (218 of 218); rtl_simulation_s=11.651
   both         bench: the twelve runs (workload, partial, idle, h256, odd, stalls seeds 1 and 2, backpressure, config, tlast, reset seeds 1 and 2) BENCH PASS
   lstm_tile    setup_slack_ns=0.019764 hold_slack_ns=0.004177 ir drop/VDD 0.46614 %, drop/VSS 0.45757 % (at most 0.6)

Further lines that the integration notes quote:

::

   6_final_shift.txt   latency clk slow registers 956 min_ps 243.6 mean_ps 457.4 max_ps 490.8 spread_ps 247.2
   gate activity       workload: 17052 to 18917 ns, 430 MB, run 124 s
   4_scan_chains.txt   chain 0 flops 891 columns 2 ... chain 15 flops 880 columns 4
   sign-off slack      setup/shift/SS 4.496 ns (at least 0), g_column[1].u_operand_feeder/feed_weight[30]$_DFF_P_/QN to scan_lockup_6/D
   sign-off power      177.2 mW on the run test=workload, mode func, corner TT

runs/signoff.csv holds this run's figures for both levels.

Release runs on the same build
------------------------------

::

   signoff run signoff/lstm_tile.toml --release -j 2     1,591 s   PASS  record       19 of 19 items passed
                                                                  SIGNOFF PASS lstm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/lstm_engine.toml --release -j 11  3,266 s   PASS  record       19 of 19 items passed
                                                                  SIGNOFF PASS lstm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release run ran beside the top's detailed route, and the top's after its sign-off run, from 01:10 to 02:05 UTC, with their outputs in build/signoff_release.
Both read this run's runs/signoff.csv in their record check and found every figure within 2%.
Release 1.0 rests on these two verdicts.

A fresh checkout
----------------

The checkout of this run was a new worktree at commit 17523c7 with an empty build folder, and every step above was a command from the README (``make signoff``, ``make handoff``, ``make handoff-compare``, ``signoff run --release``), with no manual step.
``make handoff`` and ``make handoff-compare`` on the build folder that ``make signoff`` filled are recorded in runs/handoff_3.rst.
``.ci/run`` on a fresh clone with an empty HOME, which runs ``make ci``, passed at commit e6d7515 in 784 s and at commit 75d82e7, which carries the release section, in 874 s.

Layout pictures
---------------

``make layout-picture`` drew runs/engine_layout_3.png and runs/engine_layout_3_detail.png from the top's 6_final.odb of this build in 22 s, with one OpenROAD thread.
Its read of the database gave::

   picture data: 62642 cells, 13 trunk repeaters on 14 nets

The cell count is the final one above, without taps and fillers.
The trunk was traced from the eight tile clock pins back to the clk port, and four of its 13 repeaters are named clock_trunk_N_split.
The one fence in the database is weight_read, with 1,837 cells.
The earlier picture of this build, runs/engine_signoff_3.png, was drawn from 6_final.def by the previous script and shows the top's cells as one solid area.

Not run in this build: the ECO route from the guides (not needed), and any flat timing of the ECO round's swaps apart from the final databases.
