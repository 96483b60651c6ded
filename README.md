# Alvaldi-LSTM engine

Alvaldi-LSTM is the eight-layer LSTM wavefront engine of a data-center translation accelerator, built on the ASAP7 kit for a 1.2 GHz core clock (833 ps at SS, 0.63 V, 100 C).
Eight copies of one hardened tile, `lstm_tile`, each run one layer for four sentence slots with 16 INT8 multiply-accumulate lanes, piecewise-linear sigmoid and tanh and the Q4.12 cell update.
The top, `lstm_engine`, holds the two 256x256 weight buffers, the eight 256x128 state banks, the stream interfaces, the sequencer and the embedding ring.
The specification is doc/spec.rst, the port-level interface doc/interface.rst, and the review result doc/design_review.rst.

![signed-off top, runs/signoff_3.rst (scripts/layout_picture.py on 6_final.def)](runs/engine_signoff_3.png)

**Status: both levels are signed off by one uninterrupted `make signoff` from a clean checkout (runs/signoff_3.rst, commit 17523c7).** It rebuilt the tile and the top to GDS in 2 h 22 min, the top's ECO round included, gave SIGNOFF PASS on `lstm_tile` (27 checks) and `lstm_engine` (29 checks), and every project script passed on the same databases. signoff/pending is empty. The RTL is frozen at commit e973d7b, with the outlines in doc/spec.rst (Floorplan, Outlines at RTL freeze).

- Closed: sign-off of both levels, flat timing through both levels with the worst slack of each path class (runs/path_classes_1.rst), insertion delay and skew, power ratios, gating, SLVT share, floorplan, scan shift of every chain and the four-state reset, all from the build of runs/signoff_3.rst.
- Hand-off: `make handoff` writes both levels' views from that build, the Liberty of each level from its flat timing with the derates, and `make handoff-compare` finds the top's Liberty never optimistic against flat timing but for the hold margins at its outputs (runs/handoff_liberty_1.rst; the views of release 1.0 in runs/handoff_3.rst).
- Open: the items under Open below. None is a check of the sign-off command or of the project's scripts.

