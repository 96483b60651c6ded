# Alvaldi-LSTM engine

Alvaldi-LSTM is the eight-layer LSTM wavefront engine of a data-center translation accelerator, built on the ASAP7 kit for a 1.2 GHz core clock (833 ps at SS, 0.63 V, 100 C).
Eight copies of one hardened tile, `lstm_tile`, each run one layer for four sentence slots with 16 INT8 multiply-accumulate lanes, piecewise-linear sigmoid and tanh and the Q4.12 cell update.
The top, `lstm_engine`, holds the two 256x256 weight buffers, the eight 256x128 state banks, the stream interfaces, the sequencer and the embedding ring.
The specification is doc/spec.rst, the port-level interface doc/interface.rst, the integration manual doc/integration.rst, the review result doc/design_review.rst and the build doc/build.rst.

![routed top of releases 1.0.1 and 1.1 (runs/signoff_5.rst, runs/signoff_6.rst): cell density, weight_read fence and clock trunk (make layout-picture)](runs/engine_layout_4.png)

**Status: release 1.1 is the signed-off release, from a clean `make signoff` of commit 2c2d256 (runs/signoff_6.rst).** `make signoff` now builds release 1.2 from RTL, a new implementation meant to recover power and area, with two defects mended. Its tile is signed off (SIGNOFF PASS, 26 checks, 32,985 cells) in the clean build of commit 0e91708 (runs/signoff_8.rst), and passes `--release` (28 checks, runs/signoff_10.rst). Its top passes `signoff run --release` (SIGNOFF PASS, 30 checks, 54,935 cells) on build B of runs/signoff_10.rst, which is not a clean build but a copy of runs/signoff_9.rst's build taken through the ECO round (runs/signoff_11.rst); that build's hand-off is written and its comparison and keep-out checks pass. A clean `make signoff` of commit ead3dfb has built the whole flow to the top's final database (54,930 cells, setup 0.0 ps, hold +2.1 ps), and its sign-off had not ended at commit time (runs/signoff_11.rst). Release 1.2 still misses the insertion delay, skew and power targets (Open, below). The table below gives release 1.1's figures.

Release 1.2 mends two defects of release 1.1:

- A configuration beat offered in the cycle after the step beat that opens a sequence was accepted while the sequence was open. It now closes the sequence (doc/interface.rst, Sequences and the wavefront), and the config run checks it.
- `scan_en` was timed in no sign-off mode. Mode `shift` now times it at SS and FF at both levels, and the top feeds it through a buffer tree (runs/scan_enable_1.rst, doc/integration.rst, Scan).

## Targets and measured results

Release 1.1 figures come from runs/signoff_6.rst, the clean build of commit 2c2d256 (ECO and hand-off: runs/tile_eco_1.rst, runs/handoff_eco_1.rst).

| target | specification | measured (release 1.1) | run |
|---|---|---|---|
| step period, 8 layers, H = 32 | at most 2240 cycles | 2240 | runs/signoff_6.rst |
| sign-off, tile and top | SIGNOFF PASS | PASS; `--release` PASS, 29 and 31 checks | runs/signoff_6.rst |
| clean `make signoff` | within 6 h | 2 h 46 min, exit 0 (1.0.1: 2 h 28 min) | runs/signoff_6.rst |
| bench runs on RTL | all pass, under 40 s | 12 of 12 at each level, 11.8 s and 12.6 s | runs/signoff_6.rst, runs/eco_bench_1.rst |
| mutants caught, all and control | 26 of 30, 14 of 20 | tile 28 of 30, 15 of 20; top 27 of 30, 18 of 20 | runs/signoff_6.rst |
| line and branch coverage | at least 90% | 100%, 100% at both levels | runs/eco_bench_1.rst |
| routed setup, hold | 0 or better | tile +19.8, +4.2 ps; top 0.0, +2.0 ps in sign-off and flat through both levels | runs/signoff_6.rst |
| cells: tile, top's own, engine | about 24,000, 17,000, 209,000 (planned 31,768, 45,816, 299,960) | 33,739, 62,257, 332,169 placed and routed | runs/signoff_6.rst |
| starting utilization, channels | 60% tile, 54% top; at most 12 um | 59.79%, 53.99%; 9.94 to 10.04 um | runs/signoff_6.rst |
| insertion delay, skew | 595 ps, 100 ps | 566.0 ps, 89.3 ps at SS, flat | runs/signoff_6.rst |
| registers on port paths | within 41.65 ps of the mean | 36.1 ps at SS | runs/signoff_6.rst |
| clock pin slew at TT | at most 60 ps | 51.0 ps | runs/signoff_6.rst |
| power at idle, partial load | 15%, 40% of full load | 7.2%, 37.4% of 110.9 mW standard-cell power at full load (TT, gate-level activity); SRAMs apart (estimate) | runs/signoff_6.rst |
| clock-gated flip-flops | at least 90% | 97.4% | runs/signoff_6.rst |
| SLVT share | at most 35% of cells | 3.6% | runs/signoff_6.rst |
| static IR drop | 3% per rail, 2.4% top and 0.6% tile | top 0.802% VDD, 0.755% VSS on bump pads that can be drawn; tile 0.466%, 0.458% (estimates) | runs/signoff_6.rst, runs/bump_pads_1.rst |
| four-state reset | no unknown control output | passes, 28 outputs in 4,803 cycles | runs/signoff_6.rst |
| scan shift | all chains shift | 16 top chains, 2 tile chains | runs/signoff_6.rst |
| keep-out against the abstracts | as in doc/integration.rst | 77 of 77 items, both bump files | runs/signoff_6.rst |

