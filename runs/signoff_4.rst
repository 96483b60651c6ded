Release 1.0.1: clean build, ECO round run again, sign-off and hand-off
======================================================================

Release 1.0.1 is the design of release 1.0, with the same RTL and outline, built again with this release's flow changes.
``make signoff`` ran from commit 1058ee3 on a clean checkout with an empty build folder, from 07:35:51 to 10:01:26 UTC (2 h 26 min), with no stop and no manual step.
The tile gave SIGNOFF PASS (27 checks) and every project script passed.
The top failed sign-off's slack check by 6.7 ps on one path, so that run exited 1.
The path runs from ``scan_in[12]`` into the SI pin of ``g_column[5].u_operand_feeder/cfg_h_shift[3]``.
Sign-off's func mode times it, but the flow had waived it in every stage.

The waiver now ends at the detailed route (commit b2c1044).
The ECO round now repairs setup misses by flavour swaps ahead of its incremental global route (commits d737a24 to cafedfd).
The top's ECO round and every later part of ``make signoff`` were then run again at commit cafedfd.
They ran from this build's routed top (5_3_route.odb, unchanged) in a copy of the build folder, from 10:27 to 11:28 UTC.
The top then gave SIGNOFF PASS (29 checks), and every project script passed on the new databases.

1.0.1 therefore rests on a clean build up to the top's detailed route, followed by a scripted rerun of the ECO round and of the sign-off part.
No clean ``make signoff`` of commit cafedfd or later was run.

Part times
----------

The clean run, from build/signoff_times.txt:

::

   start 2026-12-26T07:35:51Z
   tile_tree          551 s exit 0
   tile_flow         1230 s exit 0    (beside engine_place)
   engine_place      1293 s exit 0
   tile_signoff      1188 s exit 0    (beside engine_flow)
   scan_shift_tile    153 s exit 0
   engine_flow       3884 s exit 0
   gate_activity      943 s exit 0    (beside engine_signoff, as are the next four)
   measure           1362 s exit 0
   scan_shift_engine  580 s exit 0
   reset_x              3 s exit 0
   layout_picture      22 s exit 0
   engine_signoff    3007 s exit 1
   end 2026-12-26T10:01:26Z exit 1

   top stages   4_place 223 s   5_1_cts 314 s   5_2_grt 717 s   5_3_route 2,329 s   6_final 113 s
                5_4_eco 130 s   6_final 113 s   6_gds 22 s   timing 78 and 64 s

The rerun at commit cafedfd, in the copy of the build folder:

::

   ECO round and 6_final    about 4 min, 10:27 to 10:30 (make -o build/lstm_engine/5_3_route.odb engine-eco)
   engine_gds_timing        157 s exit 0
   gate_activity            933 s exit 0    (beside engine_signoff, as are the next four)
   measure                 1334 s exit 0
   scan_shift_engine        650 s exit 0
   reset_x                    2 s exit 0
   layout_picture            17 s exit 0
   engine_signoff          3158 s exit 0
   end 2026-12-26T11:28:20Z exit 0

Three attempts of the rerun were stopped before this one:

* At commit b2c1044 the timing repair, after the incremental global route, made two flavour swaps that took up the wires of 3 nets, and the round began to route the whole top again from its guides.
* At commit d737a24 the timing repair's own flavour move, called ahead of that route, stopped the session in the global router's callback (signal 11).
* At commit 8a07ecb the ECO script's own swaps also took the paths into the borrowing lockup latches, which read exactly 0.0, and a hold miss and a hold buffer followed, so the round began to route again.

At commit cafedfd the round swapped 6 cells and routed nothing.
The recipe's own ``make engine-gds engine-timing`` then ran without the ``-o`` and began to rebuild the top from its floorplan.
It was stopped after rewriting 2_floorplan.odb, which came out byte for byte the same as before, and the GDS and timing reports were made with ``-o build/lstm_engine/6_final.odb``.
The first line of the rerun's build/signoff_times.txt, ``engine_eco 99 s exit 2``, belongs to those stopped attempts.

