Release 1.1: clean build of the release commit
==============================================

``make signoff`` ran from commit 2c2d256 on a new checkout with an empty build folder, from 23:04:55 to 01:51:22 UTC (2 h 46 min 27 s), with no stop and no manual step, and exited 0.
It built release 1.0.1 from its frozen RTL and scripts, made the ECO of release 1.1 on the routed tile in the patched copy build/eco, and signed off both ECO configurations: SIGNOFF PASS on ``lstm_tile_eco`` (27 checks) and ``lstm_engine_eco`` (29 checks), and every project script passed on the ECO'd databases.
In the new checkout the lock check had no locked files to compare with and was not applicable; the release runs below ran in the project's own checkout on this build, where it passed.
Commit 2c2d256 is the last commit of the flow, the patches and the project's scripts; later commits change only documents and records.

Part times
----------

From build/signoff_times.txt, with the schedule of ``make signoff`` (Makefile): the tile side (``eco_bench_fault`` to ``scan_shift_tile``) ran beside ``engine_flow``, and the top's scripts (``gate_activity`` to ``layout_picture``) beside ``engine_signoff``.

::

   start 2026-12-26T23:04:55Z
   tile_tree           529 s exit 0
   tile_flow          1255 s exit 0    (beside engine_place)
   engine_place       1268 s exit 0
   eco_bench_fault      16 s exit 0    (beside engine_flow, as are the next three)
   eco_tile           3899 s exit 0    (4 threads)
   tile_signoff       1161 s exit 0
   scan_shift_tile     142 s exit 0
   engine_flow        4377 s exit 0
   eco_engine           26 s exit 0
   gate_activity      1055 s exit 0    (beside engine_signoff, as are the next four)
   measure            1331 s exit 0
   scan_shift_engine   541 s exit 0
   reset_x               2 s exit 0
   layout_picture       17 s exit 0
   engine_signoff     2842 s exit 0
   end 2026-12-27T01:51:22Z exit 0

   top stages   4_global 728 s   4_place 202 s   5_1_cts 289 s   5_2_grt 709 s   5_3_route 2,859 s   6_final 124 s
                5_4_eco 109 s   6_final 113 s   6_gds 24 s   timing 78 and 70 s
   tile stages  4_global 167 s   4_place 49 s   5_1_cts 141 s   5_2_grt 138 s   5_3_route 953 s   6_final 44 s
   tile ECO     1_synth 106 s   5_4_eco 37 s   route rounds 1,251 and 1,442 s   6_final 59 s   6_gds 7 s
                views 84 s   timing 46 and 47 s   touched paths 49 s   tile views from flat timing about 13 min

The critical path of the run was the tile side: from the end of ``engine_place`` it took 5,218 s, against 4,377 s for ``engine_flow``, because the ECO's two route rounds ran at 4 threads beside the top's detailed route at 14.
Most stages of release 1.0.1 took longer than in runs/signoff_5.rst (the top's detailed route 2,859 s against 2,487 s, its global route 709 s against 762 s), with the same outputs (below).
The whole run took 18 minutes longer than release 1.0.1's (2 h 28 min) and stays within the 6 hours.

Runs compared
-------------

::

   make compare-builds REPEAT_BUILD=/var/cache/alvaldi-clean5
   PASS compare_builds: 35 stage outputs the same

   sh scripts/compare_builds.sh build/eco/build /var/cache/alvaldi-build/eco/build
   PASS compare_builds: 16 stage outputs the same

The first comparison sets this build's release 1.0.1 stages against those of runs/signoff_5.rst, the clean build of release 1.0.1 at commit e2f7741: every database, netlist, guide, abstract and timing view of both levels up to the ECO's start, the top's 5_3_route.odb, 5_4_eco.odb and 6_final.odb among them, is byte for byte the same.
So the frozen RTL and scripts still rebuild release 1.0.1.

The second sets the ECO's outputs in build/eco against those of runs/eco_signoff_1.rst (the copy in /var/cache/alvaldi-build), where the ECO ran at 12 threads on a copy of the build of runs/signoff_5.rst: the patched synthesis, the ECO's placement and both route rounds (5_4_eco_preroute.odb, 5_4_eco_round0.odb, 5_4_eco_round1.odb, 5_4_eco.odb), the tile's 6_final.odb and netlist, its abstract and both sets of views (the flow's and those from flat timing), and the top's database in the copy are byte for byte the same.
The ECO therefore repeats, at 4 and at 12 threads, and every figure of runs/tile_eco_1.rst and runs/eco_signoff_1.rst stands for this build.

The ECO
-------

