Top routed on the tile of runs/tile_route_3.rst
===============================================

The top's tree of runs/engine_cts_6.rst was routed at 8 threads and taken through the final stage, in a build folder of its own, from a working tree between commits 057c2f2 and a65bde3 with ``make -o`` holding the placement of runs/engine_place_5.rst.
It is not a rebuild from committed files, and its databases and logs were lost with the machine's build cache before the next session; the figures below are those read from its reports while it stood.

Figures read
------------

::

   detailed route        0 markers, 2:19:04 wall at 8 threads
   final (flow, SS/FF)   setup WNS 0.0 ps, hold -16.0 ps at FF, -12.2 ps at SS, 59,374 cells
   register latency      min 239.5, mean 494.2, max 535.5 ps at SS (the minimum is a lockup latch)
   make measure-clock-tree (flat, SS, before the ECO)
                         insertion 574.0 ps at u_weight_feeder/g_read_field[0].field_q[1]: within 595 ps
                         skew 334 ps, set by the lockup latches on the trunk at 240 ps
                         tiles' registers 490 to 540 ps
                         8 drivers without parasitics (the SRAMs' dangling delay chains)

What it decided
---------------

- The flat insertion delay through the hierarchy is met on a routed top with this tree: 574.0 ps against 595 ps, 21 ps to spare where runs/engine_route_2.rst read 619.9 ps. The tree is kept.
- Skew over all sinks is set by the sixteen lockup latches, which the issue's own fix keeps on the trunk, half a cycle ahead of their tile's registers. The measurement script now takes skew over the other sinks and lists the latches apart (scripts/clock_tree_report.tcl); the functional registers span 490 to 540 ps in the tiles and up to 574 ps at the top, so their skew was about 84 ps on this database, read from those two figures and not from a run of the changed script.
- Hold fell from +1.4 ps at global route to -16.0 ps at FF on the routed wires, on the bank feeders into the SRAMs' write data and at the embedding ports: the tree stage now repairs hold to 20 ps on placement estimates, and global route to 10 ps (flow/lstm_engine/settings.tcl).
- The 8 dangling chains come from the SRAMs' re-clocking: their old branches are now pruned in the tree stage (prune_clock_net in flow/scripts/lockup_clock.tcl).

The ECO round
-------------

``eco.tcl`` on the extracted parasitics inserted 754 hold buffers and repaired slew, changing 2,078 cells and taking up 13,279 nets; its detailed routing (flow/scripts/eco_route.tcl, first attempt) was still running at 8 threads when the machine was restarted, so the round has no result.
