Top clock tree with a trunk to the tile pins (trial)
====================================================

After engine_cts_1, the clock-tree stage was tried on a copy of the placed top with the tiles taken off the tree builder's net and clocked by a trunk of their own.
The trial ran outside the project's build folder and its script is not part of the flow yet.

The trunk is eleven BUFx12f SLVT buffers about 195 um apart, up the west edge from the clock pin and along the feeder strip to the centre of the tile row, then a balanced binary tree to the eight tile pins, on a double-width, double-spacing rule.
The tree builder then builds only the top's tree (registers, latches, clock gates and SRAMs).
Leaves more than 50 ps ahead of the 99th percentile get one BUFx4f each (276 leaves), delay buffers at the root bring the mean register arrival to about 305 ps after the tile pins, and each SRAM gets its own copy of the leaf buffer that clocks most of the registers driving its inputs.

.. list-table::
   :header-rows: 1

   * - figure at SS, before repair
     - engine_cts_1
     - trial
   * - tile clock pins (ps)
     - about 342
     - 225.5 to 225.8
   * - top registers, min / mean / max (ps)
     - 670 / 715 / 816
     - 486 / 533 / 573
   * - SRAM clock pins (ps)
     - 796 to 1088
     - 499 to 544
   * - setup WNS / TNS (ps)
     - -243.8 / -8,732
     - -273.4 / -9,339
   * - hold WNS / TNS at FF (ps)
     - -349.2 / -359,361
     - -97.3 / -49,000

With the tiles' own 305 to 351 ps, the tile registers would land at about 531 to 577 ps and the flat skew would be about 91 ps; neither was measured flat.
Repair then took setup to -137.4 ps (worst at ``scan_out[14]``, the scan output's port budget) and repaired hold with 11,912 buffers to +10 ps, but legalization failed (DPL-0036) on 82 hold buffers that had been put into the ``weight_read`` fence, so the stage wrote no database.
Open before this becomes the flow's stage: the fence's room for hold buffers, the trunk's layers after routing, the setup cost of clocking the SRAMs up to 35 ps early, and the scan output budget.
