Release 1.2: build from RTL with the configuration beat fixed and scan_en timed
===============================================================================

This is one clean ``make signoff`` of commit 54262eb in a new checkout with an empty build folder, started at 16:06:01 UTC at the Makefile's thread counts (tile 14, top 11, top routes 14, three sign-off jobs).
Before the top's global route ran, its checkout was brought forward to commit 0e91708, whose only change to a file that the build reads is flow/scripts/engine_sram_clock.tcl, an input of the top's global-route stage alone (runs/sram_clock_1.rst), with the testbench's new config case, the pending list and documents beside it.
The build is therefore that of commit 0e91708.

The build has the changes of release 1.2's first build (runs/signoff_7.rst) and these:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - record
   * - a configuration beat offered in the cycle after the opening step beat closes the sequence instead of being accepted (``want_config`` excludes ``load_beat``)
     - doc/verification.rst, config run and ``make bench-config-fault``
   * - mode ``shift`` leaves ``scan_en`` free at both levels, and the top's flow repairs its hold
     - runs/scan_enable_1.rst
   * - ``scan_en`` fed through a buffer tree of at most 20 loads a buffer at the top
     - runs/scan_enable_1.rst
   * - SRAM clocks aimed again on global-route parasitics, 40 ps ahead of the mean register arrival
     - runs/sram_clock_1.rst
   * - the tile's tree stage in two sessions, the tile's clock slew repaired to 55 ps at SS
     - runs/signoff_7.rst

Parts
-----

.. list-table:: Wall time of each part (build/signoff_times.txt) when this record was written
   :header-rows: 1

   * - part
     - time
     - exit
   * - tile to its tree stage and tree-stage views
     - 1,022 s
     - 0
   * - top to placement
     - 2,276 s
     - 0
   * - tile to GDS, views and timing, beside the top's placement
     - 2,287 s
     - 0
   * - tile views from flat timing
     - 1,686 s
     - 0
   * - tile sign-off
     - 2,433 s
     - 0
   * - tile scan shift
     - 262 s
     - 0
   * - tile ECO route check
     - 1,776 s
     - 0
   * - top from the tree stage through its ECO round
     - running
     -

The top's tree stage was held stopped (SIGSTOP) twice, for about 13 and 7 minutes, while the global-route step was tried on the stopped build's database, so that the stage's input signature took the final form of flow/scripts/engine_sram_clock.tcl; its 2,919 s include those pauses.


The tile
--------

The tile gave ``SIGNOFF PASS lstm_tile: 26 passed`` (lock, frozen, macros, antenna, rebuilt, levels, faults and record not applicable, lock because the new checkout has no lock folder beside it).

.. list-table:: The tile against the first build of release 1.2 (signoff_7.rst, rebuilt with the slew repair)
   :header-rows: 1

   * - figure
     - first build, slew repaired
     - this build
   * - placed cells (goal at most 33,739)
     - 32,679
     - 32,985
   * - hold buffers, tree stage and global route
     - 213 and 2
     - 581 and 11
   * - setup SS, hold FF in ``func`` (sign-off)
     - +23.3, +7.7 ps (flow)
     - +22.4, +4.4 ps
   * - setup SS, hold FF in ``shift`` (sign-off)
     - not timed from ``scan_en``
     - +4,796.8, +4.4 ps
   * - clock skew, clock-pin slew at TT
     - within 60 ps
     - 36.1 ps, 38.4 ps
   * - sign-off power figure (TT)
     - 6.4412 mW
     - 6.4330 mW
   * - static drop
     -
     - 0.435%

The scan_en probe on the routed tile (flow/probes/scan_enable_timing.tcl) read 2,836 SE pins, the latest 39 buffers behind the pin with 4,793.1 ps of setup slack at SS, and 23.8 ps of hold slack at FF.
``make scan-shift-tile`` passed on both chains in 2,860 shift cycles.

The top
-------

