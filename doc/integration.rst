Integration notes
=================

The engine is handed to the accelerator's top level as one hardened block, ``lstm_engine``, of 495.936 x 309.960 um on ASAP7 for a 1.2 GHz core clock.
The accelerator places 32 of them.
Each engine contains eight copies of the hardened tile ``lstm_tile``, one per LSTM layer, and ten SRAMs (two fakeram7_256x256 weight buffers and eight fakeram_256x128 state banks).
Seen from outside it has one clock, one synchronous reset, three AXI4-Stream ports, one supply pair and sixteen scan chains.
Port behaviour is defined in the Interface document and the design in the Specification.

Release 1.1 is signed off at both levels on the build of runs/signoff_6.rst, a clean ``make signoff`` of commit 2c2d256, which rebuilt release 1.0.1 byte for byte and made its ECO; the release runs of the sign-off command passed there with 29 checks on the tile and 31 on the top. Its hand-off views were written on that build in the patched copy of the project by ``make eco-run ECO_TARGETS=handoff``, and they equal those of runs/handoff_eco_1.rst apart from the dates in the GDS and SPEF files and the order of the SRAM derate lines in the top's SDC (runs/signoff_6.rst); the figures of runs/eco_signoff_1.rst, runs/tile_eco_1.rst and runs/handoff_eco_1.rst, made on a copy of the build of release 1.0.1, hold for it.
What it changes is given under What release 1.1 changes, and the rest of these notes hold for both releases unless they name one.

Release 1.0.1 is signed off at both levels on the build of runs/signoff_5.rst, a clean ``make signoff`` of commit e2f7741.
The tile gave SIGNOFF PASS with 27 checks, the top gave SIGNOFF PASS with 29 checks and nothing pending, and every script of the project passed.
The release runs of the sign-off command on this build passed with 28 checks on the tile and 30 on the top.
Its databases, netlists, views and measurement reports are byte for byte those of the release's first build (runs/signoff_4.rst), so the figures cited here from that record hold for both.
That first build ran from commit 1058ee3, and its top's ECO round and sign-off part were run again at commit cafedfd after the top had missed setup by 6.7 ps from ``scan_in[12]`` into the SI pin of a scan flip-flop.
The top's ECO round changed only cell flavours and needed no routing, so the routed top is the first route with those swaps.
The views were written at commit 77517e6 from the build of runs/signoff_5.rst. Their Liberty files hold clock-to-output tables timed at every load of their index, with margins over all those loads (runs/handoff_loads_2.rst), and the other files equal those of runs/signoff_4.rst apart from the dates that the GDS and SPEF files carry.
Each figure names the run that made it.
A figure without a run is the specification's target or a setting of the flow.
These figures supersede those of release 1.0 (runs/signoff_3.rst, runs/handoff_3.rst) and the earlier runs.

What release 1.2 changes
------------------------

Release 1.2 is a new implementation of release 1.1's design, built again from the RTL with the change of release 1.1 in it, to recover power and area.
The outline, the pins (names, layers and positions) and the supply straps are those of release 1.1, and ``make pin-table`` checks the top's LEF and the tile's abstract against tables written from release 1.1's (doc/pins).
One function changes: a configuration beat offered in the cycle after the step beat that opens a sequence is no longer accepted in the next cycle, while the sequence is open, but closes the sequence as the Interface document, section Sequences and the wavefront, gives, so that every weight beat accepted before the packet is flushed with its block and none is accepted after it.
Mode ``shift`` now times ``scan_en`` from its pin, and the Scan section below gives the rule for driving it.
The other changes are in the flow:

* each scan chain is stitched with the flip-flops of one clock gate in a row, so the chains keep their lengths and polarities but not their order of flip-flops,
* ``scan_en`` reaches its loads at the top through a buffer tree of at most 20 loads a buffer,
* each SRAM is clocked ahead of the mean register arrival at SS, aimed again on global-route parasitics, which removes most hold buffers at its inputs,
* the top's hold repair may use the kit's HB delay cells, so the top's netlist has HB4xp67 cells of the R flavour in place of strings of BUFx2 hold buffers,
* the clock trees use BUFx4f leaves and BUFx8 levels in place of BUFx12 and BUFx16f,
* the routing rules of the clock nets keep the layer's own spacing below the clock layers, so that a later router session, an ECO's for example, reads the routed layout as the first session left it (runs/router_markers_1.rst, runs/eco_route_1.rst).

For the owner, the power figures, the views' timing figures (clock-tree paths, setup, hold and clock-to-output arcs) and the scan order change, and nothing at the pins.
The figures of release 1.2's first build are in runs/signoff_7.rst, and the rest of these notes give release 1.1's figures where they name its runs.

What release 1.1 changes
------------------------

Release 1.1 changes one function of the engine: h saturates to -127 to 127, so an h that release 1.0.1 delivers as -128 is delivered as -127 (Interface document, section Arithmetic).
The embedding input may still carry -128, and nothing else at the ports changes, neither the formats nor the latencies nor the throughput.
The change was made as an ECO on the routed tile of release 1.0.1 (runs/tile_eco_1.rst).
Twelve cells were added in free sites, three in front of bit 0 of each slot's result register of h, no cell moved and no register was added.
The tile's outline, pins and abstract are those of release 1.0.1, byte for byte, so the top's own layout, netlist and grid are unchanged and the top's frozen check found no change (runs/eco_signoff_1.rst).

.. list-table:: What the owner receives in release 1.1
   :header-rows: 1
   :widths: 28 72

   * - view
     - change against release 1.0.1
   * - LEF of both levels
     - none
   * - GDS
     - the tile's cells and wires of the ECO, in the tile and in every tile copy of the top's GDS
   * - netlists
     - the tile's netlist has the twelve new cells and three new nets a slot, and the top's netlist is unchanged
   * - SPEF
     - the tile's parasitics of the rerouted nets
   * - top Liberty
     - written again from the ECO'd design, as before, and with an early-delay file at each corner (Early Liberty)
   * - tile Liberty in the top's sign-off
     - written from flat timing of the tile, with constraint tables by slew and an earliest clock-to-output (Tile views from flat timing), in place of the flow's optimistic views
   * - bump pattern
     - 16 um pads on a 21.6 by 19 um grid that the Pad rules allow (Bump pads), in place of positions that could not be drawn

At the touched paths, the D pins of the 32 result registers, setup at SS lost 103 to 149 ps at bit 0 and at most 18 ps elsewhere, and keeps at least 352.6 ps, and hold at FF rose by 1.6 to 20.0 ps (runs/tile_eco_1.rst).
The new cells lie between registers of the tile, so no tile pin gains a path. The router's repair moved wires of 72 nets that the ECO did not change, and the tile's arcs in the flow's views moved by at most 0.46 ps at SS and 0.20 ps at FF.


Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/lstm_engine/`` and ``build/handoff/lstm_tile/`` (scripts/handoff.mk).
It reads each level's routed database, GDS and SPEF under ``build/`` and never rebuilds them, so it runs after ``make tile-gds`` and ``make engine-gds`` or after ``make signoff``.
It writes twelve files a level, the top's three early Liberty files and a manifest.

