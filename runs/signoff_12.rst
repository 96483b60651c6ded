Release 1.2: clean build of 4ba9d4e, both levels signed off
===========================================================

This run is one clean ``make signoff`` of commit 4ba9d4e in a new checkout with an empty build folder on a new machine, at the thread counts of the Makefile (tile 14, top 11, top routes 14, three sign-off jobs), uninterrupted.
The flow of 4ba9d4e is that of ead3dfb, whose clean build of runs/signoff_11.rst was resumed twice and whose sign-off did not end.

Parts
-----

.. list-table:: Wall time of each part (build/signoff_times.txt), started 15:57:52 UTC, ended 19:55:56 UTC, 3 h 58 min
   :header-rows: 1

   * - part
     - time
     - exit
   * - tile to its tree stage and tree-stage views
     - 532 s
     - 0
   * - tile to GDS, views and timing, beside the top's placement
     - 1,050 s
     - 0
   * - top to placement
     - 1,146 s
     - 0
   * - tile views from flat timing
     - 965 s
     - 0
   * - tile sign-off
     - 1,670 s
     - 0
   * - tile scan shift
     - 196 s
     - 0
   * - tile ECO route check
     - 911 s
     - 0
   * - top from the tree stage through its ECO round, GDS and timing
     - 8,159 s
     - 0
   * - gate-level activity
     - 1,030 s
     - 0
   * - measurements
     - 1,655 s
     - 2 (clock tree, power; below)
   * - power split
     - 916 s
     - 0
   * - cells by cause
     - 53 s
     - 2 (below)
   * - top sign-off
     - 3,753 s
     - 0
   * - top scan shift, four-state reset, layout picture
     - 757, 4, 32 s
     - 0

Stage times of the top: tree stage 1,106 s, global route 1,031 s, detailed route 2,869 s (15,489 markers after its first iteration, then 1,700, 1,039, 46, 4, 3, 3 and 0), final 123 s, ECO round 914 s, its route 1,625 s, final 110 s, round by swaps 85 s, final 117 s, GDS 24 s, timing 74 and 77 s.
The detailed route took 2,869 s here against 6,208 to 6,748 s in runs/signoff_8.rst, runs/signoff_9.rst and runs/signoff_11.rst, where other runs shared the machine; nothing of weight ran beside it here but the tile's sign-off.

The build repeats runs/signoff_11.rst's clean build of ead3dfb: the same tree-stage, global-route and ECO-round logs where read (trunk round ``short -18.1 ps``, 1,070 and 980 hold cells, 609 hold cells qualified and 100 taken out, 103 nets routed with 57,501 held) and the same final top, 54,930 cells, setup 0.0 ps, hold +2.1 ps at FF and +5.9 ps at SS.

Sign-off
--------

::

   SIGNOFF PASS lstm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lstm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs had ``--record``, which writes the figures to runs/signoff.csv and compares none (``record`` not applicable); runs/signoff.csv now holds this build's figures.

Items of note from the top's report:

* goals: ``placed_cells 54930 (at most 55000)``, ``die_area_um2 1.5372e+05 (at most 1.5372e+05)``, ``bench_step_cycles 2240 (at most 2240)``;
* clocks: port registers within 36.3 ps of the mean at SS (``u_output_reader/u_send/q[5]`` at 501.8 ps, mean 538.1 ps; at most 41.65), 28.0 ps at TT and 29.1 ps at FF; clock pin slew 40.7 ps at TT (at most 60);
* slack 36 of 36: setup 0.0 ps at SS (into ``scan_lockup_0``), hold +2.1 ps at FF and +10.7 ps at SS;
* ir: 0.781% on VDD and 0.747% on VSS (at most 2.4%);
* drc (258 rules), lvs, routing, electrical, grid, crossings, gatesim (24 items) pass;
* mutants: 27 of 30 caught, and 18 of 20 control mutants.

The tile's: 32,985 placed cells (at most 33,739), setup +22.4 ps and hold +4.4 ps, port registers within 19.3 ps, clock pin slew 38.4 ps, IR drop 0.435% and 0.379% (at most 0.6%), mutants 28 of 30 and 15 of 20.

