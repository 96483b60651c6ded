An early Liberty for the top, checked against flat timing
=========================================================

The top's Liberty of release 1.0.1 held only the latest clock-to-output delay.
A parent's tool reads that delay for hold as well, so the hand-off carried ``lstm_engine_margins.txt``, 67 to 208 ps that the parent had to take off the arcs by hand at each output group and corner (runs/handoff_loads_2.rst).
Each margin was the widest spread between the latest and the earliest delay over all loads, so the arc less its margin lay 7.4 to 72.4 ps before the flat earliest delay at the compared loads, and a parent's own tool did not check hold at the outputs at all.

Every run below read the databases, netlists and SPEF files of runs/signoff_5.rst (the build of commit e2f7741, with ``build/handoff_work`` and ``build/handoff`` of release 1.0.1 copied in), at two flat sessions of one thread at a time.
The flat reports of ``make handoff-compare`` are those of runs/handoff_loads_2.rst, kept with ``-o``, because the change to scripts/port_figures.tcl touches neither the path reports nor anything that they read.

Fix
---

scripts/handoff_liberty.tcl ``-early`` writes ``lstm_engine_<role>_early.lib`` for each corner from the same form and load figures as the late file, with the earliest delay in every clock-to-output table and the library renamed to ``lstm_engine_<role>_early``.
The setup, hold and clock-tree values are the late file's.

A first early file failed the comparison on ``scan_out`` by 0.1 ps at every corner and load, also at index loads where nothing is interpolated:

::

   FAIL SS scan_out output_min: the early Liberty is optimistic by 0.1 ps on scan_out[13] at 2.88 fF, margin 0.0 ps

The figures counted every output from the earliest load of the ``clk`` pin (``clock_delay_0`` at 10.563 ps), while the earliest ``scan_out`` path starts on ``clock_trunk_0``, which the pin's wire reaches at 10.631 ps.
scripts/port_figures.tcl now counts the earliest delays from the latest load of the pin, which leaves the latest delays as they were.
All 24 Liberty sessions of the top and the 27 of the tile were run again with it.
The top's late files and forms came out byte for byte as before, and so did the tile's late files. The figure files differ only in their earliest delays.
Only the spreads moved, by up to 0.1 ps at the top and 5.2 ps at the tile, whose ``clk`` pin has loads further apart.

At 10 fF the straight line between the earliest values at 5.76 and 11.52 fF passed above the delay timed at 10 fF on many edges, so the script lowers both values by the difference:

::

   lowered 140 output edges at 5.76000 and 11.52000 fF by up to 0.02 ps to meet the earliest figures at 10.00 fF
   lowered 159 output edges at 5.76000 and 11.52000 fF by up to 0.13 ps to meet the earliest figures at 10.00 fF
   lowered 163 output edges at 5.76000 and 11.52000 fF by up to 0.01 ps to meet the earliest figures at 10.00 fF

The parent session of ``make handoff-parent`` then found 3.4 to 7.2 ps more hold slack under the Liberty pair than flat at every output group, and 44.1 ps more on ``wgt_tready`` at SS.
The form gives ``wgt_tready`` a pin capacitance of 6.35 fF, the wire from its output cell to the pin, which the tables already contain and the parent's tool added to the load again.
On ``clk`` the form's lumped 3.76 fF made the parent's BUFx2 reach the pin at 12.85 ps, against 8.77 ps on the engine's own network in flat timing.
The early file now has no pin capacitance on ``clk`` and on the outputs, 89 pins in all:

::

   build/handoff/lstm_engine/lstm_engine_slow_early.lib: 1552 values set from the flat figures at 7 loads, earliest clock-to-output delays, 89 pin capacitances set to 0

No hand margin is left, so ``lstm_engine_margins.txt`` and scripts/handoff_margins.py are gone and the comparison takes no margins.

Results
-------

::

   PASS handoff_compare: 378 figures compared (234 of late files, 144 of early files), 0 optimistic
   PASS handoff_parent: 6 output groups at SS, none with more hold slack under the Liberty pair
   PASS handoff_parent: 6 output groups at FF, none with more hold slack under the Liberty pair

