Top placed on the tile's tree-stage views
=========================================

``make signoff`` ran over its 6 hours by the part times of runs/engine_cts_7.rst, and the top's synthesis, floorplan, grid and placement (about 36 minutes) waited for the routed tile.
From commit 500a6ec the tile writes a second set of views from its tree stage (``make tile-views-cts``, build/lstm_tile/views_cts), the top's stages up to placement read those, and from its tree stage on the top reads the routed tile's views; ``make signoff`` runs the top's placement beside the tile's routing.
This run built that flow in a build folder of its own, from the tile of runs/tile_rebuild_1.rst (its databases held with ``make -o``, since only the views script had changed), at 11 threads for the top, beside the detailed routing of runs/engine_route_4.rst.

The abstract
------------

The top's database keeps the tile's abstract from its floorplan, so the two abstracts must be one file.
``write_abstract_lef -bloat_occupied_layers`` ended the tile's obstructions where its shapes end, at x = 1.08 um on the tree-stage tile and 0.895 um on the routed one; flow/scripts/tile_views.tcl now widens every obstruction to the outline (0 0 49.032 142.56), and the routed tile's abstract then equals the tree-stage one byte for byte.
The Liberty of the routed tile did not change.
The tree stage of the top compares the two abstracts and stops when they differ; it was seen to stop on the abstracts written before the change:

::

   build/lstm_tile/views_cts/lstm_tile.lef build/lstm_tile/views/lstm_tile.lef differ: byte 39859, line 2088
   lstm_engine: the top was placed on another abstract of the tile than the routed tile's

The tree-stage views time the tile with its tree propagated and clock wires estimated on M6, as the tile's tree stage does.
Their clock-to-output is 33 to 96 ps later at SS than the routed tile's (15 to 43 ps at FF), so the top's placement sees the tile's outputs a little late; the top's tree and every later stage use the routed tile's views.
The top's synthesis gave the same netlist from either set of views (equal apart from the source paths in its attributes).

Stage times
-----------

::

   1_synth 97 s   2_floorplan 13 s   3_pdn 245 s   3_scan 14 s   4_global 831 s   4_place 374 s
   5_1_cts 499 to 548 s   5_2_grt 1522 s

The tree stage: SRAM clocks (commits 500a6ec to b621633)
--------------------------------------------------------

Each SRAM is clocked from a copy of an ungated register leaf (flow/scripts/engine_clock_tree.tcl).
On this placement the copy, placed at the SRAM's pin and fed from the leaf of the registers that drive the SRAM's inputs, clocked two state banks late, and hold repair stopped short:

.. list-table::
   :header-rows: 1

   * - attempt
     - SRAM clock
     - SRAM clock pins at SS (ps)
     - hold at FF after the tree
   * - 1 (commit 500a6ec)
     - copy of the feeders' leaf, at the SRAM's pin
     - 526.5 to 556.8; u_bank_5 646.4, u_bank_7 686.7
     - -46.1 ps, repair stopped (RSZ-0064) at -51 ps on u_bank_7's write data
   * - 2 (3e90f3d)
     - the same copy beside the leaf buffer
     - u_bank_5 614.0, u_bank_7 685.7
     - -67.1 ps
   * - 3 (aa4df14)
     - and a second buffer at the pin when it is over 20 um away
     - u_bank_5 614.0, u_bank_7 651.8
     - -1.9 ps (not taken further)
   * - 4 (b621633)
     - copy of the ungated leaf nearest the SRAM's pin, beside that leaf, with the second buffer
     - 529.8 to 575.6; u_bank_5 610.9
     - +0.3 ps

The feeders of u_bank_7 lay 100 to 150 um from its clock pin, and the clock wire to the pin (205 ps of slew and 90 ps of wire delay at SS, read from the path report of attempt 2) made the bank late whichever end of it the copy stood at.
The registers' mean arrival is 523.6 ps at SS and the leaves are balanced, so the nearest leaf gives the SRAM the registers' own clock.

Global route (attempt 4)
------------------------

::

   before repair     setup -31.1 ps (TNS -666.1), hold -19.2 ps at FF (TNS -1026.6)
   after repair      setup 0.0 ps, hold +1.8 ps at FF, +8.6 ps at SS; 1,097 hold buffers; no overflow
                     no pin over the slew, capacitance or fanout limits; 63,077 cells, 9,179.3 um2
   register latency  mean 544.5, max 588.1 ps at SS on routed estimates

Against the top of runs/engine_route_4.rst at the same stage (the routed tile's views throughout, the SRAM copies of attempt 1): 400 fewer hold buffers at global route, 370 fewer after the tree (11,420 against 11,790), 823 fewer cells, and a register latency 15.5 ps lower at its maximum.
This flow is the one that ``make signoff`` now runs. It has not been routed.
