# Alvaldi-LSTM engine

Alvaldi-LSTM is the eight-layer LSTM wavefront engine of a data-center translation accelerator, built on the ASAP7 kit for a 1.2 GHz core clock (833 ps at SS, 0.63 V, 100 C).
Eight copies of one hardened tile, `lstm_tile`, each run one layer for four sentence slots with 16 INT8 multiply-accumulate lanes, piecewise-linear sigmoid and tanh and the Q4.12 cell update.
The top, `lstm_engine`, holds the two 256x256 weight buffers, the eight 256x128 state banks, the stream interfaces, the sequencer and the embedding ring.
The specification is doc/spec.rst, the port-level interface doc/interface.rst, the integration manual doc/integration.rst, the review result doc/design_review.rst and the build doc/build.rst.

![routed top of release 1.2 (runs/signoff_12.rst): cell density, weight_read fence and clock trunk (make layout-picture)](runs/engine_layout_6.png)

**Status: release 1.2 is built from RTL and passes the sign-off command at both levels in one clean `make signoff` of commit 4ba9d4e (3 h 58 min; SIGNOFF PASS, tile 27 checks with 32,985 cells, top 29 checks with 54,930 cells; runs/signoff_12.rst), but the design is not signed off:** the project's clock-tree script fails (flat insertion delay 627.9 ps and skew 130.1 ps at SS against 595 and 100) and its power script fails (108.06 mW at full load against 102.0), and both stand in signoff/pending. On the same build `signoff run --release` passes at both levels (tile 28 checks, top 30), and the hand-off is written (27 files) with its comparison (378 figures, none optimistic) and keep-out (77 items) checks passing. Release 1.1 (commit 2c2d256, runs/signoff_6.rst) is the last release whose every check passed, under the limits of its day, which had no full-load power limit.

Release 1.2 is a new implementation of release 1.1's design meant to recover power and area, and it mends two defects of release 1.1:

- A configuration beat offered in the cycle after the step beat that opens a sequence was accepted while the sequence was open. It now closes the sequence (doc/interface.rst, Sequences and the wavefront), and the config run checks it.
- `scan_en` was timed in no sign-off mode. Mode `shift` now times it at SS and FF at both levels, and the top feeds it through a buffer tree (runs/scan_enable_1.rst, doc/integration.rst, Scan).

## Targets and measured results

Release 1.2's figures come from runs/signoff_12.rst, the clean build of commit 4ba9d4e; release 1.1's from runs/signoff_6.rst, the clean build of commit 2c2d256 (ECO and hand-off: runs/tile_eco_1.rst, runs/handoff_eco_1.rst).

| target | specification | release 1.2 | release 1.1 |
|---|---|---|---|
| step period, 8 layers, H = 32 | at most 2240 cycles | 2240 | 2240 |
| sign-off, tile and top | SIGNOFF PASS | PASS, 27 and 29 checks; `--release` PASS, 28 and 30 checks | PASS; `--release` PASS, 29 and 31 checks |
| clean `make signoff` | within 6 h | 3 h 58 min, exit 1 (clock tree, power) | 2 h 46 min, exit 0 |
| bench runs on RTL | all pass | 12 of 12 at each level | 12 of 12 at each level |
| mutants caught, all and control | 26 of 30, 14 of 20 | tile 28 of 30, 15 of 20; top 27 of 30, 18 of 20 | tile 28 of 30, 15 of 20; top 27 of 30, 18 of 20 |
| line and branch coverage | at least 90% | 100%, 100% at both levels | 100%, 100% at both levels |
| routed setup, hold | 0 or better | tile +22.4, +4.4 ps; top 0.0, +2.1 ps in sign-off, 0.0, +1.2 ps flat through both levels | tile +19.8, +4.2 ps; top 0.0, +2.0 ps |
| cells: tile, top's own, engine | about 24,000, 17,000, 209,000 (goals 33,739 and 55,000 for 1.2) | 32,985, 54,930, 318,810 placed and routed | 33,739, 62,257, 332,169 |
| starting utilization, channels | 60% tile, 54% top; at most 12 um | 59.63%, 54.03%; 9.94 to 10.04 um | 59.79%, 53.99%; 9.94 to 10.04 um |
| insertion delay, skew | 595 ps, 100 ps | **627.9 ps, 130.1 ps** at SS, flat (missed) | 566.0 ps, 89.3 ps |
| registers on port paths | within 41.65 ps of the mean | 36.3 ps at SS | 36.1 ps |
| clock pin slew at TT | at most 60 ps | top 40.7 ps, tile 38.4 ps | 51.0 ps |
| power at full load | at most 102.0 mW (standard cells, TT, gate-level activity) | **108.06 mW** (missed); clock network 37.0% | 110.9 mW (no limit then) |
| power at idle, partial load | 15%, 40% of full load | 7.1%, 36.9% | 7.2%, 37.4% |
| clock-gated flip-flops | at least 90% | 97.4% | 97.4% |
| SLVT share | at most 35% of cells | 4.9% | 3.6% |
| static IR drop | 3% per rail, 2.4% top and 0.6% tile | top 0.781% VDD, 0.747% VSS on bump pads that can be drawn; tile 0.435%, 0.379% (estimates) | top 0.802%, 0.755%; tile 0.466%, 0.458% |
| four-state reset | no unknown control output | passes, 28 outputs in 4,803 cycles | passes |
| scan shift | all chains shift | 16 top chains, 2 tile chains | 16 top chains, 2 tile chains |
| keep-out against the abstracts | as in doc/integration.rst | 77 of 77 items, both bump files | 77 of 77 items, both bump files |

