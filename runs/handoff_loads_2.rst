The top's output tables from flat timing at every load
======================================================

The top's Liberty of release 1.0.1 failed ``make handoff-compare`` at 2.88 and 46.08 fF with 27 figures beyond the margins (runs/handoff_loads_1.rst).
Its clock-to-output tables held the flat figure at 10 fF and kept the slope of ``write_timing_model``'s table elsewhere, 5% steeper above 10 fF.
That slope comes from the output cell's own delay table and leaves out the wire between the cell and the pin, so above 10 fF the latest delay was optimistic on every output group, by up to 27.2 ps (``wgt_tready`` at FF, 46.08 fF).
The hold margins were taken from the spreads at 10 fF alone, and the spread between the latest and the earliest delay grows with the load.

Fix
---

Every value of a clock-to-output table is now a flat figure at the table's own load.
``make handoff`` runs, for each level and corner, the session at the budgets' 10 fF that times the setup, hold and clock-tree figures and writes the form, and then one session for each load of the form's clock-to-output index, in which the load is handed to the SDC's own ``set_load`` before the SDC is read and is checked on every output (flow/scripts/handoff_views.tcl).
The loads are read from the form: 1.44 to 92.16 fF at the top, and 0.72 to 92.16 fF at the tile, whose forms carry two indices.
scripts/handoff_liberty.tcl writes the Liberty from the form and those figures, with no slope and no interpolation, and stops when a load of the form has no figures, when figures name a load outside the index, or when a figure finds no arc.
It also writes each output group's widest spread over the seven index loads and 10 fF, and scripts/handoff_margins.py turns the spreads into margins at SS, TT and FF by the same rule as before (whole picoseconds up, 1 ps added).
``make handoff-compare`` now takes the TT margins from the hand-off's ``lstm_engine_margins.txt``, because the comparison script refuses a margin given twice. The comparison script and its loads are unchanged.

Every session read the final netlists and SPEF files of runs/signoff_5.rst (equal to those of runs/signoff_4.rst), unchanged, at four sessions of one thread each.
``make handoff`` took 19 min for both levels. Sessions at the top took 188 to 201 s at 10 fF and 114 to 138 s at each of the 21 index loads.
The flat reports of ``make handoff-compare`` are those of runs/handoff_loads_1.rst, kept with ``-o``, because none of their inputs changed (scripts/port_figures.tcl changed only in the procedures that write the Liberty).

::

   lstm_engine SS: form written, loads 1.44000 2.88000 5.76000 11.52000 23.04000 46.08000 92.16000 fF
   lstm_engine SS: outputs timed at 1.44000 fF
   build/handoff/lstm_engine/lstm_engine_slow.lib: 1552 values set from the flat figures at 7 loads
   spread out_tdata 206.1 ps at 92.16000 fF

Results
-------

With every table value set at its own load and nothing else changed, ``make handoff-compare`` fails with 288 figures compared and one beyond its margin:

::

   FAIL FF wgt_tready output: the Liberty is optimistic by 0.1 ps on wgt_tready at 10.00 fF, margin 0.0 ps
   FAIL handoff_compare: 288 figures compared, 1 optimistic beyond the margins, 1 faults

The index has no point at 10 fF, so the table is read between its values at 5.76 and 11.52 fF (457.76 and 468.76 ps falling), which gives 465.86 ps against the flat 465.9 ps.
The delay rises a little less than linearly with the load, so a straight line between two index points lies under it.
Nothing was changed to make this figure pass.
Every other latest output lies within 0.1 ps of flat timing at every corner and load, and every earliest output lies within its margin.

.. list-table:: Worst figures against flat timing before (runs/handoff_loads_1.rst) and after, ps
   :header-rows: 1

   * - corner, load
     - latest output, before
     - latest output, after
     - earliest output against its margin, before
     - earliest output against its margin, after
   * - SS, 2.88 fF
     - -1.0
     - -0.0
     - 97.4 of 98.0
     - 100.8 of 125.0
   * - SS, 10 fF
     - -0.1
     - -0.0
     - 102.4 of 104.0
     - 153.8 of 175.0
   * - SS, 46.08 fF
     - +16.9
     - -0.0
     - 161.8 of 158.0
     - 163.6 of 175.0
   * - TT, 2.88 fF
     - -0.8
     - -0.0
     - 73.6 of 72.0
     - 108.4 of 124.0
   * - TT, 10 fF
     - -0.1
     - +0.0
     - 76.0 of 77.0
     - 109.5 of 124.0
   * - TT, 46.08 fF
     - +20.9
     - -0.0
     - 79.5 of 77.0
     - 114.5 of 124.0
   * - FF, 2.88 fF
     - -0.7
     - +0.0
     - 60.5 of 58.0
     - 59.5 of 72.0
   * - FF, 10 fF
     - -0.1
     - +0.1 (``wgt_tready``, beyond its margin)
     - 60.5 of 62.0
     - 60.4 of 72.0
   * - FF, 46.08 fF
     - +27.2
     - +0.0
     - 63.0 of 62.0
     - 64.6 of 72.0
   * - figures beyond the margins
     - 27 of 288
     - 1 of 288
     -
     -