.. list-table:: Files of each level, ``<level>`` being ``lstm_engine`` or ``lstm_tile``
   :header-rows: 1
   :widths: 26 48 26

   * - file
     - contents
     - written by
   * - ``<level>.gds``
     - the final layout. The top's GDS contains the tiles' layout, and its fakeram cells are empty because the kit has no layout of its fakeram macros.
     - copied from ``6_final.gds``
   * - ``<level>.lef``
     - the abstract, with the outline, the signal and supply pins and an obstruction of every routing layer over the whole outline
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``<level>.v``, ``<level>_pwr.v``
     - the final netlist with scan, lockup latches and hold buffers, without filler, tap and endcap cells, and the same netlist with the VDD and VSS connections
     - ``write_verilog``
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), one corner per file, with setup and hold arcs on each input, clock-to-output arcs on each output and the clock-tree paths on ``clk``
     - ``write_timing_model`` for the form, every value from the level timed flat, one corner per session and one more session for each load of the clock-to-output tables
   * - ``lstm_engine_slow_early.lib``, ``_typical_early.lib``, ``_fast_early.lib``
     - the top's early timing model of each corner, the same cell with the earliest clock-to-output delay at every load, which a parent reads as its minimum library (see Early Liberty)
     - scripts/handoff_liberty.tcl ``-early``, from the same form and figures as the late file of the corner
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics of the level's own nets
     - copied from ``6_final_<corner>.spef``
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - the project's constraints of each mode, resolved to plain SDC at SS
     - ``write_sdc``
   * - ``build/handoff/MANIFEST.txt``
     - the SHA-256 checksum and size of each file, the commit, the checksums of the databases the views came from, and notes on what each view leaves out
     - scripts/handoff_manifest.py

The SRAMs' LEF and Liberty views are the kit's (``fakeram7_256x256`` and ``fakeram_256x128`` in the ASAP7 platform) and are not copied into the hand-off.

Each Liberty file is written from its level timed flat in sta at its corner, with every tile copy read as the tile's netlist and the tile's own parasitics.
``write_timing_model`` writes the form of the model, and every setup, hold, clock-to-output and clock-tree value in it is then set to the figure of that timing with the SDC's on-chip-variation derates and a BUFx2_ASAP7_75t_R cell driving every input and ``clk`` (flow/scripts/handoff_views.tcl, scripts/port_figures.tcl).
The setup, hold and clock-tree figures are timed with the budgets' 10 fF on every output.
Each clock-to-output value is the latest delay timed with the table's own load on every output, in a session of its own for each corner and load, and scripts/handoff_liberty.tcl writes the file from the form and those figures.
The same sessions time the earliest delay, and with ``-early`` the script writes the top's early file from it.
It stops on a load of the form without figures and on figures at a load outside the index, and ``make handoff-liberty-fault`` must see it stop on both (tests/cases/handoff).
The arcs carry no clock uncertainty.
How the parent uses them is given under Liberty against flat timing.
The SDC files contain the clock, its uncertainty, the propagated clock, the case analysis on ``scan_en`` in mode ``func``, the derates, the driving cell, the port loads and the port delays, and they can be read without the sign-off tool's SDC library.

The top's views must be used with the tile views of the same build.
The hand-off's tile Liberty files are written in the same way as the top's, so they differ from the flow's own (``build/lstm_tile/views``), which the top was built and signed off with and which the manifest lists among its sources.
The tile's abstract is 49.032 x 142.560 um, with its 251 signal pins on M3 along its south edge and its supply pins on M6, and it obstructs M1 to M6 over the whole outline.
It is copied from ``build/lstm_tile/views``, so it is the abstract that the top was built against.
The tile views are needed only to read the top's netlist and GDS down to the tiles' cells, or to time the engine flat.

Outline, pins and layers
------------------------

.. table:: Outline, fixed at RTL freeze (Specification, section Outlines at RTL freeze)

   ====================================  ================================================================
   item                                  value
   ====================================  ================================================================
   die, origin at the lower-left corner  495.936 x 309.960 um
   core                                  487.296 x 301.320 um, 4.32 um inside the die on each side
   LEF class                             ``BLOCK``, foreign origin 0 0
   signal routing inside the block       M2 to M7
   supply                                M8 and M9 mesh, supply pins on M9
   LEF obstruction                       M1 to M9 and the threshold-voltage layers over the whole outline
   ====================================  ================================================================

The abstract obstructs every metal over the whole outline, because M7 carries the engine's signals and straps and M8 and M9 carry its mesh.
No wire of the parent may cross the block.
Inside, the tiles stand in a row along the north edge, the feeder strip runs through the middle, and the SRAMs stand in a row along the south edge.
The engine's internal blockages (the rows cut around each SRAM and out of its pin channel, and the fence that holds the weight-read registers between the weight buffers) lie under that obstruction and do not appear in the abstract.

.. list-table:: Signal pins (the LEF of release 1.0.1, runs/signoff_4.rst)
   :header-rows: 1
   :widths: 34 10 8 30 18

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
     - 0.096 um
   * - ``scan_en``
     - west
     - M4
     - y = 5.340
     -
   * - ``emb_tvalid``, ``emb_tready``, ``emb_tlast``, ``emb_tuser[1:0]``, ``emb_tdata[0]`` to ``[63]``
     - west
     - M4
     - y = 90.348 to 122.988, in that order
     - 0.48 um
   * - ``out_tvalid``, ``out_tready``, ``out_tlast``, ``out_tdata[0]`` to ``[63]``
     - east
     - M4
     - y = 90.348 to 122.028, in that order
     - 0.48 um
   * - ``scan_in[2t]``, ``scan_in[2t+1]``, ``scan_out[2t]``, ``scan_out[2t+1]`` for tile t
     - north
     - M5
     - in the channel east of tile t, from x = 70.524 (t = 0) to 484.332 (t = 7), a group about every 59 um
     - 0.192 um

Every signal pin is 0.024 um wide and 0.216 um deep, at the die edge.
The top's LEF of release 1.0.1 is byte for byte that of release 1.0, so no pin or supply strap has moved.
The ``wgt_`` pins sit in the channel between the two weight buffers at the centre of the south edge, and the ``emb_`` and ``out_`` pins face the feeder strip.
At the 0.48 um pitch of the other stream pins the 259 ``wgt_`` pins would need about 124 um, more than the 30 um channel, so they are placed on every second M5 track.

.. table:: Supply pins (the same LEF)

   =======  =====  ============================================================================================
   net      layer  shapes
   =======  =====  ============================================================================================
   ``VDD``  M9     23 vertical straps 1.6 um wide, centres at x = 9.52 + 21.6k um, from y = 4.311 to 305.649 um
   ``VSS``  M9     23 vertical straps 1.6 um wide, centres at x = 6.32 + 21.6k um, from y = 4.311 to 305.649 um
   =======  =====  ============================================================================================

Keep-out
~~~~~~~~

The engine is placed in orientation R0, in which its pin sides and bump pads are given.
Its origin must lie on a multiple of 0.048 um in x and y, because every pin centre lies on an M4 or M5 track of the platform's grid (0.012 um plus a multiple of 0.048 um from the origin) and must fall on a track of the parent.
The figures of this section are kept in doc/keepout_figures.txt, and ``make handoff-keepout`` holds the abstracts in ``build/handoff`` to them (runs/keepout_1.rst).
On the views of release 1.0.1, with both bump files, it passed all 77 items, 53 of the engine and 24 of the tile (runs/bump_pads_1.rst).

Over the block
^^^^^^^^^^^^^^

.. table:: Layers over the engine

   ==========  ================================  =======================================================================
   layers      the parent's use over the block   reason
   ==========  ================================  =======================================================================
   M1 to M7    none                              the engine's cells, rails and straps, and its signal routing on M2 to M7
   M8          none                              the engine's mesh, with the extra straps over the SRAM row
   M9          V9 onto the supply straps only    the engine's mesh, whose straps are its supply pins
   Pad         the engine's bump pads only       the bump pads under Power grid, which the abstract does not show
   ==========  ================================  =======================================================================

No routing layer from M1 to M9 is free over the engine, and a parent net that joins its two sides is routed around the outline.
Pad, the kit's only layer above M9, is free in the abstract because the engine draws nothing on it.
The parent must therefore put a routing blockage on Pad over the outline, grown by the pads' reach in the table below, so that its router leaves the layer to the bump pads.

Beside the block
^^^^^^^^^^^^^^^^

