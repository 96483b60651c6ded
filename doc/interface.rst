Interface
=========

The engine is seen from outside through three AXI4-Stream ports, one clock, one reset and the scan ports.
Every port is sampled on the rising edge of ``clk``.
A transfer takes place in a cycle in which both ``tvalid`` and ``tready`` are high.
A source must hold a beat, ``tvalid`` included, until it is accepted, and the engine does the same on ``out_``.
The engine never makes ``tready`` depend combinationally on ``tvalid``.

All sizes below are for ``SLOTS = 4``, the value in ``lstm_pkg``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 833 ps in mission mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``wgt_tvalid``, ``wgt_tready``
     - in, out
     - 1, 1
     - weight stream handshake
   * - ``wgt_tdata``
     - in
     - 256
     - one weight beat, 32 bits for each layer
   * - ``wgt_tlast``
     - in
     - 1
     - last beat of a sequence's weights
   * - ``emb_tvalid``, ``emb_tready``
     - in, out
     - 1, 1
     - embedding and configuration handshake
   * - ``emb_tdata``
     - in
     - 64
     - eight INT8 input elements, or configuration fields
   * - ``emb_tuser``
     - in
     - 2
     - bit 0: configuration beat; bit 1: beat of the sequence's last step
   * - ``emb_tlast``
     - in
     - 1
     - last beat of a configuration packet or of a step
   * - ``out_tvalid``, ``out_tready``
     - out, in
     - 1, 1
     - output handshake
   * - ``out_tdata``
     - out
     - 64
     - eight INT8 values of the top layer's h
   * - ``out_tlast``
     - out
     - 1
     - last beat of a step
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held low in mission mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains

Configuration packet
--------------------

A configuration packet is a run of beats with ``emb_tuser[0] = 1`` that ends with ``emb_tlast``.
Only its first two beats carry fields.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
     - legal values
   * - 0
     - [3:0]
     - ``layers``, the layer count L
     - 1 to 8
   * - 0
     - [7:4]
     - ``slot_mask``, bit s set when slot s is active
     - any
   * - 0
     - [16:8]
     - ``hidden``, the hidden size H
     - 32 to 256, a multiple of 8
   * - 0
     - [63:17]
     - unused
     - ignored
   * - 1
     - [4l+3:4l]
     - ``acc_shift`` of layer l, l = 0 to 7
     - 0 to 15
   * - 1
     - [4l+35:4l+32]
     - ``h_shift`` of layer l, l = 0 to 7
     - 0 to 15

The packet is applied when its ``emb_tlast`` beat is accepted.
A packet with fewer than two beats, or with an illegal ``layers`` or ``hidden``, is discarded, and the configuration held before it stays.
Beats after the second are accepted and ignored.
Configuration beats are accepted only while the engine is idle (see below).

Step data
---------

A step of the embedding stream carries H x 4 INT8 values, element-major.
Value (k, s), element k of slot s, is byte ``4k + s`` of the step, so beat ``k / 2`` carries it in bits ``[32(k mod 2) + 8s + 7 : 32(k mod 2) + 8s]``.
A step is H/2 beats, and ``emb_tuser[0]`` is 0 on each of them.
The engine frames steps by its own count of H/2 beats.
``emb_tlast`` is expected on the last beat of each step and is not checked.
``emb_tuser[1]`` is read on the last beat of a step, and marks that step as the last of its sequence.
Values of inactive slots are accepted and replaced by zero.
While the engine is idle, ``emb_tready`` is high except in the cycle after a step beat and in the cycle after the last beat of a packet.
After a packet it also stays low in the second cycle after the last beat if no beat is offered in the first.
Inside a sequence, step beats are accepted at most every second cycle, which loads a step in about H + 3 cycles of its H + 68 cycle window.
After the step marked last, or a closure, step beats are not accepted until the engine is idle.

The output stream carries the top layer's h of each sentence step in the same element-major order, H/2 beats a step.
Values of inactive slots are zero.
``out_tlast`` is set on the last beat of every step.

Weight stream
-------------

A global step of the weight stream is H(2H + 4) beats, unit j = 0 to H-1 in order.
Unit j is four bias beats (gates i, f, g, o) followed by 2H weight beats (columns k = 0 to 2H-1).
Bits ``[32l+31:32l]`` of every beat are layer l's field.

