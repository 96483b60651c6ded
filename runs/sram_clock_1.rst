SRAM clock aim taken again at global route
==========================================

The top's tree stage feeds each SRAM's clock copy from further up the register tree until, on placement estimates, its clock pin arrives 28 ps ahead of the mean register arrival (flow/scripts/engine_clock_tree.tcl).
On the first build of release 1.2 every SRAM then arrived 86 to 100 ps earlier routed than that estimate, against about 35 ps for the registers as a whole, and the flat skew was 158.7 ps (runs/signoff_7.rst).
An aim 58 ps later at the tree stage moved no SRAM and took 7,299 hold buffers, because hold repair works on the same estimate.

Global-route parasitics
-----------------------

The build of commit 086c766 (stopped after its top's global route, runs/scan_enable_1.rst) printed the SRAM clock pins at SS at the end of the tree stage and again on the first global route's parasitics:

.. list-table:: SRAM clock pins at SS (ps)
   :header-rows: 1

   * - SRAM
     - tree stage, placement estimates
     - global route
   * - u_bank_0, u_bank_1, u_bank_2
     - 567.8, 572.2, 566.8
     - 463.4, 465.5, 461.6
   * - u_bank_3, u_bank_4, u_bank_5
     - 613.5, 586.8, 588.5
     - 508.9, 485.9, 489.1
   * - u_bank_6, u_bank_7
     - 579.7, 578.9
     - 480.7, 480.8
   * - u_wbuf_0, u_wbuf_1
     - 606.5, 593.9
     - 500.8, 496.5
   * - aim (mean register arrival less 28 ps)
     - 564.3
     - 575.4

The global route moves every SRAM 98 to 105 ps earlier and the mean register arrival 11 ps later, so it shows what the routed top of runs/signoff_7.rst showed.
The global-route stage therefore takes the aim again on its own parasitics (flow/scripts/engine_sram_clock.tcl): an SRAM more than 4 ps ahead of the aim gets BUFx4f_ASAP7_75t_R delay buffers in front of the driver of its clock pin, about 21.5 ps each, and the design is routed globally again.

Database edits and the estimator
--------------------------------

The first form of the step edited the database inside ``global_route -start_incremental`` and ``-end_incremental``, one buffer a round, and reached the aim in six rounds (575.7 to 588.7 ps against 578.8 ps), but the stage's electrical repair then stopped:

::

   repair_design: 2564 clock nets held
   [ERROR EST-0104] inconsistent parasitics state

``estimate_parasitics`` leaves the estimator watching the database, and the nets edited while it watches stay marked invalid until a repair command updates them, which refuses to start with them marked.
A second global route from scratch after the edits stopped the same way, and ``insert_buffer`` in place of the raw edits stopped on signal 8 in the detailed placer.
The step now runs the stage's own electrical repair first in each pass, which ends the watch, and edits the database after it.

Run on the same tree-stage database in the project's build folder at 8 threads (commit b9e5aec), the step put in 41 buffers in its first pass and 2 in its second, and the stage's repair then ran:

::

   sram pass 1, 41 delay buffers: aim 579.0 ps, u_bank_0/u_ram 577.6, ... u_bank_6/u_ram 570.4, u_bank_7/u_ram 570.6, ...
   sram pass 2, 2 delay buffers: aim 578.9 ps, u_bank_0/u_ram 577.6, u_bank_1/u_ram 575.8, u_bank_2/u_ram 575.8,
     u_bank_3/u_ram 591.2, u_bank_4/u_ram 575.4, u_bank_5/u_ram 582.8, u_bank_6/u_ram 592.6, u_bank_7/u_ram 592.5,
     u_wbuf_0/u_ram 581.0, u_wbuf_1/u_ram 585.5
   repair_design: 2562 clock nets held
   [INFO RSZ-0038] Inserted 8 buffers in 21 nets.

Each pass's full global route took 1.2 to 1.5 minutes.
The stage's hold repair then worked on the SRAM inputs, where the flow's mode holds the banks with 15 ps more hold uncertainty than sign-off up to this stage, and it had put in 1,094 buffers with the worst hold at -17.0 ps (``u_bank_3/u_ram/addr_in[2]``) and TNS at -1,187.9 ps when it was stopped.
The tree stage's hold repair had put 1,763 buffers in on the same top, and 55,000 placed cells are the top's goal, so the global-route aim was set 12 ps further ahead (commit 30e179a), 40 ps ahead of the mean register arrival.
With the latest registers about 39 ps after the mean on these parasitics (``latency clk slow registers 14261 ... mean_ps 603.4 max_ps 642.8``, lockup latches among the early ones), that keeps the SRAMs within about 80 ps of the latest register, inside the 100 ps skew.
The routed result of this aim is in runs/signoff_8.rst.