.. table:: The earliest output delay against flat timing, range over the six output groups, ps (before: the late file less its margin, runs/handoff_loads_2.rst)

   ======  ========  =================  ================
   corner  load      before, earlier    after, earlier
   ======  ========  =================  ================
   SS      2.88 fF   24.2 to 72.4       0.0 to 0.1
   SS      10 fF     21.2 to 68.4       0.0 to 0.1
   SS      46.08 fF  11.4 to 61.3       0.0 to 0.1
   TT      2.88 fF   15.6 to 47.5       0.0 to 0.1
   TT      10 fF     14.5 to 46.4       0.0 to 0.2
   TT      46.08 fF  9.5 to 41.3        0.0 to 0.1
   FF      2.88 fF   12.5 to 22.2       0.0 to 0.1
   FF      10 fF     11.6 to 21.4       0.0 to 0.1
   FF      46.08 fF  7.4 to 17.6        0.0 to 0.1
   ======  ========  =================  ================

The late files' figures are those of runs/handoff_loads_2.rst, setup and hold 0.0 to 2.5 ps pessimistic and the latest outputs within 0.1 ps.
The early files' hold figures are the same as the late files'.

In the parent of ``make handoff-parent`` every output bit is captured by a DFFHQNx1_ASAP7_75t_R register clocked at 0 ps, with 10 fF on each output net.
Hold slack under the Liberty pair (late file as max, early file with ``-min``, derate 1.0 on the engine's instance) against flat:

.. table:: Hold slack at the worst capture register of each group, ps

   ==============  ============  ========  ============  ========
   ports           SS, Liberty   SS, flat  FF, Liberty   FF, flat
   ==============  ============  ========  ============  ========
   ``out_tdata``   575.9         584.2     351.2         356.7
   ``out_tlast``   585.1         593.4     353.2         358.8
   ``out_tvalid``  592.1         600.4     362.4         368.0
   ``scan_out``    592.7         601.6     384.3         390.1
   ``emb_tready``  636.8         645.1     394.2         399.8
   ``wgt_tready``  645.9         657.7     397.6         404.5
   ==============  ============  ========  ============  ========

The pair is 8.2 to 11.8 ps pessimistic at SS and 5.6 to 6.9 ps at FF, most of it the 8.8 ps in which the parent's BUFx2 drives the engine's ``clk`` load at SS, which the early file leaves out.
The flat parent must read its own SPEF before the engine's.
Read the other way round, or with ``set_load`` on the output nets, the capture registers hung on the output cells without the engine's wire to the pin, and flat slack came out 25 to 50 ps low on ``wgt_tready`` at SS.

``make handoff-compare-fault`` fails on its four earlier cases and on two new ones:

::

   FAIL SS wgt_tready output_min: the early Liberty is optimistic by 29.9 ps on wgt_tready at 46.08 fF
   FAIL SS out_tdata output_min: the early Liberty is optimistic by 139.6 ps on out_tdata[15] at 10.00 fF
   handoff_compare failed on the six bad inputs, as it must

The first is the early file with ``wgt_tready``'s tables 30 ps late from 23.04 fF up (tests/cases/handoff/later_above_10fF.awk), which passes at 10 fF alone, and the second the late file given as the early one.
``make handoff-parent-fault`` reads the late file as the minimum library too, and the parent comparison fails on all six groups, by 94.8 to 162.1 ps at SS.
``make handoff-liberty-fault`` still stops on both of its bad inputs.

Not checked
-----------

* Loads other than 2.88, 10 and 46.08 fF. Between other pairs of index points the straight line can pass above the earliest delay by about as much as at 10 fF (0.13 ps at most there), and no load there was timed.
* Hold at the parent's capture registers at TT, and with a parent clock tree, since the capture port is an ideal edge.
* Mode ``shift``, as before. The Liberty sessions time with ``scan_en`` free, and the comparison and the parent hold ``scan_en`` at 0.
* The tile, which has no early file. Its late files were written again and are unchanged.
* Tools other than OpenSTA reading the pair.
