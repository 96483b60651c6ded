Top placement with registered stream ports
==========================================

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
The clock tree of this placement was started but had not ended when this record was written, so setup after the tree, where engine_cts_3 found the port paths, is not yet seen.
