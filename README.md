# Alvaldi-LSTM engine

Alvaldi-LSTM is the eight-layer LSTM wavefront engine of a data-center translation accelerator, built on the ASAP7 kit for a 1.2 GHz core clock (833 ps at SS, 0.63 V, 100 C).
Eight copies of one hardened tile, `lstm_tile`, each run one layer for four sentence slots with 16 INT8 multiply-accumulate lanes, piecewise-linear sigmoid and tanh and the Q4.12 cell update.
The top, `lstm_engine`, holds the two 256x256 weight buffers, the eight 256x128 state banks, the stream interfaces, the sequencer and the embedding ring.
The specification is doc/spec.rst, the port-level interface doc/interface.rst, and the review result doc/design_review.rst.

![routed top after its ECO round, runs/signoff_2.rst (scripts/layout_picture.py on 6_final.def)](runs/engine_signoff_2.png)

**Status: both levels pass sign-off; the clean run is not yet one uninterrupted `make signoff`.** The RTL is frozen at commit e973d7b, with the outlines in doc/spec.rst (Floorplan, Outlines at RTL freeze); later RTL changes need a reason from a report, a review or a failing test.

- Closed: `lstm_tile`. `make signoff` rebuilt it twice from a clean checkout (runs/signoff_1.rst at commit b1d58ad, runs/signoff_2.rst at 9f75f2e), and each time its whole sign-off run gave SIGNOFF PASS with 27 checks and the figures of runs/tile_rebuild_1.rst, and its scan shift passed. `signoff run --release` on the first of those builds also gave SIGNOFF PASS (28 checks).
- Top, `lstm_engine`: SIGNOFF PASS (29 checks, none pending; setup 0.0 ps, hold +2.0 ps) on the top that `make signoff` built to its ECO round and that was finished by hand with the committed stages of commit c6371a0 (runs/signoff_2.rst). It is not yet the result of one uninterrupted `make signoff`. Flat through both levels (make measure): setup 0.0 ps at SS, hold +2.0 ps at FF, insertion 560.8 ps and skew 97.2 ps against 595 and 100; every project script passed on it.
- Open: a `make signoff` that runs through without a stop. The first stopped in the top's ECO round on a hold miss from a port (fixed in 9f75f2e), the second in the ECO round's incremental detailed route, which stopped on DRT-1231 at untouched scan pins as every incremental ECO route of this top has (fixed in c6371a0 by routing the top again from its guides, then a second round of flavour swaps). By the parts measured in the two runs, a whole `make signoff` now takes about 3 h 15 min on this machine (tile tree 7 min, top placement 24 min beside the tile flow, tree and global route 15 min, route 36 min, ECO round with its route from the guides about 45 min, GDS and timing 4 min, top sign-off about an hour beside the measurements).

