Integration notes
=================

The engine is handed to the accelerator's top level as one hardened block, ``lstm_engine``, of 495.936 x 309.960 um on ASAP7 for a 1.2 GHz core clock.
It contains eight copies of the hardened tile ``lstm_tile``, one per LSTM layer, and ten SRAMs (two fakeram7_256x256 weight buffers and eight fakeram_256x128 state banks).
Seen from outside it has one clock, one synchronous reset, three AXI4-Stream ports, one supply pair and sixteen scan chains.
The accelerator places 32 engines.
Port behaviour is defined in the Interface document and the design in the Specification.

The engine is not signed off.
In the whole sign-off run of the top rebuilt from committed files (runs/engine_route_4.rst), before its ECO round, the only misses were in slack (hold at FF) and clocks (clock pin slew at TT).
The first clean ``make signoff`` (runs/signoff_1.rst) signed off the tile again and routed the top, but stopped in the top's ECO round, so that top has no GDS and no sign-off run.
The open items are listed under Open items with their best figures.
The hand-off views have been written once, from the routed top of runs/engine_route_2.rst, which contains the tile of runs/tile_route_2.rst (runs/handoff_1.rst).
A figure in these notes names the run that made it.
A figure without a run is the specification's target or a setting of the flow, and no run has measured it.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/lstm_engine/`` and ``build/handoff/lstm_tile/`` (scripts/handoff.mk).
It runs after both levels have been routed and extracted (``make tile-gds``, ``make engine-gds`` or ``make signoff``).
It reads each level's routed database, GDS and SPEF under ``build/`` and never rebuilds them.
A stamp of the inputs' and scripts' checksums makes a second run redo only the views whose inputs changed.
A session that fails, that leaves an output empty or whose log reports an object as not found stops the target.

.. list-table:: Files of each level, ``<level>`` being ``lstm_engine`` or ``lstm_tile``
   :header-rows: 1
   :widths: 26 44 30

   * - file
     - contents
     - written by
   * - ``<level>.gds``
     - the level's final layout, as the flow streamed it. The top's GDS holds the eight tiles merged. Its fakeram cells are empty, because the kit has LEF and Liberty views of its fakeram macros but no layout.
     - copied from ``6_final.gds``
   * - ``<level>.lef``
     - the abstract, with the outline, the signal and supply pins and an obstruction of all routing layers over the whole outline
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``<level>.v``
     - the final netlist with scan, lockup latches and hold buffers, without filler, tap and endcap cells. The top's netlist instantiates ``lstm_tile`` and the two fakeram masters.
     - ``write_verilog``
   * - ``<level>_pwr.v``
     - the same netlist with the VDD and VSS connections
     - ``write_verilog -include_pwr_gnd``
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), one corner per file. It holds setup and hold arcs on each input, clock-to-output arcs on each output, and the minimum and maximum clock-tree path on ``clk``.
     - ``write_timing_model``, one corner per session
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics of the level's nets at each corner
     - copied from ``6_final_<corner>.spef``
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - the project's constraints of each mode, resolved to plain SDC
     - ``write_sdc`` at SS
   * - ``build/handoff/MANIFEST.txt``
     - each file above with its SHA-256 checksum and size, the commit (``git describe --always --dirty``), the checksums of the databases that the views came from, and notes on what each view leaves out
     - scripts/handoff_manifest.py, on each run

The SRAMs' LEF and Liberty views are the kit's (``fakeram7_256x256`` and ``fakeram_256x128`` in the ASAP7 platform) and are not copied into the hand-off.

Each Liberty file is written in a session of its own, because with several corners loaded the timing model mixes them.
The session reads the constraints in their ``views`` mode, which sets no driving cell on any input, the clock port included.
The reason is that ``write_timing_model`` adds a driving cell's delay to each arc of the model.
A driven ``clk`` would therefore shift all setup, hold and clock-to-output figures.
The constraints are read ahead of the parasitics, because once the 10 fF port loads are in the reduced parasitics the writer cannot take them off, and the clock-to-output tables would count them twice.
The model carries no clock uncertainty and no on-chip-variation derate.

The project's constraints, flow/constraints/lstm_engine.sdc and flow/constraints/lstm_tile.sdc, serve both modes through ``SIGNOFF_MODE``.
The SDC files are written by ``write_sdc`` from the routed database with its SS parasitics and those constraints in mode ``func`` or ``shift``.
They contain the clock, its uncertainty, the propagated clock, the case analysis on ``scan_en``, the derates, the driving cell, the port loads and the port delays, and they can be read without the sign-off tool's SDC library, which flow/constraints/lstm_engine.sdc sources.
The port delays are resolved against the clock pin of the register nearest the mean clock arrival, chosen with the wire delays of the extracted layout.
In the views of runs/handoff_1.rst, written from the routed top of runs/engine_route_2.rst, that register is ``g_column[1].u_operand_feeder/feed_elem[19]`` in ``func`` and ``u_sequencer/last_s4[0]`` in ``shift``.

