# Alvaldi-LSTM engine

Alvaldi-LSTM is the eight-layer LSTM wavefront engine of a data-center translation accelerator, built on the ASAP7 kit for a 1.2 GHz core clock (833 ps at SS, 0.63 V, 100 C).
Eight copies of one hardened tile, `lstm_tile`, each run one layer for four sentence slots with 16 INT8 multiply-accumulate lanes, piecewise-linear sigmoid and tanh and the Q4.12 cell update.
The top, `lstm_engine`, holds the two 256x256 weight buffers, the eight 256x128 state banks, the stream interfaces, the sequencer and the embedding ring.
The specification is doc/spec.rst, the port-level interface doc/interface.rst, and the review result doc/design_review.rst.

![placed top level](runs/engine_place.png)

**Status: not signed off.** The RTL is frozen at commit e973d7b, with the outlines in doc/spec.rst (Floorplan, Outlines at RTL freeze); later RTL changes need a reason from a report, a review or a failing test. `lstm_tile` is routed, has its GDS and hand-off views, and passes a whole sign-off run on the frozen RTL (SIGNOFF PASS, runs/engine_cts_5.rst; its layout is that of runs/tile_route_2.rst). The top, `lstm_engine`, was routed to GDS once with the RTL of commit f0b4305 (runs/engine_route_1.rst). With the frozen RTL it is placed (runs/engine_place_5.rst) and has its clock tree with a trunk of legal width (runs/engine_cts_5.rst: setup -6.2 ps, hold -1.3 ps at FF); its routing had not finished when these figures were written, so no whole sign-off run of it is recorded for this RTL. The insertion-delay and skew targets through the hierarchy are missed after three attempts, limited by the tile's own insertion delay (runs/engine_trunk_1.rst); the tile's clock-tree stage now builds its tree 52 ps earlier (runs/tile_cts_3.rst), but the tile has not been routed with it. Each miss stands in signoff/pending.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| step period, 8 layers, H = 32 | at most 2240 cycles | 2240 | bench run workload, commit e5752bf |
| bench runs on RTL | all pass, under 40 s together | 12 of 12 and the 3 bad cases rejected, 24.2 s (top) and 22.9 s (tile) at sign-off | signoff --only bench, commit 296db76; 12 of 12 again at commit e5752bf |
| mutants, lstm_tile | 26 of 30, 14 of 20 control | 28 of 30, 15 of 20 | runs/tile_route_2.rst (sign-off), commit f0b4305 |
| mutants, lstm_engine | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | signoff --only mutants, commits f57439f and e5752bf |
| line and branch coverage | at least 90% | 100%, 100% at both levels | signoff coverage, commit e5752bf |
| whole sign-off run, lstm_tile | SIGNOFF PASS | SIGNOFF PASS, 26 checks, frozen RTL | runs/engine_cts_5.rst, commit e973d7b (layout of runs/tile_route_2.rst) |
| whole sign-off run, lstm_engine | SIGNOFF PASS | on the routed top: size, design, bench, coverage, mutants and LVS pass; equiv (scan stitch at the tile pins) and gatesim (a tile assertion) open; the layout, timing and deck checks had not reported when recorded (open) | runs/engine_route_1.rst, commit cc270b5 |
| placed setup WNS, lstm_tile, SS, func | within 5% of 833 ps (-42 ps) | +11.0 ps | runs/tile_place_2.rst, commit a7f2494 |
| placed setup WNS, lstm_engine, SS, func | within 5% of 833 ps (-42 ps) | +16.4 ps | runs/engine_place_5.rst, commit f667e6c |
| routed setup and hold, lstm_tile | 0 or better | +21.4 ps SS, +8.1 ps FF (sign-off and flat sta alike) | runs/tile_route_2.rst |
| routed setup and hold, lstm_engine | 0 or better | -53.8 ps SS (port paths, RTL fixed since), -32.7 ps FF, flow's extraction; flat through both levels -39.6 ps SS, -32.7 ps FF (open) | runs/engine_route_1.rst |
| synthesized cells, lstm_tile | about 24,000 planned | 31,768 | runs/tile_place_1.rst |
| synthesized cells, top's own | about 17,000 planned | 45,821 | runs/engine_place_5.rst |
| starting utilization | 60% tile, 54% top | 59.8%, 54.0% | runs/tile_place_1.rst, runs/engine_place_5.rst |
| insertion delay, skew | 595 ps, 100 ps through the hierarchy | missed after three attempts (open): best flat figures 607.5 ps and 120.3 ps on the routed top of runs/engine_route_1.rst, whose trunk had an illegal double width; tile alone 381.9 ps late with derate, skew 44 to 48 ps; with a legal trunk the tile pins sit at 275.6 ps and the top's registers at 552.7 to 655.6 ps at SS after the tree; no trunk variant brings the tile pins earlier | runs/engine_trunk_1.rst, runs/engine_cts_5.rst, runs/tile_route_2.rst |
| power at idle, partial load | 15%, 40% of full load | not measured on the engine (open) | signoff/pending |
| clock-gated flip-flops | at least 90% | 99.9% tile (final), 97.4% engine (scan stage) | runs/tile_route_2.rst |
| SLVT share | at most 35% of cells | 3.6% tile (final); engine not final (open) | runs/tile_route_2.rst |
| static IR drop | 2% top, 1% tile | 0.47% tile (sign-off); top not judged yet (open) | runs/tile_route_2.rst |
| reset in four-state simulation | no unknown control output | passes (make reset-x) | commits 8d4fe29 and e5752bf |
| scan shift through every chain | all chains shift | both tile chains on the final tile netlist (1398 and 1397 flops); all 16 top chains (2277 to 2289 flops, one lockup latch each) on the frozen RTL's clock-tree netlist, and on the old RTL's routed top (2262 to 2271) | make scan-shift-tile, commit f0b4305; make scan-shift-engine on 5_1_cts, runs/engine_cts_5.rst; on 5_2_grt, runs/engine_route_1.rst |

