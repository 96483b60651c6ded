Design review
=============

The plan of the engine was reviewed before design work began, by reviewers who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it step by step and recomputed its budgets.
Each row below gives a failing case that was worked through, its severity, the change made to the specification or the reason for making none, and the testbench run or flow run that covers it.
The testbench runs are named as in the Verification document.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The weight stream stalls at a unit boundary, so the bias beats of unit j+1 come late. Unit j's result is then ready before its write slot, and a second result arrives before the first is written. A bank feeder with room for one result drops one.
     - high
     - Each bank feeder holds two pending results with their held h and writes each at the first bias beat 1 or gap cycle after it is ready.
     - ``stalls``, with gaps in ``wgt_tvalid`` at unit and step boundaries and every output beat checked, and an assertion in the bank feeder that it never holds more than two results.
   * - R2
     - Two sequences run back to back while ``out_tready`` is held low. The first steps of the second sequence write the parity of bank L-1 that still holds unread output of the first.
     - high
     - A step waits until the output of the step two before it has been read, across sequences too, and the engine counts as idle only when all output has been sent.
     - ``backpressure``, two sequences back to back with ``out_tready`` low for several steps.
   * - R3
     - The last global step of a sequence has no following step whose free cycles the output reader can use. With L = 1 and S = 1 followed by a configuration packet, the packet waits for idle, idle waits for the output and the engine hangs.
     - high
     - A drain phase after the last global step gives the output reader every cycle of bank L-1 until the beat with ``out_tlast`` is accepted.
     - ``odd`` (L = 1, S = 1, then a configuration packet) and ``idle`` (L = 8, S = 1, then no traffic).
   * - R4
     - The multiplier cycle also carried the operand broadcast from the tile's south edge across about 60 um of lanes, which left about 33 ps for the broadcast in an 833 ps cycle.
     - high
     - An operand register beside the lanes ends the broadcast. The accumulate loop and the handoff count do not change.
     - Placed slow-corner timing of ``lstm_tile`` with scan flip-flops, clock gates, on-chip variation and uncertainty, within 5% of the period at the trial netlist, then sign-off timing of the tile.
   * - R5
     - The write of unit H-2's result was planned for the bias beats of unit H, which does not exist. It would have waited about 60 cycles into the next step, and after the last step of a sequence it would never have been written.
     - medium
     - The gap writes unit H-2's result at gap cycle 1, then unit H-1's within the handoff.
     - ``workload`` and ``h256``, with units H-2 and H-1 of every step checked, the last step of a sequence included, and an assertion on the handoff of the last unit against 22 cycles.
   * - R6
     - c_prev of unit j+1 was read at bias beat 0 of unit j+1, about nine cycles before unit j's cell update, which then used the wrong c in every unit.
     - medium
     - c_prev of unit j is read in the cycle after unit j's last weight beat and reaches the tile with the gate sums, whatever the timing of the next unit's beats.
     - ``workload``, and ``stalls``, in which late bias beats must not move c_prev.
   * - R7
     - A configuration packet sent inside an open sequence is not accepted until idle, while the rest of the sequence waits behind the packet, and the engine hangs.
     - medium
     - A configuration beat in an open sequence closes it after the last complete step. The engine drains and then accepts the packet.
     - ``config``, with the outputs of the complete steps and of the next sequence checked.
   * - R8
     - A misplaced ``wgt_tlast``, or a weight source that was not reset with the engine, leaves the stream out of step with the schedule for good.
     - medium
     - The engine frames the weights by counting beats. After the last counted beat of a sequence, beats are discarded up to and including the next ``wgt_tlast``.
     - ``tlast``, with an early and a late ``wgt_tlast``, and ``reset``, each followed by a sequence that must be bit-exact.
   * - R9
     - At ``SLOTS = 2``, four layers with two active slots keep every active tile fully busy, so partial load is at least 50% of full load against a limit of 40%.
     - medium
     - ``SLOTS`` stays 4 unless a power estimate from trial synthesis shows partial load within 40% at a lower value. The top gates its weight registers by field.
     - ``partial``, with the power script of the project at the chosen ``SLOTS``.
   * - R10
     - A top tree of 350 ps and a tile tree of about 250 ps, with gates in series, exceed the insertion limit of 595 ps.
     - medium
     - The split is set from the first tile clock tree, and the top's trunk runs on upper layers under a non-default rule.
     - The project's insertion and skew script, flat through both levels, on the first full pass. On the signed-off top of runs/signoff_3.rst insertion is 560.3 ps and skew 95.3 ps at SS, within both limits. The routed top of runs/engine_route_2.rst, on the tile's first tree, had read 619.9 ps.
   * - R11
     - By the macro estimates the SRAM row draws 3 to 4 W/mm2, about twice the tiles, so a uniform grid that meets the top's share of the drop (then 2%) over the tiles misses it over the SRAM row.
     - medium
     - The M7 and M8 straps and the bumps are denser over the SRAM row, and the static drop is checked at the floorplan stage. As built, the SRAM row has denser M5 straps, bumps at twice the density, and a second set of M8 straps in the core grid, which halves the M8 pitch there; denser M7 and M8 straps in the SRAMs' macro grid cut the core straps above the SRAMs and are not used, and M7, which the top routes on, keeps its pitch. The weight-read fence, where the routed top's drop was worst (runs/engine_route_2.rst), has its M5 straps doubled. The split of the 3% is now 2.4% for the top and 0.6% for the tile, moved from 2% and 1% after the routed tile read 0.47% (runs/tile_route_2.rst).
     - Static IR analysis at the floorplan stage with the macro powers, then sign-off IR at both levels. The signed-off top reads 0.75% on VDD and 0.73% on VSS against its 2.4% share (runs/signoff_3.rst), and the tile 0.466% against its 0.6% (runs/tile_route_3.rst). On the former grid the routed top had read 2.68% on VDD (runs/engine_route_2.rst).
   * - R12
     - An embedding ring of 256 positions does not return to element 0 at the end of a unit's input half when H is below 256, so unit 1 reads the wrong elements.
     - low
     - The ring's length is H.
     - ``workload`` (H = 32), ``h256`` and ``odd`` (H = 40, 72 and 200, multiples of 8 that are not powers of two).
   * - R13
     - A bias saturated to 26 bits plus 512 products of up to 2^14 overflows the 26-bit accumulator at H = 256.
     - low
     - The bias is clamped to plus or minus 2^24 when it is loaded, so the sum stays within 2^24 + 2^23.
     - ``h256``, with a model-generated case of clamped biases and extreme products.
   * - R14
     - The top's flip-flops (at least 11,000, of which 8,192 are in the embedding ring) exceed the area planned for all top cells, and the die had been sized as if it were the core.
     - low
     - The die is recomputed from synthesized areas with a core margin, about 433 x 270 um at the first estimate, and fixed at RTL freeze. The frozen die is 495.936 x 309.960 um, from a synthesized top with 14,245 flip-flops (runs/engine_cts_5.rst and the Specification, section Top outline).
     - The project's utilization script at the trial netlist and at RTL freeze, and the floorplan check in CI.
   * - not taken
     - The clock insertion delay was charged to the output budget, so that ``out_tdata`` at 375 ps would miss by 190 ps.
     - none
     - No change. Port budgets count from the mean clock arrival at the registers, as for a neighbour on the same balanced tree, so insertion delay is not part of the port path. What remains is that the registers on port paths must be clocked close to the mean arrival.
     - The clocks check of sign-off at the top.

