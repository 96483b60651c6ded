# Alvaldi-LSTM engine

Alvaldi-LSTM is the eight-layer LSTM wavefront engine of a data-center translation accelerator, built on the ASAP7 kit for a 1.2 GHz core clock (833 ps at SS, 0.63 V, 100 C).
Eight copies of one hardened tile, `lstm_tile`, each run one layer for four sentence slots with 16 INT8 multiply-accumulate lanes, piecewise-linear sigmoid and tanh and the Q4.12 cell update.
The top, `lstm_engine`, holds the two 256x256 weight buffers, the eight 256x128 state banks, the stream interfaces, the sequencer and the embedding ring.
The specification is doc/spec.rst, the port-level interface doc/interface.rst, the integration manual doc/integration.rst, and the review result doc/design_review.rst.

![routed top of release 1.0.1, runs/signoff_4.rst and runs/signoff_5.rst: cell density of the top's own cells, the weight_read fence and the clock trunk (make layout-picture)](runs/engine_layout_4.png)

A detail around `u_tile_4`, with each cell's outline, is runs/engine_layout_4_detail.png.

**Status: release 1.0.1 is signed off at both levels from a clean build of its flow commit (runs/signoff_5.rst).** A clean `make signoff` from commit e2f7741 rebuilt both levels in 2 h 28 min and exited 0, with SIGNOFF PASS on `lstm_tile` (27 checks) and `lstm_engine` (29 checks) and every project script passing. `signoff run --release` on the same databases gave SIGNOFF PASS on `lstm_tile` (28 checks) and `lstm_engine` (30 checks). Every database of that build equals the one of runs/signoff_4.rst byte for byte, the top's routed and final databases included, so the top's detailed route, final stage and ECO round have run twice with equal outputs. signoff/pending is empty. The RTL is frozen at commit e973d7b, with the outlines in doc/spec.rst (Floorplan, Outlines at RTL freeze).

- Closed: sign-off of both levels, flat timing through both levels with the worst slack of each path class, insertion delay and skew inside the tree's own aims, power ratios, gating, SLVT share, floorplan, scan shift of every chain and the four-state reset, all from the build of runs/signoff_5.rst. Every stage output came out byte for byte as in earlier runs: the tile's and the top's up to its global route in three runs, and the top's routed and final databases in two (runs/repeat_1.rst, runs/signoff_5.rst).
- Hand-off: `make handoff` wrote both levels' views from that build (25 files, manifest at commit 77517e6). Each Liberty is written from flat timing with the derates, its clock-to-output tables from flat delays at every load of their index. `make handoff-compare` times the top's ports flat at SS, TT and FF and at 2.88, 10 and 46.08 fF, and finds the Liberty never optimistic beyond the output hold margins that the hand-off carries (runs/handoff_loads_2.rst). `make handoff-keepout` checks the keep-out of doc/integration.rst against the abstracts (runs/signoff_5.rst, Hand-off).
- Open: the items under Open below.

Every figure in the table comes from the build of runs/signoff_5.rst (clean `make signoff` at commit e2f7741), whose databases and measurement reports equal those of runs/signoff_4.rst, unless its row names another run.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| step period, 8 layers, H = 32 | at most 2240 cycles | 2240 | runs/signoff_5.rst (sign-off bench, both levels) |
| bench runs on RTL | all pass, under 40 s together | 12 of 12 runs at each level in the sign-off bench check, 12.9 s (top) and 12.0 s (tile), with the H = 200 sequence of `odd` | runs/signoff_5.rst, runs/mutant_ring24_1.rst |
| mutants, lstm_tile | 26 of 30, 14 of 20 control | 28 of 30, 15 of 20 | runs/mutant_ring24_1.rst |
| mutants, lstm_engine | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 (the check set one mutant of each draw aside and found one control mutant equivalent); the ring group 24 mutant is caught by `odd` | runs/signoff_5.rst, runs/mutant_ring24_1.rst |
| line and branch coverage | at least 90% | 100%, 100% at both levels | runs/signoff_5.rst |
| whole sign-off run, lstm_tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks; `--release`: SIGNOFF PASS, 28 checks | runs/signoff_5.rst |
| whole sign-off run, lstm_engine | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release`: SIGNOFF PASS, 30 checks | runs/signoff_5.rst |
| whole `make signoff` from a clean checkout | within 6 h, 5 h if it can | 2 h 28 min, exit 0 | runs/signoff_5.rst |
| placed setup WNS, lstm_tile, SS, func | within 5% of 833 ps (-42 ps) | +11.0 ps | runs/tile_place_2.rst, commit a7f2494 |
| placed setup WNS, lstm_engine, SS, func | within 5% of 833 ps (-42 ps) | +12.9 ps (TNS 0) | runs/signoff_5.rst (4_place) |
| routed setup and hold, lstm_tile | 0 or better | +19.8 ps SS, +4.2 ps hold | runs/signoff_5.rst |
| routed setup and hold, lstm_engine | 0 or better | setup 0.0 ps, hold +2.0 ps (sign-off, all corners and both modes); flat through both levels setup 0.0 ps at SS, hold +2.0 ps at FF | runs/signoff_5.rst |
| path class, flat through both levels: top flip-flop to flip-flop | 0 or better, setup at SS and hold at FF | setup +40.4 ps, hold +2.0 ps | runs/signoff_5.rst |
| path class: into and out of the 16 scan lockup latches | 0 or better | into them setup 0.0 ps, with 9 latches borrowing up to 100.5 ps, hold +119.7 ps; out of them setup +301.8 ps, hold +341.4 ps | runs/signoff_5.rst |
| path class: into the top's clock-gate enables | 0 or better | setup +357.3 ps, hold +39.1 ps | runs/signoff_5.rst |
| path classes: top to tile, tile to top | 0 or better | top to tile setup +127.5 ps, hold +16.8 ps; tile to top setup +340.5 ps, hold +4.7 ps | runs/signoff_5.rst |
| path class: tile to tile | 0 or better | no paths at either corner | runs/signoff_5.rst |
| path classes: into and out of the SRAMs | 0 or better | into them setup +13.0 ps, hold +2.2 ps; out of them setup +225.5 ps, hold +163.9 ps (estimates, typical-only SRAM models) | runs/signoff_5.rst |
| path classes: inputs, outputs | 0 or better | inputs setup +17.1 ps, hold +10.3 ps; outputs setup +120.5 ps, hold +65.1 ps | runs/signoff_5.rst |
| path class: inside a tile, flat | 0 or better | setup +19.8 ps, hold +7.7 ps | runs/signoff_5.rst |
| cells per tile | about 24,000 in the requirements; 31,768 planned (synthesis of the frozen RTL) | 31,768 synthesized; 33,727 placed and routed | runs/signoff_5.rst |
| top's own cells | about 17,000 in the requirements; 45,816 planned (synthesis of the frozen RTL) | 45,816 synthesized; 62,257 placed and routed after the ECO round | runs/signoff_5.rst |
| whole engine, placed cells | about 209,000 in the requirements; 299,960 planned | 332,073 (the top's 62,257 and eight tiles of 33,727) | runs/signoff_5.rst |
| starting utilization, channels | 60% tile, 54% top; channels at most 12 um | 59.79%, 53.99%; channels 9.94 to 10.04 um | runs/signoff_5.rst (make measure) |
| insertion delay, skew | 595 ps, 100 ps through the hierarchy; the tree stage aims at 95 ps skew | 566.0 ps and 89.3 ps at SS, flat through both levels | runs/signoff_5.rst (make measure), runs/clock_aims_1.rst |
| registers on port paths | within 41.65 ps of the mean (sign-off); the tree stage aims at 39.65 ps | 36.1 ps at SS | runs/signoff_5.rst (sign-off clocks) |
| clock pin slew at TT | at most 60 ps | 51.0 ps | runs/signoff_5.rst (sign-off clocks) |
| power at idle, partial load | 15%, 40% of full load | idle 7.3%, partial 37.5% of 110.4 mW standard-cell power at full load (TT, gate-level activity); SRAMs 33.6 mW apart (estimate) | runs/signoff_5.rst (make measure) |
| clock-gated flip-flops | at least 90% | 97.4% of the engine's 36,605 flip-flops | runs/signoff_5.rst |
| SLVT share | at most 35% of cells | 3.6% of the engine's 332,073 cells | runs/signoff_5.rst |
| static IR drop | 2.4% top, 0.6% tile, 3% per rail in all (first split 2% and 1%, moved after runs/tile_route_2.rst) | top 0.746% VDD, 0.709% VSS; tile 0.466% VDD, 0.458% VSS (estimates, SRAM power from the macro figures) | runs/signoff_5.rst |
| reset in four-state simulation | no unknown control output | passes (28 control outputs, 4,803 cycles) | runs/signoff_5.rst (make reset-x) |
| scan shift through every chain | all chains shift | all 16 top chains (4,642 shift cycles) on the final netlists, and both tile chains | runs/signoff_5.rst |
| top Liberty against flat timing | never optimistic beyond the stated margins | 288 figures at SS, TT and FF and 2.88, 10 and 46.08 fF, none optimistic beyond the margins; output hold margins 117 to 208 ps at SS, 86 to 140 ps at TT, 67 to 105 ps at FF | runs/signoff_5.rst (Hand-off), runs/handoff_loads_2.rst |
| keep-out against the abstracts | as stated in doc/integration.rst | 67 of 67 items | runs/signoff_5.rst (Hand-off), runs/keepout_1.rst |

## Releases

| release | commit | build | verdicts |
|---|---|---|---|
| 1.0 | 15d1667 (build from 17523c7) | runs/signoff_3.rst, one clean `make signoff` | SIGNOFF PASS tile 27, top 29 checks; `--release` PASS tile 28, top 30 checks |
| 1.0.1 | e2f7741 for the flow and constraints; 77517e6 for the hand-off scripts, which `make signoff` does not read; later commits change only documents and records | runs/signoff_5.rst, one clean `make signoff` of e2f7741, whose databases equal those of the first build of runs/signoff_4.rst (clean build from 1058ee3, ECO round and sign-off part again at cafedfd); `make handoff` at 77517e6 on that build | SIGNOFF PASS tile 27, top 29 checks; `--release` PASS tile 28, top 30 checks |

A release is named by its commit. The hand-off manifest of 1.0.1 names 77517e6, whose hand-off scripts write the output tables at every load, on the databases of e2f7741. No tag is kept in the repository. Release 1.0 was tagged only in a working copy, and the tag never reached the repository.

Release 1.0.1 corrects the hand-off of 1.0 with the design frozen. The top's Liberty is now written from flat timing with the derates and driving cells, its output tables at every load of their index, so it is no longer optimistic, and the output hold margins that a parent must add go with it (runs/handoff_liberty_1.rst, runs/handoff_loads_2.rst). The placement and tree stages repeat byte for byte (runs/repeat_1.rst). The tree holds early registers to an aim, which took the skew to 89.3 ps and the port-register spread to 36.1 ps (runs/clock_aims_1.rst). Each path class's worst margin is reported (runs/path_classes_1.rst). The keep-out is worked out and checked against the abstracts, whose tile copy is now the one the top was built with (runs/keepout_1.rst). A run of the bench catches the ring group 24 mutant (runs/mutant_ring24_1.rst), and the layout picture shows the top's cells, fence and trunk. The record of the release's first build, with each item and the run that shows it, is runs/signoff_4.rst, and the clean build of its flow commit is runs/signoff_5.rst.

The hand-off target is `make handoff` on a build folder that `make signoff` filled. It writes build/handoff with a manifest that names the commit. `make handoff-compare` sets the top's Liberty against flat timing and fails where it is optimistic beyond the output hold margins that `make handoff` derives for the build, and `make handoff-keepout` checks the abstracts against the keep-out. The integration notes for the owner who places the engine are doc/integration.rst.

## Open

- The incremental detailed route of an ECO round stopped on DRT-1231 at untouched scan pins on this top in five runs. The flow routes an ECO round that adds cells again from its guides (commit c6371a0, runs/signoff_2.rst), and the ECO rounds of runs/signoff_3.rst, runs/signoff_4.rst and runs/signoff_5.rst needed no routing. The cause inside the router is not known.
- The flow's own tile Liberty (build/lstm_tile/views), which the top's sign-off reads, is optimistic inside the top by up to 97.9 ps for setup at the tile inputs and 82.2 ps for hold at the tile outputs at SS. Flat timing passes every path through a tile pin, with at least 4.7 ps of hold slack at FF, and the flow's views are unchanged (runs/handoff_liberty_1.rst, runs/signoff_4.rst, doc/integration.rst).
- The top's Liberty holds the latest clock-to-output delay only, so a parent's hold check at an engine output must take the margins that the hand-off carries (doc/integration.rst, Liberty against flat timing). Loads other than 2.88, 10 and 46.08 fF, the ends of the tables' index and mode `shift` were not compared against flat timing, and between index points a table can read about 0.1 ps under the flat delay (runs/handoff_loads_2.rst).
- Release 1.0.1 is signed off on bump positions that cannot be drawn as 16 um pads (runs/keepout_1.rst). Release 1.1 takes 16 um pads on a 21.6 by 19 um grid that the Pad rules allow (signoff/lstm_engine_bumps_pads.toml), on which the top's drop read 0.802% on VDD and 0.755% on VSS against its 2.4% (runs/bump_pads_1.rst). The chip's bump plan must take those pads (doc/integration.rst, Bump pads).
- SLOTS stays 4, because the bench's workload runs four slots, so the tile (31,768 synthesized, 33,727 routed) stays above the requirements' 24,000. The specification plans the synthesized counts (doc/spec.rst, Size).
- The SRAMs have typical-only models and no layout, so their power, the static drop and the timing into and out of them are estimates (doc/integration.rst, Estimates from the SRAM models).

## Use

The project needs the installed `signoff` command (the project's sign-off), `setarch` (util-linux), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.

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
| `make handoff-compare-fault`, `make handoff-liberty-fault`, `make handoff-factors`, `make handoff-tile-compare` | the comparison's failing cases, the Liberty writer's stops on missing or stray load figures, the parts of a Liberty's difference from flat timing, and the slack through each tile pin under a tile model against flat (outside CI) |
| `make handoff-keepout`, `make handoff-keepout-fault` | the keep-out of doc/integration.rst against the hand-off's abstracts, and its failing cases (outside CI) |
| `make -o F ... engine-eco RESUME_OLD="F ..."` | the top's ECO round, final stage, GDS and timing again from kept databases; every file given with `-o` is named again in `RESUME_OLD`, because make hands no `-o` to the sub-make that writes the GDS and timing (runs/signoff_5.rst, Resumed ECO round) |
| `make layout-picture` | the picture of the routed top in build/picture, also drawn by `make signoff` |
| `make signoff-flow`, `make compare-builds REPEAT_BUILD=<folder>` | the flow parts of `make signoff` alone, and the stage-by-stage comparison of a second build folder with this one (outside CI) |
| `make ci` | what CI runs |

The test command that CI runs is:

    make ci

It runs the model's self-test, the failing cases of the build comparison, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile flow through placement with the floorplan check (and its rejected bad case), the top's synthesis, and `signoff run --early` on both levels.
