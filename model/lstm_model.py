#!/usr/bin/env python3
import argparse
import math
import sys

import numpy

SEGMENTS = 32
SEGMENT_BITS = 11
SLOTS = 4
MAX_LAYERS = 8
GATES = 4
BIAS_LIMIT = 1 << 24
ACCUMULATOR_BITS = 26

# h is held to [-127, 127] so that every reader of it can negate it
HIDDEN_LOW = -127
HIDDEN_HIGH = 127

MASK32 = 0xFFFFFFFF
GOLDEN = 0x9E3779B9
EMBEDDING_LANE = 8
JUNK_LANE = 9
LOOSE_LANE = 10

EXTREME_BIAS = (0x7FFFFFFF, 0x7FFFFFFF, 0x80000000, 0x7FFFFFFF)
EXTREME_WEIGHT = 0x80808080
EXTREME_ELEMENT = 0x80


# rounding and saturation

def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def clamp(value, limit):
    return max(-limit, min(limit, value))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# activation tables

def logistic(x):
    return 1.0 / (1.0 + math.exp(-x))


def breakpoints(function):
    # python's round() breaks ties to even, and no breakpoint lies near a tie
    points = [int(round(4096 * function(-8 + n / 2))) for n in range(SEGMENTS + 1)]
    base = points[:SEGMENTS]
    slope = [points[n + 1] - points[n] for n in range(SEGMENTS)]
    return base, slope


SIGMOID_BASE, SIGMOID_SLOPE = breakpoints(logistic)
TANH_BASE, TANH_SLOPE = breakpoints(math.tanh)


def piecewise(a, base, slope):
    segment = (a >> SEGMENT_BITS) + 16
    offset = a & ((1 << SEGMENT_BITS) - 1)
    return base[segment] + rne(slope[segment] * offset, SEGMENT_BITS)


def sig(a):
    return piecewise(a, SIGMOID_BASE, SIGMOID_SLOPE)


def tnh(a):
    return piecewise(a, TANH_BASE, TANH_SLOPE)


# stimulus generator

def fmix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & MASK32
    value ^= value >> 16
    return value


class Xorshift:
    def __init__(self, seed, lane):
        self.state = fmix32(seed + lane * GOLDEN) or 1

    def next(self):
        state = self.state
        state ^= (state << 13) & MASK32
        state ^= state >> 17
        state ^= (state << 5) & MASK32
        self.state = state
        return state


def layer_fields(seed, layer, hidden, extreme=False, bias_shift=0, crafted=None):
    """One global step of one layer's 32-bit fields, in beat order.

    With extreme, even units carry the extreme pattern. A crafted unit carries
    its own four biases and zero weights.
    """
    crafted = crafted or {}
    generator = Xorshift(seed, layer)
    fields = []
    for unit in range(hidden):
        draws = [generator.next() for _ in range(2 * hidden + GATES)]
        if extreme and unit % 2 == 0:
            fields += list(EXTREME_BIAS) + [EXTREME_WEIGHT] * (2 * hidden)
        elif unit in crafted:
            fields += [bias & MASK32 for bias in crafted[unit]] + [0] * (2 * hidden)
        else:
            fields += [(signed(draw, 32) >> bias_shift) & MASK32 for draw in draws[:GATES]]
            fields += draws[GATES:]
    return fields


def step_beats(fields_by_layer):
    count = len(fields_by_layer[0])
    beats = []
    for index in range(count):
        beat = 0
        for layer in range(MAX_LAYERS):
            beat |= fields_by_layer[layer][index] << (32 * layer)
        beats.append(beat)
    return beats


def embedding_beats(seed, count, extreme=False):
    """Embedding beats; with extreme, every value of slot 0 is -128."""
    generator = Xorshift(seed, EMBEDDING_LANE)
    beats = []
    for _ in range(count):
        low = generator.next()
        high = generator.next()
        beat = (high << 32) | low
        if extreme:
            beat = (beat & ~0xFF000000FF) | (EXTREME_ELEMENT << 32) | EXTREME_ELEMENT
        beats.append(beat)
    return beats