## Releases

A release is named by its commit, and no tag is kept in the repository. Each release's build and changes are described in runs/releases.rst. A release is rebuilt by `make signoff` in a checkout of its commit with an empty build folder.

- 1.0: commit 15d1667, one clean `make signoff` from 17523c7 (runs/signoff_3.rst), SIGNOFF PASS and `--release` PASS at both levels.
- 1.0.1: commit e2f7741 for the flow, 77517e6 for the hand-off, one clean `make signoff` of e2f7741 (runs/signoff_5.rst), with the same verdicts. It corrects the hand-off of 1.0 with the design frozen.
- 1.1: commit 2c2d256, symmetric h as an ECO on the routed tile of 1.0.1, with tile views from flat timing in the top's sign-off, bump pads that can be drawn and an early-delay Liberty. One clean `make signoff` of 2c2d256 (runs/signoff_6.rst), SIGNOFF PASS and `--release` PASS at both levels; its `make signoff` builds 1.0.1 and then the ECO in build/eco, and `make eco-run ECO_TARGETS=handoff` writes its hand-off.
- 1.2: commit 4ba9d4e for the flow, a new implementation from RTL with the two defects above mended; one clean `make signoff` of 4ba9d4e (runs/signoff_12.rst), SIGNOFF PASS at both levels, `--release` PASS at both levels (28 and 30 checks), hand-off written with the comparison and keep-out passing, with the clock-tree and power misses pending, so not signed off. The cells by cause were corrected at 0164e5a and pass on that build. Release 1.1's ECO patches and configurations, which release 1.2's layout does not need, are kept in eco/release_1_1 and run at commit 2c2d256, outside every make target and CI.

## Open

Release 1.2 (runs/signoff_12.rst, runs/clock_skew_1.rst, runs/register_trunk_1.rst):

- Flat insertion delay and skew are 627.9 ps and 130.1 ps at SS against 595 and 100. The top's own registers are clocked about 45 ps after the tile registers, because four wire buffers of the tree builder's repair stand between the clk port and the register tree's root, and the tree stage can only delay the register tree, which is already past its aim at its first round (runs/clock_skew_1.rst). A register trunk from the port in their place, with the tile trunk delayed where the registers are past their aim, brought the registers' mean and latest arrival 43 ps earlier at the tree stage and 41 ps earlier at global route, for 173 more cells at global route (runs/register_trunk_1.rst). Its commits (branch `register-trunk`, b4a402f) never landed and are not in this repository; runs/register_trunk_1.rst describes the changes, which are not in this release's flow and have not been routed.
- Full-load power is 108.06 mW against 102.0 mW; the clock network takes 37.0% of it, and the tree stage's leaf rounds alone put 1,355 delay buffers on the register tree (751 and 604 in its two rounds).
- The hand-off's manifest names `commit dda0f60-dirty`: it was written while this README was being edited in the same checkout, though no hand-off script changed after dda0f60 (runs/signoff_12.rst).

Also open:

- The top's mutant 27 (the weight feeder's `step_q` reset to 8) survives, because the sign-off's proof runs out of time on the clamped RTL (doc/verification.rst, Mutants that no test can reach).
- The embedding input's clear of the packet beat count on a step beat is tested by no run: the testbench cannot send configuration beats without `emb_tlast` cut short by a step beat, and the model would join such beats to the next packet where the RTL starts a new one. With that clear taken out, all thirteen runs still pass (doc/verification.rst, Testbench; runs/bench_gaps_1.rst, on commit 3f6cdc4, which adds the run `config_gaps` and changes no RTL).
- Bump pads are not drawn in any layout, and the kit's GDS map has no Pad layer (runs/bump_pads_1.rst).
- SLOTS stays 4, so the tile stays above the requirements' 24,000 cells (doc/spec.rst, Size).
- The SRAMs have typical-only models and no layout, so their power, drop and timing are estimates.

## Use

The project needs the installed `signoff` command, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME` and the tools listed in doc/build.rst, which describes every make target. `make signoff` builds both levels from RTL in a clean build folder and signs them off with the project's scripts (hours, outside CI). `make handoff` then writes the hand-off views to build/handoff.

CI checks the model, both levels' RTL with bench, coverage and mutants, the bench against release 1.0.1's h, release 1.1's configuration-beat fault and an embedding input that loses packets with idle cycles inside them, the tile flow through placement and the early sign-off runs, and leaves the layouts and every gate-level and layout check to `make signoff`. Its test command is:

    make ci
