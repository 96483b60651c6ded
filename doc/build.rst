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
   * - ``make tile-views-flat``
     - the tile's Liberty at each corner from flat timing of the routed tile, which the top's sign-off reads
   * - ``make engine-eco``
     - the top's ECO round on its routed database (flow/scripts/eco.tcl): flavour swaps (SL buffers of early port registers' clock branches to R, drivers over their slew limit, hold and setup), hold cells that the routed slack no longer needs taken out, repairs, then a detailed route when the round changed any cell (keeping the routed wires when it added or moved at most 10 cells, from the guides otherwise), the final stage, a second round by flavour swaps alone after a route, GDS and timing again

The committed pictures are runs/engine_layout_4.png and a detail around ``u_tile_4`` with each cell's outline, runs/engine_layout_4_detail.png.

Checks and measurements
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - what it does
   * - ``make bench``
     - builds the testbench with Verilator, runs its thirteen runs and checks that its three bad cases fail
   * - ``make measure``, ``make measure-fault``
     - the project's measurements (flat timing, worst slack by path class, insertion and skew, power ratios, gating, SLVT share, floorplan) and their failing cases
   * - ``make reset-x``, ``make scan-shift-tile``, ``make scan-shift-engine``, ``make gate-activity``
     - four-state reset simulation, scan shift through every chain, gate-level activity for power
   * - ``make tile-eco-route-check``, ``make tile-eco-route-check-fault``
     - the tile ECO's route step (flow/scripts/tile_eco_route.tcl) on one added buffer in a copy of the routed tile (``ECO_ROUTE_INPUT`` names another database), which must end in one session with no marker and no router error and leave every other net's wires as they were, and the wire comparison's failing cases
   * - ``make power-split``, ``make power-split-fault``
     - standard-cell power of each load by level, unit and class from the same activity as ``make measure``, which must add up to power_ratio's totals, and its failing cases
   * - ``make cell-causes``, ``make cell-causes-fault``, ``make hold-causes``
     - the cells that each level's flow added after synthesis by cause, from the flow's own log lines, with the top's limit on hold buffers, its failing cases, and hold timing at FF behind every hold buffer tree
   * - ``make pin-table``, ``make pin-table-fault``
     - the top's hand-off LEF and the tile's abstract against release 1.1's outlines and pins (doc/pins, written by scripts/pin_table.py), and the check's failing cases
   * - ``make bench-symmetric-fault``
     - the testbench on release 1.0.1's RTL (the clamp of h taken out by tests/cases/h_symmetric/release_1_0_1_rtl.patch), which must fail each directed case of symmetric h at the beat that its script names, and the model's self-test with h let down to -128, which must fail
   * - ``make bench-config-fault``
     - the testbench on release 1.1's embedding input (put back by tests/cases/config/release_1_1_rtl.patch), whose ``config`` run must fail with the line that its script names
   * - ``make bench-gap-fault``
     - the testbench on an embedding input that clears its packet beat count in every cycle without an accepted beat in place of on a step beat (tests/cases/config_gaps/fault_rtl.patch), whose ``config_gaps`` run must fail first with the line that its script names

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - what it does
   * - ``make signoff``
     - rebuilds both levels from RTL in a clean build folder to GDS, the top's ECO round included, and runs the sign-off of both levels (signoff/lstm_tile.toml, signoff/lstm_engine.toml) and the project's scripts on that build; the top's placement runs beside the tile's routing, and each part's wall time goes to build/signoff_times.txt (hours, outside CI)
   * - ``make signoff-flow``, ``make compare-builds REPEAT_BUILD=<folder>``
     - the flow parts of ``make signoff`` alone, and the stage-by-stage comparison of a second build folder with this one (outside CI)
   * - ``make -o F ... engine-eco RESUME_OLD="F ..."``
     - the top's ECO round, final stage, GDS and timing again from kept databases

Every file given with ``-o`` to a resumed ECO round must be named again in ``RESUME_OLD``, because make hands no ``-o`` to the sub-make that writes the GDS and timing (runs/signoff_5.rst, Resumed ECO round).

Hand-off
--------

The hand-off target is ``make handoff`` on a build folder that ``make signoff`` filled.
It writes build/handoff with a manifest that names the commit.
``make handoff-compare`` sets the top's Liberty against flat timing and fails where it is optimistic, and ``make handoff-keepout`` checks the abstracts against the keep-out.
Both sides count from the clk pin, whose time each flat session takes as the Liberty's figures do: the earliest arrival among the clk port's loads, or the latest for the earliest clock-to-output delays.
A path's own ``clk (in)`` line is not that time, because it holds the arrival at the path's own first clock load: on the top of release 1.2, clk drives clock_trunk_0 and wire9680, and the wire to wire9680 is 3.1 ps longer at SS, so that counting from each path's own load made 90 of 378 figures read as optimistic by 3.1 to 3.9 ps (runs/handoff_compare_1.rst).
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
It runs the model's self-test, the failing cases of the build comparison, ``make bench-symmetric-fault``, ``make bench-config-fault``, ``make bench-gap-fault``, ``signoff run --only lock,design,bench,coverage,mutants`` on both levels, the tile flow through placement with the floorplan check (and its rejected bad case), the top's synthesis, and ``signoff run --early`` on both levels.
The layouts and every gate-level and layout check are left to ``make signoff``.
