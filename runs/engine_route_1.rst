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
