# Alvaldi-LSTM engine

Alvaldi-LSTM is the eight-layer LSTM wavefront engine of a data-center translation accelerator, built on the ASAP7 kit for a 1.2 GHz core clock (833 ps at SS, 0.63 V, 100 C).
Eight copies of one hardened tile, `lstm_tile`, each run one layer for four sentence slots with 16 INT8 multiply-accumulate lanes, piecewise-linear sigmoid and tanh and the Q4.12 cell update.
The top, `lstm_engine`, holds the two 256x256 weight buffers, the eight 256x128 state banks, the stream interfaces, the sequencer and the embedding ring.
The specification is doc/spec.rst, the port-level interface doc/interface.rst, and the review result doc/design_review.rst.

![placed top level](runs/engine_place.png)

**Status: not signed off.** The RTL, the testbench and both levels through placement exist. Clock trees, routing, GDS and a whole sign-off run have not been made yet.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| step period, 8 layers, H = 32 | at most 2240 cycles | 2240 | bench run workload, commit 2b8dce6 |
| bench runs on RTL | all pass | 12 of 12, and the 3 bad cases rejected | signoff --only bench, commit 2b8dce6 |
| mutants, lstm_tile | 26 of 30, 14 of 20 control | 28 of 30, 15 of 20 | signoff --only mutants, commit 2b8dce6 |
| mutants, lstm_engine | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | signoff --only mutants, commit 2b8dce6 |
| line and branch coverage | at least 90% | 100%, 100% at both levels | signoff --only coverage, commit 2b8dce6 |
| placed setup WNS, lstm_tile, SS, func | within 5% of 833 ps (-42 ps) | +11.0 ps | runs/tile_place_2.rst, commit a7f2494 |
| placed setup WNS, lstm_engine, SS, func | within 5% of 833 ps (-42 ps) | -13.7 ps | runs/engine_place_3.rst, commit a7f2494 |
| synthesized cells, lstm_tile | about 24,000 planned | 31,768 | runs/tile_place_1.rst |
| synthesized cells, top's own | about 17,000 planned | 44,253 | runs/engine_place_1.rst |
| starting utilization | 60% tile, 54% top | 59.8%, 54.0% | runs/tile_place_1.rst, runs/engine_place_1.rst |
| insertion delay, skew | 595 ps, 100 ps | not built yet | |
| power at idle, partial load | 15%, 40% of full load | not measured yet | |
| clock-gated flip-flops | at least 90% | 99.9% tile, 93.8% top (RTL count) | runs/tile_place_1.rst |
| SLVT share | at most 35% of cells | not measured yet | |
| static IR drop | 2% top, 1% tile | floorplan estimate only | runs/engine_place_1.rst |

## Open

- Clock trees, routing, GDS, hand-off views from the routed tile, power, IR drop with the bumps and flat timing are not built yet, and no whole sign-off run has been made.
- The SRAM row has denser M5 straps and bumps but not the denser M7 and M8 straps of review R11, and the floorplan IR estimate assumes 15 mW per tile, which is not measured.
- SLOTS stays 4, because the bench's workload runs four slots, so the tile (31,541 placed cells) stays above the 24,000 planned (runs/tile_place_2.rst).
- Scan chains are stitched by location at placement (two in the tile, sixteen at the top through the tile chains with lockup latches), and no shift simulation has been run on them yet.
- The bench's runs took 43 s (top) and 51 s (tile) at sign-off on commit 2b8dce6, over the 40 s the requirements allow, on a machine loaded by other runs; they have not been timed on an idle machine.

## Use

The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.

| command | what it does |
|---|---|
| `make bench` | builds the testbench with Verilator, runs its twelve runs and checks that its three bad cases fail |
| `make tile-place`, `make engine-place` | synthesis and the project's floorplan, grid, scan-swap and placement stages, with placed timing |
| `make tile-views` | the tile's LEF and Liberty for the top |
| `make ci` | what CI runs |

The test command that CI runs is:

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile flow through placement with the floorplan check (and its rejected bad case), the top's synthesis, and `signoff run --early` on both levels.
