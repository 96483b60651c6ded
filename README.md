# Alvaldi-LSTM engine

Alvaldi-LSTM is the eight-layer LSTM wavefront engine of a data-center translation accelerator, built on the ASAP7 kit for a 1.2 GHz core clock (833 ps at SS, 0.63 V, 100 C).
Eight copies of one hardened tile, `lstm_tile`, each run one layer for four sentence slots with 16 INT8 multiply-accumulate lanes, piecewise-linear sigmoid and tanh and the Q4.12 cell update.
The top, `lstm_engine`, holds the two 256x256 weight buffers, the eight 256x128 state banks, the stream interfaces, the sequencer and the embedding ring.
The specification is doc/spec.rst, the port-level interface doc/interface.rst, and the review result doc/design_review.rst.

![routed top level, runs/engine_route_2.rst (scripts/layout_picture.py on 6_final.def)](runs/engine_route.png)

**Status: not signed off.** The RTL is frozen at commit e973d7b, with the outlines in doc/spec.rst (Floorplan, Outlines at RTL freeze); later RTL changes need a reason from a report, a review or a failing test.

- Closed: `lstm_tile`, rebuilt from an empty build folder at commit a65bde3, passes its whole sign-off run (SIGNOFF PASS, 27 checks, IR drop 0.466% against its 0.6% share) and the scan shift through both chains, with every recorded figure equal to that of the tile first signed off (runs/tile_rebuild_1.rst, runs/tile_route_3.rst).
- Open: the top, `lstm_engine`. Its last whole sign-off run (runs/engine_route_2.rst, commit e33c588) failed slack, clocks, electrical and ir. A later top routed on the faster tile (runs/engine_route_3.rst, built with `make -o` and not from committed files) met the insertion limit flat, 574.0 ps against 595, before its ECO round, whose routing did not finish. The stage fixes for each class of miss are committed and the top was rebuilt from them to global route (runs/engine_cts_7.rst): after repair at global route setup and hold are met on routed estimates (0.0 ps, +5.0 ps at FF with 1,497 hold buffers, no overflow), but the stage's last legalization leaves ten hold buffers without a site (DPL-0036), so the top has not reached detailed routing; it has not been routed from committed files, so no top figure in the table below comes from the committed flow.
- Not run: `make signoff` from a clean checkout. Its parts measured so far take about 9 hours in sequence (runs/engine_cts_7.rst), over the 6 hours it is allowed.

Figures come from the runs named in each row; the newest are from commits a65bde3 to the commit that adds runs/engine_cts_7.rst. Each miss stands in signoff/pending.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| step period, 8 layers, H = 32 | at most 2240 cycles | 2240 | bench run workload, commit e5752bf |
| bench runs on RTL | all pass, under 40 s together | 12 of 12 and the 3 bad cases rejected, 24.2 s (top) and 22.9 s (tile) at sign-off | signoff --only bench, commit 296db76; 12 of 12 again at commit e5752bf |
| mutants, lstm_tile | 26 of 30, 14 of 20 control | 28 of 30, 15 of 20 | runs/tile_route_2.rst (sign-off), commit f0b4305 |
| mutants, lstm_engine | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | signoff --only mutants, commits f57439f and e5752bf |
| line and branch coverage | at least 90% | 100%, 100% at both levels | signoff coverage, commit e5752bf |
| whole sign-off run, lstm_tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks, tile rebuilt from an empty build folder | runs/tile_rebuild_1.rst, commit a65bde3 (same figures as runs/tile_route_3.rst, commit b90e082) |
| whole sign-off run, lstm_engine | SIGNOFF PASS | SIGNOFF FAIL on the routed frozen-RTL top: all checks pass but slack, clocks, electrical and ir (open); ir and levels judged by single-check runs on the same database (ir 2.68%, levels pass) | runs/engine_route_2.rst, commit e33c588 |
| placed setup WNS, lstm_tile, SS, func | within 5% of 833 ps (-42 ps) | +11.0 ps | runs/tile_place_2.rst, commit a7f2494 |
| placed setup WNS, lstm_engine, SS, func | within 5% of 833 ps (-42 ps) | +16.4 ps | runs/engine_place_5.rst, commit f667e6c |
| routed setup and hold, lstm_tile | 0 or better | +19.8 ps SS, +4.2 ps hold at sign-off | runs/tile_rebuild_1.rst, commit a65bde3 |
| routed setup and hold, lstm_engine | 0 or better | -1.3 ps SS (lockup latches into the tiles), hold -7.5 ps SS, -7.7 ps FF at sign-off; flat through both levels -22.1 ps SS, -7.7 ps FF (open) | runs/engine_route_2.rst |
| cells per tile | about 24,000 in the requirements; 31,768 planned (synthesis of the frozen RTL) | 31,768 synthesized; 33,832 placed and routed (33,727 with the tree of runs/tile_route_3.rst) | runs/tile_place_1.rst, runs/tile_route_2.rst, runs/tile_route_3.rst |
| top's own cells | about 17,000 in the requirements; 45,816 planned (synthesis of the frozen RTL) | 45,821 synthesized for the routed top (RTL of commit e5752bf); 60,013 placed and routed | runs/engine_place_5.rst, runs/engine_route_2.rst |
| whole engine, placed cells | about 209,000 in the requirements; 299,960 planned | 330,669 (the routed top's 60,013 and eight tiles of 33,832) | runs/engine_route_2.rst, runs/tile_route_2.rst |
| starting utilization, channels | 60% tile, 54% top; channels at most 12 um | 59.79%, 53.99%; channels 9.94 to 10.04 um (make measure-floorplan) | runs/engine_route_2.rst |
| insertion delay, skew | 595 ps, 100 ps through the hierarchy | 574.0 ps flat at SS on a top routed on the faster tile but built with `make -o` (runs/engine_route_3.rst), skew there not measured apart from the lockup latches; 619.9 ps and 79.3 ps on the top of runs/engine_route_2.rst (open until measured on a top built from committed files) | runs/engine_route_3.rst, runs/engine_route_2.rst |
| power at idle, partial load | 15%, 40% of full load | idle 7.8%, partial 37.8% of 111.0 mW standard-cell power at full load (TT, gate-level activity, 99.2% of drivers annotated) | runs/engine_route_2.rst |
| clock-gated flip-flops | at least 90% | 97.4% of the engine's (93.4% of the top's own, 99.9% in each tile), final netlists | runs/engine_route_2.rst |
| SLVT share | at most 35% of cells | 3.4% of the engine's cells (final); 3.6% in the tile | runs/engine_route_2.rst, runs/tile_route_2.rst |
| static IR drop | 2.4% top, 0.6% tile, 3% per rail in all (first split 2% and 1%, moved after runs/tile_route_2.rst) | 0.466% tile (sign-off); top 2.68% VDD, 2.61% VSS (open) at the weight-read registers, with one feed point a bump and the grid before the denser M5 and M8 straps | runs/tile_rebuild_1.rst, runs/engine_route_2.rst |
| reset in four-state simulation | no unknown control output | passes (make reset-x) | commits 8d4fe29 and e5752bf |
| scan shift through every chain | all chains shift | all 16 top chains (2277 to 2289 flip-flops, one lockup latch each) on the routed top's final netlist, and both tile chains (1398 and 1397) on the final tile netlist | make scan-shift-engine on 6_final, runs/engine_route_2.rst; make scan-shift-tile, commit f0b4305 |

