Release 1.2: the top's ECO round on the routed top of runs/signoff_9.rst
=========================================================================

The top of runs/signoff_9.rst failed sign-off on one port register's clock, ``g_column[5].u_bank_feeder/cprev[61]``, 51.4 ps ahead of the mean against 41.65 ps, and had 55,033 placed cells against the goal of 55,000.
This run adds two steps to the top's ECO round (flow/scripts/eco.tcl) and runs the round on copies of that routed top, twice:

* build A: the round by flavour swaps alone (``make engine-eco-swaps``), which needs no route;
* build B: the whole round (``make engine-eco``), which also takes out hold cells that the routed slack no longer needs and routes the nets that it changed.

The tile's ``signoff run --release`` ran on the same tile.

The round's new steps
---------------------

* Early port registers by flavour (commit d6b7b0d).
  From the extracted timing, before any other swap of the round, each port register more than 32 ps ahead of the mean arrival at SS (``eco_clock_port_early_aim``) has the clock buffers of its branch swapped from SL or L to R, the one nearest the register first, 8 ps counted for each swap, until the count covers what it is ahead of that aim.
  A buffer is taken only when every clock pin under it is a flip-flop's, none ends after the mean, every setup path from under it keeps the margin plus the delay, and every hold path into it from elsewhere keeps the hold margin plus the delay.
  A probe with the routed parasitics in OpenSTA (not committed) read the first of the two buffers of ``cprev[61]``'s branch, a BUFx12 at 0.8 fF, as 10.5 ps later at SS from SL to R, and both together as at least 14.4 ps later; the 64 registers under the second are the ``cprev`` bank of ``g_column[5]``, whose hold paths between each other keep their slack.
* Hold cells that the routed slack no longer needs (commits d6b7b0d, b8f5048, c154769).
  A hold cell whose hold slack at FF and at SS, less its own delay on that path, keeps 10 ps (``eco_trim_hold_margin``) is taken out and its loads joined to its input net, the largest surplus first, with the timing read again after each, as long as the driver then feeds at most 16 loads within 25 um and its setup slack keeps the margin; at most 100 cells a round.
  On this top 566 of the 2,054 hold cells qualified.
* A routed round with at most 10 new or moved cells routes only the nets without wires, with every other net held fixed, as the tile's ECO does (commit c7422dc); the route from guides stays the fallback.
  Left free, the detailed router took the whole top up again, so that first try was stopped (below).

The tree stage's early-register rounds now go on until no leaf is ahead of its aim, at most twelve (commit 8d68ba5); no build of this run has that tree stage.

How the builds were made
------------------------

These are not clean builds.
Both are copies of the build of runs/signoff_9.rst (/var/cache/alvaldi-16 on this machine), whose tree stage and global route are those of commit 4988577 and whose later stages are those of 122f717, with the tile of the clean build of 0e91708 (runs/signoff_8.rst).

* Build A ran in the main checkout: ``make -o ... engine-eco-swaps`` and then ``make -o ... engine-gds engine-timing`` (8 threads), with eco.tcl and the level's settings as committed in d6b7b0d less the hold-cell step, which a round by swaps alone never reaches.
  Its sign-off ran at commit 8d68ba5 (``signoff run signoff/lstm_engine.toml --record -j 9``) beside ``make signoff-engine-side``.
* Build B ran in a second checkout: ``make -o ... engine-eco RESUME_OLD=...`` at commit b8f5048 (4 threads, route at 6).
  Its round took 100 hold cells out, and its electrical repair added 2 buffers (``u_bank_7/wire12005`` and ``wire12006``) in front of ``u_bank_7``'s ``wd_in[2]``, whose pin reads 319.1 ps of slew against 320 ps in sign-off of build A.
  The route step then left every net's wires in place but held none, and the detailed router started over the whole top (10% of its first iteration in 9 minutes, 18.9 GB); it was stopped.
  The route step was run again by hand on the round's kept database at commit c7422dc, with the other nets held fixed, followed by the final stage, the round by swaps alone, GDS and timing, as ``make engine-eco`` runs them.

Build A
-------

The round swapped ``clkbuf_3_2__f_g_column[5].u_bank_feeder/cell_clk`` and ``clkbuf_0_g_column[5].u_bank_feeder/cell_clk`` from BUFx12 SL to R, for the 64 ``cprev`` registers of ``g_column[5]``.
It left eight port registers 1.1 to 4.1 ps beyond the 32 ps aim by its own count, because the next buffer up each branch had hold paths from elsewhere under the margin plus 8 ps.
No other swap was needed: the final stage read setup 0.0 ps at SS and hold +2.7 ps at FF, with 55,033 cells.

The top's sign-off ended ``SIGNOFF OPEN lstm_engine (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record`` in 7,513 s.

::

   PASS  clocks       10 of 10 items passed, 6897 s
           port_skew/func/SS/clk: 0.03615 ns (at most 0.04165), u_embed_input/waiting_q$_SDFF_PN0_/CLK at 0.501, mean 0.5372; 0 of 767 port registers over
           port_skew/func/FF/clk: 0.028419 ns (at most 0.04165), g_column[5].u_bank_feeder/cprev[61]$_SDFF_PP0_/CLK at 0.3086, mean 0.337
   OPEN  goals        placed_cells: 55033 (at most 55000)