The tile
--------

The tile's databases, abstract and Liberty files equal those of the second run below byte for byte.
Its figures are those of runs/signoff_3.rst, apart from 9,189 instances mirrored at placement against 9,190 there.

::

   SIGNOFF PASS lstm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SCAN_SHIFT PASS lstm_tile in 151 s (2 chains, 2,860 shift cycles)
   setup +19.8 ps at SS, hold +4.2 ps at FF, 33,727 cells

The top
-------

::

   placement       setup +12.9 ps at SS (TNS 0), hold +15.2 ps at SS; DPL-0020 Mirrored 19586 instances
   tree stage      early registers: 21, 10, 4, 1 and 1 leaves delayed in five rounds; DPL-0020 Mirrored 25944 instances
   global route    0 overflow; setup 0.0 ps; hold +1.6 ps at FF, +5.7 ps at SS; 62,257 cells, 9,123.6 um2
   detailed route  2,329 s at 14 threads, 0 violations; 682,805 um of wire, 568,652 vias
   final           setup 0.0 ps, hold -4.0 ps at FF (flow mode); func mode -9.1 ps at SI of cfg_h_shift[3]
   ECO, clean run  1 driver to SL for slew, 50 registers and 7 cells to R for hold; no routing
   sign-off        SIGNOFF FAIL lstm_engine (not signed off): 28 passed; failed: slack
                   setup/func/SS -0.006651 ns, scan_in[12] to g_column[5].u_operand_feeder/cfg_h_shift[3]$_DFF_P_/SI;
                   1 of 31471 endpoints miss

Sign-off's path launches from the reference register ``u_embed_ring/g_group[18].entry_q[0][86]`` at 524.5 ps with the 415 ps input budget.
It reaches the SI pin through six buffers on the wire from the north edge (five BUFx6f L and one BUFx16f R) at 1,234.2 ps.
The capture clock, gated and early-derated, arrives at 437.4 ps into the next cycle.
The flow waived setup at every SI pin, because the scan_in wires missed by up to 121 ps at the tree stage (runs/engine_cts_6.rst).
The waiver assumed that sign-off's func mode, with ``scan_en`` held low, does not time SI, but it does.
On release 1.0 the same class of paths met with 10.4 ps (runs/path_classes_1.rst).

The rerun's ECO round, with SI timed in the routed stages:

::

   eco: 1 drivers of nets over their slew limit, 1 swapped to SL
   eco: 50 launching registers and 7 cells on paths from ports, tile pins and R registers swapped to R for hold, 0 kept for their setup slack
   eco: 6 cells on paths under 0 at SS swapped to SL for setup, 1 kept for their hold slack
   eco: setup WNS 0.0 ps before the setup repair
   eco: 0 cells added, 0 nets rerouted
   eco: no cell added or moved, the routed wires stand (flavour swaps need none)

The final database then reads setup 0.0 ps in func mode, with the lockup latches borrowing, and hold +2.0 ps at FF.

::

   SIGNOFF PASS lstm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=9123.6 wire_length_um=6.8281e+05 power_mw=177.35 period_ns=0.833 setup_slack_ns=0
            hold_slack_ns=0.002016 timed_endpoints=63110 exceptions=2 excepted_endpoints=0
   port_skew/func/SS/clk  0.036054 ns (at most 0.04165), u_output_reader/stage_data_q[65]$_DFFE_PP_/CLK at 0.5244, mean 0.4883
   slew/func/TT           50.995 ps (at most 60), g_column[7].u_operand_feeder/cfg_slot_mask[1]$_DFF_P_/CLK
   drop/VDD               0.74614 % (at most 2.4), 5.22 mV at u_wbuf_1/u_ram
   drop/VSS               0.70857 % (at most 2.4), 4.96 mV at u_wbuf_1/u_ram
   mutants                28 of 30 caught (1 set aside); control 18 of 20 (1 proved equivalent, 1 set aside)
   SCAN_SHIFT PASS lstm_engine in 640 s (16 chains, 4,642 shift cycles)
   RESET_X PASS in 1 s

