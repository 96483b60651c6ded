Top placement and clock tree with registered stream ports
=========================================================

The top was synthesized and placed again at commit f667e6c, with the RTL of commit e5752bf (the weight stream through a two-entry input buffer, two output registers taking turns at ``out_``), the scan inputs and outputs on the north edge beside their tiles, and each top chain starting at the north end of its band.
Placement ran at 6 threads.

::

   synthesized cells 45,839 (with the 18 macros), area 57,800 um2
   die_um 495.936 309.960   utilization_pct 53.99               (reports/2_floorplan.txt)
   repair_timing   final   WNS 16.144   viol 0   u_weight_feeder/length_q[12]/D
   mode func   corner SS   wns_ps 16.4   tns_ps 0.0   hold_wns_ps 19.7
   path 1 from u_embed_input/step_count[2] to u_weight_feeder/length_q[12]
   mode shift  wns_ps 4743.8

.. list-table::
   :header-rows: 1

   * - figure (SS, func, ideal clock)
     - engine_place_4
     - engine_place_5
   * - WNS / TNS (ps)
     - -18.5 / -18.5
     - +16.4 / 0
   * - worst path
     - ``scan_in[15]`` to the first SI of its chain
     - ``step_count[2]`` to ``length_q[12]``, register to register

No port path is among the worst any more.

The clock-tree stage then ran on this placement at 6 threads, with the top's clock nets on M5 and above.

::

   trunk round 2: tile pins min 226.8 mean 227.0 max 227.2, registers min 508.1 mean 529.0 max 624.6
   [INFO RSZ-0032] Inserted 8963 hold buffers.
   setup_wns_ps 11.7   setup_tns_ps 0.0   hold_wns_fast_ps -1.3   hold_tns_fast_ps -1.7
   latency clk slow registers 14261 min_ps 497.4 mean_ps 529.3 max_ps 594.4 spread_ps 97.0

.. list-table::
   :header-rows: 1

   * - figure after the clock tree (SS unless noted)
     - engine_cts_3 (second run)
     - this run
   * - setup WNS / TNS (ps)
     - -119.4 / -10,597
     - +11.7 / 0
   * - worst setup path
     - ``scan_in[15]`` to the first SI of its chain
     - ``scan_lockup_3`` to ``u_tile_1``
   * - hold WNS / TNS at FF (ps)
     - +0.3 / 0
     - -1.3 / -1.7
   * - hold buffers
     - 10,181
     - 8,963
   * - register arrival, min / mean / max (ps)
     - 489.8 / 545.3 / 595.0
     - 497.4 / 529.3 / 594.4

The port paths that engine_cts_3 found are gone, and setup is met after the tree.
Hold at FF misses by 1.3 ps at placement-estimated parasitics.
Global and detailed routing of this database were not run in this record.