Every figure in the table comes from the build of runs/signoff_3.rst at commit 17523c7, unless its row names another run.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| step period, 8 layers, H = 32 | at most 2240 cycles | 2240 | runs/signoff_3.rst (sign-off bench, both levels) |
| bench runs on RTL | all pass, under 40 s together | 12 of 12 runs at each level in the sign-off bench check, 9.2 s (top) and 11.8 s (tile) with the H = 200 sequence of `odd` | runs/mutant_ring24_1.rst |
| mutants, lstm_tile | 26 of 30, 14 of 20 control | 28 of 30, 15 of 20 | runs/mutant_ring24_1.rst |
| mutants, lstm_engine | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 (the check set one mutant of each draw aside and found one control mutant equivalent); the ring group 24 mutant is caught by `odd` | runs/mutant_ring24_1.rst |
| line and branch coverage | at least 90% | 100%, 100% at both levels (top 739 lines and 218 branches, tile 155 and 28) | runs/signoff_3.rst |
| whole sign-off run, lstm_tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks; `--release`: SIGNOFF PASS, 28 checks | runs/signoff_3.rst |
| whole sign-off run, lstm_engine | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release`: SIGNOFF PASS, 30 checks | runs/signoff_3.rst |
| whole `make signoff` from a clean checkout | within 6 h, 5 h if it can | 2 h 22 min, exit 0 | runs/signoff_3.rst |
| placed setup WNS, lstm_tile, SS, func | within 5% of 833 ps (-42 ps) | +11.0 ps | runs/tile_place_2.rst, commit a7f2494 |
| placed setup WNS, lstm_engine, SS, func | within 5% of 833 ps (-42 ps) | +12.9 ps (TNS 0) | runs/signoff_3.rst (4_place) |
| routed setup and hold, lstm_tile | 0 or better | +19.8 ps SS, +4.2 ps hold | runs/signoff_3.rst |
| routed setup and hold, lstm_engine | 0 or better | setup 0.0 ps, hold +2.1 ps (sign-off, all corners and both modes); flat through both levels setup 0.0 ps at SS, hold +2.1 ps at FF | runs/signoff_3.rst |
| path class, flat through both levels: top flip-flop to flip-flop | 0 or better, setup at SS and hold at FF | setup +32.8 ps, hold +2.1 ps | runs/path_classes_1.rst |
| path class: into and out of the 16 scan lockup latches | 0 or better | into them setup 0.0 ps, with 9 latches borrowing up to 88.2 ps, hold +116.8 ps; out of them setup +313.5 ps, hold +341.9 ps | runs/path_classes_1.rst |
| path class: into the top's clock-gate enables | 0 or better | setup +382.8 ps, hold +47.2 ps | runs/path_classes_1.rst |
| path classes: top to tile, tile to top | 0 or better | top to tile setup +142.6 ps, hold +13.8 ps; tile to top setup +326.2 ps, hold +17.3 ps | runs/path_classes_1.rst |
| path class: tile to tile | 0 or better | no paths at either corner | runs/path_classes_1.rst |
| path classes: into and out of the SRAMs | 0 or better | into them setup +18.0 ps, hold +2.4 ps; out of them setup +214.0 ps, hold +158.1 ps (estimates, typical-only SRAM models) | runs/path_classes_1.rst |
| path classes: inputs, outputs | 0 or better | inputs setup +10.4 ps, hold +10.8 ps; outputs setup +120.9 ps, hold +50.6 ps | runs/path_classes_1.rst |
| path class: inside a tile, flat | 0 or better | setup +19.8 ps, hold +7.7 ps | runs/path_classes_1.rst |
| cells per tile | about 24,000 in the requirements; 31,768 planned (synthesis of the frozen RTL) | 31,768 synthesized; 33,727 placed and routed | runs/signoff_3.rst |
| top's own cells | about 17,000 in the requirements; 45,816 planned (synthesis of the frozen RTL) | 45,816 synthesized; 62,642 placed and routed after the ECO round | runs/signoff_3.rst |
| whole engine, placed cells (all_levels_cells) | about 209,000 in the requirements; 299,960 planned | 332,458 (the top's 62,642 and eight tiles of 33,727) | runs/signoff_3.rst |
| starting utilization, channels | 60% tile, 54% top; channels at most 12 um | 59.79%, 53.99%; channels 9.94 to 10.04 um | runs/signoff_3.rst (make measure) |
| insertion delay, skew | 595 ps, 100 ps through the hierarchy | 560.3 ps and 95.3 ps at SS, flat through both levels | runs/signoff_3.rst (make measure) |
| clock pin slew at TT | at most 60 ps | 52.1 ps | runs/signoff_3.rst (sign-off clocks) |
| power at idle, partial load | 15%, 40% of full load | idle 7.1%, partial 37.4% of 110.3 mW standard-cell power at full load (TT, gate-level activity); SRAMs 33.6 mW apart (estimate) | runs/signoff_3.rst (make measure) |
| clock-gated flip-flops | at least 90% | 97.4% of the engine's 36,605 flip-flops | runs/signoff_3.rst |
| SLVT share | at most 35% of cells | 3.6% of the engine's 332,458 cells | runs/signoff_3.rst |
| static IR drop | 2.4% top, 0.6% tile, 3% per rail in all (first split 2% and 1%, moved after runs/tile_route_2.rst) | top 0.746% VDD, 0.727% VSS; tile 0.466% VDD, 0.458% VSS (estimates, SRAM power from the macro figures) | runs/signoff_3.rst |
| reset in four-state simulation | no unknown control output | passes (28 control outputs, 4,803 cycles) | runs/signoff_3.rst (make reset-x) |
| scan shift through every chain | all chains shift | all 16 top chains (4,642 shift cycles) on the final netlists, and both tile chains | runs/signoff_3.rst |

## Release 1.0

Version 1.0 is the build of runs/signoff_3.rst: the third clean `make signoff` from commit 17523c7, which gave SIGNOFF PASS on both levels with every project script passing. `signoff run --release` on the same build gave SIGNOFF PASS on `lstm_tile` (28 checks) and `lstm_engine` (30 checks), so 1.0 is released as signed off.
The release is tagged `v1.0` on the commit that carries this section. Commits after 17523c7 change only documents and run records, so the tagged commit rebuilds the same databases (up to the placement difference under Open).
The hand-off target is `make handoff` on a build folder that `make signoff` filled. It writes build/handoff with a manifest that names the commit, and `make handoff-compare` sets the top's Liberty against flat timing and fails where it is optimistic beyond the output hold margins that `make handoff` derives for the build (runs/handoff_liberty_1.rst, runs/signoff_4.rst). The integration notes for the owner who places the engine are doc/integration.rst.
What stays open is listed below. None of it is a sign-off check or a missed target.

## Open

- The builds are not identical at a fixed thread count. The top's databases are equal up to global placement in all three clean builds, and the detailed placement and the tree stage differ by one instance that `optimize_mirroring` mirrors or not (DPL-0020 19,586 against 19,585 instances). The top therefore had 62,582, 62,587 and 62,642 cells at global route in the three builds, and its ECO round differed (runs/signoff_1.rst, runs/signoff_2.rst, runs/signoff_3.rst). The flow is unchanged.
- The incremental detailed route of an ECO round stopped on DRT-1231 at untouched scan pins on this top in five runs. The flow routes an ECO round that adds cells again from its guides (commit c6371a0, runs/signoff_2.rst), and the round of runs/signoff_3.rst needed no routing. The cause inside the router is not known.
- The flow's own tile Liberty (build/lstm_tile/views), which the top's sign-off reads, is optimistic inside the top by up to 84.7 ps for setup at the tile inputs and 82.4 ps for hold at the tile outputs at SS. Flat timing passes every path through a tile pin, with at least 10.0 ps of hold slack, and the flow is unchanged (runs/handoff_liberty_1.rst, doc/integration.rst).
- The keep-out that the engine needs around it in a parent has not been measured.
- SLOTS stays 4, because the bench's workload runs four slots, so the tile (31,768 synthesized, 33,727 routed) stays above the requirements' 24,000. The specification plans the synthesized counts (doc/spec.rst, Size).
- The SRAMs have typical-only models and no layout, so their power, the static drop and the timing into and out of them are estimates (doc/integration.rst, Estimates from the SRAM models).

## Use

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator, runs its twelve runs and checks that its three bad cases fail |
| `make tile-place`, `make engine-place` | synthesis and the project's floorplan, grid, scan-swap and placement stages, with placed timing |
| `make tile-gds`, `make tile-views` | the tile through clock tree, routing and final to GDS, and its LEF and Liberty from the routed tile |
| `make tile-views-cts` | the tile's LEF and Liberty from its tree stage, which the top's synthesis, floorplan, grid and placement read (the LEF equals the routed tile's) |
| `make engine-gds` | the same stages for the top, with its own clock trunk to the tile pins |
| `make measure`, `make measure-fault` | the project's measurements (flat timing, worst slack by path class, insertion and skew, power ratios, gating, SLVT share, floorplan) and their failing cases |
| `make reset-x`, `make scan-shift-tile`, `make scan-shift-engine`, `make gate-activity` | four-state reset simulation, scan shift through every chain, gate-level activity for power |
| `make signoff` | rebuilds every level from a clean build folder to GDS, the top's ECO round included, and runs both levels' sign-off and the project's scripts; the top's placement runs beside the tile's routing, and each part's wall time goes to build/signoff_times.txt (hours, outside CI) |
| `make handoff`, `make handoff-compare` | the hand-off views of both levels from their routed databases (GDS, LEF, Liberty, netlists, SPEF, resolved SDC) with a manifest, and the top's Liberty against flat timing on its ports (outside CI) |
| `make handoff-compare-fault`, `make handoff-factors`, `make handoff-tile-compare` | the comparison's failing cases, the parts of a Liberty's difference from flat timing, and the slack through each tile pin under a tile model against flat (outside CI) |
| `make ci` | what CI runs |

The test command that CI runs is:

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile flow through placement with the floorplan check (and its rejected bad case), the top's synthesis, and `signoff run --early` on both levels.