.. list-table::
   :header-rows: 1

   * - beat
     - layer field contents
   * - bias beat g
     - signed 32-bit bias b_g[j]
   * - weight beat k
     - byte g is the signed INT8 weight W_g[j][k]

Columns k < H multiply the layer's input element k.
Columns k >= H multiply the layer's own h from the previous step, element k - H.
A sequence of S sentence steps uses S + L - 1 global steps, and the weight source sends the same weights in each.
Fields of layers at or above L are not used.

The engine frames the stream by its own count of beats from the start of a sequence.
The last counted beat is the last beat of global step S + L - 2, and ``wgt_tlast`` is expected on it.
Within an open sequence the beats are written in order.
A beat with ``wgt_tlast`` is the last weight beat of its sequence.
The engine accepts it and then holds ``wgt_tready`` low until the next sequence opens, so the next sequence's beats stay at the source.

.. list-table::
   :header-rows: 1

   * - ``wgt_tlast``
     - outcome
   * - on the last counted beat
     - The stream is aligned, and the next sequence starts at the next beat.
   * - on an earlier beat
     - Every counted beat after it reads as zero, bias and weights in every field. The sequence completes with defined results, and the next sequence starts at the beat after the ``wgt_tlast``.
   * - after the last counted beat
     - The beats after the last counted beat are accepted and discarded up to and including the next beat with ``wgt_tlast``.

An early ``wgt_tlast`` is handled in the same way whether S is known when it arrives or not.
While S is unknown, the engine supplies zero beats for further global steps for as long as the sequence stays open.

A sequence closed by a configuration beat (see Sequences and the wavefront) gets its last counted beat only when it closes.
The engine may by then have accepted beats beyond that beat, and with S = 0 every accepted beat lies beyond it.
Those beats are flushed and are never read, by this or by a later sequence.
Discarding then continues up to and including the next beat with ``wgt_tlast``, unless a beat with ``wgt_tlast`` was among the flushed ones.
If the engine has stopped at a ``wgt_tlast`` at or before the new last counted beat, the table above applies.
With S = 0 and no beat accepted, nothing is flushed or discarded.

Outside reset, beats are accepted only while a sequence is open or while beats are being discarded.
After reset, beats are discarded until a configuration packet has been applied (see Reset).

Accepted beats enter an input buffer of two entries, and the engine frames a beat at the earliest in the cycle after it is accepted.
``wgt_tready`` is set one cycle ahead from the room in that buffer, as if the beat offered in the current cycle were accepted.
When the engine stops taking beats, for example because both weight buffers hold unread beats, up to two accepted beats wait in the input buffer.
``wgt_tready`` is low in the cycle after a beat with ``wgt_tlast`` is accepted, and it stays low until the engine has framed that beat.
If the engine then takes further beats, which is the case where discarding ends at that beat in a sequence that is already open, ``wgt_tready`` rises in the cycle after the beat is framed.
Otherwise it rises in the second or third cycle after the cycle that accepts the step beat that opens the next sequence.
During the discard after reset, ``wgt_tlast`` has no effect on ``wgt_tready``.

Arithmetic
----------

Every layer computes, for each active slot and each unit j, exactly the following.
``rne(v, n)`` is v / 2^n rounded to the nearest integer, ties to even (``rne(v, 0) = v``).
``sat(v, w)`` clamps v to the signed w-bit range.
Values are in Q4.12 where marked, that is integers in units of 2^-12.

.. list-table::
   :header-rows: 1

   * - step
     - definition
   * - bias
     - ``z_g = clamp(b_g, -2^24, 2^24)``
   * - accumulate
     - ``z_g += W_g[j][k] * v_k`` for k = 0 to 2H-1, v the INT8 input then the INT8 h of the previous step, in a 26-bit accumulator that never overflows
   * - scaling (Q4.12)
     - ``a_g = sat(rne(z_g, acc_shift), 16)``
   * - activations (Q4.12)
     - ``i = sig(a_i)``, ``f = sig(a_f)``, ``g = tnh(a_g)``, ``o = sig(a_o)``
   * - cell (Q4.12)
     - ``c = sat(rne(f * c_prev + i * g, 12), 16)``
   * - output gate (Q4.12)
     - ``m = sat(rne(o * tnh(c), 12), 16)``
   * - requantization
     - ``h = max(sat(rne(m, h_shift), 8), -127)``

