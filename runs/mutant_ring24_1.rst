Ring group 24 closed by the bench
=================================

The engine's mutant check left one survivor that changes a port value, the close of embedding ring group 24 at the wrong length.
Group 24 compares the ring length with the constant 25, and the mutant inverts bit 3 of it, so the group closes the ring at 17 groups (H = 136) instead of 25 (H = 200).
At 17 groups the group is clock gated and changes nothing, and at 25 groups the ring runs on into group 25, which is gated and does not move.
Only H = 200 shows the mutant, and release 1.0 ran no sequence at that length.

Fix
---

The ``odd`` run now ends with an H = 200 sequence of one layer, one step and four slots (commit 2c5da22, ``model/gen_cases.py``), after the configuration packet that follows its H = 40 sequence of two layers.
A single step is the least a sequence with output can take, one step period of 80,864 cycles.
No unit of it is crafted, because a crafted unit has zero weights and never reads the ring.
It runs ``acc_shift = 3`` and ``h_shift = 4``, which put 24% of its gate inputs beyond plus or minus 4 and saturate 14% of its h.
The design was not changed, and the run count stays at twelve.
Regenerating every case folder gave files identical to the committed ones, and ``sim/run_bench.sh`` passed all twelve runs and saw its three bad cases fail.

The mutant on a scratch copy
----------------------------

The RTL was copied to build/mutant_ring24 and the close of group 24 changed there alone:

::

   -      assign closes = 6'(group + 1) == groups;
   +      assign closes = (group == 24 ? 6'(group + 1) ^ 6'd8 : 6'(group + 1)) == groups;

``build/mutant_ring24/sim/run_bench.sh +test=odd`` fails, and ``sim/run_bench.sh +test=odd`` on the repository's RTL passes:

::

   mutant     test=odd   BENCH FAIL   1.69 s wall  1.687 s cpu
              error at cycle 117144: sequence 3 beat 0: expected 3402010008080518 last 0, seen 171717170a0a0a0a last 0
              stopping after 10 errors
   unchanged  test=odd   BENCH PASS   1.36 s wall  1.352 s cpu
              sequence 3: 100 of 100 output beats seen by cycle 117360
              run odd: 196 output beats checked in 117561 cycles

Sign-off runs
-------------

Both were run at commit 2c5da22, one after the other at ``-j 3``, on a machine that was running a physical-design job at the same time:

::

   signoff run signoff/lstm_tile.toml --only bench,mutants --out build/so_tile -j 3       143 s
   signoff run signoff/lstm_engine.toml --only bench,mutants --out build/so_engine -j 3   630 s

Lines from their output and reports:

::

   lstm_tile    PASS  bench    15 of 15 items passed, 33 s; rtl_simulation_s=11.804
   lstm_tile    PASS  mutants  all 93.333 % (at least 85), 28 of 30 caught; control 75 % (at least 70), 15 of 20 caught
   lstm_engine  PASS  bench    15 of 15 items passed, 36 s; rtl_simulation_s=9.245
   lstm_engine  PASS  mutants  all 93.333 % (at least 85), 28 of 30 caught (1 set aside); control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   lstm_engine  mutants.csv    13,all,caught,test=odd,"rtl/lstm_embed_ring.sv:47: bit 3 of a constant inverted in '6'(group + 1) == groups', in the logic of u_embed_ring.g_group[24].closes"
                runs/13.log    error at cycle 117144: sequence 3 beat 0: expected 3402010008080518 last 0, seen 181818180a0a0a0a last 0

Both verdicts are SIGNOFF PARTIAL, as for any run with ``--only``.
The draw is that of runs/signoff_3.rst mutant for mutant (same numbers, places and changes), and only mutant 13 changed its verdict.
The bench's CPU time swings with the load of the machine, so the tile read 11.8 s and the top 9.2 s for the same runs and cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/signoff_3.rst
     - this run
   * - ``odd``, cycles
     - 36,236
     - 117,561
   * - all twelve runs, cycles
     - 643,481
     - 724,806
   * - bench time at sign-off, lstm_tile (limit 40 s)
     - 11.6 s
     - 11.8 s
   * - bench time at sign-off, lstm_engine (limit 40 s)
     - 11.7 s
     - 9.2 s
   * - mutants caught, lstm_tile (all, control)
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
   * - mutants caught, lstm_engine (all, control)
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20

Not checked
-----------

Each ring group from 3 to 30 has its own close, and the runs close the ring at 4, 5, 9, 25 and 32 groups (H = 32, 40, 72, 200 and 256).
The other 24 legal lengths are not run, so a mutant in one of their closes would survive, but the check's draw holds none of them.
Coverage, gate-level simulation and the other checks were not run here, since neither the RTL nor the flow changed.
