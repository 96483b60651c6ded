Where release 1.1's standard-cell power goes
============================================

Release 1.2 must bring the engine's full-load standard-cell power at TT from the 110.9 mW of release 1.1 (runs/signoff_6.rst) to 102.0 mW, a cut of 8.9 mW or 8.0%, with idle and partial load still within 15% and 40% of the new full load.
This run splits release 1.1's power at each load by level, unit and class, so that the candidate fixes can be weighed against what they can reach.

``make -f Makefile -f scripts/power_split.mk power-split`` and ``power-split-fault`` (scripts/power_split.tcl, commit a36e1e6) were run on the build of runs/signoff_6.rst, read-only.
The final netlists and TT SPEF files of the ECO'd tile and of the top, the gate-level activity of the three loads and the power_ratio reports were linked from that build's build/eco/build into an empty build folder, so that nothing was rebuilt.
Each session is that of ``make measure-power``: both netlists, the top's SPEF and the tile's SPEF on each of the eight copies, the top's constraints in mode ``func`` with propagated clocks, and the VCD of the load read onto the net drivers.
The VCD reading moved from scripts/power_ratio.tcl into scripts/power_activity.tcl, which both scripts now source, and power_ratio's full-load report on this build is byte for byte that of runs/signoff_6.rst after the move.
Each load took 5 to 6.5 min at two threads (build/power_split/runtime.txt: 765 s for full load and idle one after the other, 302 s for partial load), beside a place-and-route run.

How the power is split
----------------------