The project's measurements on the final databases (build/measure):

::

   PASS flat_timing: flat setup at SS, WNS 0.0 ps; flat hold at FF, WNS 2.0 ps
   PASS clock_tree: insertion 566.0 ps, skew 89.3 ps at SS
   PASS clock_skew: 89.3 ps from 476.7 at g_column[5].u_bank_feeder/parity_s3$_DFF_P_/CLK to 566.0 at u_output_reader/fifo_q[1][47]$_DFFE_PP_/CLK
   PASS power_ratio: full load 110.4250 mW; idle at 7.3% of full load; partial at 37.5% of full load
   PASS gating_coverage: 97.4% of the engine's flip-flops are clock gated
   PASS vt_share: SLVT 3.6% of the engine's cells
   PASS floorplan: 59.79% and 53.99% starting utilization; channels 9.94 to 10.04 um
   PASS path_classes: setup at SS by class, worst 0.0 ps (into lockup latches), 9 of 16 lockup latches borrowing
        up to 100.5 ps, flip-flop to flip-flop 40.4 ps; hold at FF by class, worst 2.0 ps (top flip-flop to flip-flop)

Worst margin of each path class
-------------------------------

Flat through both levels, mode func, setup at SS and hold at FF (scripts/path_classes.tcl, build/measure/path_classes_SS.rpt and _FF.rpt):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - class
     - setup (ps)
     - hold (ps)
     - worst setup path
   * - top flip-flop to flip-flop
     - +40.4
     - +2.0
     - ``u_embed_input/first_half_q`` to ``u_embed_ring/g_group[24].entry_q[1][98]``
   * - into the lockup latches
     - 0.0 (9 of 16 borrow, at most 100.5 ps)
     - +119.7
     - ``g_column[1].u_operand_feeder/feed_weight[30]`` to ``scan_lockup_6/D``
   * - out of the lockup latches
     - +301.8
     - +341.4
     - ``scan_lockup_6`` to ``u_tile_3/u_input/previous[12]/SI``
   * - into the top's clock gates
     - +357.3
     - +39.1
     - ``u_embed_input/config_enable`` to ``g_column[0].u_operand_feeder/u_config_gate``
   * - top to tile pin
     - +127.5
     - +16.8
     - ``u_reset_pipe/reset_n[0]`` to ``u_tile_7/u_control/reset_q``
   * - tile pin to top
     - +340.5
     - +4.7
     - ``u_tile_3/u_control/phase_q[22]`` to ``g_column[3].u_bank_feeder/results_q[1]``
   * - tile to tile
     - no paths
     - no paths
     -
   * - into the SRAMs
     - +13.0
     - +2.2
     - ``g_column[1].u_bank_feeder/write_entry_q`` to ``u_bank_1/u_ram/wd_in[32]``
   * - out of the SRAMs
     - +225.5
     - +163.9
     - ``u_bank_3/u_ram/rd_out[90]`` to ``g_column[3].u_bank_feeder/hidden[26]``
   * - inputs
     - +17.1
     - +10.3
     - ``wgt_tdata[32]`` to ``u_weight_feeder/g_input_field[1].entry_q[32]``
   * - outputs
     - +120.5
     - +65.1
     - ``u_tile_1/u_input/weight[15]`` to ``scan_out[2]``
   * - inside a tile
     - +19.8
     - +7.7
     - ``u_tile_7/u_cells/g_slot[0].u_pipe/multiplier_q[5]`` to ``partial_low_q[21]``