.. table:: Distances that the parent keeps from the outline

   ========================  ==================================================================  ===============================================================================
   item                      distance                                                            derived from
   ========================  ==================================================================  ===============================================================================
   cells and macros          2.0 um on every edge                                                the halo that the engine keeps around its own tiles and SRAMs (``macro_halo``)
   wires on M1, M2 and M3    0.018 um                                                            the layer's ``SPACING`` in the kit's tech LEF
   wires on M4 to M7         0.072 um                                                            the row for wires wider than 0.025 um in the layer's ``SPACINGTABLE``
   wires on M8 and M9        1.0 um where the wire runs beside the outline for 1.8 um or more,   the layer's ``SPACINGTABLE``
                             0.04 um otherwise
   shapes on Pad             3.08 um west, none on the other edges                               the bump pads' reach beyond the outline and the 3.0 um spacing between Pad shapes
   ========================  ==================================================================  ===============================================================================

Because the tech LEF sets ``USEMINSPACING OBS OFF``, a router takes the obstruction at its full width and keeps the widest spacing of each layer from it.
These are the wire distances in the table, and the parent's router keeps them without further settings.
They are needed, because the engine's own wires under the obstruction come as close as 0.043 um to the south edge on M3, 0.048 um on M4 and 0.211 um to the west edge on M2 in the layout of release 1.0 (``make handoff-keepout-edges``, runs/keepout_1.rst).

The engine's rows end at its core, 4.32 um inside the outline, and no well, active or gate shape of the engine lies closer than 4.31 um to it (``make handoff-keepout-edges``, runs/keepout_1.rst).
The kit's rules alone would let the parent's cells come within one row (0.27 um) of the south and north edges, where the parent's M1 and M2 rails must stay 0.018 um clear of the obstruction, and within one site (0.054 um) of the west and east edges, where its rails end.
The 2.0 um halo leaves room beyond that for the wires to the pins to drop from M4 and M5 to the parent's cells.
The engine was routed and signed off with the same halo around its tiles, whose 251 pins face its feeder strip at 0.18 um on M3 (runs/signoff_4.rst), and it keeps a further pin channel of 8.0 um only beside its SRAMs.

.. table:: Signal pins at the outline

   =====  =====  ====  ===============  ==============================
   edge   layer  pins  closest centres  ports
   =====  =====  ====  ===============  ==============================
   south  M5     261   0.096 um         ``clk``, ``rst_n``, ``wgt_``
   west   M4     70    0.48 um          ``scan_en``, ``emb_``
   east   M4     67    0.48 um          ``out_``
   north  M5     32    0.192 um         ``scan_in``, ``scan_out``
   =====  =====  ====  ===============  ==============================

Every signal pin is 0.024 um wide and reaches 0.216 um in from the outline.
The parent's wire to a pin continues it outward on the same track at 0.024 um, and its first via lies outside the 0.072 um that M4 and M5 keep from the obstruction.
Other parent wires may use the tracks between the pins but must end 0.072 um short of the outline.
The ``wgt_`` pins take every second M5 track over 24.8 um of the south edge.
The 259 wires of the weight stream can leave the edge straight on M5 at that pitch and need no fan-out channel.

Supply straps and bumps
^^^^^^^^^^^^^^^^^^^^^^^

The supply pins are the 46 M9 straps of the Supply pins table.
They stop 4.311 um inside the south and north edges, and the outermost straps lie 5.52 um inside the west edge and 10.416 um inside the east edge, under the M9 obstruction, where the parent cannot reach them from beside the block.
They are joined only from above, through V9 from the bump pads of signoff/lstm_engine_bumps_pads.toml (Bump pads).
Every feed point of that file lies on a strap of its own net in the abstract and under a pad of that net, every pad has its feed points, and the pads keep the Pad spacing from each other on one grid (runs/bump_pads_1.rst).
The parent's own M8 and M9 mesh ends at the outline with the spacing above and must not be joined to the engine's straps in any other way, because the engine's drop figures assume ideal sources at its bumps (Static drop).

The pads of the west column, centred at x = 7.92 um, reach 0.08 um beyond the west edge.
Every other pad edge lies inside the outline, 4.816 um inside the east edge and 4.48 um inside the south and north edges.
With the 3.0 um that the tech LEF asks between Pad shapes of 12 um or more, this gives the Pad distances in the table above.
Two engines placed side by side keep the Pad spacing between their pads even with their outlines abutting, because 4.736 um is left between the pads across a west and east edge and 8.96 um across a south and north edge.

The chip's bump plan must take the pads of signoff/lstm_engine_bumps_pads.toml as they stand, one 16 um pad at each centre and on the net that the file gives it.
The positions of signoff/lstm_engine_bumps.toml, on which release 1.0.1 was signed off, cannot be drawn and must not be used (Bump pads).
The platform's GDS layer map also has no layer for Pad, and the chip must add one to stream its pads (runs/keepout_1.rst).

Tile
^^^^

Inside the engine the rows are cut 2.0 um around each tile, and the tiles stand 9.94 to 10.04 um apart (runs/signoff_4.rst).
The tile's 251 signal pins are 0.018 um wide, on M3 tracks of the south edge at 0.18 um pitch, and reach 0.216 um in.
Its supply pins are 26 VDD and 26 VSS straps on M6, 0.288 um wide at 5.4 um pitch.
The top was built against the tile abstract in ``build/lstm_tile/views``, which obstructs M1 to M6 over the whole outline and leaves M7 to M9 free for the top's M7 routing and straps and its M8 and M9 mesh.
``make handoff`` copies that abstract into the hand-off, and the check passed all 24 of the tile's items on it (runs/signoff_4.rst).
An abstract written afresh from the routed tile by ``write_abstract_lef`` would end its obstructions where the tile's shapes end, at x = 0.895 and 47.952 um and y = 141.503 um, and leave strips of M1 to M6 free along the west, east and north edges, which the check fails (runs/keepout_1.rst).

Check
^^^^^

``make handoff-keepout`` (scripts/keepout.mk) reads doc/keepout_figures.txt, the kit's tech LEF and the abstracts of both levels.
It checks the outline, class and origin, the edge, layer, depth, width, track and closest spacing of every signal pin, and the supply straps.
It checks that each blocked layer's obstruction covers the outline, that a free layer has no shape, and that every routing layer of the kit is stated as one or the other.
It holds the wire distances to the tech LEF, the placement halo to the engine's settings, and every bump feed point to a strap of its net.
It reads both bump files.
In each, every feed point must lie on a strap of its net and the count of each net must be as stated.
The pads of signoff/lstm_engine_bumps_pads.toml must each have feed points and cover every feed point of their net, keep the tech LEF's Pad spacing from every other pad, lie on the stated grid of 21.6 by 19 um, and reach beyond each edge by the stated amount.
The file of release 1.0.1 gives no pads, so for it the check reports how many VDD and VSS feed points at one height lie closer than a pad and its spacing.
It fails on a line of an abstract that it cannot read, on an abstract without signal pins and on a missing file.
``make handoff-keepout-fault`` runs it on five edited copies of the engine's abstract and on a missing one (tests/cases/keepout), and on two edited copies of the pad file (tests/cases/keepout/bumps), one with a pad moved 1 um from its neighbour and one with a pad moved off the grid, and each must fail with the expected lines.
``make handoff-keepout-edges`` lists, for every drawn layer of the hand-off GDS, the nearest shape to each edge that is not joined to a pin.

Clock
-----

``clk`` is the only clock, and its pin is at the south-west corner, beside the HBM3 controller that supplies it.
It is taken from that controller at a quarter of its 4.8 Gb/s pin rate, so no port of the engine crosses a clock domain.

=========  ======  ===========  =================================
mode       period  ``scan_en``  use
=========  ======  ===========  =================================
``func``   833 ps  held 0       mission mode at 1.2 GHz
``shift``  10 ns   timed        scan shift and capture at 100 MHz
=========  ======  ===========  =================================