Every leaf cell of the session is counted once, with the power that OpenSTA finds for it, and the SRAM macros are left out as in power_ratio.
A cell's level is the tile copy that holds it, or the top.
Its unit is the first-level instance of the RTL that its name starts with.
Clock tree buffers named after a unit's gated clock (``clkbuf_3_1__f_u_lanes/...``) and gate clones (``clone_1_u_output_reader_...``) go to that unit.
Cells that the flow added without hierarchy (hold, repair and port buffers, and the clock distribution of the top and of the tile's root) are counted in a row of their own, "(no hierarchy)".

.. table:: Classes and how a cell is placed in one, in this order

   ==============================  ==========================================================================================
   class                           cells
   ==============================  ==========================================================================================
   registers                       flip-flops and latches (``all_registers -cells``), the lockup latches included
   clock gates                     cells that the library marks as clock gates (ICG)
   clock tree                      cells whose every output is a clock pin, the test of OpenSTA's own clock group, and buffers
                                   or inverters named by the tree stages (``clkbuf_``, ``delaybuf_``, ``clock_pad_``,
                                   ``clock_early_``, ``clock_delay_``, ``clock_trunk_``, ``clock_sram_``, ``_split``, ``_repeat``)
   hold buffers                    ``holdN``, from ``repair_timing -hold``
   repair buffers                  ``rebufferN``, ``splitN``, ``wireN``, ``load_slewN``, ``fanoutN``, ``max_capN`` and ``placeN``
                                   (the electrical repair inside timing-driven global placement)
   tie cells and port buffers      ``inputN``, ``outputN``, ``scan_out_buffer_N``, TIE, TAPCELL, FILLER and DECAP cells
   combinational logic             every other cell with a synthesized name (hierarchical, ``_N_`` or ``clone_N_``)
   unclassified                    anything else, listed by name in the report; none at any load
   ==============================  ==========================================================================================

The clock-pin power of the registers is found in a second pass of the same session.
Every pin of every register except its clock pin is held at zero toggles at its own duty, and the internal power that the register then has is that of its clock pin's ``internal_power`` groups.
That share is taken from the register's internal power and counted in the clock network, with the clock tree and the clock gates.
The split cannot reach inside the Liberty tables: the clock-to-output energy of a switching output is an output table of the register and stays with the registers, and a clock pin table conditioned on the data (``when``) is counted at the data's duty.
No register had more clock-pin power in the second pass than internal power in the first.

A cell's switching power is that of the nets its outputs drive.
For the clock network it is split into wire and pins in proportion to each net's wire capacitance (from the SPEF) and pin capacitance.

The weight and operand broadcasts are traced from the tile pins ``feed_weight`` and ``feed_elem`` of each copy back through buffers and inverters to the top's driving cell, then forward from those cells through every buffer and inverter to the first cells that use the value (the port tree).
The tile registers both values near its pins (the elements behind the slot mask), and a second tree starts at the first registers behind the port tree's loads, at most two gates deep, and runs to the lanes (the register tree).
A tree's power is the switching of its drivers' nets and the whole power of its buffers and inverters, and the cells that use the value are shown apart as whole cells, since the share of a load's power that its input pin causes cannot be split off.

The script fails when the classes miss the session's standard-cell power or the total of the load's power_ratio report by more than 0.1 mW, when one of the five main classes is empty, and on a missing input, an annotation below 95% or a power_ratio report without a total of the same load.
The classes are added in double precision and OpenSTA adds its total in single precision, so the sums are 0.0074 mW (full load), 0.0035 mW (partial) and 0.0028 mW (idle) above the reported totals.

::

   PASS reference_total: classes sum to 110.8678 mW, power_ratio reports 110.8604 mW, tolerance 0.1 mW
   PASS power_split_workload: 110.8678 mW; clock network 37.9%, hold buffers 2.3%, broadcast trees 3.0%
   PASS reference_total: classes sum to 41.4657 mW, power_ratio reports 41.4622 mW, tolerance 0.1 mW
   PASS power_split_partial: 41.4657 mW; clock network 49.0%, hold buffers 3.7%, broadcast trees 3.3%
   PASS reference_total: classes sum to 8.0281 mW, power_ratio reports 8.0253 mW, tolerance 0.1 mW
   PASS power_split_idle: 8.0281 mW; clock network 90.4%, hold buffers 0.0%, broadcast trees 0.0%

``make power-split-fault`` saw the script fail on both wrong inputs of tests/cases/power_split, a power_ratio report that stopped before its total, and a full-load report with the total of the build of runs/signoff_3.rst (110.2872 mW):

::

   FAIL reference: tests/cases/power_split/no_total.rpt gives no standard-cell power of the workload load
   FAIL reference_total: classes sum to 110.8678 mW, power_ratio reports 110.2872 mW, tolerance 0.1 mW

Results
-------

.. table:: Totals and shares of each load

   =========  ================  ===================  =============  ============  ===============
   load       power_ratio (mW)  sum of classes (mW)  clock network  hold buffers  broadcast trees
   =========  ================  ===================  =============  ============  ===============
   full load  110.8604          110.8678             37.9%          2.3%          3.0%
   partial    41.4622           41.4657              49.0%          3.7%          3.3%
   idle       8.0253            8.0281               90.4%          0.0%          0.0%
   =========  ================  ===================  =============  ============  ===============

.. table:: Standard-cell power by class, mW (share of the load)

   ================================  ======  ===============  ==============  =============
   class                             cells   full load        partial         idle
   ================================  ======  ===============  ==============  =============
   clock tree buffers and inverters  4410    25.64 (23.1%)    13.16 (31.7%)   5.64 (70.2%)
   clock gates                       457     0.66 (0.6%)      0.29 (0.7%)     0.06 (0.7%)
   register clock pins (internal)    36621   15.69 (14.1%)    6.87 (16.6%)    1.56 (19.4%)
   registers, the rest               36621   12.08 (10.9%)    4.02 (9.7%)     0.10 (1.3%)
   combinational logic               265815  52.01 (46.9%)    14.41 (34.7%)   0.54 (6.7%)
   hold buffers                      18343   2.51 (2.3%)      1.53 (3.7%)     0.00 (0.0%)
   repair buffers                    4744    1.80 (1.6%)      0.88 (2.1%)     0.13 (1.6%)
   tie cells and port buffers        1779    0.48 (0.4%)      0.30 (0.7%)     0.00 (0.0%)
   unclassified                      0       0.00 (0.0%)      0.00 (0.0%)     0.00 (0.0%)
   clock network (first three rows)  4867    41.99 (37.9%)    20.32 (49.0%)   7.25 (90.4%)
   sum of classes                    332169  110.87 (100.0%)  41.47 (100.0%)  8.03 (100.0%)
   ================================  ======  ===============  ==============  =============

.. table:: Class by level, mW (share of the load)

   =======================================  ======  =============  =============  ============
   level and class                          cells   full load      partial        idle
   =======================================  ======  =============  =============  ============
   top, clock tree buffers and inverters    1610    8.34 (7.5%)    6.49 (15.7%)   4.28 (53.3%)
   top, clock gates                         129     0.18 (0.2%)    0.12 (0.3%)    0.06 (0.7%)
   top, register clock pins (internal)      14261   4.13 (3.7%)    3.15 (7.6%)    1.54 (19.1%)
   top, registers, the rest                 14261   3.23 (2.9%)    1.57 (3.8%)    0.04 (0.5%)
   top, combinational logic                 37375   5.35 (4.8%)    2.59 (6.3%)    0.25 (3.1%)
   top, hold buffers                        6775    1.28 (1.2%)    1.07 (2.6%)    0.00 (0.0%)
   top, repair buffers                      1696    0.93 (0.8%)    0.49 (1.2%)    0.13 (1.6%)
   top, tie cells and port buffers          411     0.21 (0.2%)    0.21 (0.5%)    0.00 (0.0%)
   tiles, clock tree buffers and inverters  2800    17.30 (15.6%)  6.67 (16.1%)   1.36 (16.9%)
   tiles, clock gates                       328     0.48 (0.4%)    0.17 (0.4%)    0.00 (0.0%)
   tiles, register clock pins (internal)    22360   11.56 (10.4%)  3.72 (9.0%)    0.02 (0.3%)
   tiles, registers, the rest               22360   8.85 (8.0%)    2.45 (5.9%)    0.06 (0.8%)
   tiles, combinational logic               228440  46.65 (42.1%)  11.82 (28.5%)  0.29 (3.6%)
   tiles, hold buffers                      11568   1.24 (1.1%)    0.46 (1.1%)    0.00 (0.0%)
   tiles, repair buffers                    3048    0.87 (0.8%)    0.40 (1.0%)    0.01 (0.1%)
   tiles, tie cells and port buffers        1368    0.26 (0.2%)    0.10 (0.2%)    0.00 (0.0%)
   =======================================  ======  =============  =============  ============

.. table:: Standard-cell power by level, mW (share of the load)

   ===================  ======  =============  =============  ============
   level                cells   full load      partial        idle
   ===================  ======  =============  =============  ============
   top                  62257   23.65 (21.3%)  15.68 (37.8%)  6.28 (78.2%)
   u_tile_0             33739   11.40 (10.3%)  6.29 (15.2%)   0.22 (2.7%)
   u_tile_1             33739   11.12 (10.0%)  6.27 (15.1%)   0.22 (2.7%)
   u_tile_2             33739   11.17 (10.1%)  6.42 (15.5%)   0.22 (2.7%)
   u_tile_3             33739   10.19 (9.2%)   5.92 (14.3%)   0.22 (2.7%)
   u_tile_4             33739   10.15 (9.2%)   0.22 (0.5%)    0.22 (2.7%)
   u_tile_5             33739   11.20 (10.1%)  0.23 (0.5%)    0.22 (2.7%)
   u_tile_6             33739   10.88 (9.8%)   0.22 (0.5%)    0.22 (2.7%)
   u_tile_7             33739   11.10 (10.0%)  0.22 (0.5%)    0.22 (2.7%)
   tiles, eight summed  269912  87.21 (78.7%)  25.78 (62.2%)  1.75 (21.8%)
   ===================  ======  =============  =============  ============

.. table:: Units of the top, mW (share of the load)

   =============================================  =====  ===========  ============  ============
   unit                                           cells  full load    partial       idle
   =============================================  =====  ===========  ============  ============
   u_weight_feeder                                5591   7.06 (6.4%)  3.96 (9.5%)   0.30 (3.8%)
   (no hierarchy)                                 9315   6.64 (6.0%)  5.93 (14.3%)  4.09 (50.9%)
   bank feeders, eight                            20203  3.68 (3.3%)  1.79 (4.3%)   0.67 (8.3%)
   operand feeders, eight                         2628   3.45 (3.1%)  1.53 (3.7%)   0.14 (1.7%)
   u_embed_ring                                   18427  2.02 (1.8%)  1.74 (4.2%)   0.16 (2.0%)
   u_sequencer                                    803    0.39 (0.4%)  0.39 (0.9%)   0.34 (4.2%)
   u_embed_input                                  1087   0.15 (0.1%)  0.15 (0.4%)   0.48 (6.0%)
   u_output_reader                                2345   0.14 (0.1%)  0.13 (0.3%)   0.11 (1.3%)
   SRAM wrappers (u_bank_0 to 7, u_wbuf_0 and 1)  1849   0.13 (0.1%)  0.05 (0.1%)   0.00 (0.0%)
   u_reset_pipe                                   9      0.00 (0.0%)  0.00 (0.0%)   0.00 (0.1%)
   =============================================  =====  ===========  ============  ============

.. table:: Units of the tile, eight tiles summed, mW (share of the load)

   ==============  ======  =============  =============  ============
   unit            cells   full load      partial        idle
   ==============  ======  =============  =============  ============
   u_lanes         116024  68.78 (62.0%)  17.18 (41.4%)  0.27 (3.3%)
   (no hierarchy)  16216   8.02 (7.2%)    4.37 (10.5%)   1.20 (14.9%)
   u_cells         133008  6.20 (5.6%)    2.31 (5.6%)    0.25 (3.1%)
   u_input         2784    3.11 (2.8%)    1.37 (3.3%)    0.00 (0.1%)
   u_control       1880    1.11 (1.0%)    0.56 (1.4%)    0.03 (0.4%)
   ==============  ======  =============  =============  ============

At partial load the four upper tiles draw 0.22 mW each, as at idle, while the top keeps 15.68 mW, two thirds of its full-load power, because its clock distribution, weight feeder and embedding ring keep running.
The top's row without hierarchy holds its clock distribution (4.20 mW at full load), hold buffers (1.28 mW), repair buffers (0.93 mW), port buffers and lockup latches.

Clock network
-------------

.. table:: Clock network by level, mW: full load by part, and the totals at partial load and idle

   =================================  =====  ========  ==============  =============  =======  =========  =======  ====
   level and cells                    cells  internal  wire switching  pin switching  leakage  full load  partial  idle
   =================================  =====  ========  ==============  =============  =======  =========  =======  ====
   top, tree buffers and inverters    1610   5.36      1.17            1.72           0.10     8.34       6.49     4.28
   top, clock gates                   129    0.10      0.01            0.07           0.00     0.18       0.12     0.06
   top, register clock pins           14261  4.13      0.00            0.00           0.00     4.13       3.15     1.54
   tiles, tree buffers and inverters  2800   11.80     1.86            3.48           0.15     17.30      6.67     1.36
   tiles, clock gates                 328    0.30      0.03            0.15           0.00     0.48       0.17     0.00
   tiles, register clock pins         22360  11.56     0.00            0.00           0.00     11.56      3.72     0.02
   =================================  =====  ========  ==============  =============  =======  =========  =======  ====

.. table:: Clock tree cells by the flow step that named them, mW

   ==========================================  =====  =========  =======  ====
   level and cells                             cells  full load  partial  idle
   ==========================================  =====  =========  =======  ====
   top, copies split off or repeated for slew  10     0.16       0.16     0.18
   top, tree buffers named leaf                514    2.10       2.12     1.71
   top, other tree buffers (clkbuf)            810    4.33       2.51     0.89
   top, tree delay buffers (delaybuf)          38     0.66       0.66     0.66
   top, tile trunk buffers                     9      0.24       0.24     0.24
   top, insertion delay padding                216    0.56       0.50     0.30
   top, SRAM clock buffers                     13     0.29       0.29     0.29
   tiles, tree buffers named leaf              344    2.93       1.48     0.02
   tiles, other tree buffers (clkbuf)          2328   12.83      4.02     0.52
   tiles, tree delay buffers (delaybuf)        128    1.54       1.18     0.82
   ==========================================  =====  =========  =======  ====

The clock buffers' own internal power is the largest part of the clock network at every load: 17.2 of 25.6 mW in the tree at full load, against 8.2 mW for charging the clock wires and pins together.
Each tile has 350 clock tree cells, all BUFx12_ASAP7_75t_SL because the tile's settings list no other clock buffer, for 2,795 registers and 41 clock gates, about eight registers a buffer.
The cell array's 14 gated clocks have 192 of them and the lane array's 26 gated clocks 118, each a tree of several levels of the largest buffer, and the rest form the tile's root trees and its 16 delay buffers.
At full load the lane array's trees take 10.7 mW in the eight tiles, the root trees and delay buffers 5.6 mW, and the cell array's trees, whose clocks are gated off most of the time, 1.0 mW.
At idle the clock network is 90.4% of the load, and the top's clock distribution without hierarchy (trunk, padding, delay and SRAM clock buffers, and the top's ungated tree) is 3.94 mW of the 8.03 mW.

