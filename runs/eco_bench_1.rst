Release 1.1 bench on the patched RTL
====================================

The testbench, model and cases of release 1.1 were run on the RTL of ``eco/h_symmetric_rtl.patch``, which clamps h to [-127, 127].
``make eco-sources`` applied the three patches in build/eco, passed the model's self-test (53 checks) and wrote the cases of release 1.1.
The sign-off function checks of both ECO configurations were then run one after the other at ``-j 3``, on a machine that was running a physical-design job beside them (load average about 15 on 15 cores).
The patches are those of commit d6b10bb, whose branch holds the RTL patch of commit d831846.

::

   signoff run signoff/lstm_tile_eco.toml --only design,bench,coverage,mutants -j 3 --out build/signoff/lstm_tile_eco_fn       6 min 1 s
   signoff run signoff/lstm_engine_eco.toml --only design,bench,coverage,mutants -j 3 --out build/signoff/lstm_engine_eco_fn   12 min 43 s

Lines from their output and reports:

::

   lstm_tile_eco    PASS  bench     15 of 15 items passed, 151 s; rtl_simulation_s=15.970
   lstm_tile_eco    PASS  coverage  lines 100 % (at least 90), 156 of 156 covered; branches 100 % (at least 90), 30 of 30 covered
   lstm_tile_eco    PASS  mutants   all 93.333 % (at least 85), 28 of 30 caught; control 75 % (at least 70), 15 of 20 caught
   lstm_engine_eco  PASS  bench     15 of 15 items passed, 62 s; rtl_simulation_s=14.117
   lstm_engine_eco  PASS  coverage  lines 100 % (at least 90), 740 of 740 covered; branches 100 % (at least 90), 220 of 220 covered
   lstm_engine_eco  PASS  mutants   all 90 % (at least 85), 27 of 30 caught; control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   lstm_engine_eco  mutants.csv     5,all,caught,"test=partial,cases=cases","...lstm_cell_pipe.sv:246: bit 7 of a constant inverted in 'hidden == HIDDEN_MOST_NEGATIVE', in the logic of u_tile_2.u_cells.g_slot[0].u_pipe.hidden_symmetric"
   lstm_tile_eco    mutants.csv     11,all,caught,"test=partial,cases=cases","...lstm_cell_pipe.sv:246: bit 5 of a constant inverted in '(hidden == HIDDEN_MOST_NEGATIVE) ? HIDDEN_FLOOR : hidden', in the logic of u_cells.g_slot[0].u_pipe.hidden_symmetric"

Both verdicts are SIGNOFF PARTIAL, as for any run with ``--only``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (runs/signoff_5.rst)
     - release 1.1, this run
   * - ``h256``, cycles
     - 132,892
     - 174,597
   * - bench time at sign-off, lstm_tile (limit 40 s)
     - 12.0 s
     - 16.0 s
   * - bench time at sign-off, lstm_engine (limit 40 s)
     - 12.9 s
     - 14.1 s
   * - lines and branches, lstm_tile
     - 155 and 28 of 155 and 28
     - 156 and 30 of 156 and 30
   * - lines and branches, lstm_engine
     - 739 and 218 of 739 and 218
     - 740 and 220 of 740 and 220
   * - mutants caught, lstm_tile (all, control)
     - 28 of 30, 15 of 20
     - 28 of 30, 15 of 20
   * - mutants caught, lstm_engine (all, control)
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20

The survivors of the tile are the seven of release 1.0.1, place for place, each explained in doc/verification.rst (Mutants that no test can reach).
The top keeps its two survivors of release 1.0.1 (tile 4's partial-product gate and tile 5's slot 2 operand enable) and has one more, mutant 27, the reset value of the weight feeder's ``step_q`` with bit 3 inverted.
The draw of runs/signoff_5.rst holds the same mutant as number 26 and set it aside by rule, as a change of a RAM's idle pins or unused reads, after a proof of 3.0 s (``Property proved`` in its proofs/spread26.log).
Here that proof ran out of its 31 s of CPU time (``prlimit --cpu=31``), so the mutant stands as a survivor.
The top's function checks were run a second time at commit f9b583a, whose cases are byte for byte those of the first run, and gave the same verdicts, the same survivors and 13.2 s of bench time, with the proof again cut off at frame 9.
The mutant is outside the h change, and since the proof of release 1.0.1 shows that no port sees it, no test was added for it.
One mutant of the new clamp was drawn at each level, and ``partial`` caught both.

Cases of release 1.1
--------------------

The cases that ``make eco-sources`` writes were compared with the committed ones beat by beat.
Every script is identical except that of ``h256``, which gains the five directed sequences after its own.
The expected beats differ in every run but ``idle``, because random units also reach -128 (the table in doc/verification.rst, Symmetric h).
The directed cases alone pass on the patched RTL (``h_tie``, ``h_rounds`` and ``h_far`` in 4,966 cycles, ``h_above`` in 7,206, ``h_stack`` in 20,646).
In build/eco, ``sh sim/run_bench.sh`` passed all twelve runs in 14.8 s of CPU time and saw its three bad cases fail.
``make bench`` on the frozen RTL and the cases of release 1.0.1 passed all twelve runs as before and saw the same three fail.
The RTL half of the gate-level activity harness (``activity_record`` around the testbench of release 1.1, built on the patched RTL) was run by hand from build/eco as its root, and ``workload``, ``partial`` and ``idle`` passed there with the default case folder.

Fault target
------------

``make eco-bench-fault`` built the testbench of release 1.1 on the frozen RTL and ran each directed case alone:

::

   selftest FAILED (53 checks)
   h_tie: fails on the frozen RTL, 10 errors, first sequence 0 beat 0: expected 8181818101ef0a18 last 0, seen 8080808001ef0a18 last 0
   h_rounds: fails on the frozen RTL, 10 errors, first sequence 0 beat 0: expected 81818181f0e7f3ec last 0, seen 80808080f0e7f3ec last 0
   h_far: fails on the frozen RTL, 10 errors, first sequence 0 beat 0: expected 8181818114e51ae8 last 0, seen 8080808014e51ae8 last 0
   h_above: fails on the frozen RTL, 10 errors, first sequence 0 beat 0: expected 81818181a29a1f60 last 0, seen 80808080a29a1f5e last 0
   h_stack: fails on the frozen RTL, 10 errors, first sequence 0 beat 0: expected 81818181eaf4f3ee last 0, seen 80808080ebf4f3ee last 0

Each run stopped at the testbench's limit of ten errors, so only the first ten failing beats of each case were seen on the RTL.
That a single layer keeping -128 changes the output in every slot rests on the model alone (the generator's checks).

Not run
-------

Gate-level simulation, equivalence and the layout checks of both configurations were not run, since the ECO'd databases did not exist yet.
The gate-level activity of release 1.1 (``make -C build/eco gate-activity``) was not run for the same reason.