The project's scripts
---------------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - gate-level activity, scan shift (tile 2 chains, top 16 chains), four-state reset, tile ECO route check
     - PASS
   * - flat timing through both levels
     - PASS, setup 0.0 ps at SS, hold +1.2 ps at FF
   * - path classes
     - PASS, flip-flop to flip-flop 15.1 ps setup and 2.1 ps hold, 16 of 16 lockup latches borrowing up to 164.9 ps
   * - clock tree, flat at SS
     - FAIL, insertion 627.9 ps at ``u_weight_feeder/g_read_field[0].field_q[13]`` (limit 595), skew 130.1 ps from ``u_tile_2/u_input/previous[18]`` at 497.8 ps (limit 100)
   * - power (TT, gate-level activity)
     - FAIL power_ratio and power_workload: full load 108.06 mW against 102.0; idle 7.1% and partial 36.9% of full load pass
   * - power split
     - full load 108.07 mW, clock network 37.0%, hold buffers 1.0%; idle 7.66 mW (clock network 89.0%); partial 39.85 mW
   * - clock gating, SLVT share, floorplan
     - PASS: 97.4%, 4.9%, 54.03% starting utilization and channels of 9.94 to 10.04 um
   * - cells by cause
     - FAIL in the build (commit 4ba9d4e); PASS at commit 0164e5a on the same build (below)
   * - layout picture
     - runs/engine_layout_6.png and runs/engine_layout_6_detail.png

Cells by cause
~~~~~~~~~~~~~~

In the build the script stopped at the top's global route: ``the logged causes add 1040 cells, the database 1082 (55028 against 53946); gap 42``.
The 42 cells are the SRAM clock step's delay buffers, 40 and 2 in its two passes, whose log lines no rule read (commit 1ce2d8e).
With that rule the ECO round read a gap of -4: its ``cells added`` line gives the round's net change, yet the electrical repair's RSZ-0038 line and the route step's ``cells added or moved`` line were counted again (commit f8fccd0 reads the round's line alone).
The final count then logged 2,054 hold cells against 1,954 in the final top, since the round's 100 hold cells taken out were not taken off the hold cause (commit 0164e5a).
At 0164e5a, on this build's databases and logs, ``make cell-causes`` passes: 54,930 cells, 1,954 hold cells logged (at most 5,828), and ``make cell-causes-fault`` fails on each of its eight wrong inputs, as it must, among them the three new cases (the SRAM step's lines gone, the round's count changed, its removal count changed).

::

   lstm_engine: synthesized 46560, final 54930, added 8370, hold buffers 1954 (port 409, placement 1223, swept -16, scan 16, scan_enable 439, electrical 1236, timing 16, tree 3088, clone 3, hold 1954, eco 2)
   lstm_tile: synthesized 31716, final 32985, added 1269, hold buffers 592 (tie 16, port 149, placement -149, swept -3, scan 2, electrical 3, timing 302, tree 357, hold 592)

Release runs and hand-off
-------------------------

In the main checkout at commit 0164e5a (runs/signoff.csv then held build B's figures; it was given this build's figures at eb1b4d9 while the runs went on), on this build's folder, side by side:

* ``signoff run signoff/lstm_tile.toml --release -j 3``: ``SIGNOFF PASS lstm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``, record 19 of 19, about 1,960 s;
* ``signoff run signoff/lstm_engine.toml --release -j 8``: ``SIGNOFF PASS lstm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults``, record 19 of 19, about 4,750 s;
* ``make -j 2 handoff``: 27 files in build/handoff in about 3,800 s; its manifest names ``commit dda0f60-dirty``, since the README and signoff/pending of this record were being edited in that checkout; no hand-off script changed between dda0f60 and the commit of this record.

Then, in the same checkout:

* ``make handoff-compare``: ``PASS handoff_compare: 378 figures compared (234 of late files, 144 of early files), 0 optimistic``;
* ``make handoff-compare-fault``: ``handoff_compare failed on the six bad inputs, as it must``;
* ``make handoff-keepout``: ``PASS keepout_check: 77 items``.

Not run or not finished
-----------------------

* The register trunk of runs/register_trunk_1.rst, tried beside this build, is not in its flow and was not routed.
* ``make compare-builds`` against the clean build of ead3dfb, which was lost with its machine; the figures read from the logs above agree with runs/signoff_11.rst.