Broadcast trees
---------------

.. table:: Weight broadcast, mW

   ================================================  =====  =========  =======  =====
   part                                              cells  full load  partial  idle
   ================================================  =====  =========  =======  =====
   port: tile hold buffers                           1032   0.472      0.237    0.000
   port: tile loads, whole cells                     256    0.673      0.338    0.001
   port: tile port and scan-out buffers              256    0.116      0.059    0.000
   port: top synthesized buffers and inverters       276    0.200      0.049    0.000
   port: top drivers, switching                      256    0.093      0.050    0.000
   port: top hold buffers                            56     0.024      0.010    0.000
   port: top loads, whole cells                      256    0.600      0.326    0.036
   port: top repair buffers                          33     0.107      0.106    0.000
   register: tile synthesized buffers and inverters  256    0.376      0.189    0.000
   register: tile drivers, switching                 256    0.103      0.052    0.000
   register: tile hold buffers                       56     0.024      0.012    0.000
   register: tile loads, whole cells                 1528   3.345      1.042    0.004
   register: tile port and scan-out buffers          8      0.010      0.005    0.000
   register: tile repair buffers                     256    0.722      0.362    0.000
   register: top port and scan-out buffers           8      0.015      0.007    0.000
   register: top repair buffers                      8      0.013      0.006    0.000
   tree without its loads                                   2.277      1.143    0.001
   ================================================  =====  =========  =======  =====

