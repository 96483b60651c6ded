Release 1.0.1: clean build of the flow commit
=============================================

``make signoff`` ran from commit e2f7741 on a new checkout with an empty build folder, from 12:36:45 to 15:04:38 UTC (2 h 28 min), with no stop and no manual step, and exited 0.
Both levels gave SIGNOFF PASS (tile 27 checks, top 29 checks), and every project script passed.
Commit e2f7741 is the last commit that changes the flow.
Its only change after commit cafedfd, the flow commit of runs/signoff_4.rst, is the resume path of ``make engine-eco`` (``RESUME_OLD``), which a clean build does not take.
Later commits change the hand-off scripts, which ``make signoff`` does not read, and the hand-off of the release was written at commit 77517e6 on this build (Hand-off).

Every database, netlist, abstract and timing view of this build is byte for byte the file of the build of runs/signoff_4.rst, the top's final database included.
So the clean flow rebuilds the signed-off databases of release 1.0.1, and the top's detailed route, final stage and ECO round have now run twice with equal outputs.
Every report of ``make measure`` and runs/signoff.csv came out the same as well.

Part times
----------

From build/signoff_times.txt:

::

   start 2026-12-26T12:36:45Z
   tile_tree          435 s exit 0
   tile_flow         1091 s exit 0    (beside engine_place)
   engine_place      1156 s exit 0
   tile_signoff      1263 s exit 0    (beside engine_flow)
   scan_shift_tile    164 s exit 0
   engine_flow       4168 s exit 0
   gate_activity     1034 s exit 0    (beside engine_signoff, as are the next four)
   measure           1486 s exit 0
   scan_shift_engine  572 s exit 0
   reset_x              2 s exit 0
   layout_picture      19 s exit 0
   engine_signoff    3081 s exit 0
   end 2026-12-26T15:04:38Z exit 0

   top stages   4_global 653 s   4_place 188 s   5_1_cts 274 s   5_2_grt 762 s   5_3_route 2,487 s   6_final 149 s
                5_4_eco 146 s   6_final 147 s   6_gds 30 s   timing 92 and 77 s
   tile stages  4_global 131 s   4_place 33 s   5_1_cts 129 s   5_2_grt 125 s   5_3_route 809 s   6_final 50 s

The top's ECO round swapped cells only, as in runs/signoff_4.rst, so no wire was routed again:

::

   eco: 1 drivers of nets over their slew limit, 1 swapped to SL
   eco: 50 launching registers and 7 cells on paths from ports, tile pins and R registers swapped to R for hold, 0 kept for their setup slack
   eco: 6 cells on paths under 0 at SS swapped to SL for setup, 1 kept for their hold slack
   eco: no cell added or moved, the routed wires stand (flavour swaps need none)

The top mirrored 19,586 instances at placement and 25,944 at the tree stage, and the tile 9,189 and 10,314, the same counts as before.

Runs compared
-------------

``make compare-builds`` sets each stage output of a second build folder (databases, netlists without their source attributes, guides, abstracts, timing views) against this build's:

::

   make compare-builds REPEAT_BUILD=/var/cache/alvaldi-clean4e     PASS compare_builds: 35 stage outputs the same
   make compare-builds REPEAT_BUILD=/var/cache/alvaldi-twinA       PASS compare_builds: 30 stage outputs the same

The first folder is the build of runs/signoff_4.rst.
Its tile stages and its top up to the detailed route (5_3_route.odb) were made by the clean run at commit 1058ee3.
Its top's first final stage (6_eco_input.odb), ECO round (5_4_eco.odb) and last final stage (6_final.odb, 6_final.v) were made by the rerun at commit cafedfd.
This build made all of them again, and the 35 files are equal, the top's 5_3_route.odb, 6_eco_input.odb, 5_4_eco.odb and 6_final.odb among them.
The second folder is the second run of the flow in runs/signoff_4.rst (commit 07c093a, every tile stage and the top through its global route).
The top's global-route database and guides have therefore come out the same in three runs, and its routed and final databases in two.

