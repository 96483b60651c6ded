The hand-off Liberty written from flat timing
=============================================

The top's Liberty of release 1.0 was optimistic against flat timing in all 52 port figures of runs/handoff_3.rst, by +5.4 to +75.9 ps.
This run measured what makes up each difference, traced the ``clk`` clock-tree paths, and wrote the Liberty of both levels again so that it is never optimistic.
Every session read the release build of runs/signoff_3.rst (commit 17523c7): its routed databases, final netlists and SPEF files, unchanged.
The views and comparisons were written anew in a build folder of their own, at ``-j2`` with one thread a session, from commit 363e303.

Parts of the difference
-----------------------

``make handoff-factors`` runs one flat session a corner (scripts/handoff_factors.tcl), with the comparison's netlists, parasitics and constraints in mode ``func``.
It takes each port group's worst bit, launches the inputs from an ideal ``clk`` edge, and then takes away the derates on data paths, the derates on clock paths, the BUFx2 drive on the inputs and the BUFx2 drive on ``clk`` (each replaced by BUFx24_ASAP7_75t_R, the nearest the session has to an ideal source), one after another.
Against the release 1.0 Liberty (``make -j2 handoff-factors`` with ``HANDOFF_FACTORS_SS`` and ``_FF`` naming its files, kept as build/handoff_work/compare/release_1.0/factors_SS.txt and factors_FF.txt):

::

   port group   check      total   data   clock   input   clk     rest      (SS, ps)
                                   derate derate  drive   drive
   emb_tdata    setup      +30.0  +11.5   +24.1   -0.7   -5.1    +0.2
   emb_tdata    hold       +37.7   +6.2   +23.9   +1.0   +6.8    -0.2
   emb_tlast    setup      +31.7  +15.0   +22.3   -0.7   -5.1    +0.2
   rst_n        hold       +39.2   +8.8   +23.5   +0.0   +6.8    +0.1
   scan_in      hold       +37.9   +4.0   +24.5   -6.3   +6.8    +8.9
   wgt_tdata    hold       +34.5   +6.7   +25.1  -13.8   +6.9    +9.6
   wgt_tvalid   setup      +22.5   +9.5   +21.8   +7.6   -5.1   -11.3
   emb_tready   output     +48.9  +13.3   +23.0   +0.0   +6.8    +5.8
   out_tdata    output     +50.5  +12.7   +25.4   +0.0   +6.8    +5.6
   scan_out     output     +51.4  +13.7   +23.0   +0.0   +3.1   +11.6
   wgt_tready   output     +75.9  +13.0   +22.5   +0.0   +6.8   +33.6

At SS the clock paths' derates make up 21.7 to 25.5 ps of every figure and the data paths' 4.0 to 15.3 ps, and at FF 14.2 to 16.8 ps and 2.6 to 9.3 ps.
At SS the BUFx2 on the inputs moves the figures by -13.8 to +8.6 ps, most on the ``wgt_`` inputs, and the one on ``clk`` by -5.1 to +6.9 ps.
On the inputs the rest is within 0.8 ps except on ``wgt_tdata``, ``wgt_tlast``, ``wgt_tvalid`` and ``scan_in`` (up to 11.3 ps either way), where a BUFx24 still gives a slew and the model's ideal input gives none.
On the outputs the rest is 5.6 to 33.6 ps at SS and 2.5 to 15.9 ps at FF.
It comes from the 10 fF load: ``write_timing_model`` sets the port loads aside while it times, and its tables add the load through the output cell's own delay table, without the resistance of the wire between that cell and the pin.
The largest rests are on the ports with the longest such wires, ``wgt_tready`` (19.2 ps of wire after ``output8264`` at SS) and ``scan_out``.
The rest was found as a remainder and not by taking the load away, because a load changed after the parasitics are read is not timed as it would be from the start (on a tile output at SS, 431.5 ps with the 10 fF read ahead of the parasitics, 424.6 ps with it put back afterwards).
The comparison counts neither clock uncertainty nor reconvergence pessimism, in the flat paths or in the arcs, so they make up none of the difference.
Against the new Liberty (``make -j2 handoff-factors``, 235 s, build/handoff_work/compare/factors_SS.txt and factors_FF.txt) the first step reads -0.1 to 0.0 ps on every setup, hold and latest-output figure, every later step leaves the flat figure below the Liberty's, and the earliest outputs stay within their margins (149.5 ps against 157.0 ps on ``out_tlast`` at SS the nearest).
The ``clk`` clock-tree paths make up none of the difference, as long as the clock is propagated.
A parent-like session in sta, with one instance of the release 1.0 model, ``emb_tlast`` driven and ``wgt_tready`` loaded with 10 fF, reads the arcs as written with ``clk`` propagated.
With ``clk`` ideal it takes the clock-tree paths off them, as if the engine's registers were clocked ideally:

::

   -205.97  627.03   macro clock tree delay        (setup at emb_tlast, the minimum)
    508.73 -508.73   macro clock tree delay        (hold at emb_tlast, the maximum)
    186.90  186.90 ^ u_engine/wgt_tready (lstm_engine)   (695.63 with clk propagated)

That session also read the clock-to-output arcs at about 20 fF where its port had 10 fF, which was not traced.

``clk`` clock-tree paths
------------------------

``report_clock_latency -include_internal_latency`` on the routed top at TT, without derates, as ``write_timing_model`` times it:

::

   rise -> rise
   173.340         network latency scan_lockup_13/CLK
           392.502 network latency u_embed_ring/g_group[21].entry_q[0][0]$_DFF_P_/CLK
   fall -> fall
   191.564         network latency scan_lockup_13/CLK
           218.198 network latency u_tile_0/clk
     0.000 196.864 internal clock latency
   191.564 415.062 latency

The latest fall is chosen at ``u_tile_0/clk`` because its tile model adds 196.9 ps of its own tree, which beats the top register's 411.5 ps, but the model writes the pin arrival of 218.2 ps alone.
The rise stays at the top register, whose 392.5 ps beats the tile pin's arrival plus 191.0 ps.
At FF both edges are the same case: ``u_tile_0/clk`` at 179.5 ps rise and 200.4 ps fall, with 157.2 ps and 160.9 ps inside the tile, so the model's maximum lay below the earliest register at 185.6 ps.
The model is now written flat, so its sinks are registers.

The fix
-------

The Liberty view of ``make handoff`` (flow/scripts/handoff_views.tcl, scripts/port_figures.tcl) now runs in sta on the level's final netlist, with every tile copy as the tile's netlist and its own SPEF, in the SDC's ``views`` mode.
With a BUFx2_ASAP7_75t_R on every input and ``clk``, the inputs launched from an ideal edge and no uncertainty, it takes each input bit's setup and hold constraint from its slack, each output bit's clock-to-output delay from its arrival, and the earliest and latest register arrival of each ``clk`` edge, all with the SDC's derates.
``write_timing_model`` then writes the form of the model, and every setup, hold, clock-to-output and clock-tree value in it is set to those figures.
The output tables are exact at 10 fF and keep the form's slope elsewhere, 5% steeper above 10 fF.
A value without a figure, or a figure without its value, stops the session.
The same view writes the widest gap between each output group's latest and earliest clock-to-output delay, from which the margins below come.

Each session's log names the sinks of the clock-tree paths. At SS:

::

   clock tree min rise 199.9 ps at scan_lockup_13/CLK
   clock tree min fall 216.9 ps at scan_lockup_13/CLK
   clock tree max rise 545.9 ps at u_embed_ring/g_group[21].entry_q[0][0]$_DFF_P_/CLK
   clock tree max fall 574.6 ps at u_embed_ring/g_group[21].entry_q[0][0]$_DFF_P_/CLK
   lstm_engine SS: 1552 values set from the flat figures

The latest rise, 545.9 ps, is the flat insertion delay of runs/signoff_3.rst (560.3 ps) less the 14.4 ps in which the BUFx2 drives ``clk``.
The models, written in sta without the database, no longer list VDD and VSS as inputs without arcs.

The parent applies no derate to the engine's arcs and its own clock uncertainty at every check (doc/integration.rst, Liberty against flat timing).
The only optimism left is that of the latest clock-to-output delay read as the earliest by a hold check, and the margins for it are committed in scripts/handoff_margins.txt, which ``make handoff`` hands over as ``lstm_engine_margins.txt``:

::

   group check corner margin_ps
   emb_tready output_min SS 103.0
   out_tdata output_min SS 199.0
   out_tlast output_min SS 157.0
   out_tvalid output_min SS 100.0
   scan_out output_min SS 95.0
   wgt_tready output_min SS 93.0
   emb_tready output_min FF 62.0
   out_tdata output_min FF 94.0
   out_tlast output_min FF 85.0
   out_tvalid output_min FF 57.0
   scan_out output_min FF 62.0
   wgt_tready output_min FF 55.0

