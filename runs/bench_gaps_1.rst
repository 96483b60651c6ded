Idle cycles inside configuration packets
========================================

The one-line fault below, in the embedding input, passed every test that CI ran at commit 247ab1d.

::

   rtl/lstm_embed_input.sv, line 177
   old: end else if (step_beat) begin
   new: end else if (!(step_beat)) begin

With it the packet beat count is cleared in every cycle that registers no accepted beat, and no longer on a step beat.
A packet whose beats have ``emb_tvalid`` low between them then loses its count, so a two-beat packet ends with one beat and is discarded.
No run had put idle cycles inside a packet: ``stalls`` draws them at a chance of 40 in 256, and neither of its seeds put one inside its two packets.
Commit 3f6cdc4 adds the run ``config_gaps`` and the CI target ``make bench-gap-fault`` (doc/verification.rst, Testbench and Runs).
No RTL changed.
All runs below were made on one machine of 15 cores, without any physical-design job beside them.

Before the new run
------------------

``sim/run_bench.sh`` on a copy of the RTL of 247ab1d with the fault, with the cases of 247ab1d:

::

   test=stalls,seed=1       BENCH PASS    0.76 s wall  0.752 s cpu
   test=stalls,seed=2       BENCH PASS    0.84 s wall  0.837 s cpu
   test=config              BENCH PASS    2.55 s wall  2.546 s cpu
   all runs                              17.23 s wall 17.129 s cpu
   test=bad_idle            fails as it must

All twelve runs passed, and the three bad cases failed as they must, as on the unchanged RTL.

The new run
-----------

``python3 model/gen_cases.py`` wrote every other case folder byte for byte as committed, and ``config_gaps`` with 204 output beats.
The generator draws the idle cycles before each embedding beat as the testbench does at seed 1 and writes them into the script's comments.
A probe module bound to ``lstm_engine`` (run once, not kept) printed the idle cycles before each accepted configuration beat.
For every beat after a packet's first they equal the generator's: 0 in the packet sent before the gap policy, then 5; 0, 10, 3; 3, 4, 3, 8; 5, 6; and 4, 0 after the reset.
Before a packet's first beat the probe also counts the cycles spent waiting for output and for the reset, so those counts differ, as expected.

On the unchanged RTL, with ``sim/run_bench.sh``:

::

   test=config_gaps         BENCH PASS    1.05 s wall  1.038 s cpu
   test=config_gaps,seed=2  BENCH PASS    1.16 s wall  1.151 s cpu
   test=config_gaps,seed=3  BENCH PASS    1.16 s wall  1.152 s cpu
   run config_gaps: 204 output beats checked in 48174 cycles

``make bench-gap-fault`` on the faulty copy:

::

   config_gaps: fails on the faulty RTL, 10 errors, first error at cycle 11740: sequence 1 beat 0: expected ecececec00000000 last 0, seen f0f0f0f0fffffe00 last 0

That is the line that the generator computed with the model, the packet of command 3 left out.

In a clone of the commit with the patch replaced by one that changes only a comment of the embedding input, the target failed as it must:

::

   config_gaps: the faulty RTL did not fail first with sequence 1 beat 0: expected ecececec00000000 last 0, seen f0f0f0f0fffffe00 last 0

Sign-off function checks
------------------------

A thirteenth entry in design.json's bench failed the design check (``fail bench/runs: 13 runs (at most 12)``), so the run is an extra bench of the same testbench in signoff/lstm_engine.toml.
The command runs an extra bench for coverage and mutants, with every run passing first, and not at a release.
With it, on the sources of 3f6cdc4:

::

   signoff run signoff/lstm_engine.toml --only lock,design,bench,coverage,mutants -j 12    5 min 59 s
   PASS  bench        15 of 15 items passed, 20 s      rtl_simulation_s 16.7
   PASS  coverage     lines 100 %, 740 of 740; branches 100 %, 220 of 220
   PASS  mutants      all 90 %, 27 of 30 caught; control 90 %, 18 of 20 caught (1 proved equivalent, 1 set aside)

   signoff run signoff/lstm_tile.toml --only lock,design,bench,coverage,mutants -j 6       2 min 25 s
   PASS  bench        15 of 15 items passed, 31 s      rtl_simulation_s 17.2
   PASS  coverage     lines 100 %, 156 of 156; branches 100 %, 30 of 30
   PASS  mutants      all 93.3 %, 28 of 30 caught; control 75 %, 15 of 20 caught

In the top's run the extra bench's ``config_gaps`` passed twice before the mutants were run.
The counts are those of the sign-off runs of release 1.2 (runs/signoff_12.rst), and no drawn mutant lies on line 177.
Both verdicts are SIGNOFF PARTIAL, as for any run with ``--only``.

The clear on a step beat
------------------------

The fault also drops the clear on a step beat.
That half shows only after configuration beats without ``emb_tlast`` that a step beat cuts short, which the testbench cannot send (doc/verification.rst, Testbench).
A second copy of the RTL with only that clear taken out (the condition on line 177 tied to ``1'b0``) passed all thirteen runs of ``sim/run_bench.sh``, and the three bad cases failed as they must.
This stays open.