A second run of the top's detailed route from this build's global-route database was started at 14:02 and stopped at 14:16, once the comparison above had shown the route, final stage and ECO round repeated; it wrote no output that is compared here.

The sign-off reports (report.json) of the two builds differ only in the bench's run time and in the folder names that the mutants and drc items print.
The bench took 12.0 s at the tile and 12.9 s at the top (11.5 and 10.0 s in runs/signoff_4.rst), under the 40 s limit.

Sign-off
--------

::

   SIGNOFF PASS lstm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lstm_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=9123.6 wire_length_um=6.8281e+05 power_mw=177.35 period_ns=0.833 setup_slack_ns=0
            hold_slack_ns=0.002016 timed_endpoints=63110 exceptions=2 excepted_endpoints=0
   tile     setup +19.8 ps (func, SS), hold +4.2 ps (func, FF); 33,727 cells, 4,336.0 um2
   top      setup 0.0 ps (func, SS, lockup latches borrowing), hold +2.0 ps (FF); 62,257 cells, 9,123.6 um2
   port_skew/func/SS/clk  0.036054 ns (at most 0.04165), u_output_reader/stage_data_q[65]$_DFFE_PP_/CLK at 0.5244, mean 0.4883
   slew/func/TT           50.995 ps (at most 60), g_column[7].u_operand_feeder/cfg_slot_mask[1]$_DFF_P_/CLK
   drop     top VDD 0.74614 %, VSS 0.70857 % (at most 2.4) at u_wbuf_1/u_ram; tile VDD 0.46614 %, VSS 0.45757 % (at most 0.6)
   mutants  tile 28 of 30, control 15 of 20; top 28 of 30 (1 set aside), control 18 of 20 (1 proved equivalent, 1 set aside)
   coverage lines 739 of 739, branches 218 of 218 (top)
   SCAN_SHIFT PASS lstm_tile in 161 s (2 chains, 2,860 shift cycles)
   SCAN_SHIFT PASS lstm_engine in 560 s (16 chains, 4,642 shift cycles)
   RESET_X PASS in 1 s (28 control outputs sampled in 4,803 cycles)

The top's placement read setup +12.9 ps at SS (TNS 0) and hold +15.2 ps at SS (build/lstm_engine/reports/4_place_summary_func.txt).

The project's measurements on the final databases (build/measure), each report equal to that of runs/signoff_4.rst:

::

   PASS flat_timing: flat setup at SS, WNS 0.0 ps; flat hold at FF, WNS 2.0 ps
   PASS path_classes: setup at SS by class, worst 0.0 ps (into lockup latches), 9 of 16 lockup latches borrowing
        up to 100.5 ps, flip-flop to flip-flop 40.4 ps; hold at FF by class, worst 2.0 ps (top flip-flop to flip-flop)
   PASS clock_tree: insertion 566.0 ps, skew 89.3 ps at SS
   PASS power_ratio: full load 110.4250 mW; idle at 7.3% of full load; partial at 37.5% of full load
        (standard cells at TT with gate-level activity; the SRAMs' 33.5894 mW are apart)
   PASS gating_coverage: 97.4% of the engine's 36,605 flip-flops are clock gated
   PASS vt_share: SLVT 3.6% of the engine's cells
   PASS floorplan: 59.79% and 53.99% starting utilization; channels 9.94 to 10.04 um

``make layout-picture`` wrote runs/engine_layout_4.png and its detail again, byte for byte the committed files.

Worst margin of each path class
-------------------------------

Flat through both levels, mode func, setup at SS and hold at FF (scripts/path_classes.tcl, build/measure/path_classes_SS.rpt and _FF.rpt):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - class
     - setup (ps)
     - hold (ps)
   * - top flip-flop to flip-flop
     - +40.4
     - +2.0
   * - into the lockup latches
     - 0.0 (9 of 16 borrow, at most 100.5 ps)
     - +119.7
   * - out of the lockup latches
     - +301.8
     - +341.4
   * - into the top's clock gates
     - +357.3
     - +39.1
   * - top to tile pin
     - +127.5
     - +16.8
   * - tile pin to top
     - +340.5
     - +4.7
   * - tile to tile
     - no paths
     - no paths
   * - into the SRAMs
     - +13.0
     - +2.2
   * - out of the SRAMs
     - +225.5
     - +163.9
   * - inputs
     - +17.1
     - +10.3
   * - outputs
     - +120.5
     - +65.1
   * - inside a tile
     - +19.8
     - +7.7

The worst path of each class is named in runs/signoff_4.rst, from the same reports.
The SRAM classes rest on typical-only macro models with a 10% derate and are estimates.

Release runs
------------

Both release runs ran on the final databases in the build's checkout at commit e2f7741, side by side from 15:04 to 15:57 UTC, with their outputs in build/signoff_release.
Each read this build's runs/signoff.csv in its record check, whose content equals the committed file.

::

   signoff run signoff/lstm_tile.toml --release -j 2     1,570 s   PASS  record   19 of 19 items passed
                                                                  SIGNOFF PASS lstm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/lstm_engine.toml --release -j 11  3,146 s   PASS  record   19 of 19 items passed
                                                                  SIGNOFF PASS lstm_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

``make handoff`` first ran on the final databases in the build's checkout at commit e2f7741, beside the release runs, at ``-j2``, in 436 s.
It wrote 25 files with a manifest that names commit e2f7741, each equal to that of the hand-off of runs/signoff_4.rst apart from the manifest's commit, the date line of each SPEF file and the date records (BGNLIB, BGNSTR) of each GDS file.
``make handoff-compare`` passed its 64 figures at SS and FF and 10 fF, and the keep-out and tile comparisons passed as in runs/signoff_4.rst.

The comparison was then extended to TT and to 2.88 and 46.08 fF on every output (runs/handoff_loads_1.rst), and it failed on that hand-off with 27 of 288 figures beyond the margins.
Above 10 fF the latest clock-to-output delay was optimistic on every output group, by up to 27.2 ps on ``wgt_tready`` at FF and 46.08 fF, because the tables kept write_timing_model's slope away from 10 fF.
The Liberty writer now sets every value of a clock-to-output table to the flat latest delay at its own load, takes the hold margins over all loads at SS, TT and FF, and raises the two values around 10 fF until the table's line meets the delay timed there (runs/handoff_loads_2.rst).
``make handoff`` then ran again on the same build at commit 77517e6, whose flow, constraints and RTL equal those of e2f7741, from 16:09 to 16:41 UTC:

::

   make -j5 handoff                                  1,166 s   25 files, manifest at commit 77517e6
   make -j5 handoff-compare                            384 s   PASS handoff_compare: 288 figures compared, 0 optimistic beyond the margins
   make handoff-compare-fault handoff-liberty-fault      3 s   handoff_compare failed on the four bad inputs, as it must
                                                               handoff_liberty stopped on both bad inputs, as it must
   make handoff-keepout handoff-keepout-fault            2 s   PASS keepout_check: 67 items
                                                               keepout_check failed on all 5 wrong abstracts and the missing one, as it must
   make -j4 handoff-tile-compare                       216 s   PASS tile_pin_compare: 2000 pins at SS, 51 optimistic rows
                                                               PASS tile_pin_compare: 2000 pins at FF, 53 optimistic rows

Only the six Liberty files and the margins differ from the first hand-off.
The writer raised 3, 23 and 7 output edges of the top at SS, TT and FF, and 172, 145 and 101 of the tile, by at most 0.13 ps.
The nearest figures to their margins are the earliest outputs, ``out_tlast`` at SS and 46.08 fF with 163.6 ps against 175.0 ps, and ``emb_tready`` at FF and 46.08 fF with 64.6 ps against 72.0 ps.
The margins are 117 to 208 ps at SS, 86 to 140 ps at TT and 67 to 105 ps at FF, each set at 92.16 fF.
In the tile comparison the flow's tile views stay optimistic inside the top by up to 97.9 ps for setup (``cfg_h_shift`` at SS) and 82.2 ps for hold (``res_c`` at SS), and flat timing passes each of those paths.

Resumed ECO round
-----------------

``make engine-eco`` was resumed once in a scratch copy of this build, with the top's first final database put back and flow/scripts/detail_route.tcl changed after the route, so that the routed top would be out of date:

::

   make THREADS=11 ROUTE_THREADS=14 -o build/lstm_engine/5_3_route.odb -o build/lstm_tile/views_cts/lstm_tile.lef \
        -o build/lstm_tile/views/lstm_tile.lef -o build/lstm_tile/6_final.gds engine-eco RESUME_OLD="<the same four files>"
   make --no-print-directory -o build/lstm_engine/5_3_route.odb -o build/lstm_tile/views_cts/lstm_tile.lef -o build/lstm_tile/views/lstm_tile.lef -o build/lstm_tile/6_final.gds engine-gds engine-timing
   exit 0 498 s

No route ran, and 5_4_eco.odb, 6_final.odb and 6_final.v came out byte for byte those of this build.
A first trial named only the top's route in ``RESUME_OLD``, and its sub-make began to route the tile again, because the changed script is the tile's too, so every file passed with ``-o`` must be named there.

Items of this release
---------------------

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - item
     - what shows it
     - record
   * - 1. top Liberty optimistic
     - Liberty written from flat timing, its output tables at every load; ``make handoff-compare`` passing on this build at SS, TT and FF and three loads, and failing on a shifted arc and on one optimistic above 10 fF; tile models compared
     - runs/handoff_liberty_1.rst, runs/handoff_loads_1.rst, runs/handoff_loads_2.rst, this record (Hand-off)
   * - 2. builds not repeatable
     - placement and tree stage twice from one database, byte-equal; this build equal to two earlier runs in every stage output, the top's routed and final databases included
     - runs/repeat_1.rst, this record (Runs compared)
   * - 3. release tag
     - the README names each release by its commit; no tag is claimed
     - README (Releases)
   * - 4. ring group 24 mutant
     - H = 200 sequence in ``odd``; bench 12.9 s at the top and 12.0 s at the tile in this build's sign-off
     - runs/mutant_ring24_1.rst, this record
   * - 5. worst register margins
     - ``make measure`` reports each path class
     - runs/path_classes_1.rst, this record (Worst margin of each path class)
   * - 6. keep-out
     - ``make handoff-keepout`` on this build's hand-off
     - runs/keepout_1.rst, this record (Hand-off)
   * - 7. layout picture
     - ``make layout-picture`` in make signoff; runs/engine_layout_4.png and its detail, unchanged
     - runs/signoff_4.rst, this record
   * - 8. clock margins
     - skew 89.3 ps and port-register spread 36.1 ps, both inside the tree stage's aims
     - runs/clock_aims_1.rst, this record (Sign-off)
   * - clean ``make signoff`` of the flow commit
     - this build, exit 0, SIGNOFF PASS at both levels and ``--release`` at both levels
     - this record

Not run and open
----------------

* The flow's tile views stay optimistic inside the top, and flat timing is the check that agrees (runs/handoff_liberty_1.rst).
* The top's Liberty was not compared against flat timing at loads other than 2.88, 10 and 46.08 fF or in mode ``shift``, and between index points a table can read about 0.1 ps under the flat delay (runs/handoff_loads_2.rst).
* The bump pattern cannot be drawn as 16 um pads (runs/keepout_1.rst).
* The incremental ECO route's DRT-1231 was not met here, because the round routed nothing, and its cause is not known.
