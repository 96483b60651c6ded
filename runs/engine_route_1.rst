First routed top
================

The second clock tree of engine_cts_3 was routed, finished and streamed with the flow scripts of commit a770057 and the RTL of commit f0b4305.
Global and detailed routing ran at 8 and 10 threads, and final and the GDS merge at 8.

Global route
------------

::

   Total         12278634       1150172            9.37%             0 /  0 /  0
   5_2_grt   setup_wns_ps -86.6   setup_tns_ps -9242.5   hold_wns_fast_ps 4.6
   latency clk slow registers 13976 min_ps 518.4 mean_ps 587.3 max_ps 651.7

There was no overflow, and M6 and M7 carried 4.5% and 1.0% of their capacity.
On routed parasitics the top's registers came about 40 ps later than on the estimate that the tree was sized for (mean 587 against 545 ps), with the clock nets free to use M4.
The top's clock nets start at M5 from commit f667e6c.

Detailed route
--------------

::

   [INFO DRT-0199]   Number of violations = 14998.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 1630.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 3.         (iterations 8 to 64)
   [INFO DRT-0267] cpu time = 17:12:13, elapsed time = 02:48:19, peak = 22408.66 (MB)
   drc_markers 3
   unrouted_nets 0

The three markers left are ``Rect Only`` on M5 at one via of ``clock_trunk_3_clk``, a trunk net on the double-width rule, at (70.70, 151.70).
The router spent the last 56 iterations, about 50 minutes, on them.
The trunk's rule and the top's iteration limit are open for the next run.

Final
-----

The final stage wrote the database, DEF, netlist and parasitics, and then stopped on its own check for unannotated nets.
Timing repair had cloned a clock gate, ``clone_1_u_output_reader/u_pick_gate/u_icg``, whose name holds the hierarchy separator, and OpenSTA did not find it or its nets when it read the SPEF back (STA-1648, STA-1650, 25 lines at each corner).
The figures below therefore leave those few nets without parasitics.
Sign-off extracts its own parasitics and is not affected, but the flow should not clone clock gates.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - final (extracted)
   * - setup WNS / TNS at SS, func (ps)
     - -86.6 / -9,242.5
     - -53.8 / -5,001.3
   * - worst setup path
     - ``wgt_tvalid`` to the weight feeder
     - ``out_tready`` to ``out_tdata[15]``
   * - hold WNS / TNS at FF (ps)
     - +4.6 / 0
     - -32.7 / -1,618.4
   * - register arrival at SS, min / mean / max (ps)
     - 518.4 / 587.3 / 651.7
     - 456.7 / 516.9 / 595.8
   * - own cells, area, utilization
     - 59,386, 8,792 um2, 56.0%
     - 59,386, 8,792 um2, 56%

The setup misses are the port paths of engine_cts_3, which the RTL of commit e5752bf removes.
The hold misses end at the registers of the output reader and at the lockup latches of chains 14 and 15 (``u_output_reader/odd_s4`` -32.7 ps, ``scan_lockup_15`` -25.7 ps), which hang on the latest branch of the tree.
No ECO was run on this database.

GDS
---

The merged GDS (252 MB) has the eight routed tiles and empty cells for the ten fakeram SRAMs, which have no layout.
The stream's own check had failed on KLayout's warning for each cell that is allowed to stay empty, which it now allows.

Sign-off and measurements
-------------------------

A whole ``signoff run --record`` of the top started on this database at 08:58 from commit cc270b5 (the same RTL, flow scripts and constraints, with the bump positions as power sources).
These checks had reported when this record was written:

::

   PASS  size         2 of 2 items passed, 93 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  bench        15 of 15 items passed, 126 s
   FAIL  structure    7 of 8 items passed, 139 s      (only its pending row, which is removed)
   FAIL  antenna      0 of 1 items passed, 241 s      (only its pending row; the kit has no antenna rules)
   OPEN  equiv        5 of 6 items passed, 726 s
         fail macros: 16 of 2878 macro inputs differ from the synthesised netlist: u_tile_7/scan_in[0], ...
   FAIL  crossings    2 of 3 items passed, 810 s      (only its pending row, which is removed)
   OPEN  gatesim      0 of 24 items passed, 1016 s
         fail synth/test=workload: fails from seed3, ones: %Error: lstm_tile_control.sv:200: Assertion failed
         in lstm_engine_tb.dut.u_u_tile_4.u_control.previous_window
   PASS  mutants      2 of 2 items passed, 1044 s
   FAIL  lvs          7 of 8 items passed, 2129 s      (only its pending row, which is removed)
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

The equivalence miss is the scan stitch: the tiles' ``scan_in`` pins are fed from the lockup latches, where the synthesized netlist has the ``scan_in`` ports, and the check compares macro inputs with ``scan_en`` at 0 only.
The gate simulation fails on the synthesized top at a tile assertion that the tile's own gate simulation passes, and it was not diagnosed here.
LVS passed on the merged GDS. The other layout, timing and deck checks had not reported after 37 minutes, so the run's verdict is not recorded, and runs/signoff.csv keeps the tile's row only.

The project's flat measurements on this database (make measure, from the flow's SPEF):

::

   FAIL flat_timing: flat setup at SS, WNS -39.6 ps; flat hold at FF, WNS -32.7 ps
   FAIL parasitics: 8 drivers without parasitics
   PASS clock_sinks: 36346 sinks reached from clk, 0 without a clock arrival
   FAIL insertion_delay: 607.5 ps at u_tile_2/u_cells/g_slot[0].u_pipe/forget_q[21]$_SDFF_PN0_/CLK, limit 595.0
   FAIL clock_skew: 120.3 ps from 487.3 at u_sequencer/element_zero_s4[5]$_DFF_P_/CLK to 607.5 at
        u_tile_2/u_cells/g_slot[0].u_pipe/forget_q[21]$_SDFF_PN0_/CLK, limit 100.0

The 8 drivers without parasitics are the nets of the cloned clock gate above.
Through the hierarchy the latest registers are the tiles' (about 227 ps of trunk and up to 381 ps inside the tile with the late derate), so the top's share of the 595 ps is too large by some 13 ps, and its earliest registers are 120 ps ahead of them.
The scan shift passed through all sixteen top chains on the netlist of this database at global route (5_2_grt), which detailed routing does not change:

::

   chain expected  traced inverted lockups      (0 to 15: 2262 to 2271 flip-flops, one lockup each)
   16 chains, 4606 shift cycles, seeds 1 2
   SCAN_SHIFT PASS lstm_engine in 1307 s

The gate-level activity for the power ratios was recorded from the same netlists (``ACTIVITY PASS``, windows of 1,865 ns in the workload, partial and idle runs).