The setup and hold figures are unchanged, none optimistic and at most 2.5 ps pessimistic (``wgt_tlast`` hold at SS).
Every widest spread lies at 92.16 fF, so the margins grew by 10 to 24 ps:

.. table:: Margins for hold at the engine's outputs, ps, before and after

   ==============  ===========  ===========  ===========
   ports           SS           TT           FF
   ==============  ===========  ===========  ===========
   ``out_tdata``   191 to 208   127 to 140   95 to 105
   ``out_tlast``   158 to 175   111 to 124   89 to 100
   ``emb_tready``  104 to 125   77 to 91     62 to 72
   ``wgt_tready``  98 to 122    72 to 90     58 to 73
   ``out_tvalid``  99 to 121    72 to 86     57 to 67
   ``scan_out``    95 to 117    74 to 88     62 to 72
   ==============  ===========  ===========  ===========

The TT margins before were those that ``make handoff-compare`` wrote for itself (build/handoff_work/compare/margins_TT.txt), because the hand-off carried SS and FF only.

``make handoff-compare-fault`` passes on the new Liberty. Its case optimistic above 10 fF fails at 46.08 fF as before:

::

   FAIL SS wgt_tready output: the Liberty is optimistic by 30.0 ps on wgt_tready at 46.08 fF, margin 0.0 ps
   handoff_compare failed on the four bad inputs, as it must

``make handoff-liberty-fault`` runs the Liberty writer without the figures at 5.76 fF and with figures at 10 fF (tests/cases/handoff/load_outside_index.txt), and it stops on both without writing a file:

::

   build/handoff_work/liberty/lstm_engine_slow.form.lib: no outputs timed at 5.76000 fF
   tests/cases/handoff/load_outside_index.txt: 10.00000 fF is not a load of build/handoff_work/liberty/lstm_engine_slow.form.lib

The tile's Liberty is written in the same way, at the eight loads 0.72 to 92.16 fF of its forms.
``make handoff-tile-compare`` was run again on it with the flat and views reports kept. It passes as before, with 51 optimistic rows at SS and 53 at FF, and only the output rows of the hand-off's tile Liberty moved, by at most 3.2 ps:

.. table:: Largest excess of slack under the hand-off's tile Liberty over flat slack at the tile outputs, ps, before and after

   ======  ==============  ==============
   corner  outputs, setup  outputs, hold
   ======  ==============  ==============
   SS      -20.0 to -19.2  131.1 to 131.7
   FF      -6.8 to -9.0    70.0 to 71.6
   ======  ==============  ==============

The index load pair around 10 fF
--------------------------------

The one failure above comes from the straight line that a parent also reads between 5.76 and 11.52 fF.
scripts/handoff_liberty.tcl now raises the values at those two loads together, per output edge, until the line meets the latest delay that the Liberty session timed at 10 fF, and records how far:

::

   lstm_engine SS: raised 3 output edges at 5.76000 and 11.52000 fF by up to 0.06 ps to meet the figures at 10.00 fF
   lstm_engine TT: raised 23 output edges at 5.76000 and 11.52000 fF by up to 0.13 ps to meet the figures at 10.00 fF
   lstm_engine FF: raised 7 output edges at 5.76000 and 11.52000 fF by up to 0.07 ps to meet the figures at 10.00 fF

The comparison, with its flat reports kept and its script and loads unchanged, then passes:

::

   PASS handoff_compare: 288 figures compared, 0 optimistic beyond the margins

``make handoff-compare-fault`` and ``make handoff-liberty-fault`` still fail on their bad inputs.
Between other pairs of index points the line can lie under the delay by a similar amount, about 0.1 ps, and no load there was timed.

Not compared
------------

* Loads other than 2.88, 10 and 46.08 fF, and the ends of the index (1.44 and 92.16 fF), so the margins set by the spreads at 92.16 fF are not compared against flat timing there.
* The tile's Liberty against flat timing at its own ports. It is written in the same way, at 0.72 to 92.16 fF.
* Mode ``shift``, and ``scan_en``, which mode ``func`` holds at 0.
* The Liberty sessions time in the ``views`` mode, with ``scan_en`` free, and the comparison in mode ``func``.
* The Liberty was not read into a parent design.
