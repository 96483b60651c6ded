Aims for the top's tree: early registers
========================================

Two clean builds of release 1.0 left thin clock margins that moved between them.
Skew read 95.3 ps (runs/signoff_3.rst) and 97.2 ps (the second build of that commit) against the specification's 100 ps, and sign-off's port-register spread 38.9 and 39.86 ps against 41.65 ps.
The tree stage now has its own aims inside those limits: at least 2 ps on the port-register spread and 5 ps on skew.

Registers that set the figures
------------------------------

In runs/signoff_3.rst both figures were set by registers of the top that the tree clocks early, not by late ones:

::

   clock_skew   95.3 ps from 465.0 at u_sequencer/zero_s3[5]$_DFF_P_/CLK to 560.3 at u_embed_ring/g_group[21].entry_q[0][0]$_DFF_P_/CLK
   port_skew    0.038865 ns (at most 0.04165), u_embed_input/waiting_config_q$_DFF_P_/CLK at 0.4494, mean 0.4882

The same registers were already the earliest at the end of the tree stage, with placement estimates, and they moved 3 to 6 ps further ahead of the mean by the routed top:

::

   register                                          tree stage   routed top (top's own sign-off view)
   u_sequencer/zero_s3[5], element_zero_s4[5]        -46.5 ps     -52.0 ps
   u_output_reader/last_s5, last_s6                  -42.5 ps     -46.5 ps
   u_sequencer/active_s3[6], [7]                     -38.9 ps     -42.1 ps
   u_embed_input/waiting_config_q (port register)    -35.9 ps     -38.9 ps

The late end of the routed top lay 33 to 35 ps after the mean, against up to 63 ps at the tree stage, because the tree's estimates are pessimistic on the longest branch (g_column[5].u_bank_feeder).
The tree builder balances its gated and free branches coarsely, and the port-register pass that follows it takes delay buffers out of the free branches, so a few small free leaves near the root end up ahead of the rest.
The leaf pass earlier in the stage compares leaves with the late end (99th percentile, 50 ps window), so it does not see registers 35 to 47 ps ahead of the mean.

Fix
---

After the port-register pass, registers of the top (flip-flops, not the lockup latches or macros) that sit more than 32 ps ahead of the mean arrival at SS, or 28 ps for registers on port paths, are moved from their leaf onto a delay buffer of their own (BUFx4f R, or SL for a shortfall under 15 ps), placed beside the leaf's driver.
Up to five rounds run, since moving registers off a leaf makes the rest of that leaf a little earlier.
The aims leave the 3 to 6 ps of drift seen above plus the 2 ps and 5 ps margins.
The mean is the one sign-off uses (every clock pin of the top, tile pins with the tile's own latency).

At the tree stage, on the 4_global database of runs/signoff_3.rst (flow of commit 07c093a):

::

   early registers: mean 526.6 ps, earliest u_sequencer/element_zero_s4[5]$_DFF_P_/CLK 47.8 ps ahead, 21 leaves to delay
   early round 0: 21 leaves delayed
   early registers: mean 527.0 ps, earliest g_column[7].u_operand_feeder/feed_active$_SDFF_PN0_/CLK 36.7 ps ahead, 10 leaves to delay
   ...
   early round 4: 1 leaves delayed
   early registers: mean 525.7 ps, earliest g_column[0].u_bank_feeder/hidden[12]$_SDFF_PP0_/CLK 33.9 ps ahead    (after repair)

.. list-table:: End of the tree stage, same placement
   :header-rows: 1

   * - figure
     - before (runs/signoff_3.rst)
     - after
   * - earliest register, ahead of the mean
     - 46.5 ps (u_sequencer/zero_s3[5])
     - 33.9 ps (g_column[0].u_bank_feeder/hidden[12])
   * - u_embed_input/waiting_config_q
     - 35.9 ps ahead
     - 14.8 ps ahead
   * - hold at FF, setup at SS
     - -0.9 ps, 0.0 ps
     - -0.9 ps, 0.0 ps
   * - cells
     - 61,523
     - 61,461

On the routed top
-----------------

The release 1.0.1 build (runs/signoff_4.rst) ran this tree stage from a clean checkout.

.. list-table:: Routed top, before and after
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure (aim)
     - runs/signoff_3.rst
     - second build of 1.0
     - runs/signoff_4.rst
   * - skew, flat at SS (at most 95 ps)
     - 95.3 ps
     - 97.2 ps
     - 89.3 ps
   * - port-register spread, sign-off at SS (at most 39.65 ps)
     - 38.9 ps
     - 39.86 ps
     - 36.1 ps
   * - insertion delay, flat at SS (at most 595 ps)
     - 560.3 ps
     - 560.8 ps
     - 566.0 ps

::

   PASS clock_skew: 89.3 ps from 476.7 at g_column[5].u_bank_feeder/parity_s3$_DFF_P_/CLK to 566.0 at u_output_reader/fifo_q[1][47]$_DFFE_PP_/CLK, limit 100.0
   port_skew/func/SS/clk  0.036054 ns (at most 0.04165), u_output_reader/stage_data_q[65]$_DFFE_PP_/CLK at 0.5244, mean 0.4883

Both aims are met.
The early end of the skew rose by 11.7 ps, but the late end moved 5.7 ps later (``u_output_reader/fifo_q[1][47]``), so the skew gained 6.0 ps.
The port-register spread is now set by a register after the mean, and the early ones that set it before lie inside it.
The late end was not aimed at, because at the tree stage it sits on a different branch (``g_column[5].u_bank_feeder``, up to 63 ps after the mean on placement estimates) than on the routed top, so a late aim there would pull the wrong registers.
The insertion delay rose by 5.7 ps with the late end and stays 29 ps inside its limit.
Hold at FF after the tree stage stayed at -0.9 ps, and the routed top closed at +2.0 ps.
