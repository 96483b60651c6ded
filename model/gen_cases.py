#!/usr/bin/env python3
import argparse
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lstm_model as model

OP_END = 0x00
OP_CONFIG = 0x01
OP_SEQUENCE = 0x02
OP_WAIT = 0x03
OP_RESET = 0x04
OP_HOLD = 0x05
OP_MARK = 0x06
OP_STEP_BEATS = 0x07
OP_POLICY = 0x08
OP_MEASURE = 0x09
OP_CRAFT = 0x0A
OP_PAUSE = 0x0B

FLAG_EXTREME_WEIGHTS = 1 << 0
FLAG_EXTREME_EMBEDDING = 1 << 1
FLAG_MARK_LAST = 1 << 2
FLAG_COUNT_ONLY = 1 << 3
FLAG_NO_WEIGHTS = 1 << 4
FLAG_IDLE_CHECK = 1 << 5

MARK_IDLE_START = 1
MARK_IDLE_END = 2

NO_EARLY_TLAST = 0xFFFFFFFF


def word(opcode, value=0):
    return (opcode << 56) | value


# crafted units
# A crafted unit has zero weights, so each gate sum is its bias and every
# narrowing can be steered onto a chosen rounding case. The other gates of
# the unit are set so that the case changes h in the layer's first step.

ACTIVATION_RANGE = numpy.arange(-32768, 32768)
SIGMOID_TABLE = numpy.array([model.sig(int(a)) for a in ACTIVATION_RANGE], dtype=numpy.int64)
TANH_TABLE = numpy.array([model.tnh(int(a)) for a in ACTIVATION_RANGE], dtype=numpy.int64)


def rne_array(values, shift):
    if shift == 0:
        return values
    quotient = values >> shift
    remainder = values - (quotient << shift)
    half = 1 << (shift - 1)
    return quotient + ((remainder > half) | ((remainder == half) & (quotient & 1 == 1)))


def rounding_cases(shift):
    """(name, remainder, quotient parity, direction of a faulty result) for one
    narrowing: ties with an even and an odd quotient, the value below a tie and
    a tie with a single sticky bit at each position."""
    if shift == 0:
        return []
    half = 1 << (shift - 1)
    cases = [("tie even", half, 0, 1), ("tie odd", half, 1, -1)]
    if shift >= 2:
        cases.append(("below tie", half - 1, None, 1))
    cases += [(f"sticky {bit}", half + (1 << bit), 0, -1) for bit in range(shift - 1)]
    return cases


def saturation_cases(shift, width, reach):
    """(value, faulty result) pairs at the edges of the narrow range that lie
    within reach of the wide value."""
    top = 1 << (width - 1)
    values = [(top << shift, -top), ((-top - 1) << shift, top - 1)]
    if shift >= 1:
        values.append((((top - 1) << shift) + (1 << (shift - 1)), -top))
    return [(value, faulty) for value, faulty in values if abs(value) <= reach]


