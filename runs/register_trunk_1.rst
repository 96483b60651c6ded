Register trunk: the top's register tree fed from the clk port by repeaters
=========================================================================

runs/clock_skew_1.rst found the top's registers clocked about 45 ps after the tile registers, 1,145 of them after 599 ps, and four wire buffers of the tree builder's repair (``wire9680`` to ``wire9677``) between the clk port at (5, 0) um and the register tree's root at (251, 83) um.
The changes were made on the branch ``register-trunk`` (commit b4a402f), whose commits never landed and are not in this repository; they are not in release 1.2's flow, whose clean build (runs/signoff_12.rst) ran beside this one.
This run tries the faster register tree that it named, with the tile trunk delayed where the registers are past their aim, and judges it at the tree stage and at global route against that clean build of commit 4ba9d4e.

Changes
-------

* flow/scripts/register_trunk.tcl, called by the top's tree stage right after the tree builder: the wire buffers on the single-load nets from the clk net to the tree's root net are taken out, and the root is fed by repeaters of the tiles' trunk cell (``clock_trunk_buffer``, BUFx12f SL), one at the port and one each trunk step (195 um) on the line to the root, on the trunk's routing rule. Its log line counts both for the cells by cause.
* The trunk rounds of engine_clock_tree.tcl put delay buffers ahead of the tiles' trunk (``clock_tile_delay_N``) while the register mean is more than 5 ps past its aim, as they already did ahead of the register tree while it was short.
* ``clock_tile_offset`` 255 ps to 228 ps (flow/lstm_engine/settings.tcl): on the routed top of runs/clock_skew_1.rst the tile registers came 253 ps after their pins on average, and the trunk reached the pins about 36 ps before its placement estimate and the register tree about 11 ps before its own.

How it was run
--------------

A checkout of its own with the changes, on copies of the clean build's placed top (4_place.odb) and routed tile views: the tree stage (flow/scripts/engine_clock_tree.tcl) and the global route stage (flow/scripts/global_route.tcl) as ``make`` runs them, at 4 threads, beside the clean build at 11 and 14 threads.
The figures of the clean build are from its own stage reports and logs.
The counts of cells by name and master at global route come from an OpenROAD session that read both 5_2_grt.odb files (not committed).

Tree stage
----------

The wire buffers taken out were one BUFx12f and three BUFx6f SL; two repeaters went in over 323.1 um.

::

   register trunk: 4 wire buffers out, 2 repeaters over 323.1 um to (251.0, 82.7) um, 2 roots
   trunk round 0: tile pins min 280.8 mean 281.2 max 281.6, registers min 482.3 mean 544.2 max 646.7, short -34.9 ps
   trunk round 1: tile pins min 305.2 mean 305.6 max 306.0, registers min 476.9 mean 538.8 max 641.9, short -5.3 ps
   trunk round 2: tile pins min 314.7 mean 315.1 max 315.5, registers min 477.3 mean 539.2 max 642.2, short 3.9 ps

In the clean build the same round read ``tile pins min 313.0 mean 313.3 max 313.7, registers min 525.0 mean 586.4 max 677.7, short -18.1 ps`` and added nothing.
With the port net no longer carrying the long wire to the first wire buffer, the tile pins came 32 ps earlier too, until two delay buffers took them back to where the clean build has them.
So the registers moved 47 ps earlier against the same tile pins.

.. list-table:: Stage reports at SS (placement estimates at the tree stage, global-route parasitics at global route; late register arrival, hold at FF)
   :header-rows: 1

   * - stage
     - build
     - cells
     - setup, hold WNS (ps)
     - register mean, max (ps)
   * - tree stage
     - clean build
     - 53,946
     - 0.0, +3.3
     - 581.1, 630.3
   * - tree stage
     - register trunk
     - 53,969
     - 0.0, +3.3
     - 537.9, 586.6
   * - global route
     - clean build
     - 55,028
     - -1.1, +3.5
     - 599.6, 644.4
   * - global route
     - register trunk
     - 55,201
     - -2.7, +0.9
     - 557.7, 603.5

The clean build's tree stage read a latest register of 630.3 ps and its routed top of runs/clock_skew_1.rst 630.4 ps flat, so the tree stage's figure has been a fair guide to the flat insertion delay; on that guide the register trunk comes to about 587 ps against the specification's 595 ps, with the tile registers where they were (499 to 557 ps routed), which puts the skew near 88 ps against 100.
These are estimates; the routed figure is still to be measured.
Global route ended with no overflow on any layer.

Cells
-----

At global route the register trunk has 173 cells more than the clean build, of which 126 hold cells and 24 buffers of the SRAM step's electrical repair.
By name, the hold cells grew most in ``g_column`` (829 HB4xp67 against 724) and at four SRAM banks (u_bank_1, 3, 6 and 7, 32 together), where the top's registers now launch about 45 ps earlier against the tile and SRAM captures than in the clean build.
The clean build's routed top needed the ECO round to take 100 hold cells out to meet the goal of 55,000 placed cells (runs/signoff_11.rst); from 55,201 the round must take out at least 202.
The round's limit of 100 cells (``eco_trim_limit``) is therefore raised to 300; 609 hold cells qualified on the clean build's routed top of ead3dfb.

Not run or not finished
-----------------------

* A detailed route of this global route was started twice at 4 threads beside the clean build's sign-off and release runs: the kernel's out-of-memory killer ended the first in its second iteration (it was the run marked to go first), and the second was stopped, since it could not end within the session.
* The routed top with these changes, its ECO round, sign-off and the flat clock-tree report, which alone can say whether the insertion delay and skew targets are met.
* The cells by cause on this stage's log.
