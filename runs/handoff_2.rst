Hand-off views of the signed-off build and the top's Liberty against flat timing
================================================================================

``make handoff`` wrote both levels' views in the build folder of runs/signoff_2.rst, whose top gave SIGNOFF PASS at commit c6371a0 and whose tile gave SIGNOFF PASS in the same build.
The tile's views were written at 19:11 UTC, after the tile's sign-off, in 63 s.
The top's were written from 21:40 to 21:43 UTC, after its GDS and final timing, in 219 s, and the input stamp kept the tile's views from being written again.
The manifest lists 24 files and commit c6371a0.
``make handoff-compare`` then ran on the same build from 22:48 to 22:53 UTC.

Session times (build/handoff_work/runtime.txt):

::

   lstm_tile_abstract 10 s
   lstm_tile_liberty_SS 22 s
   lstm_tile_liberty_TT 18 s
   lstm_tile_liberty_FF 23 s
   lstm_tile_constraints_func 21 s
   lstm_tile_constraints_shift 18 s
   lstm_engine_abstract 46 s
   lstm_engine_liberty_SS 81 s
   lstm_engine_liberty_TT 74 s
   lstm_engine_liberty_FF 69 s
   lstm_engine_constraints_func 64 s
   lstm_engine_constraints_shift 52 s
   ports_SS 127 s
   ports_FF 156 s

Each level's FF Liberty session logged this line twice and nothing else, and every other session logged nothing:

::

   [WARNING STA-1140] /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz line 34, library asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407 already exists.

The manifest's notes (build/handoff/MANIFEST.txt):

::

   - lstm_engine.gds has no layout in the cells fakeram7_256x256, fakeram_256x128. The kit has LEF and Liberty views of its fakeram macros but no layout, so their cells are empty.
   - lstm_engine.lef obstructs M1 to M9 over the whole outline. Its signal pins are on the die edges, and its supply pins on M9.
   - lstm_engine.v and lstm_engine_pwr.v leave out filler, tap and endcap cells. lstm_engine_pwr.v also has the VDD and VSS connections.
   - lstm_tile.lef obstructs M1 to M6 over the whole outline. Its signal pins are on the die edges, and its supply pins on M6.
   - lstm_tile.v and lstm_tile_pwr.v leave out filler, tap and endcap cells. lstm_tile_pwr.v also has the VDD and VSS connections.
   - Each Liberty file holds one corner. It was written without a driving cell on the inputs and without the SDC's clock uncertainty and on-chip-variation derates, which the SDC files carry.
   - The SDC files are the project's constraints of each mode, resolved on the extracted layout. Port delays count from the clock pin of the register nearest the mean clock arrival.

The manifest's list of sources gives the tile's three Liberty files under build/lstm_tile/views/, which the top was built and signed off with, the same checksums as the hand-off's own tile Liberty files.
The top's Liberty was therefore written against the routed tile's model, where that of runs/handoff_1.rst was written against tile views older than the tile's final database.
The resolved SDC files take ``u_embed_ring/g_group[12].entry_q[0][103]$_DFF_P_/CLK`` as reference in ``func`` and ``g_column[0].u_bank_feeder/write_unit_q[5]$_SDFFE_PP0P_/CLK`` in ``shift``.
The abstract's signal pins and supply straps lie where they were in runs/handoff_1.rst.

Flat minus Liberty (build/handoff_work/compare/compare.txt):

