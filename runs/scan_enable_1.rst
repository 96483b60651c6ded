scan_en timed in mode shift, and its buffer tree at the top
==========================================================

Both levels' SDC files held ``scan_en`` constant in both sign-off modes (0 in ``func``, 1 in ``shift``), so no path from the ``scan_en`` pin to an SE pin or a clock gate's test enable was timed at any corner.
Mode ``shift`` now leaves ``scan_en`` free at both levels (commit 8ab22bf), and the flow's own mode keeps only the setup waiver on it, so that the top's flow repairs its hold as the tile's already did.
The placement timing report fails on unconstrained points in mode ``shift`` too, since the clock now passes every clock gate there.

First placement with the mode
-----------------------------

A clean ``make signoff`` of commit 086c766 was started at 15:06 UTC, and its top's placement timing report in mode ``shift`` read (build/lstm_engine/reports/4_place_timing_shift.rpt):

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_tile_5 (rising edge-triggered flip-flop clocked by clk)
                        3000.0 3000.0 ^ input external delay
        24   29.3  182.4  106.2 3269.2 ^ fanout10045/Y (BUFx2_ASAP7_75t_L)
        ...
        24   31.0  192.7  106.0 8900.7 ^ fanout8595/Y (BUFx2_ASAP7_75t_L)

   wns_ps -892.5
   tns_ps -156792.2

The top's flow mode limits fanout to 24, and electrical repair met that limit on ``scan_en``'s 14,381 loads by hanging each ``fanout`` buffer's 23 loads and the next ``fanout`` buffer on one net, a chain of 66 buffers and about 5.9 ns behind the 3 ns input budget.
This is the chain that the floorplan check of runs/signoff_7.rst found on 48 flip-flops.
The tile has no fanout limit in its flow, and its worst shift path from ``scan_en`` at placement had +5,054.9 ps.

Fix
---

The top's placement stage takes out the buffers that global placement put on the net below the port buffer (319) and feeds the loads from the port buffer through a tree of BUFx4f_ASAP7_75t_R, at most 20 loads a buffer, grouped by recursive bisection of their locations (flow/scripts/scan_enable_tree.tcl, commit 54262eb).
The floorplan check now follows SE and SI pins through up to 1,000 buffers, since its bound of 64 only guarded against loops.

.. list-table:: The top's placement in mode shift at SS
   :header-rows: 1

   * - figure
     - fanout repair (086c766)
     - buffer tree (54262eb)
   * - buffers on ``scan_en``
     - 319 from placement, then the repair's chain
     - 758 in 3 levels
   * - worst setup from ``scan_en``
     - -892.5 ps at ``u_tile_5``
     - +4,191.1 ps at ``u_tile_7``
   * - shift TNS
     - -156,792.2 ps
     - 0.0 ps

The build of 086c766 was stopped once its top's global route had run, because its placement had the chain.
Its tile passed through routing and its final timing, and the scan_en probe (flow/probes/scan_enable_timing.tcl) read on that routed tile, at SS and FF in mode ``shift``:

::

   scan_en loads: 2836 SE pins
   latest path: ..., slack 4793.1 ps, 39 buffers
   hold slack at FF: 23.8 ps

The routed figures of both levels from the release build are in runs/signoff_8.rst.
