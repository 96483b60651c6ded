Release 1.2: first build from RTL
=================================

This is the first build of release 1.2, a new implementation of release 1.1's design with the hold buffers, the clock trees and the routing rules changed at their causes.
It is one clean ``make signoff`` of commit b8e66d8 in a new checkout with an empty build folder, started at 05:46:44 UTC, at the thread counts of the Makefile (tile 14, top 11, top routes 14, three sign-off jobs).
The flow of that commit has release 1.1's h clamp in its RTL (the sources of release 1.1 folded in at 1afa450) and the changes of runs/hold_fix_1.rst, runs/clock_power_1.rst and runs/router_markers_1.rst.
The build is not the release build: a review of it (doc/design_review.rst, Implementation of release 1.2) found the tile's clock-pin slew over sign-off's limit and the SRAM clock step undoing its own moves, and both were fixed in the flow afterwards (commit 8eac026).

Fixes and the figures they move
-------------------------------

The fixes were chosen from release 1.1's power split and cells by cause (runs/power_split_1.rst, runs/cell_causes_1.rst).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - fix
     - cause in release 1.1
     - figure it is meant to move
   * - scan chains stitched by clock gate (flow/scripts/global_place.tcl)
     - 97% of the 5,557 hold buffers on the top's scan inputs, and 939 of the tile's 1,496, sat on steps between clock gates
     - hold buffers and cells at both levels, full-load power of the SI buffers, which switch with the functional QN
   * - SRAM clocks about 28 ps ahead of the mean register arrival (flow/scripts/engine_clock_tree.tcl)
     - the SRAMs were clocked up to 85 ps after the mean, and 4,506 hold buffers sat at their inputs
     - the top's hold buffers and cells
   * - BUFx4f leaves and BUFx8 levels in both clock trees, BUFx12 root at the top (settings)
     - the tree cells took 25.6 mW, 23% of full load, 49% of partial and most of idle
     - full-load, partial and idle power in proportion
   * - clock nets' routing rules at the layer's own spacing below the clock layers (flow/scripts/detail_route.tcl)
     - a new router session read 254 markers on the released tile and stopped with DRT-1231 when unchanged nets were held fixed
     - markers read by a later router session, the ECO route in one session

Parts
-----

