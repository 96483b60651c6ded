# Alvaldi-LSTM engine

Alvaldi-LSTM is the eight-layer LSTM wavefront engine of a data-center translation accelerator, built on the ASAP7 kit for a 1.2 GHz core clock (833 ps at SS, 0.63 V, 100 C).
Eight copies of one hardened tile, `lstm_tile`, each run one layer for four sentence slots with 16 INT8 multiply-accumulate lanes, piecewise-linear sigmoid and tanh and the Q4.12 cell update.
The top, `lstm_engine`, holds the two 256x256 weight buffers, the eight 256x128 state banks, the stream interfaces, the sequencer and the embedding ring.
The specification is doc/spec.rst, the port-level interface doc/interface.rst, and the review result doc/design_review.rst.

![routed top level, runs/engine_route_2.rst (scripts/layout_picture.py on 6_final.def)](runs/engine_route.png)

**Status: not signed off.** The RTL is frozen at commit e973d7b, with the outlines in doc/spec.rst (Floorplan, Outlines at RTL freeze); later RTL changes need a reason from a report, a review or a failing test. Both levels are routed to GDS with the frozen RTL. `lstm_tile` passes a whole sign-off run (SIGNOFF PASS, runs/engine_cts_5.rst; layout of runs/tile_route_2.rst). The top, `lstm_engine`, routed clean (0 markers) and was run whole through sign-off (runs/engine_route_2.rst): every check passes except slack (setup -1.3 ps on the scan lockup latches into the tiles, hold -7.7 ps at FF), clocks (clock slew 63.4 ps at TT on 4 pins), electrical (data slew on 86 pins, 65 unbuffered ports) and ir (2.68%, limit 2%). The scripted ECO for the timing misses stopped in detailed routing (DRT-1231) in each of its attempts. Insertion delay through the hierarchy misses (619.9 ps, limit 595) after three attempts; skew passes (79.3 ps). A tile with a faster tree (runs/tile_route_3.rst) and the top's tree on it (runs/engine_cts_6.rst, latest register 561.1 ps) are built but not yet routed at the top or signed off. Figures are from commits e33c588 to the commit that adds runs/engine_route_2.rst; each miss stands in signoff/pending.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| step period, 8 layers, H = 32 | at most 2240 cycles | 2240 | bench run workload, commit e5752bf |
| bench runs on RTL | all pass, under 40 s together | 12 of 12 and the 3 bad cases rejected, 24.2 s (top) and 22.9 s (tile) at sign-off | signoff --only bench, commit 296db76; 12 of 12 again at commit e5752bf |
| mutants, lstm_tile | 26 of 30, 14 of 20 control | 28 of 30, 15 of 20 | runs/tile_route_2.rst (sign-off), commit f0b4305 |
| mutants, lstm_engine | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | signoff --only mutants, commits f57439f and e5752bf |
| line and branch coverage | at least 90% | 100%, 100% at both levels | signoff coverage, commit e5752bf |
| whole sign-off run, lstm_tile | SIGNOFF PASS | SIGNOFF PASS, 26 checks, frozen RTL | runs/engine_cts_5.rst, commit e973d7b (layout of runs/tile_route_2.rst) |
| whole sign-off run, lstm_engine | SIGNOFF PASS | SIGNOFF FAIL on the routed frozen-RTL top: all checks pass but slack, clocks, electrical and ir (open); ir and levels judged by single-check runs on the same database (ir 2.68%, levels pass) | runs/engine_route_2.rst, commit e33c588 |
| placed setup WNS, lstm_tile, SS, func | within 5% of 833 ps (-42 ps) | +11.0 ps | runs/tile_place_2.rst, commit a7f2494 |
| placed setup WNS, lstm_engine, SS, func | within 5% of 833 ps (-42 ps) | +16.4 ps | runs/engine_place_5.rst, commit f667e6c |
| routed setup and hold, lstm_tile | 0 or better | +21.4 ps SS, +8.1 ps FF (sign-off and flat sta alike) | runs/tile_route_2.rst |
| routed setup and hold, lstm_engine | 0 or better | -1.3 ps SS (lockup latches into the tiles), hold -7.5 ps SS, -7.7 ps FF at sign-off; flat through both levels -22.1 ps SS, -7.7 ps FF (open) | runs/engine_route_2.rst |
| cells per tile | about 24,000 in the requirements; 31,768 planned (synthesis of the frozen RTL) | 31,768 synthesized; 33,832 placed and routed (33,727 with the tree of runs/tile_route_3.rst) | runs/tile_place_1.rst, runs/tile_route_2.rst, runs/tile_route_3.rst |
| top's own cells | about 17,000 in the requirements; 45,816 planned (synthesis of the frozen RTL) | 45,821 synthesized for the routed top (RTL of commit e5752bf); 60,013 placed and routed | runs/engine_place_5.rst, runs/engine_route_2.rst |
| whole engine, placed cells | about 209,000 in the requirements; 299,960 planned | 330,669 (the routed top's 60,013 and eight tiles of 33,832) | runs/engine_route_2.rst, runs/tile_route_2.rst |
| starting utilization, channels | 60% tile, 54% top; channels at most 12 um | 59.79%, 53.99%; channels 9.94 to 10.04 um (make measure-floorplan) | runs/engine_route_2.rst |
| insertion delay, skew | 595 ps, 100 ps through the hierarchy | insertion 619.9 ps (missed after three attempts, open), skew 79.3 ps (met), flat at SS on the routed top; the top's tree on the faster tile of runs/tile_route_3.rst puts its latest register at 561.1 ps after the tree, not yet routed | runs/engine_route_2.rst, runs/engine_cts_6.rst, runs/engine_trunk_1.rst |
| power at idle, partial load | 15%, 40% of full load | idle 7.8%, partial 37.8% of 111.0 mW standard-cell power at full load (TT, gate-level activity, 99.2% of drivers annotated) | runs/engine_route_2.rst |
| clock-gated flip-flops | at least 90% | 97.4% of the engine's (93.4% of the top's own, 99.9% in each tile), final netlists | runs/engine_route_2.rst |
| SLVT share | at most 35% of cells | 3.4% of the engine's cells (final); 3.6% in the tile | runs/engine_route_2.rst, runs/tile_route_2.rst |
| static IR drop | 2.4% top, 0.6% tile, 3% per rail in all (first split 2% and 1%, moved after runs/tile_route_2.rst) | 0.47% tile (sign-off, against the former 1%); top 2.68% VDD, 2.61% VSS (open) at the weight-read registers | runs/tile_route_2.rst, runs/engine_route_2.rst |
| reset in four-state simulation | no unknown control output | passes (make reset-x) | commits 8d4fe29 and e5752bf |
| scan shift through every chain | all chains shift | all 16 top chains (2277 to 2289 flip-flops, one lockup latch each) on the routed top's final netlist, and both tile chains (1398 and 1397) on the final tile netlist | make scan-shift-engine on 6_final, runs/engine_route_2.rst; make scan-shift-tile, commit f0b4305 |

