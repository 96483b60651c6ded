First clock tree of the top
===========================

The clock-tree stage that closed the tile was run on the placed top of engine_place_3, with the tile's views from its first routed pass (insertion 305 to 351 ps at SS from the tile's clock pin, ``max_clock_tree_path`` 319 ps in the slow view).
The stage failed in hold repair.

::

   [INFO CTS-0011]  Clock net "clk" for macros has 131 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 927 sinks.
   5_1_cts_tree   setup_wns_ps -243.8   hold_wns_fast_ps -349.2   hold_tns_fast_ps -359361.7
   latency clk slow registers 13976   min_ps 669.7   mean_ps 715.3   max_ps 816.3   spread_ps 146.6
   [INFO RSZ-0046] Found 7314 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12952 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tree builder put the eight tile pins and the 123 clock gates on one macro tree and balanced the top's registers to the tiles' 319 ps of internal insertion.
It reached the tile pins only after about 350 to 490 ps, so the top's registers came out at 670 to 816 ps, over the specification's 595 ps and with 147 ps of spread.
The SRAM clock pins were taken off the tree and hung on the leaf of the nearest register afterwards, which clocked them about 300 ps after the registers that drive their inputs, and most of the hold misses were at the SRAM data inputs (``u_bank_3/u_ram/wd_in``, -275 ps after repair stopped).

The plan asks for what the stock builder does not give: a trunk from the south-west corner along the feeder strip that reaches the tile pins by about 250 ps, the top's registers balanced to the tile sinks, and each SRAM clocked with the registers that drive it.
That is the next step, with the trunk built by script and the tree builder run on the tap nets only.
Global and detailed routing of the top were not run.
