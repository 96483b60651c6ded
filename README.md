# Alvaldi-LSTM engine

Alvaldi-LSTM is the eight-layer LSTM wavefront engine of a data-center translation accelerator, built on the ASAP7 kit for a 1.2 GHz core clock (833 ps at SS, 0.63 V, 100 C).
Eight copies of one hardened tile, `lstm_tile`, each run one layer for four sentence slots with 16 INT8 multiply-accumulate lanes, piecewise-linear sigmoid and tanh and the Q4.12 cell update.
The top, `lstm_engine`, holds the two 256x256 weight buffers, the eight 256x128 state banks, the stream interfaces, the sequencer and the embedding ring.
The specification is doc/spec.rst, the port-level interface doc/interface.rst, the integration manual doc/integration.rst, the review result doc/design_review.rst and the build doc/build.rst.

![routed top of releases 1.0.1 and 1.1, runs/signoff_5.rst and runs/signoff_6.rst: cell density of the top's own cells, the weight_read fence and the clock trunk (make layout-picture)](runs/engine_layout_4.png)

**Status: release 1.1 is signed off at both levels from a clean `make signoff` of commit 2c2d256 (runs/signoff_6.rst).** Release 1.1 saturates h to -127 to 127 (doc/interface.rst, Arithmetic). Its change is now in the RTL, model and testbench, and `make signoff` builds release 1.2 from RTL, a new implementation that recovers power and area. Release 1.2 is not yet signed off: its first build (commit b8e66d8, runs/signoff_7.rst) cut the top's hold buffers from 11,656 to 2,214 and its cells from 62,257 to 53,108, and full-load power from 110.9 to 106.6 mW, but missed the items listed under Open. The figures below are release 1.1's.

## Targets and measured results

Release 1.1 figures come from runs/signoff_6.rst, the clean build of commit 2c2d256; the ECO's own figures and the hand-off comparisons are in runs/tile_eco_1.rst and runs/handoff_eco_1.rst.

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

## Open

Release 1.2, from its first build (runs/signoff_7.rst), with the fixes made since:

- Full-load power is 106.6 mW against the target of 102.0 mW (partial 36.5%, idle 6.6%); the clock network is the largest share (runs/power_split_1.rst).
- Flat skew was 158.7 ps: the SRAM clock step aims with placement estimates, and every SRAM arrived 86 to 100 ps earlier routed than estimated (u_bank_7 at 407.8 ps against a mean of 529.3 ps). The step needs an aim that holds after routing (open).
- The tile's clock-pin slew was 61.1 ps at TT; the tile now repairs clock slew, and the rebuilt tile passed every sign-off check but the record, which that run did not write.
- The outlines were not release 1.1's, so every pin moved; they are now held in the settings, and the floorplans match doc/pins.
- The top's ECO round did not finish (its route was killed for memory), so the top's hold (-5.1 ps flat at FF before the round) and its sign-off wait for the release build.
- 48 scan flip-flops receive `scan_en` through up to 66 buffers of an electrical-repair chain (floorplan check fails); cause open.
- The clean build of the release commit, `signoff run --release`, `make handoff` and the hand-off comparisons are not yet run for release 1.2.

Also open:

- The top's mutant 27 (the weight feeder's `step_q` reset to 8) survives, because the sign-off's proof runs out of time on the clamped RTL. Worked through from the RTL, the count is read only after the first `sequence_open` clears it (doc/verification.rst, Mutants that no test can reach).
- Bump pads are not drawn in any layout, and the kit's GDS map has no Pad layer (runs/bump_pads_1.rst).
- SLOTS stays 4, so the tile stays above the requirements' 24,000 cells (doc/spec.rst, Size).
- The SRAMs have typical-only models and no layout, so their power, the static drop and the timing into and out of them are estimates (doc/integration.rst, Estimates from the SRAM models).

The router markers of release 1.1's ECO are explained and removed: a new router session on the 1.2 tile reads none, and the ECO route step routes a scripted change in one session with every other net held fixed (runs/router_markers_1.rst, runs/eco_route_1.rst).

## Use

The project needs the installed `signoff` command, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME` and the tools listed in doc/build.rst, which describes every make target. `make signoff` builds both levels from RTL in a clean build folder and signs them off with the project's scripts (hours, outside CI). `make handoff` then writes the hand-off views to build/handoff.

CI checks the model, both levels' RTL with bench, coverage and mutants, the bench against release 1.0.1's h and release 1.1's handling of a configuration beat at a sequence's opening, the tile flow through placement and the early sign-off runs, and leaves the layouts and every gate-level and layout check to `make signoff`. Its test command is:

    make ci