def junk_beats(seed, count):
    generator = Xorshift(seed, JUNK_LANE)
    beats = []
    for _ in range(count):
        beat = 0
        for layer in range(MAX_LAYERS):
            beat |= generator.next() << (32 * layer)
        beats.append(beat)
    return beats


# configuration packet

class Config:
    def __init__(self, layers, slot_mask, hidden, acc_shift, h_shift):
        self.layers = layers
        self.slot_mask = slot_mask
        self.hidden = hidden
        self.acc_shift = list(acc_shift) + [0] * (MAX_LAYERS - len(acc_shift))
        self.h_shift = list(h_shift) + [0] * (MAX_LAYERS - len(h_shift))

    def beats(self):
        first = self.layers | (self.slot_mask << 4) | (self.hidden << 8)
        second = 0
        for layer in range(MAX_LAYERS):
            second |= self.acc_shift[layer] << (4 * layer)
            second |= self.h_shift[layer] << (4 * layer + 32)
        return [first, second]

    def unit_beats(self):
        return self.hidden * (2 * self.hidden + 4)

    def __repr__(self):
        return (f"Config(L={self.layers}, mask={self.slot_mask:04b}, H={self.hidden}, "
                f"acc={self.acc_shift[:self.layers]}, h={self.h_shift[:self.layers]})")


def parse_config(beats):
    """The configuration a packet applies, or None when it is discarded."""
    if len(beats) < 2:
        return None
    layers = beats[0] & 0xF
    slot_mask = (beats[0] >> 4) & 0xF
    hidden = (beats[0] >> 8) & 0x1FF
    if not 1 <= layers <= MAX_LAYERS:
        return None
    if not 32 <= hidden <= 256 or hidden % 8:
        return None
    acc_shift = [(beats[1] >> (4 * layer)) & 0xF for layer in range(MAX_LAYERS)]
    h_shift = [(beats[1] >> (4 * layer + 32)) & 0xF for layer in range(MAX_LAYERS)]
    return Config(layers, slot_mask, hidden, acc_shift, h_shift)


# embedding stream framing

def frame_embedding(beats, config=None):
    """Split an embedding stream of (data, user, last) beats into events.

    Returns ("config", Config) and ("sequence", config, steps) events, steps being
    lists of H/2 data beats.
    """
    events = []
    packet = []
    steps = []
    current = []
    open_sequence = False

    def close():
        nonlocal steps, current, open_sequence
        if open_sequence:
            events.append(("sequence", config, steps))
        steps = []
        current = []
        open_sequence = False

    for data, user, last in beats:
        if user & 1:
            close()
            packet.append(data)
            if last:
                applied = parse_config(packet)
                if applied is not None:
                    config = applied
                    events.append(("config", config))
                packet = []
            continue
        if config is None:
            continue
        open_sequence = True
        current.append(data)
        if len(current) == config.hidden // 2:
            steps.append(current)
            current = []
            if user & 2:
                close()
    close()
    return events


# weight stream framing

def frame_weights(beats, sequences):
    """Give each sequence the global steps of weight beats that the engine counts.

    beats holds (data, last) pairs. sequences holds (config, step_count, offered)
    triples, offered telling whether the writer took any beat of a sequence that
    was closed before its first complete step.

    A sequence is written up to and including its first beat with tlast. Counted
    beats after that beat read as zero, and beats between the last counted beat
    and the tlast are discarded, so the next sequence starts at the beat after it.
    """
    position = 0
    framed = []
    for config, step_count, offered in sequences:
        if step_count == 0 and not offered:
            framed.append([])
            continue
        per_step = config.unit_beats()
        global_steps = step_count + config.layers - 1 if step_count else 0
        end = position
        while end < len(beats) and not beats[end][1]:
            end += 1
        if end == len(beats):
            raise ValueError("weight stream ends inside a sequence")
        counted = [data for data, _ in beats[position:end + 1]][:per_step * global_steps]
        counted += [0] * (per_step * global_steps - len(counted))
        position = end + 1
        framed.append([counted[step * per_step:(step + 1) * per_step]
                       for step in range(global_steps)])
    return framed, position


# arithmetic

