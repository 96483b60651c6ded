Top placement, first trial netlist
==================================

The first placement of ``lstm_engine`` used the tile's abstract from tile_place_1 and the floorplan of the specification.
The die is 495.5 x 309.4 um (1.60:1) at 54.0% starting utilization, with the eight tiles in a row along the north edge and the SRAM row along the south edge.
The top synthesizes to 44,253 cells of its own (6,327 um2), against about 17,000 planned, mostly the embedding ring's 8,224 flip-flops and the eight bank feeders.
The floorplan-stage static drop estimate with the macro powers gave 1.54% on VDD and 1.47% on VSS, against the top's 2% share.

The run missed the period by 687 ps.

::

   engine_place_1   mode func corner SS   wns_ps -687.5   tns_ps -35379.5   hold_wns_ps -3.5
   path 1  from u_weight_feeder/read_select_s2  to u_weight_feeder/g_read_field[0].field_q[2]

Of the 221 endpoints below -30 ps, 140 are the weight read registers, all from one buffer-select register that drives 256 multiplexers spread along the channel between the two weight buffers.
Synthesis merges copies of such a register, so each field now loads its own copy with the field's enable (commit c3a15e0).
80 more start at ``wgt_tvalid``, whose 415 ps budget leaves about 390 ps for the accept logic into the framing counters (worst -78 ps before timing repair).
One path runs from ``scan_in[15]`` to a bank feeder's scan input across the die, which stitching by location will remove.

The top has not been placed again since the fix, so the figure above still stands as the open result.
Timing repair, the clock tree and routing were not run.