The manifest fails on a missing or empty file, and on a GDS whose top cell is not the level's name.
Its notes are read from the files themselves.
They list the empty cells of each GDS, the metal layers that each LEF obstructs, whether any signal pin lies off the die edge, and the layer of the supply pins.

The top's views must be used with the tile views of the tile inside it.
The views of runs/handoff_1.rst contain the tile of runs/tile_route_2.rst.
Every top routed since runs/engine_route_4.rst contains the tile as rebuilt from committed files (runs/tile_rebuild_1.rst, and again in runs/signoff_1.rst), with the faster clock tree and every recorded figure of runs/tile_route_3.rst.
No hand-off views have been written from those tops.
The manifest's list of source checksums shows which tile database a run of ``make handoff`` read.
The tile's abstract is 49.032 x 142.560 um, with its 251 signal pins on M3 along its south edge and its supply pins on M6 (flow/lstm_tile/settings.tcl).
It obstructs M1 to M6, and since runs/engine_early_1.rst each obstruction covers the whole outline, so the abstract written from the tile's tree stage equals that of the routed tile byte for byte.
The tile's views are needed only to read the top's netlist and GDS down to the tiles' cells, or to time the engine flat.

Outline, pins and layers
------------------------

.. list-table:: Outline (frozen at RTL freeze, runs/engine_cts_5.rst, section Outlines at RTL freeze)
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die, origin at the lower-left corner
     - 495.936 x 309.960 um
   * - core
     - 487.296 x 301.320 um, 4.32 um inside the die on each side
   * - LEF class
     - ``BLOCK``, foreign origin 0 0
   * - signal routing inside the block
     - M1 to M7
   * - supply
     - M8 and M9 mesh, supply pins on M9
   * - LEF obstruction
     - M1 to M9 over the whole outline

The abstract obstructs all metals from M1 to M9 over the whole outline, because the engine's M8 and M9 carry its supply mesh and M7 carries its signals and straps.
It obstructs the threshold-voltage layers in the same way.
No wire of the parent may cross the block.
Inside, the tiles stand in a row along the north edge, the feeder strip runs through the middle, and the SRAM row lies along the south edge from y = 4.32 to 88.32 um.
The engine's internal blockages are covered by that obstruction and do not appear in the abstract.
They are the rows cut around each SRAM and out of the SRAMs' pin channels, and the fence that holds the weight-read registers beside the weight buffers.

.. list-table:: Signal pins (the LEF of runs/handoff_1.rst, written from the routed top of runs/engine_route_2.rst)
   :header-rows: 1
   :widths: 30 12 10 28 20

   * - ports
     - edge
     - layer
     - position (um)
     - pitch
   * - ``clk``
     - south
     - M5
     - x = 5.340
     -
   * - ``rst_n``
     - south
     - M5
     - x = 6.348
     -
   * - ``wgt_tvalid``, ``wgt_tready``, ``wgt_tlast``, ``wgt_tdata[0]`` to ``[255]``
     - south
     - M5
     - x = 233.004 to 257.772, in that order
     - 0.096 um (every second M5 track)
   * - ``scan_en``
     - west
     - M4
     - y = 5.340
     -
   * - ``emb_tvalid``, ``emb_tready``, ``emb_tlast``, ``emb_tuser[1:0]``, ``emb_tdata[0]`` to ``[63]``
     - west
     - M4
     - y = 90.348 to 122.988
     - 0.48 um
   * - ``out_tvalid``, ``out_tready``, ``out_tlast``, ``out_tdata[0]`` to ``[63]``
     - east
     - M4
     - y = 90.348 to 122.028
     - 0.48 um
   * - ``scan_in[2t]``, ``scan_in[2t+1]``, ``scan_out[2t]``, ``scan_out[2t+1]`` for tile t
     - north
     - M5
     - at the head of the channel east of tile t, from x = 70.524 (t = 0) to 484.332 (t = 7), a group about every 59 um
     - 0.192 um