## Releases

A release is named by its commit, and no tag is kept in the repository. Each release's build and changes are described in runs/releases.rst. A release is rebuilt by `make signoff` in a checkout of its commit with an empty build folder.

- 1.0: commit 15d1667, one clean `make signoff` from 17523c7 (runs/signoff_3.rst), SIGNOFF PASS and `--release` PASS at both levels.
- 1.0.1: commit e2f7741 for the flow, 77517e6 for the hand-off, one clean `make signoff` of e2f7741 (runs/signoff_5.rst), with the same verdicts. It corrects the hand-off of 1.0 with the design frozen.
- 1.1: commit 2c2d256, symmetric h as an ECO on the routed tile of 1.0.1, with tile views from flat timing in the top's sign-off, bump pads that can be drawn and an early-delay Liberty. One clean `make signoff` of 2c2d256 (runs/signoff_6.rst), SIGNOFF PASS and `--release` PASS at both levels; its `make signoff` builds 1.0.1 and then the ECO in build/eco, and `make eco-run ECO_TARGETS=handoff` writes its hand-off.
- 1.2: not yet released; builds of b8e66d8 and 0e91708, a top built again with 4988577 and its ECO round (runs/signoff_7.rst to runs/signoff_11.rst); the top of build B passes `--release`, the clean build of ead3dfb is not yet signed off.

## Open

Release 1.2 (runs/signoff_11.rst, runs/signoff_10.rst, runs/signoff_9.rst, runs/signoff_8.rst):

- The top is signed off only on build B, a copy of an earlier build with the ECO round, not on a clean build. The clean `make signoff` of ead3dfb takes longer than one session; its flow has ended (runs/signoff_11.rst), and its top's sign-off, the project's scripts and the release runs on it are still to come.
- Flat insertion delay and skew are 630.4 ps and 131.2 ps at SS against 595 and 100 (build A of runs/signoff_10.rst). The top's own registers are clocked at a mean of 575.3 ps, about 45 ps after the tile registers, and 1,145 of them after 599 ps; the tree stage can only delay the register tree, which was already past its aim at its first round (runs/clock_skew_1.rst).
- Full-load power is 108.0 mW against 102.0 mW (build A of runs/signoff_10.rst).
- The cells by cause fail at the top's tree stage on builds A and B, whose log comes from commit 4988577 and counts only the hold cells without a module prefix.
- The project's scripts have not yet ended on build B; build A's figures stand for it.

Also open:

- The top's mutant 27 (the weight feeder's `step_q` reset to 8) survives, because the sign-off's proof runs out of time on the clamped RTL (doc/verification.rst, Mutants that no test can reach).
- Bump pads are not drawn in any layout, and the kit's GDS map has no Pad layer (runs/bump_pads_1.rst).
- SLOTS stays 4, so the tile stays above the requirements' 24,000 cells (doc/spec.rst, Size).
- The SRAMs have typical-only models and no layout, so their power, drop and timing are estimates.

## Use

The project needs the installed `signoff` command, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME` and the tools listed in doc/build.rst, which describes every make target. `make signoff` builds both levels from RTL in a clean build folder and signs them off with the project's scripts (hours, outside CI). `make handoff` then writes the hand-off views to build/handoff.

CI checks the model, both levels' RTL with bench, coverage and mutants, the bench against release 1.0.1's h and release 1.1's configuration-beat fault, the tile flow through placement and the early sign-off runs, and leaves the layouts and every gate-level and layout check to `make signoff`. Its test command is:

    make ci
