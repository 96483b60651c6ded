Repeatable placement and tree stages
====================================

Three clean builds of one commit at fixed thread counts gave the top 62,582, 62,587 and 62,642 cells at global route (runs/signoff_1.rst to runs/signoff_3.rst).
Their 4_global databases were equal, and the first difference was the count of ``optimize_mirroring`` (DPL-0020, 19,585 or 19,586 instances) in the detailed placement and the tree stage.

Cause
-----

``optimize_mirroring`` collects its candidates from a map of nets keyed by their addresses and sorts them by wirelength with an unstable sort, so nets of equal wirelength are visited in an order that follows the heap.
Turning address randomization off (``setarch -R``) was not enough.
Two runs of the top's detailed placement with it, at 4 threads from the 4_global database of runs/signoff_3.rst, still mirrored 19,585 and 19,586 instances.
The multi-threaded repair and legalization ahead of the call leave the heap in a state that depends on thread timing.

A single-threaded process that only reads a placement from disk and mirrors it is repeatable.
Two such runs on the same database wrote byte-equal databases, with and without address randomization.

Fix
---

``mirror_cells`` (flow/scripts/mirror.tcl) writes the stage's placement to disk, runs ``optimize_mirroring`` on it in a child process (flow/scripts/mirror_child.tcl, one thread, ``setarch -R``), and applies the orientations that the child lists.
It replaces the call in the detailed placement of both levels, the tile's tree stage and the top's tree stage.
The wirelength gain stays (-0.9% at the top's placement, -1.1% at its tree stage).

Runs
----

All from the 4_global database of runs/signoff_3.rst, two copies side by side at 6 threads, flow of commit 07c093a:

::

   4_place        DPL-0020 Mirrored 19586 instances in both; 4_place.odb byte-equal
   5_1_cts        DPL-0020 Mirrored 25945 instances in both; 5_1_cts_tree.odb and 5_1_cts.odb byte-equal

Before the fix, at 4 threads with address randomization off:

::

   4_place        DPL-0020 Mirrored 19585 instances / 19586 instances; 4_place.odb differs

The tile's detailed placement and tree stage ran once with the fix at 14 threads from the tile's 4_global of runs/signoff_3.rst (9,189 and 10,314 instances mirrored, against 9,190 and 10,314 there).

``make compare-builds REPEAT_BUILD=<folder>`` compares every stage database, netlist, guide file, abstract and timing view of a second build folder with the first, byte for byte (scripts/compare_builds.sh; GDS and SPEF carry their date and are left out).
``make compare-builds-fault`` shows it failing on a changed database (tests/cases/compare_builds) and runs in CI.
The stage-by-stage comparison of the release build with a second run is in runs/signoff_4.rst.

The second run
--------------

``make signoff-flow SIGNOFF_FLOW_ENGINE=engine-grt`` from commit 07c093a, in a checkout of its own with an empty build folder at make signoff's thread counts, ran from 06:52 to 07:40 UTC.
The clean build of release 1.0.1 (runs/signoff_4.rst, commit 1058ee3, the same flow) then matched it in all 30 stage outputs that it holds: every stage of the tile through 6_final with both sets of views, and the top through 5_2_grt.

::

   PASS compare_builds: 30 stage outputs the same

The first comparison found the two 1_synth.v netlists different only in their source attributes, which name the checkout's path, so scripts/compare_builds.sh now compares netlists without them.
The top's detailed route, final stage and ECO round were not run twice.
