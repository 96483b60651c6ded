Hand-off views of the third clean build and the top's Liberty against flat timing
==================================================================================

``make handoff`` wrote both levels' views in the build folder of runs/signoff_3.rst, the clean ``make signoff`` from commit 17523c7 that ran without a stop and gave SIGNOFF PASS at both levels.
It ran at ``make -j3`` beside the top's sign-off run, wrote the tile's and the top's views in one pass of 152 s, and ended at 00:27:59 UTC.
The manifest lists 24 files and commit 17523c7.
``make handoff-compare`` then ran on the same build in 255 s and ended at 00:39:51 UTC.

Session times (build/handoff_work/runtime.txt):

::

   lstm_tile_abstract 11 s
   lstm_tile_liberty_SS 22 s
   lstm_tile_liberty_TT 22 s
   lstm_tile_liberty_FF 22 s
   lstm_tile_constraints_func 24 s
   lstm_tile_constraints_shift 26 s
   lstm_engine_abstract 33 s
   lstm_engine_liberty_SS 54 s
   lstm_engine_liberty_TT 53 s
   lstm_engine_liberty_FF 53 s
   lstm_engine_constraints_shift 37 s
   lstm_engine_constraints_func 41 s
   ports_SS 121 s
   ports_FF 132 s

Each level's FF Liberty session logged this line once and nothing else, and every other session logged nothing:

::

   [WARNING STA-1140] /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz line 34, library asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407 already exists.

The manifest's notes (build/handoff/MANIFEST.txt) are word for word those of runs/handoff_2.rst.
Its list of sources gives the tile's three Liberty files under build/lstm_tile/views/ with the same checksums as the hand-off's own tile Liberty files, so the top's Liberty was written against the routed tile's model.

The tile is the same design as in runs/handoff_2.rst.
Its netlists, LEF, SDC and Liberty files are byte for byte the same, and its GDS and SPEF files differ only in their date stamps (the GDS in the time fields of its library and structure headers, the SPEF in its ``*DATE`` line).
The top's LEF is byte for byte that of runs/handoff_2.rst, so its pins and supply straps have not moved.
The resolved SDC files take ``u_embed_ring/g_group[10].entry_q[1][30]$_DFF_P_/CLK`` as reference in ``func`` and ``u_sequencer/gate_s2[0]$_DFF_P_/CLK`` in ``shift``, the registers nearest this build's mean arrivals.

``clk`` in the top's Liberty files, rise and fall:

::

   corner  capacitance  min_clock_tree_path       max_clock_tree_path
   SS      3.7596       205.97153  223.60431      508.72729  538.45721
   TT      4.0085       173.33978  191.56421      392.50226  218.19835
   FF      4.3953       156.90331  174.20610      179.53792  200.38094

At FF the maximum rise still lies below the earliest register arrival of the flow's final report (185.6 ps, runs/signoff_3.rst), and at TT the maximum fall is still far below the maximum rise.
The attributes were not traced.

Flat minus Liberty (build/handoff_work/compare/compare.txt):