def layer_parameters(step_beats_list, layer, hidden):
    """Biases (4 x H) and weights (4 x H x 2H) of one layer in one global step."""
    bias = numpy.zeros((GATES, hidden), dtype=numpy.int64)
    weight = numpy.zeros((GATES, hidden, 2 * hidden), dtype=numpy.int64)
    unit_length = 2 * hidden + 4
    fields = numpy.array([(beat >> (32 * layer)) & MASK32 for beat in step_beats_list],
                         dtype=numpy.int64).reshape(hidden, unit_length)
    for gate in range(GATES):
        raw = fields[:, gate]
        bias[gate] = numpy.where(raw >= 1 << 31, raw - (1 << 32), raw)
        byte = (fields[:, 4:] >> (8 * gate)) & 0xFF
        weight[gate] = numpy.where(byte >= 128, byte - 256, byte)
    return bias, weight


def unit_update(z, c_previous, acc_shift, h_shift):
    a = [sat(rne(int(value), acc_shift), 16) for value in z]
    return gate_update(a, c_previous, h_shift)


def gate_update(a, c_previous, h_shift):
    """h and c of one unit from its scaled gate inputs."""
    m, c = cell_output(a, c_previous)
    return requantize_hidden(m, h_shift), c


def requantize_hidden(m, h_shift):
    """h from o * tanh(c), rounded first and then clamped, so that a tie at -127.5
    goes to -128 and on to -127."""
    return max(HIDDEN_LOW, min(HIDDEN_HIGH, rne(m, h_shift)))


def cell_output(a, c_previous):
    """o * tanh(c) in Q4.12 and c, before the requantization of h."""
    input_gate = sig(a[0])
    forget_gate = sig(a[1])
    candidate = tnh(a[2])
    output_gate = sig(a[3])
    c = sat(rne(forget_gate * c_previous + input_gate * candidate, 12), 16)
    m = sat(rne(output_gate * tnh(c), 12), 16)
    return m, c


class Statistics:
    def __init__(self):
        self.activations = 0
        self.saturated = 0
        self.h_values = 0
        self.h_saturated = 0
        self.peak = 0

    def add(self, z, acc_shift, h):
        for value in z:
            scaled = rne(int(value), acc_shift)
            self.activations += 1
            if abs(scaled) >= 4 << 12:
                self.saturated += 1
            self.peak = max(self.peak, abs(int(value)))
        self.h_values += 1
        if h in (HIDDEN_LOW, HIDDEN_HIGH):
            self.h_saturated += 1


def layer_step(config, layer, bias, weight, inputs, h_previous, c_previous, statistics=None):
    """One layer in one global step; every list is indexed [slot][element]."""
    hidden = config.hidden
    h_out = [[0] * hidden for _ in range(SLOTS)]
    c_out = [[0] * hidden for _ in range(SLOTS)]
    clamped = numpy.clip(bias, -BIAS_LIMIT, BIAS_LIMIT)
    for slot in range(SLOTS):
        if not (config.slot_mask >> slot) & 1:
            continue
        operand = numpy.array(inputs[slot] + h_previous[slot], dtype=numpy.int64)
        z = clamped + weight @ operand
        limit = 1 << (ACCUMULATOR_BITS - 1)
        if numpy.any(z >= limit) or numpy.any(z < -limit):
            raise ArithmeticError("accumulator overflow")
        for unit in range(hidden):
            h, c = unit_update(z[:, unit], c_previous[slot][unit],
                               config.acc_shift[layer], config.h_shift[layer])
            h_out[slot][unit] = h
            c_out[slot][unit] = c
            if statistics is not None:
                statistics.add(z[:, unit], config.acc_shift[layer], h)
    return h_out, c_out


