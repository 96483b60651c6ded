First routed tile and its sign-off run
======================================

The placed tile of tile_place_2 was taken through the new stages: clock tree with setup and hold repair at SS and FF, global route, detailed route, final extraction and GDS.
The flow's own figures follow, with estimated parasitics up to global route and OpenRCX extraction at the final stage.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, SS (ps)
     - hold WNS, FF (ps)
     - clock arrival at SS, min / mean / max (ps)
     - overflow
     - DRC markers
     - cell area (um2)
     - runtime (s)
   * - clock tree, before repair
     - -26.0 / -379.7
     - -65.8
     - 337.9 / 357.3 / 395.2
     -
     -
     - 4,199
     -
   * - 5_1_cts
     - +9.0 / 0
     - +8.1
     - 337.3 / 354.9 / 374.0
     -
     -
     - 4,324
     - 376
   * - 5_2_grt
     - +7.9 / 0
     - +10.0
     - 349.0 / 366.8 / 398.5
     - 0
     -
     - 4,344
     - 325
   * - 5_3_route
     -
     -
     -
     -
     - 0
     -
     - 3,426
   * - 6_final, extracted
     - +16.8 / 0
     - +4.0
     - 305.6 / 324.1 / 351.2
     -
     -
     - 4,344
     - 111

A whole sign-off run on this database (build/signoff/lstm_tile_1, then again on the top's present RTL as lstm_tile_2) passed 25 checks, slack, clocks, routing, drc, lvs, power and ir among them, and failed two.

::

   lstm_tile_2   SIGNOFF FAIL   25 passed; failed: electrical, record
   electrical    port_buffers: 2 ports meet logic with no buffer or pad between: feed_bias, feed_valid
   record        runs/signoff.csv has no row for lstm_tile
   setup_slack_ns 0.01681   hold_slack_ns 0.000074   clock_latency_ns 0.324   clock_skew_ns 0.0457
   port_skew_ns 0.0206   ir_drop_pct 0.47   drc_violations 0   router_violations 0   power_mw 6.63

In the first run (lstm_tile_1) gatesim failed too, at time zero in every run from random and all-ones starts, on an assertion in the top's bank feeder that was judged before any reset had acted.
The assertions now wait for a reset (commit b84b228), and gatesim passed 24 of 24 in lstm_tile_2.
The worst hold slack, 0.07 ps at FF, is on the port path from ``feed_bias`` to ``u_control/input_bias_q``, the same port that has no buffer.
The flow now buffers every input at its pin before placement, and the tile is being built again with that change (tile_route_2).
The drc check counts 11,528 markers in 15 rules that a stock block also breaks, which it does not judge.