Second review of the stream handling
------------------------------------

A second review, under the same rules, worked cases of the stream handling at the ports through the plan and found three faults.
The fixes changed the rules of the Interface document for the drain, the weight stream and reset.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - The plan ends the drain at the first accepted ``out_tlast``. With L = 1, S = 2 and ``out_tready`` low through global step 1, step 1 still runs, because only step 2 waits for the output of step 0. The drain then starts with two steps of output unsent, the engine turns idle after the first ``out_tlast`` and the output of step 1 is lost. A sequence closed by a packet after 5 of the 16 beats of its first step has no step and no ``out_tlast``, so the engine never turns idle and the packet waits for good.
     - high
     - The drain ends when the outputs of all S steps of the sequence have been accepted. A sequence closed before its first complete step drops the partial step, runs no global step and sends nothing, and the engine turns idle at once and applies the packet.
     - ``backpressure`` (L = 1, S = 2 with ``out_tready`` low through global step 1) and ``config`` (5 beats of a first step, then a packet), each with a packet that must be accepted within 32 cycles once the output is sent.
   * - R16
     - With L = 1, H = 32 and S = 1 (2176 beats), a ``wgt_tlast`` one beat early on beat 2175 leaves the last counted beat without one, so the discard runs through the next ``wgt_tlast``, which ends all of the next sequence's weights, and the engine hangs. If the engine alone is reset while the source has six steps of a sequence left, a two-step sequence after it takes two old steps, four are discarded up to the old ``wgt_tlast``, and every later sequence runs on the weights of the one before.
     - high
     - ``wgt_tlast`` ends a sequence's weights. The engine accepts no weight beat after it until the sequence has closed, counted beats after an early ``wgt_tlast`` read as zero, and the next sequence starts at the beat after it. After reset the engine accepts and discards weight beats until a configuration packet has been applied, and the weight source must finish its sequence through ``wgt_tlast`` before that packet.
     - ``tlast`` (``wgt_tlast`` on beat 2175, and inside global step 1 of an L = 2 sequence whose length is still open) and ``reset`` (the engine alone reset with about six steps left at the source, and a stray weight beat after each reset of both), every following sequence exact.
   * - R17
     - With one layer, H = 32 and ten steps at the weight source, a packet that closes the sequence after three steps, once global step 2 has ended, finds 384 beats of step 3 already in the buffers, and the next sequence reads them. Flushing them in every case is also wrong, because with ``wgt_tlast`` on beat 6528 those 384 beats would be the next sequence's weights.
     - medium
     - Because the writer stops at ``wgt_tlast``, beats past the new last counted beat belong to the closed sequence. They are flushed, and the discard runs through the next ``wgt_tlast`` unless the writer has already accepted it.
     - ``config``, with the ten-step source and with a source that ends the sequence with ``wgt_tlast`` on beat 6528, each followed by an exact sequence.