.. table:: Operand broadcast, mW

   ================================================  =====  =========  =======  =====
   part                                              cells  full load  partial  idle
   ================================================  =====  =========  =======  =====
   port: tile synthesized buffers and inverters      256    0.127      0.028    0.000
   port: tile hold buffers                           256    0.110      0.026    0.000
   port: tile loads, whole cells                     256    0.167      0.041    0.001
   port: tile port and scan-out buffers              256    0.116      0.024    0.000
   port: top synthesized buffers and inverters       281    0.118      0.026    0.000
   port: top drivers, switching                      256    0.159      0.034    0.000
   port: top hold buffers                            38     0.014      0.004    0.000
   port: top loads, whole cells                      256    0.563      0.203    0.019
   register: tile synthesized buffers and inverters  272    0.146      0.037    0.000
   register: tile drivers, switching                 256    0.212      0.061    0.000
   register: tile hold buffers                       32     0.014      0.000    0.000
   register: tile loads, whole cells                 512    0.921      0.298    0.001
   register: tile repair buffers                     16     0.027      0.000    0.000
   tree without its loads                                   1.043      0.240    0.000
   ================================================  =====  =========  =======  =====

Each tile takes its weight and its elements from its own column's operand feeder at the top (32 driving cells a tile for each), so the top's part of both broadcasts is short and costs 0.72 mW at full load together.
The weight passes 129 hold buffers at each tile's pins (1,032 in the eight tiles, 0.47 mW at full load), the elements 32 (0.11 mW).
Inside the tile the weight's register tree runs from the 32 input registers to 1,528 cells, the lanes' weight registers among them, over 6.5 pF of wire against 1.4 pF of pins, with 256 repair buffers (0.72 mW).
Both trees together, without the cells that use their values, take 3.32 mW at full load, 1.38 mW at partial load and nothing at idle.

