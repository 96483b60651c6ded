Top clock tree with a legal trunk, assertion guard, tile scan_in in equivalence
================================================================================

Flow scripts of commit 070287d, on the placement of run engine_place_5 (flow scripts of commit f667e6c, RTL of commit e5752bf), run at 10 threads from ``make -o build/lstm_engine/4_place.odb`` so that placement was not repeated.
The changes against engine_cts_4 (runs/engine_place_5.rst):

- the trunk's rule has double spacing at the default width, since the double width is no legal width (runs/engine_trunk_1.rst);
- clock-gate clones that the tree builder makes are renamed without '/', whose names the final stage's SPEF read did not find in runs/engine_route_1.rst (28 instances and nets here), and every later repair runs with ``-skip_gate_cloning``;
- the router's iteration limit is 20 (it was 64; the last 56 iterations of runs/engine_route_1.rst only repeated three markers).

Clock tree
----------

::

   trunk round 4: tile pins min 275.2 mean 275.6 max 275.9, registers min 562.6 mean 583.5 max 685.3, short -3.0 ps
   cloned clock gates and nets renamed: 28
   [INFO RSZ-0032] Inserted 9058 hold buffers.
   setup_wns_ps -6.2   setup_tns_ps -18.5   hold_wns_fast_ps -1.3   hold_tns_fast_ps -1.7      (reports/5_1_cts.txt)
   latency clk slow registers 14261 min_ps 552.7 mean_ps 584.5 max_ps 655.6 spread_ps 103.0
   cells 58245   cell_area_um2 8836.4   utilization_pct 55.90

.. list-table::
   :header-rows: 1

   * - figure after the clock tree (SS unless noted)
     - engine_cts_4 (double-width trunk)
     - this run
   * - tile pins, no derate (ps)
     - 227.0
     - 275.6
   * - setup WNS / TNS (ps)
     - +11.7 / 0
     - -6.2 / -18.5
   * - worst setup path
     - ``scan_lockup_3`` to ``u_tile_1``
     - ``scan_lockup_3`` to ``u_tile_1``
   * - hold WNS / TNS at FF (ps)
     - -1.3 / -1.7
     - -1.3 / -1.7
   * - hold buffers
     - 8,963
     - 9,058
   * - register arrival, min / mean / max (ps)
     - 497.4 / 529.3 / 594.4
     - 552.7 / 584.5 / 655.6

The legal trunk is about 48 ps slower, and the top's registers follow it, since they are delayed to the tile registers' arrival.
Through the hierarchy the tile registers will then come at about 276 ps plus up to 382 ps inside the tile, so the insertion target stays missed (signoff/pending, clock_tree).
The worst setup path is the shift path from a lockup latch into a tile's scan_in, which opens half a cycle after the top's registers.
Global routing
--------------

