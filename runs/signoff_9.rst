Release 1.2: the top built again from its tree stage, with hold delay cells
===========================================================================

The top of the clean build of 0e91708 (runs/signoff_8.rst) had 56,623 placed cells at global route, against release 1.2's goal of 55,000, and 3,658 of them were hold buffers: 2,035 from the tree stage on 1,393 endpoints and 1,623 from global route on 689 endpoints, most at the SRAM inputs.
The flow's list of cells not to use bars every ``*xp*`` cell of the kit, and with it the HB delay cells, so hold repair strung BUFx2 buffers (about 15 ps at FF each) on endpoints that missed by up to 40 ps.
In the kit's Liberty at FF, HB4xp67 of the R flavour gives about 38 ps at a small load (BUFx2 about 15 ps), so one cell can do the work of two or three.

Commit 4988577 lets the top's hold repair at the tree stage and at global route use the HB delay cells of the R flavour, freed for that repair alone and barred again after it (flow/scripts/hold_repair.tcl), so that the setup and electrical repairs never pick them.
The tile keeps its flow, since its 32,985 cells meet its goal.

How the build was made
----------------------

This is not a clean ``make signoff``.
It reuses, read-only in copies, the databases of the clean build of 0e91708 (runs/signoff_8.rst) up to the top's placement, and that build's tile, whose sign-off passed there (``SIGNOFF PASS lstm_tile: 26 passed``).
Between 0e91708 and 4988577 no input of the top's placement changed but flow/lstm_engine/settings.tcl, whose new line (``hold_delay_cells``) only the tree stage and global route read.

* The top's tree stage ran at commit 4988577 (``make -o build/lstm_engine/4_place.odb engine-eco`` in a new checkout, 11 threads), 2,214 s.
* Its global route ran at 4988577 too, 1,477 s, and its detailed route at 14 threads.
  A later commit of the session changed a flow input of these two stages (the hold count of flow/scripts/hold_repair.tcl), and the make was then stopped, with its route left running, so that nothing would build them again; the stages after the detailed route ran from commit 122f717 by hand with the same make targets (``engine-final``, ``engine-eco-swaps``, ``engine-gds``, ``engine-timing``), with the placement, tree stage and route named old (-o).
  Between 4988577 and 122f717 the only changes are that count, which no later stage runs, and the cells-by-cause script.
  The global-route stage was also started again in the same folder with the SRAM trim below, which removed the first global-route database before it failed; that stage's log and reports were kept and put back, but its database, the route's input, is not kept.
* The top's sign-off ran as ``signoff run signoff/lstm_engine.toml --record -j 11``, beside ``make signoff-engine-side``.

The tree stage and global route of this build are therefore those of commit 4988577, and what comes after the route is that of 122f717.

The top's stages
----------------

.. list-table:: The top's stages against runs/signoff_8.rst (flow's stage reports; setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - runs/signoff_8.rst
     - this build
   * - tree stage: cells, hold cells
     - 54,902; 2,035 BUFx2 on 1,393 endpoints
     - 53,936; 1,067 HB4xp67 and 2 BUFx2 on the same 1,393 endpoints
   * - tree stage: setup, hold WNS
     - 0.0, +3.3 ps
     - 0.0, +3.3 ps
   * - global route: cells, hold cells
     - 56,623; 1,623 BUFx2 on 689 endpoints
     - 55,033; 981 HB4xp67 and 4 BUFx2 on 613 endpoints
   * - global route: setup, hold WNS
     - 0.0, +1.5 ps
     - -6.2 ps (TNS -6.4 ps), +0.4 ps
   * - global route: SRAM clock pins, aim
     - 558.6 to 578.2 ps, aim 560.6 ps
     - 558.2 to 577.9 ps, aim 560.3 ps
   * - hold cells after global route
     - 3,658
     - 2,054
   * - global-route overflow
     - 0
     - 0

The hold cells were counted by name in the stage databases (``hold`` and a number, behind the prefix of the module that the repair puts them in).
The tool's own count (RSZ-0032) read 652 at the tree stage and 285 at global route, fewer than the cells it added, and its progress table's buffer column fell as well as rose during the repair, so with delay cells it is not a count of the cells that the repair leaves; with BUFx2 its counts equalled the databases' (2,035 and 3,658 in runs/signoff_8.rst).
The flow's own line at commit 4988577 counted only cells without a module prefix (863 and 43); from commit 913b8c1 it counts the prefixed ones too, and the cells-by-cause script takes that line in place of RSZ-0032 (commit 1660783).
Neither change has run in a stage of this build, and the logs of this build keep the old counts.