Port paths after the top's clock tree
-------------------------------------

The first clock tree of the top showed a fault that neither review had found, in how the stream ports meet the control logic.
It is kept here in the same form, and the fix changed the cycle-level rules of the weight stream in the Interface document.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R18
     - At the slow corner after the top's clock tree, setup failed on input-port paths alone, because about 250 ps of the period remains inside the block for a ``wgt_`` input. ``wgt_tvalid`` and ``wgt_tlast`` fed the weight feeder's framing logic through about eight gates (the accept term, then the beat, unit and step ends, the last counted beat and the chunk close) into about 100 control flip-flops, with slacks of -67.7 ps (``pad_q``), -67.2 ps (``step_q``), -66.0 ps (``field_enable_q``) and -60.7 ps (``wgt_tready``). ``out_tready`` selected the load of all 64 ``out_tdata`` flip-flops, -58.9 ps. The port budgets (415 ps and 375 ps) are the specification's and cannot change.
     - high
     - The weight stream enters an input buffer of two entries, and the framing logic works from its head, one cycle later. ``wgt_tready`` is set a cycle ahead from the buffer's room and stays low after a ``wgt_tlast`` beat until that beat is framed. Two output registers take turns at ``out_``, picked by a flip-flop, so ``out_tready`` reaches twelve control flip-flops and no data enable. The flip-flops that a port handshake selects sit in a module that synthesis keeps whole, so each ``wgt_`` input and ``out_tready`` passes at most two gates.
     - Every testbench run, with ``workload`` at 2,240 cycles a step; the gate levels from each port counted on the synthesized top (at most two, from eight for ``wgt_tvalid``, seven for ``wgt_tlast`` and five for ``out_tready``); setup at the top's next clock tree.

Symmetric h of release 1.1
--------------------------

Release 1.1 saturates h to -127 to 127 and is made as an ECO on the routed tile of release 1.0.1.
Before the patch was written the change was reviewed under the same rules, against the requirements, the specification and the planned change, and four faults were found.
None of them lies in the netlist change, whose function was proved against the patched RTL's next state of the result registers for every input, active slot or not.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R19
     - A patch that sends only the ``below`` branch of ``u_hidden_saturate`` to -127 still gives -128. At ``h_shift`` 4, m = -2040 (the tie at -127.5) shifts to -128 with no increment and ``below`` low, so 0x80 passes the ``low + increment`` branch. From ``h_shift`` 5 on, ``below`` cannot be set (\|m\| < 4096) and this branch is the only way to -128, reached for example by m = -4095. Changing ``lstm_saturate`` itself would also move the scaled gate sums and c from -32768 to -32767.
     - medium
     - The clamp follows the saturator in the hidden path alone: a saturated, rounded h of -128 becomes -127 in front of the result register, and the 16-bit saturators are unchanged.
     - ``h_tie`` (-127.5) and ``h_rounds`` (-128.375) in ``h256``, and the equivalence of the ECO'd tile with the patched RTL synthesized.
   * - R20
     - Twelve of the thirteen committed test cases change their expected data under release 1.1, because random units also reach -128 (71 of 160 beats of ``workload``, all 128 of ``h256``), so a bench of the ECO'd design on the committed cases fails.
     - medium
     - ``make eco-sources`` generates every case again with the patched model in the copy, and the ECO's configurations point the bench at those cases.
     - Every run of the ECO configurations' bench and gate-level simulation, and ``make eco-bench-fault``.
   * - R21
     - The model's statistics count -128 as the negative edge of h, its crafted saturation cases never aim at -128, the tie or the tie plus one, and its self-test holds the generic 8-bit saturation at -128.
     - low
     - The patched model counts -127 and 127 as saturated, the generator crafts the new edges, and eleven self-test rows check them, six of which fail with h let down to -128.
     - ``model/lstm_model.py --selftest`` in the copy, and ``make eco-bench-fault``.
   * - R22
     - The Interface document gives ``h = sat(rne(m, h_shift), 8)``, which is -128 for m = -2040, and the Verification document's extreme pattern relies on every h at -128.
     - low
     - The documents give ``h = max(sat(rne(m, h_shift), 8), -127)`` with its reason and name release 1.0.1's range, and the extreme pattern is bounded with h at -127.
     - The Interface document, section Arithmetic, and the Verification document, section Extreme pattern.