::

   port group       check  corner    Liberty     flat flat - lib  Liberty bit    flat bit
   emb_tlast        setup  SS         -115.1    -83.4      +31.7  emb_tlast      emb_tlast      over 5.0 ps
   emb_tlast        hold   SS          329.5    370.9      +41.4  emb_tlast      emb_tlast      over 5.0 ps
   emb_tvalid       setup  SS         -191.3   -160.9      +30.3  emb_tvalid     emb_tvalid     over 5.0 ps
   emb_tvalid       hold   SS          318.2    354.6      +36.4  emb_tvalid     emb_tvalid     over 5.0 ps
   out_tready       setup  SS         -265.4   -242.3      +23.1  out_tready     out_tready     over 5.0 ps
   out_tready       hold   SS          344.0    379.2      +35.2  out_tready     out_tready     over 5.0 ps
   rst_n            setup  SS         -226.7   -199.0      +27.8  rst_n          rst_n          over 5.0 ps
   rst_n            hold   SS          275.7    314.9      +39.2  rst_n          rst_n          over 5.0 ps
   scan_en          all    SS                                                                   held at 0 in func mode, not compared
   wgt_tlast        setup  SS         -261.7   -235.2      +26.4  wgt_tlast      wgt_tlast      over 5.0 ps
   wgt_tlast        hold   SS          341.8    370.3      +28.5  wgt_tlast      wgt_tlast      over 5.0 ps
   wgt_tvalid       setup  SS         -212.7   -190.2      +22.5  wgt_tvalid     wgt_tvalid     over 5.0 ps
   wgt_tvalid       hold   SS          336.4    374.7      +38.3  wgt_tvalid     wgt_tvalid     over 5.0 ps
   emb_tdata        setup  SS         -229.9   -199.9      +30.0  emb_tdata[11]  emb_tdata[11]  over 5.0 ps
   emb_tdata        hold   SS          350.5    388.2      +37.7  emb_tdata[30]  emb_tdata[30]  over 5.0 ps
   emb_tuser        setup  SS         -109.0    -76.7      +32.3  emb_tuser[0]   emb_tuser[0]   over 5.0 ps
   emb_tuser        hold   SS          341.3    380.9      +39.5  emb_tuser[0]   emb_tuser[0]   over 5.0 ps
   scan_in          setup  SS         -160.1   -129.0      +31.1  scan_in[12]    scan_in[12]    over 5.0 ps
   scan_in          hold   SS          403.6    441.5      +37.9  scan_in[3]     scan_in[3]     over 5.0 ps
   wgt_tdata        setup  SS         -210.3   -188.7      +21.6  wgt_tdata[201] wgt_tdata[10]  over 5.0 ps
   wgt_tdata        hold   SS          370.9    389.0      +18.1  wgt_tdata[8]   wgt_tdata[219] over 5.0 ps
   emb_tready       output SS          712.6    761.5      +48.9  emb_tready     emb_tready     over 5.0 ps
   out_tlast        output SS          694.6    742.6      +47.9  out_tlast      out_tlast      over 5.0 ps
   out_tvalid       output SS          677.0    724.0      +47.1  out_tvalid     out_tvalid     over 5.0 ps
   wgt_tready       output SS          669.9    745.9      +75.9  wgt_tready     wgt_tready     over 5.0 ps
   out_tdata        output SS          749.7    800.3      +50.5  out_tdata[60]  out_tdata[60]  over 5.0 ps
   scan_out         output SS          720.8    772.2      +51.3  scan_out[12]   scan_out[12]   over 5.0 ps
   emb_tlast        setup  FF         -112.3    -91.3      +21.0  emb_tlast      emb_tlast      over 5.0 ps
   emb_tlast        hold   FF          230.8    254.6      +23.8  emb_tlast      emb_tlast      over 5.0 ps
   emb_tvalid       setup  FF         -158.5   -139.1      +19.4  emb_tvalid     emb_tvalid     over 5.0 ps
   emb_tvalid       hold   FF          223.8    245.1      +21.3  emb_tvalid     emb_tvalid     over 5.0 ps
   out_tready       setup  FF         -194.7   -178.8      +15.9  out_tready     out_tready     over 5.0 ps
   out_tready       hold   FF          245.1    265.2      +20.1  out_tready     out_tready     over 5.0 ps
   rst_n            setup  FF         -193.1   -175.6      +17.6  rst_n          rst_n          over 5.0 ps
   rst_n            hold   FF          218.4    240.9      +22.6  rst_n          rst_n          over 5.0 ps
   scan_en          all    FF                                                                   held at 0 in func mode, not compared
   wgt_tlast        setup  FF         -189.7   -176.8      +12.9  wgt_tlast      wgt_tlast      over 5.0 ps
   wgt_tlast        hold   FF          234.7    257.9      +23.3  wgt_tlast      wgt_tlast      over 5.0 ps
   wgt_tvalid       setup  FF         -155.6   -145.6      +10.1  wgt_tvalid     wgt_tvalid     over 5.0 ps
   wgt_tvalid       hold   FF          229.9    258.5      +28.6  wgt_tvalid     wgt_tvalid     over 5.0 ps
   emb_tdata        setup  FF         -192.9   -173.8      +19.1  emb_tdata[11]  emb_tdata[11]  over 5.0 ps
   emb_tdata        hold   FF          245.7    266.8      +21.1  emb_tdata[30]  emb_tdata[30]  over 5.0 ps
   emb_tuser        setup  FF         -117.6    -96.7      +20.9  emb_tuser[0]   emb_tuser[0]   over 5.0 ps
   emb_tuser        hold   FF          241.7    264.3      +22.6  emb_tuser[0]   emb_tuser[0]   over 5.0 ps
   scan_in          setup  FF          -88.5    -66.6      +21.9  scan_in[12]    scan_in[12]    over 5.0 ps
   scan_in          hold   FF          255.1    272.0      +16.9  scan_in[3]     scan_in[1]     over 5.0 ps
   wgt_tdata        setup  FF         -173.5   -168.1       +5.4  wgt_tdata[10]  wgt_tdata[10]  over 5.0 ps
   wgt_tdata        hold   FF          257.7    276.3      +18.6  wgt_tdata[8]   wgt_tdata[57]  over 5.0 ps
   emb_tready       output FF          437.8    465.0      +27.2  emb_tready     emb_tready     over 5.0 ps
   out_tlast        output FF          417.6    444.0      +26.3  out_tlast      out_tlast      over 5.0 ps
   out_tvalid       output FF          406.7    432.5      +25.8  out_tvalid     out_tvalid     over 5.0 ps
   wgt_tready       output FF          408.7    448.5      +39.8  wgt_tready     wgt_tready     over 5.0 ps
   out_tdata        output FF          435.3    462.6      +27.3  out_tdata[60]  out_tdata[60]  over 5.0 ps
   scan_out         output FF          477.9    508.0      +30.2  scan_out[0]    scan_out[0]    over 5.0 ps
   figures in ps; flags mark differences over 5.0 ps
   PASS handoff_compare: 52 figures compared, 52 differ by more than 5.0 ps

