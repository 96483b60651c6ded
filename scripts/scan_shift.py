#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "sim", "gate"))
from gate_netlist import NetlistError, extra_models, read_interfaces, read_netlist  # noqa: E402

CHAINS = {"lstm_tile": 2, "lstm_engine": 16}
TILE = "lstm_tile"
SEEDS = (1, 2)
HARNESS = os.path.join(ROOT, "sim", "gate", "scan_shift_tb.sv")
ICG_MODEL = os.path.join(ROOT, "sim", "models", "ICGx1_ASAP7_75t_R.sv")
MACRO_MODELS = [os.path.join(ROOT, "sim", "models", name)
                for name in ("fakeram7_256x256.sv", "fakeram_256x128.sv")]


class ChainError(Exception):
    pass


def read_report(path, chains):
    if not os.path.isfile(path):
        raise ChainError(f"{path} not found")
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) flops (\d+)\b", line)
            if not match:
                raise ChainError(f"{path}: line not understood: {line.strip()}")
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(chains)):
        raise ChainError(f"{path} lists chains {sorted(lengths)}, {chains} expected")
    return lengths


def bit(bits, index):
    return bits[len(bits) - 1 - index]


class Tracer:
    # Walks each chain back from its scan_out port through QN to SI, through buffers, inverters
    # and lockup latches, and into the tile's own chains at the top.

    def __init__(self, module, interfaces, tile_chains=None):
        self.module = module
        self.tile_chains = tile_chains or {}
        self.instances = {}
        self.driver = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for index, net in enumerate(reversed(module.bits(port))):
                    self.driver[net] = ("port", port, index)
        for master, name, pins in module.instances:
            interface = interfaces.get(master)
            if interface is None:
                raise ChainError(f"no interface for cell {master}")
            self.instances[name] = (master, pins)
            for pin, nets in pins.items():
                if interface.ports.get(pin) != "output":
                    continue
                for index, net in enumerate(reversed(nets)):
                    self.driver[net] = ("cell", name, pin, index)
        for left, right in module.assigns:
            for net, source in zip(left, right):
                self.driver[net] = ("assign", source)

    def chain(self, chain):
        nets = self.module.bits("scan_out") if "scan_out" in self.module.ports else []
        if chain >= len(nets) or self.module.ports["scan_out"] != "output":
            raise ChainError(f"{self.module.name} has no output port scan_out[{chain}]")
        net = bit(nets, chain)
        flops = 0
        inversions = 0
        lockups = 0
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"loop at net {net}")
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                raise ChainError(f"net {net} has no driver, {flops} flops from scan_out")
            if source[0] == "port":
                if source[1] != "scan_in":
                    raise ChainError(f"reaches input port {source[1]}, {flops} flops from scan_out")
                return {"flops": flops, "inversions": inversions, "lockups": lockups, "scan_in": source[2]}
            if source[0] == "assign":
                net = source[1]
                if net.startswith("const:"):
                    raise ChainError(f"tied to {net[6:]}, {flops} flops from scan_out")
                continue
            _, name, pin, index = source
            master, pins = self.instances[name]

            def follow(input_pin):
                nets = pins.get(input_pin) or []
                if not nets:
                    raise ChainError(f"{input_pin} of {name} ({master}) is unconnected, "
                                     f"{flops} flops from scan_out")
                return nets[-1]

            if master.startswith("SDFH") and pin == "QN":
                flops += 1
                inversions += 1
                net = follow("SI")
            elif master.startswith(("BUF", "HB")) and pin == "Y":
                net = follow("A")
            elif master.startswith("INV") and pin == "Y":
                inversions += 1
                net = follow("A")
            elif master.startswith(("DLL", "DHL")) and pin == "Q":
                lockups += 1
                net = follow("D")
            elif master == TILE and pin == "scan_out" and index in self.tile_chains:
                inner = self.tile_chains[index]
                flops += inner["flops"]
                inversions += inner["inversions"]
                lockups += inner["lockups"]
                net = bit(pins.get("scan_in") or ["unconnected"] * 2, inner["scan_in"])
            else:
                raise ChainError(f"reaches pin {pin} of {name} ({master}), {flops} flops from scan_out")


def trace_level(modules, level, interfaces, tile_chains=None):
    if level not in modules:
        raise ChainError(f"the netlist has no module {level}")
    tracer = Tracer(modules[level], interfaces, tile_chains)
    traced = {}
    errors = {}
    for chain in range(CHAINS[level]):
        try:
            traced[chain] = tracer.chain(chain)
        except ChainError as error:
            errors[chain] = str(error)
    return traced, errors


def read_models(args, build, module_sets):
    # cells without a model of their own, such as taps and other drives of the clock gate
    extra = os.path.join(build, "extra_cells.v")
    with open(extra, "w") as handle:
        handle.write(extra_models(module_sets, [args.cells] + MACRO_MODELS, ICG_MODEL))
    interfaces = read_interfaces([args.cells, ICG_MODEL, extra] + MACRO_MODELS)
    for modules in module_sets:
        interfaces.update(modules)
    return extra, interfaces


