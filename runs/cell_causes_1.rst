Cells added after synthesis and the causes of the hold buffers, release 1.1
===========================================================================

Release 1.1's top places 62,257 cells of its own from a synthesized netlist of 45,816, and 11,656 of the 16,441 cells added on the way are hold buffers.
Release 1.2 is to place at most 55,000 cells at the top, with at most half of 1.1's hold buffers, and no more cells in the tile than 1.1's 33,739.
This record counts the added cells of both levels by cause and traces the hold buffers to their causes, so that the fixes can go where the buffers come from.

Everything below was read from the build of runs/signoff_6.rst (commit 2c2d256), read-only, and nothing was rebuilt.
The top is release 1.0.1's top, which release 1.1 keeps, and the tile is release 1.1's ECO'd tile (build/eco), whose stages before the ECO are those of release 1.0.1's tile.
The scripts of commit f0c096f ran with ``make cell-causes cell-causes-fault hold-causes`` (scripts/cell_causes.mk), at one thread for the counts and at three for the timing sessions, beside a place-and-route run.

Counting
--------

``make cell-causes`` (scripts/cell_causes.mk) lists the instances of every stage database with scripts/stage_cells.tcl and reads each stage's log with scripts/cell_causes.py.
For the release build it was run with ``CELL_CAUSES_ENGINE=/var/cache/ro6/lstm_engine CELL_CAUSES_TILE=/var/cache/ro6/lstm_tile CELL_CAUSES_TILE_ECO=/var/cache/ro6/eco/build/lstm_tile``.
A stage's causes come from the tool's own lines (RSZ, CTS, GPL, TAP and DPL messages) and from the lines that the flow's scripts print, and their sum must equal the change in that stage's database, or the script fails and names the stage and the gap.
The floorplan database must hold the synthesized netlist's count (IFP-0105 less the macros), the hold buffers that the logs count must equal the ``hold`` instances of the final database, and the taps and fillers must match their own lines.
A missing log or database, or a stage without a line that it must print, fails the script.

Cells are counted as the flow's stage reports count them, without taps, end caps, fillers and macros.
Three causes print no count, so they are taken from the database.
The flow's own clock cells that print no line (nine trunk repeaters, three SRAM clock pin repeaters and one cloned clock gate at the top) are counted by their names.
The lockup latches of the top and the scan-out buffers of the tile are one per chain of reports/4_scan_chains.txt, checked against their names.
After stitching, global placement sweeps buffers and ties left without loads, and these (24 at the top, 3 in the tile) are the one figure that only the database gives, so the check of that stage confirms the port buffers and lockup latches by name and not the sweep.

Two counting rules came out of the cross-check.
Splitting a clock net into macro and register sinks (CTS-0011, "for registers") adds one buffer that no CTS-0018 line counts, one at the top and two in the tile.
The electrical repair that timing-driven placement runs (RSZ-0038 inside a GPL-0100 iteration) is part of that iteration's GPL-0109 count, and counted once.

::

   lstm_engine: synthesized 45816, final 62257, added 16441, hold buffers 11656 (port 408, placement 1075,
     swept -24, scan 16, electrical 1667, timing 8, tree 1634, clone 1, hold 11656)
   lstm_tile: synthesized 31768, final 33739, added 1971, hold buffers 1496 (tie 16, port 149,
     placement -250, swept -3, scan 2, electrical 2, timing 188, tree 359, hold 1496, eco 12)

.. table:: Cells added after synthesis by cause (build/cell_causes/report.txt)

   =============================================  ==============  ===============
   cause                                          top             tile
   =============================================  ==============  ===============
   synthesized netlist                            45,816          31,768
   port buffers (RSZ-0027, RSZ-0028)              +408            +149
   timing-driven placement (GPL-0109)             +1,075          -250
   swept after stitching (database)               -24             -3
   lockup latches, scan-out buffers               +16             +2
   tie cells (RSZ-0042 less the ties replaced)    0               +16
   electrical repair (RSZ-0038)                   +1,667          +2
   setup repair (RSZ-0040, RSZ-0045)              +8              +188
   clock tree buffers and inverters               +1,634          +359
   clock gates cloned                             +1              0
   hold buffers (RSZ-0032)                        +11,656         +1,496
   ECO round                                      0               +12
   placed cells of the final database             62,257          33,739
   =============================================  ==============  ===============

