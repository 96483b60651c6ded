The frozen RTL's top routed, streamed and signed off whole
==========================================================

The top of runs/engine_cts_5.rst (placement of commit f667e6c, clock tree and global route with the flow scripts of commit 070287d, the signed-off tile of runs/tile_route_2.rst) was routed and finished in its build folder:

::

   make THREADS=10 -o build/lstm_engine/4_place.odb -o build/lstm_engine/5_1_cts.odb -o build/lstm_engine/5_2_grt.odb \
        -o build/lstm_tile/views/lstm_tile.lef -o build/lstm_tile/6_final.gds -o build/lstm_tile/6_final.odb build/lstm_engine/5_3_route.odb
   make THREADS=10 (the same -o list, and 5_3_route.odb) engine-gds engine-timing

Detailed routing
----------------

::

   iteration 0: 16266 violations, 1: 1932, 2: 1357, 3: 52, then 1, stubborn tiles iteration 6: 0
   cpu time = 14:57:25, elapsed time = 01:45:31, peak = 22883.55 (MB)
   reports/5_3_route.txt   drc_markers 0   unrouted_nets 0
   6_final 280 s, 6_gds 57 s

Against runs/engine_route_1.rst (2 h 48 min, three markers on the double-width trunk left after 64 iterations), the legal trunk with double spacing routed clean within the limit of 20 iterations in 1 h 46 min.

The flow's final reports (flow extraction)
------------------------------------------

::

   reports/6_final_func.txt    setup_wns_ps -1.3   setup_tns_ps -2.6   hold_wns_fast_ps -13.1   hold_wns_slow_ps -19.0
                               latency clk slow registers 14261 min_ps 506.7 mean_ps 545.1 max_ps 613.9 spread_ps 107.2
                               cells 60013   cell_area_um2 8969.0   utilization_pct 55.99
   reports/6_final_shift.txt   setup_wns_ps 4582.2   hold_wns_fast_ps -1.6

The setup miss runs from the scan lockup latches, which the tree builder had hung on a register leaf clocked 652 ps late at SS, across half a cycle to the tiles' scan_in.
The hold misses start at the embedding ports (emb_tuser, emb_tdata), whose registers are clocked up to 60 ps after the mean arrival that the port budgets reference, and at the bank feeders' paths into the state banks' write data.

Whole sign-off run
------------------

``signoff run signoff/lstm_engine.toml --record -j 6`` was run whole on this database from a checkout of commit e33c588 (the frozen RTL with the assertion guard of commit e973d7b), with this top's build folder as build/ (build/signoff/lstm_engine_2, 2 h 14 min):

::

   SIGNOFF FAIL lstm_engine (not signed off): 11 passed; failed: gatesim, rtl, placement, macros, grid, routing, power, drc,
   corners, parasitics, sdc, constrained, exceptions, record; open: ir, slack, clocks, electrical, levels;
   not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - class
     - checks
     - what was seen
   * - passed
     - lock, size, design, structure, coverage, bench, equiv, lvs, crossings, mutants, goals
     - equiv compared with scan_en and the tiles' scan_in at 0; lvs traced the GDS's metal to the cells' and macros' pins (the kit has no LVS deck)
   * - failed only because their pending rows had nothing left to cover
     - gatesim (24 of 24 runs), rtl, placement, macros, grid, routing, power, drc, corners, parasitics, sdc, constrained, exceptions, record
     - each passes on this database; the rows are removed. drc ran the deck on 310 of the die's 1,550 windows; 150,587 markers lie in 18 rules that stock blocks break too and are not judged, and no judged rule failed
   * - open: slack
     - 7 of 36 items
     - setup -1.3 ps at SS in func mode (3 endpoints, scan_lockup_3/Q to u_tile_1/scan_in[1]); hold -7.5 ps at SS and -2.0 ps at TT (3 endpoints, emb_tuser[1] to u_embed_input/final_step_q), -7.7 ps at FF (77 endpoints, g_column[5].u_bank_feeder/held_q[1][18] to u_bank_5/u_ram/wd_in[114]), the same in shift mode
   * - open: clocks
     - 2 of 10 items
     - clock slew 63.4 ps at TT on 4 of 14,261 pins (limit 60)
   * - open: electrical
     - 7 of 13 items
     - data slew over 0.32 ns on 75 to 86 pins at every corner (worst 0.459 ns at FF); 65 ports meet logic with no buffer between (out_tdata and others)
   * - open: ir
     - 2 of 2 items
     - could not run: the bump file's top row (y = 306.25 um) lay beyond the M9 straps' end; see below
   * - open: levels
     - 1 of 1 item
     - the tile's own passing run was not in this build folder; see below

The figures of runs/signoff.csv were written by ``--record`` (setup_slack_ns -0.001345, hold_slack_ns -0.007651, power_mw 124.958, cell_area_um2 8968.96, wire_length_um 672012, timed_endpoints 63114).

Runs of single checks on the same database
-------------------------------------------

