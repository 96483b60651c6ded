Top placement with the weight read fence and setup repair
=========================================================

engine_place_2 left the weight buffers' read paths 394 ps short.
The layout showed why: the floorplan cut the rows out of the whole 30 um channel between the two buffers, so the read multiplexers and field registers had to sit above the buffers, 50 to 90 um from the read-data pins in the lower 37 um of the buffers' pin edges.

Three changes went into this run together.

* The channel keeps its rows, except for a 4 um pin channel beside each buffer.
* An exclusive region of 18 x 38 um at the foot of the channel holds the 272 read registers (``field_q``, ``select_q`` and the new ``blank_q`` of each field) and the three gate levels in front of their D pins, so that only the registered fields travel north to the tiles. The scan swap keeps each flip-flop in its region, and cells that repair inserts inside the region join it before legalization.
* Placement ends with setup repair with a 10 ps margin, as in tile_place_2. The legalizer may move a cell up to 1000 sites and 500 rows at the top, because the global placer does not see the rows cut from the SRAM pin channels and left two cells there.

The RTL is that of commit 2b8dce6 (``wgt_tlast`` framing), and the tile abstract is the placed tile of tile_place_2.

::

   weight_read_fence_cells 1138 registers 272          (reports/2_floorplan.txt)
   repair_timing   iter 0   WNS -164.565   viol 91   u_weight_feeder/beat_q[9]/D
   repair_timing   final    WNS  -13.700   viol 8    g_column[6].u_bank_feeder/hidden[28]/SI
   engine_place_3   mode func corner SS   wns_ps -13.7   tns_ps -25.7   hold_wns_ps -5.0
   path 1  from scan_in[15]  to g_column[6].u_bank_feeder/hidden[28]   (scan input to SI)
   path 2  from wgt_tvalid   to u_weight_feeder/beat_q[9]               -5.6 ps
   mode shift   wns_ps 4880.1

.. list-table::
   :header-rows: 1

   * - figure
     - engine_place_2
     - engine_place_3
   * - WNS, SS, func (ps)
     - -394.0
     - -13.7
   * - TNS (ps)
     - -22,184
     - -25.7
   * - hold WNS (ps), ideal clock
     - 0.0
     - -5.0
   * - placed own cells (without tap cells)
     - not counted
     - 46,059
   * - placed own cell area (um2)
     - 6,325 (synthesized)
     - 7,518
   * - SLVT cells
     - 0
     - 144

The weight read paths no longer appear among the worst paths.
What remains is within the 42 ps that the trial netlist allows: the stream input ``wgt_tvalid`` into the weight feeder's beat and unit counters, and the path from a scan input port to the first flip-flop of its chain, whose budget in mode func is the functional one.
Both are left for repair after the clock tree.
The clock tree, routing and hold repair were not run in this record.