Each is the widest gap of build/handoff_work/liberty/lstm_engine_slow.output_spread.txt and lstm_engine_fast.output_spread.txt (198.0 ps on ``out_tdata`` at SS, 53.9 ps on ``wgt_tready`` at FF), rounded up to whole picoseconds, with 1 ps added for the table's interpolation at 10 fF.

``make handoff-compare`` now also compares the earliest clock-to-output delay (``output_min``) and fails where the Liberty is optimistic beyond the margin.

Results
-------

``make -j2 handoff`` wrote 25 files from an empty folder in 486 s and ended at 07:59:49 UTC, with the manifest naming commit 363e303.
No session logged a warning, and the Liberty sessions took (build/handoff_work/runtime.txt):

::

   lstm_tile_liberty_SS 27 s       lstm_engine_liberty_SS 179 s
   lstm_tile_liberty_TT 26 s       lstm_engine_liberty_TT 178 s
   lstm_tile_liberty_FF 25 s       lstm_engine_liberty_FF 189 s

``make -j2 handoff-compare`` passed in 156 s (build/handoff_work/compare/compare.txt):

::

   port group   check      corner   Liberty      flat  optimism  margin  bit
   wgt_tlast    hold       SS         374.2     370.3      -3.8     0.0  wgt_tlast
   wgt_tdata    setup      SS        -188.7    -188.7      +0.0     0.0  wgt_tdata[10]
   wgt_tdata    hold       SS         389.0     389.0      -0.0     0.0  wgt_tdata[219]
   emb_tdata    setup      SS        -199.9    -199.9      +0.0     0.0  emb_tdata[11]
   wgt_tready   output     SS         746.0     745.9      -0.1     0.0  wgt_tready
   wgt_tready   output_min SS         732.6     641.9     +90.7    93.0  wgt_tready
   out_tdata    output     SS         800.4     800.3      -0.1     0.0  out_tdata[60]
   out_tdata    output_min SS         717.7     573.1    +144.5   199.0  out_tdata[56]
   out_tlast    output_min SS         731.8     582.3    +149.5   157.0  out_tlast
   wgt_tlast    setup      FF        -175.8    -176.8      -1.0     0.0  wgt_tlast
   wgt_tdata    setup      FF        -168.1    -168.1      +0.0     0.0  wgt_tdata[10]
   scan_out     output     FF         508.2     508.0      -0.2     0.0  scan_out[0]
   emb_tready   output_min FF         462.9     402.6     +60.3    62.0  emb_tready
   PASS handoff_compare: 64 figures compared, 0 optimistic beyond the margins

No setup, hold or latest-output figure is optimistic by 0.05 ps or more.
The Liberty is the more pessimistic by 3.8 ps on ``wgt_tlast`` hold at SS and 1.0 ps on its setup at FF, which the model times with ``scan_en`` free, and by 0.1 to 0.2 ps on the outputs, from the steeper slope above 10 fF.
The same comparison on the release 1.0 Liberty files fails 52 of its 64 figures (build/handoff_work/compare/release_1.0/compare.txt), and their earliest outputs were optimistic too, by 22.3 to 102.2 ps at SS, which nothing compared before.

``make handoff-compare-fault`` passed in 2 s. The new case, tests/cases/handoff/shifted_arc.awk, makes ``wgt_tready``'s clock-to-output tables 30 ps faster in the SS Liberty:

::

   FAIL SS wgt_tkeep: in the flat report, not in the Liberty
   FAIL paths SS: cannot parse '55.743 1087.156 ^ input81'
   FAIL SS wgt_tready output: the Liberty is optimistic by 29.9 ps on wgt_tready, margin 0.0 ps
   handoff_compare failed on the three bad inputs, as it must

The tile's Liberty inside the top
---------------------------------

``make -j2 handoff-tile-compare`` (237 s) timed the top in mode ``func`` at SS and FF flat (2,000 tile pins with paths through them), with the flow's tile views in every copy as the top's sign-off does, and with the hand-off's tile Liberty, and set the worst slack through each tile pin under a model against the flat slack (build/handoff_work/tile_pins/compare.txt).
Largest excess of slack under the model, over any copy and bit, and the smallest flat slack, ps:

::

   model       corner  inputs setup  inputs hold  outputs setup  outputs hold   worst pin group
   views       SS          84.7         21.1          18.1           82.4       cfg_h_shift, res_c
   views       FF          48.2         11.8          16.8           48.1       cfg_h_shift, res_h
   hand-off    SS          75.1        -11.6         -20.0          131.0       cfg_h_shift, res_c
   hand-off    FF          39.5         -2.1         -11.3           69.9       cfg_h_shift, res_c
   flat slack  SS         142.6        102.1         120.9           10.0
   flat slack  FF         400.4         13.8         218.9           17.3

The top's sign-off reads the flow's tile views, which are optimistic for setup at every group of tile inputs and for hold at every group of tile outputs, so its paths through the tile pins rest on an optimistic tile model by up to these figures.
Flat timing, which must agree, passes every one of those paths with the slacks in the last two rows, so none of them needs the excess to pass.
The views are optimistic for three reasons: they carry no derates, their constraints are scalar values timed with an ideal input slew, and their clock-to-output arcs hold the latest delay, which the top's hold checks read as the earliest.
The slew matters most on the operand feeders' long nets: the path to ``u_tile_7/cfg_h_shift[1]`` arrives at SS with a slew of 386.9 ps, and the tile's first buffer takes 89.7 ps where a sharp edge gives it about 30 ps.

::

   39.24  221.19   45.52  635.22 ^ g_column[7].u_operand_feeder/_263_/Y (INVx3_ASAP7_75t_R)
         386.88  116.20  751.42 ^ u_tile_7/hold5242/A (BUFx2_ASAP7_75t_R)
    0.95   27.44   89.66  841.08 ^ u_tile_7/hold5242/Y (BUFx2_ASAP7_75t_R)

The hand-off's tile Liberty takes the derates in, so its input hold and output setup are now pessimistic, but it is timed at a BUFx2 slew and its outputs still hold the latest delay.
To make the flow's views safe, flow/scripts/tile_views.tcl would have to set each constraint from the tile's flat timing with the derates, at the slowest slew that the top presents at that pin for setup and the fastest for hold, and give the earliest clock-to-output delay for hold (a second library per corner, or margins that the top's sign-off applies).
The other way is for the top's sign-off to time the tiles flat.
The flow was left unchanged in this run.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - runs/handoff_3.rst
     - this run
   * - how the top's Liberty is written
     - ``write_timing_model`` in openroad on the routed top with the tile's Liberty in each copy, no derates, no driving cell
     - sta on both netlists, every value from flat timing with the derates and BUFx2 drives
   * - figures compared
     - 52
     - 64 (the earliest outputs added)
   * - optimistic figures
     - 52, by 5.4 to 75.9 ps
     - none beyond the margins, which only the earliest outputs need
   * - ``clk`` maximum clock-tree path, rise and fall, SS
     - 508.7 and 538.5 ps
     - 545.9 and 574.6 ps
   * - the same at TT
     - 392.5 and 218.2 ps
     - 419.1 and 446.4 ps
   * - the same at FF
     - 179.5 and 200.4 ps
     - 358.7 and 386.6 ps
   * - top Liberty session, each corner
     - 53 to 54 s
     - 178 to 189 s
   * - ``make handoff``
     - 152 s, 24 files
     - 486 s, 25 files
   * - ``make handoff-compare``
     - 255 s, PASS with 52 figures flagged
     - 156 s, PASS

Not run
-------

* The views were not read into a parent design. The parent-like session had one instance and two ports, and its reading of a 10 fF port as about 20 fF was not traced.
* The output tables away from 10 fF were not compared with flat timing, because a load changed after the parasitics are read is not timed as from the start. There they follow the output cell's own table, 5% steeper above 10 fF.
* TT is not compared. Its Liberty files are written in the same way as SS and FF.
* The load's part of the output differences was found as a remainder, not by a session without the load, and uncertainty and reconvergence pessimism were not taken away in a session, because the comparison's figures hold neither.
* The hand-off's tile Liberty keeps its BUFx2 slews and its latest-only outputs, and it is optimistic inside the top (above). It is not meant for timing of the engine.
* flow/scripts/tile_views.tcl and the flow's tile views are unchanged, so the top's sign-off still reads the optimistic tile views.
* The abstracts, netlists, SDC files, GDS and SPEF files were written again by the same sessions as in runs/handoff_3.rst and were not compared with it file by file.
