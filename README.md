# Alvaldi-LSTM engine

Alvaldi-LSTM is the eight-layer LSTM wavefront engine of a data-center translation accelerator, built on the ASAP7 kit for a 1.2 GHz core clock (833 ps at SS, 0.63 V, 100 C).
Eight copies of one hardened tile, `lstm_tile`, each run one layer for four sentence slots with 16 INT8 multiply-accumulate lanes, piecewise-linear sigmoid and tanh and the Q4.12 cell update.
The top, `lstm_engine`, holds the two 256x256 weight buffers, the eight 256x128 state banks, the stream interfaces, the sequencer and the embedding ring.
The specification is doc/spec.rst, the port-level interface doc/interface.rst, the integration manual doc/integration.rst, the review result doc/design_review.rst and the build doc/build.rst.

![routed top of release 1.0.1, runs/signoff_4.rst and runs/signoff_5.rst: cell density of the top's own cells, the weight_read fence and the clock trunk (make layout-picture)](runs/engine_layout_4.png)

**Status: release 1.1 is made as an ECO on the routed tile of release 1.0.1 and signed off at both levels on a copy of the clean build of runs/signoff_5.rst (runs/eco_signoff_1.rst); a clean `make signoff` of its commit has not run yet.** Release 1.1 saturates h to -127 to 127 (doc/interface.rst, Arithmetic). Twelve cells in free sites of the routed tile make the change (runs/tile_eco_1.rst), the tile's abstract is release 1.0.1's byte for byte and the top's own layout is unchanged. Its sign-off configurations signoff/lstm_tile_eco.toml and signoff/lstm_engine_eco.toml gave SIGNOFF PASS with 28 and TOPCHECKS checks, and every project script passed on the ECO'd design. Release 1.0.1 stays signed off from its own clean build (runs/signoff_5.rst), and make still rebuilds it, with the RTL frozen at commit e973d7b.

- Closed in 1.1: the ECO'd tile's sign-off (12 cells added, 0 moved or removed, 119 nets with changed wires, equivalence with the patched RTL synthesized), the top's sign-off with tile views written from flat timing, the top's static drop on bump pads that can be drawn, an early-delay Liberty for a parent's hold check, and flat timing, path classes, insertion and skew, power ratios, gating, SLVT share, floorplan, scan shift and four-state reset on the ECO'd design (runs/eco_signoff_1.rst).
- Open: a clean `make signoff` of the release commit and `signoff run --release` on it, and the items under Open below.

## Targets and measured results

The build of runs/signoff_5.rst is the clean `make signoff` of commit e2f7741. The worst slack of each path class, flat through both levels, is listed in that record (Worst margin of each path class).

| target | specification | measured | run |
|---|---|---|---|
| step period, 8 layers, H = 32 | at most 2240 cycles | 2240 | runs/signoff_5.rst |
| sign-off, tile and top | SIGNOFF PASS | PASS, 27 and 29 checks; `--release` PASS, 28 and 30 | runs/signoff_5.rst |
| clean `make signoff` | within 6 h, 5 h if it can | 2 h 28 min, exit 0 | runs/signoff_5.rst |
| bench runs on RTL | all pass, under 40 s | 12 of 12 at each level, 12.9 s top, 12.0 s tile | runs/signoff_5.rst, runs/mutant_ring24_1.rst |
| mutants caught, all and control | 26 of 30, 14 of 20 | tile 28 of 30, 15 of 20; top 28 of 30, 18 of 20 | runs/signoff_5.rst, runs/mutant_ring24_1.rst |
| line and branch coverage | at least 90% | 100%, 100% at both levels | runs/signoff_5.rst |
| placed setup WNS, SS | within 5% of 833 ps (-42 ps) | tile +11.0 ps; top +12.9 ps (TNS 0) | runs/tile_place_2.rst; runs/signoff_5.rst |
| routed setup, hold | 0 or better | tile +19.8, +4.2 ps; top 0.0, +2.0 ps in sign-off and flat through both levels | runs/signoff_5.rst |
| worst path class, flat | 0 or better | setup 0.0 ps into the lockup latches (9 of 16 borrowing up to 100.5 ps), hold +2.0 ps top flip-flop to flip-flop | runs/signoff_5.rst |
| cells: tile, top's own, engine | about 24,000, 17,000, 209,000 (planned 31,768, 45,816, 299,960) | 33,727, 62,257, 332,073 placed and routed | runs/signoff_5.rst |
| starting utilization, channels | 60% tile, 54% top; at most 12 um | 59.79%, 53.99%; 9.94 to 10.04 um | runs/signoff_5.rst |
| insertion delay, skew | 595 ps, 100 ps | 566.0 ps, 89.3 ps at SS, flat | runs/signoff_5.rst, runs/clock_aims_1.rst |
| registers on port paths | within 41.65 ps of the mean | 36.1 ps at SS | runs/signoff_5.rst |
| clock pin slew at TT | at most 60 ps | 51.0 ps | runs/signoff_5.rst |
| power at idle, partial load | 15%, 40% of full load | 7.3%, 37.5% of 110.4 mW standard-cell power at full load (TT, gate-level activity); SRAMs 33.6 mW apart (estimate) | runs/signoff_5.rst |
| clock-gated flip-flops | at least 90% | 97.4% of 36,605 | runs/signoff_5.rst |
| SLVT share | at most 35% of cells | 3.6% | runs/signoff_5.rst |
| static IR drop | 3% per rail, 2.4% top and 0.6% tile | top 0.746% VDD, 0.709% VSS; tile 0.466%, 0.458% (estimates) | runs/signoff_5.rst |
| four-state reset | no unknown control output | passes, 28 outputs in 4,803 cycles | runs/signoff_5.rst |
| scan shift | all chains shift | 16 top chains, 2 tile chains | runs/signoff_5.rst |
| top Liberty against flat timing | never optimistic beyond the margins | 288 figures at SS, TT and FF and 2.88, 10 and 46.08 fF, none optimistic | runs/handoff_loads_2.rst |
| keep-out against the abstracts | as in doc/integration.rst | 67 of 67 items | runs/signoff_5.rst, runs/keepout_1.rst |

## Releases

A release is named by its commit, and no tag is kept in the repository. Each release's build and changes are described in runs/releases.rst.

- 1.0: commit 15d1667, one clean `make signoff` from 17523c7 (runs/signoff_3.rst), SIGNOFF PASS and `--release` PASS at both levels.
- 1.0.1: commit e2f7741 for the flow, 77517e6 for the hand-off, one clean `make signoff` of e2f7741 (runs/signoff_5.rst), with the same verdicts. It corrects the hand-off of 1.0 with the design frozen.
- 1.1: in preparation.

## Open

- The incremental detailed route of an ECO round stopped on DRT-1231 at untouched scan pins in five runs, for a cause inside the router that is not known. A round that adds cells is routed again from its guides (commit c6371a0, runs/signoff_2.rst), and the rounds of runs/signoff_3.rst to runs/signoff_5.rst needed no routing.
- The flow's own tile Liberty, which the top's sign-off reads, is optimistic inside the top by up to 97.9 ps for setup at the tile inputs and 82.2 ps for hold at the tile outputs at SS, and flat timing passes every path through a tile pin (runs/handoff_liberty_1.rst).
- The top's Liberty holds the latest clock-to-output delay only, so a parent's hold check at an engine output must take the hand-off's margins. Loads other than 2.88, 10 and 46.08 fF, the ends of the tables' index and mode `shift` were not compared against flat timing, and between index points a table can read about 0.1 ps under the flat delay (runs/handoff_loads_2.rst).
- Release 1.0.1 is signed off on bump positions that cannot be drawn as 16 um pads (runs/keepout_1.rst). Release 1.1 takes 16 um pads on a 21.6 by 19 um grid that the Pad rules allow, on which the top's drop read 0.802% on VDD and 0.755% on VSS (runs/bump_pads_1.rst).
- SLOTS stays 4, because the bench's workload runs four slots, so the tile stays above the requirements' 24,000 cells (doc/spec.rst, Size).
- The SRAMs have typical-only models and no layout, so their power, the static drop and the timing into and out of them are estimates (doc/integration.rst, Estimates from the SRAM models).

## Use

The project needs the installed `signoff` command, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME` and the tools listed in doc/build.rst, which also describes every make target. `make signoff` rebuilds every level from a clean build folder and runs the sign-off (hours, outside CI), and `make handoff` then writes the hand-off views to build/handoff.

The test command that CI runs is:

    make ci
