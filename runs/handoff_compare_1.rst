The hand-off comparison of release 1.2: where the 3.1 ps came from
==================================================================

``make handoff-compare`` on the hand-off of build A of runs/signoff_10.rst failed: 90 of 378 figures of the top's Liberty read as optimistic, every input's setup by 3.1 ps at SS (3.1 to 3.2 ps at TT), ``emb_tlast`` hold by up to 3.9 ps at TT, and no output.
The offset was the same for every input and had the sign of a clock reference that differs between the two sides, so the clock port was read first.

Cause
-----

A flat session at SS on build A (scripts/flat_session.tcl with the top's and the tile's netlists and SPEF, the project's SDC in mode func; a probe script in OpenSTA, not committed) read the rising clk edge at the clk port's two loads:

.. list-table::
   :header-rows: 1

   * - load
     - early (min) ps
     - late (max) ps
   * - ``clock_trunk_0/A`` (the tiles' trunk)
     - 28.751
     - 35.087
   * - ``wire9680/A`` (the top's register tree)
     - 31.842
     - 38.876

The port's own arrival is 0.0 at both sides: OpenSTA carries the budgets' BUFx2 driving cell on the wire from the port to each load, so each load's arrival is the driving cell's delay plus the wire to that load.

* The Liberty's figures (scripts/port_figures.tcl) count from the clk pin, and take its time as the earliest arrival among the clk port's loads (the latest, for the earliest clock-to-output delays): 28.751 ps for setup, 35.087 ps for hold and the latest outputs at SS.
  A register behind ``wire9680`` therefore carries the 3.1 ps (early) or 3.8 ps (late) of wire from the pin to ``wire9680`` in its clock latency, as it does in any parent.
* scripts/handoff_compare.tcl counted each flat path from its own ``clk (in)`` line, which holds the arrival at that path's own first clock load.
  For a register behind ``wire9680`` that left out the same wire, so every flat setup figure of a port register came out 3.1 ps smaller and every hold and output figure 3.8 ps smaller than the Liberty's.
  Only the top's registers are behind ``wire9680``; the outputs launched in the tiles (``scan_out``) read 0.0 ps before the change.

The Liberty was right and the comparison wrong: the wire from the clk pin to ``wire9680`` lies inside the top, and a parent that clocks the pin sees it.
Release 1.1's comparison found no optimistic figure (runs/handoff_eco_1.rst); the loads of its clk port were not read for this record.

Change
------

* scripts/handoff_ports.tcl writes four ``clock_reference`` lines into each flat report, the clk pin's time after the edge for setup, hold, output and output_min, taken by scripts/port_figures.tcl's own rule; at SS on build A they read 28.751, 35.087, 35.087 and 31.842 ps.
* scripts/handoff_compare.tcl counts each figure from the edge plus that reference instead of the path's ``clk (in)`` line.
  A report without the four lines is rejected, and so is a path whose own clk load comes before its reference (after it, for output_min), which would be a reference of another side or session.
* Two new failing cases in tests/cases/handoff, run by ``make handoff-compare-fault``: ``no_clock_reference.rpt`` and ``late_clock_reference.rpt`` (a setup reference of 20.000 ps against the path's 10.697 ps).
  The two older cases carry the lines now.

Result on build A
-----------------

The nine flat sessions (SS, TT, FF at 10, 2.88 and 46.08 fF) ran again, about 200 s each at one thread, against the hand-off of build A written at commit f030130 (unchanged):

::

   PASS handoff_compare: 378 figures compared (234 of late files, 144 of early files), 0 optimistic

The largest difference left is ``wgt_tdata`` hold, where the Liberty is 3.7 ps pessimistic at SS (flat 422.0 ps at ``wgt_tdata[2]``), and ``wgt_tvalid`` setup at TT, 1.2 ps pessimistic.
``make handoff-compare-fault`` failed on each of its six bad inputs, as it must, the two new ones with:

::

   FAIL paths SS: tests/cases/handoff/no_clock_reference.rpt: 'group wgt_tlast input max' where a clock_reference line belongs
   FAIL paths SS: path from wgt_tlast: its clk load at 10.697 lies beyond the setup reference 20.000