``sig`` and ``tnh`` are 32-segment piecewise-linear functions of a 16-bit Q4.12 input ``a``.
The segment is ``n = (a >> 11) + 16`` (arithmetic shift, 0 to 31) and the offset is ``d = a mod 2048`` (0 to 2047).
The result is ``base[n] + rne(slope[n] * d, 11)``.
The tables hold, for x_n = -8 + n/2, ``base[n] = round(4096 F(x_n))`` and ``slope[n] = round(4096 F(x_(n+1))) - base[n]``, rounded to nearest, ties to even, with F the logistic function or tanh.
The model generates them, and ``rtl/lstm_act_pkg.sv`` is its output.

In the first step of a layer (global step l for layer l), h of the previous step and c_prev are zero.
An inactive slot's h and c are zero.

h lies in the symmetric range -127 to 127, so that every consumer (the layer above, the same layer's next step and the output stream) can negate it without overflow.
A rounded value of -128, whether from saturation below or from a tie at -127.5 that rounds to the even -128, gives -127.
The embedding input is not narrowed by the engine and may still carry -128, which layer 0 takes as any other value.
Release 1.0.1 gives h the full range, ``h = sat(rne(m, h_shift), 8)``, so it delivers -128 where release 1.1 delivers -127, and it agrees with release 1.1 everywhere else.

Sequences and the wavefront
---------------------------

The engine is idle after reset and after a sequence's last output beat, and it is configured once it has applied a configuration packet.
The first step beat received while idle and configured opens a sequence.
Step beats received while the engine is not configured are accepted and discarded.

Layer l works on global step T when ``l < L`` and ``l <= T <= S - 1 + l``, on sentence step T - l.
Layer l's input in global step T is layer l-1's h of global step T-1 (the embedding of step T for layer 0).
The output of sentence step t is the top layer's h of global step t + L - 1.

A step is started only when its embedding step has been received (for T < S), and when the output of global step T - 2 has been read out of its bank.
Missing weight beats delay the step's work without changing its result.
In steady state at full rate on every stream, a global step takes exactly H(2H + 4) + 64 cycles.

After the sequence's last global step the engine drains.
The drain ends when the outputs of all S steps of the sequence have been accepted on ``out_``, that is with the S-th beat of the sequence that carries ``out_tlast``, and the engine is idle from the fourth cycle after that beat, or from the fifth cycle after the closing configuration beat appeared if that is later.
The outputs of several steps can be pending when the drain starts.
For example, with L = 1, S = 2 and ``out_tready`` low throughout global step 1, step 1 still runs, because only step 2 would have to wait for the output of step 0.

A configuration beat that appears on ``emb_`` while a sequence is open is not accepted.
It closes the sequence after the last complete step received, which becomes step S - 1.
A step of which only some beats were received is dropped.
The engine then finishes the sequence, drains, becomes idle and accepts the packet.
If no complete step was received (S = 0), no global step runs and no output is sent, and the engine is idle from the fifth cycle after the configuration beat appeared and accepts the packet.

Ordering and contention
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - state bank read and write in one cycle
     - cannot occur: each bank follows a fixed schedule with one access a cycle (see the specification, section Bank schedule)
   * - weight stall at a unit or step boundary
     - results unchanged; the step takes longer
   * - ``out_tready`` held low
     - output waits; the engine holds step T+1 until the output of step T-1 is read; no output is lost, across sequences too
   * - outputs of several steps unsent when the drain starts
     - the drain ends only when the outputs of all S steps have been accepted
   * - configuration beat in an open sequence
     - closes the sequence as described above, then the packet is accepted when the engine is idle
   * - configuration beat before the sequence's first complete step
     - the partial step is dropped, no output is sent, and the packet is accepted in the fifth cycle after it appears
   * - ``wgt_tlast`` early (before the last counted beat)
     - the remaining counted beats read as zero, and the next sequence starts at the beat after the ``wgt_tlast``
   * - ``wgt_tlast`` late (after the last counted beat)
     - the beats after the last counted beat are discarded up to and including the ``wgt_tlast``
   * - weight beats offered after ``wgt_tlast`` in an open sequence
     - not accepted until the next sequence opens
   * - sequence closed by a configuration beat after the engine has accepted weight beats beyond its new last counted beat
     - those beats are flushed, and discarding continues up to and including the next ``wgt_tlast`` unless one was among them
   * - step beats before a configuration
     - accepted and discarded
   * - weight beats after reset, before a configuration packet is applied
     - accepted and discarded
   * - weight beats while idle at other times
     - not accepted, except while beats are discarded after a late ``wgt_tlast`` or a flush

Reset
-----

``rst_n`` is a synchronous reset for the whole engine, with a minimum length of 4 cycles low.
It reaches every register through a pipeline and acts two cycles after the pin is sampled low.
From then until three cycles after the pin is sampled high, ``wgt_tready`` and ``emb_tready`` are low, ``out_tvalid`` is low, and every clock gate is open.
Reset clears the configuration, any open sequence and all output not yet sent.
After reset the engine is idle and not configured, and waits for a configuration packet.

After reset the engine accepts weight beats with ``wgt_tready`` high and discards them, whatever their ``wgt_tlast``, until a configuration packet has been applied.
``wgt_tready`` is low from the second cycle after the packet's first beat is accepted, so no weight beat is accepted after the cycle that accepts the last beat of a packet that is applied.
If the packet is not applied, discarding resumes, with ``wgt_tready`` high from the third cycle after the packet's last beat.
Once a packet has been applied, weight beats wait for a sequence to open.
A weight source must therefore finish any sequence that it had started, through its ``wgt_tlast``, no later than the cycle after the one that accepts the packet's first beat, and must not offer the next sequence's beats before that.
This realigns a weight source that was not reset with the engine without losing a sequence.

The access in the first cycle after reset is a configuration beat on ``emb_``, which is accepted as soon as ``emb_tready`` rises.
A weight beat offered in that cycle is discarded.

Tile ports
----------

The tile ``lstm_tile`` is driven by the top from registers in the feeder strip and returns registered results.
Each ``feed_`` and ``cfg_`` input is registered at the tile's input register on its south edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and the top's pipelined reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan
   * - ``feed_active``
     - in
     - 1
     - the layer works in this global step
   * - ``feed_valid``
     - in
     - 1
     - a bias or weight beat is present
   * - ``feed_bias``, ``feed_gate``
     - in
     - 1, 2
     - the beat is the bias of gate ``feed_gate``
   * - ``feed_last``
     - in
     - 1
     - the beat is the unit's last weight beat
   * - ``feed_weight``
     - in
     - 32
     - the layer's field of the beat
   * - ``feed_elem``
     - in
     - 32
     - input element of the column for each slot, byte s for slot s
   * - ``feed_cprev_valid``, ``feed_cprev``
     - in
     - 1, 64
     - c_prev of the unit, Q4.12, bits [16s+15:16s] for slot s
   * - ``cfg_acc_shift``, ``cfg_h_shift``, ``cfg_slot_mask``
     - in
     - 4, 4, 4
     - the layer's settings, held while a sequence is open
   * - ``res_valid``
     - out
     - 1
     - a unit's result
   * - ``res_h``, ``res_c``
     - out
     - 32, 64
     - h (INT8, byte s) and c (Q4.12, bits [16s+15:16s]) of each slot

The top keeps to these rules at the tile's ports.

* ``feed_active`` is high from at least two cycles before a global step's first beat to the end of the step's gap, and low in steps in which the layer does not work.
* Beats come in the order of the weight stream, one unit after another, with ``feed_valid`` low in any cycle without a beat.
* ``feed_elem`` is the layer's input element of the column in the same cycle as its weight beat.
* ``feed_cprev_valid`` is high for exactly one cycle for each unit, between 1 and 8 cycles after the unit's ``feed_last`` cycle.
* The ``cfg_`` inputs do not change while ``feed_active`` is high.

The tile raises ``res_valid`` for one cycle per unit, exactly 22 cycles after the unit's ``feed_last`` cycle, with units in order.
Counted from the edge that registers the unit's last accumulate (four edges after the ``feed_last`` cycle), that is 18 edges, the tile's share of the handoff.