class Crafter:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def widest(self, shift):
        return min(32767, model.BIAS_LIMIT >> shift)

    def output_gate(self, c_correct, c_faulty, acc_shift, h_shift):
        """An output gate input that separates h of the two cell values."""
        widest = self.widest(acc_shift)
        span = ACTIVATION_RANGE[32768 - widest:32768 + widest + 1]
        output = SIGMOID_TABLE[32768 - widest:32768 + widest + 1]
        h = []
        for c in (c_correct, c_faulty):
            m = rne_array(output * model.tnh(c), 12)
            h.append(numpy.clip(rne_array(m, h_shift), -128, 127))
        usable = numpy.nonzero((h[0] != h[1]) & (numpy.abs(h[0]) < 127))[0]
        if len(usable) == 0:
            return None
        return int(span[self.random.choice(list(usable))])

    def scale_case(self, acc_shift, h_shift, remainder, parity, direction):
        widest = self.widest(acc_shift)
        input_a = widest
        limit = min(widest, 4096)
        quotients = list(range(-limit, limit))
        self.random.shuffle(quotients)
        for quotient in quotients[:400]:
            if parity is not None and quotient % 2 != parity:
                continue
            value = (quotient << acc_shift) + remainder
            if abs(value) > model.BIAS_LIMIT:
                continue
            correct = model.sat(model.rne(value, acc_shift), 16)
            unit = self.gate_case(acc_shift, h_shift, input_a, value, correct, correct + direction)
            if unit:
                return unit
        return None

    def gate_case(self, acc_shift, h_shift, input_a, value, correct, faulty):
        cells = [model.cell_output([input_a, 0, a, 0], 0)[1] for a in (correct, faulty)]
        if cells[0] == cells[1]:
            return None
        output_a = self.output_gate(cells[0], cells[1], acc_shift, h_shift)
        if output_a is None:
            return None
        return [input_a << acc_shift, 0, value, output_a << acc_shift]

    def hidden_case(self, acc_shift, h_shift, target):
        """Biases that give o * tanh(c) = target in the first step."""
        widest = self.widest(acc_shift)
        span = ACTIVATION_RANGE[32768 - widest:32768 + widest + 1]
        output = SIGMOID_TABLE[32768 - widest:32768 + widest + 1]
        candidates = list(range(widest, 0, -max(1, widest // 64)))
        for magnitude in candidates:
            candidate = magnitude if target >= 0 else -magnitude
            c = model.cell_output([widest, 0, candidate, 0], 0)[1]
            m = rne_array(output * model.tnh(c), 12)
            usable = numpy.nonzero(m == target)[0]
            if len(usable):
                output_a = int(span[self.random.choice(list(usable))])
                return [widest << acc_shift, 0, candidate << acc_shift, output_a << acc_shift]
        return None

    def layer_cases(self, acc_shift, h_shift):
        """Every rounding and saturation case of the layer's two narrowings
        that its shifts allow, one crafted unit each."""
        units = []
        for _, remainder, parity, direction in rounding_cases(acc_shift):
            units.append(self.scale_case(acc_shift, h_shift, remainder, parity, direction))
        widest = self.widest(acc_shift)
        for value, faulty in saturation_cases(acc_shift, 16, model.BIAS_LIMIT):
            correct = model.sat(model.rne(value, acc_shift), 16)
            for _ in range(8):
                unit = self.gate_case(acc_shift, h_shift, widest, value, correct, faulty)
                if unit:
                    break
            units.append(unit)
        for _, remainder, parity, _ in rounding_cases(h_shift):
            for quotient in (0, -1, 1, -2, 2):
                if parity is not None and quotient % 2 != parity:
                    continue
                unit = self.hidden_case(acc_shift, h_shift, (quotient << h_shift) + remainder)
                if unit:
                    break
            units.append(unit)
        for target, _ in saturation_cases(h_shift, 8, 3000):
            units.append(self.hidden_case(acc_shift, h_shift, target))
        return [unit for unit in units if unit]


class Run:
    """A run of the testbench: the script that the bench executes and the model's
    view of the streams that it sends, epoch by epoch between resets."""

    def __init__(self, name):
        self.name = name
        self.words = []
        self.ordinal = 0
        self.segments = []
        self.epochs = [self.new_epoch()]
        self.cycles = 2000
        self.statistics = model.Statistics()
        self.held = None
        self.slowdown = 1

    def new_epoch(self):
        return {"embedding": [], "weights": [], "segments": [], "count_only": set()}

    def command(self, words, comment):
        self.words.append((words, comment))
        self.ordinal += 1
        return self.ordinal - 1

    # embedding stream

    def config(self, layers, slot_mask, hidden, acc_shift, h_shift, extra=0, beats=None,
               decoys=0):
        if beats is None:
            beats = model.Config(layers, slot_mask, hidden, acc_shift, h_shift).beats()
            beats += [0x5A5A5A5A5A5A5A5A ^ index for index in range(extra)]
            # beats after the second that would make a legal packet of their own
            decoy = model.Config(layers % 8 + 1, slot_mask ^ 0x5, 40 if hidden != 40 else 48,
                                 [(shift + 5) % 16 for shift in acc_shift],
                                 [(shift + 3) % 16 for shift in h_shift]).beats()
            beats += [decoy[index % 2] for index in range(decoys)]
        epoch = self.epochs[-1]
        for index, data in enumerate(beats):
            epoch["embedding"].append((data, 1, int(index == len(beats) - 1)))
        applied = model.parse_config(beats)
        if applied is not None:
            self.held = applied
        comment = f"configuration {applied!r}" if applied else "configuration, discarded"
        return self.command([word(OP_CONFIG, len(beats))] + beats, comment)

    def step_beats(self, count, seed):
        generator = model.Xorshift(seed, model.LOOSE_LANE)
        epoch = self.epochs[-1]
        for _ in range(count):
            low = generator.next()
            high = generator.next()
            epoch["embedding"].append(((high << 32) | low, 0, 0))
        return self.command([word(OP_STEP_BEATS, (seed << 16) | count)], f"{count} loose step beats")

    def craft(self, config, layers, seed):
        """Crafted units of the given layers: every unit but each fourth one."""
        crafted = {}
        crafter = Crafter(seed)
        units = [unit for unit in range(config.hidden) if unit % 4]
        for layer in layers:
            cases = []
            while len(cases) < len(units):
                cases += crafter.layer_cases(config.acc_shift[layer], config.h_shift[layer])
            crafted[layer] = dict(zip(units, cases))
        entries = [(layer << 42) | (unit << 34) | (gate << 32) | (bias & model.MASK32)
                   for layer, table in crafted.items()
                   for unit, biases in table.items()
                   for gate, bias in enumerate(biases)]
        self.command([word(OP_CRAFT, len(entries))] + entries,
                     f"crafted units in layers {list(crafted)}")
        return crafted

    def sequence(self, steps, weight_seed, embedding_seed, sent=None, partial=0, mark_last=True,
                 bias_shift=14, extreme=False, early_tlast=None, junk=0, no_weights=False,
                 weights_after=0, count_only=False, idle_check=True, craft=(), pauses=()):
        config = self.held
        hidden = config.hidden
        layers = config.layers
        sent = steps if sent is None else sent
        epoch = self.epochs[-1]

        # weight plan
        if craft == "top":
            craft = [layers - 1]
        crafted = self.craft(config, craft, weight_seed) if craft else {}
        for beat, cycles in pauses:
            self.command([word(OP_PAUSE, (cycles << 32) | beat)],
                         f"weight stream paused for {cycles} cycles before beat {beat}")
            self.cycles += cycles

        # embedding beats
        count = sent * hidden // 2 + partial
        data = model.embedding_beats(embedding_seed, count, extreme)
        for index, beat in enumerate(data):
            step, position = divmod(index, hidden // 2)
            last_step = mark_last and step == sent - 1 and index < sent * hidden // 2
            end = position == hidden // 2 - 1 and index < sent * hidden // 2
            epoch["embedding"].append((beat, 2 if last_step else 0, int(end)))

        # weight beats
        if not no_weights:
            fields = [model.layer_fields(weight_seed, layer, hidden, extreme, bias_shift,
                                         crafted.get(layer))
                      for layer in range(model.MAX_LAYERS)]
            global_step = model.step_beats(fields)
            stream = global_step * (steps + layers - 1)
            last = [0] * len(stream)
            if early_tlast is not None:
                last[early_tlast] = 1
            if junk == 0:
                last[-1] = 1
            stream = list(zip(stream, last))
            if junk:
                extra = model.junk_beats(weight_seed, junk)
                stream += [(beat, int(index == junk - 1)) for index, beat in enumerate(extra)]
            epoch["weights"] += stream

        expected_count = sent * hidden // 2
        segment = len(self.segments)
        self.segments.append(expected_count)
        epoch["segments"].append(segment)
        if count_only:
            epoch["count_only"].add(segment)

        flags = FLAG_MARK_LAST if mark_last else 0
        flags |= (FLAG_EXTREME_WEIGHTS | FLAG_EXTREME_EMBEDDING) if extreme else 0
        flags |= FLAG_COUNT_ONLY if count_only else 0
        flags |= FLAG_NO_WEIGHTS if no_weights else 0
        flags |= FLAG_IDLE_CHECK if idle_check else 0
        words = [
            word(OP_SEQUENCE, (expected_count << 32) | (bias_shift << 24) | flags),
            (embedding_seed << 32) | weight_seed,
            (steps << 32) | (layers << 16) | hidden,
            (partial << 16) | sent,
            (junk << 32) | (NO_EARLY_TLAST if early_tlast is None else early_tlast),
            weights_after,
        ]
        period = config.unit_beats() + 64
        self.cycles += (steps + layers) * period * 2 * self.slowdown + 4000
        comment = (f"sequence {segment}: {sent} of {steps} steps, {partial} partial beats, "
                   f"L={layers}, H={hidden}, {expected_count} output beats")
        return self.command(words, comment)

    # control

    def wait(self, cycles, idle_first=False):
        self.cycles += cycles
        return self.command([word(OP_WAIT, (int(idle_first) << 32) | cycles)],
                            f"wait {cycles} cycles" + (" after the output" if idle_first else ""))

    def reset(self, reference, delay, length, source_reset=True, jitter=0):
        self.epochs.append(self.new_epoch())
        self.held = None
        self.cycles += delay + jitter + length + 100
        value = (int(not source_reset) << 40) | (length << 32) | delay
        second = (jitter << 48) | (len(self.segments) << 32) | reference
        return self.command([word(OP_RESET, value), second],
                            f"reset of {length} cycles, {delay} cycles after command {reference}")

    def hold(self, at_beat, cycles):
        self.cycles += cycles
        return self.command([word(OP_HOLD, (at_beat << 32) | cycles)],
                            f"out_tready low for {cycles} cycles from output beat {at_beat}")

    def mark(self, code, comment):
        return self.command([word(OP_MARK, code)], comment)

    def policy(self, weight_gap=0, unit_gap=0, step_gap=0, longest_gap=0, embedding_gap=0,
               output_stall=0):
        value = (output_stall << 40) | (embedding_gap << 32) | (longest_gap << 24)
        value |= (step_gap << 16) | (unit_gap << 8) | weight_gap
        self.slowdown = 3 if weight_gap or unit_gap or step_gap or output_stall else 1
        return self.command([word(OP_POLICY, value)], "stall policy")

    def measure(self, step_cycles):
        return self.command([word(OP_MEASURE, step_cycles)], f"measure the step period, {step_cycles}")

    # output

    def expected(self):
        beats = [None] * len(self.segments)
        for epoch in self.epochs:
            outputs = model.run_streams(epoch["embedding"], epoch["weights"],
                                        statistics=self.statistics)
            if len(outputs) != len(epoch["segments"]):
                raise RuntimeError(f"{self.name}: {len(outputs)} sequences for "
                                   f"{len(epoch['segments'])} commands")
            for segment, output in zip(epoch["segments"], outputs):
                if len(output) != self.segments[segment]:
                    raise RuntimeError(f"{self.name}: segment {segment} has {len(output)} beats")
                if segment in epoch["count_only"]:
                    output = [(0, last) for _, last in output]
                beats[segment] = output
        return [beat for segment in beats for beat in segment]

    def write(self, root):
        self.command([word(OP_END, self.cycles)], f"end, watchdog at {self.cycles} cycles")
        directory = os.path.join(root, self.name)
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "script.hex"), "w") as handle:
            for ordinal, (words, comment) in enumerate(self.words):
                handle.write(f"// {ordinal}: {comment}\n")
                for value in words:
                    handle.write(f"{value:016x}\n")
        beats = self.expected()
        with open(os.path.join(directory, "expected.hex"), "w") as handle:
            for data, last in beats:
                handle.write(f"{last:01x}{data:016x}\n")
        statistics = self.statistics
        if statistics.activations:
            print(f"{self.name}: {len(beats)} output beats, "
                  f"{100 * statistics.saturated / statistics.activations:.0f}% of gate inputs "
                  f"beyond +-4, {100 * statistics.h_saturated / max(1, statistics.h_values):.0f}% "
                  f"of h saturated, peak sum {statistics.peak}, about {self.cycles} cycles")
        else:
            print(f"{self.name}: {len(beats)} output beats, about {self.cycles} cycles")


def step_period(hidden):
    return hidden * (2 * hidden + 4) + 64


def shifts(layers, acc, h):
    return [acc] * layers, [h + (layer % 2) for layer in range(layers)]


# runs

def workload():
    run = Run("workload")
    run.config(8, 0xF, 32, [3, 2, 4, 1, 5, 3, 2, 3], [4, 5, 3, 5, 4, 6, 5, 4])
    run.measure(step_period(32))
    run.sequence(10, weight_seed=0x1001, embedding_seed=0x2001)
    return run


def partial():
    run = Run("partial")
    run.config(4, 0x3, 32, [2, 4, 3, 1], [5, 4, 6, 6])
    run.measure(step_period(32))
    run.sequence(8, weight_seed=0x1101, embedding_seed=0x2101)
    return run


def idle():
    run = Run("idle")
    run.config(8, 0xF, 32, [3, 4, 2, 5, 3, 6, 2, 13], [4, 5, 5, 4, 6, 3, 5, 5])
    run.wait(200)
    run.mark(MARK_IDLE_START, "idle stretch")
    run.wait(8000)
    run.mark(MARK_IDLE_END, "end of the idle stretch")
    offered = run.wait(400)
    run.sequence(1, weight_seed=0x1201, embedding_seed=0x2201, weights_after=offered, craft="top")
    run.wait(1000, idle_first=True)
    return run


def hidden_256():
    run = Run("h256")
    run.config(1, 0xF, 256, [12], [0])
    run.sequence(1, weight_seed=0x1302, embedding_seed=0x2302, extreme=True)
    return run


def odd_hidden():
    run = Run("odd")
    run.config(1, 0xF, 40, [11], [6])
    run.sequence(1, weight_seed=0x1401, embedding_seed=0x2401, craft="top")
    run.config(2, 0xB, 72, [2, 9], [5, 12])
    run.sequence(1, weight_seed=0x1402, embedding_seed=0x2402, craft="top")
    run.config(2, 0x6, 40, [3, 2], [5, 4])
    run.sequence(2, weight_seed=0x1403, embedding_seed=0x2403)
    return run


def stalls():
    run = Run("stalls")
    run.policy(weight_gap=12, unit_gap=64, step_gap=128, longest_gap=40, embedding_gap=40,
               output_stall=64)
    run.config(6, 0xF, 32, [3, 2, 4, 1, 3, 8], [4, 5, 4, 5, 4, 2])
    run.sequence(3, weight_seed=0x1501, embedding_seed=0x2501, craft="top")

    # Pauses longer than the weight buffers hold stop the tiles at chunk ends.
    # At H = 40 the chunk end at beat 5376 is also the end of unit 63, so two
    # results queue in the bank feeder.
    run.config(1, 0xF, 40, [3], [5])
    run.sequence(2, weight_seed=0x1503, embedding_seed=0x2503, pauses=[(3360, 800), (5376, 900)])
    return run


def backpressure():
    run = Run("backpressure")
    run.config(4, 0xF, 32, [4, 2, 3, 1], [5, 6, 4, 7])
    period = step_period(32)
    run.hold(0, 4 * period)
    run.sequence(3, weight_seed=0x1601, embedding_seed=0x2601, craft="top")

    # holds that leave one to four beats queued at a step end or at the drain,
    # the last two with a configuration packet waiting
    run.hold(14, 200)
    run.hold(29, 150)
    run.hold(44, 200)
    run.hold(47, 100)
    run.hold(3 * 16 + 8, 3 * period)
    run.sequence(3, weight_seed=0x1602, embedding_seed=0x2602)
    run.hold(76, 200)
    run.hold(94, 400)

    # small gate inputs and h_shift 1 in the top layer, so that a one-lsb
    # change of o * tanh(c) reaches the output
    run.config(7, 0xF, 32, [1, 5, 2, 6, 3, 4, 8], [6, 4, 5, 3, 4, 5, 1])
    run.policy(output_stall=160)
    run.sequence(2, weight_seed=0x1603, embedding_seed=0x2603, craft="top")
    run.hold(124, 300)
    run.hold(127, 200)
    run.config(4, 0xF, 32, [3, 3, 3, 3], [4, 4, 4, 4])
    return run


def configuration():
    run = Run("config")
    run.step_beats(5, 0x3001)
    run.config(0, 0, 0, [], [], beats=[0x20F0, 0x3333])
    run.step_beats(3, 0x3002)
    run.config(2, 0xF, 32, [3, 3], [4, 5])
    run.sequence(4, weight_seed=0x1701, embedding_seed=0x2701, sent=2, partial=5, mark_last=False,
                 idle_check=False)
    run.config(2, 0x5, 40, [3, 3], [4, 5])
    run.sequence(2, weight_seed=0x1702, embedding_seed=0x2702)
    for beats in ([0x30_3], [0x24_F3, 0x3333], [0x108_F3, 0x3333], [0x20_F9, 0x3333]):
        run.config(0, 0, 0, [], [], beats=beats)
    run.sequence(2, weight_seed=0x1703, embedding_seed=0x2703)
    run.sequence(3, weight_seed=0x1704, embedding_seed=0x2704, mark_last=False, idle_check=False)
    run.config(0, 0, 0, [], [], beats=[0x20_F0, 0x3333])
    run.sequence(2, weight_seed=0x1705, embedding_seed=0x2705, sent=1, partial=7, mark_last=False,
                 idle_check=False)
    run.config(0, 0, 0, [], [], beats=[0x40_F0, 0x4444])
    run.sequence(1, weight_seed=0x1706, embedding_seed=0x2706)
    run.config(1, 0xF, 32, [3], [4], extra=2)
    run.sequence(2, weight_seed=0x1707, embedding_seed=0x2707, sent=0, partial=3, mark_last=False,
                 no_weights=True, idle_check=False)
    run.config(2, 0x9, 32, [3, 3], [5, 4])
    run.sequence(2, weight_seed=0x1708, embedding_seed=0x2708, weights_after=run.ordinal)

    # long packets, each followed by a one-layer sequence of crafted units
    for index, (acc, h) in enumerate([(0, 12), (2, 10), (6, 9), (15, 3), (14, 1)]):
        run.config(1, 0xF, 32, [acc], [h], decoys=[1, 2, 4, 0, 3][index])
        run.sequence(1, weight_seed=0x1710 + index, embedding_seed=0x2710 + index, craft="top")
    return run


def wgt_tlast():
    run = Run("tlast")
    run.config(2, 0xF, 32, [3, 10], [5, 4])
    beats = 32 * 68
    run.sequence(3, weight_seed=0x1801, embedding_seed=0x2801, early_tlast=beats - 1, junk=5,
                 idle_check=False)
    run.sequence(2, weight_seed=0x1802, embedding_seed=0x2802, craft="top")
    run.sequence(2, weight_seed=0x1803, embedding_seed=0x2803, junk=37, idle_check=False)
    run.sequence(2, weight_seed=0x1804, embedding_seed=0x2804, early_tlast=beats * 2 + 1000,
                 junk=1, idle_check=False)
    run.sequence(2, weight_seed=0x1805, embedding_seed=0x2805, craft="top")
    return run


def reset():
    run = Run("reset")
    randomness = random.Random(0x5EED)
    period = step_period(32)
    run.config(3, 0xF, 32, [2, 5, 3], [6, 3, 5])
    first = run.sequence(4, weight_seed=0x1901, embedding_seed=0x2901)
    run.reset(first, 4 * period + 300, 6)
    run.config(2, 0xD, 32, [4, 1], [4, 7])
    second = run.sequence(3, weight_seed=0x1902, embedding_seed=0x2902, idle_check=False)
    run.reset(second, 2 * period + 1200, 4, source_reset=False)
    run.config(2, 0xD, 32, [4, 1], [4, 7])
    run.sequence(5, weight_seed=0x1903, embedding_seed=0x2903, count_only=True, idle_check=False)
    run.sequence(2, weight_seed=0x1904, embedding_seed=0x2904)
    run.wait(20, idle_first=True)
    packet = run.config(1, 0xF, 32, [3], [5], extra=2)
    run.reset(packet, 1, 4)
    for index, (acc, h) in enumerate([(1, 8), (5, 11), (12, 2)]):
        run.config(1, 0xF, 32, [acc], [h])
        interrupted = run.sequence(2, weight_seed=0x1910 + index, embedding_seed=0x2910 + index,
                                   craft="top")
        run.reset(interrupted, randomness.randrange(0, 2 * period), 4, jitter=period)
    run.config(2, 0x7, 32, [3, 10], [5, 11])
    run.sequence(2, weight_seed=0x1920, embedding_seed=0x2920, craft="top")
    return run


RUNS = [workload, partial, idle, hidden_256, odd_hidden, stalls, backpressure, configuration,
        wgt_tlast, reset]


def main():
    parser = argparse.ArgumentParser()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--output", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    for build in RUNS:
        run = build()
        if args.runs and run.name not in args.runs:
            continue
        run.write(args.output)


if __name__ == "__main__":
    main()