::

   port group       check  corner    Liberty     flat flat - lib  Liberty bit    flat bit
   emb_tlast        setup  SS         -113.4    -81.8      +31.5  emb_tlast      emb_tlast      over 5.0 ps
   emb_tlast        hold   SS          327.4    368.7      +41.3  emb_tlast      emb_tlast      over 5.0 ps
   emb_tvalid       setup  SS         -173.9   -143.0      +31.0  emb_tvalid     emb_tvalid     over 5.0 ps
   emb_tvalid       hold   SS          301.6    338.6      +37.0  emb_tvalid     emb_tvalid     over 5.0 ps
   out_tready       setup  SS         -264.7   -241.6      +23.2  out_tready     out_tready     over 5.0 ps
   out_tready       hold   SS          344.0    379.5      +35.5  out_tready     out_tready     over 5.0 ps
   rst_n            setup  SS         -226.4   -198.6      +27.7  rst_n          rst_n          over 5.0 ps
   rst_n            hold   SS          275.3    314.5      +39.1  rst_n          rst_n          over 5.0 ps
   scan_en          all    SS                                                                   held at 0 in func mode, not compared
   wgt_tlast        setup  SS         -261.8   -236.0      +25.9  wgt_tlast      wgt_tlast      over 5.0 ps
   wgt_tlast        hold   SS          341.7    371.2      +29.5  wgt_tlast      wgt_tlast      over 5.0 ps
   wgt_tvalid       setup  SS         -208.5   -184.5      +24.0  wgt_tvalid     wgt_tvalid     over 5.0 ps
   wgt_tvalid       hold   SS          333.3    370.7      +37.3  wgt_tvalid     wgt_tvalid     over 5.0 ps
   emb_tdata        setup  SS         -232.5   -202.5      +29.9  emb_tdata[11]  emb_tdata[11]  over 5.0 ps
   emb_tdata        hold   SS          349.0    386.9      +37.8  emb_tdata[29]  emb_tdata[29]  over 5.0 ps
   emb_tuser        setup  SS         -110.5    -78.4      +32.0  emb_tuser[0]   emb_tuser[0]   over 5.0 ps
   emb_tuser        hold   SS          344.0    383.4      +39.4  emb_tuser[0]   emb_tuser[0]   over 5.0 ps
   scan_in          setup  SS         -160.3   -129.2      +31.1  scan_in[12]    scan_in[12]    over 5.0 ps
   scan_in          hold   SS          402.8    440.7      +37.8  scan_in[3]     scan_in[3]     over 5.0 ps
   wgt_tdata        setup  SS         -206.0   -198.5       +7.5  wgt_tdata[221] wgt_tdata[20]  over 5.0 ps
   wgt_tdata        hold   SS          366.7    384.5      +17.9  wgt_tdata[3]   wgt_tdata[216] over 5.0 ps
   emb_tready       output SS          712.3    761.1      +48.8  emb_tready     emb_tready     over 5.0 ps
   out_tlast        output SS          693.0    740.9      +47.9  out_tlast      out_tlast      over 5.0 ps
   out_tvalid       output SS          676.5    723.5      +47.1  out_tvalid     out_tvalid     over 5.0 ps
   wgt_tready       output SS          671.2    741.1      +69.9  wgt_tready     wgt_tready     over 5.0 ps
   out_tdata        output SS          748.6    799.1      +50.5  out_tdata[60]  out_tdata[60]  over 5.0 ps
   scan_out         output SS          720.7    772.0      +51.3  scan_out[12]   scan_out[12]   over 5.0 ps
   emb_tlast        setup  FF         -112.0    -91.2      +20.9  emb_tlast      emb_tlast      over 5.0 ps
   emb_tlast        hold   FF          230.0    253.7      +23.7  emb_tlast      emb_tlast      over 5.0 ps
   emb_tvalid       setup  FF         -143.9   -123.8      +20.1  emb_tvalid     emb_tvalid     over 5.0 ps
   emb_tvalid       hold   FF          209.2    231.0      +21.8  emb_tvalid     emb_tvalid     over 5.0 ps
   out_tready       setup  FF         -194.6   -178.7      +15.9  out_tready     out_tready     over 5.0 ps
   out_tready       hold   FF          245.1    265.1      +20.1  out_tready     out_tready     over 5.0 ps
   rst_n            setup  FF         -193.1   -175.5      +17.6  rst_n          rst_n          over 5.0 ps
   rst_n            hold   FF          218.3    240.9      +22.6  rst_n          rst_n          over 5.0 ps
   scan_en          all    FF                                                                   held at 0 in func mode, not compared
   wgt_tlast        setup  FF         -190.2   -177.4      +12.9  wgt_tlast      wgt_tlast      over 5.0 ps
   wgt_tlast        hold   FF          235.0    258.3      +23.3  wgt_tlast      wgt_tlast      over 5.0 ps
   wgt_tvalid       setup  FF         -153.5   -142.0      +11.5  wgt_tvalid     wgt_tvalid     over 5.0 ps
   wgt_tvalid       hold   FF          228.6    255.8      +27.2  wgt_tvalid     wgt_tvalid     over 5.0 ps
   emb_tdata        setup  FF         -194.9   -175.8      +19.0  emb_tdata[11]  emb_tdata[11]  over 5.0 ps
   emb_tdata        hold   FF          245.0    266.2      +21.2  emb_tdata[29]  emb_tdata[29]  over 5.0 ps
   emb_tuser        setup  FF         -118.2    -97.6      +20.7  emb_tuser[0]   emb_tuser[0]   over 5.0 ps
   emb_tuser        hold   FF          244.0    266.5      +22.5  emb_tuser[0]   emb_tuser[0]   over 5.0 ps
   scan_in          setup  FF          -88.5    -66.6      +21.9  scan_in[12]    scan_in[12]    over 5.0 ps
   scan_in          hold   FF          254.2    272.4      +18.3  scan_in[3]     scan_in[1]     over 5.0 ps
   wgt_tdata        setup  FF         -178.4   -175.1       +3.3  wgt_tdata[201] wgt_tdata[20]
   wgt_tdata        hold   FF          255.5    274.6      +19.0  wgt_tdata[3]   wgt_tdata[61]  over 5.0 ps
   emb_tready       output FF          437.0    464.2      +27.2  emb_tready     emb_tready     over 5.0 ps
   out_tlast        output FF          416.2    442.5      +26.2  out_tlast      out_tlast      over 5.0 ps
   out_tvalid       output FF          406.6    432.4      +25.8  out_tvalid     out_tvalid     over 5.0 ps
   wgt_tready       output FF          409.5    449.3      +39.8  wgt_tready     wgt_tready     over 5.0 ps
   out_tdata        output FF          434.5    461.7      +27.3  out_tdata[60]  out_tdata[60]  over 5.0 ps
   scan_out         output FF          477.5    507.7      +30.2  scan_out[0]    scan_out[0]    over 5.0 ps
   figures in ps; flags mark differences over 5.0 ps
   PASS handoff_compare: 52 figures compared, 51 differ by more than 5.0 ps

