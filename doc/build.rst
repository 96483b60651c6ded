Build and test
==============

The engine is built from its own checkout by make, with every output under ``build/``.
The tile is built first, and the top reads its views.

The build needs the installed ``signoff`` command (the project's sign-off), ``setarch`` (util-linux), OpenROAD-flow-scripts with the ASAP7 platform in ``$FLOW_HOME``, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - what it does
   * - ``make tile-place``, ``make engine-place``
     - synthesis and the project's floorplan, grid, scan-swap and placement stages, with placed timing
   * - ``make tile-gds``, ``make tile-views``
     - the tile through clock tree, routing and final to GDS, and its LEF and Liberty from the routed tile
   * - ``make tile-views-cts``
     - the tile's LEF and Liberty from its tree stage, which the top's synthesis, floorplan, grid and placement read (the LEF equals the routed tile's)
   * - ``make engine-gds``
     - the same stages for the top, with its own clock trunk to the tile pins
   * - ``make layout-picture``
     - the picture of the routed top in build/picture, also drawn by ``make signoff``
   * - ``make eco-tile``
     - release 1.1 on the routed tile of release 1.0.1: the patched RTL synthesized in build/eco, the ECO stage (flow/scripts/tile_eco.tcl), the flow's final stage, stream, abstract, which must equal release 1.0.1's, timing reports and the tile views from flat timing (``make tile-views-flat``) in build/eco/build/lstm_tile
   * - ``make eco-engine``
     - the top of release 1.0.1 in build/eco/build/lstm_engine, its files linked and its GDS streamed again with the ECO'd tile
   * - ``make eco-run ECO_TARGETS="..."``
     - any target of the copy build/eco on the released design of release 1.1, for example ``measure``, ``gate-activity``, ``handoff`` or ``handoff-compare``, with the released stage files taken as old so that nothing of release 1.0.1 is rebuilt there

The committed pictures are runs/engine_layout_4.png and a detail around ``u_tile_4`` with each cell's outline, runs/engine_layout_4_detail.png.

Checks and measurements
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - what it does
   * - ``make bench``
     - builds the testbench with Verilator, runs its twelve runs and checks that its three bad cases fail
   * - ``make measure``, ``make measure-fault``
     - the project's measurements (flat timing, worst slack by path class, insertion and skew, power ratios, gating, SLVT share, floorplan) and their failing cases
   * - ``make reset-x``, ``make scan-shift-tile``, ``make scan-shift-engine``, ``make gate-activity``
     - four-state reset simulation, scan shift through every chain, gate-level activity for power
   * - ``make eco-sources``, ``make eco-bench-fault``
     - the sources of release 1.1 in build/eco (the patches of eco/ applied, the model's self-test, every case written again by the model of release 1.1), and the testbench of release 1.1 on the frozen RTL, which must fail each directed case of symmetric h at the beat that its script names

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - what it does
   * - ``make signoff``
     - rebuilds release 1.0.1 from a clean build folder to GDS, the top's ECO round included, makes the ECO of release 1.1 on the routed tile, and runs the sign-off of both levels' ECO configurations (signoff/lstm_tile_eco.toml, signoff/lstm_engine_eco.toml) and the project's scripts on the released design in build/eco; the top's placement runs beside the tile's routing and the tile's ECO beside the top's routing, and each part's wall time goes to build/signoff_times.txt (hours, outside CI)
   * - ``make signoff-base``
     - the sign-off of release 1.0.1's own configurations on the build of ``make signoff`` (outside CI)
   * - ``make signoff-flow``, ``make compare-builds REPEAT_BUILD=<folder>``
     - the flow parts of ``make signoff`` alone, and the stage-by-stage comparison of a second build folder with this one (outside CI)
   * - ``make -o F ... engine-eco RESUME_OLD="F ..."``
     - the top's ECO round, final stage, GDS and timing again from kept databases

Every file given with ``-o`` to a resumed ECO round must be named again in ``RESUME_OLD``, because make hands no ``-o`` to the sub-make that writes the GDS and timing (runs/signoff_5.rst, Resumed ECO round).

Hand-off
--------

The hand-off target is ``make handoff`` on a build folder that ``make signoff`` filled.
It writes build/handoff with a manifest that names the commit.
``make handoff-compare`` sets the top's Liberty against flat timing and fails where it is optimistic beyond the output hold margins that ``make handoff`` derives for the build, and ``make handoff-keepout`` checks the abstracts against the keep-out.
The integration notes for the owner who places the engine are doc/integration.rst.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - what it does
   * - ``make handoff``, ``make handoff-compare``
     - the hand-off views of both levels from their routed databases (GDS, LEF, Liberty, netlists, SPEF, resolved SDC) with a manifest, and the top's Liberty against flat timing on its ports (outside CI)
   * - ``make handoff-compare-fault``, ``make handoff-liberty-fault``, ``make handoff-factors``, ``make handoff-tile-compare``
     - the comparison's failing cases, the Liberty writer's stops on missing or stray load figures, the parts of a Liberty's difference from flat timing, and the slack through each tile pin under a tile model against flat (outside CI)
   * - ``make handoff-keepout``, ``make handoff-keepout-fault``
     - the keep-out of doc/integration.rst against the hand-off's abstracts, and its failing cases (outside CI)

Continuous integration
----------------------

CI runs ``make ci``.
It runs the model's self-test, the failing cases of the build comparison, ``signoff run --only lock,design,bench,coverage,mutants`` on both levels, the sources of release 1.1 with ``make eco-bench-fault`` and ``signoff run --only lock,design,bench,mutants`` of the ECO'd tile's configuration on the patched design, the tile flow through placement with the floorplan check (and its rejected bad case), the top's synthesis, and ``signoff run --early`` on both levels.
The flow of release 1.1 (the tile's ECO, its views, the gate-level simulation and equivalence of the ECO'd netlists and every layout check) is left to ``make signoff``.