Figures come from the runs named in each row. The newest are from runs/signoff_2.rst (commits 9f75f2e to c6371a0) and runs/signoff_1.rst (commit b1d58ad). Each miss stands in signoff/pending.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| step period, 8 layers, H = 32 | at most 2240 cycles | 2240 | bench run workload, commit e5752bf |
| bench runs on RTL | all pass, under 40 s together | 12 of 12 and the 3 bad cases rejected, 24.2 s (top) and 22.9 s (tile) at sign-off | signoff --only bench, commit 296db76; 12 of 12 again at commit e5752bf |
| mutants, lstm_tile | 26 of 30, 14 of 20 control | 28 of 30, 15 of 20 | runs/tile_route_2.rst (sign-off), commit f0b4305 |
| mutants, lstm_engine | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | signoff --only mutants, commits f57439f and e5752bf |
| line and branch coverage | at least 90% | 100%, 100% at both levels | signoff coverage, commit e5752bf |
| whole sign-off run, lstm_tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks, in both clean `make signoff` runs; `--release`: SIGNOFF PASS, 28 checks | runs/signoff_1.rst (commit b1d58ad), runs/signoff_2.rst (commit 9f75f2e) |
| whole sign-off run, lstm_engine | SIGNOFF PASS | SIGNOFF PASS, 29 checks, on the top of the second clean `make signoff` with its ECO route and swap round run by hand from committed stages | runs/signoff_2.rst, commit c6371a0 |
| placed setup WNS, lstm_tile, SS, func | within 5% of 833 ps (-42 ps) | +11.0 ps | runs/tile_place_2.rst, commit a7f2494 |
| placed setup WNS, lstm_engine, SS, func | within 5% of 833 ps (-42 ps) | +16.4 ps | runs/engine_place_5.rst, commit f667e6c |
| routed setup and hold, lstm_tile | 0 or better | +19.8 ps SS, +4.2 ps hold at sign-off | runs/signoff_1.rst and runs/signoff_2.rst (the same figures as runs/tile_rebuild_1.rst) |
| routed setup and hold, lstm_engine | 0 or better | sign-off slack check passed (36 of 36 items); flat through both levels setup 0.0 ps at SS, hold +2.0 ps at FF | runs/signoff_2.rst, commit c6371a0 |
| cells per tile | about 24,000 in the requirements; 31,768 planned (synthesis of the frozen RTL) | 31,768 synthesized; 33,832 placed and routed (33,727 with the tree of runs/tile_route_3.rst) | runs/tile_place_1.rst, runs/tile_route_2.rst, runs/tile_route_3.rst |
| top's own cells | about 17,000 in the requirements; 45,816 planned (synthesis of the frozen RTL) | 45,821 synthesized; 62,590 placed and routed after the ECO round | runs/engine_place_5.rst, runs/signoff_2.rst |
| whole engine, placed cells | about 209,000 in the requirements; 299,960 planned | 332,406 (the routed top's 62,590 and eight tiles of 33,727) | runs/signoff_2.rst |
| starting utilization, channels | 60% tile, 54% top; channels at most 12 um | 59.79%, 53.99%; channels 9.94 to 10.04 um (make measure-floorplan) | runs/engine_route_2.rst |
| insertion delay, skew | 595 ps, 100 ps through the hierarchy | 560.8 ps and 97.2 ps at SS, flat through both levels (make measure-clock-tree, after the ECO round) | runs/signoff_2.rst, commit c6371a0 |
| power at idle, partial load | 15%, 40% of full load | idle 7.1%, partial 37.4% of 110.3 mW standard-cell power at full load (TT, gate-level activity) | runs/signoff_2.rst, commit c6371a0 |
| clock-gated flip-flops | at least 90% | 97.4% of the engine's flip-flops, final netlists | runs/signoff_2.rst |
| SLVT share | at most 35% of cells | 3.6% of the engine's cells (final) | runs/signoff_2.rst |
| static IR drop | 2.4% top, 0.6% tile, 3% per rail in all (first split 2% and 1%, moved after runs/tile_route_2.rst) | 0.466% tile; top 0.89% VDD, 0.95% VSS in the weight-read fence (sign-off, before the ECO round) | runs/tile_rebuild_1.rst, runs/engine_route_4.rst |
| reset in four-state simulation | no unknown control output | passes (make reset-x) | runs/signoff_2.rst |
| scan shift through every chain | all chains shift | all 16 top chains (4,642 shift cycles) on the final top netlist, and both tile chains | runs/signoff_2.rst (make scan-shift-engine, make scan-shift-tile in make signoff) |

## Open

- A `make signoff` that runs through from a clean checkout to both verdicts. The two runs of runs/signoff_1.rst and runs/signoff_2.rst each stopped in the top's ECO round, and the second was finished by hand with the committed stages of commit c6371a0 (ECO route from the guides, then a round of flavour swaps).
- The two clean builds of the top differ slightly (62,582 and 62,587 cells at global route), although every stage runs at a pinned thread count. The stage that is not repeatable has not been traced, so a third build may need a different ECO round again.
- The incremental detailed route of an ECO round stops on DRT-1231 at untouched scan pins on this top (five runs). The flow no longer uses it; the cause inside the router is not known.
- SLOTS stays 4, because the bench's workload runs four slots, so the tile (31,768 synthesized, 33,727 routed) stays above the requirements' 24,000. The specification plans the synthesized counts (doc/spec.rst, Size).
- Not run on the top of runs/signoff_2.rst: `make handoff-compare` and `signoff run --release`.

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