## Open

- Timing of the routed top (runs/engine_route_2.rst): setup -1.3 ps at SS in func mode from the scan lockup latches, which the tree builder hung on a register leaf clocked 652 ps late, to the tiles' scan_in (-22.1 ps flat into the tiles' first scan flip-flops); hold -7.5 ps at SS and -7.7 ps at FF at the embedding ports and on the bank feeders' paths into the state banks' write data. The ECO stage now moves the latches onto the tiles' trunk nets and repairs hold (584 hold buffers, +5.0 ps at FF on extracted parasitics), but detailed routing of the ECO stopped with DRT-1231 on the scan-enable pin of u_embed_ring/g_group[2].entry_q[0][5], whether or not the neighbours' wires were taken up and the new cells padded. The top's tree stage now puts the latches on the trunk from the start (runs/engine_cts_6.rst).
- Electrical checks of the routed top: data slew over 0.32 ns on 75 to 86 pins at each corner, 65 ports meeting logic with no buffer, and clock slew of 63.4 ps at TT on 4 pins (limit 60); no stage repairs them after routing yet.
- Static drop of the top: 2.68% on VDD and 2.61% on VSS against the top's 2.4% share (2% before the split moved), worst at the weight-read registers between the two weight buffers. The SRAM row has denser M5 straps and bumps but not the denser M7 and M8 straps of review R11.
- Insertion delay through the hierarchy (open after three attempts, runs/engine_trunk_1.rst): 619.9 ps flat at SS on the routed top, limit 595; skew 79.3 ps meets its limit. Every sink is balanced to the tiles' registers, which the clock reaches through 276 ps of legal trunk and the tile's own tree. The tile rebuilt with a faster tree (runs/tile_route_3.rst, registers 53 ps earlier, setup +19.8 ps, hold +7.7 ps at FF) has not had its own sign-off run, and the top's tree on it (runs/engine_cts_6.rst: latest register 561.1 ps after the tree, 594.7 ps at global route) was being routed when these figures were written.
- The top's tree stage leaves the tree builder's delay chains to the SRAMs driving nothing after it moves each SRAM to a clock buffer of its own: 8 such chains end in a buffer without load, which flat timing counts as drivers without parasitics, and they toggle with the clock.
- The routed top was built with `make -o` on the placement of commit f667e6c and the clock tree and routing of commit 070287d, with the tile of runs/tile_route_2.rst. The committed scripts now build a different tile tree, a different top tree and a different ECO, and synthesis of the frozen RTL gives the top a netlist that differs from the placed one in some buffer and inverter sizes (the same 14,245 flip-flops); `make signoff` has not been run from a clean checkout.
- SLOTS stays 4, because the bench's workload runs four slots, so the tile (31,768 synthesized, 33,832 routed) stays above the requirements' 24,000. The specification now plans the synthesized counts (doc/spec.rst, Size).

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
| `make handoff`, `make handoff-compare` | the hand-off views of both levels from their routed databases (GDS, LEF, Liberty, netlists, SPEF, resolved SDC) with a manifest, and the top's Liberty against flat timing on its ports (outside CI) |
| `make ci` | what CI runs |

The test command that CI runs is:

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile flow through placement with the floorplan check (and its rejected bad case), the top's synthesis, and `signoff run --early` on both levels.
