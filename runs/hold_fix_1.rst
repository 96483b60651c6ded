Hold buffers at their causes, judged at the tree stage and global route
=======================================================================

Release 1.1's top put 11,656 hold buffers in, 5,557 of them on scan inputs and 4,506 at SRAM inputs, and its tile 1,496 (runs/cell_causes_1.rst).
This record tries the fixes at their causes on release 1.1's placements and on the first 1.2 tile, at the tree stage and at global route, before any detailed route.
The top's trials started from release 1.1's placed top (4_place.odb of runs/signoff_6.rst) with its tile views, at 3 and 4 threads in scratch folders.
The flow scripts were those of commit 1afa450 with the changes named in each row.

SRAM clocks
-----------

At the tree stage the SRAMs' clock copies, each fed from the parent net of the register leaf nearest its pin, reached the SRAM pins 4 to 85 ps after the mean register arrival at SS (526 ps).
Before hold repair, 1,533 of the 1,536 write-data pins missed hold at FF in the flow's constraints, 1,001 of them by more than 30 ps.
With the write data's setup slack at 104 to 253 ps at SS, the clock can come earlier.

The tree stage now feeds each SRAM's copy from further up the register tree, one level at a time, while the SRAM's clock pin comes closer to an aim 28 ps ahead of the mean arrival without passing it by more than 6 ps (``clock_sram_advance``, ``clock_sram_tolerance``).
The aim lies inside the early registers' aim of 32 ps, so no SRAM becomes the earliest sink of the skew measurement.

::

   u_bank_0/u_ram: clock 575.6 ps, aim 498.4 ps, 2 levels up, 502.8 ps
   u_bank_4/u_ram: clock 529.8 ps, aim 498.4 ps, 0 levels up, 529.8 ps
   u_bank_5/u_ram: clock 610.9 ps, aim 498.4 ps, 1 levels up, 524.2 ps
   u_bank_7/u_ram: clock 568.6 ps, aim 498.4 ps, 3 levels up, 499.7 ps
   u_wbuf_1/u_ram: clock 565.3 ps, aim 498.4 ps, 2 levels up, 502.6 ps

One level more would have taken u_bank_4 past the tolerance, so it stays at its leaf's parent.

Scan chains
-----------

Two orders were tried.
The first trial ordered each chain again after the tree, with the flip-flops of one leaf net in a row (9,583 leaf steps in the top's chains became 1,719).
On the tile the same step crashed the resizer in the next repair (signal 11 in ``RepairDesign::repairDriver``), so it was dropped.
The flow now stitches the chains at global placement as before, but with the flip-flops of one clock gate in a row, the gates in the order in which the snake first reaches them (flow/scripts/global_place.tcl).
A leaf lies inside one gate's tree, so the gate order keeps the steps that runs/cell_causes_1.rst found buffered, those across gates, to one a gate.

The flow's extra hold uncertainty
---------------------------------

The flow's constraints add 15 ps of hold uncertainty at the state banks' and the embedding input's clock pins, for the hold that those checks lost from global route to the routed top in runs/engine_route_3.rst.
A trial without it at the banks was run (second row below), but the change was not taken: with the SRAMs clocked ahead, the banks' write data pass the flow's check without buffers in most bits anyway, and the extra uncertainty still covers the routed loss.
The sign-off modes keep 8 ps, as before.

Results
-------

.. list-table:: Hold buffers and cells of the top, release 1.1's placement
   :header-rows: 1

   * - trial
     - tree stage
     - global route
     - cells at global route
     - hold WNS at FF (ps)
   * - release 1.1 (runs/signoff_6.rst)
     - 10,908
     - 748
     - 62,257
     - +1.6
   * - leaf order after the tree, no 15 ps at the banks, port window 0
     - 5,282
     - not run
     - 55,850 at the tree stage
     - 
   * - SRAM clocks ahead, leaf order after the tree
     - 2,777
     - 597
     - 53,989
     - +4.7
   * - SRAM clocks ahead alone (release 1.1's stitching)
     - 6,648
     - not run
     - 57,191 at the tree stage
     - 

The third row's global route had no overflow (0 on every layer), 769,217 um of wire against 788,551 um in release 1.1, setup WNS 0.0 ps in the flow's constraints and hold WNS +4.7 ps at FF.
Setup at the SRAM inputs was not read again after the shift at global route.

.. list-table:: The 1.2 tile (its own RTL and placement) with the chains stitched by clock gate
   :header-rows: 1

   * - tile
     - tree stage
     - global route
     - cells at global route
     - register spread at SS, tree / global route (ps)
   * - release 1.1 (runs/signoff_6.rst)
     - 1,432
     - 64
     - 33,727
     - 36.6 / 39.5
   * - 1.2, chains by gate, release 1.1's tree
     - 541
     - 9
     - 32,846
     - 50.7 / 53.1
   * - 1.2, chains by gate, smaller clock buffers
     - 247
     - 24
     - 32,755
     - 38.5 / 42.4

The smaller clock buffers of the last row are those of runs/clock_power_1.rst.
The clean build of release 1.2 gives the final figures of both levels.

Not checked here
----------------

The top was not tried with the chains stitched by clock gate before the clean build, which is the first run of the committed flow at the top.
No trial was routed in detail, so the hold lost after routing and the ECO round's work are those of the clean build.
