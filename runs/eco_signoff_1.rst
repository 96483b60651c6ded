Sign-off of release 1.1 on the build of release 1.0.1
=====================================================

Release 1.1 was built and signed off on a copy of the build folder of runs/signoff_5.rst, the clean ``make signoff`` of release 1.0.1 (commit e2f7741), whose stage outputs that build had shown equal to two earlier runs.
The copy's ``lstm_tile`` and ``lstm_engine`` folders were not rebuilt: every make of the flow found them up to date.
The ECO and the sign-off ran from commits 912bac4 (the tile) and 6c8385b (the top and the project's scripts), which differ only in the top's frozen start, the copy of the top's database and documents.
``signoff run --release`` passed on both configurations, and a clean ``make signoff`` of the release commit has not run yet.

What ran
--------

::

   make eco-tile THREADS=12          ECO of the tile, final stage, GDS, abstract, timing, tile views from flat timing
   make eco-engine                   top of release 1.0.1 with the ECO'd tile, GDS streamed again
   signoff run signoff/lstm_tile_eco.toml --record -j 6 --out build/signoff/lstm_tile_eco
   signoff run signoff/lstm_engine_eco.toml --record -j 10 --out build/signoff/lstm_engine_eco
   make eco-run ECO_TARGETS="gate-activity GATE_JOBS=3"
   make eco-run ECO_TARGETS="-k measure"
   make eco-run ECO_TARGETS="scan-shift-tile scan-shift-engine GATE_JOBS=2"
   make eco-run ECO_TARGETS="reset-x"
   make eco-run ECO_TARGETS="layout-picture"

.. table:: Part times

   ==================================  ==========
   part                                wall time
   ==================================  ==========
   tile synthesis of the patched RTL   99 s
   ECO stage and two route rounds      784 s
   final stage to timing reports       180 s
   tile views from flat timing         about 25 min at 12 jobs
   tile sign-off                       about 12 min at 6 jobs
   top GDS streamed again              about 1 min
   top sign-off                        3,179 s at 10 jobs
   gate-level activity                 about 25 min at 3 jobs
   measurements                        about 25 min
   scan shift, tile and top            93 s and 741 s
   four-state reset                    2 s
   ==================================  ==========

The tile's ECO is described in runs/tile_eco_1.rst.

Sign-off
--------

::

   SIGNOFF PASS lstm_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lstm_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The first tile run failed its frozen check on the exception for fill cells, which matched no change, because the final stage fills the freed sites with fillers of the same names; the exception was taken out and the run repeated.
The top's first run could not start its frozen check, because the copy's database was a link to the released one (``frozen.start is the final layout itself``), and then a byte-for-byte copy of it; the frozen start is now the released top's DEF.

.. table:: Frozen checks and goals

   ======  ====================================================================  ===================================================
   level   kept unchanged                                                        goals
   ======  ====================================================================  ===================================================
   tile    ports, pins, pin order, outline, clock tree, placement                12 cells added (at most 64), 0 moved, 0 removed, 119 nets rerouted (at most 200)
   top     ports, netlist, placement, clock tree, base layers, pins, pin order,  0 cells added, 0 nets rerouted
           outline
   ======  ====================================================================  ===================================================

The tile's equivalence check proved 2,795 of 2,795 registers' next states of the ECO'd netlist equal to the patched RTL synthesized, and the rtl check compared it with the patched RTL.
The top's ``levels`` check read the tile's passing report, and its ``macros`` check found the tile's Liberty and model equal to the LEF that the top was built with.

.. table:: Release 1.1 against release 1.0.1 (runs/signoff_5.rst), both on the same 1.0.1 build

   ===============================================  ============================  ============================
   figure                                           1.0.1                         1.1
   ===============================================  ============================  ============================
   tile setup, hold (sign-off)                      +19.8, +4.2 ps                +19.8, +4.2 ps
   tile cells placed, cell area                     33,727, 4,336.0 um2           33,739, 4,337.4 um2
   tile wire length                                 123,808 um                    124,155 um
   tile power at TT, workload                       6.566 mW                      6.587 mW
   tile static drop                                 0.466% VDD, 0.458% VSS        0.466% VDD, 0.458% VSS
   top setup, hold (sign-off)                       0.0, +2.0 ps                  0.0, +2.0 ps (hold at SS +7.5 ps through u_tile_6/res_c[1])
   top static drop, 2.4% share                      0.746% VDD, 0.709% VSS        0.802% VDD, 0.755% VSS on the bump pads
   top power at TT, workload (with SRAM estimate)   177.3 mW                      177.5 mW
   flat timing through both levels                  0.0 ps setup, +2.0 ps hold    0.0 ps setup, +2.0 ps hold
   insertion delay, skew at SS (flat)               566.0 ps, 89.3 ps             566.0 ps, 89.3 ps
   idle, partial of full load                       7.3%, 37.5% of 110.4 mW       7.2%, 37.4% of 110.9 mW
   clock-gated flip-flops, SLVT share               97.4%, 3.6%                   97.4%, 3.6%
   mutants caught, tile and top                     28 of 30 and 28 of 30         28 of 30 and 27 of 30
   bench time, tile and top                         12.0 s, 12.9 s                about 15 s each
   ===============================================  ============================  ============================

The top was signed off with the tile views written from flat timing (build/eco/build/lstm_tile/views_flat), where release 1.0.1's sign-off read the flow's optimistic views.
Its worst setup (0.0 ps into the lockup latches) and worst hold (+2.0 ps at FF) are those of flat timing; hold at SS is now set by a tile output, ``u_tile_6/res_c[1]``, at +7.5 ps, where flat timing reads +5.6 ps (runs/tile_views_flat_1.rst).
The top's drop rose by 0.06 points on the bump pads of release 1.1, worst now at ``u_weight_feeder/delaybuf_59_clk`` between the weight buffers, because the SRAM row has fewer pads (runs/bump_pads_1.rst).
The power ratios moved by 0.1 points, because the changed values of h change the activity.
The top's mutant 27, the reset value of the weight feeder's ``step_q`` with bit 3 inverted, survived where release 1.0.1 had set it aside after a proof, because the proof ran out of time on the patched RTL (runs/eco_bench_1.rst).

Release runs
------------

``signoff run --release`` on the same databases, after the figures of both runs had been recorded in runs/signoff.csv:

::

   signoff run signoff/lstm_tile_eco.toml --release -j 3 --out build/signoff_release/lstm_tile_eco
   SIGNOFF PASS lstm_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   signoff run signoff/lstm_engine_eco.toml --release -j 8 --out build/signoff_release/lstm_engine_eco
   SIGNOFF PASS lstm_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

Project scripts on the ECO'd design
-----------------------------------

All ran in the copy build/eco, where ``build/lstm_tile`` is the ECO'd tile and ``build/lstm_engine`` the released top with the new GDS:

::

   PASS flat_timing: flat setup at SS, WNS 0.0 ps; flat hold at FF, WNS 2.0 ps
   PASS path_classes: setup at SS by class, worst 0.0 ps (into lockup latches), 9 of 16 lockup latches borrowing up to 100.5 ps, flip-flop to flip-flop 40.4 ps; hold at FF by class, worst 2.0 ps (top flip-flop to flip-flop)
   PASS clock_tree: insertion 566.0 ps, skew 89.3 ps at SS
   PASS power_ratio: full load 110.8604 mW; idle at 7.2% of full load; partial at 37.4% of full load
   PASS gating_coverage: 97.4% of the engine's flip-flops are clock gated
   PASS vt_share: SLVT 3.6% of the engine's cells
   PASS floorplan: lstm_tile starting_utilization PASS, 59.79% ...; lstm_engine tile_channels PASS, widest 10.04 um, limit 12.0
   SCAN_SHIFT PASS lstm_tile in 93 s
   SCAN_SHIFT PASS lstm_engine in 741 s
   RESET_X PASS in 2 s

The gate-level activity ran the bench of release 1.1 on the ECO'd netlists (``ACTIVITY PASS``).

Not run
-------

* A clean ``make signoff`` of the release commit, and so ``make compare-builds`` of its stages against release 1.0.1's, the part times of the whole run and the release runs on its databases.
* The sign-off of release 1.0.1's own configurations on this copy, which is runs/signoff_5.rst unchanged.
