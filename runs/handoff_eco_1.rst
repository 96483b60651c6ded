Hand-off views of release 1.1
=============================

The views of release 1.1 were written in the patched copy of the project, on the ECO'd tile and the top of runs/eco_signoff_1.rst, with the hand-off scripts as merged at commit 26727d2 (the early-delay Liberty of runs/handoff_early_1.rst):

::

   make eco-run ECO_TARGETS="-j 3 handoff"
   make eco-run ECO_TARGETS="handoff-compare handoff-parent"
   make eco-run ECO_TARGETS="handoff-keepout handoff-tile-compare HANDOFF_TILE_VIEWS=build/lstm_tile/views_flat HANDOFF_TILE_MARGINS=doc/tile_view_margins.txt"

The first run wrote every view and then stopped on the manifest, whose writer asked git for the commit in the copy, which is no checkout.
The manifest now takes the project's commit from the make that calls into the copy (commit 80f7a4c), and it was written again by ``make eco-run ECO_TARGETS=handoff``, which found every view up to date.

Views
-----

Each level has the files of the release 1.0.1 hand-off, and the top has an early-delay Liberty for each corner in place of the margins file.
Against the hand-off of release 1.0.1 (runs/handoff_loads_2.rst, on the build of runs/signoff_5.rst):

.. table:: Hand-off of release 1.1 against release 1.0.1

   =====================================  ====================================================================
   file                                   change
   =====================================  ====================================================================
   LEF of both levels                     none (byte for byte)
   top netlist                            none (byte for byte)
   tile netlist, SPEF, GDS                the ECO's cells and wires
   top GDS                                the ECO'd tile in every tile copy
   top Liberty, latest delays             at most 0.07 ps at SS, 0.05 ps at TT and 0.04 ps at FF in any value
   top Liberty, earliest delays           new file at each corner
   margins file                           withdrawn
   =====================================  ====================================================================

Comparison with flat timing
---------------------------

::

   PASS handoff_compare: 378 figures compared (234 of late files, 144 of early files), 0 optimistic
   PASS handoff_parent: 6 output groups at SS, none with more hold slack under the Liberty pair
   PASS handoff_parent: 6 output groups at FF, none with more hold slack under the Liberty pair
   PASS keepout_check: 77 items

The comparison timed the ports of the ECO'd engine flat through both levels at SS, TT and FF and at 2.88, 10 and 46.08 fF.
No late or early figure is optimistic at the 0.1 ps resolution.
In the parent's own hold check, with the late file read as its maximum library and the early file with ``read_liberty -min``, the Liberty pair reads 5.6 to 6.9 ps less hold slack than flat timing at FF and 8.3 to 11.8 ps less at SS at every output group.

``make handoff-tile-compare`` with the ECO'd tile's views from flat timing (the views that the top's sign-off of release 1.1 read) against the top timed flat:

::

   PASS tile_pin_compare: 2000 pins at SS, 47 optimistic rows, none of views_flat beyond its margins
   PASS tile_pin_compare: 2000 pins at FF, 48 optimistic rows, none of views_flat beyond its margins

.. table:: Largest excess of slack under the tile views over flat slack, at any pin of any tile copy, ps

   ======  ==============  =============  ===============  ==============  ===================
   corner  inputs, setup   inputs, hold   outputs, setup   outputs, hold   ``scan_out``
   ======  ==============  =============  ===============  ==============  ===================
   SS      3.6             1.2            -1.0             4.9             9.2 setup, -8.3 hold
   FF      2.1             0.9            -0.4             2.8             -6.1 setup, 7.6 hold
   ======  ==============  =============  ===============  ==============  ===================

Every row lies within doc/tile_view_margins.txt (5.0 ps at a tile pin, 10.5 ps on ``scan_out``), whose causes runs/tile_views_flat_1.rst gives, and the figures are those of the views on the tile of release 1.0.1 to 0.1 ps.
The worst output hold row is ``u_tile_7/res_c[47]`` at SS, 4.9 ps against flat slack of 5.6 ps, so the margin leaves 0.1 ps.

Not run
-------

* The views of a clean ``make signoff`` of release 1.1, which has not run.
* Loads other than 2.88, 10 and 46.08 fF, and mode ``shift``, in the comparison.