- ir: the bump generator now moves a bump row that lies beyond the straps to the straps' end (flow/scripts/engine_bumps.tcl, split out of engine_pdn.tcl so that ``make engine-bumps`` rewrites the file from 3_pdn.odb alone; the top row moves from 306.25 to 305.649 um). ``signoff run --only ir`` (build/signoff/lstm_engine_ir): drop 2.68% on VDD and 2.61% on VSS, over the 2% limit, worst at the weight-read registers between the two weight buffers (u_weight_feeder/wire8300 at 252.6, 59.7 um). The floorplan estimate of the same generator reads 1.54% and 1.48% (reports/3_ir.txt), with cells at default activity.
- levels: with the tile's passing whole run (that of runs/tile_route_2.rst, on the same GDS and RTL) copied into build/signoff/lstm_tile, ``signoff run --only levels`` passes.

The project's scripts on this database
--------------------------------------

``make -k measure`` from the same checkout, and ``make measure-floorplan`` again once the tile's floorplan databases were in the build folder:

::

   FAIL flat_timing: flat setup at SS, WNS -22.1 ps; flat hold at FF, WNS -7.7 ps
   FAIL parasitics_SS: 8 drivers without parasitics
   FAIL clock_tree: insertion 619.9 ps, skew 79.3 ps at SS
        insertion_delay 619.9 ps at u_weight_feeder/g_read_field[0].field_q[24]$_DFF_P_/CLK (early 535.4 ps, mean 577.7 ps), limit 595.0
        clock_skew 79.3 ps, limit 100.0 (PASS)
   PASS gating_coverage: 97.4% of the engine's flip-flops are clock gated (93.4% of the top's 14,245, 99.9% in each tile)
   PASS vt_share: SLVT 3.4% of the engine's cells
   PASS power_ratio: full load 111.0366 mW; idle at 7.8% of full load; partial at 37.8% of full load
        (standard cells at TT; 99.2% of 332,551 drivers annotated from the VCDs; SRAMs 33.6 mW besides)
   PASS floorplan: lstm_tile starting_utilization 59.79%; lstm_engine starting_utilization 53.99%; tile channels 9.94 to 10.04 um, limit 12.0

``make scan-shift-engine GATE_STAGE=6_final`` shifted two seeds through all sixteen chains (2277 to 2289 flip-flops and one lockup latch each, 4,642 shift cycles) of the final netlist with the final tile netlist: ``SCAN_SHIFT PASS lstm_engine in 2268 s``.

Flat setup misses on the lockup latches' paths into the tiles' first scan flip-flops (16 endpoints), by more than the tile's Liberty view shows for the same paths (-1.3 ps).
The 8 drivers without parasitics are the last delay buffers of the SRAMs' former clock branches (for example u_bank_1/delaybuf_71_clk): the top's tree stage moves each SRAM to a clock buffer of its own and leaves the tree builder's delay chain to the SRAM driving nothing, so the SPEF has no net for it.
Those chains are clock buffers that still toggle; they are a weakness of the clock-tree stage, to be removed there.

The power run first read the VCDs under the bench's scope, which the replay bench of scripts/gate_activity.sh does not have, and failed on 0% annotation, as it must; POWER_SCOPE now defaults to the replay bench's scope.
The activity comes from the netlist at global route (make gate-activity with GATE_ENGINE_STAGE=5_2_grt), which detailed routing leaves unchanged.

ECO for the last misses
-----------------------

The ECO stage (flow/scripts/eco.tcl) was run on this database in a build folder of its own, and each attempt ended before a routed database:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - where it stopped
   * - 1
     - repair on the extracted parasitics as committed
     - DPL-0036: one hold buffer at an SRAM pin found no site within the legalizer's default reach; the stage now uses the level's placement limit, as the top's tree stage does
   * - 2
     - lockup latches on the clock net of the flip-flop that feeds each
     - DPL-0036 as above; the repair read the latches' setup to the tiles as -52.4 ps, since those nets are gated and later
   * - 3
     - the same with the placement limit
     - DRT-0222: the leaf that had clocked the latches drove nothing
   * - 4
     - latches on the tiles' trunk nets, loadless clock buffers taken out up the tree
     - RSZ-0074 in the repair: on the trunk the latches borrow time at D, which the repair read as slack 0 inside its 10 ps margin and tried to rebuffer; the latches are now moved after the repair
   * - 5
     - the same, latches moved after the repair
     - DRT-1231 after 8 minutes: two untouched flip-flops' scan-enable pins (u_embed_ring/g_group[2].entry_q[0][5], g_group[27].entry_q[0][98]) without an access point
   * - 6
     - the wires of the new cells' row neighbours taken up as well (2,057 cells, 4,304 nets)
     - DRT-1231 on the same pin
   * - 7
     - new cells padded by a site on either side during legalization
     - DRT-1231 on u_embed_ring/g_group[2].entry_q[0][5]/SE again, so neither the neighbours' wires nor the new cells' positions explain it; the next attempt is to read that pin's access in a session of its own

In every attempt that reached it, the repair inserted 584 to 589 hold buffers and brought hold at FF to +5.0 ps on the extracted parasitics.
On the trunk, a lockup latch opens half a cycle after its tile's clock pin and closes with it; the top's registers launch 500 ps or more after the edge, long after the latch has closed on it, so the latch takes the data at the falling edge and the tile at the next rising one.

The layout picture drawn from this database (runs/engine_route.png) was replaced by that of runs/engine_route_4.rst.

What this run leaves open: the ECO'd database, its sign-off and the flat figures on it; the electrical misses (data slew, port buffers) and the clock slew at TT, which no stage repairs yet; the drop over 2% at the weight-read registers; the dangling SRAM delay chains.
