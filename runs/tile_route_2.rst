Routed tile with buffered inputs: sign-off passes
=================================================

The tile was built again from its floorplan with the scripts of commit 090bd7f, which buffer every input at its pin before placement (149 BUFx2 cells).
The electrical check of tile_route_1 had failed on ``feed_bias`` and ``feed_valid``, which met logic directly, and the worst hold path at FF started at ``feed_bias``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
     - clock arrival at SS, min / mean / max (ps)
     - overflow
     - DRC markers
     - runtime (s)
   * - 4_place
     - +10.0 (repair)
     - 
     - ideal
     -
     -
     - 104
   * - 5_1_cts
     - +9.0
     - +8.1
     - 337.3 / 354.9 / 374.0
     -
     -
     - 
   * - 5_2_grt
     - +9.3
     - +10.0
     - 349.0 / 366.8 / 397.5
     - 0
     -
     - 318
   * - 5_3_route
     -
     -
     -
     -
     - 0, 0 unrouted
     - 2,502
   * - 6_final, extracted
     - +21.4
     - +8.1
     - 309.7 / 328.2 / 354.0
     -
     -
     - 137

The whole sign-off run (build/signoff/lstm_tile, with ``--record``) passed every check on the RTL of commit f57439f, and again, with the same figures, on that of commit f0b4305, whose tile assertions wait for a reset.

::

   SIGNOFF PASS lstm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   setup_slack_ns 0.02141   hold_slack_ns 0.008084   clock_latency_ns 0.328   clock_skew_ns 0.0443
   port_skew_ns 0.0189   ir_drop_pct 0.47   power_mw 6.63   drc_violations 0   router_violations 0
   placed_cells 33832   cell_area_um2 4344.6   utilisation_pct 66.6

The project's own scripts on this database (tile alone, ``MEASURE_TOP=lstm_tile``):

::

   PASS flat_timing: flat setup at SS, WNS 21.4 ps; flat hold at FF, WNS 8.1 ps
   PASS clock_tree: insertion 381.9 ps, skew 48.1 ps at SS
   PASS gating_lstm_tile: 99.9% of 2795 flip-flops behind 41 clock gates, at least 90.0%
   PASS slvt_lstm_tile: 3.6% of 33832 cells, at most 35.0%

The clock-tree script reports the late arrival with the 5% derate (381.9 ps), and sign-off the mean (328 ps).
The gating and SLVT targets still fail as targets, because they are judged over the whole engine and the top has no final database.
The drc check counts 11,569 markers in rules that a stock block also breaks, which it does not judge.
This tile is what the top is built against: its views (LEF and Liberty at SS, TT and FF) come from this database.
