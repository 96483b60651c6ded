First whole sign-off run of the top, before layout
==================================================

``signoff run signoff/lstm_engine.toml`` was run whole on the top as it stood at commit f57439f (build/signoff/lstm_engine_0): synthesized netlist, placed database, no clock tree and no routing.

::

   SIGNOFF FAIL lstm_engine (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings,
   placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
   electrical, sdc, constrained, exceptions, levels, record; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - class
     - checks
     - cause
   * - passed
     - lock, size, design, coverage, bench, mutants, goals
     - 
   * - failed on the synthesized netlist
     - gatesim (13 of 13 items)
     - every run stopped at the second edge, before any reset, on ``u_u_tile_0.u_control.unit_spacing``; the tile's assertions now wait for a reset (commit f0b4305)
   * - could not run
     - 22 checks from equiv to levels
     - ``files.odb: there is no file build/lstm_engine/6_final.odb``
   * - could not run
     - record
     - ``runs/signoff.csv`` has no row for the top yet

The figures that did come out: ``bench_step_cycles`` 2240 and ``synth_cells`` 44,652.
Each failing check stands in signoff/pending until the top has a routed database.