Global routing with repair followed at 10 threads (flow scripts of commit 070287d; the global-route script's repairs skip gate cloning):

::

   Total  12310086  1177572  9.57%   0 / 0 / 0                       (overflow: none)
   [INFO RSZ-0032] Inserted 944 hold buffers.
   setup_wns_ps -60.4   setup_tns_ps -216.0   hold_wns_fast_ps 0.6   hold_tns_fast_ps 0.0   (reports/5_2_grt.txt)
   latency clk slow registers 14261 min_ps 570.5 mean_ps 612.4 max_ps 683.0 spread_ps 112.5
   cells 60013   cell_area_um2 8969.0   utilization_pct 55.99

The worst setup paths run from the ``scan_in`` ports on the north edge to the first SI of their chains in the feeder strip, below the tile row: three BUFx12f that repair put on the wire take 92 to 150 ps each, and the SI pin sees a 169 ps slew (``scan_in[10]`` to ``g_column[2].u_operand_feeder/feed_valid``, -60.4 ps; ``scan_in[12]``, -58.6 ps).
The chain's first flip-flop sits about 150 um from its port, across the tile row's channel; the port's 415 ps input delay leaves too little for that wire.
Detailed routing started at 14:51 with an iteration limit of 20; it had not finished when this record was written.

Scan shift
----------

``make scan-shift-engine GATE_ENGINE_STAGE=5_1_cts GATE_TILE_STAGE=6_final GATE_JOBS=3`` on this database's netlist and the routed tile's (runs/tile_route_2.rst):

::

   chain expected  traced inverted lockups
       0     2289    2289      yes       1
       1     2288    2288       no       1
     ...
      14     2289    2289      yes       1
      15     2277    2277      yes       1
   16 chains, 4642 shift cycles, seeds 1 2
   SCAN_SHIFT PASS lstm_engine in 1639 s

Every top chain, through its tile chain and one lockup latch, shifts on this netlist; the chains are 2277 to 2289 flip-flops long (2262 to 2271 on the old RTL).

Gate simulation: the assertion guard
------------------------------------

The signoff gatesim runs on the top's synthesized netlist (``build/lstm_engine/1_synth.v`` of commit f667e6c; ``signoff run signoff/lstm_engine.toml --only gatesim`` in a worktree with that build) were run twice, with and without the change of commit e973d7b (the assertions wait for four cycles of reset in a row).

::

   without e973d7b:  OPEN gatesim  0 of 13 items passed
                     fail synth/test=workload: fails from seed3, ones: %Error: lstm_tile_control.sv:200: Assertion failed in
                     lstm_engine_tb.dut.u_u_tile_4.u_control.previous_window   (and the same for the other 11 tests)
   with e973d7b:     OPEN gatesim  12 of 13 items passed
                     error final/build: files.odb: there is no file build/lstm_engine/6_final.odb

The failing runs start at 2000 ps, the third clock edge: at power-up the reset pipeline's registers hold random values, a single random cycle of reset at a tile's ``reset_q`` turned the checks on, and the real reset arrived after them.
The items on the final netlist could not run, since there is no routed top of this RTL yet.
The bench on RTL passed 15 of 15 items with the change (bench_step_cycles 2240).

Equivalence: the tiles' scan_in
-------------------------------

On the routed top of runs/engine_route_1.rst (flow scripts of commit cc270b5, RTL of commit f0b4305), ``signoff run --only equiv`` with the configuration of this commit:

::

   FAIL  equiv        6 of 7 items passed, 110 s
           fail pending/*: nothing fails under the pending row lstm_engine:equiv: remove the row
           note: compared only with scan_en = 0, lstm_tile/scan_in = 0

The stitch feeds each tile's scan_in from a lockup latch in place of the scan_in port; with scan_en at 0 the tile's scan flip-flops read no scan_in, so ``[[inserted]]`` holds ``lstm_tile/scan_in`` at 0 in both netlists, and the pending row was removed.
Listing the pins under ``ports`` fails the configuration (``u_tile_*/scan_in* matches no port of the final netlist``).

The tile with this RTL
----------------------

A whole signoff run of ``lstm_tile`` with ``--record`` on its routed database of runs/tile_route_2.rst and the RTL of commit e973d7b:

::

   SIGNOFF PASS lstm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures in runs/signoff.csv moved only in the bench's step times (1 ns) and power (6.62557 against 6.62571 mW).

Outlines at RTL freeze
----------------------

From the floorplan reports (``reports/2_floorplan.txt``) of the tile of runs/tile_route_2.rst and of the top of run engine_place_5:

::

   lstm_tile    cell_area_um2 3934.7   core_um 46.872 140.400    die_um 49.032 142.560   utilization_pct 59.79
   lstm_engine  cell_area_um2 6535.2   macro_area_um2 72741.9   core_um 487.296 301.320   die_um 495.936 309.960   utilization_pct 53.99
                u_tile_0 R0 16.848 163.080 ... u_tile_7 R0 430.056 163.080