def simulate(args, build, netlists, extra, chains, cycles):
    # the tile is compiled once for its eight instances at the top
    control = os.path.join(build, "shift.vlt")
    with open(control, "w") as handle:
        handle.write('`verilator_config\nno_inline -module "lstm_tile"\n')
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-PINMISSING", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1",
               "--top-module", "scan_shift_tb", "--Mdir", os.path.join(build, "obj"),
               f"-DSCAN_CHAINS={chains}", f"-DSCAN_DESIGN={args.level}", control,
               args.cells, ICG_MODEL, *MACRO_MODELS, extra, *netlists, HARNESS]
    start = time.time()
    with open(os.path.join(build, "build.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(os.path.join(build, "build.log")) as log:
            errors = [line.rstrip() for line in log if line.startswith("%Error")]
        raise ChainError("Verilator build failed: " + "; ".join(errors[:5]))
    print(f"built in {time.time() - start:.0f} s")

    records = {}
    for seed in SEEDS:
        record = os.path.join(build, f"shift_seed{seed}.txt")
        binary = os.path.join(build, "obj", "Vscan_shift_tb")
        run = subprocess.run([binary, f"+cycles={cycles}", f"+seed={seed}", f"+record={record}",
                              "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                             capture_output=True, text=True, timeout=args.timeout)
        if run.returncode != 0 or "SCAN_SHIFT RECORDED" not in run.stdout:
            raise ChainError(f"simulation with seed {seed} ended with status {run.returncode}")
        with open(record) as handle:
            lines = [line.split() for line in handle]
        if len(lines) != cycles or any(len(line) != 2 or len(line[0]) != chains or len(line[1]) != chains
                                       for line in lines):
            raise ChainError(f"{record} is not {cycles} lines of {chains} input and output bits")
        records[seed] = lines
    return records


def check_shift(lines, chain, chains, length):
    # Bit c of each line is the scan_in bit taken at edge m and the scan_out bit just before it,
    # so a chain of n SDFH flops gives out[m] = in[m - n], inverted when n is odd.
    column = chains - 1 - chain
    inputs = [line[0][column] for line in lines]
    outputs = [line[1][column] for line in lines]
    unknown = [m for m in range(length, len(lines)) if outputs[m] not in "01"]
    if unknown:
        return f"scan_out is {outputs[unknown[0]]} in {len(unknown)} cycles after the chain is full"
    invert = length % 2

    def matches(delay, polarity):
        return all(int(outputs[m]) == int(inputs[m - delay]) ^ polarity for m in range(delay, len(lines)))

    if matches(length, invert):
        return None
    wrong = sum(int(outputs[m]) != int(inputs[m - length]) ^ invert for m in range(length, len(lines)))
    for delay in range(0, len(lines) - 32):
        for polarity in (0, 1):
            if matches(delay, polarity):
                return (f"pattern seen after {delay} cycles{' inverted' if polarity else ''}, expected after "
                        f"{length}{' inverted' if invert else ''} ({wrong} bits wrong)")
    return f"{wrong} of {len(lines) - length} bits wrong, and no shorter or longer chain explains them"


def check(args):
    level = args.level
    chains = CHAINS[level]
    build = args.build or os.path.join(ROOT, "build", "gate", f"scan_{level}")
    failures = []
    for tool in ("verilator",):
        if shutil.which(tool) is None:
            raise ChainError(f"{tool} not found")
    inputs = [args.netlist, args.report, args.cells, HARNESS, ICG_MODEL, *MACRO_MODELS]
    if level == "lstm_engine":
        if not args.tile_netlist or not args.tile_report:
            raise ChainError("the top needs --tile-netlist and --tile-report")
        inputs += [args.tile_netlist, args.tile_report]
    for path in inputs:
        if not os.path.isfile(path):
            raise ChainError(f"{path} not found")
    if os.path.isdir(build):
        shutil.rmtree(build)
    os.makedirs(build)

    reported = read_report(args.report, chains)
    netlists = [args.netlist]
    module_sets = [read_netlist(args.netlist)]
    if level == "lstm_engine":
        netlists.insert(0, args.tile_netlist)
        module_sets.insert(0, read_netlist(args.tile_netlist))
    extra, interfaces = read_models(args, build, module_sets)

    tile_chains = None
    expected = dict(reported)
    if level == "lstm_engine":
        tile_reported = read_report(args.tile_report, CHAINS[TILE])
        tile_chains, tile_errors = trace_level(module_sets[0], TILE, interfaces)
        for chain, error in tile_errors.items():
            failures.append(f"FAIL tile chain {chain} trace: {error}")
        for chain, traced in tile_chains.items():
            if traced["flops"] != tile_reported[chain]:
                failures.append(f"FAIL tile chain {chain} trace: {traced['flops']} flops in the netlist, "
                                f"{tile_reported[chain]} in {args.tile_report}")
        expected = {chain: reported[chain] + tile_reported[chain % 2] for chain in range(chains)}

    traced, errors = trace_level(module_sets[-1], level, interfaces, tile_chains)
    print(f"{'chain':>5} {'expected':>8} {'traced':>7} {'inverted':>8} {'lockups':>7}")
    for chain in range(chains):
        if chain in errors:
            failures.append(f"FAIL chain {chain} trace: {errors[chain]}")
            print(f"{chain:>5} {expected[chain]:>8} {'-':>7} {'-':>8} {'-':>7}")
            continue
        found = traced[chain]
        print(f"{chain:>5} {expected[chain]:>8} {found['flops']:>7} "
              f"{'yes' if found['inversions'] % 2 else 'no':>8} {found['lockups']:>7}")
        if found["scan_in"] != chain:
            failures.append(f"FAIL chain {chain} trace: starts at scan_in[{found['scan_in']}]")
        if found["flops"] != expected[chain]:
            failures.append(f"FAIL chain {chain} trace: {found['flops']} flops in the netlist, "
                            f"{expected[chain]} from the reports")

    # The shift runs with the reported lengths, so it also judges a netlist that did not trace.
    cycles = 2 * max(expected.values()) + 64
    records = simulate(args, build, netlists, extra, chains, cycles)
    for chain in range(chains):
        for seed, lines in records.items():
            problem = check_shift(lines, chain, chains, expected[chain])
            if problem:
                failures.append(f"FAIL chain {chain} shift, seed {seed}: {problem}")
    print(f"{chains} chains, {cycles} shift cycles, seeds {' '.join(str(seed) for seed in SEEDS)}")
    return failures


def break_netlist(args):
    # a copy of the netlist with one fault from the case file
    with open(args.case) as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    faults = [line for line in lines if line[0] in ("cut", "bypass")]
    if len(faults) != 1 or len(faults[0]) != 5 or faults[0][1] != "chain" or faults[0][3] != "flop":
        raise ChainError(f"{args.case}: one line 'cut|bypass chain C flop N' expected")
    action, chain, position = faults[0][0], int(faults[0][2]), int(faults[0][4])
    if position < 1:
        raise ChainError(f"{args.case}: flops are counted from 1")

    modules = read_netlist(args.netlist)
    build = os.path.dirname(os.path.abspath(args.output))
    os.makedirs(build, exist_ok=True)
    _, interfaces = read_models(args, build, [modules])
    tracer = Tracer(modules[args.level], interfaces)
    order = []
    net = bit(modules[args.level].bits("scan_out"), chain)
    while len(order) <= position:
        source = tracer.driver.get(net)
        if source is None or source[0] != "cell":
            raise ChainError(f"chain {chain} ends before flop {position + 1}")
        master, pins = tracer.instances[source[1]]
        if master.startswith("SDFH"):
            order.append((source[1], pins["SI"][-1]))
            net = pins["SI"][-1]
        else:
            net = (pins.get("A") or pins.get("D"))[-1]
    target = order[position - 1][0]
    replacement = ""
    if action == "bypass":
        replacement = order[position][1]
        replacement += " " if replacement.startswith("\\") else ""

    with open(args.netlist) as handle:
        text = handle.read()
    escaped = re.escape(target + (" " if target.startswith("\\") else ""))
    pattern = re.compile(rf"(\s{escaped}\s*\((?:[^;]*?)\.SI\()([^)]*)(\))", re.DOTALL)
    text, count = pattern.subn(lambda match: match.group(1) + replacement + match.group(3), text, count=1)
    if count != 1:
        raise ChainError(f"SI of {target} not found in {args.netlist}")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"{action}: SI of {target}, flop {position} of chain {chain} counted from scan_out, "
          f"written to {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("check")
    run.add_argument("--level", choices=sorted(CHAINS), required=True)
    run.add_argument("--netlist", required=True)
    run.add_argument("--report", required=True, help="the level's 4_scan_chains.txt")
    run.add_argument("--tile-netlist")
    run.add_argument("--tile-report")
    run.add_argument("--cells", required=True, help="cell models made from the Liberty files")
    run.add_argument("--build")
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--timeout", type=int, default=1800)
    fault = commands.add_parser("break")
    fault.add_argument("--level", choices=sorted(CHAINS), required=True)
    fault.add_argument("--netlist", required=True)
    fault.add_argument("--cells", required=True)
    fault.add_argument("--case", required=True)
    fault.add_argument("--output", required=True)
    args = parser.parse_args()

    start = time.time()
    try:
        if args.command == "break":
            break_netlist(args)
            return 0
        failures = check(args)
    except (ChainError, NetlistError, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL {error}")
        print("SCAN_SHIFT FAIL")
        return 1
    for failure in failures:
        print(failure)
    verdict = "FAIL" if failures else "PASS"
    print(f"SCAN_SHIFT {verdict} {args.level} in {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