Setup uncertainty is 25 ps and hold uncertainty 8 ps in both modes.
Timing uses 5% on-chip variation on cells and nets (early 0.95, late 1.05) and 10% on the SRAMs, whose models have a typical view only.

Inside the engine a trunk runs from the clock pin along the feeder strip to each tile's clock pin at the centre of its south edge, on upper layers under a non-default rule.
The top's registers are delayed to arrive with the tiles' registers, and each SRAM is clocked from a copy of the ungated register leaf nearest its clock pin.
``make measure-clock-tree`` times the clock flat through both levels, with the final netlists and SS parasitics of both levels.

.. table:: Clock arrivals at SS, flat through both levels, late arrival with the 5% derate (runs/signoff_4.rst)

   ===================================================  =========================  ===============================================================================
   figure                                               the specification's limit  measured
   ===================================================  =========================  ===============================================================================
   insertion delay, ``clk`` pin to the latest register  595 ps                     566.0 ps at ``u_output_reader/fifo_q[1][47]`` (early arrival 488.7 ps)
   skew between any two registers                       100 ps                     89.3 ps, from 476.7 ps at ``g_column[5].u_bank_feeder/parity_s3`` to 566.0 ps
   tile registers                                                                  478.9 to 532.4 ps, 38.9 ps within each tile
   scan lockup latches, left out of the skew                                       240.1 to 254.1 ps
   ===================================================  =========================  ===============================================================================

All 36,631 clock sinks are reached from ``clk``.

Balancing against neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the top's registers, as for a neighbour on the same balanced tree.
The parent's clock tree should therefore treat the ``clk`` pin as a sink whose insertion delay is that mean, so that the engine's registers are clocked with those of the NoC and the HBM controller.
The mean is taken midway between early and late arrival over the top's 14,261 register clock pins, whose arrivals the top's tree balances to the tiles'.

.. table:: Clock arrival at the top's registers, midway between early and late (runs/signoff_4.rst)

   ======  ========  ============================  ======================================
   corner  mean      earliest and latest register  port registers, furthest from the mean
   ======  ========  ============================  ======================================
   SS      488.3 ps  241.1 and 527.3 ps            36.1 ps
   TT      373.9 ps  not reported                  28.3 ps
   FF      312.2 ps  182.8 and 338.3 ps            24.3 ps
   ======  ========  ============================  ======================================

The means and the port registers' spread come from sign-off's clock check, and the earliest and latest registers from the flow's final report.
The check's limit on the spread of the 766 port registers is 41.65 ps.

The Liberty files also carry a clock-tree path on ``clk``: the earliest and the latest arrival of each edge at any register clock pin of either level, counted from the ``clk`` pin with the 5% derate and the BUFx2_ASAP7_75t_R drive (runs/handoff_liberty_1.rst).

.. table:: ``clk`` in the top's Liberty files of release 1.0.1 (runs/signoff_4.rst), rise and fall

   ======  ===============  =======================  =======================
   corner  pin capacitance  ``min_clock_tree_path``  ``max_clock_tree_path``
   ======  ===============  =======================  =======================
   SS      3.76 fF          198.4 and 214.6 ps       551.6 and 581.6 ps
   TT      4.01 fF          165.3 and 182.4 ps       422.8 and 444.6 ps
   FF      4.40 fF          148.5 and 164.7 ps       355.9 and 383.0 ps
   ======  ===============  =======================  =======================

The latest rise at SS is the insertion delay of 566.0 ps above less the 14.4 ps in which the BUFx2 drives the ``clk`` pin.
The models of release 1.0 carried ``max_clock_tree_path`` values below the latest register (179.5 ps at FF, a fall of 218.2 ps at TT).
``write_timing_model`` chooses the latest sink by its latency including the clock-tree path of a block model inside it, but writes the arrival at that block's clock pin alone.
At TT the latest fall went to ``u_tile_0/clk`` at 218.2 ps, whose tile model adds 196.9 ps (415.1 ps in all against 411.5 ps at the latest top register), and the latest rise to the top register ``u_embed_ring/g_group[21].entry_q[0][0]`` at 392.5 ps (runs/handoff_liberty_1.rst).
The model is now written flat, so every sink is a register.
The parent should still balance to the mean arrival and not to these attributes.

Port budgets
------------

A budget is the part of the period that lies outside the engine.
The parent's launch and wire to an input must fit within the input budget after the mean arrival, and the parent's capture of an output must need no more than the output budget before the next edge.
The minimum input and output delay is 0 ps.
The budgets assume that each input is driven by a BUFx2_ASAP7_75t_R cell and that each output drives 10 fF.

The resolved SDC files represent the mean arrival by the clock pin of the register nearest it, given as ``-reference_pin`` on every port delay.
In ``lstm_engine_func.sdc`` this is ``u_embed_ring/g_group[18].entry_q[0][86]$_DFF_P_/CLK`` (runs/signoff_4.rst).
In ``lstm_engine_shift.sdc`` it is ``u_embed_input/waiting_q$_SDFF_PN0_/CLK``, because in mode ``shift`` the session counts only 956 register clock pins, with a mean of 463.1 ps at SS in the flow's final report (runs/signoff_4.rst).
Against the 3 ns shift budgets the difference does not matter.
Each build picks the register nearest its own mean, so these names differ from those of release 1.0 (runs/handoff_3.rst).

.. table:: The specification's port budgets, as in the resolved SDC files

   =========================  ========================  ==============  ===============  ====================
   ports                      edge                      ``func`` input  ``func`` output  ``shift``, all ports
   =========================  ========================  ==============  ===============  ====================
   ``wgt_``                   south, centre             415 ps          415 ps           3 ns
   ``emb_``                   west                      335 ps          335 ps           3 ns
   ``out_``                   east                      375 ps          375 ps           3 ns
   ``rst_n``                  south-west corner         415 ps                           3 ns
   ``scan_en``                west, south end           held at 0                        3 ns
   ``scan_in``, ``scan_out``  north, east of each tile  415 ps          415 ps           3 ns
   =========================  ========================  ==============  ===============  ====================

Inside the engine each ``wgt_`` input and ``out_tready`` reaches a flip-flop through at most two gates, and every output comes from a flip-flop, except ``out_tdata`` and ``out_tlast``, which pass one multiplexer with a registered select (Specification, section Logic behind the top ports).
Sign-off's slack check passed every port path of the signed-off top in both modes at SS, TT and FF (runs/signoff_4.rst).

Liberty against flat timing
---------------------------

The top's Liberty is meant to stand for the engine in the parent's timing, so its arcs are the figures of the engine timed flat (see Views).
They contain the engine's own part of every path through a port:

* the 5% on-chip-variation derate, early and late, on the engine's cells and nets, and 10% on its SRAM cells, as in the engine's SDC,
* the engine's clock tree from the ``clk`` pin with the tiles' trees, propagated,
* the slew of a BUFx2_ASAP7_75t_R driving each input and ``clk``, whose own delay is left to the parent,
* the load on each output, which indexes the clock-to-output tables. Every value of a table is the flat latest delay at its own load (1.44 to 92.16 fF), or the earliest in the early file, so the wire between the output cell and the pin is timed at every load. The budgets' 10 fF is read between the values at 5.76 and 11.52 fF, and the delay rises a little less than linearly with the load, so those two values are raised together, by at most 0.13 ps, until the straight line between them meets the delay timed at 10 fF.

