Release 1.2: the top's release run on build B, its hand-off, and the clean build of ead3dfb
===========================================================================================

This run takes up build B of runs/signoff_10.rst, whose sign-off failed only on a pending row that was then removed, and the clean ``make signoff`` of commit ead3dfb (flow as in c154769) that runs/signoff_10.rst started.

Build B: the top's release run
------------------------------

``signoff run signoff/lstm_engine.toml --release -j 3`` at commit 799e7fa (signoff/pending empty), in a checkout of its own on build B's folder, beside the clean build below at a lower priority, 12,697 s:

::

   SIGNOFF PASS lstm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Items of note from its report:

* goals: ``placed_cells 54935 (at most 55000)``, ``die_area_um2 1.5372e+05 (at most 1.5372e+05)``, ``bench_step_cycles 2240 (at most 2240)``;
* clocks: port registers within 36.2 ps of the mean at SS (``u_embed_input/waiting_q`` at 501 ps, mean 537.2 ps; at most 41.65), 28.4 ps at TT and FF; clock pin slew 41.7 ps at TT (at most 60);
* slack 36 of 36 (setup 0.0 ps, hold +2.8 ps), lvs, drc (258 rules), routing, electrical and grid pass;
* ir: 0.781% on VDD and 0.842% on VSS (at most 2.4%);
* mutants: 27 of 30 caught, and 17 of 20 control mutants;
* levels: the tile's report of build B's folder says PASS; lock 3 of 3; record 19 of 19 against runs/signoff.csv, which holds build B's figures.

Build B is not a clean build: it is a copy of the build of runs/signoff_9.rst with the ECO round of commit b8f5048 and the route step of c7422dc (runs/signoff_10.rst).
Its tree stage and global route are those of commit 4988577.

Build B: hand-off
-----------------

In a checkout of commit e82b146 on build B's folder (``make -j 2``, at a lower priority):

* ``make handoff``: 27 files, manifest ``commit e82b146``, 72 sessions in 10,910 s of session time;
* ``make handoff-compare``: ``PASS handoff_compare: 378 figures compared (234 of late files, 144 of early files), 0 optimistic``, with the comparison of runs/handoff_compare_1.rst;
* ``make handoff-compare-fault``: ``handoff_compare failed on the six bad inputs, as it must``;
* ``make handoff-keepout``: ``PASS keepout_check: 77 items``.

The project's own scripts (``make signoff-engine-side``) were started on build B at 14:15 UTC and had not ended when this record was written; the figures of build A in runs/signoff_10.rst stand for its clock tree, power and the rest.

The clean build of ead3dfb
--------------------------

The clean ``make signoff`` started at 05:38 UTC ran through the tile's sign-off (``SIGNOFF PASS lstm_tile: 27 passed``), its scan shift and the top's global route in the previous session, and was stopped by the session's end in the top's detailed route.
It was resumed from its content stamps in the same checkout, with the parts, order and thread counts of ``make signoff`` (11 threads, route at 14):

* first resume, 09:01 UTC: the tile's ECO route check passed (1,496 s); the top's detailed route was killed by the kernel's out-of-memory killer 16 minutes in (19.2 GB resident), when side runs of this session had taken the rest of the memory; the parts after it then failed on the missing database, as they must;
* second resume, 10:18 UTC: ``engine-eco`` to the end, exit 0 in 12,288 s.

Stage times of the top in that resume: detailed route 6,515 s, final 191 s, ECO round 1,344 s, its route 3,362 s, final 191 s, round by swaps alone 175 s, final 211 s, GDS 46 s, timing 122 and 122 s.

The ECO round on the clean top:

* port registers by flavour: mean clock arrival 538.0 ps, the same two clock buffers of ``g_column[5]``'s ``cprev`` bank swapped from SL to R; six port registers of ``u_output_reader/u_send`` stay 3.8 to 4.2 ps ahead of the 32 ps aim, and ``cprev[61]`` 4.6 ps, because the next buffer up has ten or more hold paths under the margin;
* 4 drivers over their slew limit swapped to SL, 7 launching registers and 3 cells swapped to R for hold;
* 609 hold cells qualified to be taken out, 100 were (``-98 cells added, 103 nets rerouted``);
* the route held the other 57,501 nets fixed: 103 nets routed, 0 markers, 3,339 s.

Final stage of the clean top: 54,930 cells, setup 0.0 ps at SS, hold +2.1 ps at FF and +5.9 ps at SS.
Its sign-off and the project's scripts on it (gate-level activity passed in 1,754 s) were still running when this record was written; the build is therefore not yet signed off.

Not run or not finished
-----------------------

* The clean build's top sign-off, its scripts and the release runs of both levels on it.
* ``make signoff-engine-side`` on build B, started but not finished.
* The tile's ``--release`` on build B's tile was not run again; runs/signoff_10.rst ran it on the same tile of the clean build of 0e91708.
