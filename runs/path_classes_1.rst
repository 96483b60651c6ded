Worst slack by path class on the release 1.0 build
==================================================

The top's setup slack reads 0.0 ps in flat timing and in sign-off, because scan lockup latches borrow time, and that figure hides the margins of every other kind of path.
``make measure-path-classes`` (scripts/path_classes.tcl, commit 25c140c) was run on the build of runs/signoff_3.rst, read-only, with the final netlists and SPEF files of both levels linked into an empty build folder, so that nothing was rebuilt.
It uses the flat session of ``make measure-flat-timing`` (both netlists, the top's SPEF, the tile's SPEF on each copy, the top's constraints in mode ``func`` with their derates and uncertainty, propagated clocks), with setup at SS and hold at FF.
The two sessions ran one after the other at two threads, beside a place-and-route run that kept the load average near 15, and took 430 s together (build/measure/runtime.txt).
On a quieter machine the same target took 334 s.

Classes
-------

Every startpoint is either an input port or the clock pin of a register, so each falls in one of five kinds: input, top flip-flop, lockup latch, SRAM, or register of one tile.
Every endpoint is one of six kinds: output, top flip-flop, lockup latch, top clock-gate enable, SRAM pin, or any endpoint inside one tile.
The check takes the worst path to each endpoint, once over all paths and once from each start kind (``find_timing_paths -from``), and a class is the worst over its start and end kinds.
A class of the form "into X" or "out of X" holds every path that ends or starts at X, so the classes overlap, and together they hold every path.
The worst path to each end kind must equal the worst over the start kinds, or the check fails.

======================================  ====================================  ======================================
class                                   starts                                ends
======================================  ====================================  ======================================
top flip-flop to flip-flop              the top's flip-flops                  the top's flip-flops
into lockup latches                     anywhere                              the 16 lockup latches
out of lockup latches                   the 16 lockup latches                 anywhere
into top clock gates                    anywhere                              the top's clock-gate enables
top to tile                             the top's flip-flops                  inside a tile
tile to top                             inside a tile                         the top's flip-flops
tile to tile                            inside one tile                       inside another tile
into SRAMs                              anywhere                              SRAM pins
out of SRAMs                            SRAM clock pins                       anywhere
inputs                                  input ports                           anywhere
outputs                                 anywhere                              output ports
inside a tile                           inside one tile                       inside the same tile
======================================  ====================================  ======================================

Results
-------

::

   start sets: 346 input, 14245 flop, 16 latch, 10 sram, 2795 u_tile_0, ... 2795 u_tile_7
   endpoints: 28490 flop, 135 gate, 16 latch, 84 output, 1636 sram, 5807 u_tile_0, ... 5807 u_tile_7
   PASS classes_SS: 12 classes, no paths in tile to tile, worst 0.0 ps (into lockup latches)
   PASS classes_FF: 12 classes, no paths in tile to tile, worst 2.1 ps (top flip-flop to flip-flop)
   PASS path_classes: setup at SS by class, worst 0.0 ps (into lockup latches), 9 of 16 lockup latches
        borrowing up to 88.2 ps, flip-flop to flip-flop 32.8 ps; hold at FF by class, worst 2.1 ps
        (top flip-flop to flip-flop)

.. table:: Worst slack of each class, ps (build/measure/path_classes.rpt)

   ==========================  ===========  ==========  ==================================================================
   class                       setup at SS  hold at FF  worst path at SS, then at FF
   ==========================  ===========  ==========  ==================================================================
   top flip-flop to flip-flop  +32.8        +2.1        ``u_output_reader/write_pointer_q[0]`` to ``u_output_reader/fifo_q[0][46]/D``;
                                                        ``g_column[7].u_bank_feeder/parity_s3`` to ``held_q[1][6]/SI``
   into lockup latches         0.0          +116.8      ``g_column[1].u_operand_feeder/feed_weight[30]`` to ``scan_lockup_6/D``;
                                                        ``g_column[0].u_bank_feeder/cprev_valid`` to ``scan_lockup_0/D``
   out of lockup latches       +313.5       +341.9      ``scan_lockup_6`` to ``u_tile_3/u_input/previous[12]/SI``;
                                                        ``scan_lockup_12`` to ``u_tile_6/u_input/previous[12]/SI``
   into top clock gates        +382.8       +47.2       ``u_embed_input/config_enable`` to ``g_column[0].u_operand_feeder/u_config_gate``;
                                                        ``u_sequencer/tile_enable_s4[5]`` to ``g_column[5].u_operand_feeder/u_beat_gate``
   top to tile                 +142.6       +13.8       ``u_reset_pipe/reset_n[0]`` to ``u_tile_7/u_control/reset_q/D``;
                                                        ``g_column[0].u_bank_feeder/cprev_valid`` to ``u_tile_0/u_control/multiplicand_enable/D``
   tile to top                 +326.2       +17.3       ``u_tile_7/u_control/phase_q[22]`` to ``g_column[7].u_bank_feeder/results_q[1]/D``;
                                                        ``u_tile_5/u_cells/g_slot[0].u_pipe/result_h[1]`` to ``g_column[5].u_bank_feeder/result_h_q[0][1]/D``
   tile to tile                no paths     no paths
   into SRAMs                  +18.0        +2.4        ``g_column[1].u_bank_feeder/write_entry_q`` to ``u_bank_1/u_ram/wd_in[24]``;
                                                        ``u_weight_feeder/g_input_field[6].entry_q[22]`` to ``u_wbuf_0/u_ram/wd_in[214]``
   out of SRAMs                +214.0       +158.1      ``u_bank_3/u_ram`` to ``g_column[3].u_bank_feeder/hidden[0]/D``;
                                                        ``u_wbuf_1/u_ram`` to ``u_weight_feeder/g_read_field[7].field_q[11]/D``
   inputs                      +10.4        +10.8       ``scan_in[12]`` to ``g_column[5].u_operand_feeder/cfg_h_shift[3]/SI``;
                                                        ``wgt_tdata[57]`` to ``u_weight_feeder/g_input_field[1].entry_q[57]/D``
   outputs                     +120.9       +50.6       ``u_tile_6/u_input/weight[15]`` to ``scan_out[12]``;
                                                        ``u_output_reader/u_send/q[8]`` to ``out_tdata[56]``
   inside a tile               +19.8        +7.7        ``u_tile_0/u_cells/g_slot[0].u_pipe/multiplier_q[5]`` to ``partial_low_q[21]/D``;
                                                        ``u_tile_0/u_lanes/g_slot[3].g_gate[0].u_lane/weight_q[5]`` to ``u_cells/g_slot[2].u_pipe/u_act/offset_q[0]/SI``
   ==========================  ===========  ==========  ==================================================================

The register names above drop the synthesis suffix (``$_DFF_P_`` and the like) that the report keeps.

The 0.0 ps of the top is the path from ``g_column[1].u_operand_feeder/feed_weight[30]``, a flip-flop behind its column's beat clock gate (clock at 544.6 ps), to ``scan_lockup_6``, which opens on the falling edge at 650.0 ps less the 25 ps of uncertainty.
Nine of the sixteen latches borrow, and the most is 88.2 ps of the 373.5 ps they may:

::

   lockup latches borrowing: 9 of 16, most 88.2 ps at scan_lockup_6 (its limit 373.5 ps)
     scan_lockup_6 88.2   scan_lockup_9 85.2   scan_lockup_15 76.3   scan_lockup_11 73.8   scan_lockup_10 70.2
     scan_lockup_12 63.2  scan_lockup_8 53.2   scan_lockup_7 41.8    scan_lockup_5 19.6

The paths out of the latches still have 313.5 ps at SS, so the borrowing costs no margin elsewhere.
The smallest setup margins are therefore the inputs (10.4 ps), the SRAM inputs (18.0 ps), the tile's own paths (19.8 ps, the figure of the tile alone in runs/tile_rebuild_1.rst) and the top's flip-flop paths (32.8 ps).
The input figure is a ``scan_in`` port into a scan input: scan_en is held low in ``func``, but the flip-flop's SI arc is still timed.
The hold figure of the top's flip-flop paths is the flat figure of runs/signoff_3.rst (2.1 ps), and it also ends at a scan input.
No path runs from one tile to another at either corner, so every signal between two tiles passes a register of the top.

Failing case
------------

``make measure-path-classes-fault`` ran the check on an absent SPEF and on tests/cases/path_classes/output_budget.sdc, which raises the output stream's budget from 375 to 675 ps.
It took 197 s, failed on both, and named the outputs' class alone:

::

   FAIL inputs: missing build/measure/fault/absent.spef
   outputs                         -167.1        84  u_output_reader/stage_data_q[60]$_DFFE_PP_/QN -> out_tdata[60]
   FAIL classes_SS: 12 classes, no paths in tile to tile, negative: outputs -167.1 ps

Cause and fix during the work
-----------------------------

The first runs read no borrowing figure for any latch and failed with "16 results not read".
``sta::with_output_to_variable`` evaluates its body in its own scope, so the latch's endpoint variable was unknown there and the report came back empty.
The body is now given as a list of values, and the figures above were read.

Not run
-------

Shift mode and the TT corner were not classified, and setup was not classified at FF nor hold at SS.
Sign-off times setup and hold in both modes at the slow and fast corners, and its figures are those of runs/signoff_3.rst.
The SRAM classes rest on the typical-only SRAM models with their doubled derate, so they are estimates.