The parent applies to the engine's arcs no derate of its own, and it must set the engine's cell derate to 1.0 (``set_timing_derate -early 1.0`` and ``-late 1.0`` with ``-cell_delay`` and ``-cell_check`` on the engine's instance) where its derates are set for the whole design.
A 5% cell derate on the engine would add 37 to 40 ps at SS to each clock-to-output arc and scale its setup and hold constraints.
The parent applies its clock uncertainty at every check, those at the engine's inputs and at the registers that capture its outputs included, as the engine's SDC does with 25 ps for setup and 8 ps for hold.
The engine's clock must be propagated to its ``clk`` pin in the parent's timing.
With an ideal clock, sta takes the ``clk`` clock-tree paths off the arcs as if the engine's registers were clocked ideally: the minimum from the setup constraints and the maximum from the hold constraints and the clock-to-output delays (runs/handoff_liberty_1.rst).
The outputs and the hold constraints then read early by up to the spread of the register arrivals, 353.2 ps at SS (runs/signoff_4.rst), which no margin covers.
These rules apply to both files of a corner.

Early Liberty
~~~~~~~~~~~~~

Each corner has a second model of the top, ``lstm_engine_slow_early.lib``, ``lstm_engine_typical_early.lib`` or ``lstm_engine_fast_early.lib``, whose clock-to-output tables hold the earliest delay where the late file holds the latest.
Both files describe the same cell ``lstm_engine`` with the same pins, arcs, templates and output transitions, so that a tool can pair them.
The early file has a library name of its own (``lstm_engine_slow_early`` and so on), so that both files can be loaded at once.

.. table:: Values of the late and the early file of one corner

   ===========================  ======================================  ======================================
   item                         late file                               early file
   ===========================  ======================================  ======================================
   clock-to-output tables       latest flat delay at each load          earliest flat delay at each load
   setup and hold constraints   flat setup and hold figures             the same values
   clock-tree paths on ``clk``  earliest and latest register arrival    the same values
   pin capacitance              as ``write_timing_model`` wrote it      0 on ``clk`` and on every output
   ===========================  ======================================  ======================================

Both files are written from the same Liberty sessions (see Views).
The earliest delay is counted from the latest of the loads of the ``clk`` pin, because the earliest paths of ``scan_out`` start on the trunk buffer ``clock_trunk_0``, which the pin's wire reaches 0.07 ps after ``clock_delay_0`` at SS.
At 10 fF the earliest delay is read on the straight line between the values at 5.76 and 11.52 fF, and where that line passes above the delay timed at 10 fF, the two values are lowered together, by at most 0.02 ps at SS, 0.13 ps at TT and 0.01 ps at FF (runs/handoff_early_1.rst).

The pin capacitances are taken out of the early file for two reasons.
The clock-to-output tables are indexed by the parent's load alone and already contain the engine's wire from its output cell to the pin, whose capacitance ``write_timing_model`` also puts on the output pin (6.35 fF on ``wgt_tready`` at SS).
A parent's tool adds a pin capacitance to the load, so with it the earliest delay would be read 6 ps of load too late.
On ``clk`` the form's 3.76 fF at SS is a lumped figure, while flat timing sees the engine's clock net as a network with an effective load of 2.52 fF, so a driver in the parent reaches the pin 4.1 ps earlier than the lumped figure gives (BUFx2_ASAP7_75t_R at SS).
Without any capacitance the early arrival at ``clk`` is never late, and the late file keeps the larger figures for the latest arrival.

A parent reads the late file as the engine's library and the early file as its minimum library, for example in OpenSTA:

::

   read_liberty lstm_engine_slow.lib
   read_liberty -min lstm_engine_slow_early.lib

Setup checks and latest arrivals then use the late file, and hold checks and earliest arrivals the early file, including the pin capacitances.
A tool that takes a separate library for early analysis is given the early file there.
No hand margins remain, and the hand-off no longer carries ``lstm_engine_margins.txt``.
Release 1.0.1 handed over the late file alone, and a parent had to take 67 to 208 ps off its arcs for hold at the outputs (runs/handoff_loads_2.rst).

Comparison
~~~~~~~~~~

``make handoff-compare`` times the top's ports flat through both levels at SS, TT and FF in mode ``func``, with both final netlists, the top's SPEF, the tile's SPEF on each copy and the project's constraints, derates and uncertainty.
Each corner is timed with the budgets' 10 fF on every output and again at 2.88 and 46.08 fF, two points of the tables' index.
For each port group it takes the worst flat setup and hold constraint, the latest clock-to-output delay (``output``) and the earliest (``output_min``) at the worst bit.
It sets setup, hold and ``output`` against the arcs of the same bit in the late file and hold and ``output_min`` against those of the early file, at the same corner and load.
It fails where either file is optimistic, at a resolution of 0.1 ps.
``scan_en`` is held at 0 in that mode and is not compared.

On the Liberty pair written from the build of release 1.0.1 it compared 378 figures, 234 of the late files and 144 of the early files, and passed with none optimistic (runs/handoff_early_1.rst).
The late files are byte for byte those of runs/handoff_loads_2.rst, and their figures are unchanged: setup and hold at most 2.5 ps pessimistic (``wgt_tlast`` hold at SS) and the latest outputs within 0.1 ps.
The early files' earliest outputs lie 0.0 to 0.2 ps before flat timing, and their hold constraints equal the late files'.
``make handoff-compare-fault`` must see the comparison fail on an early file whose ``wgt_tready`` tables are 30 ps late from 23.04 fF up, which passes at 10 fF, and on the late file given as the early one (tests/cases/handoff).

.. list-table:: The Liberty against flat timing, ps (release 1.0 in runs/handoff_liberty_1.rst, release 1.0.1 in runs/signoff_4.rst, runs/handoff_loads_1.rst and runs/handoff_loads_2.rst)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - model
     - compared at
     - inputs, setup and hold
     - outputs, latest delay
     - outputs, earliest delay
   * - release 1.0
     - SS, FF, 10 fF
     - flat 5.4 to 41.4 the greater
     - flat 25.8 to 75.9 the greater
     - not compared
   * - release 1.0.1, tables from 10 fF
     - SS, TT, FF, 2.88 to 46.08 fF
     - Liberty 0.0 to 2.5 the greater
     - flat up to 27.2 the greater above 10 fF
     - 9 figures beyond margins taken at 10 fF
   * - release 1.0.1, tables at every load
     - SS, TT, FF, 2.88 to 46.08 fF
     - Liberty 0.0 to 2.5 the greater
     - Liberty 0.0 to 0.1 the greater
     - within the margins of that release, the latest delay less the margin 7.4 to 72.4 the earlier
   * - release 1.1, late and early files
     - SS, TT, FF, 2.88 to 46.08 fF
     - Liberty 0.0 to 2.5 the greater, in both files
     - Liberty 0.0 to 0.1 the greater
     - early file 0.0 to 0.2 the earlier

A parent's hold check
~~~~~~~~~~~~~~~~~~~~~

``make handoff-parent`` times a parent of one engine in sta at SS and FF (scripts/handoff_parent.tcl).
Every output bit of the engine is captured by a DFFHQNx1_ASAP7_75t_R register on a second clock port of ``clk``, and each output net carries 10 fF at its register, given as parasitics.
``clk`` is driven by a BUFx2_ASAP7_75t_R cell, the capture port by an ideal edge.
The parent is timed once with the late file read as max and the early file with ``-min``, the engine's instance set to a derate of 1.0, and once flat, with both netlists and their SPEF files inside the same parent.
scripts/handoff_parent_compare.tcl fails where the Liberty pair shows more hold slack than flat timing at any output group.
``make handoff-parent-fault`` reads the late file as the minimum library as well, as a parent without the early file would, and the comparison must fail on every group.

.. table:: Hold slack at the worst capture register of each output group, ps (runs/handoff_early_1.rst)

   ==============  ============  ==========  ============  ==========
   ports           SS, Liberty   SS, flat    FF, Liberty   FF, flat
   ==============  ============  ==========  ============  ==========
   ``out_tdata``   575.9         584.2       351.2         356.7
   ``out_tlast``   585.1         593.4       353.2         358.8
   ``out_tvalid``  592.1         600.4       362.4         368.0
   ``scan_out``    592.7         601.6       384.3         390.1
   ``emb_tready``  636.8         645.1       394.2         399.8
   ``wgt_tready``  645.9         657.7       397.6         404.5
   ==============  ============  ==========  ============  ==========

The Liberty pair is 8.2 to 11.8 ps pessimistic at SS and 5.6 to 6.9 ps at FF.
Most of it is the parent's BUFx2 delay into the engine's ``clk`` load (8.8 ps at SS), which the early file leaves out with its pin capacitance.
The slacks are large because the capture registers are clocked at 0 ps; only the agreement between the two models is checked.
The flat parent reads its own parasitics before the engine's, so that the engine's network joins the parent's at the output pins and keeps the wire from the output cell to the pin (22.8 ps on ``wgt_tready`` at SS).
Read after them, or with ``set_load`` in their place, the parent's registers hang on the output cell directly, and flat timing comes out up to 50 ps early (``wgt_tready`` at SS).

The models of release 1.0 were written without derates and without the driving cells, so every figure was optimistic, by 5.4 to 75.9 ps.
Flat sessions that take away one part after another put 21.7 to 25.5 ps of each difference at SS on the derates of the clock paths and 4.0 to 15.3 ps on those of the data paths.
The driving cells moved the figures by up to 13.8 ps either way.
At the outputs 5.6 to 33.6 ps remained, from the 10 fF, which ``write_timing_model`` adds through the output cell's own table and so times without the resistance of the wire between that cell and the pin, the most on ``wgt_tready`` (runs/handoff_liberty_1.rst).
Clock uncertainty and reconvergence pessimism are in neither figure, so they make up none of the difference.

The tile's Liberty inside the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-tile-compare`` times the top in mode ``func`` at SS and FF three ways: flat, as the top's sign-off does with the flow's own tile views (``build/lstm_tile/views``) standing for every tile copy, and with the hand-off's tile Liberty in their place (scripts/tile_pin_slacks.tcl).
It sets the worst slack through each tile pin under a tile model against the flat slack through the same pin (scripts/tile_pin_compare.tcl).
A positive figure below is slack that the tile model shows and the flat timing does not have.

.. table:: Largest excess of slack under a tile model over flat slack, at any pin of any tile copy, ps (release 1.0.1, runs/signoff_4.rst, with the hand-off's tile Liberty of runs/handoff_loads_2.rst)

   ======================  ======  ==============  =============  ===============  ==============
   tile model              corner  inputs, setup   inputs, hold   outputs, setup   outputs, hold
   ======================  ======  ==============  =============  ===============  ==============
   flow's views            SS      97.9            21.3           18.2             82.2
   flow's views            FF      55.0            11.7           17.9             49.3
   hand-off's Liberty      SS      88.3            -11.4          -19.2            131.7
   hand-off's Liberty      FF      46.3            -2.3           -9.0             71.6
   smallest flat slack     SS      127.5           104.4          120.5            5.6
   smallest flat slack     FF      401.1           16.8           217.1            4.7
   ======================  ======  ==============  =============  ===============  ==============

The flow's tile views are optimistic inside the top, so the top's sign-off reads more slack than the paths through the tile pins have.
They are written without derates, their constraints are scalar values for an ideal input slew, and their clock-to-output arcs hold the latest delay only.
Flat timing agrees that every path through a tile pin passes, with the smallest slacks in the last two rows, so no top path needs the excess to pass.
The hand-off's tile Liberty carries the tile's derates, but its constraints are timed at a BUFx2 slew, which is faster than the slews that the top's long operand nets present at the tile pins, and its outputs hold the latest delay only.
Neither tile model may stand for the tile in timing of the engine. The engine is timed with the top's Liberty or flat.

The output columns of this table were read from OpenSTA's pin slack at each tile output, which does not agree with the endpoints behind the pin.
Taken from the worst path through each output, as scripts/tile_pin_slacks.tcl now does, the flow's views are optimistic at the outputs by 18.2 ps for setup and 13.9 ps for hold at SS (4.5 and 11.4 ps at FF), and the hand-off's tile Liberty by 59.5 ps for hold at SS and 27.9 ps at FF and by no setup figure (runs/tile_views_flat_1.rst).
The input columns are the same either way.

Tile views from flat timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make tile-views-flat`` writes tile views that can stand for every tile copy in the top's sign-off (scripts/tile_views.mk).
They are written into ``TILE_VIEWS_FLAT``, by default ``build/lstm_tile/views_flat``, so the flow's ``build/lstm_tile/views`` is never overwritten.
They are read from the tile's final netlist and SPEF files, and the abstract is the flow's ``lstm_tile.lef``, copied.
All paths are relative to the project root, so the target also runs in a copy of the project (``make -C build/eco tile-views-flat``).

Each corner's Liberty is written from the tile timed flat in sta with the SDC's derates, one corner a session (flow/scripts/tile_views_flat.tcl, scripts/tile_views_liberty.tcl).
Every pin is driven by an ideal ramp and every figure counts from the tile pin, so the wire behind a pin is part of its figure and no driving cell is.

.. list-table:: Contents of the tile views of ``make tile-views-flat``
   :header-rows: 1
   :widths: 24 44 32

   * - arcs
     - tables
     - timed in
   * - setup and hold on each input
     - clk slew (16, 24 and 32 ps) by the data slew at the pin (8 to 512 ps, doubling)
     - one session for each clk slew and data slew
   * - clock-to-output on each output
     - clk slew by the load outside the pin (0.72 to 92.16 fF, doubling), the latest delay in one timing group and the earliest in one group for each edge, each with its own transitions
     - one session for each clk slew and load, the load set through the SDC's own ``set_load``
   * - clock-tree paths on ``clk``
     - scalar, earliest and latest register clock arrival
     - the session that writes the form, at a clk slew of 24 ps

The indices span what the top presents at the tile pins: 19 to 29 ps of clock slew at the eight ``clk`` pins and 8 to 483 ps of data slew, the slowest on the ``cfg_`` nets (runs/tile_views_flat_1.rst).
The output pins carry no capacitance, because their tables are indexed by the load outside the pin.
The top's SDC puts its 5% derate on the tile's arcs as on every cell, so each clock-to-output value is the flat figure divided by 1.05 (latest) or 0.95 (earliest).
The constraints are written as timed, because the SDC derates no check.

OpenSTA keeps the earliest delays beside the latest because their timing groups differ in their edges, and it drops a second group with the same pins, type and edges.
It then takes the latest of the parallel arcs for max paths and the earliest for min paths (tests/cases/tile_views/parallel_arcs.tcl).
``make tile-views-flat-fault`` must see that case fail with the earliest delays of both edges in one group, the Liberty writer stop on a missing load session and on an inputs session without figures, and the comparison fail on a row beyond its margin.

With ``HANDOFF_TILE_VIEWS=build/lstm_tile/views_flat`` and ``HANDOFF_TILE_MARGINS=doc/tile_view_margins.txt``, ``make handoff-tile-compare`` holds these views to the margins of the table below and fails beyond them.

.. table:: Margins of the tile views from flat timing against flat slack through the tile pins, ps (doc/tile_view_margins.txt)

   ============  ======  ===========  =====================================================
   tile pins     check   margin       largest excess seen (runs/tile_views_flat_1.rst)
   ============  ======  ===========  =====================================================
   every pin     setup   5.0          3.6 at SS (``cfg_h_shift``), 2.1 at FF
   every pin     hold    5.0          4.9 at SS (``res_c[9]``), 2.8 at FF
   ``scan_out``  setup   10.5         9.2 at SS
   ``scan_out``  hold    10.5         7.4 at FF
   ============  ======  ===========  =====================================================

The margin at every pin comes from splitting each net at the tile pin.
The top times its part of a net with the tile pin's capacitance as one lumped load, and the view times the tile's part from an ideal ramp at the pin, so the two parts add up to a little more delay than the whole net timed flat.
On ``clk`` this made a register of ``u_tile_6`` clocked 2.2 ps later than flat timing has it at SS, which makes the setup constraints and the earliest clock-to-output delays optimistic by about that much.
The net of ``u_tile_6/res_c[9]`` added 2.6 ps more, for 4.8 ps at the register that captures it.
The ``scan_out`` paths end at the top's ``scan_out`` ports, whose budgets count from the register closest to the mean clock arrival.
Flat timing counts the tiles' registers in that mean and timing with any tile model cannot, so the reference register differs, by 10.2 ps of clock arrival at SS, and the rows move by that much whatever the view.

With these views in place of the flow's, the top's sign-off timing (``signoff run ... --only timing``) passed all eight checks of the group on the build of release 1.0.1 (runs/tile_views_flat_1.rst).
The worst setup slack (0 ps, into the lockup latches) and hold slack (+2.0 ps at FF) are those of the release.
At SS the worst hold slack is now +7.4 ps, from ``u_tile_6/res_c[1]`` into its bank feeder, where flat timing has +5.6 ps.

Power grid
----------

The engine has one supply pair, ``VDD`` and ``VSS``, and no power domains.
The tile has M1 and M2 rails, M5 and M6 straps and its supply pins on M6.
The top adds M7 straps at 10.8 um pitch, which also drop onto the tile pins, and an M8 and M9 mesh of 1.6 um straps at 21.6 um pitch (flow/scripts/engine_pdn.tcl).
Over the SRAM row the M5 straps run at 2.7 um pitch, half the core pitch, and a second set of M8 straps halves the M8 pitch, because by the macro estimates the SRAMs draw about twice the tiles' power density.
The M5 straps are doubled in the same way over the weight-read fence.

The mesh is fed only through bump pads on M9, which the chip's bump plan must match.
signoff/lstm_engine_bumps_pads.toml lists them, written from the top's power grid by ``make engine-bump-pads`` (flow/scripts/engine_bump_pads.tcl), and it is the bump file of release 1.1.

Bump pads
~~~~~~~~~

Each bump is a 16 um square pad on Pad, joined through V9 to the M9 strap of its own net under it.
The tech LEF's Pad spacing table asks 3.0 um between shapes of 12 um or more, so two pads must be at least 19 um apart, centre to centre.
The M9 straps come in pairs, VSS and then VDD 3.2 um to the east, and the pairs repeat every 21.6 um.
A pad centred between the two straps of a pair covers both of them and no strap of the next pair, and its vias land only on the strap of its own net.
The columns are therefore centred on the strap pairs, 21.6 um apart, which is the smallest whole number of strap pitches that is not below 19 um.
The straps run the full height of the core, so the rows take the 19 um minimum, and they are centred on the straps' length so that every pad lies over its strap from end to end.
Of the 16 rows that fit at that pitch, every row whose pads reach over the SRAM row is used, and above it every second row, counted down from the top row.
The SRAM row, which draws about twice the tiles' power density, therefore gets twice the bump density of the rest of the die.
VDD and VSS alternate along each row and from row to row, starting with VDD at the south-west corner.

.. table:: Bump pads, centres relative to the engine's origin

   ===================================  ==============================================  ========  ==============  ================
   region                               rows (y, um)                                    count     pitch in a row  pitch of rows
   ===================================  ==============================================  ========  ==============  ================
   over the SRAM row                    12.48, 31.48, 50.48, 69.48, 88.48               5         21.6 um         19 um
   over the feeder strip and the tiles  107.48, then 145.48 to 297.48 every 38 um       6         21.6 um         38 um
   ===================================  ==============================================  ========  ==============  ================

Each row holds 23 pads, at x = 7.92 um plus a multiple of 21.6 um up to 483.12 um, 12 of the net at its west end and 11 of the other.
There are 127 VDD and 126 VSS pads, 253 in all.
The file gives each pad's V9 vias as feed points on its strap, one every 2 um along the strap and eight to a pad, 14 um from first to last, so that each 1.6 um square across the strap stays inside the pad.
This gives 1,016 feed points on VDD and 1,008 on VSS.
The pad centres stand in the file's comment lines, since the sign-off configuration has no key for them.

Release 1.0.1 was signed off on signoff/lstm_engine_bumps.toml, written by ``make engine-bumps`` (flow/scripts/engine_bumps.tcl) and kept unchanged.
It placed bumps at a 35 um pitch, halved over the SRAM row, and moved each bump onto the nearest M9 strap of its net, 119 bumps and 1,029 feed points a net.
Those positions cannot be drawn as 16 um pads.
The rows over the SRAM row are 17.5 um apart, which leaves 1.5 um between pads, and VDD and VSS bumps of one row land on straps 3.2 um apart, where their pads overlap (for example VSS at x = 71.12 um and VDD at x = 74.32 um in the row at y = 8.75 um).

Static drop
~~~~~~~~~~~

The specification limits static drop to 3% per rail for both levels together, counted from the bumps, because their drops add.
It is shared as 2.4% for the top, from the bumps to the tile pins and the top's cells, and 0.6% inside the tile.
The analysis uses 12 mW for each fakeram7_256x256 and 6 mW for each fakeram_256x128, which are estimates, so the top's figures are estimates too.

The top's drop was run on the bump pads with the power of the signed-off top of release 1.0.1 (177.3 mW at TT, the testbench's workload with each tile at the 6.566 mW of its own run), and on the release's bump positions in its sign-off run.

.. table:: Static drop, worst point of each rail

   ==============  =====  ======================  ==================================================================  =======================
   level           share  bump file               worst drop                                                          run
   ==============  =====  ======================  ==================================================================  =======================
   top (estimate)  2.4%   bump pads               0.802% on VDD and 0.755% on VSS, between the two weight buffers     runs/bump_pads_1.rst
   top (estimate)  2.4%   release 1.0.1 bumps     0.746% on VDD and 0.709% on VSS, both at ``u_wbuf_1/u_ram``         runs/signoff_4.rst
   tile            0.6%                           0.466% on VDD and 0.458% on VSS                                     runs/signoff_4.rst
   both, added     3%     bump pads               1.27% on VDD and 1.21% on VSS
   ==============  =====  ======================  ==================================================================  =======================

Over the SRAM row there are 58 VDD and 57 VSS pads, where the release's bumps had 70 of each, so the worst point rises by 0.056% on VDD and moves into the weight-read fence between the two weight buffers (``u_weight_feeder``, x = 243.6 um).
Over the tiles the worst drop falls from 0.713% to 0.506% on VDD, because every M9 strap now has pads of its net there, where the release's bumps reached 14 of the 23 straps of each net (runs/bump_pads_1.rst).
The ECO of release 1.1 changes only the tile's logic, and the top's cells, placement and grid stay as released.
The top's drop on the ECO'd design can differ from these figures only through the tile's own power figure and the activity of the top's cells on the changed h values, and the worst point lies among the weight-read registers, which carry no h.

The two shares take the whole 3%, so the budget leaves the parent nothing.
The engine's figures assume ideal sources at its bump pads.
The chip must therefore hold VDD and VSS at their nominal values at every bump, and any drop between the chip's supply and those positions must be budgeted by the chip.
If the chip feeds the engine's M9 pins through wiring of its own rather than a bump at each position, the drop in that wiring adds to the engine's and is covered by no budget.

Power
-----

Standard-cell power was measured at TT by ``make measure`` (scripts/power_ratio.tcl) on the final netlists and typical parasitics of the signed-off build.
The activity comes from the testbench's runs on the RTL at H = 32, replayed on the gate-level netlists (``make gate-activity``), with 99.2% of the 333,955 net drivers annotated in each case.
Each case is measured over a window of 1,865 ns, about one step, and the tiles' cells are counted in each copy.
The SRAMs are reported apart and rest on the kit's typical-only models, so their figure is an estimate.

.. table:: Power at TT (runs/signoff_4.rst)

   ============  ======================================================  ==============  ==================  =========================  ================
   case          testbench run                                           standard cells  share of full load  the specification's limit  SRAMs (estimate)
   ============  ======================================================  ==============  ==================  =========================  ================
   full load     ``workload``, eight layers, four slots, ten steps       110.4 mW        100%                                           33.6 mW
   partial load  ``partial``, four layers, slots 0 and 1, eight steps    41.4 mW         37.5%               40%                        33.6 mW
   idle          ``idle``, configured, clock running and nothing queued  8.0 mW          7.3%                15%                        33.6 mW
   ============  ======================================================  ==============  ==================  =========================  ================

Both ratios meet the specification's limits.
At full load the standard-cell figure is 66.3 mW internal, 43.5 mW switching and 0.5 mW leakage.
No power was measured at SS or FF.
On the final netlists 97.4% of the engine's 36,605 flip-flops sit behind a clock gate, and SLVT cells are 3.6% of its 332,073 cells (runs/signoff_4.rst).

Scan
----

The engine uses full scan with the kit's SDFH scan flip-flops, swapped in and stitched by the flow.
``scan_en`` is also the test enable of every clock gate, so all gates are open while it is high, and it must be held low in mission mode.

.. list-table:: Scan chains on the final netlists (runs/signoff_4.rst)
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - chains
     - 16, from ``scan_in[c]`` to ``scan_out[c]``
   * - path of chain c
     - a share of the top's flip-flops, then one lockup latch, then chain c mod 2 of tile c/2 (rounded down)
   * - length
     - 2,289 flip-flops on the even chains 0 to 14, 2,288 on the odd chains 1 to 13 and 2,277 on chain 15, with one lockup latch each
   * - top's share
     - 891 flip-flops (chains 0 to 14), 880 (chain 15)
   * - tile chains
     - 1,398 and 1,397 flip-flops
   * - polarity
     - a chain with an odd number of flip-flops inverts the pattern between its ports (the even chains and chain 15)
   * - lockup latches
     - ``scan_lockup_0`` to ``scan_lockup_15``, DLLx1_ASAP7_75t_L, transparent while the clock is low
   * - shift and capture
     - 100 MHz in mode ``shift``, 3 ns port budgets
   * - ports
     - ``scan_en`` on the west edge, ``scan_in`` and ``scan_out`` of chains 2t and 2t+1 on the north edge east of tile t

The flip-flops' only output is inverted and feeds the next flip-flop's SI, which is why the polarity follows the chain length.
A lockup latch sits where each chain enters its tile, because the tile's registers are clocked later than the top's.
The latches hang on the tiles' trunk nets and are clocked 240.1 to 254.1 ps after the pin at SS (runs/signoff_4.rst).

``make scan-shift-engine`` shifted two seeds through all sixteen chains of the final netlists in 4,642 shift cycles and passed, and ``make scan-shift-tile`` passed on both tile chains in 2,860 shift cycles (runs/signoff_4.rst).
The shift simulation checks the chains' order and polarity, not their timing.

``scan_en`` must be driven from a flip-flop on ``clk`` in the chip's test controller, and it may change only in test mode, with ``clk`` at the 10 ns test period in the shift cycles and in the capture cycle that follows them.
It must arrive at the engine's pin no earlier than the rising edge of ``clk`` and no later than 3 ns after it, measured from the mean clock arrival at the registers, which is the shift mode's port budget.
Mode ``shift`` leaves ``scan_en`` free, so sign-off times it at SS and FF from the pin to the SE pin of every scan flip-flop and to the test enable of every clock gate within that cycle.
The engine is not tested with an at-speed capture, and ``scan_en`` is held at 0 in mission mode.
On the tile of release 1.2's clean build the latest of its 2,836 SE pins is 39 buffers behind the pin, with 4,793.1 ps of setup slack at SS and 23.8 ps of hold slack at FF, and the top's placement had +4,191.1 ps of setup slack from ``scan_en`` at SS (runs/signoff_8.rst, runs/scan_enable_1.rst).
Sign-off timed mode ``shift`` with 4,483.7 ps of setup slack at SS and 2.0 ps of hold slack at FF on the same top.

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
A weight source must therefore finish any sequence that it had started, through its ``wgt_tlast``, no later than the cycle after the one that accepts the packet's first beat, as the Interface document, section Reset, gives.

``make reset-x`` held ``rst_n`` low for the minimum 4 cycles in a four-state RTL simulation and sampled the 28 control outputs over 4,803 cycles from the cycle in which the reset takes effect, and none was unknown (runs/signoff_4.rst).

Open items
----------

signoff/pending is empty, so no row below is a check of the sign-off command or of the project's scripts.
The placement and tree stages repeat byte for byte (runs/repeat_1.rst). Every stage output of the top up to its global route came out the same in three runs, and its routed and final databases in two, as did every stage of the tile (runs/signoff_5.rst).

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - item
     - best figure
     - run
   * - incremental ECO route
     - Stopped on DRT-1231 at an untouched scan pin in five runs. After a round that changes cells the flow routes the whole top again from its guides (2,128 s and 0 violations in runs/signoff_2.rst). The round of runs/signoff_3.rst swapped flavours only and routed nothing. The round of release 1.0.1 also swapped flavours only (50 registers and 7 cells to R for hold, one driver to SL for slew and 6 cells to SL for setup) and routed nothing, the same in both of its builds. The cause inside the router is not known.
     - runs/signoff_2.rst, runs/signoff_3.rst, runs/signoff_4.rst, runs/signoff_5.rst
   * - the flow's tile views inside the top
     - Optimistic against flat timing by up to 97.9 ps for setup at the tile inputs and 82.2 ps for hold at the tile outputs at SS, so the top's sign-off reads more slack there than flat timing finds. Flat timing passes every path through a tile pin (smallest slack 4.7 ps for hold at FF). The flow is unchanged.
     - runs/handoff_liberty_1.rst, runs/signoff_4.rst
   * - bump pattern
     - Cannot be drawn as 16 um pads. Over the SRAM row the rows are 17.5 um apart, which leaves 1.5 um between pads against the 3.0 um of the Pad spacing rule, and VDD and VSS feed points lie on straps 3.2 um apart. The chip's bump plan and the engine's bump file must be brought to one pattern that the rules allow, and the static drop analysed again on it.
     - runs/keepout_1.rst

Sign-off's DRC ran on 310 of the die's 1,550 windows with 0 violations, and it did not judge the 164,227 markers in the 18 rules that stock blocks also break (runs/signoff_4.rst).
Its LVS traced the metal and vias to the cells' pins and extracted no device, because the kit has no LVS deck.

Estimates from the SRAM models
------------------------------

The kit's fakeram macros have a typical view only (0.7 V, 25 C) and no layout.
The following figures rest on them or on the macro power estimates and are estimates:

* the SRAMs' power of 33.6 mW in each load case (runs/signoff_4.rst),
* the sign-off command's power figure for the top, 177.3 mW under the workload at TT, of which 159.3 mW is in the macros, each tile counted at the 6.566 mW of its own run (runs/signoff_4.rst),
* the top's static drop, 0.746% on VDD and 0.709% on VSS (runs/signoff_4.rst),
* the timing of every path into or out of an SRAM at SS and FF, which is covered by a 10% derate on the macros in place of a corner model.

The port arcs of the top's Liberty start or end at flip-flops and pass through no SRAM, so the Liberty does not rest on those models.
Because the SRAM cells of the top's GDS are empty, DRC sees nothing inside the macros, and LVS takes them as their LEF pins.

