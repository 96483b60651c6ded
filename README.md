# Alvaldi-LSTM engine

Alvaldi-LSTM is the eight-layer LSTM wavefront engine of a data-center translation accelerator, built on the ASAP7 kit for a 1.2 GHz core clock (833 ps at SS, 0.63 V, 100 C).
Eight copies of one hardened tile, `lstm_tile`, each run one layer for four sentence slots with 16 INT8 multiply-accumulate lanes, piecewise-linear sigmoid and tanh and the Q4.12 cell update.
The top, `lstm_engine`, holds the two 256x256 weight buffers, the eight 256x128 state banks, the stream interfaces, the sequencer and the embedding ring.
The specification is doc/spec.rst, the port-level interface doc/interface.rst, and the review result doc/design_review.rst.

![routed top level before its ECO round, runs/engine_route_4.rst (scripts/layout_picture.py on 6_final.def)](runs/engine_route.png)

**Status: not signed off.** The RTL is frozen at commit e973d7b, with the outlines in doc/spec.rst (Floorplan, Outlines at RTL freeze); later RTL changes need a reason from a report, a review or a failing test.

- Closed: `lstm_tile`, rebuilt from an empty build folder at commit a65bde3, passes its whole sign-off run (SIGNOFF PASS, 27 checks, IR drop 0.466% against its 0.6% share) and the scan shift through both chains, with every recorded figure equal to that of the tile first signed off (runs/tile_rebuild_1.rst, runs/tile_route_3.rst).
- Open: the top, `lstm_engine`. Rebuilt from committed files and routed (runs/engine_route_4.rst, commit 500a6ec), its whole sign-off run before the ECO round passes drc, lvs, routing, power, electrical and ir (static drop 0.95% against 2.4%) and fails on two classes only: hold at FF (-2.5 ps on 11 of 31,471 endpoints, at the output reader's FIFO scan inputs; setup 0.0 ps at SS) and clock pin slew at TT (10 of 14,261 pins over 60 ps, up to 109.7 ps). The project's clock-tree measurement passes on it: insertion 568.3 ps through the hierarchy against 595, skew 85.1 ps. Its ECO round (1,057 hold buffers) had not finished routing when these records were written (runs/engine_route_4.rst). The slew fix (splitting the sinks of a leaf already at its largest size) is committed and seen at the tree stage only.
- Changed after that top: the top's placement stages now read the tile's tree-stage views so that they run beside the tile's routing, and each SRAM is clocked from the register leaf nearest its pin; a top built so reached global route with setup 0.0 ps, hold +1.8 ps at FF and no overflow (runs/engine_early_1.rst), and has not been routed.
- Not run: `make signoff` from a clean checkout. By the part times measured in runs/engine_route_4.rst it takes about 6 hours when the ECO round needs no routing and 7.5 hours or more when it reroutes as much as the round of that run, against the 6 hours allowed; the top's sign-off alone took 2 h 14 min at -j 11.

Figures come from the runs named in each row; the newest are from commit 500a6ec (runs/engine_route_4.rst) and the commits up to b621633 (runs/engine_early_1.rst). Each miss stands in signoff/pending.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| step period, 8 layers, H = 32 | at most 2240 cycles | 2240 | bench run workload, commit e5752bf |
| bench runs on RTL | all pass, under 40 s together | 12 of 12 and the 3 bad cases rejected, 24.2 s (top) and 22.9 s (tile) at sign-off | signoff --only bench, commit 296db76; 12 of 12 again at commit e5752bf |
| mutants, lstm_tile | 26 of 30, 14 of 20 control | 28 of 30, 15 of 20 | runs/tile_route_2.rst (sign-off), commit f0b4305 |
| mutants, lstm_engine | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | signoff --only mutants, commits f57439f and e5752bf |
| line and branch coverage | at least 90% | 100%, 100% at both levels | signoff coverage, commit e5752bf |
| whole sign-off run, lstm_tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks, tile rebuilt from an empty build folder | runs/tile_rebuild_1.rst, commit a65bde3 (same figures as runs/tile_route_3.rst, commit b90e082) |
| whole sign-off run, lstm_engine | SIGNOFF PASS | SIGNOFF FAIL on the top routed from committed files, before its ECO round: every check passes but slack (hold) and clocks (clock pin slew), which are open, and record (figures against the older recorded top); ir and electrical fail only because their pending rows had nothing left to hold, and those rows are removed | runs/engine_route_4.rst, commit 500a6ec |
| placed setup WNS, lstm_tile, SS, func | within 5% of 833 ps (-42 ps) | +11.0 ps | runs/tile_place_2.rst, commit a7f2494 |
| placed setup WNS, lstm_engine, SS, func | within 5% of 833 ps (-42 ps) | +16.4 ps | runs/engine_place_5.rst, commit f667e6c |
| routed setup and hold, lstm_tile | 0 or better | +19.8 ps SS, +4.2 ps hold at sign-off | runs/tile_rebuild_1.rst, commit a65bde3 |
| routed setup and hold, lstm_engine | 0 or better | setup 0.0 ps at SS, hold +5.5 ps at SS and -2.5 ps at FF (11 endpoints) at sign-off before the ECO round (open) | runs/engine_route_4.rst, commit 500a6ec |
| cells per tile | about 24,000 in the requirements; 31,768 planned (synthesis of the frozen RTL) | 31,768 synthesized; 33,832 placed and routed (33,727 with the tree of runs/tile_route_3.rst) | runs/tile_place_1.rst, runs/tile_route_2.rst, runs/tile_route_3.rst |
| top's own cells | about 17,000 in the requirements; 45,816 planned (synthesis of the frozen RTL) | 45,821 synthesized for the routed top (RTL of commit e5752bf); 63,900 placed and routed before the ECO round | runs/engine_place_5.rst, runs/engine_route_4.rst |
| whole engine, placed cells | about 209,000 in the requirements; 299,960 planned | 333,716 (the routed top's 63,900 and eight tiles of 33,727) | runs/engine_route_4.rst, runs/tile_rebuild_1.rst |
| starting utilization, channels | 60% tile, 54% top; channels at most 12 um | 59.79%, 53.99%; channels 9.94 to 10.04 um (make measure-floorplan) | runs/engine_route_2.rst |
| insertion delay, skew | 595 ps, 100 ps through the hierarchy | 568.3 ps and 85.1 ps at SS, flat through both levels (make measure-clock-tree, before the ECO round, which adds no clock buffer) | runs/engine_route_4.rst, commit 500a6ec |
| power at idle, partial load | 15%, 40% of full load | idle 7.8%, partial 37.8% of 111.0 mW standard-cell power at full load (TT, gate-level activity, 99.2% of drivers annotated) | runs/engine_route_2.rst |
| clock-gated flip-flops | at least 90% | 97.4% of the engine's (93.4% of the top's own, 99.9% in each tile), final netlists | runs/engine_route_2.rst |
| SLVT share | at most 35% of cells | 3.4% of the engine's cells (final); 3.6% in the tile | runs/engine_route_2.rst, runs/tile_route_2.rst |
| static IR drop | 2.4% top, 0.6% tile, 3% per rail in all (first split 2% and 1%, moved after runs/tile_route_2.rst) | 0.466% tile; top 0.89% VDD, 0.95% VSS in the weight-read fence (sign-off, before the ECO round) | runs/tile_rebuild_1.rst, runs/engine_route_4.rst |
| reset in four-state simulation | no unknown control output | passes (make reset-x) | commits 8d4fe29 and e5752bf |
| scan shift through every chain | all chains shift | all 16 top chains (2277 to 2289 flip-flops, one lockup latch each) on the routed top's final netlist, and both tile chains (1398 and 1397) on the final tile netlist | make scan-shift-engine on 6_final, runs/engine_route_2.rst; make scan-shift-tile, commit f0b4305 |

## Open

Each class of the top's misses, with its last measured figure (runs/engine_route_4.rst for the top routed from committed files, runs/engine_early_1.rst for the flow that `make signoff` now runs):

- Hold at FF: -2.5 ps on 11 endpoints at sign-off before the ECO round (the output reader's FIFO scan inputs); setup 0.0 ps at SS. The ECO round repairs hold to 5 ps on the extracted parasitics; what its routing reached is in runs/engine_route_4.rst.
- Clock pin slew at TT: 10 of 14,261 pins over 60 ps, up to 109.7 ps, at leaves whose buffers were already at the largest size. The tree stage's slew repair now splits the sinks of such a leaf; at the tree stage of runs/engine_early_1.rst it split 9 leaves and left 3 drivers resized in its last round. Not yet routed.
- Flat timing through both levels, before the ECO round: setup 0.0 ps at SS, hold -2.5 ps at FF on the same 11 endpoints as sign-off (runs/engine_route_4.rst).
- ECO routing: the round of runs/engine_route_4.rst takes up the nets of 4,139 cells (the 1,081 changed ones and their row neighbours), so its detailed route is longer than a first route. Its routing got past the point where every earlier ECO route on this design stopped (DRT-1231), but had not ended when these records were written, so the ECO has no routed result.
- `make signoff` from a clean checkout has not been run. By the part times of runs/engine_route_4.rst and runs/engine_early_1.rst it takes about 6 hours without an ECO route and 7.5 hours or more with one like that run's, against the 6 hours allowed: the top's detailed route (1 h 35 min at 11 threads), its ECO route (longer than the first route when the round changes a thousand cells and takes up their neighbours' nets) and its sign-off (2 h 14 min at -j 11, the routing check last) are most of it. The ECO round must shrink to the misses that sign-off sees, or hold must be repaired with more margin before routing.
- SLOTS stays 4, because the bench's workload runs four slots, so the tile (31,768 synthesized, 33,727 routed) stays above the requirements' 24,000. The specification plans the synthesized counts (doc/spec.rst, Size).

## Use

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator, runs its twelve runs and checks that its three bad cases fail |
| `make tile-place`, `make engine-place` | synthesis and the project's floorplan, grid, scan-swap and placement stages, with placed timing |
| `make tile-gds`, `make tile-views` | the tile through clock tree, routing and final to GDS, and its LEF and Liberty from the routed tile |
| `make tile-views-cts` | the tile's LEF and Liberty from its tree stage, which the top's synthesis, floorplan, grid and placement read (the LEF equals the routed tile's) |
| `make engine-gds` | the same stages for the top, with its own clock trunk to the tile pins |
| `make measure`, `make measure-fault` | the project's measurements (flat timing, insertion and skew, power ratios, gating, SLVT share, floorplan) and their failing cases |
| `make reset-x`, `make scan-shift-tile`, `make scan-shift-engine`, `make gate-activity` | four-state reset simulation, scan shift through every chain, gate-level activity for power |
| `make signoff` | rebuilds every level from a clean build folder to GDS, the top's ECO round included, and runs both levels' sign-off and the project's scripts; the top's placement runs beside the tile's routing, and each part's wall time goes to build/signoff_times.txt (hours, outside CI) |
| `make handoff`, `make handoff-compare` | the hand-off views of both levels from their routed databases (GDS, LEF, Liberty, netlists, SPEF, resolved SDC) with a manifest, and the top's Liberty against flat timing on its ports (outside CI) |
| `make ci` | what CI runs |

The test command that CI runs is:

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile flow through placement with the floorplan check (and its rejected bad case), the top's synthesis, and `signoff run --early` on both levels.
