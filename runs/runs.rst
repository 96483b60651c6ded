Runs
====

Each row is one run of the flow that decided something.
WNS and TNS are at the slow corner (SS) in mode func. Up to placement they use estimated parasitics and ideal clocks, and hold is at SS; from the clock tree on, hold is at the fast corner (FF), and final figures use extracted parasitics.
Overflow and DRC counts are empty until global and detailed routing are run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - tile_place_0
     - lstm_tile
     - placement
     - -801.4
     - -489,047
     - -3.7
     - not run
     - not run
     - 4,354
     - tile_place_1.rst (before)
   * - tile_place_1
     - lstm_tile
     - placement
     - -29.0
     - -186.5
     - -10.8
     - not run
     - not run
     - 3,935
     - tile_place_1.rst
   * - tile_place_2
     - lstm_tile
     - placement
     - +11.0
     - 0.0
     - -10.8
     - not run
     - not run
     - 4,113
     - tile_place_2.rst
   * - engine_place_1
     - lstm_engine
     - placement
     - -687.5
     - -35,380
     - -3.5
     - not run
     - not run
     - 6,327 (own cells)
     - engine_place_1.rst
   * - engine_place_2
     - lstm_engine
     - placement
     - -394.0
     - -22,184
     - 0.0
     - not run
     - not run
     - 6,325 (own cells)
     - engine_place_2.rst
   * - engine_place_3
     - lstm_engine
     - placement
     - -13.7
     - -25.7
     - -5.0
     - not run
     - not run
     - 7,518 (own cells)
     - engine_place_3.rst
   * - tile_route_1
     - lstm_tile
     - final, GDS, sign-off
     - +16.8 (extracted)
     - 0.0
     - +4.0 (FF)
     - 0
     - 0
     - 4,344
     - tile_route_1.rst
   * - engine_cts_1
     - lstm_engine
     - clock tree (failed in hold repair)
     - -243.8 (before repair)
     - -8,732
     - -349.2 (FF)
     - not run
     - not run
     - 7,949 (own cells)
     - engine_cts_1.rst
   * - tile_route_2
     - lstm_tile
     - final, GDS, SIGNOFF PASS
     - +21.4 (extracted)
     - 0.0
     - +8.1 (FF)
     - 0
     - 0
     - 4,345
     - tile_route_2.rst
   * - engine_signoff_0
     - lstm_engine
     - sign-off on the placed top
     - not timed
     -
     -
     - not run
     - not run
     -
     - engine_signoff_0.rst
   * - engine_cts_2
     - lstm_engine
     - clock tree trial (failed in legalization)
     - -137.4 (after repair)
     - -7,889
     - +10.0 (FF, after repair)
     - not run
     - not run
     -
     - engine_cts_2.rst
   * - engine_cts_3 (first)
     - lstm_engine
     - clock tree with the tile trunk (failed in hold repair)
     - -160.8 (after repair)
     - -3,121
     - -32.2 (FF, 13,017 buffers)
     - not run
     - not run
     -
     - engine_cts_3.rst
   * - engine_place_4
     - lstm_engine
     - placement, scan outputs on the north edge
     - -18.5
     - -18.5
     - +0.7 (SS, ideal clock)
     - not run
     - not run
     -
     - engine_cts_3.rst
   * - engine_cts_3 (second)
     - lstm_engine
     - clock tree with the tile trunk
     - -119.4
     - -10,597
     - +0.3 (FF)
     - not run
     - not run
     - 8,707 (own cells)
     - engine_cts_3.rst
   * - engine_route_1 (global route)
     - lstm_engine
     - global route with repair
     - -86.6
     - -9,243
     - +4.6 (FF)
     - 0
     - not run
     - 8,792 (own cells)
     - engine_route_1.rst
   * - engine_route_1 (final)
     - lstm_engine
     - detailed route, final, GDS
     - -53.8 (extracted)
     - -5,001
     - -32.7 (FF)
     - 0
     - 3
     - 8,792 (own cells)
     - engine_route_1.rst
   * - engine_place_5
     - lstm_engine
     - placement, registered stream ports
     - +16.4
     - 0
     - +19.7 (SS, ideal clock)
     - not run
     - not run
     -
     - engine_place_5.rst
   * - engine_cts_4
     - lstm_engine
     - clock tree, registered stream ports
     - +11.7
     - 0
     - -1.3 (FF)
     - not run
     - not run
     - 8,830 (own cells)
     - engine_place_5.rst
   * - engine_trunk_1
     - lstm_engine
     - probe of trunk cells, stages and wire on engine_cts_4's tree
     -
     -
     -
     - not run
     - not run
     -
     - engine_trunk_1.rst
   * - engine_cts_5
     - lstm_engine
     - clock tree, trunk at legal width
     - -6.2
     - -18.5
     - -1.3 (FF)
     - not run
     - not run
     - 8,836 (all cells)
     - engine_cts_5.rst
   * - tile_cts_3
     - lstm_tile
     - clock tree without single-load buffers ahead of the root gate
     - +9.0
     - 0
     - +8.1 (FF)
     - not run
     - not run
     -
     - tile_cts_3.rst
   * - engine_cts_5 (global route)
     - lstm_engine
     - global route with repair
     - -60.4
     - -216.0
     - +0.6 (FF)
     - 0
     - not run
     - 8,969 (all cells)
     - engine_cts_5.rst
   * - tile_route_3
     - lstm_tile
     - final, GDS and views (tree of tile_cts_3)
     - +19.8
     - 0.0
     - +7.7 (FF)
     - 0
     - 0
     - 4,336
     - tile_route_3.rst
   * - engine_cts_6 (global route)
     - lstm_engine
     - global route, on the tile of tile_route_3
     - -121.5 (flow mode, scan_in ports only)
     - -322.7
     - +1.4 (FF)
     - 0
     - not run
     - 8,924 (all cells)
     - engine_cts_6.rst
   * - engine_route_2
     - lstm_engine
     - final and GDS, whole sign-off run
     - -1.3 (sign-off)
     - -2.6 (flow)
     - -7.7 (FF, sign-off)
     - 0
     - 0
     - 8,969 (all cells)
     - engine_route_2.rst
   * - tile_route_3 sign-off
     - lstm_tile
     - whole sign-off run, SIGNOFF PASS
     - +19.8 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0
     - 4,336
     - tile_route_3.rst
   * - handoff_1
     - lstm_engine
     - hand-off views and Liberty against flat timing, on the top of engine_route_2
     -
     -
     -
     -
     -
     -
     - handoff_1.rst
   * - tile_rebuild_1
     - lstm_tile
     - empty build folder to GDS, whole sign-off run, SIGNOFF PASS, scan shift
     - +19.8 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0
     - 4,336
     - tile_rebuild_1.rst
   * - engine_cts_7
     - lstm_engine
     - empty build folder to global route, five attempts; last: repair met, final legalization failed (DPL-0036)
     - 0.0 (global route, after repair)
     - 0
     - +5.0 (FF, global route)
     - 0
     - not run
     - 9,121 (after the tree)
     - engine_cts_7.rst
   * - engine_route_4
     - lstm_engine
     - top from committed files through detailed route and final; whole sign-off run before the ECO round (FAIL: hold -2.5 ps at FF, 10 clock pins over 60 ps at TT; ir 0.95%, electrical clean); clock tree 568.3 ps, skew 85.1 ps; ECO round's routing not finished in the session
     - 0.0 (sign-off)
     - 0
     - -2.5 (FF, sign-off)
     - 0
     - 0
     - 9,242
     - engine_route_4.rst
   * - engine_early_1
     - lstm_engine
     - top placed on the tile's tree-stage views, to global route in five attempts; SRAM clocks from the nearest leaf, clock slew repair that splits leaves; last: setup 0.0, hold +2.1 at FF, no overflow
     - 0.0 (global route)
     - 0
     - +2.1 (FF, global route)
     - 0
     - not run
     - 9,149
     - engine_early_1.rst
   * - engine_route_5
     - lstm_engine
     - global route of engine_early_1 detailed-routed at 14 threads (73.5 min, 0 violations) and final; buffer ECO round's route stopped on DRT-1231 after 59 min; ECO round by flavour swaps (1 slew, 18 hold) with no routing
     - 0.0 (final)
     - 0
     - -1.0 (FF, final)
     - 0
     - 0
     - not read
     - engine_route_5.rst
   * - signoff_1
     - both
     - first clean ``make signoff`` (commit b1d58ad): tile SIGNOFF PASS and scan shift; top routed in 33 min with 0 violations, ECO round stopped on RSZ-0074 after one hold buffer; no top sign-off; 1 h 26 min to the stop
     - 0.0 (top final)
     - 0
     - +2.1 (FF, top final after the ECO round of 9f75f2e by hand)
     - 0
     - 0
     - 9,145 (top)
     - signoff_1.rst
   * - signoff_2
     - both
     - second clean ``make signoff`` (commits 9f75f2e and 47f08cf): tile SIGNOFF PASS and scan shift; top ECO round with 1 clock split and 2 hold buffers, incremental ECO route stopped twice on DRT-1231; finished by hand with the ECO route from guides and the swap round of c6371a0 (35.5 min route, 0 violations), then the top's whole sign-off run
     - 0.0 (top final)
     - 0
     - +2.0 (FF, top final)
     - 0
     - 0
     - 9,146 (top)
     - signoff_2.rst
   * - handoff_2
     - both
     - hand-off views of both levels (24 files) from the signed-off build of signoff_2 at commit c6371a0, and the top's Liberty against flat timing (51 of 52 figures over 5 ps, outputs +47.1 to +69.9 ps at SS)
     -
     -
     -
     -
     -
     -
     - handoff_2.rst
   * - signoff_3
     - both
     - third clean ``make signoff`` (commit 17523c7), uninterrupted, 2 h 22 min: tile SIGNOFF PASS (27 checks) and scan shift; top routed in 35.5 min with 0 violations, ECO round by flavour swaps alone (no routing); top SIGNOFF PASS (29 checks); every project script passed; ``--release`` SIGNOFF PASS on the tile (28 checks) and the top (30 checks)
     - 0.0 (top final)
     - 0
     - +2.1 (FF, top final)
     - 0
     - 0
     - 9,149 (top)
     - signoff_3.rst
   * - handoff_3
     - both
     - hand-off views of both levels (24 files) from the signed-off build of signoff_3 at commit 17523c7, and the top's Liberty against flat timing (52 figures compared, all over 5 ps)
     -
     -
     -
     -
     -
     -
     - handoff_3.rst
   * - mutant_ring24_1
     - both
     - ``signoff run --only bench,mutants`` at both levels with an H = 200 sequence added to the ``odd`` run (commit 2c5da22): bench PASS at 11.8 s (tile) and 9.2 s (top), mutants 28 of 30 and 15 of 20 (tile), 28 of 30 and 18 of 20 (top), the ring group 24 mutant caught
     -
     -
     -
     -
     -
     -
     - mutant_ring24_1.rst
   * - handoff_liberty_1
     - both
     - hand-off views of both levels (25 files) from the build of signoff_3 with each Liberty written from flat timing with the derates, and the top's Liberty against flat timing: 64 figures compared, none optimistic beyond the margins (before: 52 of 52 optimistic by 5.4 to 75.9 ps); the flow's tile views optimistic inside the top by up to 84.7 ps
     -
     -
     -
     -
     -
     -
     - handoff_liberty_1.rst
   * - path_classes_1
     - lstm_engine
     - worst setup (SS) and hold (FF) slack of each path class, flat through both levels, on the build of signoff_3: flip-flop to flip-flop +32.8 and +2.1 ps, inputs +10.4 and +10.8 ps, into the SRAMs +18.0 and +2.4 ps, lockup latches borrowing up to 88.2 ps
     -
     -
     -
     -
     -
     -
     - path_classes_1.rst
   * - repeat_1
     - lstm_engine
     - detailed placement and tree stage twice from the 4_global database of signoff_3 at 6 threads, with the mirroring decided in a single-threaded child: byte-equal 4_place, 5_1_cts_tree and 5_1_cts (before: 19,585 against 19,586 instances mirrored)
     -
     -
     -
     -
     -
     -
     - repeat_1.rst
   * - clock_aims_1
     - lstm_engine
     - tree stage with early registers held to 32 ps (port registers 28 ps) of the mean: earliest register 46.5 to 33.9 ps ahead at the end of the stage; on the routed top of signoff_4 skew 89.3 ps and port-register spread 36.1 ps
     - 0.0 (tree)
     - 0
     - -0.9 (FF, tree)
     -
     -
     -
     - clock_aims_1.rst
   * - keepout_1
     - both
     - keep-out worked out from the hand-off abstract of signoff_3 and checked by ``make handoff-keepout``: 67 of 67 items once the tile's abstract is the one the top was built with; bump pattern cannot be drawn as 16 um pads
     -
     -
     -
     -
     -
     -
     - keepout_1.rst
   * - signoff_4
     - both
     - release 1.0.1: clean ``make signoff`` (commit 1058ee3), 2 h 26 min, tile SIGNOFF PASS (27 checks), top SIGNOFF FAIL on one SI setup path (-6.7 ps); ECO round and sign-off part run again from the routed top at commit cafedfd (6 cells to SL, no routing): top SIGNOFF PASS (29 checks), every project script passed; stages equal to a second run through the top's global route
     - 0.0 (top final)
     - 0
     - +2.0 (FF, top final)
     - 0
     - 0
     - 9,124 (top)
     - signoff_4.rst
   * - signoff_5
     - both
     - release 1.0.1: clean ``make signoff`` of commit e2f7741, 2 h 28 min, exit 0; tile SIGNOFF PASS (27 checks), top SIGNOFF PASS (29 checks), every project script passed; ``--release`` PASS on both levels (28 and 30 checks); every stage output equal to the build of signoff_4, the top's routed and final databases included
     - 0.0 (top final)
     - 0
     - +2.0 (FF, top final)
     - 0
     - 0
     - 9,124 (top)
     - signoff_5.rst
   * - handoff_loads_1
     - lstm_engine
     - the top's Liberty of release 1.0.1 against flat timing at SS, TT and FF and at 2.88, 10 and 46.08 fF: 288 figures compared, 27 beyond the margins (latest output optimistic at 46.08 fF by 1.9 to 27.2 ps, ``wgt_tready`` worst; earliest output beyond its margin by up to 3.8 ps at 46.08 fF and 2.5 ps at 2.88 fF); TT at 10 fF within its margins
     -
     -
     -
     -
     -
     -
     - handoff_loads_1.rst
   * - handoff_loads_2
     - lstm_engine
     - the top's clock-to-output tables written from flat latest delays at every load of their index (1.44 to 92.16 fF, one session per corner and load) and hold margins from the widest spread over those loads at SS, TT and FF (10 to 24 ps wider): ``make handoff-compare`` 288 figures, 1 beyond its margin (``wgt_tready`` latest output at FF, 10 fF, optimistic by 0.1 ps between index points); with the two index values around 10 fF raised by at most 0.13 ps, 288 figures and none beyond the margins
     -
     -
     -
     -
     -
     -
     - handoff_loads_2.rst
   * - bump_pads_1
     - lstm_engine
     - 16 um bump pads on a 21.6 by 19 um grid over the frozen M9 straps (253 pads, 19 um rows over the SRAM row, 38 um above); top's static drop on the top of signoff_5, ``--only ir``: 0.802% VDD, 0.755% VSS against 2.4% (0.746% and 0.709% on the release's bump positions); ``make handoff-keepout`` 77 of 77 items with both bump files
     -
     -
     -
     -
     -
     -
     - bump_pads_1.rst
   * - handoff_early_1
     - lstm_engine
     - an early Liberty of the top for each corner (earliest clock-to-output delays counted from the latest ``clk`` load, no pin capacitance on ``clk`` and the outputs), read by a parent with ``read_liberty -min``: ``make handoff-compare`` 378 figures of the late and early files, none optimistic, earliest outputs 0.0 to 0.2 ps before flat against 7.4 to 72.4 ps with the hand margins of release 1.0.1; parent hold at SS and FF 5.6 to 11.8 ps pessimistic against flat; margins file withdrawn
     -
     -
     -
     -
     -
     -
     - handoff_early_1.rst
   * - eco_bench_1
     - both
     - release 1.1 bench, model and cases on the patched RTL, ``signoff run --only design,bench,coverage,mutants`` of both ECO configurations: bench PASS at 16.0 s (tile) and 14.1 s (top), coverage 100% of lines and branches, mutants 28 of 30 and 15 of 20 (tile), 27 of 30 and 18 of 20 (top); ``make eco-bench-fault`` sees the frozen RTL fail each of the five directed cases
     -
     -
     -
     -
     -
     -
     - eco_bench_1.rst
   * - tile_views_flat_1
     - lstm_engine
     - tile views from flat timing (``make tile-views-flat``: constraint tables by clk and data slew, earliest clock-to-output in timing groups of its own, the top's derate divided out) in place of the flow's on the build of signoff_5: ``make handoff-tile-compare`` optimistic by at most 3.6 ps at the inputs and 4.9 ps at the outputs (SS), none beyond doc/tile_view_margins.txt; the top's ``signoff run --only timing`` 8 of 8 checks passed, hold at SS +7.4 ps through ``u_tile_6/res_c[1]`` (flat +5.6 ps)
     - 0.0 (top, tile views)
     -
     - +2.0 (FF, top, tile views)
     -
     -
     -
     - tile_views_flat_1.rst
   * - tile_eco_1
     - lstm_tile
     - ECO of release 1.1 on the routed tile of signoff_5 (``make eco-tile``): 12 cells, 44 changed nets, routed in two rounds of two router iterations with unchanged nets held fixed; final stage, GDS, abstract equal to 1.0.1's
     - +19.8
     - 0.0
     - +7.7 (flow report)
     -
     - 254 router markers, those of the released tile read again; 0 on changed nets
     - 4,337
     - tile_eco_1.rst
   * - eco_signoff_1
     - both
     - sign-off of release 1.1 on the build of signoff_5: ``lstm_tile_eco`` SIGNOFF PASS (28 checks, 12 cells added, 119 nets rerouted), ``lstm_engine_eco`` SIGNOFF PASS (30 checks, top unchanged, tile views from flat timing, drop 0.802% on the bump pads); every project script passing on the ECO'd design
     - 0.0 (top), +19.8 (tile)
     - 0.0
     - +2.0 (top), +4.2 (tile)
     -
     - 0
     - 4,337 (tile)
     - eco_signoff_1.rst
   * - signoff_6
     - both
     - clean ``make signoff`` of release 1.1 (commit 2c2d256), 2 h 46 min: release 1.0.1 rebuilt byte for byte (``make compare-builds``, 35 stage outputs), the tile's ECO byte for byte that of eco_signoff_1 at 4 threads in place of 12; ``lstm_tile_eco`` and ``lstm_engine_eco`` SIGNOFF PASS, ``--release`` PASS with 29 and 31 checks, every project script passing; hand-off written on this build; ``make signoff-base`` PASS on release 1.0.1's configurations
     - 0.0 (top), +19.8 (tile)
     - 0.0
     - +2.0 (top), +4.2 (tile)
     -
     - 0
     - 4,337 (tile)
     - signoff_6.rst
   * - cell_causes_1
     - both
     - cells added after synthesis by cause and the hold buffers' causes, on the build of signoff_6 (read-only): top 45,816 to 62,257 cells with 11,656 hold buffers (5,557 at scan inputs, 4,506 at SRAM inputs, 1,101 behind input ports), tile 31,768 to 33,739 with 1,496; 44% of the top's scan hops cross clock gates and carry 97% of the SI buffers; chains grouped by gate and the flow's extra 15 ps removed would leave about 3,200 at the top (estimate)
     -
     -
     -
     -
     -
     - 9,124 (top), 4,337 (tile)
     - cell_causes_1.rst
   * - power_split_1
     - both
     - standard-cell power of release 1.1 (build of signoff_6) split by level, unit and class at TT, classes within 0.0074 mW of power_ratio at every load: clock network 37.9% of full load (tree cells 25.6 mW, register clock pins 15.7 mW), 49.0% of partial, 90.4% of idle; lane array 62.0% of full load; hold buffers 2.3%, broadcast trees 3.0%
     -
     -
     -
     -
     -
     -
     - power_split_1.rst
   * - hold_fix_1
     - both
     - tree stage and global route on release 1.1's placement: SRAM clocks fed from further up the register tree to 28 ps ahead of the mean arrival, chains ordered by clock leaf, 2,777 and 597 hold buffers at the top (release 1.1: 10,908 and 748), 53,989 cells; the 1.2 tile with chains stitched by clock gate 247 and 24 hold buffers
     - 0.0 (top, flow's constraints)
     - 0.0
     - +4.7 (top)
     - 0
     - not run
     - 8,522 (top)
     - hold_fix_1.rst
   * - clock_power_1
     - both
     - tree stage with smaller clock buffers on release 1.1's placement: BUFx4f leaves and BUFx8 levels took 13% (tile, clusters of 30) and 20% (top) off a probe's tree power with the register spread kept
     - +5.9 (tile)
     -
     -
     - not run
     - not run
     -
     - clock_power_1.rst
   * - router_markers_1
     - lstm_tile
     - release 1.0.1's tile routed again from its global route with the clock nets' rules at the layers' own width and spacing below M4 (flow/scripts/detail_route.tcl), final stage; a new router session reads 0 markers (254 on release 1.0.1), and one added buffer routes in one session with unchanged nets fixed to 0 markers (DRT-1231 in the third iteration on release 1.0.1)
     - +19.1
     - 0.0
     - +7.2
     -
     - 0
     - 4,336
     - router_markers_1.rst
   * - eco_route_1
     - lstm_tile
     - the ECO's route step in one session on release 1.2's tile (clean build of b8e66d8): a new router session reads 0 markers, and one added buffer routes with every other net held fixed to 0 markers after the first iteration (523 s at 4 threads) with no held net's wires changed; on release 1.0.1's tile the same check fails with DRT-1231 in the third iteration after 254 markers
     -
     -
     -
     -
     - 0
     -
     - eco_route_1.rst
   * - signoff_7
     - both
     - first build of release 1.2 (clean ``make signoff`` of b8e66d8): top 53,108 cells with 2,214 hold buffers (release 1.1: 62,257 and 11,656), tile 32,755; full load 106.6 mW; tile sign-off failed on clock-pin slew (fixed at 8eac026 and passed on the rebuilt tile), the top's ECO route killed for memory, flat skew 158.7 ps from SRAM clocks routed 86 to 100 ps earlier than estimated, outlines not release 1.1's (held at 1f0358c)
     - 0.0 (top, flat), +18.4 (tile)
     - 0.0
     - -5.1 (top, flat, before the ECO round), +7.1 (tile)
     - 0
     - 0 (router)
     - 4,237 (tile)
     - signoff_7.rst
   * - scan_enable_1
     - lstm_engine
     - placement of a clean build of 086c766 in mode ``shift`` with ``scan_en`` free: a 66-buffer fanout-repair chain missed the 10 ns cycle from ``scan_en`` by 892.5 ps; with the top's ``scan_en`` tree (758 buffers in 3 levels, commit 54262eb) the worst shift path had +4,191.1 ps
     - -892.5 (shift), then +4,191.1 (shift)
     - -156,792.2 (shift), then 0.0
     - +20.2 (SS)
     -
     -
     -
     - scan_enable_1.rst
   * - sram_clock_1
     - lstm_engine
     - global route of the same build's top: SRAM clocks 98 to 105 ps earlier than the tree stage's estimate; the global-route step stopped the stage's repair with EST-0104 twice and ``insert_buffer`` crashed (signal 8) before the form that repairs first and edits after; on the tree stage's aim hold repair put in 1,094 buffers at the SRAM inputs before it was stopped, so the aim is 12 ps further ahead
     -
     -
     - -17.0 (FF, SRAM inputs, when stopped)
     - 0
     -
     -
     - sram_clock_1.rst
   * - signoff_8
     - both
     - clean ``make signoff`` of 0e91708 (release 1.2 with the configuration beat mended and ``scan_en`` timed): tile SIGNOFF PASS with 32,985 cells; top 56,623 cells at global route with 2,035 and 1,623 hold buffers, over its goal of 55,000; its ECO route never finished (killed at two session ends); its first final stage fails the flat insertion delay and skew (631.5 ps, 133.5 ps)
     - +22.4 (tile), 0.0 (top, global route)
     - 0.0
     - +4.4 (tile), +1.5 (top, global route)
     - 0 (top)
     -
     - 4,271 (tile), 8,700 (top, global route)
     - signoff_8.rst
   * - signoff_9
     - lstm_engine
     - the top of 0e91708's build again from its tree stage, with HB delay cells for hold repair (tree stage and global route of 4988577, the rest of 122f717): 55,033 cells with 2,054 hold cells (56,623 and 3,658 before); routed to 0 markers, ECO round by flavour swaps; sign-off fails on one port register's clock (51.4 ps ahead of the mean, limit 41.65 ps); flat insertion delay 630.4 ps and skew 131.2 ps against 595 and 100; full load 108.0 mW
     - 0.0 (flat), -6.2 (global route)
     - 0.0
     - +2.7 (flow), +1.3 (flat), -1.9 (before the ECO round)
     - 0
     - 0 (router)
     - 8,645 (top)
     - signoff_9.rst
   * - signoff_10
     - lstm_engine
     - the ECO round on a copy of signoff_9's routed top (build A): two SL clock buffers of ``g_column[5]``'s ``cprev`` branch swapped to R; every port register within 36.2 ps of the mean (limit 41.65); sign-off OPEN, only placed_cells open (55,033); the tile's ``--release`` PASS
     - 0.0
     - 0.0
     - +2.7 (flow and sign-off), +1.8 (flat)
     - 0
     - 0 (sign-off)
     - 8,645 (top)
     - signoff_10.rst
   * - signoff_10 B
     - lstm_engine
     - the whole ECO round on another copy: the same clock swaps, 100 hold cells taken out, 2 buffers at ``u_bank_7``; 103 nets routed with the rest held (7,629 s, 0 markers); 54,935 cells, goal met; sign-off FAIL only on the placed_cells pending row, every other check passing
     - 0.0
     - 0.0
     - +2.8
     - 0
     - 0 (sign-off)
     - 8,635 (top)
     - signoff_10.rst
   * - signoff_11 B
     - lstm_engine
     - ``signoff run --release`` on build B of signoff_10 with no pending row: SIGNOFF PASS, 30 checks, 54,935 cells; its hand-off written, comparison 378 figures with none optimistic, keep-out 77 items
     - 0.0
     - 0.0
     - +2.8
     - 0
     - 0 (sign-off)
     - 8,635 (top)
     - signoff_11.rst
   * - signoff_11 clean
     - lstm_engine
     - clean ``make signoff`` of ead3dfb, resumed twice from its stamps: the flow to the top's final database; ECO round took 100 of 609 qualifying hold cells out and routed 103 nets with the rest held (3,339 s, 0 markers); 54,930 cells; sign-off not ended
     - 0.0
     - 0.0
     - +2.1 (flow)
     - 0
     - 0 (router)
     - not read
     - signoff_11.rst
   * - register_trunk_1
     - lstm_engine
     - global route (branch ``register-trunk``, on the placement of signoff_12): the register tree fed from the port by two BUFx12f repeaters in place of four wire buffers, the tile trunk delayed when the registers are past their aim, offset 228 ps; registers' mean and latest arrival 537.9 and 586.6 ps at the tree stage (clean build 581.1 and 630.3), 557.7 and 603.5 ps at global route (599.6 and 644.4); 55,201 cells at global route (+173), overflow 0; not routed
     - -2.7
     - -4.0
     - +0.9
     - 0
     - not run
     - 8,662 (top)
     - register_trunk_1.rst
   * - signoff_12
     - both
     - clean ``make signoff`` of 4ba9d4e in 3 h 58 min on a new machine: tile SIGNOFF PASS (27 checks, 32,985 cells), top SIGNOFF PASS (29 checks, 54,930 cells); flat timing, path classes, scan shift, reset, activity, gating, SLVT, floorplan pass; clock tree FAIL (627.9 ps, 130.1 ps), power FAIL (108.06 mW); cells by cause FAIL in the build, PASS at 0164e5a
     - 0.0
     - 0.0
     - +2.1
     - 0
     - 0 (sign-off)
     - 8,634 (top)
     - signoff_12.rst
   * - bench_gaps_1
     - lstm_engine
     - RTL bench only: the run ``config_gaps`` (idle cycles inside configuration packets) passes at seeds 1 to 3 in 48,174 cycles at seed 1, and its first error on the embedding input with line 177's fault is the line its script names; ``signoff run --only lock,design,bench,coverage,mutants`` PASS at both levels with it as the top's extra bench (mutants 27 of 30 and 18 of 20 at the top); the clear on a step beat, taken out alone, passes all thirteen runs
     -
     -
     -
     -
     -
     -
     - bench_gaps_1.rst
