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