The SRAM classes rest on typical-only macro models with a 10% derate and are estimates.
The flat session times the tiles' own netlists, while sign-off times them by their Liberty views.
The clean run's top, before the SL swaps, read +3.5 ps at the inputs (the ``scan_in[12]`` path above) and the same figures elsewhere.

Second run of the flow
----------------------

``make signoff-flow SIGNOFF_FLOW_ENGINE=engine-grt`` ran from commit 07c093a, whose flow, RTL and constraints equal those of 1058ee3, in a checkout of its own with an empty build folder (06:52 to 07:40 UTC, at make signoff's thread counts).
``make compare-builds`` then set its stage outputs against this build's:

::

   same     lstm_engine/1_synth.v ... lstm_engine/5_2_grt.odb    (1_synth, 2_floorplan, 3_pdn, 3_scan, 4_global,
                                                                  4_place, 5_1_cts_tree, 5_1_cts, 5_2_grt and its guides)
   same     lstm_tile/1_synth.v ... lstm_tile/6_final.odb        (every stage, views_cts and views)
   PASS compare_builds: 30 stage outputs the same

The netlists are compared without their source attributes, which name the checkout's path.
The top's detailed route, final stage and ECO round were not run twice.
The cause and the fix of the earlier differences are in runs/repeat_1.rst.

Clock aims
----------

.. list-table:: Clock figures against the tree stage's own aims
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (aim)
     - runs/signoff_3.rst
     - second build of 1.0
     - this build
   * - skew, flat at SS (at most 95 ps)
     - 95.3 ps
     - 97.2 ps
     - 89.3 ps
   * - port-register spread, sign-off at SS (at most 39.65 ps)
     - 38.9 ps
     - 39.86 ps
     - 36.1 ps
   * - insertion delay, flat at SS (at most 595 ps)
     - 560.3 ps
     - 560.8 ps
     - 566.0 ps

The early end of the skew moved from 465.0 ps (``u_sequencer/zero_s3[5]``) to 476.7 ps (``g_column[5].u_bank_feeder/parity_s3``).
The late end moved from 560.3 to 566.0 ps, now at ``u_output_reader/fifo_q[1][47]``, so the skew gained 6.0 ps and not the 11.7 ps that the early end alone would give.
The port-register spread is now set by a late register, ``u_output_reader/stage_data_q[65]``, 36.1 ps after the mean, and ``u_embed_input/waiting_config_q`` no longer leads it.
The cause and the fix are in runs/clock_aims_1.rst.

Release runs
------------

Both release runs ran on the final databases in the rerun's checkout at commit cafedfd, side by side from 11:28 to 12:22 UTC, with their outputs in build/signoff_release.
Each read the rerun's runs/signoff.csv in its record check and found every figure within 2%.

::

   signoff run signoff/lstm_tile.toml --release -j 2     1,768 s   PASS  record   19 of 19 items passed
                                                                  SIGNOFF PASS lstm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/lstm_engine.toml --release -j 11  3,055 s   PASS  record   19 of 19 items passed
                                                                  SIGNOFF PASS lstm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release run of the clean build, at commit 1058ee3 and beside the top's detailed route, also passed with 28 checks.
Release 1.0.1 rests on the two runs above.

A fresh checkout
----------------

The clean run's checkout was a new worktree at commit 1058ee3 with an empty build folder, and it ran ``make signoff`` from the README with no manual step.
The rerun was a new worktree at commit cafedfd on a copy of that build folder, and its commands are listed under Part times.
``make handoff``, ``make handoff-compare`` and ``make handoff-keepout`` ran from the README's commands on the rerun's build folder.
``.ci/run`` on a fresh clone of commit fd095c0 with an empty HOME, which runs ``make ci``, passed in 1,494 s beside the release runs.

Hand-off
--------

``make handoff`` ran on the final databases from commit cafedfd at ``-j2`` in 447 s and wrote 25 files, with a manifest that names commit cafedfd.
The tile's abstract is the one the top was built with (runs/keepout_1.rst), and each Liberty is written from flat timing (runs/handoff_liberty_1.rst).

::

   PASS handoff_compare: 64 figures compared, 0 optimistic beyond the margins           (make handoff-compare, 137 s)
   handoff_compare failed on the three bad inputs, as it must                          (make handoff-compare-fault)
   PASS keepout_check: 67 items                                                        (make handoff-keepout)
   keepout_check failed on all 5 wrong abstracts and the missing one, as it must      (make handoff-keepout-fault)
   PASS tile_pin_compare: 2000 pins at SS, 51 optimistic rows                          (make handoff-tile-compare, 445 s)
   PASS tile_pin_compare: 2000 pins at FF, 53 optimistic rows

The output hold margins are now written for each build from the spreads that its Liberty sessions measure.
The margins committed after runs/handoff_liberty_1.rst were 2.7 ps short at SS and 1.2 ps short at FF for ``wgt_tready`` on this build's first hand-off (95.7 against 93.0 ps and 56.2 against 55.0 ps), and ``make handoff-compare`` failed there.
The margins written from this build are 95.0 to 191.0 ps at SS and 57.0 to 95.0 ps at FF, and the nearest figure is ``emb_tready`` at FF, 60.5 against 62.0 ps.
In the tile comparison, the flow's tile views are optimistic inside the top by up to 97.9 ps for setup (``cfg_h_shift`` at SS) and 82.2 ps for hold (``res_c`` at SS).
Flat timing passes each of those paths.

Items of this release
---------------------

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - item
     - what shows it
     - record
   * - 1. top Liberty optimistic
     - parts of the difference measured, Liberty written from flat timing, ``make handoff-compare`` passing on this build and failing on a shifted arc (tests/cases/handoff/shifted_arc.awk), tile models compared
     - runs/handoff_liberty_1.rst, this record (Hand-off)
   * - 2. builds not repeatable
     - placement and tree stage twice from one database, byte-equal; a second run equal to this build through the top's global route and the tile's final stage
     - runs/repeat_1.rst, this record (Second run of the flow)
   * - 3. release tag
     - the README names each release by its commit; no tag is claimed
     - README (Releases)
   * - 4. ring group 24 mutant
     - H = 200 sequence in ``odd``, mutant caught in a scratch copy and in sign-off's draw; bench 9.96 s at the top in this build's sign-off
     - runs/mutant_ring24_1.rst
   * - 5. worst register margins
     - ``make measure`` reports each path class
     - runs/path_classes_1.rst, this record (Worst margin of each path class)
   * - 6. keep-out
     - worked out from the abstract, pins, straps and bumps, and checked against the hand-off's abstract by ``make handoff-keepout``
     - runs/keepout_1.rst, this record (Hand-off)
   * - 7. layout picture
     - ``make layout-picture`` in make signoff; runs/engine_layout_4.png and its detail
     - runs/signoff_3.rst (Layout pictures), this record
   * - 8. clock margins
     - skew 89.3 ps and port-register spread 36.1 ps, both inside the tree stage's aims
     - runs/clock_aims_1.rst, this record (Clock aims)

Not run and open
----------------

* A clean ``make signoff`` of the release's flow commit (cafedfd). Its databases up to the top's detailed route would be those of this build if the route repeats, which was not shown.
* The top's detailed route, final stage and ECO round were not run twice, so their repeatability is not shown.
* ``make engine-eco`` calls ``make engine-gds engine-timing`` without the caller's ``-o`` options, so a rerun from a kept routed database must make the GDS and timing reports separately, as this one did.
* The flow's tile views stay optimistic inside the top, and flat timing is the check that agrees (runs/handoff_liberty_1.rst).
* The bump pattern cannot be drawn as 16 um pads (runs/keepout_1.rst).
* A fresh clone following only the README: see the README's release section for what was run.