The flat figure is still the more pessimistic in every row, and the ranges of the differences are narrower than on the top of runs/handoff_1.rst, most of all on the outputs.
The outputs keep the largest differences, 47.1 to 69.9 ps at SS, with ``wgt_tready`` the largest at both corners.
The model leaves out the derates and the clock uncertainty, which the flat session applies, and no flat session without them was run on this top, so how much of each difference they make up is not known here.
The Liberty's clock-tree paths on ``clk`` (rise, min and max) are 205.8 and 509.2 ps at SS, 173.3 and 392.9 ps at TT and 156.9 and 179.1 ps at FF, so the minimum is no longer above the maximum at FF.
At FF the maximum still lies below the earliest register arrival of the flow's final report (185.6 ps), and the attributes were not traced.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - runs/handoff_1.rst
     - this run
   * - top the views come from
     - runs/engine_route_2.rst, not signed off
     - runs/signoff_2.rst, SIGNOFF PASS
   * - tile Liberty behind the top's
     - older than the tile's final database
     - the routed tile's, byte for byte
   * - wall time, tile and top
     - 204 s and 676 s
     - 63 s and 219 s
   * - top Liberty session, each corner
     - 129 to 133 s
     - 69 to 81 s
   * - comparison, both corners
     - 574 s
     - 283 s
   * - figures over 5 ps
     - 52 of 52
     - 51 of 52
   * - inputs, flat minus Liberty, SS
     - +19.2 to +43.2 ps
     - +7.5 to +41.3 ps
   * - inputs, flat minus Liberty, FF
     - +8.6 to +31.5 ps
     - +3.3 to +27.2 ps
   * - outputs, flat minus Liberty, SS
     - +56.5 to +107.6 ps
     - +47.1 to +69.9 ps
   * - outputs, flat minus Liberty, FF
     - +30.8 to +75.4 ps
     - +25.8 to +39.8 ps
   * - ``clk`` clock-tree path at FF, min and max rise
     - 305.9 and 170.5 ps
     - 156.9 and 179.1 ps
   * - ``clk`` pin capacitance at SS
     - 3.80 fF
     - 3.76 fF
   * - reference register in ``func``
     - ``g_column[1].u_operand_feeder/feed_elem[19]``
     - ``u_embed_ring/g_group[12].entry_q[0][103]``

Not run: a flat session without derates and uncertainty on this top, so the output differences remain unexplained, and any reading of the views into a parent design.
