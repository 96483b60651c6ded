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
This flow is the one that ``make signoff`` now runs.

Attempt 5: clock slew repair that splits leaves (commit da8faec)
----------------------------------------------------------------

The top of runs/engine_route_4.rst left 10 clock pins over 60 ps at TT, at leaves already at their largest size.
The tree and global-route stages' slew repair now splits the sinks of such a leaf between it and a copy (flow/scripts/lockup_clock.tcl); the tree stage and global route ran again on this placement:

::

   tree stage        clock slew round 0: 30 drivers of pins over 55.0 ps at SS, 28 resized, 2 split
                     clock slew round 1: 14 drivers of pins over 55.0 ps at SS, 7 resized, 7 split
                     clock slew round 2: 3 drivers of pins over 55.0 ps at SS, 3 resized, 0 split
                     setup 0.0 ps, hold -0.9 ps at FF; registers mean 525.2, max 588.0 ps at SS
   global route      clock slew round 0: 10 drivers of pins over 55.0 ps at SS, 8 resized, 2 split
                     before repair: setup -16.4 ps (TNS -188.4), hold -11.5 ps at FF (TNS -609.1)
                     after repair: setup 0.0 ps, hold +2.1 ps at FF, +5.3 ps at SS; 1,070 hold buffers; no overflow; 62,642 cells, 9,149.3 um2
                     registers mean 545.9, max 602.2 ps at SS on routed estimates (588.1 ps in attempt 4)
   stage times       5_1_cts 575 s, 5_2_grt 2,056 s

The repair's last round at the tree stage still found three drivers over the limit (on placement estimates), and it ends after three rounds, so whether the routed top meets the 60 ps limit at TT is not known until it is routed.
The split leaves are 14 ps later at the registers' maximum; the top of runs/engine_route_4.rst read 603.6 ps there at global route and 568.3 ps through the hierarchy once routed, against 595.

The routing of attempt 4 was stopped after 35 minutes to give its memory to the ECO round of runs/engine_route_4.rst (the kernel had killed that round's first routing attempt), and this flow has not been routed.
