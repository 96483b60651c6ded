Hand-off views and the top's Liberty against flat timing
========================================================

``make handoff`` and ``make handoff-compare`` (scripts/handoff.mk, commit 057c2f2) were run on the routed top of runs/engine_route_2.rst with its tile (the tile of runs/tile_route_2.rst), in a build folder of their own: 12 files and 204 s for the tile at ``-j2``, 24 files and 676 s for the top at ``-j1`` (Liberty 129 to 133 s a corner, resolved SDC 91 to 104 s a mode), and 574 s for the comparison (one flat session at SS, one at FF).
The tile views that the top's Liberty was written against predate that tile's final database, so the comparison mixes the two, and the top's Liberty carries a minimum clock-tree path above its maximum at FF (305.9 against 170.5 ps), which was not traced.

Flat minus Liberty, ps (setup and hold constraints at the inputs, clock-to-output at the outputs; build/handoff_work/compare/compare.txt):

::

   port group    SS setup  SS hold   FF setup  FF hold      output       SS      FF
   emb_tdata      +30.9    +43.2     +19.2    +23.6        emb_tready  +76.5   +52.0
   emb_tuser      +33.5    +38.5     +21.6    +22.1        wgt_tready  +76.6   +51.1
   emb_tvalid     +34.3    +40.7     +21.6    +24.0        out_tdata   +56.5   +30.8
   wgt_tdata      +19.2    +38.6      +8.6    +23.6        out_tvalid  +59.2   +33.0
   wgt_tvalid     +24.2    +41.4     +13.8    +27.3        out_tlast   +62.2   +32.9
   rst_n          +30.3    +42.5     +18.8    +24.2        scan_out   +107.6   +75.4
   scan_in        +31.9    +36.5     +23.2    +23.8
   PASS handoff_compare: 52 figures compared, 52 differ by more than 5.0 ps

``write_timing_model`` leaves out the SDC's 5% derates and the clock uncertainty. A flat session at SS without derates (a scratch copy of the constraints, not kept) brought the input differences to -19 to +11 ps.
The outputs keep 15 to 69 ps without derates; the largest are on the ports with the longest nets inside the block (scan_out 19.4 fF, emb_tready 13.0 fF, wgt_tready 10.5 fF), which the model's output tables appear to leave out. That was not confirmed.

The project's measurements on the same database (build/measure, ``make measure``) gave the power figures that the integration notes quote:

::

   standard-cell power 111.0366 mW (internal 66.9294, switching 43.5661, leakage 0.5411), SRAMs 33.5894 mW   (workload)
   standard-cell power 42.0115 mW, SRAMs 33.5858 mW    PASS partial_ratio: 37.8% of full load
   standard-cell power 8.6119 mW, SRAMs 33.5819 mW     PASS idle_ratio: 7.8% of full load

Not run: the hand-off on a signed-off top, and ``make -j2 handoff`` of both levels from an empty folder.
