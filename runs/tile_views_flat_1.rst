Tile views from flat timing
===========================

The top's sign-off reads the flow's tile views (``build/lstm_tile/views``), which ``make handoff-tile-compare`` showed optimistic inside the top by up to 97.9 ps, and the hand-off's tile Liberty was still optimistic by up to 88.3 ps at the inputs.
This run read the paths behind the largest rows, wrote tile views without the causes found, and timed the top's sign-off with them.
Every session read the build of runs/signoff_5.rst (commit e2f7741) unchanged: the tile's final netlist and SPEF files for the views, and the top's final database, netlist and SPEF files for the comparisons and the sign-off run.

Causes
------

Paths through the worst pins, under the hand-off's tile Liberty and flat, at SS:

::

   u_tile_7/cfg_h_shift[1], setup      Liberty 296.9 ps    flat 208.6 ps
     slew at the tile pin              483.4 ps (INVx3 in the operand feeder driving 49 fF)
     setup constraint                  -57.5 ps in the Liberty, timed at a BUFx2 slew
     first cell inside the tile        hold5242 (BUFx2_ASAP7_75t_R) 101.6 ps at 484 ps input slew

   u_tile_1/res_c[24], hold at FF      Liberty 55.8 ps (path)    99.5 ps (pin slack)    flat 54.7 ps

* The constraints were scalars timed at the slew of a BUFx2 driving cell, and the top's nets present 17 to 483 ps at the tile inputs at SS and 8 to 395 ps at FF.
  Timed alone at 483 ps, the tile gives a setup constraint of 29.4 ps on ``cfg_h_shift[1]``, against 30.6 ps taken from the flat path and -57.5 ps in the Liberty.
* The clock-to-output arcs held the latest delay only, which a hold check reads as the earliest.
* The output pins carried the capacitance of the tile's own output wire (4.3 fF on ``res_c[48]``), and OpenSTA adds a driver pin's capacitance to the load at which it reads the table, although the tables were timed with the load outside the pin.
* The top's SDC derates the tile's arcs by 5% like any cell, on top of the derates that a flat figure carries.

The comparison's own figures at the tile outputs were wrong as well.
scripts/tile_pin_slacks.tcl read OpenSTA's pin slack, which at an output of a Liberty cell disagrees with the endpoints behind it, with one arc or with two (99.5 against 55.8 ps above).
It now takes the worst path through each tile output under a model.
At the inputs the two agree (the first 40 pins of ``u_tile_1`` at FF to 0.001 ps), and the flat slacks are read at the top's leaf pins as before.

Fix
---

``make -j4 tile-views-flat`` writes ``build/lstm_tile/views_flat``: constraint tables of clk slew (16, 24, 32 ps) by data slew (8 to 512 ps), clock-to-output tables of clk slew by load (0.72 to 92.16 fF) with the earliest delay in timing groups of its own, output pins without capacitance, and clock-to-output values divided by the top's derate.
Each point is a tile session of its own in sta, 138 sessions for the three corners, 18 min 18 s at four sessions of one thread (49 min of CPU).
Note that ``all_inputs -no_clocks`` still returns ``clk`` before the SDC creates the clock, so a session sets the transition of every input first and that of ``clk`` after it. The first trial timed the clock tree at the data slew.

::

   build/lstm_tile/views_flat/lstm_tile_slow.lib: 250 pins, 3000 tables at clk 16.00000/24.00000/32.00000 ps,
     data 8.00000/16.00000/32.00000/64.00000/128.00000/256.00000/512.00000 ps,
     loads 0.72000/1.44000/2.88000/5.76000/11.52000/23.04000/46.08000/92.16000 fF, clock-to-output divided by 1.05 and 0.95

The target uses paths relative to the project root only. One of its sessions (SS, clk 24 ps, data 512 ps) was run again with ``make -C`` in a copy of the project from ``git archive``, and wrote the same figures.

tests/cases/tile_views/parallel_arcs.tcl shows that OpenSTA 3.1.0 keeps the earliest groups and reads them for min paths, and fails when the earliest delays of both edges share one group:

::

   PASS parallel_arcs: the latest arc for max paths and the earliest for min paths
   FAIL parallel_arcs: min rise arrival 95.0 ps, expected 47.5 ps

``make tile-views-flat-fault`` passed: both cases above, the writer's stops on a missing load session and on an inputs session without figures, and the comparison's failure on a row beyond its margin.

Results
-------

``make handoff-tile-compare HANDOFF_TILE_VIEWS=build/lstm_tile/views_flat HANDOFF_TILE_MARGINS=doc/tile_view_margins.txt``, with the flat slacks of the build kept (``-o``, because the flat part of their script is unchanged) and both models timed again:

::

   PASS tile_pin_compare: 2000 pins at SS, 47 optimistic rows, none of views_flat beyond its margins
   PASS tile_pin_compare: 2000 pins at FF, 48 optimistic rows, none of views_flat beyond its margins

