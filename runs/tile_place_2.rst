Tile placement with setup repair
================================

The placement stage now ends with setup repair on the legal placement (``repair_timing`` with a 10 ps margin, then legalization again).
The netlist and floorplan are those of tile_place_1.
Before repair the worst path was the 8 x 8 product from the element register beside the lanes, as in tile_place_1.

::

   repair_timing   iter 0   WNS -31.141   viol 44   u_lanes/g_slot[2].g_gate[0].u_lane/product_q[15]/D
   repair_timing   final    WNS  10.018   viol 0    resized 207 (200 by threshold voltage), inserted 6
   tile_place_2    mode func corner SS   wns_ps 11.0   tns_ps 0.0   hold_wns_ps -10.8
   path 1  from u_cells/g_slot[1].u_pipe/multiplicand_q[9]  to u_cells/g_slot[1].u_pipe/partial_low_q[20]
   mode shift   wns_ps 6904.2   hold_wns_ps 22.6

.. list-table::
   :header-rows: 1

   * - figure
     - tile_place_1
     - tile_place_2
   * - WNS, SS, func (ps)
     - -29.0
     - +11.0
   * - TNS (ps)
     - -186.5
     - 0.0
   * - hold WNS, SS, func (ps), ideal clock
     - -10.8
     - -10.8
   * - placed cells (without tap cells)
     - not counted
     - 31,541
   * - placed cell area (um2)
     - not counted
     - 4,113
   * - SLVT cells
     - 0
     - 194

Repair swapped 200 cells to a lower threshold voltage, and 194 of the placed cells are now SLVT (0.6% of the tile).
Hold is repaired after the clock tree, where it is first meaningful, so the placed hold figure is unchanged.

The slot count stays at 4.
The bench's workload, whose step period is the specification's goal, runs four slots, and a tile with three could not run it.
The tile therefore stays above the 24,000 cells of the plan.