The flat figure is still the more pessimistic in every row.
All 52 figures now differ by more than 5 ps, because the setup of ``wgt_tdata`` at FF moved from +3.3 to +5.4 ps.
The same group's setup at SS moved from +7.5 to +21.6 ps, and its worst bits changed (``wgt_tdata[201]`` in the Liberty, ``wgt_tdata[10]`` flat).
Every other input figure moved by 1.5 ps or less.
The outputs moved by 0.1 ps or less, except ``wgt_tready`` at SS, from +69.9 to +75.9 ps, with its Liberty arc 1.3 ps shorter and its flat path 4.8 ps longer.
The model leaves out the derates and the clock uncertainty, which the flat session applies, and no flat session without them was run on this top, so the share of each difference that they make up is not known.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - runs/handoff_2.rst
     - this run
   * - build the views come from
     - runs/signoff_2.rst, top finished by hand at commit c6371a0
     - runs/signoff_3.rst, one uninterrupted ``make signoff`` at commit 17523c7
   * - wall time of ``make handoff``
     - 63 s for the tile and 219 s for the top, in two passes
     - 152 s for both levels
   * - top Liberty session, each corner
     - 69 to 81 s
     - 53 to 54 s
   * - comparison, both corners
     - 283 s
     - 255 s
   * - figures over 5 ps
     - 51 of 52
     - 52 of 52
   * - inputs, flat minus Liberty, SS
     - +7.5 to +41.3 ps
     - +18.1 to +41.4 ps
   * - inputs, flat minus Liberty, FF
     - +3.3 to +27.2 ps
     - +5.4 to +28.6 ps
   * - outputs, flat minus Liberty, SS
     - +47.1 to +69.9 ps
     - +47.1 to +75.9 ps
   * - outputs, flat minus Liberty, FF
     - +25.8 to +39.8 ps
     - +25.8 to +39.8 ps
   * - ``clk`` clock-tree path at FF, min and max rise
     - 156.9 and 179.1 ps
     - 156.9 and 179.5 ps
   * - reference register in ``func``
     - ``u_embed_ring/g_group[12].entry_q[0][103]``
     - ``u_embed_ring/g_group[10].entry_q[1][30]``
   * - reference register in ``shift``
     - ``g_column[0].u_bank_feeder/write_unit_q[5]``
     - ``u_sequencer/gate_s2[0]``

Not run: a flat session without derates and uncertainty on this top, so the output differences and the change in ``wgt_tdata`` remain unexplained, and any reading of the views into a parent design. The release runs on this build are recorded in runs/signoff_3.rst.