.. table:: Cells by stage

   ===================  ========  ==================================================================
   stage                top       causes at the top
   ===================  ========  ==================================================================
   4_global             47,291    ports 408, placement 1,075, swept 24, lockup latches 16
   4_place              48,839    electrical 1,548
   5_1_cts (tree)       50,429    tree 1,589, cloned gate 1
   5_1_cts (repair)     61,457    hold 10,908, electrical 70, tree 44, setup 6
   5_2_grt              62,257    hold 748, electrical 49, setup 2, tree 1
   5_3_route to final   62,257    none (the ECO round swapped flavours only)
   ===================  ========  ==================================================================

Counted from the flow's own lines over all stages, release 1.1's top has 11,656 hold buffers (10,908 at the tree stage and 748 at global route, none in the ECO round, which printed RSZ-0033) and its tile 1,496 (1,432 and 64).
Release 1.2's limit is therefore 5,828 at the top.

::

   5_1_cts.log  [INFO RSZ-0046] Found 5665 endpoints with hold violations.
                [INFO RSZ-0032] Inserted 10908 hold buffers.
   5_2_grt.log  [INFO RSZ-0046] Found 706 endpoints with hold violations.
                [INFO RSZ-0032] Inserted 748 hold buffers.
   5_4_eco.log  [INFO RSZ-0033] No hold violations found.

``make cell-causes-fault`` edits one log in a copy of the top's logs for each case of tests/cases/cell_causes and fails unless the script fails with the expected line.
It also removes a log.
All four cases failed as they must:

::

   FAIL lstm_engine 5_2_grt: the log counts 741 hold cells, the database added 748 by name
   FAIL lstm_engine 5_2_grt: no hold line in build/cell_causes/fault/hold_line_gone/logs/5_2_grt.log
   FAIL lstm_engine 5_1_cts_tree: the logged causes add 1546 cells, the database 1590 (50429 against 48839); gap 44
   FAIL log build/cell_causes/fault/missing_log/logs/5_3_route.log is missing

Hold buffers by endpoint
------------------------

