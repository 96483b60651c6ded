Tile placement, first trial netlist
===================================

The first placement of ``lstm_tile`` (tile_place_0) missed the 833 ps period by 801 ps.
Two causes stood out in the worst paths.
In the flow's own mode, which leaves ``scan_en`` free so that shift paths get hold repair, ``scan_en`` was timed as a functional input into every scan multiplexer.
In mode func the worst paths ran from the pipeline's phase register through the single-stage multiplies of the activation and cell pipeline.

::

   tile_place_0   wns_ps -801.4   from scan_en  to g_gate[3].g_slot[2].u_lane/prod[13]
   tile_place_0   mode func corner SS   wns_ps -204.8  from u_control/phase_q[10]  to u_cells/g_slot[1].u_pipe/product_q[29]

The fixes were put in together.
The flow's own mode no longer times the setup of ``scan_en`` (sign-off holds it by case analysis in both modes).
The RTL splits the PWL multiply into two partial products on the slope stage and the cell multiplies into two 6-bit partial products with a carry-save sum, and keeps one element register per slot beside the lanes.
The result latency stayed at 22 cycles, and all bench runs still pass.

::

   tile_place_1   mode func corner SS   wns_ps -29.0   tns_ps -186.5   hold_wns_ps -10.8
   path 1  from u_lanes/g_slot[2].element_q[5]  to u_lanes/g_slot[2].g_gate[0].u_lane/product_q[15]
   cell_area_um2 3934.7   core_um 46.872 140.400   utilization_pct 59.79   pins 251
   scan_flops 2795   other_flops 0
   mode shift   wns_ps 6904.2

.. list-table::
   :header-rows: 1

   * - figure
     - tile_place_0
     - tile_place_1
   * - WNS, SS, func (ps)
     - -801.4
     - -29.0
   * - TNS (ps)
     - -489,047
     - -186.5
   * - synthesized cells
     - 35,618
     - 31,768
   * - cell area (um2)
     - 4,354
     - 3,935
   * - core (um)
     - 64.2 x 113.4
     - 46.9 x 140.4

The remaining worst path is the one the plan fixes at one cycle, the 8 x 8 product from the element register beside the lanes.
It is within the 42 ps (5%) the trial netlist allows, and it will be repaired with timing repair after the clock tree.
The slot count stays at 4.
At 31,768 cells the tile is 32% above the 24,000 planned, and three slots would come nearer, but a value below 4 needs a power estimate that keeps partial load within 40% (review R9), and none has been made.
The clock tree, routing and hold repair were not run.
