Top clock trunk: cells, stages and wire against the insertion limit
====================================================================

The flat insertion delay through both levels was 607.5 ps at SS on the routed top of runs/engine_route_1.rst, against the specification's 595 ps (Architecture, clock; requirements' 595 ps through the hierarchy).
Its latest sinks are the tiles' registers: the trunk from the south-west clock port to the tile pins took about 226 ps there, and the tile's own tree takes up to 381.9 ps with the late derate (runs/tile_route_2.rst).
This probe asked whether the trunk can be made fast enough to bring the tile registers under 595 ps, that is, whether it can lose about 30 ps.

What was run
------------

``flow/probes/trunk_probe.tcl`` read the top's tree before repair (``5_1_cts_tree.odb`` of run engine_cts_4, flow scripts of commit f667e6c, RTL of commit e5752bf), edited a copy in memory and wrote nothing.
Arrivals are the late rising arrivals at SS with the constraints' 5% derate, on placement estimates (M6's resistance and capacitance for clock wires, ``set_wire_rc -clock -layer M6``).
In that database the trunk nets still carried the double-width rule.

The trunk as built has five BUFx12f stages from the port to a tile pin: a root at the port, one repeater up the west edge, a buffer at the centre of the tile row and two levels of a binary tree.

::

   STAGE clock_trunk_0  input 16.9 output 45.0 ps     (root at the port)
   STAGE clock_trunk_1  input 66.8 output 98.5 ps     (repeater, 195 um up the west edge)
   STAGE clock_trunk_2  input 120.0 output 157.1 ps   (centre of the tile row)
   STAGE clock_trunk_3  input 169.4 output 199.5 ps   (first tree level)
   STAGE clock_trunk_4  input 204.3 output 230.4 ps   (second tree level)

.. list-table:: Tile pin arrival at SS with derate (ps)
   :header-rows: 1

   * - trunk variant
     - tile pins, min to max
     - slew at a tile pin (ps)
   * - BUFx12f, as built
     - 241.5 to 241.9
     - 50.3
   * - BUFx16f
     - 244.3 to 244.8
     - 46.2
   * - BUFx24
     - 261.3 to 262.0
     - 44.3
   * - INVx13 after the root (four inversions)
     - 245.2 to 245.5
     - 59.1
   * - INVx11 after the root
     - 250.0 to 250.3
     - 62.4
   * - wire 2.4 ohm/um, 0.28 fF/um (a 0.16 um wire, low capacitance)
     - 254.8 to 255.1
     - 50.7
   * - wire 2.4 ohm/um, 0.35 fF/um
     - 285.9 to 286.1
     - 50.9
   * - wire 3.5 ohm/um, 0.30 fF/um
     - 269.8 to 270.1
     - 50.8
   * - wire 3.5 ohm/um, 0.38 fF/um
     - 305.8 to 306.1
     - 51.0
   * - second tree level removed
     - 230.1 to 243.1
     - 138.6
   * - second level removed, first level BUFx24
     - 232.6 to 245.1
     - 123.7
   * - centre buffer (BUFx24) driving all eight pins
     - 216.5 to 302.9
     - 443.4

The wire values for a 0.16 um wire are assumptions bracketing its capacitance, not extracted figures.

Findings
--------

- No cell change helps: larger buffers and inverters load the long stage wires' drivers more than they gain.
- Fewer stages save at most about 12 ps on the nearest pins, but the far pins come no earlier and the slew at the pins reaches 124 to 443 ps, over the clock slew limits.
- The trunk's stages are held by the wire: about 72 ps of the 242 ps is wire delay and most of the rest is the drivers' delay into about 200 um of wire each.
- The placement estimate follows the trunk's non-default rule. The clock-tree run that followed (flow scripts of commit 070287d, on the same placement; the trunk at the default width with double spacing) put the tile pins at 275.6 ps without derate against 227.0 ps with the double width, so the double width saved about 48 ps. The double width is no legal width, though: the width tables allow 0.024 or 0.12 um on M5 and 0.032 or 0.16 um on M6 and M7, the platform's deck flags even multiples of the minimum width (M6.W.3), and the router left Rect Only markers at one of its vias (runs/engine_route_1.rst). The top's trunk therefore uses double spacing at the default width.

Conclusion
----------

The trunk cannot lose 30 ps at legal widths: the top alone cannot bring the tile registers under 595 ps.
With a legal trunk the tile pins sit about 276 ps after the clock port at placement estimates, so the tile's own tree would need to stay under about 300 ps with derate, against 381.9 ps now.
The insertion target is therefore pending with its best figure (607.5 ps, runs/engine_route_1.rst), after three attempts (the stock tree in runs/engine_cts_1.rst, the own trunk of runs/engine_cts_3.rst and engine_route_1, and this probe); what limits it is the tile's insertion delay, which a tile clock tree built for it (fewer levels below its clock gates) would have to cut by about 80 ps.

The tile's tree
---------------

Since the top cannot close the gap, ``flow/probes/tile_tree_probe.tcl`` asked the same of the tile's tree, on the tile's clock-tree database (``5_1_cts.odb`` of runs/tile_route_2.rst, flow scripts of commit 090bd7f), at placement estimates with the 5% late derate.
On the routed tile, the latest register's clock passes the port, two BUFx12 that each drive one load ahead of the root clock gate ``u_control/u_root_gate`` (ICGx1, 46 ps), three buffer levels to a unit's clock gate and three more below it: eleven stages.
The ungated branch is delayed to match by a chain of 12 delay buffers.

::

   CHAIN 12 delaybuf_19_clk ... delaybuf_30_clk
   LAT as built                       min 362.5 max 401.8 spread 39.3
   LAT no buffers ahead of root gate  min 325.2 max 376.7 spread 51.5
   LAT and 1 delay buffers removed    min 325.9 max 365.2 spread 39.3
   LAT and 2 delay buffers removed    min 325.5 max 364.7 spread 39.3
   LAT and 3 delay buffers removed    min 315.4 max 365.7 spread 50.4
   LAT and 4 delay buffers removed    min 295.0 max 365.8 spread 70.8
   LAT and root gate ICGx3            min 294.9 max 346.6 spread 51.7

Taking out the two single-load buffers and one delay buffer, and sizing the root gate up, brings the latest tile register about 55 ps earlier (401.8 to 346.6 ps) with the spread about where it was.
Together with the levels below the gates, whose fanouts are only 2 to 3 on the first levels, the 80 ps that the insertion target needs look within reach of a tile tree built for it; that is a rebuild of the tile from its clock tree, which was not started here.
