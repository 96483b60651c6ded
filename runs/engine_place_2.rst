Top placement after the per-field read select
=============================================

With one buffer-select copy per 32-bit field (commit c3a15e0), the top was synthesized and placed again with the same floorplan.
The single-register fan-out is gone, and the worst paths now run from each field's own select copy to its read register.

::

   engine_place_2   mode func corner SS   wns_ps -394.0   tns_ps -22184.2   hold_wns_ps 0.0
   path 1  from u_weight_feeder/g_read_field[2].select_q  to u_weight_feeder/g_read_field[2].field_q[4]
     258.6 ps  load_slew7742/Y (BUFx16f_ASAP7_75t_R)
     239.3 ps  _3174_/Y (AO21x2_ASAP7_75t_R)
     198.1 ps  wire7630/Y (BUFx12f_ASAP7_75t_R)

.. list-table::
   :header-rows: 1

   * - figure
     - engine_place_1
     - engine_place_2
   * - WNS, SS, func (ps)
     - -687.5
     - -394.0
   * - TNS (ps)
     - -35,380
     - -22,184
   * - hold WNS (ps)
     - -3.5
     - 0.0

The cost is now wire.
The read multiplexers and field registers are spread by the placer up to about 120 um from the channel between the two weight buffers, and each stage drives a long net.
The next fix is to keep the read registers beside the channel (a region in the floorplan, or a register at the SRAM pins) so that only the registered fields travel west and east.
Timing repair, the clock tree and routing were not run.
Scan chains were stitched by location in this run: 16 chains at the top, each through its tile chain with a DLLx1 lockup latch.
