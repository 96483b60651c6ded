Release 1.2: why the flat insertion delay and skew miss
======================================================

The clock tree report (scripts/clock_tree_report.tcl) of build A of runs/signoff_10.rst reads 630.4 ps of insertion and 131.2 ps of skew at SS, flat, against the specification's 595 and 100 ps (doc/spec.rst); release 1.1 read 566.0 and 89.3 ps (runs/signoff_6.rst).
This record reads where the arrivals lie. Nothing was changed or rebuilt for it.

What was run
------------

Three OpenSTA sessions at SS on build A's final netlists and SPEF through scripts/flat_session.tcl (mode func, propagated clocks, the same inputs as the clock tree report), with probe scripts that are not committed, and one OpenROAD session that read the placement of the clock cells from 6_final.odb.
The tree stage's own log is that of the clean build of ead3dfb (runs/signoff_10.rst), whose tree stage has the same script and settings as build A's later stages but not the same placement.

Arrivals
--------

The late arrival of the rising edge at each register clock pin, with the SDC's 5% derate, from the clock source (so with the BUFx2 driving cell on clk, 35.1 ps late at SS):

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - mean ps
     - range ps
   * - the top's own registers (lockup latches apart)
     - 14,255
     - 575.3
     - up to 630.4 (median 573.6, 90th percentile 598.1, 99th 614.0)
   * - each tile's registers
     - 2,795
     - 523.0 to 538.5 by tile
     - 499.2 to 556.8

Skew is taken from the earliest tile register (499.2 ps, ``u_tile_2``) to the latest top register (630.4 ps, ``u_weight_feeder/g_read_field[0].field_q[13]`` on leaf ``clock_pad_1_581_clk``).
With the tile registers where they are, a skew of 100 ps needs every top register by 599 ps; 1,145 of them are later (619 in ``u_embed_ring/g_group``, 204 in ``g_column``, 166 in the weight feeder's input fields and 156 in its read fields).
The top's registers are thus clocked about 45 ps after the tile registers on average, where settings.tcl (``clock_tile_offset``) means them to be about 20 ps ahead.

Why nothing balanced them
-------------------------

* The tree stage (flow/scripts/engine_clock_tree.tcl) balances the two trees only by adding delay buffers in front of the register tree's root, until the register mean reaches the tile pins' mean plus ``clock_tile_offset`` (255 ps).
  In the clean build's tree stage the first round read ``tile pins min 313.0 mean 313.3 max 313.7, registers min 525.0 mean 586.4 max 677.7, short -18.1 ps``: the register tree alone was already 18 ps past its aim at placement estimates, so no buffer went in, and nothing can make it earlier.
* The register tree is long from the clk pin: the port sits at (5, 0) um and the tree's root at (251, 83) um, near the middle of the die's south half, and four repair buffers (``wire9680`` to ``wire9677``) on the way add about 112 ps at the early corner before the root; eight levels of tree and the leaf follow.
* The tiles' trunk reaches the tile pins faster once routed than at placement estimates (the trunk's last buffer drives a tile's root gate at about 277 ps in the routed top against 313 ps estimated), which widens the gap.

Open
----

The misses stay open for release 1.2. Two changes would address them, and neither has been tried:

* delaying the tiles' trunk when the register tree is past its aim, which would bring the skew inside 100 ps but leave the insertion delay at about 630 ps;
* a faster register tree from the clk pin (its root fed without the repair chain, for example from a buffer on the trunk's upper-layer route), which the insertion delay needs, since 1,145 registers are past 599 ps and the latest at 630.4 ps.

The report counts from the clock source, ahead of the budgets' BUFx2 on clk.
Counted from the clk pin as the specification words it (the earliest arrival among the clk port's loads, as the hand-off's Liberty counts), the latest register is at 595.3 ps in the session that writes the top's SS Liberty of build A; the report has not been changed.