scripts/hold_buffers.tcl reads the final database and follows each tree of ``hold`` buffers from its first buffer to the pins that it feeds.
The flow names every hold buffer ``hold`` and a number (the resizer's own names, at both repair stages), and no other cell has such a name.
A tree that feeds logic is put with the registers, SRAMs or ports that the logic reaches: 3,137 of the buffers at the SRAMs' write data sit in front of the bank feeders' merge logic.
A register's D pin counts as behind an input port when its logic cone reaches an input port before any register.

.. table:: Hold buffers of the final databases by the pins that they feed

   ===============================  ===========  ==========  ===========
   endpoint class                   top buffers  top trees   tile buffers
   ===============================  ===========  ==========  ===========
   scan SI pins                     5,557        3,703       939
   SRAM write data (wd_in)          4,303        3,892
   SRAM address (addr_in)           173          110
   SRAM write enable (we_in)        16           12
   SRAM chip enable (ce_in)         14           11
   register D behind input ports    1,101        645         539
   other register D pins            426          398         15
   tile input pins (feed\_, cfg\_)  66           66
   scan enable SE pins                                       3
   total                            11,656       8,837       1,496
   ===============================  ===========  ==========  ===========

The SRAMs have no write mask pin, so that group is empty.

Timing at the endpoints
-----------------------

``make hold-causes`` ran scripts/hold_timing.tcl, which read each final database with its extracted SPEF at FF (and at SS for setup) under the flow's constraints in mode ``flow`` and in sign-off's mode ``func``, and gave for the pins behind each tree the hold slack with the tree, the tree's own delay, the worst path's launching and capturing clock arrival, and setup slack at SS.
scripts/hold_causes.py made the tables below (build/cell_causes/lstm_engine_hold_causes.txt and lstm_tile_hold_causes.txt).
The slack without a tree is its slack less the tree's delay, which leaves out the load that the buffers take off the driver and is an estimate.
The mode ``flow`` at the final stage carries the extra 15 ps of hold uncertainty at the banks' and embedding input's clock pins, as the tree and global-route stages had it, and mode ``func`` is the same timing without it.
The top's sessions took 89 and 99 s with 4.0 GB, the tile's 47 and 45 s.

.. table:: The top at FF, ps (median unless marked; register clocks arrive at 290.5 ps on average)

   ==============================  =====  ================  ========================  ===============  =======  ======  =========
   endpoint class                  delay  slack with trees  without, flow p10/50/90   without, func    capture  launch  setup SS
   ==============================  =====  ================  ========================  ===============  =======  ======  =========
   scan SI                         14.5   14.1              -22.0 / -3.1 / 4.0        -2.3             290.1    287.5   163.3 min
   SRAM write data                 14.7   17.9              -16.5 / 1.8 / 22.4        15.6             292.0    284.5   13.0 min
   register D behind input ports   28.8   19.6              -28.1 / -15.2 / 8.5       -8.9             297.7    288.6   4.5 min
   other register D                13.9   15.0              -7.3 / 0.6 / 17.9         12.3             294.4    283.8   97.2 min
   SRAM address                    21.3   12.5              -28.8 / -10.9 / -2.7      -0.3             290.4    284.9   466.7 min
   tile input pins                 13.9   37.4              19.1 / 23.1 / 28.1        23.1
   ==============================  =====  ================  ========================  ===============  =======  ======  =========

Setup at SS is the worst at the class's pins in mode ``func`` and includes the hold buffers' own delay, which comes back to setup wherever they come out.

.. table:: SRAM clock pins against the launching registers of the paths into them, at FF, ps

   ===========  =========  ===========  =======  ===================  ===================  ============
   SRAM         clock pin  launch p50   buffers  without, flow p50    without, func p50    setup SS min
   ===========  =========  ===========  =======  ===================  ===================  ============
   u_bank_0     306.2      283.1        885      -4.8                 10.2                 23.3
   u_bank_1     290.4      295.9        608      -2.0                 13.0                 13.0
   u_bank_2     285.2      280.0        469      -0.3                 14.7                 126.2
   u_bank_3     294.5      276.1        644      0.2                  15.2                 81.9
   u_bank_4     280.3      276.7        277      0.1                  15.1                 87.5
   u_bank_5     294.4      304.9        622      18.0                 33.0                 86.5
   u_bank_6     286.9      306.5        132      4.7                  19.7                 93.5
   u_bank_7     292.0      310.4        283      0.2                  15.2                 156.1
   u_wbuf_0     283.1      297.1        480      9.5                  9.5                  60.5
   u_wbuf_1     282.5      297.0        102      5.6                  5.6                  69.1
   ===========  =========  ===========  =======  ===================  ===================  ============

.. table:: Registers behind the top's input ports, at FF, ps (the ports launch at the mean arrival, 288.6 ps, with a minimum input delay of 0)

   ===========  =======  =====  ===========  =================  =================  ============
   port         buffers  trees  capture p50  without, flow p50  without, func p50  setup SS min
   ===========  =======  =====  ===========  =================  =================  ============
   wgt_tdata    815      510    298.4        -5.1               -5.1               4.5
   emb_tdata    273      128    290.7        -25.7              -10.7              152.4
   rst_n        7        2      290.0        -9.2               -9.2               71.6
   emb_tuser    3        2      300.4        -17.0              -2.0               37.6
   emb_tlast    2        2      303.2        -14.1              0.9                40.9
   out_tready   1        1      287.1        -4.9               -4.9               154.0
   ===========  =======  =====  ===========  =================  =================  ============

Scan chains
-----------

Every chain is stitched by location alone (flow/scripts/global_place.tcl), so neighbours sit close together (2.5 um apart at the median of the buffered hops, within 8 um at the 90th percentile) but often behind different clock gates.
The gate of a flip-flop is the clock gate found by walking its clock net back through buffers and inverters, or the clock port for the ungated flip-flops.

.. table:: Scan neighbours by clock gate (hops from one scan flip-flop to the next)

   ==============================================  ==================  ================
   figure                                          top                 tile
   ==============================================  ==================  ================
   hops                                            14,229              2,793
   hops between clock-gate groups                  6,307               1,519
   buffered hops within a group (buffers)          133 (146)           18 (18)
   buffered hops between groups (buffers)          3,569 (5,410)       730 (903)
   hops between groups with each chain grouped     420                 56
   SI wire now and grouped, um (estimate)          49,764 and 55,859   8,000 and 9,032
   ==============================================  ==================  ================

At the buffered hops between groups, the capturing flip-flop's clock arrives 2.1 ps after the launching one's at the median and 16.1 ps after it at the 90th percentile, against 0.4 and 10.0 ps at the buffered hops within a group.
One hop in 60 within a group has a hold buffer, against more than half of the hops between groups (0.86 buffers a hop), so 97% of the SI buffers sit on hops between groups.
The 16 lockup latches need no hold buffer.
The grouped count keeps each chain's flip-flops and takes its gate groups one after another in the order of their centroid along the present chain, and the wire length is that order's.

Causes
------

The scan chains cause most of the buffers at both levels.
The stitching follows location and not clock, so 44% of the top's hops and 54% of the tile's cross from one clock gate to another, and the skew across a gate is enough to need a buffer at more than half of those hops.

The flow's extra 15 ps at the banks' clock pins and at the embedding input's registers causes most of the buffers at the SRAMs' write data and at ``emb_tdata``.
In mode ``func`` the write data would have 15.6 ps without any buffer at the median, against 1.8 ps in mode ``flow``.
Where the banks are clocked late against their feeders (u_bank_0 by 23 ps and u_bank_3 by 18 ps at FF), the clock adds to it: the tree stage clocks each SRAM from a copy of the leaf buffer nearest its clock pin, and at the tree stage u_bank_0 was at 575.6 ps and u_bank_5 at 610.9 ps at SS against a register mean of 527 ps.

The registers behind the input ports are clocked after the mean arrival from which the ports launch with a minimum input delay of 0: the weight stream's registers by 8 to 10 ps.
The flow takes delay buffers out of the port registers' clocks only until the latest one is within 10 ps after the mean (``clock_port_window``), which leaves them late.

The hold margins add to every class: the top repairs to 5 ps at the tree and global-route stages, and the tile to 10 ps.
The 66 buffers at the tiles' input pins have 19 to 28 ps to spare in the routed top and were needed only on the tree stage's estimates.

Fixes at the cause
------------------

The counts are estimates.
For each tree, the buffers needed for a target slack are the shortfall divided by the tree's own delay per buffer, summed and scaled by the ratio of the flow's count to the same model at the flow's own settings (1.23 at the top, 1.27 in the tile), because the flow repaired on placement estimates and the model reads the routed database.
The scan estimate uses the measured buffers per hop within and between groups.

.. table:: Fixes at the cause, ranked by the top's hold buffers that they remove

   ====  =======================================================  =============  ==========  ==========================================  =========================================
   rank  fix                                                      top buffers    tile        setup                                       sign-off hold at FF
   ====  =======================================================  =============  ==========  ==========================================  =========================================
   1     stitch each chain by clock gate, then by location        5,557 to 615   939 to 72   shift timing at 10 ns unaffected;           the 420 hops between groups keep
                                                                                             SI wire about 12% longer (estimate)         their buffers, so no check moves
   2     remove the flow-only 15 ps at the banks and the          11,656 to      no change   none                                        routed loss at the banks (up to 16 ps,
         embedding input, after fix 3                             8,631                                                                  runs/engine_route_3.rst) falls to the
                                                                                                                                         ECO round, so fix 3 must come first
   3     clock each SRAM no later than its feeders' median        11,656 to      none        the SRAM's input setup falls by the shift   reads from the SRAMs start earlier, with
         launch (up to 5 ps ahead, as setup allows)               10,012                     (24.7 ps at u_bank_0, 23.4 at u_bank_3),    158 ps of hold to spare on the release
                                                                                             capped at the setup slack plus the          1.0 build (runs/path_classes_1.rst)
                                                                                             buffers' delay less 10 ps
   4     clock the input registers at or ahead of the mean        11,656 to      1,496 to    ``wgt_tdata`` has 4.5 ps at SS with its     the port-register check of sign-off
         (8 ps earlier at the top, 15 ps in the tile)             11,327         1,288       buffers, about 33 ps without them           (41.65 ps) and the 28 ps early aim hold
   ====  =======================================================  =============  ==========  ==========================================  =========================================

Fixes 1 and 2 together leave about 3,216 hold buffers at the top (2,601 away from the scan inputs and 615 on them), within the 5,828 of release 1.2, and about 53,800 placed cells if no other cause grows.
All four leave about 2,254 at the top and 231 in the tile.
Lowering the margins would also cut the count (with fix 2, 8,631 at 5 ps, 6,958 at 2 ps and 5,908 at 0 ps at the top, and 1,496 at 10 ps against 751 at 2 ps in the tile) but moves no cause, and is not proposed.

The lines that each fix changes:

#. flow/scripts/global_place.tcl, lines 41 to 44: each member's key gets its clock gate ahead of the column, ``lappend keyed [list $gate $column $rank $inst]`` with the gate ranked by its centroid along the band, and ``lsort`` by the gate first, so that a chain takes one gate's flip-flops in a snake before the next gate's. The gate is the instance that drives the flip-flop's clock net through buffers, which the netlist already holds at this stage. The first member stays the one nearest the chain's scan_in port, because the inputs' setup was the worst class at 10.4 ps from ``scan_in[12]`` on the release 1.0 build (runs/path_classes_1.rst).
#. flow/constraints/lstm_engine.sdc, lines 51 to 65: the block ``if {!$routed_stage} { ... set_clock_uncertainty -hold 23 ... }`` and its comment come out. It was added for hold lost between global route and the extracted top at the banks' write data and behind the ``emb_*`` ports, and those are the late bank clocks of fix 3 and the late input registers of fix 4, so fixes 3 and 4 must land first and the reason goes with them.
#. flow/scripts/engine_clock_tree.tcl, lines 245 to 343: the SRAM's copy of the nearest leaf is kept, and a new setting (for example ``set clock_sram_aim 5.0`` in flow/lstm_engine/settings.tcl) sets how far ahead of the median arrival of the registers that drive the SRAM's inputs its clock pin must be. A pin that is later gets its copy from the leaf's parent net, as the early-register rounds do for registers.
#. flow/lstm_engine/settings.tcl, line 79 (``set clock_port_window 10.0``): for the registers that capture from input ports the window becomes an aim before the mean (for example ``set clock_input_register_aim -8.0``), and the early-register rounds of engine_clock_tree.tcl (``early_registers``) delay the other port registers as now. The tile's settings get the same line.

What was not checked
--------------------

No fix was built, so every count above is an estimate from release 1.1's routed databases, and the skew and wire length of a grouped chain are those of the present placement.
Setup was read at SS at the hold endpoints only, not over whole paths after a clock shift.
The top's timing read the tile's views of release 1.0.1 (lstm_tile/views), as the released top did, and the tile was timed alone with its own constraints.
The shift mode was not timed, and sign-off's FF hold check was not rerun.