## Open

- The top with the frozen RTL: detailed routing, final, GDS and a whole sign-off run. After its clock tree setup misses by 6.2 ps on a lockup latch's shift path into a tile and hold by 1.3 ps at FF; at global route (0 overflow) setup misses by 60.4 ps on the wires from the north-edge scan_in ports to the first flip-flop of each chain in the feeder strip, and hold is met (+0.6 ps at FF) (runs/engine_cts_5.rst). Detailed routing was under way when these figures were written. Those scan_in wires need better buffering or chain starts nearer the ports.
- Insertion delay and skew through the hierarchy (open after three attempts, runs/engine_trunk_1.rst): the tile's own tree took up to 381.9 ps with derate and a legal trunk takes at least 276 ps. The tile's clock-tree stage now takes out the single-load buffers ahead of its root clock gate and sizes that gate up, which brings the tile's registers 52 ps earlier after its tree at the same spread and slack (runs/tile_cts_3.rst); with it the estimate is still about 25 ps over 595 ps. The tile has not been routed with that tree, so its signed-off database and views (runs/tile_route_2.rst) predate the committed clock-tree script.
- On the routed top of the old RTL (runs/engine_route_1.rst): hold at FF misses by up to 32.7 ps and setup by 53.8 ps on port paths (RTL fixed since). The three router markers sat on a via of the double-width trunk rule, which is no legal width; the trunk now has double spacing at the default width. A cloned clock gate broke the flow's SPEF read; clones are now renamed and repairs no longer clone gates.
- The project's measurements on the top's final netlist: flat timing and insertion through the hierarchy, power ratios, gating and SLVT over the whole engine (signoff/pending).
- The gate simulations on the top's final netlist have not run for the frozen RTL; those on its synthesized netlist pass since commit e973d7b (runs/engine_cts_5.rst).
- The tile database was built with the flow scripts of commit 090bd7f. Later commits changed its clock-tree stage (runs/tile_cts_3.rst) and shared scripts (global_place.tcl; global_route.tcl and eco.tcl, whose repairs no longer clone gates), so its stamps ask for a rebuild, and `make signoff` has not yet been run from a clean checkout.
- The top's clock-tree database of runs/engine_cts_5.rst was built on the placement of commit f667e6c with `make -o build/lstm_engine/4_place.odb`. Synthesis of the frozen RTL (commit d317f7e, in a build of its own) gave the tile's netlist unchanged apart from source paths, but the top's differs from the placed one in the sizes of some buffers and inverters (64 fewer lines, the same 14,245 flip-flop lines), so a clean rebuild places a slightly different, equivalent netlist; equivalence of the layout is judged against the netlist it was built from.
- The SRAM row has denser M5 straps and bumps but not the denser M7 and M8 straps of review R11.
- SLOTS stays 4, because the bench's workload runs four slots, so the tile (31,541 placed cells) stays above the 24,000 planned (runs/tile_place_2.rst).

## Use

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator, runs its twelve runs and checks that its three bad cases fail |
| `make tile-place`, `make engine-place` | synthesis and the project's floorplan, grid, scan-swap and placement stages, with placed timing |
| `make tile-gds`, `make tile-views` | the tile through clock tree, routing and final to GDS, and its LEF and Liberty from the routed tile |
| `make engine-gds` | the same stages for the top, with its own clock trunk to the tile pins |
| `make measure`, `make measure-fault` | the project's measurements (flat timing, insertion and skew, power ratios, gating, SLVT share, floorplan) and their failing cases |
| `make reset-x`, `make scan-shift-tile`, `make scan-shift-engine`, `make gate-activity` | four-state reset simulation, scan shift through every chain, gate-level activity for power |
| `make signoff` | rebuilds every level from a clean build folder to GDS and runs sign-off and the measurements (hours, outside CI) |
| `make ci` | what CI runs |

The test command that CI runs is:

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile flow through placement with the floorplan check (and its rejected bad case), the top's synthesis, and `signoff run --early` on both levels.