Where the power goes at full load
---------------------------------

No single cell is large: the highest is the top's delay buffer ``delaybuf_35_clk`` at 0.040 mW, and the highest nets are the top's clock nets (``delaynet_35_clk``, 0.029 mW at 2.40 toggles/ns and 49.9 fF).
The power lies in groups, and these ten hold 88.5 mW of the 110.9 mW (tiles summed over the eight copies, from the report's table by unit and class):

.. table:: The ten largest groups at full load

   ===  ==================================================================  =======  =====
   #    group                                                               mW       share
   ===  ==================================================================  =======  =====
   1    lane array, combinational logic (tiles)                             42.45    38.3%
   2    lane array, clock trees behind its 26 clock gates (tiles)           10.68    9.6%
   3    lane array, register clock pins (tiles)                             8.47     7.6%
   4    lane array, registers without their clock pins (tiles)              6.79     6.1%
   5    tile root clock trees and delay buffers, no hierarchy (tiles)       5.64     5.1%
   6    top clock distribution, no hierarchy                                4.20     3.8%
   7    cell array, combinational logic (tiles)                             3.29     3.0%
   8    weight feeder, combinational logic (top)                            2.68     2.4%
   9    hold buffers, both levels                                           2.51     2.3%
   10   repair buffers, both levels                                         1.80     1.6%
   ===  ==================================================================  =======  =====

The weight feeder's clock tree (1.78 mW) and the tile input unit's register clock pins (1.55 mW) come next.
The clock network takes 37.9% of full load, 49.0% of partial load and 90.4% of idle; the hold buffers 2.3%, 3.7% and 0.0%; the broadcast trees without their loads 3.0%, 3.3% and 0.0%.

What this suggests for release 1.2
----------------------------------

The cut must also hold partial load to 40% of the new full load: at 102.0 mW that is 40.8 mW, 0.7 mW below today's 41.47 mW, so a fix that saves only at full load would fail the partial target.
Idle (8.03 mW) stays far within 15% of either figure.

* Clock tree cells (25.6 mW at full load, 13.2 mW at partial, 5.6 mW at idle). Their own internal power, 17.2 mW, is twice what their nets cost. Smaller clock buffers on the gated subtrees (the top already uses BUFx4f and BUFx6f as delay and padding buffers), larger clusters behind each clock gate, and RVT or LVT in place of SLVT buffers where insertion delay allows would act on every load. A third of the tree is 8.5 mW at full load and 4.4 mW at partial load, about the whole target, so this is the first candidate. Insertion delay (566.0 ps of 595 ps at SS) and skew (89.3 ps of 100 ps) leave little room, and a tree of smaller buffers must be timed again.
* Hold buffers (2.51 mW, 18,343 cells). Of the netlists' 1,446 hold buffers in the tile and 6,775 at the top, 914 and 4,778 drive only scan-in pins, the shift paths on which each SI takes the previous flip-flop's QN, and they switch with the data in functional mode. A scan order or SI connection that needs no hold repair, or a lower repair margin, can remove most of this class. The power of the scan-in share alone was not measured, so at most 2.5 mW at full load and 1.5 mW at partial is within reach.
* Broadcast trees (3.3 mW without their loads). The weight's register tree in the tile is mostly wire (6.5 pF of wire against 1.4 pF of pins), and its 256 repair buffers take 0.72 mW. Lane weight registers placed near their input register would shorten it, for well under 1 mW.
* Register clock pins (15.7 mW) and the lane array's logic (42.5 mW) toggle every cycle at full load, so clock gating and operand isolation cannot reduce them there. They move only with fewer registers or other cells, which is a change of the RTL and outside a new implementation of release 1.1.
* Repair buffers (1.80 mW) and the tie cells and port buffers (0.48 mW) are too small to reach the target on their own.

Not checked
-----------

* Power was found at TT alone, from the VCDs of the gate-level runs of runs/signoff_6.rst, with 99.2% of the net drivers annotated. The 976 VCD signals that name no net, and the drivers without activity, take propagated activity as in power_ratio.
* The SRAMs (33.59 mW at full load from their library models, an estimate) are outside every table.
* The hold buffers on scan-in paths were counted once from the final netlists, outside the project's scripts, by following each hold buffer's output through further hold buffers to the pins it reaches. Their power was not separated from that of the other hold buffers.
* The broadcast loads are whole cells, and the register tree of the weight reaches 8 scan-out cells of the top through the tile's scan chain, which are included in its rows.
* No fix was tried, so every saving named above is an upper bound from this split, not a result.
