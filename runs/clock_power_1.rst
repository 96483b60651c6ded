Clock-tree buffers for power, judged at the tree stage
======================================================

Release 1.1's clock network took 37.9% of full-load power, 49.0% of partial and 90.4% of idle, and its tree cells alone 25.6 mW (runs/power_split_1.rst).
Each tile's 359 tree cells were BUFx12_ASAP7_75t_SL, because the tile's settings named no other clock buffer, and the top's 1,610 were mostly BUFx16f and BUFx12.
This record compares the tree stage with smaller buffers at both levels.

Every trial built the level's tree stage (flow/scripts/clock_tree.tcl or engine_clock_tree.tcl, with repair) from release 1.1's placement (4_place.odb of runs/signoff_6.rst), at one or two threads, with the settings given.
The clock-tree power is a probe's figure, not the measured power of the design: OpenSTA's report_power at TT on placement estimates, every input at an activity of 0.1, summed over the tree cells (the flow's ``clkbuf``, ``clkload``, ``delaybuf`` and ``clock_`` cells), by flow/probes/clock_power_probe.tcl.
Its absolute values are higher than the gate-level figures, because the gated branches run at the default activity, so only the differences between trials are used.

Tile
----

.. list-table:: The tile's tree stage
   :header-rows: 1

   * - trial
     - buffers (leaf, level), clusters
     - probe (mW)
     - tree cells
     - register spread at SS (ps)
     - hold buffers
     - setup WNS (ps)
   * - A
     - BUFx12 only, 20 registers within 20 um (release 1.1)
     - 2.7245
     - 359
     - 36.6
     - 1,432
     - 9.0
   * - B
     - BUFx4f at the leaves, 20 within 20 um
     - 2.5631
     - 358
     - 43.2
     - 1,459
     - 8.6
   * - C
     - BUFx4f leaves, BUFx8 levels, 20 within 20 um
     - 2.3816
     - 357
     - 40.2
     - 1,473
     - 7.8
   * - D
     - BUFx4f leaves, BUFx8 levels, 30 within 30 um
     - 2.3692
     - 347
     - 36.9
     - 1,475
     - 5.9
   * - E
     - BUFx4f leaves, BUFx6f levels, 20 within 20 um
     - 2.3079
     - 357
     - 40.3
     - 1,502
     - 9.0

D took 13% off the probe's tree power with the register spread of release 1.1, and E 15% with 3.7 ps more spread.
The tile's spread adds to the hierarchy's skew (89.3 ps against 100 ps in runs/signoff_6.rst), so D was taken: ``clock_buffers`` BUFx4f, BUFx8 and BUFx12, ``-sink_clustering_buffer BUFx4f -tree_buf BUFx8`` and clusters of 30 registers within 30 um.
In C the tree builder still used BUFx12 for 234 of the 357 cells, on the gated branches' own levels (D was not counted).
On the 1.2 tile's placement D gave a spread of 38.5 ps at the tree stage and 42.4 ps at global route (runs/hold_fix_1.rst).

Top
---

.. list-table:: The top's tree stage, with the SRAM clocks ahead of runs/hold_fix_1.rst and release 1.1's scan stitching
   :header-rows: 1

   * - trial
     - buffers
     - probe (mW)
     - tree cells
     - register arrival mean / max at SS (ps)
     - hold buffers
     - cells
   * - T0
     - root BUFx16f, BUFx12 (release 1.1)
     - 21.397
     - 1,618
     - 525.8 / 587.9
     - 6,648
     - 57,191
   * - T1
     - root BUFx12, BUFx4f leaves, BUFx8 levels
     - 17.150
     - 1,910
     - 543.6 / 587.0
     - 4,223
     - 57,756

T1 took 20% off the probe's tree power.
It has more tree cells, because the smaller buffers drive less, but the register arrivals sit 18 ps later on average with the same latest register, so the registers are closer to the tile's own, and hold repair needed 2,425 fewer buffers.
T1 was taken for the top, with the top's clusters left at 20 registers within 30 um.

What the trials do not show
---------------------------

The probe does not weigh the branches by their gates' real enable activity, so the saving at full load can differ from these shares.
The gate-level power of the clean build of release 1.2 gives the measured figure.
Clock-pin slew was repaired by each tree stage to its own 55 ps at SS, and was not read again at global route in these trials.