def step_values(beats, hidden, slot_mask):
    """Element k of slot s from the H/2 beats of a step, inactive slots zero."""
    values = [[0] * hidden for _ in range(SLOTS)]
    for element in range(hidden):
        beat = beats[element // 2]
        for slot in range(SLOTS):
            if (slot_mask >> slot) & 1:
                shift = 32 * (element % 2) + 8 * slot
                values[slot][element] = signed(beat >> shift, 8)
    return values


def pack_step(values, hidden):
    beats = []
    for first in range(0, hidden, 2):
        beat = 0
        for element in (first, first + 1):
            for slot in range(SLOTS):
                shift = 32 * (element % 2) + 8 * slot
                beat |= (values[slot][element] & 0xFF) << shift
        beats.append((beat, first + 2 == hidden))
    return beats


def run_sequence(config, steps, weight_steps, statistics=None):
    """Output beats (data, last) of a sequence from its step beats and counted weights.

    Layer l works on sentence step t in global step t + l with the weights of that
    global step, so the wavefront gives the same values as a plain stacked LSTM.
    """
    hidden = config.hidden
    layers = config.layers
    zero = [[0] * hidden for _ in range(SLOTS)]
    inputs = [step_values(step, hidden, config.slot_mask) for step in steps]
    parameters = {}
    for layer in range(layers):
        h_previous = zero
        c_previous = zero
        outputs = []
        for sentence_step, values in enumerate(inputs):
            global_step = sentence_step + layer
            key = (layer, global_step)
            if key not in parameters:
                parameters[key] = layer_parameters(weight_steps[global_step], layer, hidden)
            bias, weight = parameters[key]
            h_previous, c_previous = layer_step(config, layer, bias, weight, values,
                                                h_previous, c_previous, statistics)
            outputs.append(h_previous)
        inputs = outputs
    beats = []
    for values in inputs:
        beats += pack_step(values, hidden)
    return beats


def run_streams(embedding, weights, config=None, statistics=None, offered=None, discarded=0):
    """Stream-level engine: embedding (data, user, last) and weight (data, last) beats
    in, one list of output beats (data, last) per sequence out.

    offered gives, for each sequence, whether its weights were offered. The first
    discarded weight beats arrive after a reset and before the first configuration
    is applied, and the engine drops them whatever their tlast.
    """
    events = frame_embedding(embedding, config)
    sequences = [event for event in events if event[0] == "sequence"]
    if offered is None:
        offered = [True] * len(sequences)
    framing = [(event[1], len(event[2]), sent) for event, sent in zip(sequences, offered)]
    framed, _ = frame_weights(weights[discarded:], framing)
    outputs = []
    for (_, sequence_config, steps), weight_steps in zip(sequences, framed):
        if steps:
            outputs.append(run_sequence(sequence_config, steps, weight_steps, statistics))
        else:
            outputs.append([])
    return outputs


# self-test

def rne_half_up(value, shift):
    return (value + (1 << shift >> 1)) >> shift


def selftest():
    checks = [
        (rne(5, 1), 2), (rne(7, 1), 4), (rne(-5, 1), -2), (rne(-7, 1), -4),
        (rne(6, 2), 2), (rne(10, 2), 2), (rne(-10, 2), -2), (rne(-6, 2), -2),
        (rne(11, 2), 3), (rne(-11, 2), -3), (rne(9, 2), 2), (rne(123, 0), 123),
        (sat(128, 8), 127), (sat(-129, 8), -128), (sat(-128, 8), -128),
        (sat(40000, 16), 32767), (sat(-40000, 16), -32768),
        (sig(0), 2048), (tnh(0), 0), (sig(-32768), 1), (sig(32767), 4095),
        (tnh(-32768), -4096), (tnh(32767), 4096),
        (tnh(1024), 946), (tnh(-1024), -947), (sig(2048), 2550), (sig(-1), 2048),
        (unit_update([0, 0, 0, 0], 0, 0, 0), (0, 0)),
        (unit_update([1 << 14] * 4, 4096, 0, 5), (121, 8041)),
        (unit_update([1 << 14] * 4, 4096, 0, 4), (127, 8041)),
        (requantize_hidden(-2040, 4), -127), (requantize_hidden(-2054, 4), -127),
        (requantize_hidden(-4095, 4), -127), (requantize_hidden(-128, 0), -127),
        (requantize_hidden(-2032, 4), -127), (requantize_hidden(-2024, 4), -126),
        (requantize_hidden(-2023, 4), -126), (requantize_hidden(2040, 4), 127),
        (requantize_hidden(4095, 0), 127), (requantize_hidden(-255, 1), -127),
        (unit_update([1 << 14, 1 << 14, -(1 << 14), 1 << 14], -4096, 0, 4), (-127, -8041)),
        (fmix32(1), 0x514E28B7), (xorshift_step(1), 0x42021),
    ]
    checks += framing_checks()
    failed = 0
    for index, (seen, expected) in enumerate(checks):
        if seen != expected:
            print(f"selftest check {index}: expected {expected}, seen {seen}")
            failed += 1
    print("selftest " + ("FAILED" if failed else "passed") + f" ({len(checks)} checks)")
    return failed == 0


class ShortSteps:
    """A configuration with global steps of a few beats, for framing checks."""

    def __init__(self, layers, beats):
        self.layers = layers
        self.beats = beats

    def unit_beats(self):
        return self.beats


def numbered(first, count, tlast=None):
    tlast = count - 1 if tlast is None else tlast
    return [(first + index, int(index == tlast)) for index in range(count)]


def framing(beats, sequences):
    try:
        return frame_weights(beats, sequences)[0]
    except ValueError as failure:
        return str(failure)


def framing_checks():
    one = ShortSteps(1, 4)
    two = ShortSteps(2, 4)
    beats_b = numbered(100, 4)

    # aligned, early, late, closed early, closed before any step
    aligned = framing(numbered(1, 8) + beats_b, [(one, 2, True), (one, 1, True)])
    early = framing(numbered(1, 6) + beats_b, [(one, 2, True), (one, 1, True)])
    early_layers = framing(numbered(1, 3) + beats_b, [(two, 1, True), (one, 1, True)])
    late = framing(numbered(1, 7, tlast=6) + beats_b, [(one, 1, True), (one, 1, True)])
    closed = framing(numbered(1, 12) + beats_b, [(one, 1, True), (one, 1, True)])
    empty_taken = framing(numbered(1, 8) + beats_b, [(one, 0, True), (one, 1, True)])
    empty_idle = framing(beats_b, [(one, 0, False), (one, 1, True)])

    # beats offered after a reset and before the configuration, one with tlast
    config = Config(1, 0xF, 32, [3], [4])
    embedding = [(beat, 1, index) for index, beat in enumerate(config.beats())]
    embedding += [(beat, 2 if index == 15 else 0, int(index == 15))
                  for index, beat in enumerate(embedding_beats(7, 16))]
    fields = [layer_fields(7, layer, 32) for layer in range(MAX_LAYERS)]
    weights = [(beat, int(index == 2175)) for index, beat in enumerate(step_beats(fields))]
    stale = [(index * 0x01010101, int(index == 3)) for index in range(6)]
    clean = run_streams(embedding, weights)
    after_reset = run_streams(embedding, stale + weights, discarded=len(stale))

    partial = frame_embedding([(beat, 1, index) for index, beat in enumerate(config.beats())]
                              + [(index, 0, 0) for index in range(5)]
                              + [(beat, 1, index) for index, beat in enumerate(config.beats())])
    return [
        (aligned, [[[1, 2, 3, 4], [5, 6, 7, 8]], [[100, 101, 102, 103]]]),
        (early, [[[1, 2, 3, 4], [5, 6, 0, 0]], [[100, 101, 102, 103]]]),
        (early_layers, [[[1, 2, 3, 0], [0, 0, 0, 0]], [[100, 101, 102, 103]]]),
        (late, [[[1, 2, 3, 4]], [[100, 101, 102, 103]]]),
        (closed, [[[1, 2, 3, 4]], [[100, 101, 102, 103]]]),
        (empty_taken, [[], [[100, 101, 102, 103]]]),
        (empty_idle, [[], [[100, 101, 102, 103]]]),
        (after_reset, clean),
        ([event[0] for event in partial], ["config", "sequence", "config"]),
        (len(partial[1][2]), 0),
    ]


def xorshift_step(state):
    generator = Xorshift(0, 0)
    generator.state = state
    return generator.next()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--fault", action="store_true",
                        help="round half up instead of half to even, to show that the self-test fails")
    parser.add_argument("--fault-hidden", action="store_true",
                        help="let h reach -128 as in release 1.0.1, to show that the self-test fails")
    args = parser.parse_args()
    if args.fault:
        globals()["rne"] = rne_half_up
    if args.fault_hidden:
        globals()["HIDDEN_LOW"] = -128
    if args.selftest:
        sys.exit(0 if selftest() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