Every signal pin is 0.024 um wide and 0.216 um deep, at the die edge.
The ``wgt_`` pins sit in the channel between the two weight buffers at the centre of the south edge, and the ``emb_`` and ``out_`` pins face the feeder strip.
The clock and reset pins are at the south-west corner, beside the HBM controller that supplies the clock.
The positions follow from flow/scripts/engine_floorplan.tcl and the pin settings in flow/lstm_engine/settings.tcl (``stream_pin_pitch`` 0.48 um, ``scan_pin_pitch`` 0.192 um, ``pin_depth`` 0.216 um).
The 259 ``wgt_`` pins would need 62 um at the stream pitch, more than the 30 um channel.
The script therefore spreads them over the channel in steps of whole M5 tracks.
No LEF has been written from a later top, but the pin script and the pin settings are unchanged since that run, so the later tops have the same pins.

.. list-table:: Supply pins (the same LEF)
   :header-rows: 1
   :widths: 15 15 70

   * - net
     - layer
     - shapes
   * - ``VDD``
     - M9
     - 23 vertical straps 1.6 um wide, centres at x = 9.52 + 21.6k um, from y = 4.311 to 305.649 um
   * - ``VSS``
     - M9
     - 23 vertical straps 1.6 um wide, centres at x = 6.32 + 21.6k um, from y = 4.311 to 305.649 um

Keep-out
~~~~~~~~

No run has measured the keep-out that the engine needs around it, and it has not been placed in a parent yet.
What the views fix is the following.

* The parent's wires and supply mesh must stop at the outline on all layers from M1 to M9.
* The engine's rows, cells and grid end at its core, 4.32 um inside the outline.
* Every pin needs free tracks of its layer outside the edge. The ``wgt_`` pins use every second M5 track over 24.8 um.
  The parent must therefore bring 259 wires to the south edge in about 25 um on M5 or route them down from the layers above at a distance.
* The engine's bumps must land on the positions under Power grid, over the engine's outline.

Inside the engine the SRAMs keep a halo of 2.0 um and a pin channel of 8.0 um on their pin side, and the tiles stand about 10 um apart (flow/lstm_engine/settings.tcl).
These settings say nothing about the parent.

Clock
-----

``clk`` is the only clock.
It is taken from the HBM3 controller at a quarter of its 4.8 Gb/s pin rate, so no port of the engine crosses a clock domain.
Its pin is on M5 at the south-west corner, and the top's Liberty gives it an input capacitance of 3.80 fF at SS (views of runs/handoff_1.rst, from the top of runs/engine_route_2.rst).

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - mode
     - period
     - ``scan_en``
     - use
   * - ``func``
     - 833 ps
     - held 0
     - mission mode at 1.2 GHz
   * - ``shift``
     - 10 ns
     - held 1
     - scan shift at 100 MHz

Setup uncertainty is 25 ps and hold uncertainty 8 ps in both modes.
Timing uses 5% on-chip variation on cells and nets (early 0.95, late 1.05) and 10% on the SRAMs, whose models have a typical view only.

Inside the engine a trunk of BUFx12f repeaters runs from the clock pin up the west edge and along the tile row to each tile's clock pin at the centre of its south edge.
The trunk is routed at double spacing, and the top's clock nets use M5 and above.
The top's registers are delayed to arrive with the tiles' registers.
In the tops that ``make signoff`` builds, each SRAM is clocked from a copy of the ungated register leaf nearest its clock pin (runs/engine_early_1.rst).
The figures below are arrivals at SS.

