The top's Liberty at TT and away from 10 fF
===========================================

``make handoff-compare`` now times the top's ports flat at SS, TT and FF, each at the budgets' 10 fF and at 2.88 fF and 46.08 fF on every output, and sets each figure against the top's Liberty of that corner.
The two loads are points of the Liberty's own load index (1.44 to 92.16 fF), one step inside each end of it, about a quarter and four and a half times 10 fF, so the table is read at stored values and never extrapolated.
The clock-to-output tables are indexed by output load alone, so the slew at ``clk`` is not looked up (the flat session notes 33.4 ps rise and 27.0 ps fall at SS) and the script now fails on a table with another index.
Every session read the hand-off of release 1.0.1 (build/handoff, manifest naming commit e2f7741) and the final netlists and SPEF files of runs/signoff_5.rst (equal to those of runs/signoff_4.rst), unchanged, at two sessions of one thread each, from commit eeafe34.
TT takes margins written by scripts/handoff_margins.py from the TT Liberty session's spreads (77.0 to 127.0 ps), and SS and FF take the hand-off's own.

Load set after the constraints
------------------------------

The first sessions set the load after the SDC was read. The SDC times the clock tree while it is read (``at_mean_arrival``), so the parasitics were already reduced at 10 fF, and at 2.88 fF every output read exactly its 10 fF figure (``emb_tready`` 768.2 ps at SS both times).
scripts/handoff_ports.tcl now hands the load to the SDC's own ``set_load``, ahead of any timing, and checks it on every output.
Those first reports are kept in build/handoff_work/compare/load_after_sdc.

Results
-------

``make handoff-compare`` fails with 288 figures compared and 27 beyond the margins (build/handoff_work/compare/compare.txt). Each session took 118 to 133 s.

::

   FAIL SS wgt_tready output: the Liberty is optimistic by 16.9 ps on wgt_tready at 46.08 fF, margin 0.0 ps
   FAIL FF wgt_tready output: the Liberty is optimistic by 27.2 ps on wgt_tready at 46.08 fF, margin 0.0 ps
   FAIL SS out_tlast output_min: the Liberty is optimistic by 161.8 ps on out_tlast at 46.08 fF, margin 158.0 ps
   FAIL TT wgt_tready output_min: the Liberty is optimistic by 73.6 ps on wgt_tready at 2.88 fF, margin 72.0 ps
   FAIL handoff_compare: 288 figures compared, 27 optimistic beyond the margins, 27 faults

.. list-table:: Worst optimism of the Liberty against flat timing, ps (negative: the Liberty is the more pessimistic)
   :header-rows: 1

   * - corner, load
     - setup and hold
     - latest output
     - earliest output against its margin
   * - SS, 2.88 fF
     - 0.0
     - -1.0 (``out_tlast``)
     - 97.4 of 98.0 (``wgt_tready``)
   * - SS, 10 fF
     - 0.0
     - -0.1
     - 102.4 of 104.0 (``emb_tready``)
   * - SS, 46.08 fF
     - 0.0
     - +16.9 (``wgt_tready``), +1.9 to +2.6 on the other five groups
     - 161.8 of 158.0 (``out_tlast``), 107.8 of 104.0 (``emb_tready``), 99.1 of 99.0 (``out_tvalid``)
   * - TT, 2.88 fF
     - 0.0
     - -0.8 (``emb_tready``)
     - 73.6 of 72.0 (``wgt_tready``)
   * - TT, 10 fF
     - 0.0
     - -0.1
     - 76.0 of 77.0 (``emb_tready``)
   * - TT, 46.08 fF
     - 0.0
     - +20.9 (``wgt_tready``), +1.9 to +2.4 on the other five groups
     - 79.5 of 77.0 (``emb_tready``), 112.9 of 111.0 (``out_tlast``), 72.6 of 72.0 (``out_tvalid``)
   * - FF, 2.88 fF
     - 0.0
     - -0.7 (``emb_tready``)
     - 60.5 of 58.0 (``wgt_tready``)
   * - FF, 10 fF
     - 0.0
     - -0.1
     - 60.5 of 62.0 (``emb_tready``)
   * - FF, 46.08 fF
     - 0.0
     - +27.2 (``wgt_tready``), +1.9 to +2.5 on the other five groups
     - 63.0 of 62.0 (``emb_tready``)

The TT Liberty agrees with flat timing at 10 fF as SS and FF do.
Above 10 fF the Liberty is optimistic on every output group at every corner, although its slope is 5% steeper there.
The form's table adds the load through the output cell's own delay table, without the wire between that cell and the pin, and ``wgt_tready`` has the longest such wire (runs/handoff_liberty_1.rst).
Below 10 fF the latest delay is pessimistic, but a parent's hold check reads it less the margin, so on ``wgt_tready`` it is optimistic for hold at TT and FF.
The spread between latest and earliest delay also grows with the load. From the flat sessions' spreads (ports_*_46.08_spread.txt), scripts/handoff_margins.py would give 104.0 to 198.0 ps at SS, 80.0 to 133.0 ps at TT and 61.0 to 99.0 ps at FF at 46.08 fF, against 95.0 to 191.0, 72.0 to 127.0 and 57.0 to 95.0 ps at 10 fF.
The Liberty writer and the margins were left as they are.

``make handoff-compare-fault`` passes. Its new case, tests/cases/handoff/faster_above_10fF.awk, makes ``wgt_tready``'s delay tables 30 ps faster from 23.04 fF up. The comparison at 10 fF alone passes on it, and with 46.08 fF it fails:

::

   FAIL SS wgt_tready output: the Liberty is optimistic by 46.9 ps on wgt_tready at 46.08 fF, margin 0.0 ps
   handoff_compare failed on the four bad inputs, as it must

Not compared
------------

* Loads other than 2.88, 10 and 46.08 fF, and the ends of the index (1.44 and 92.16 fF).
* Mode ``shift``, and ``scan_en``, which mode ``func`` holds at 0.
* The spreads of the 2.88 and 46.08 fF sessions are timed in mode ``func``, not in the ``views`` mode of the Liberty sessions, so they are not the margins that ``make handoff`` would write.
* The Liberty was not read into a parent design.