Implementation of release 1.2
-----------------------------

Release 1.2 changes no RTL and no unit of the plan, only the flow: scan chains stitched by clock gate, the SRAM clocks ahead of the mean register arrival, smaller clock-tree buffers and the clock nets' routing rules below the clock layers.
These changes were reviewed under the same rules after they had gone into the first build of release 1.2 (runs/signoff_7.rst), against the requirements, the specification and that build's logs and reports.
Three findings changed the flow before the release build, and the others are covered by runs or stay open as listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R23
     - The tile's BUFx4f leaves on clusters of 30 registers give 61.1 ps of clock-pin slew at TT (``u_control/multiplier_enable``), against sign-off's 60 ps, because only the top's flow repaired clock slew.
     - high
     - The tile's tree and global-route stages repair clock pins to 55 ps at SS, as the top's do (``clock_slew_limit`` in flow/lstm_tile/settings.tcl).
     - The tile's sign-off ``clocks`` check, which failed on the first build and passed on the tile rebuilt with the fix (runs/signoff_7.rst).
   * - R24
     - The SRAM clock step judged each SRAM alone, and a later move hung on a shared upper net delayed the SRAMs already moved: u_bank_4 and u_bank_5 ended at 585.4 and 583.8 ps, later than before the step.
     - medium
     - The step repeats its passes over all SRAMs until none moves, and prints every SRAM pin at the end.
     - The top's tree stage on the first build's placement: three passes, every SRAM between 499.0 and 536.6 ps against an aim of 502.8 ps (runs/signoff_7.rst).
   * - R25
     - The tolerance let an SRAM pass the early registers' aim (28 + 6 ps against 32 ps), so an SRAM could become the earliest sink of the skew.
     - low
     - The tolerance is 4 ps, so aim and tolerance stay within the early aim.
     - The flat clock-tree measurement, SRAM pins included.
   * - R26
     - The SRAM step has no setup bound. Global route's setup repair held at -6.4 ps on ``u_bank_0/u_ram/wd_in[122]`` for ten iterations before closing.
     - medium
     - None yet. The step's aim (28 ps) is below the smallest write-data setup slack read before it (104 ps at SS in runs/hold_fix_1.rst), and repair closes the rest.
     - Sign-off setup at SS and flat timing (runs/signoff_7.rst).
   * - R27
     - The tile's register spread grew from 36.3 to 44.8 ps at SS on the first build's tile, and the tile mean moved 6.1 ps later with ``clock_tile_offset`` unchanged.
     - medium
     - None in the flow; the skew is measured flat through both levels.
     - The flat clock-tree measurement (runs/signoff_7.rst).
   * - R28
     - A chain no longer ends at the snake's end beside its lockup latch, so the func-mode path into the latch can grow.
     - low
     - None.
     - Path classes (lockup latches borrowing) and sign-off setup.
   * - R29
     - A new router session rewrites the TAPER marks of about 100 untouched clock nets. Whether an ECO's frozen check counts such marks as a changed net was not read.
     - low
     - None yet; the ECO route check compares wires without the marks.
     - ``make tile-eco-route-check`` (runs/eco_route_1.rst).

The chains keep their members, lengths and polarities, so the scan shift script and the lockup latches are unchanged.
Hold out of the SRAMs, the port registers' spread and the routing rules against the sign-off deck were worked through and found not at risk.
The top was not read in a new router session for this review.