drc, lvs, ir, slack (36 of 36; setup 0.0 ps, hold +2.7 ps at FF), corners, electrical, power, routing and the rest pass.
The tile's sign-off report read by the ``levels`` check is that of runs/signoff_8.rst.

The project's scripts beside it: flat timing PASS (setup 0.0 ps, hold +1.8 ps), path classes PASS, clock tree FAIL (insertion 630.4 ps, skew 131.2 ps at SS, as in runs/signoff_9.rst), power FAIL (108.03 mW at full load against 102.0; idle 7.1% and partial 36.8% pass), power split 108.04 mW, clock gating 97.4%, SLVT 4.9% and floorplan PASS, activity PASS.
The cells by cause fail at the tree stage: ``the log counts 863 hold cells, the database added 1069 by name``, since the tree stage of commit 4988577 printed its count without the prefixed cells (runs/signoff_9.rst); at placement the new rules account for every cell.

Build B
-------

The round made the same two clock swaps, then took out 100 of the 566 hold cells whose routed hold slack exceeded their delay by 10 ps at FF and SS, and its electrical repair added two buffers before ``u_bank_7``'s ``wd_in[2]``: 54,935 cells, 103 nets to route.
With those nets routed and the other 57,506 held fixed (6 threads, beside the sign-off of build A and then the clean build below, reniced below them for its last 35 minutes), the detailed route took 7,629 s: 57 markers after its first iteration, 0 after its second.
Each iteration swept the whole top, so holding the other nets saves no time against a route from the guides (6,748 s at 14 threads in runs/signoff_9.rst); it keeps every other wire as it was.
The round by swaps alone after it changed nothing, and the final stage read setup 0.0 ps at SS and hold +2.8 ps at FF (+4.4 ps at SS), with 54,935 cells.

Its sign-off (``signoff run signoff/lstm_engine.toml --record -j 11`` at commit 9bdcb72, in a checkout of its own under /work, beside the clean build below at a lower priority) ended ``SIGNOFF FAIL lstm_engine (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record`` in 5,884 s.
Every check but goals passed, drc, lvs, ir, slack (setup 0.0 ps, hold +2.8 ps at FF) and clocks (port registers within 36.2 ps of the mean) among them, and the goal itself was met: ``placed_cells 54935 (at most 55000)``.
The one failing item is the pending row: ``nothing fails under the pending row lstm_engine:goals:placed_cells: remove the row``.
The row is removed from signoff/pending after this run, so no run has yet read the top without it; ``signoff run --only goals`` cannot stand in, since it measures no figure (``this run measured no figure placed_cells``).
The project's own scripts were not run on build B. The run wrote its figures to runs/signoff.csv (cell area 8,634.45 um2, hold slack +2.8 ps).

Hand-off of build A
-------------------

``make handoff`` at commit 9bdcb72 stopped at the top's slow Liberty: ``no outputs timed at 184.32001 fF``, because release 1.2's form joins a second load index (5.76 to 368.64 fF) at the odd ``scan_out`` ports that a tile drives.
With the top timed at nine loads (commit f030130) it wrote the 27 files of build/handoff in 3,462 s (``make -j 2``), the manifest naming f030130.
``make handoff-compare`` then failed in 2,163 s: ``FAIL handoff_compare: 378 figures compared (234 of late files, 144 of early files), 90 optimistic, 90 faults``, with the input setup figures 3.1 to 3.2 ps optimistic at SS and TT (``emb_tlast``, ``emb_tvalid``, ``out_tready``, ``rst_n``, ``wgt_tlast`` and more) and ``emb_tlast`` hold 3.9 ps optimistic at TT and 46.08 fF.
The cause was not read in this run.
``make handoff-keepout`` passed: ``PASS keepout_check: 77 items``.

The tile's release run
----------------------

``signoff run signoff/lstm_tile.toml --release -j 3`` in the main checkout at commit 8d68ba5, on the tile of the clean build of 0e91708: ``SIGNOFF PASS lstm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults`` in 3,119 s.

The clean build
---------------

A clean ``make signoff`` of commit ead3dfb, whose flow is that of c154769, was started at 05:38 UTC in a checkout of its own.
Its tile's tree stage took 1,188 s; it had not ended when this record was written, and at the pace of runs/signoff_8.rst and of the routes above it needs about seven and a half hours.

Not run or not finished
-----------------------

* Neither build is a clean ``make signoff``, and no build has the tree stage of commit 8d68ba5.
* No sign-off of build B has run without the placed_cells pending row, and the top's ``--release`` was not run on it.
* The top's ``signoff run --release`` was not run on build A, whose goal is open.
* ``make cell-causes-fault`` fails on build A: the logs of its tree stage stop every case that edits a later stage at the tree stage's hold count, so those cases miss their expected lines. The new case that drops the ``scan_en`` line from the placement log was run alone on build A and failed as it must (``FAIL lstm_engine 4_place: the logged causes add 1131 cells, the database 1570 (49762 against 48192); gap 439``).
* A ``--release`` run of the tile started in build B's checkout, which has no ``../shared/lock``, was stopped after a few seconds and run again in the main checkout.