At global route, u_bank_5's clock ended 17.6 ps past the aim, because a second pass put one more 21.5 ps delay buffer in front of it when it was 4.3 ps short, and u_bank_5 with the bank feeder in front of it took 289 of the stage's 981 hold cells.
A trim of the SRAM delay buffers by flavour (L or SL in place of R, which share a footprint) was tried in three forms and not kept:

* trial swaps read each SRAM's arrival right after the swap, when the swapped nets have lost their estimated parasitics, so every trial read the SRAM far too early and was taken back, and the stage's next repair then stopped with EST-0104 (913b8c1);
* swaps by the flavours' expected gain from the kit's Liberty, then the parasitics estimated again, stopped the stage's next repair with EST-0104 as well, since the database was edited while the estimator watched it (e79bbf7);
* with the stage's electrical repair run before the swaps (1db31de), the stage was stopped before its SRAM step ended, to give the route of this build every core.

On the global-route database of runs/signoff_8.rst, with parasitics from its guides, the second form's swaps took every SRAM past the aim to within 4.1 ps of it, and their expected gains were smaller than the swaps' (the SRAMs taken too early had their last swap taken back).
The flow keeps the SRAM step of 4988577 (commit 122f717).

Route, final stage and ECO round
--------------------------------

The detailed route took 6,748 s at 14 threads (on 9 cores for its first hour, then on all 15, with other runs beside it for most of the time) and ended at 0 markers (15,065 after its first iteration, then 1,708, 1,012, 31, 13, 12, 12 and 0).

The first final stage read setup 0.0 ps at SS and hold -1.9 ps at FF (TNS -1.9 ps, at ``g_column[0].u_operand_feeder/cfg_slot_mask[2]$_DFF_P_``), with 55,033 cells.
The ECO round ran by flavour swaps alone (``make engine-eco-swaps``), so that it moved no cell and needed no route: 5 drivers of nets over their slew limit to SL, and 9 launching registers and 3 cells to R for hold.
In the full round (``make engine-eco``) the round may add cells, and a new cell costs a route of the whole top, about 40 minutes; the swaps alone were chosen for the time left in the session.
The final stage after the round read setup 0.0 ps and hold +2.7 ps, with 55,033 cells, 2,048 of them HB4xp67 and 6 BUFx2 hold cells.

.. list-table:: Stage times of the top (build/lstm_engine/logs/runtime.txt)
   :header-rows: 1

   * - stage
     - time
   * - tree stage (11 threads, beside another run)
     - 2,214 s
   * - global route
     - 1,477 s
   * - detailed route (14 threads)
     - 6,748 s
   * - final stage, ECO round by swaps, final stage
     - 221, 170, 247 s
   * - GDS, timing reports in modes func and shift
     - 63, 182, 152 s

``scan_en`` on the routed top (flow/probes/scan_enable_timing.tcl): 14,376 SE pins, the latest path to ``u_tile_7/scan_en`` through 8 buffers with 4,180.9 ps of setup slack at SS in mode ``shift``, and 140.8 ps of hold slack at FF (at ``u_embed_input/upper_q[22]``).

Sign-off
--------

The top's sign-off (``signoff run signoff/lstm_engine.toml --record -j 11``, on the tile's sign-off report of runs/signoff_8.rst) ended ``SIGNOFF FAIL lstm_engine (not signed off): 26 passed; failed: clocks; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record`` in 7,073 s, with drc, lvs, ir, slack (36 of 36), corners, electrical, power and routing among the passes.
The goal that stays open is ``placed_cells: 55033 (at most 55000)``, under the pending row of signoff/pending (whose reason, read by this run, still gave the figures of runs/signoff_8.rst).
The run wrote the top's figures to runs/signoff.csv (hold slack +2.7 ps, setup 0, 8,644.5 um2 of cells, 684,220 um of wire), together with the tile's figures from runs/signoff_8.rst.

One check fails:

::

   FAIL  clocks       9 of 10 items passed, 3412 s
           fail port_skew/func/SS/clk: 0.051382 ns (at most 0.04165), g_column[5].u_bank_feeder/cprev[61]$_SDFF_PP0_/CLK at 0.4857, mean 0.5371; 1 of 767 port registers over

The tree stage moves registers that sit well ahead of the mean onto delay buffers of their own, in at most five rounds (flow/scripts/engine_clock_tree.tcl).
In this build the fifth round still left registers 44.0 ps ahead at SS on placement estimates (``g_column[2].u_bank_feeder/cell_enable_s3``), against aims of 32 ps and 28 ps for port registers, and after the stage's repair the earliest was ``g_column[5].u_bank_feeder/cprev[48]`` at 50.2 ps ahead, with 39 leaves still to delay, which the stage only reports.
So the port register that fails is one that the step did not reach; more rounds, or the step once more after the repair, is the next fix, and an ECO that swaps its leaf to a slower flavour would need a new final stage and sign-off, for which this session had no time.

The project's own scripts, run beside the sign-off (``make signoff-engine-side``):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - gate-level activity
     - ACTIVITY PASS
   * - flat timing through both levels
     - PASS, setup 0.0 ps at SS, hold +1.3 ps at FF
   * - path classes
     - PASS, flip-flop to flip-flop 25.4 ps setup and 2.7 ps hold, 16 of 16 lockup latches borrowing up to 160.6 ps
   * - clock tree, flat at SS
     - FAIL, insertion 630.4 ps at ``u_weight_feeder/g_read_field[0].field_q[13]$_DFF_P_/CLK`` (limit 595), skew 131.2 ps from ``u_tile_2/u_input/previous[18]$_DFF_P_/CLK`` at 499.2 ps (limit 100)
   * - power (TT, gate-level activity)
     - FAIL power_ratio and power_workload: full load 108.0324 mW against 102.0; idle 7.1% and partial 36.8% of full load pass
   * - power split
     - full load 108.0417 mW, clock network 37.0%, hold buffers 1.0%; idle 7.6286 mW
   * - clock gating, SLVT share, floorplan
     - PASS: 97.4%, 4.9%, 54.03% starting utilization and channels of 9.94 to 10.04 um
   * - cells by cause
     - FAIL at placement: ``the logged causes add 1137 cells, the database 1570 (49762 against 48192); gap 433``, because the ``scan_en`` tree of detail_place.tcl prints a line that the script has no rule for; the tile passes (592 hold buffers)
   * - top's scan shift, four-state reset, layout picture
     - SCAN_SHIFT PASS (16 chains, 4,642 shift cycles); RESET_X PASS (28 control outputs in 4,803 cycles); picture below

``make signoff-engine-side`` ended with exit 2, for the clock tree, the power target and the cells by cause; its parts took 1,415 s (activity), 2,674 s (measurements), 1,980 s (power split), 104 s (cells by cause), 1,172 s (scan shift) and 44 s (picture).

.. image:: engine_layout_5.png
   :alt: the top of this build: cell density of its 55,033 cells, the weight_read fence and the clock trunk

runs/engine_layout_5.png and runs/engine_layout_5_detail.png (``make layout-picture`` on this build's final database).
The top's densest cells lie west of the middle, under tiles 0 to 3; which units they belong to was not read.

The flat clock measurement reads the same late register tree as on the first final stage of runs/signoff_8.rst (630.4 against 631.5 ps), so the hold delay cells did not cause it.
The tiles' registers arrive at 499.2 to 556.8 ps and the top's latest at 630.4 ps, the weight feeder's read-field registers; the cause is not yet found.

Not run or not finished
-----------------------

* This is not a clean ``make signoff``: the tile and the top's stages up to placement are those of runs/signoff_8.rst, and the top's later stages ran from two commits (above).
  A clean build of the flow's commit was not run.
* The full ECO round (``make engine-eco``), which may add cells and then routes the whole top again, was not run; the round ran by flavour swaps alone.
* ``signoff run --release``, ``make handoff`` and the hand-off comparisons were not run, since the top is not signed off.
* The SRAM delay-buffer trim by flavour did not reach the end of a global-route stage in any of its three forms (above), and the flow does not carry it.
* The hold count of flow/scripts/hold_repair.tcl by prefixed names (913b8c1) and the cells-by-cause rule that reads it (1660783) have not run on a stage log of a build.