.. list-table:: The top's stages (flow's stage reports, SS, hold at FF)
   :header-rows: 1

   * - stage
     - cells
     - hold buffers
     - setup, hold WNS
     - notes
   * - placement
     -
     -
     -
     - ``scan_en: 319 buffers taken out, 14381 loads fed by 758 buffers in 3 levels``; mode ``shift`` +4,191.1 ps
   * - tree stage
     - 54,902
     - 2,035
     - 0.0, +3.3 ps
     - SRAM clock pins 557.2 to 591.2 ps against a mean register arrival of 581.0 ps (placement estimates)
   * - global route
     - 56,623
     - 1,623
     - 0.0, +1.5 ps
     - SRAMs 450.3 to 494.1 ps before the step and 558.6 to 578.2 ps after 42 delay buffers, aim 560.6 ps against a mean of 600.6 ps; overflow 0

Of the tree stage's 2,035 hold buffers, 1,753 keep their ``hold`` names in the tree stage's database: 528 drive SI pins, 339 D pins, 330 the input ports' buffers and 547 further hold buffers, and none an SE pin.
At global route, hold repair worked mostly on the SRAM inputs, where the flow's mode keeps 15 ps more hold uncertainty than sign-off up to this stage (worst -23.9 ps at ``u_bank_5/u_ram/addr_in[5]``), and u_bank_5's clock ended 18 ps past the aim, since a delay buffer adds about 21.5 ps.
The placed cells passed the goal of 55,000 at global route, and the row in signoff/pending says so.

The top's detailed route took 6,208 s at 14 threads and ended at 0 markers (15,859 after its first iteration, 1,874 after its second, then 79, 23, 23, 23 and 0).
Its first final stage, before the ECO round, read setup 0.0 ps at SS and hold -8.7 ps at FF (TNS -23.7 ps), the worst at ``g_column[2].u_bank_feeder/held_q[0][5]$_DFFE_PN_/SI`` from ``g_column[0].u_operand_feeder/feed_valid``, with 56,623 cells.
The ECO round swapped 4 slew drivers to SL and 13 launching registers and 6 cells to R for hold, moved one cell, and started its route of 26 changed nets, which takes up every wire of the top.

Not run or not finished
-----------------------

The session that ran this build ended at its time limit during the top's ECO route, which killed the route.
In the next session the round was started again from the same final stage with the same commands (``make -o build/lstm_engine/6_final.odb engine-eco`` at 11 and 14 threads); its 5_4_eco stage repeated, and its route was stopped after 45 minutes, at 30% of its first iteration with 11,560 markers, to give the cores to the build of runs/signoff_9.rst, which supersedes this one.
So the top of this build has no database after the ECO round, no GDS and no sign-off verdict, and its gate-level activity and power, the power split, the cells by cause, the top's scan shift, the four-state reset and the layout picture were not run.
``signoff run --release``, ``make handoff`` and the hand-off comparisons were not run.

Two figures were read from the first final stage (before the ECO round), by hand, in the build's checkout:

* ``make measure-clock-tree`` (flat timing through both levels at SS, extracted parasitics), with flow/probes/late_clock_sinks.tcl for the latest sinks, ended ``FAIL clock_tree: insertion 631.5 ps, skew 133.5 ps at SS``.
  The latest sink is ``u_weight_feeder/g_read_field[1].field_q[25]$_DFF_P_/CLK`` at 631.5 ps (early 550.2 ps) and the earliest ``u_tile_6/u_input/previous[18]$_DFF_P_/CLK`` at 498.0 ps; 3,277 of the 36,631 sinks arrive after 595 ps, the latest ones all on the weight feeder's read-field registers behind the ``clock_pad_1_*`` leaf buffers.
  The tiles' registers arrive at 498.0 to 557.4 ps (42.1 ps in each tile), and the first build of release 1.2 read 472.7 to 540.3 ps and an insertion delay of 566.5 ps (runs/signoff_7.rst).
  So the top's register tree of this build is late against the insertion target and against the tiles, and not only its SRAMs; the cause is not yet found.
* The SRAM clock pins, read in the flow's own session on the extracted final stage (the same probe), arrive 26.8 to 45.1 ps ahead of the mean register arrival (539.2 ps, the mean of early and late at SS), so the aim of 40 ps taken at global route held within about 13 ps; the earliest sink of the flat measurement is a tile register, not an SRAM.
  The worst hold slack at any SRAM input, with sign-off's uncertainty, is +3.3 ps (``u_bank_3``), where global route's repair, with its 15 ps of extra uncertainty at the banks and its 5 ps margin, left at least 20 ps on the same terms; routing still spends most of that extra uncertainty (flow/probes/sram_clock_hold.tcl on ``6_final.odb`` and its SPEF).
