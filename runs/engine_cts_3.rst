Top clock tree with the tile trunk in the flow
==============================================

The trunk of engine_cts_2 became the top's clock-tree stage (flow/scripts/engine_clock_tree.tcl, commit a770057), and the top was rebuilt from synthesis with the RTL of commit f0b4305.
The stage ran twice.

First run, scan outputs on the west edge
----------------------------------------

The tree itself came out as in the trial, and the weight read fence legalized at 27.8% of its area.
Hold repair then stopped at the buffer limit.

::

   trunk round 2: tile pins min 226.6 mean 226.8 max 227.0, registers min 508.9 mean 530.3 max 608.1
   [INFO RSZ-0046] Found 6770 endpoints with hold violations.
       final |       0 |   13017 |            0 |    +1.2% | -32.172 | -785.038 | g_column[6].u_bank_feeder/write_entry_q$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

A probe of the tree (before repair) found 3,455 of the 5,540 hold endpoints within 5 ps of failing on SI pins.
Every flip-flop of the top is a scan flip-flop fed from the previous QN, the flow times shift paths for hold, and the SDFH hold time at FF is about 18 ps against 8 ps of uncertainty, so nearly every chain link needs a buffer.
The top is signed off flat, so its repair margin went from 10 to 5 ps, and the buffer limit from 20% to 40% of the instances.

Setup missed only at the scan outputs, by up to 161 ps after repair (``scan_out[14]``).
Each top chain ends in its tile, and the eastern tiles are about 500 um from the west edge, where the scan pins were.
The scan outputs moved to the north edge, in the channel east of the tile that ends each chain, and the top was placed again (func WNS -18.5 ps at placement, at ``scan_in[15]``).

Second run, scan outputs beside their tiles
-------------------------------------------

::

   leaf round 0: late end 555.4 ps, 361 leaves delayed
   trunk round 1: tile pins min 226.3 mean 226.5 max 226.7, registers min 521.2 mean 548.4 max 614.1
   sram clock pins: u_bank_0/u_ram 583.1 ... u_bank_7/u_ram 604.5, u_wbuf_0/u_ram 569.3, u_wbuf_1/u_ram 569.4
   [INFO RSZ-0046] Found 5148 endpoints with hold violations.
       final |       0 |   10181 |            0 |    +0.9% |   5.001 |   0.000 | u_bank_0/u_ram/wd_in[83]
   fence weight_read: 1417 cells, 30.5% of its area

Hold was repaired and the database legalized.
Setup still fails on port paths, and repair cannot mend them.

.. list-table::
   :header-rows: 1

   * - endpoints at SS after the tree (5_1_cts.odb)
     - count
     - worst slack (ps)
   * - ``scan_in[15]`` to the first SI of its chain
     - 1
     - -102.8
   * - ``wgt_tvalid`` and ``wgt_tlast`` to the weight feeder's control registers (``pad_q``, ``step_q``, ``unit_q``, ``field_enable_q``, ``blank_start_q``, ``beat_q``, ``length_q`` and others)
     - about 100
     - -67.7
   * - ``out_tready`` to the 64 ``out_tdata`` registers
     - 64
     - -58.9

The input budgets count from the register nearest the mean arrival (``g_column[7].u_bank_feeder/held_q[0][10]``, 547.1 ps at SS), whose late arrival with the 5% derate is 586 ps, while the capturing registers are timed with the early derate.
About 55 ps of the 415 ps budget's remainder goes to that derate on some 550 ps of insertion, with no reconvergence credit, so a port input has about 250 ps inside the block.
``wgt_tvalid`` passes about eight gate levels to the weight feeder's counters, and ``out_tready`` selects the load of 64 data registers.
Both call for an RTL change, registered inputs on the two streams.
The scan inputs move to the north edge as well, with each chain starting at the north end of its band.

.. list-table::
   :header-rows: 1

   * - figure (SS unless noted)
     - engine_cts_2 (trial)
     - first run
     - second run
   * - tile clock pins (ps)
     - 225.5 to 225.8
     - 226.6 to 227.0
     - 226.3 to 226.7
   * - top registers after legalization, min / mean / max (ps)
     - 486 / 533 / 573
     - 507.9 / 532.9 / 633.8
     - 489.8 / 545.3 / 595.0
   * - hold buffers
     - 11,720 (legalization failed)
     - 13,017 (limit reached)
     - 10,181
   * - hold WNS at FF after repair (ps)
     - +10.0
     - -32.2
     - +0.3
   * - setup WNS / TNS after repair (ps)
     - -137.4 / -7,889
     - -160.8 / -3,121
     - -119.4 / -10,597
   * - cells, utilization
     - 
     - 
     - 58,270, 55.9%

The latest registers (up to 605 ps before repair) hang on one branch of the tree in the output reader and column 7, behind a long-wire repeater, and the two lockup latches of chains 14 and 15 were at 631 ps.
Insertion through the hierarchy was not measured here.