.. list-table:: Wall time of each part (build/signoff_times.txt)
   :header-rows: 1

   * - part
     - time
     - exit
   * - tile to its tree stage and tree-stage views
     - 556 s
     - 0
   * - tile to GDS, views and timing, beside the top's placement
     - 1,420 s
     - 0
   * - top to placement
     - 1,567 s
     - 0
   * - tile views from flat timing
     - 817 s
     - 0
   * - tile sign-off
     - 2,086 s
     - 1 (clocks)
   * - tile scan shift
     - 260 s
     - 0
   * - top from the tree stage through its ECO round
     - 5,551 s
     - 2 (the ECO round's route was killed, below)
   * - gate-level activity
     - 934 s
     - 0
   * - measurements
     - 1,161 s
     - 2 (floorplan, flat timing, clock tree)

The top's ECO round found nine launching registers and 56 cells to swap to R for hold and two clock leaves to resize, so it routed again.
That route took up every wire of the top, as the flow's ECO route does, and was killed by the kernel for memory 42 minutes in, while a trial of a held-net ECO route (below) ran beside it at 22 GB.
So the top has no final database after its ECO round, no GDS and no final timing reports, and every figure of the top below is that of its first final stage (6_final.odb before the round), which the build's measurements and its top sign-off read.

The tile
--------

The tile of this build missed sign-off on clock-pin slew only: ``FAIL clocks 8 of 10``, 61.115 ps at ``u_control/multiplier_enable$_DFF_P_/CLK`` at TT against 60 ps, 2 of 2,795 pins, in both modes.
Every other check passed (25), the bench and mutants among them.
Its BUFx4f leaf drives 30 registers and the tile's flow, unlike the top's, repaired no clock slew (doc/design_review.rst, R23).
Commit 8eac026 repairs the tile's clock pins to 55 ps at SS in its tree and global-route stages.
The tile was built again with that commit from this build's placement, in the project's own build folder at 4 threads, and its sign-off (``signoff run signoff/lstm_tile.toml`` without ``--record``) passed 27 checks, ``clocks`` 10 of 10 and the ``placed_cells`` goal among them.
Its only failure was ``record``, because a run without ``--record`` finds none of its figures in runs/signoff.csv, which holds release 1.1's.

.. list-table:: The tile (flow's final reports at SS, hold at FF)
   :header-rows: 1

   * - figure
     - release 1.1 (runs/signoff_6.rst)
     - 1.2, this build
     - 1.2, clock slew repaired (8eac026)
   * - placed cells
     - 33,739
     - 32,755
     - 32,679
   * - hold buffers, tree stage and global route
     - 1,432 and 64
     - 247 and 24
     - 213 and 2
   * - setup, hold WNS (ps)
     - +19.8, +7.7
     - +18.4, +7.1
     - +23.3, +7.7
   * - register arrival mean, spread (ps)
     - 275.3, 36.3
     - 281.4, 44.8
     - 283.2, 39.2
   * - worst clock-pin slew at TT (sign-off)
     - 25.5 ps
     - 61.1 ps
     - within 60 ps (clocks PASS)
   * - sign-off power figure (mW, TT)
     - 6.587
     - 6.4424
     - 6.4412

The top
-------

.. list-table:: The top's own cells and hold buffers
   :header-rows: 1

   * - figure
     - release 1.1
     - 1.2, this build
     - release 1.2's target
   * - synthesized cells
     - 45,816
     - 45,816
     -
   * - placed and routed cells
     - 62,257
     - 53,108 (first final stage)
     - at most 55,000
   * - hold buffers at the tree stage, global route, ECO round
     - 10,908, 748, 0
     - 2,110, 104, none counted (the round's route did not end)
     - at most 5,828 in all
   * - global route overflow
     - 0
     - 0
     -
   * - detailed route
     - 2,859 s, 0 markers
     - 3,266 s, 0 markers
     -

The SRAM clock step moved every SRAM up one to four levels of the register tree at the tree stage, and three of them ended later than their aim because later moves shifted them (R24 of the design review).
The held-net ECO route was tried on a copy of the round's database at 4 threads, with the 55,761 routed nets held fixed and the round's 21 nets free: the first iteration left 112 markers (41 shorts and 12 spacing on M2 to M7), the second had 76 at half way, and it was stopped after 41 minutes to free memory, so it is unfinished.

Measurements on the first final stage
-------------------------------------

The build's measurement scripts are those of commit b8e66d8, which had no full-load limit yet.

.. list-table:: Power at TT from gate-level activity (scripts/power_ratio.tcl)
   :header-rows: 1

   * - load
     - release 1.1
     - 1.2, this build
     - target
   * - full load
     - 110.86 mW
     - 106.57 mW (internal 62.98, switching 43.09, leakage 0.50)
     - at most 102.0 mW
   * - partial load
     - 41.46 mW, 37.4%
     - 38.85 mW, 36.5%
     - at most 40%
   * - idle
     - 8.03 mW, 7.2%
     - 7.07 mW, 6.6%
     - at most 15%

.. list-table:: Other measurements
   :header-rows: 1

   * - figure
     - release 1.1
     - 1.2, this build
   * - flat setup at SS, hold at FF
     - 0.0, +2.0 ps
     - 0.0, -5.1 ps (2 endpoints, scan inputs of ``g_column[0].u_bank_feeder``, before the ECO round)
   * - insertion delay, skew at SS (flat)
     - 566.0, 89.3 ps
     - 566.5 ps, 158.7 ps from ``u_bank_7/u_ram/clk`` at 407.8 ps
   * - tile registers inside the top
     - 478.9 to 532.4 ps
     - 472.7 to 540.3 ps, 48.9 ps in each tile
   * - setup into the SRAMs at SS (path classes)
     - not recorded
     - 13.2 ps (``u_bank_2/u_ram/wd_in[75]``)
   * - lockup latches borrowing
     - 9 of 16, up to 100.5 ps
     - 13 of 16, up to 107.3 ps
   * - clock gating, SLVT share
     - 97.4%, 3.6%
     - 97.4%, 4.1%
   * - starting utilization, channels
     - 59.79% and 53.99%, up to 10.04 um
     - 59.91% and 53.99%, up to 10.04 um

.. list-table:: Power split at full load (``make power-split`` at commit af9336c on this build's reports, by hand), against runs/power_split_1.rst
   :header-rows: 1

   * - part
     - release 1.1
     - 1.2, this build
   * - top, eight tiles
     - 23.65, 87.21 mW
     - 21.39, 85.18 mW (the tiles' limit of 87.2137 mW passes)
   * - tree cells, top and tiles
     - 8.34, 17.30 mW
     - 6.63, 16.01 mW
   * - register clock pins
     - 15.69 mW
     - 15.78 mW
   * - combinational logic
     - 52.01 mW
     - 51.59 mW
   * - hold buffers
     - 2.51 mW
     - 1.45 mW
   * - clock network share of full load, idle
     - 37.9%, 90.4%
     - 36.6%, 89.0%

The tile's tree cells lost 7.4% of their power at full load, not the 13% that the probe of runs/clock_power_1.rst read, and the top's 20%, as the probe read.
The 4.3 mW saved come from the trees (3.0 mW) and the hold buffers (1.1 mW); the 102.0 mW target needs 4.6 mW more, and the largest shares left are the tiles' combinational logic, the register clock pins and the tiles' trees.

The top's sign-off (``signoff run signoff/lstm_engine.toml --record``, in the new checkout) ended ``SIGNOFF FAIL`` with 24 checks passed and drc, lvs, slack and levels failed: drc and lvs found no GDS, slack failed on the hold that the ECO round was to repair, and levels on the tile's failed sign-off.

.. list-table:: SRAM clock pins at SS, flat through both levels on the first final stage (mean register arrival 529.3 ps, clock-tree measurement with the SRAM pins printed)
   :header-rows: 1

   * - SRAM
     - tree stage, placement estimate
     - routed
   * - u_bank_7
     - 503.1 ps
     - 407.8 ps
   * - u_bank_0
     - 499.0 ps
     - 412.4 ps
   * - u_wbuf_0
     - 523.5 ps
     - 423.2 ps
   * - u_bank_3, u_bank_2, u_bank_1
     - 509.0, 511.5, 513.6 ps
     - 423.3, 425.6, 426.5 ps
   * - u_wbuf_1, u_bank_6
     - 540.4, 545.0 ps
     - 441.0, 447.0 ps
   * - u_bank_5, u_bank_4
     - 583.8, 585.4 ps
     - 484.7, 485.1 ps

The skew fails because u_bank_7's clock copy hangs on ``clknet_1_1_0_clk_regs``, the register tree's second level, four levels up from its leaf.
Every SRAM arrives 86 to 100 ps earlier routed than the tree stage estimated, against about 35 ps for the registers as a whole, so the estimate of the SRAMs' branches, each from a net one to four levels up to a copy beside the SRAM, is far too slow.
The step aims its SRAMs with that estimate, so all ten end 44 to 121 ps ahead of the mean, where 28 ps was meant.
The SRAM step therefore needs an aim that holds after routing; this is open.
One correction was tried and taken back: with the tree stage aiming its SRAMs 58 ps later than the routed aim (tried on a copy of the flow, not kept), no SRAM moved on this build's placement and the tree stage's hold repair put in 7,299 hold buffers, against 1,631 without it, because hold repair works on the same slow estimate of the SRAM branches.
So the estimate of those branches itself must be made to hold, or the SRAMs' arrivals judged with routed or global-route parasitics.

The floorplan check failed ``scan_flops`` on 48 scan flip-flops whose ``scan_en`` reaches them through 65 or 66 buffers, deeper than the 64 nets that the check follows.
A probe of the first final database traced every scan flip-flop's SE pin to the ``scan_en`` port, the deepest through 66 buffers, a chain that electrical repair built on the net's fanout; release 1.1's passed the same check.
The chain is a defect of the build (its delay is about a nanosecond at SS), and its cause is open.

Tile tree stage in two sessions
-------------------------------

A second clean build, started from the commit with the held outlines, stopped at the tile's tree stage: after the tree's own edits (single-load buffers and port registers' delay buffers taken out, clock slew repaired), ``repair_design`` stopped with ``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm``.
It stopped the same way with the clock slew repair taken out, so the repair's resizing was not the cause.
Written to a database after the tree's edits and read again in a new session, the same database was repaired with no error (581 hold buffers, register spread 37.8 ps at SS, 32,852 cells), so the tile's tree stage now ends by writing 5_1_cts_tree.odb and its repair runs in a session of its own (flow/scripts/clock_repair.tcl).
The top's tree stage, which has not shown the error, is unchanged.

Not run or not finished
-----------------------

* The top's ECO round, its final stage after the round, GDS and final timing reports, so the top's sign-off ran on the first final stage without a GDS.
* The tile's ECO route check (``make tile-eco-route-check`` joined ``make signoff`` after this commit); it passed on this build's tile in runs/eco_route_1.rst.
* The power split and the cells by cause joined ``make signoff`` after this commit; the power split was run by hand on this build (above), and the cells by cause were not run, because the top's ECO stage has no database.
* ``signoff run --release``, ``make handoff`` and the hand-off comparisons, which wait for the release build.
* A third clean build, of commit 99ccecd with every fix above but the SRAM aim, was started at 09:10 UTC and had not ended when this record was written.