.. list-table:: Clock figures through both levels at SS
   :header-rows: 1
   :widths: 34 14 26 26

   * - figure
     - the specification's limit
     - measured
     - run
   * - insertion delay, ``clk`` pin to the latest register, flat, late arrival with the 5% derate
     - 595 ps
     - 568.3 ps at ``u_weight_feeder/g_read_field[4].field_q[14]``, met
     - runs/engine_route_4.rst (``make measure-clock-tree``, before its ECO round). It supersedes 619.9 ps of runs/engine_route_2.rst and 607.5 ps of runs/engine_route_1.rst.
   * - skew between any two sinks, flat, late arrivals
     - 100 ps
     - 85.1 ps (483.2 to 568.3 ps, the sixteen lockup latches on the trunk left out), met
     - runs/engine_route_4.rst. It supersedes 79.3 ps of runs/engine_route_2.rst.
   * - tile registers, flat, late arrivals
     -
     - 495.0 to 551.8 ps, 38.9 ps within each tile
     - runs/engine_route_4.rst. It supersedes 544.1 to 599.6 ps of runs/engine_route_2.rst.
   * - top's 14,261 register clock pins, midway between early and late arrival
     -
     - mean 490.2 ps, max 529.7 ps (the minimum is not recorded)
     - runs/engine_route_4.rst (flow's final report, extracted). It supersedes 506.7 / 545.1 / 613.9 ps (min / mean / max) of runs/engine_route_2.rst.
   * - ``clk`` pin to a tile's clock pin, no derate
     - about 350 ps (first estimate)
     - 276.1 ps (mean of the eight pins, 275.7 to 276.5 ps)
     - runs/engine_cts_7.rst, the trunk's last round at the clock-tree stage, on the placement that runs/engine_route_4.rst routed. It supersedes 275.6 ps of runs/engine_cts_5.rst. No routed top has a figure of its own.
   * - tile clock pin to a tile register, tile alone
     - 200 to 250 ps (first estimate)
     - 256.7 to 293.0 ps, mean 275.3 ps
     - runs/tile_route_3.rst (flow's final report), the tile of every top routed since runs/engine_route_4.rst. It supersedes 309.7 to 354.0 ps, mean 328.2 ps, of runs/tile_route_2.rst, the tile in the views of runs/handoff_1.rst.

The insertion delay meets the specification's 595 ps with 26.7 ps to spare on the top of runs/engine_route_4.rst, and the ECO round adds no clock buffer.
The tiles' registers are reached through about 276 ps of trunk and the tile's own tree, and the top's registers are balanced to them.
The tops built since then by the flow that ``make signoff`` runs have not been measured flat.
In the flow's final report their latest top register reads 522.9 ps (runs/engine_route_5.rst) and 523.1 ps after the ECO round (runs/signoff_1.rst), against 529.7 ps on the top of runs/engine_route_4.rst.
The views of runs/handoff_1.rst come from the top of runs/engine_route_2.rst, whose latest register read 619.9 ps flat, over the limit.

Balancing against neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the engine's registers, as for a neighbour on the same balanced tree.
The parent's clock tree should therefore treat the ``clk`` pin as a sink whose insertion delay is that mean, and balance it so that the engine's registers are clocked with the neighbours' registers on the NoC and the HBM controller.
On the routed top of runs/engine_route_4.rst the mean is 490.2 ps at SS, midway between early and late arrival, over the top's registers, which are balanced to the tiles' registers (flow's final report).
It supersedes 545.1 ps of runs/engine_route_2.rst, the top from which the views of runs/handoff_1.rst and their reference register were written.
No run has recorded the mean at TT or FF for a routed top.

The Liberty files also carry a minimum and a maximum clock-tree path on ``clk`` (rise figures 208.8 and 565.1 ps at SS, 367.9 and 436.3 ps at TT, 305.9 and 170.5 ps at FF, in the views of runs/handoff_1.rst).
These have not been traced to their sinks.
At FF the minimum exceeds the maximum, and the SS minimum is far earlier than any register in the flat report.
The parent should therefore balance to the mean given above and not to these attributes.

Port budgets
------------

A budget is the part of the period that lies outside the engine.
It is counted from the mean clock arrival at the engine's registers, which the resolved SDC represents by the clock pin of the register named under Views.
The parent's launch and wire to an input must fit within the input budget after that arrival, and the parent's capture of an output must need no more than the output budget before the next edge.
The minimum input and output delay is 0 ps.
The budgets assume that each input is driven by a BUFx2_ASAP7_75t_R cell and that each output drives 10 fF.

.. list-table:: The specification's port budgets
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - ports
     - edge
     - ``func`` input
     - ``func`` output
     - ``shift``, all ports
   * - ``wgt_``
     - south, centre
     - 415 ps
     - 415 ps
     - 3 ns
   * - ``emb_``
     - west
     - 335 ps
     - 335 ps
     - 3 ns
   * - ``out_``
     - east
     - 375 ps
     - 375 ps
     - 3 ns
   * - ``rst_n``
     - south-west corner
     - 415 ps
     -
     - 3 ns
   * - ``scan_en``
     - west, south end
     - 415 ps
     -
     - 3 ns
   * - ``scan_in``, ``scan_out``
     - north, east of each tile
     - 415 ps
     - 415 ps
     - 3 ns

Inside the engine each ``wgt_`` input and ``out_tready`` reaches a flip-flop through at most two gates, and the ``emb_`` inputs through at most three.
Every output comes from a flip-flop, except ``out_tdata`` and ``out_tlast``, which pass one multiplexer with a registered select (Specification, section Logic behind the top ports).

Sign-off of the top of runs/engine_route_4.rst, before its ECO round, finds no miss on a port path.
Its hold misses lie inside the output reader, and the skew at the port registers is 37.9 ps at SS against the check's limit of 41.65 ps.
The hold miss of 7.5 ps at SS from ``emb_tuser[1]`` on the top of runs/engine_route_2.rst is gone.
On the routed top of runs/signoff_1.rst the last hold miss at FF that the ECO round's register swaps left ran from ``scan_in[0]`` through two port buffers (-1.746 ps, timed with sign-off's uncertainty).
The ECO round of commit 9f75f2e swaps the cells of such a path to the R flavour.
On that top it left no hold miss (+2.1 ps at FF in the flow's final report), but the top has had no sign-off run.

Liberty against flat timing
---------------------------

``make handoff-compare`` times the top's ports flat through both levels at SS and FF in mode ``func``, with both final netlists, the top's SPEF, the tile's SPEF on each copy and the project's constraints, derates and uncertainty included.
It sets each port group's worst setup, hold and clock-to-output against the same arc of the top's Liberty at that corner and flags differences over 5 ps.
``scan_en`` is held at 0 in that mode and is not compared.

On the routed top of runs/engine_route_2.rst all 52 figures differ by more than 5 ps, and the flat figure is the more pessimistic in all of them (runs/handoff_1.rst).
The comparison has not been run on a later top.
The differences below are flat minus Liberty, in ps.

.. list-table:: Inputs, setup and hold constraint at the port
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ports
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``wgt_tdata``
     - 19.2
     - 38.6
     - 8.6
     - 23.6
   * - ``wgt_tvalid``
     - 24.2
     - 41.4
     - 13.8
     - 27.3
   * - ``wgt_tlast``
     - 22.1
     - 41.4
     - 8.9
     - 31.5
   * - ``emb_tdata``
     - 30.9
     - 43.2
     - 19.2
     - 23.6
   * - ``emb_tuser``
     - 33.5
     - 38.5
     - 21.6
     - 22.1
   * - ``emb_tvalid``
     - 34.3
     - 40.7
     - 21.6
     - 24.0
   * - ``emb_tlast``
     - 31.6
     - 40.1
     - 20.5
     - 22.7
   * - ``out_tready``
     - 30.5
     - 42.7
     - 20.0
     - 24.3
   * - ``rst_n``
     - 30.3
     - 42.5
     - 18.8
     - 24.2
   * - ``scan_in``
     - 31.9
     - 36.5
     - 23.2
     - 23.8

.. list-table:: Outputs, clock-to-output delay from the ``clk`` pin
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ports
     - Liberty, SS
     - flat, SS
     - Liberty, FF
     - flat, FF
   * - ``wgt_tready``
     - 647.0
     - 723.6
     - 400.3
     - 451.4
   * - ``emb_tready``
     - 746.6
     - 823.1
     - 461.6
     - 513.6
   * - ``out_tvalid``
     - 691.9
     - 751.1
     - 421.8
     - 454.8
   * - ``out_tdata``
     - 823.8
     - 880.3
     - 483.6
     - 514.5
   * - ``out_tlast``
     - 819.9
     - 882.0
     - 484.4
     - 517.3
   * - ``scan_out``
     - 710.8
     - 818.4
     - 478.4
     - 553.7

In all, the inputs differ by 19 to 43 ps at SS and 9 to 32 ps at FF, and the outputs by 56 to 108 ps at SS and 31 to 75 ps at FF.

Most of the input differences come from what the timing model leaves out.
``write_timing_model`` writes neither the SDC's 5% derates nor the clock uncertainty, and with the derates taken out of the flat session the input differences fell to -19 to +11 ps.
The output differences are not fully explained.
The outputs with the longest port nets inside the engine keep the largest differences (``scan_out`` 19.4 fF, ``emb_tready`` 13.0 fF, ``wgt_tready`` 10.5 fF), and the model's output tables appear to leave out the delay of those nets.
That has not been confirmed.

The owner should time the engine with its Liberty under the owner's SDC, with the same 5% derates and clock uncertainty applied to the paths through the block.
The flat figures above are the bound.
A port path whose slack under the Liberty is smaller than its difference in the tables must be checked against the flat figure instead.
The outputs should be checked against the flat figures in all cases until their differences are explained.

Power grid
----------

The engine has one supply pair, ``VDD`` and ``VSS``, and no power domains.
The tile has M1 and M2 rails, M5 and M6 straps and its supply pins on M6.
The top adds M7 straps at 10.8 um pitch, which also drop onto the tile pins, and an M8 and M9 mesh of 1.6 um straps at 21.6 um pitch (flow/scripts/engine_pdn.tcl, flow/lstm_engine/settings.tcl).
Over the SRAM row the M5 straps run at 2.7 um pitch, half the core pitch, because the SRAMs draw about twice the tiles' power density by the macro estimates (review R11), and a second set of M8 straps midway between the mesh's halves the M8 pitch there.
Over the weight-read fence between the two weight buffers the core's M5 straps are doubled too, to 2.7 um pitch across the fence's width.

The mesh is fed only at bump positions on M9, which the chip's bump plan must match.
signoff/lstm_engine_bumps.toml lists them, written from the floorplan by ``make engine-bumps`` (flow/scripts/engine_bumps.tcl).
The positions are those that sign-off's drop check used on the routed top of runs/engine_route_4.rst.

.. list-table:: Bump positions on M9, relative to the engine's origin
   :header-rows: 1
   :widths: 22 26 16 36

   * - region
     - rows (y, um)
     - bumps per row
     - spacing along a row
   * - over the SRAM row
     - 8.75, 26.25, 43.75, 61.25, 78.75 (17.5 um apart)
     - 14 VDD, 14 VSS
     - 17.5 um between neighbours, 35 um between bumps of one net
   * - over the feeder strip and the tiles
     - 96.25, then 131.25 to 271.25 every 35 um, and 305.649
     - 7 VDD, 7 VSS
     - 35 um between neighbours, 70 um between bumps of one net

The bump pitch is 35 um and the bump size 16 um (``bump_pitch``, ``bump_size``), and the pitch is halved over the SRAM row.
VDD and VSS alternate along a row and from row to row.
Each bump is moved to the nearest M9 strap of its net.
The listed x positions are therefore strap centres, and bumps of one net lie 21.6 or 43.2 um apart in the dense rows and 64.8 or 86.4 um apart in the others.
The top row is centred at 306.25 um, and its pads reach the straps' end at 305.649 um.
There are 119 bumps on each net, 238 in all.
Each bump's 16 um pad joins its strap over the pad's length, so the bump file gives each bump feed points along the strap under its pad, one every 2 um (up to nine a bump; 1,029 points a net).
The drop check of runs/engine_route_4.rst used these feed points, where that of runs/engine_route_2.rst had one point at each pad's centre.

Static drop
~~~~~~~~~~~

The specification limits static drop to 3% per rail for both levels together, counted from the bumps, because their drops add.
It is shared as 2.4% for the top, from the bumps to the tile pins and the top's cells, and 0.6% inside the tile.
The first split, 2% and 1%, was moved after the routed tile read 0.47%.
The analysis uses 12 mW for each fakeram7_256x256 and 6 mW for each fakeram_256x128 (72 mW for the ten macros), which are estimates.
The top's drop figures below are therefore estimates too.

.. list-table::
   :header-rows: 1
   :widths: 30 14 30 26

   * - level
     - share
     - measured
     - run
   * - top, bumps to the tile pins and the top's cells
     - 2.4%
     - 0.89% VDD, 0.95% VSS, worst in the weight-read fence (u_weight_feeder), met
     - runs/engine_route_4.rst (whole sign-off run, before its ECO round). It supersedes 2.68% VDD and 2.61% VSS of runs/engine_route_2.rst, on the grid before the doubled M5 and M8 straps.
   * - top at the floorplan, cells at default activity
     - 2.4%
     - 1.49% VDD, 1.46% VSS (estimate, no placed cells); no bound on the routed figure either way
     - runs/engine_cts_7.rst (``reports/3_ir.txt``). It supersedes 1.54% and 1.48% on the former grid.
   * - tile of every top routed since runs/engine_route_4.rst
     - 0.6%
     - 0.466% VDD, 0.458% VSS, met
     - runs/tile_route_3.rst, whole sign-off run. The rebuilt tile read the same 0.466% (runs/tile_rebuild_1.rst) and passed again in runs/signoff_1.rst.
   * - tile in the views of runs/handoff_1.rst
     - 0.6%
     - 0.47%, judged against the former 1% share
     - runs/tile_route_2.rst

The two levels take the whole 3% between them.
The parent's grid therefore has no share of it.
The engine's figures assume ideal sources at its bump positions.
The chip must therefore hold VDD and VSS at their nominal values at each bump, and any drop between the chip's supply and those positions falls outside the engine's budget and must be budgeted by the chip.
If the chip feeds the engine's M9 pins through wiring of its own rather than a bump at each position, the drop in that wiring adds to the engine's and is covered by no budget.

Power
-----

Standard-cell power was measured at TT by the project's script (``make measure``, scripts/power_ratio.tcl) on the final netlists and typical parasitics of the routed top of runs/engine_route_2.rst.
The activity comes from the testbench's runs on the RTL at H = 32, replayed edge for edge on the gate-level netlists (``make gate-activity``), with 99.2% of the 332,551 net drivers annotated in each case.
The top's activity was taken from its netlist at global routing, which detailed routing leaves unchanged.
The tiles' cells are counted in each copy.
The SRAMs are reported apart and rest on the kit's typical-only models, and their figure is an estimate.
No later top has been measured by the project's power, gating and SLVT scripts.

.. list-table:: Power at TT (runs/engine_route_2.rst)
   :header-rows: 1
   :widths: 12 36 14 14 12 12

   * - case
     - testbench run
     - standard cells
     - share of full load
     - the specification's limit
     - SRAMs (estimate)
   * - full load
     - ``workload``, L = 8, four slots, H = 32, ten steps at full rate
     - 111.0 mW
     - 100%
     -
     - 33.6 mW
   * - partial load
     - ``partial``, L = 4, slots 0 and 1, H = 32, eight steps at full rate
     - 42.0 mW
     - 37.8%
     - 40%
     - 33.6 mW
   * - idle
     - ``idle``, configured, 8,000 cycles with the clock running and nothing queued
     - 8.6 mW
     - 7.8%
     - 15%
     - 33.6 mW

Both ratios meet the specification's limits.
The SRAM figure changes by less than 0.01 mW between the three cases.
The sign-off command's power check recorded 125.0 mW for the top in the whole run of runs/engine_route_2.rst (runs/signoff.csv).
On the top of runs/engine_route_4.rst, before its ECO round, it read 177.34 mW, 159.3 mW of it in the macros (the tiles and the SRAMs), and the cause of the rise has not been traced.
These figures are computed by the sign-off command, not from the three runs above.

On the final netlists 97.4% of the engine's 36,605 flip-flops sit behind a clock gate (93.4% of the top's 14,245, 99.9% in each tile), and SLVT cells are 3.4% of the engine's 330,669 cells (runs/engine_route_2.rst).

Scan
----

The engine uses full scan with the kit's SDFH scan flip-flops, swapped in and stitched by the flow.
``scan_en`` is the test enable of each clock gate, and all gates are open while it is high.
It must be held low in mission mode.
Chains shift at 100 MHz in mode ``shift``.

.. list-table:: Scan chains (runs/engine_route_2.rst, final netlists)
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - chains
     - 16, from ``scan_in[c]`` to ``scan_out[c]``
   * - path of chain c
     - a share of the top's flip-flops, then one lockup latch, then chain c mod 2 of tile c/2 (rounded down)
   * - length
     - 2,277 to 2,289 flip-flops and one lockup latch per chain
   * - tile chains
     - 1,398 and 1,397 flip-flops on the final tile netlist (``make scan-shift-tile``, runs/tile_rebuild_1.rst, passed again in runs/signoff_1.rst)
   * - lockup latches
     - ``scan_lockup_0`` to ``scan_lockup_15``, DLLx1_ASAP7_75t_L, transparent while the clock is low
   * - shift
     - 100 MHz, ``scan_en`` high, 3 ns port budgets
   * - ports
     - ``scan_en`` on the west edge, ``scan_in`` and ``scan_out`` of chains 2t and 2t+1 on the north edge east of tile t

A lockup latch sits where each chain enters its tile, because the tile's registers can be clocked later than the top's by up to the skew.
``make scan-shift-engine`` shifted two seeds through all sixteen chains of the final netlists in 4,642 shift cycles and passed (runs/engine_route_2.rst).
No later top has been shifted.
The flip-flops' only output is inverted and each feeds the next flip-flop's SI.
A chain may therefore invert the pattern between its ports.
Chains 0, 14 and 15 invert and chain 1 does not, as the shift script traced them on the clock-tree netlist of runs/engine_cts_5.rst, which has the same chain lengths.
The pattern generator must take each chain's polarity from the netlist.

Since runs/engine_cts_6.rst the tree stage hangs each latch on its tile's trunk net.
On the top of runs/engine_route_4.rst the latches are clocked 244.3 to 269.0 ps after the pin at SS (``make measure-clock-tree``), and setup into the tiles' ``scan_in`` is met in mode ``func``, at sign-off and flat.
This replaces the misses of 1.3 ps at sign-off and 22.1 ps flat on the top of runs/engine_route_2.rst, whose latches hung on a register leaf clocked 652 ps after the pin.
In mode ``shift`` the same sign-off run misses hold at FF only on the 11 endpoints and by the 2.5 ps of mode ``func`` (see Open items).
No later record gives the shift setup slack, which was 4,582.2 ps at SS in the flow's final report of runs/engine_route_2.rst.

Reset
-----

``rst_n`` is a synchronous, active-low reset for the whole engine, with one reset domain.
The chip must deliver it synchronized to ``clk``, within the 415 ps input budget.
Its minimum length is 4 cycles low at the pin.
The length is set by the clock gates, because a gated register is reset only once its gate has opened, and the tile has two gates in series (Specification, section Reset).

.. list-table:: Reset at the ports (Interface document, section Reset)
   :header-rows: 1
   :widths: 45 55

   * - interval, counted at the pin
     - behaviour
   * - from two cycles after ``rst_n`` is sampled low until three cycles after it is sampled high
     - ``wgt_tready``, ``emb_tready`` and ``out_tvalid`` low, all clock gates open
   * - after that
     - idle and not configured, waiting for a configuration packet

Reset clears the configuration, any open sequence and all output not yet sent.
Datapath registers, the embedding ring and the SRAMs are not cleared.
The access in the first cycle after reset is a configuration beat on ``emb_``, which is accepted as soon as ``emb_tready`` rises.
A weight beat offered in that cycle is discarded.
Until a configuration packet has been applied, the engine accepts and discards all weight beats with ``wgt_tready`` high, which realigns a weight source that was not reset with it.
A weight source must therefore finish any sequence it had started, through its ``wgt_tlast``, before the configuration packet is accepted.

Open items
----------

The first three rows are the entries of signoff/pending (``lstm_engine:slack``, ``lstm_engine:clocks`` and ``flat_timing``), with the same figures.
The other rows are not checks of the sign-off command or of the project's scripts.

.. list-table::
   :header-rows: 1
   :widths: 24 34 14 28

   * - item
     - best figure
     - limit
     - run
   * - hold, sign-off
     - -2.5 ps at FF in ``func`` and ``shift`` on 11 of 31,471 endpoints (the output reader's FIFO scan inputs, 8.0 ps in all), setup 0.0 ps at SS, before the ECO round. On the top of runs/signoff_1.rst the ECO round of commit 9f75f2e left no hold miss (+2.1 ps at FF and +8.6 ps at SS in the flow's final report, no cell added), but that top has had no sign-off run.
     - 0 ps
     - runs/engine_route_4.rst, runs/signoff_1.rst
   * - clock pin slew at TT, sign-off
     - 109.7 ps on 10 of 14,261 pins, at leaves already at their largest size. The tree stage now splits the sinks of such a leaf, and the top of runs/engine_route_5.rst read at most 52.1 ps at TT in the flow's final report, but no top built so has had a sign-off run.
     - 60 ps
     - runs/engine_route_4.rst, runs/engine_route_5.rst
   * - flat timing through both levels
     - setup 0.0 ps at SS, hold -2.5 ps at FF on the 11 endpoints of sign-off, before the ECO round. No later top has been measured.
     - 0 ps
     - runs/engine_route_4.rst
   * - sign-off of both levels from one clean rebuild
     - The first clean ``make signoff`` signed off the tile and routed the top with no violations, but the top's ECO round stopped on RSZ-0074, so the top got no GDS and no sign-off run. The next clean run starts from commit 9f75f2e.
     - SIGNOFF PASS at both levels
     - runs/signoff_1.rst
   * - hand-off views
     - written only from the top of runs/engine_route_2.rst, which is not signed off and contains the tile of runs/tile_route_2.rst
     -
     - runs/handoff_1.rst
   * - Liberty outputs against flat timing
     - 56 to 108 ps at SS, 31 to 75 ps at FF, not fully explained
     -
     - runs/handoff_1.rst
   * - keep-out around the engine
     - not measured
     -
     -

Estimates from the SRAM models
------------------------------

The kit's fakeram macros have a typical view only (0.7 V, 25 C) and no layout.
The following figures rest on them or on the macro power estimates and are estimates:

* the SRAMs' power of 33.6 mW in all three load cases (runs/engine_route_2.rst),
* the sign-off command's power figures for the top, 125.0 mW (runs/engine_route_2.rst) and 177.34 mW (runs/engine_route_4.rst), which include the SRAMs,
* the top's static drop figures, 0.89% and 0.95% routed (runs/engine_route_4.rst) and 1.49% and 1.46% at the floorplan (runs/engine_cts_7.rst), which use 12 mW for each fakeram7_256x256 and 6 mW for each fakeram_256x128,
* the timing of paths into or out of the SRAMs at SS and FF, which is covered by a 10% derate on the macros in place of a corner model, among them the weight buffers' write data, which missed hold at FF by up to 4.2 ps on the top of runs/signoff_1.rst before its ECO round.

The port arcs of the top's Liberty start or end at flip-flops and pass through no SRAM.
The Liberty therefore does not rest on those models.
Because the SRAM cells of the top's GDS are empty, DRC sees nothing inside the macros, and LVS traces the metal only to the macros' pins.
Both passed on the top of runs/engine_route_4.rst, DRC with 0 violations on 310 of the die's 1,550 windows.