.. table:: Largest excess of slack under a tile model over flat slack at any tile pin, ps (output columns without ``scan_out``, which is given apart)

   ==========================  ======  =============  ============  ==============  =============  ==================
   tile model                  corner  inputs, setup  inputs, hold  outputs, setup  outputs, hold  ``scan_out``
   ==========================  ======  =============  ============  ==============  =============  ==================
   flow's views, pin slacks    SS      97.9           21.3          14.9            82.2           18.2 setup
   flow's views, pin slacks    FF      55.0           11.7          17.9            49.3           11.4 hold
   flow's views, paths         SS      97.9           21.3          7.4             13.9           18.2 setup
   flow's views, paths         FF      55.0           11.7          4.5             7.0            11.4 hold
   hand-off's Liberty, paths   SS      88.3           -11.4         -33.0           59.5           33.0 hold
   hand-off's Liberty, paths   FF      46.3           -2.3          -14.0           27.9           26.1 hold
   views from flat timing      SS      3.6            1.2           -1.0            4.9            9.2 setup
   views from flat timing      FF      2.1            0.9           -0.4            2.8            7.4 hold
   ==========================  ======  =============  ============  ==============  =============  ==================

The first two rows are those of runs/signoff_4.rst, read from pin slacks, whose output columns the paths do not bear out.
The flow's views were timed again with path slacks at the outputs (``make -j2 handoff-tile-compare`` with the default folder), and their input columns came out the same.
The largest rows of the new views lie on ``res_c[9]`` of every copy for hold (4.6 to 4.9 ps at SS), and at the hold-critical outputs (flat slack 4.7 to 8 ps) they are 1.0 to 2.2 ps.
Their cause is the split of each net at the tile pin, read on ``u_tile_6/res_c[9]`` at SS:

::

                                       flat      views
   u_tile_6/clk, at the pin            -         214.6 ps
   register clock pin inside           429.1     431.3 ps (the pin plus 216.7 ps timed alone at 26 ps)
   first top load of res_c[9]          512.2     516.3 ps
   capturing register's D              582.7     587.5 ps, hold slack 16.3 and 21.2 ps

The ``scan_out`` rows are paths to the top's ``scan_out`` ports.
Their output budgets count from the register closest to the mean clock arrival, which is ``g_column[4].u_bank_feeder/result_h_q[0][12]`` flat and ``u_embed_ring/g_group[18].entry_q[0][86]`` with a tile model at SS, 10.2 ps apart, so the setup row at SS moves by 10.2 ps less the views' own 1.0 ps of pessimism.

Sign-off timing of the top
--------------------------

A copy of signoff/lstm_engine.toml whose ``lstm_tile`` Liberty files are those of ``build/lstm_tile/views_flat`` (build/views_flat_timing.toml) was run with ``signoff run build/views_flat_timing.toml --only timing -j 4 --out build/signoff/views_timing``:

::

   PASS  electrical   13 of 13 items passed, 884 s
   PASS  parasitics   3 of 3 items passed, 886 s
   PASS  corners      11 of 11 items passed, 886 s
   PASS  slack        36 of 36 items passed, 887 s
   PASS  exceptions   3 of 3 items passed, 1383 s
   PASS  clocks       10 of 10 items passed, 1384 s
   PASS  constrained  19 of 19 items passed, 1384 s
   PASS  sdc          20 of 20 items passed, 1385 s
   figures: period_ns=0.833 setup_slack_ns=0 hold_slack_ns=0.002016 timed_endpoints=63110 exceptions=2 excepted_endpoints=0
   SIGNOFF PARTIAL views_flat_timing (not signed off): 8 passed; not run: lock, design, bench, ...

The run took 23 min.
Every slack item passed. The hold items at SS and the output setup items moved against the sign-off run of runs/signoff_5.rst, which read the flow's views, and no other:

.. table:: Slack items of the top's sign-off that moved, ps

   ======================  ===================================  =====================================
   item                    flow's views (runs/signoff_5.rst)    views from flat timing
   ======================  ===================================  =====================================
   hold/func/SS            +11.4, top register to top register  +7.4, ``u_tile_6/res_c[1]`` to its bank feeder
   hold/shift/SS           +11.4, the same path                 +7.4, the same path as in ``func``
   output_setup/func/SS    +133.5 at ``wgt_tready``             +129.2, ``u_tile_1/scan_out[0]`` to ``scan_out[2]``
   output_setup/func/TT    +186.4, ``u_tile_0/scan_out[0]``     +180.4, the same path
   output_setup/func/FF    +214.2, ``u_tile_0/scan_out[0]``     +210.3, the same path
   ======================  ===================================  =====================================

In mode ``shift`` the output setup items fell by the same 6.0 ps at TT and 3.9 ps at FF.
The paths through the tile outputs now set the top's hold slack at SS, and flat timing has 5.6 ps on the same pin, 1.85 ps less, within the margin above.
The worst setup slack (0 ps, into the lockup latches) and hold slack (+2.0 ps at FF, between top registers) are those of the release.

Not done
--------

* The views were compared at SS and FF only. TT was written and read by the sign-off run, not compared.
* The views were not compared in mode ``shift``. They are timed with ``scan_en`` free, as the hand-off's are.
* Data slews above 512 ps and clk slews outside 16 to 32 ps are read by extrapolation. None were seen on this build.
* The flat slacks of the comparison were not timed again. They come from the same databases and the flat part of scripts/tile_pin_slacks.tcl is unchanged.
* The project's flat timing (``make measure``) was not run again, because no database changed. Its figures of runs/signoff_5.rst stand.
* The target has not run on an ECO'd tile, since none was built yet.
* The hand-off's views and their scripts (flow/scripts/handoff_views.tcl, scripts/handoff_liberty.tcl, scripts/port_figures.tcl) were not changed.