As in runs/tile_eco_1.rst, from build/eco/build/lstm_tile/reports (5_4_eco_cells.txt, 5_4_eco_nets.txt, 5_4_eco_round0.txt and _round1.txt, 5_4_eco_paths_before.txt, 6_final_eco_paths.txt):

* 12 cells added, an OR4x1, a NOR3x1 and an AO21x1 for each slot, in the least filled 4 um square near each slot's h registers and their drivers, every other cell locked; no flip-flop added, none moved or removed.
* 44 changed nets routed in round 0 (1,251 s at 4 threads, 376 s at 12 in runs/tile_eco_1.rst), 6 more in round 1 (1,442 s and 380 s), the nets of the markers that round 0 left on changed nets; sign-off counts 119 nets with changed wires (limit 200).
* Router markers: 254 after round 1, the markers of the released tile that a new router session reads, none on a changed net; the sign-off deck's drc check passes the ECO'd tile and top.
* Touched paths, the D pins of the 32 h result registers, worst of all 32 before and after: setup at SS 450.1 to 352.6 ps, hold at FF 58.7 to 62.0 ps, setup at FF 621.7 to 566.0 ps, hold at SS 130.7 to 134.5 ps.

Sign-off
--------

::

   SIGNOFF PASS lstm_tile_eco: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lstm_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   tile  frozen: 12 cells added, 0 moved, 0 removed, 0 resized, 119 nets rerouted; setup +19.8 ps (SS), hold +4.2 ps (FF)
   top   frozen: 0 cells added, 0 nets rerouted; setup 0.0 ps (SS), hold +2.0 ps (FF), +7.5 ps at SS
   drop  top 0.802% (bump pads), tile 0.466%; power at TT, workload 177.52 mW (top, SRAMs estimated), 6.587 mW (tile)
   mutants  tile 28 of 30, control 15 of 20; top 27 of 30, control 18 of 20

Every figure of both reports equals runs/signoff.csv as recorded from runs/eco_signoff_1.rst, so ``--record`` left it unchanged.

Project scripts on the ECO'd design, in build/eco:

::

   PASS flat_timing: flat setup at SS, WNS 0.0 ps; flat hold at FF, WNS 2.0 ps
   PASS path_classes: setup at SS by class, worst 0.0 ps (into lockup latches), 9 of 16 lockup latches borrowing
        up to 100.5 ps, flip-flop to flip-flop 40.4 ps; hold at FF by class, worst 2.0 ps (top flip-flop to flip-flop)
   PASS clock_tree: insertion 566.0 ps, skew 89.3 ps at SS
   PASS power_ratio: full load 110.8604 mW; idle at 7.2% of full load; partial at 37.4% of full load
   PASS gating_coverage: 97.4% of the engine's flip-flops are clock gated
   PASS vt_share: SLVT 3.6% of the engine's cells
   PASS floorplan: 59.79% and 53.99% starting utilization; channels 9.94 to 10.04 um
   ACTIVITY PASS (gate-level activity of the ECO'd netlists with the bench of release 1.1)
   SCAN_SHIFT PASS lstm_tile in 139 s
   SCAN_SHIFT PASS lstm_engine in 532 s
   RESET_X PASS in 1 s

Release runs
------------

``signoff run --release`` on the databases of this build, from the project's checkout with its build folder linked to this build (the lock check needs the locked files beside the project):

::

   signoff run signoff/lstm_tile_eco.toml --release -j 4 --out build/signoff_release/lstm_tile_eco
   SIGNOFF PASS lstm_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   signoff run signoff/lstm_engine_eco.toml --release -j 10 --out build/signoff_release/lstm_engine_eco
   SIGNOFF PASS lstm_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both record checks passed (19 of 19 figures within 2% of runs/signoff.csv).
Each release run drew the same mutants as the sign-off run above and left the same survivors (tile 28 of 30 and 15 of 20 caught, top 27 of 30 and 18 of 20, the top's survivors 4, 24 and 27 of the draw and 108 and 110 of the control draw).

Hand-off
--------

In the new checkout, on this build:

::

   make eco-run ECO_TARGETS="-j 3 handoff"
   build/handoff/MANIFEST.txt: 27 files, commit 2c2d256 with the patches of eco/
   make eco-run ECO_TARGETS="-j 3 handoff-compare handoff-parent"
   PASS handoff_compare: 378 figures compared (234 of late files, 144 of early files), 0 optimistic
   PASS handoff_parent: 6 output groups at SS, none with more hold slack under the Liberty pair
   PASS handoff_parent: 6 output groups at FF, none with more hold slack under the Liberty pair
   make eco-run ECO_TARGETS="handoff-keepout handoff-tile-compare HANDOFF_TILE_VIEWS=build/lstm_tile/views_flat HANDOFF_TILE_MARGINS=doc/tile_view_margins.txt"
   PASS keepout_check: 77 items
   PASS tile_pin_compare: 2000 pins at SS, 47 optimistic rows, none of views_flat beyond its margins
   PASS tile_pin_compare: 2000 pins at FF, 48 optimistic rows, none of views_flat beyond its margins

The 27 files against those of runs/handoff_eco_1.rst, written at commit 1f6b12f on the copy of the build of release 1.0.1:

* Liberty files (late and early, both levels, every corner), LEF files and netlists: byte for byte the same.
* SPEF files: the same apart from the date line.
* GDS files: different bytes, and klayout's LayoutDiff (klayout.db.LayoutDiff.compare, default flags) finds both levels' layouts the same.
* The top's SDC files (func and shift): the same lines, with the ``set_timing_derate`` lines of the SRAM models in another order, since the writer's order of those lines is not fixed; the tile's SDC files are the same.

Every report of the comparisons (build/eco/build/handoff_work: compare, parent, tile_pins, keepout; 43 files) is byte for byte that of runs/handoff_eco_1.rst, so its tables stand for this build: the tile views are at most 3.6 ps optimistic at the inputs and 4.9 ps at the outputs inside the top (margins 5.0 ps, 10.5 ps on ``scan_out``), and a parent's hold check with the Liberty pair is 5.6 to 11.8 ps pessimistic.

Release 1.1 against release 1.0.1
---------------------------------

Both columns from clean builds: release 1.0.1 from runs/signoff_5.rst, release 1.1 from this run.

.. table:: Release 1.1 against release 1.0.1

   ===============================================  ============================  ============================
   figure                                           1.0.1                         1.1
   ===============================================  ============================  ============================
   h range                                          -128 to 127                   -127 to 127
   clean ``make signoff``                           2 h 28 min                    2 h 46 min
   sign-off checks passed (clean run, release)      27 and 29; 28 and 30          27 and 29; 29 and 31
   tile setup, hold (sign-off)                      +19.8, +4.2 ps                +19.8, +4.2 ps
   tile touched paths, setup SS, hold FF            450.1, 58.7 ps                352.6, 62.0 ps
   tile cells placed, cell area                     33,727, 4,336.0 um2           33,739, 4,337.4 um2
   tile wire length                                 123,808 um                    124,155 um
   tile power at TT, workload                       6.566 mW                      6.587 mW
   tile static drop                                 0.466% VDD, 0.458% VSS        0.466% VDD, 0.458% VSS
   top views of the tile in sign-off                flow's (optimistic)           from flat timing
   top setup, hold (sign-off)                       0.0, +2.0 ps                  0.0, +2.0 ps (hold at SS +7.5 ps)
   top static drop, 2.4% share                      0.746% VDD, 0.709% VSS        0.802% VDD, 0.755% VSS on bump pads
   top power at TT, workload (with SRAM estimate)   177.3 mW                      177.5 mW
   flat timing through both levels                  0.0 ps setup, +2.0 ps hold    0.0 ps setup, +2.0 ps hold
   insertion delay, skew at SS (flat)               566.0 ps, 89.3 ps             566.0 ps, 89.3 ps
   idle, partial of full load                       7.3%, 37.5% of 110.4 mW       7.2%, 37.4% of 110.9 mW
   clock-gated flip-flops, SLVT share               97.4%, 3.6%                   97.4%, 3.6%
   mutants caught, tile and top                     28 of 30 and 28 of 30         28 of 30 and 27 of 30
   bench time, tile and top                         12.0 s, 12.9 s                11.8 s, 12.6 s
   scan shift, tile and top                         161 s, 560 s                  139 s, 532 s
   ===============================================  ============================  ============================

The top's mutant 27 (the reset value of the weight feeder's ``step_q`` with bit 3 inverted) stays a survivor, as in runs/eco_bench_1.rst: the proof that set it aside in release 1.0.1 ran out of its CPU time on the patched RTL.

Release 1.0.1's configurations
------------------------------

``make signoff-base`` then signed off release 1.0.1's own configurations on the same build, in the new checkout:

::

   tile_signoff_base    1151 s exit 0
   engine_signoff_base  3373 s exit 0
   SIGNOFF PASS lstm_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lstm_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

These are the 27 and 29 checks of runs/signoff_5.rst less the lock check, which the new checkout could not run, and every recorded figure equals runs/signoff.csv.
``make signoff`` does not include these runs: with them it would take about 4 h 02 min here (2 h 46 min and 1 h 15 min), still within the 6 hours, but release 1.0.1's databases are byte for byte those of runs/signoff_5.rst, whose sign-off stands, so they run on demand by ``make signoff-base``.
