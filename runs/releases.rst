Releases
========

A release is named by its commit.
No tag is kept in the repository, and the tag of release 1.0 was made only in a working copy and never reached the repository.

.. list-table::
   :header-rows: 1
   :widths: 8 30 36 26

   * - release
     - commit
     - build
     - verdicts
   * - 1.0
     - 15d1667 (build from 17523c7)
     - runs/signoff_3.rst, one clean ``make signoff``
     - SIGNOFF PASS tile 27, top 29 checks; ``--release`` PASS tile 28, top 30 checks
   * - 1.0.1
     - e2f7741 for the flow and constraints; 77517e6 for the hand-off scripts, which ``make signoff`` does not read
     - runs/signoff_5.rst, one clean ``make signoff`` of e2f7741, whose databases equal those of the first build of runs/signoff_4.rst (clean build from 1058ee3, ECO round and sign-off part again at cafedfd); ``make handoff`` at 77517e6 on that build
     - SIGNOFF PASS tile 27, top 29 checks; ``--release`` PASS tile 28, top 30 checks
   * - 1.1
     - 2c2d256 for the flow, the patches in eco/ and the hand-off scripts
     - runs/signoff_6.rst, one clean ``make signoff`` of 2c2d256: release 1.0.1 rebuilt byte for byte, then the ECO of the tile in the patched copy build/eco; ``make eco-run ECO_TARGETS=handoff`` on that build
     - SIGNOFF PASS ``lstm_tile_eco`` 27, ``lstm_engine_eco`` 29 checks (lock not applicable in the new checkout); ``--release`` PASS 29 and 31 checks
   * - 1.2
     - 4ba9d4e for the flow; the hand-off scripts of dda0f60 (manifest ``dda0f60-dirty``, README edits only)
     - runs/signoff_12.rst, one clean ``make signoff`` of 4ba9d4e; ``make handoff`` on that build
     - SIGNOFF PASS tile 27, top 29 checks; ``--release`` PASS tile 28, top 30 checks; hand-off comparison 378 figures, none optimistic; keep-out 77 items; not signed off: the clock-tree and power scripts fail

Release 1.0.1
-------------

Release 1.0.1 corrects the hand-off of 1.0 with the design frozen.
The top's Liberty is now written from flat timing with the derates and driving cells, its output tables at every load of their index, so it is no longer optimistic, and the output hold margins that a parent must add go with it (runs/handoff_liberty_1.rst, runs/handoff_loads_2.rst).
The hand-off manifest names 77517e6, whose hand-off scripts write the output tables at every load, on the databases of e2f7741.

The placement and tree stages repeat byte for byte (runs/repeat_1.rst).
The tree holds early registers to an aim, which took the skew to 89.3 ps and the port-register spread to 36.1 ps (runs/clock_aims_1.rst).
Each path class's worst margin is reported (runs/path_classes_1.rst).
The keep-out is worked out and checked against the abstracts, whose tile copy is now the one the top was built with (runs/keepout_1.rst).
A run of the bench catches the ring group 24 mutant (runs/mutant_ring24_1.rst), and the layout picture shows the top's cells, fence and trunk.

The record of the release's first build, with each item and the run that shows it, is runs/signoff_4.rst, and the clean build of its flow commit is runs/signoff_5.rst.

Release 1.1
-----------

Release 1.1 saturates h to -127 to 127, as a functional ECO of twelve cells on the routed tile of release 1.0.1, with the frozen RTL and flow left as they are (runs/tile_eco_1.rst, runs/eco_bench_1.rst).
It also carries four corrections of release 1.0.1: the top's sign-off reads tile views written from flat timing (runs/tile_views_flat_1.rst), the static drop runs on bump pads that can be drawn (runs/bump_pads_1.rst), the top is handed over with an early-delay Liberty at each corner (runs/handoff_early_1.rst), and the README is short.
It was first built and signed off on a copy of the build of release 1.0.1 (runs/eco_signoff_1.rst, runs/handoff_eco_1.rst); its clean build is runs/signoff_6.rst, whose ECO databases and hand-off views are those of the copy.

Release 1.2
-----------

Release 1.2 is a new implementation of release 1.1's design from RTL, with the h clamp folded into the sources, to recover power and area.
It is not yet released: its first build (runs/signoff_7.rst) met the cell and hold-buffer targets but missed the power target, the flat skew and the tile's clock-pin slew.
Its second clean build (runs/signoff_8.rst) carries two defects of release 1.1 mended, a configuration beat taken in the cycle after a sequence's opening step beat and ``scan_en`` timed in no mode, with the SRAM clocks aimed again at global route.
That build signed the tile off, and its top had 56,623 cells at global route against the goal of 55,000; its first final stage missed the flat insertion delay and skew (631.5 and 133.5 ps against 595 and 100).
The top was then built again from its tree stage on that build's placement, with the kit's HB delay cells allowed in hold repair (runs/signoff_9.rst, not a clean build): 55,033 cells with 2,054 hold cells, routed clean, setup 0.0 ps and hold +2.7 ps, and flat timing passes through both levels.
Its sign-off failed on one port register clocked 51.4 ps ahead of the mean (limit 41.65 ps).
The ECO round's clock swaps on a copy of that top (runs/signoff_10.rst) brought every port register within the limit, and its sign-off ends ``SIGNOFF OPEN`` with only the goal of 55,000 placed cells open (55,033); the whole round on another copy took 100 hold cells out and met the goal (54,935), with every check passing and a ``SIGNOFF FAIL`` only on the pending row that it left unneeded; the tile passes ``--release``.
That copy's top then passed ``signoff run --release`` (30 checks) with no pending row, and its hand-off was written with the comparison and keep-out checks passing (runs/signoff_11.rst); the comparison's earlier optimism was its own (runs/handoff_compare_1.rst).
A clean ``make signoff`` of ead3dfb built the flow to the top's final database (54,930 cells, setup 0.0 ps, hold +2.1 ps) over three sessions' runs; its sign-off did not end (runs/signoff_11.rst).
One clean ``make signoff`` of 4ba9d4e, whose flow is that of ead3dfb, then ran uninterrupted in 3 h 58 min and repeated that top (runs/signoff_12.rst): SIGNOFF PASS at both levels (27 and 29 checks), with the project's clock-tree and power scripts failing, at 627.9 ps of insertion delay and 130.1 ps of skew against 595 and 100, and 108.06 mW at full load against 102.0.
So release 1.2 is commit 4ba9d4e for the flow and is not signed off; its misses stand in signoff/pending.
On that build ``signoff run --release`` passed at both levels (28 and 30 checks), and the hand-off was written with its comparison and keep-out checks passing.