## Open

Each class of the top's misses, with the last measured figure and what the committed stages now do about it (runs/engine_cts_7.rst for the rebuild to global route):

- Hold (runs/engine_route_2.rst: -7.5 ps at SS at the embedding ports, -7.7 ps at FF on the bank feeders into the state banks' write data; runs/engine_route_3.rst: -16.0 ps at FF before its ECO). The tree stage and global route repair hold to 5 ps, and in the flow mode the state banks' and the embedding input's clock pins carry 15 ps more hold uncertainty. A 20 ps margin everywhere and 20 ps more at all ten SRAMs were both tried and failed (19,260 and 13,248 hold buffers). Input ports' hold moves with the estimated tree: from the tree stage to global route the clock came 20 to 35 ps later and hold at FF fell to -48.7 ps at the wgt_tdata ports.
- Global route of the top stops in its last legalization (DPL-0036 on ten hold buffers, runs/engine_cts_7.rst), after its repair met setup and hold on routed estimates. The likely cause, hold buffers at the tiles' input pins with no free site within the legalizer's reach, was not checked.
- ECO routing: the ECO's detailed routing stopped with DRT-1231 on untouched pins in every attempt on the top of runs/engine_route_2.rst; the stage now routes in fresh sessions, each rerouting the nets around the pins that the previous one named (flow/scripts/eco_route.tcl). It has not yet run on a real database. Why the router loses those pins' access points was not found.
- Electrical (86 pins over the slew limit, 65 unbuffered ports, 4 clock pins at 63.4 ps at TT, runs/engine_route_2.rst): the stages repair with a 20% slew and capacitance margin and a fanout limit of 24 after global placement, buffer every output port, repair clock pin slew to 55 ps at SS, and keep electrical repair off the clock nets. Not yet measured on a routed top.
- Static drop of the top (2.68% VDD, 2.61% VSS against 2.4%, runs/engine_route_2.rst): the grid now has doubled M5 straps over the weight-read fence and doubled M8 straps over the SRAM row, and each bump is fed along its strap under its 16 um pad. The floorplan estimate reads 1.49% and 1.46% but places no cells; the new grid has had no sign-off run.
- Insertion delay and skew through the hierarchy: 574.0 ps on a top routed with `make -o` (runs/engine_route_3.rst), not yet on a top built from committed files. Skew is now taken over the sinks other than the sixteen lockup latches, which sit on the trunk half a cycle ahead of their tiles (scripts/clock_tree_report.tcl); that script change has not been run on a routed top.
- `make signoff` from a clean checkout has not been run. By the part times measured so far it takes about 8.5 to 9 hours in sequence, over the 6 hours allowed.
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
