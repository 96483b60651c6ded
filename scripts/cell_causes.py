#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

CAUSES = [
    ("tie", "tie cells"),
    ("port", "port buffers"),
    ("placement", "timing-driven placement buffers"),
    ("swept", "unloaded cells swept after stitching"),
    ("scan", "scan lockup latches and scan-out buffers"),
    ("scan_enable", "scan_en buffer tree, less the repair buffers that it replaced"),
    ("electrical", "electrical repair buffers"),
    ("timing", "setup repair buffers"),
    ("tree", "clock tree buffers and inverters"),
    ("clone", "clock gates cloned"),
    ("hold", "hold buffers"),
    ("eco", "ECO round cells"),
]

# Each rule is a pattern on one log line and what it adds to a cause. Rules marked required
# must match at least once in the stage that names them.
RULES = [
    ("gpl", r"GPL-0109\] Timing-driven: repair_design, gcells created: (\d+), deleted: (\d+)",
     lambda m: {"placement": int(m[1]) - int(m[2])}),
    ("port", r"RSZ-0027\] Inserted (\d+) \S+ input buffers", lambda m: {"port": int(m[1])}),
    ("port", r"RSZ-0028\] Inserted (\d+) \S+ output buffers", lambda m: {"port": int(m[1])}),
    ("tie", r"RSZ-0042\] Inserted (\d+) tie \S+ instances", lambda m: {"tie": int(m[1])}),
    ("electrical", r"RSZ-0038\] Inserted (\d+) buffers in \d+ nets", lambda m: {"electrical": int(m[1])}),
    ("timing", r"RSZ-0040\] Inserted (\d+) buffers\.", lambda m: {"timing": int(m[1])}),
    ("timing", r"RSZ-0045\] Inserted (\d+) buffers, \d+ to split loads", lambda m: {"timing": int(m[1])}),
    ("timing", r"RSZ-0041\] Removed (\d+) buffers", lambda m: {"timing": -int(m[1])}),
    ("timing", r"RSZ-0059\] Removed (\d+) buffers", lambda m: {"timing": -int(m[1])}),
    ("timing", r"RSZ-0049\] Cloned (\d+) instances", lambda m: {"timing": int(m[1])}),
    ("hold", r"RSZ-0032\] Inserted (\d+) hold buffers", lambda m: {"hold": int(m[1])}),
    ("hold", r"RSZ-0033\] No hold violations found", lambda m: {"hold": 0}),
    ("tree", r"CTS-0018\]\s+Created (\d+) clock buffers", lambda m: {"tree": int(m[1])}),
    # splitting a clock net into macro and register sinks puts a buffer before the registers,
    # which CTS-0018 does not count
    ("tree", r"CTS-0011\]\s+Clock net \S+ for registers", lambda m: {"tree": 1}),
    ("tree", r"CTS-0036\]\s+inserted (\d+) delay buffers", lambda m: {"tree": int(m[1])}),
    ("tree", r"RSZ-0048\] Inserted (\d+) buffers in \d+ nets", lambda m: {"tree": int(m[1])}),
    ("tree", r"^leaf round \d+: .*, (\d+) leaves delayed", lambda m: {"tree": int(m[1])}),
    ("tree", r"^early round \d+: (\d+) leaves delayed", lambda m: {"tree": int(m[1])}),
    ("tree", r"^clock slew round \d+: .*, \d+ resized, (\d+) split, (\d+) repeated",
     lambda m: {"tree": int(m[1]) + int(m[2])}),
    ("tree", r"^clock buffer \S+ left without loads, taken out", lambda m: {"tree": -1}),
    ("tree", r"^single-load clock buffer \S+ taken out", lambda m: {"tree": -1}),
    ("tree", r"^\S+: clocked beside \S+", lambda m: {"tree": 1}),
    ("tree", r"^trunk round \d+: .* short ([-0-9.]+) ps", lambda m: {"tree": 1 if float(m[1]) >= 5.0 else 0}),
    # the SRAM clock step at global route (flow/scripts/engine_sram_clock.tcl) reports the delay
    # buffers of each pass
    ("tree", r"^sram pass \d+, (\d+) delay buffers:", lambda m: {"tree": int(m[1])}),
    # the net change of the round: cells added less the hold cells that it took out
    ("eco", r"^eco: (-?\d+) cells added, \d+ nets rerouted", lambda m: {"eco": int(m[1])}),
    # the top's scan_en tree (flow/scripts/scan_enable_tree.tcl) takes the repair's buffers off the
    # net and feeds its loads through a tree of its own
    ("scan_enable", r"^scan_en: (\d+) buffers taken out, \d+ loads fed by (\d+) buffers in \d+ levels",
     lambda m: {"scan_enable": int(m[2]) - int(m[1])}),
    ("filler", r"DPL-0001\] Placed (\d+) filler instances", lambda m: {"filler": int(m[1])}),
    ("tap", r"TAP-0004\] Inserted (\d+) endcaps", lambda m: {"tap": int(m[1])}),
    ("tap", r"TAP-0005\] Inserted (\d+) tapcells", lambda m: {"tap": int(m[1])}),
]

# The flow's own count of the hold cells that one repair added, by name, where it lets the repair use
# delay cells (flow/scripts/hold_repair.tcl). With delay cells RSZ-0032 reported fewer than the
# database gained, so in a stage that prints this line it replaces RSZ-0032.
HOLD_REPAIR = re.compile(r"^hold repair: hold cells added by master: ?(.*)$")

# hold cells that the routed ECO round took out (flow/scripts/eco.tcl)
ECO_TRIM = re.compile(r"^eco: \d+ hold cells with hold slack beyond their delay by the margin, (\d+) taken out")

PORT_REGISTER = re.compile(r"^port register \S+ ([-0-9.]+) ps after the mean, delay buffers (\d+)")

# Flow-built cells that no log line counts, by the names that the flow gives them.
NAMED = [
    ("tree", re.compile(r"^clock_trunk_\d+$"), "trunk repeaters"),
    ("tree", re.compile(r"^clock_sram_\d+_pin$"), "SRAM clock pin repeaters"),
    ("clone", re.compile(r"^clone_\d+_\S+$"), "cloned clock gates"),
]

# name checks: a log count and the names the same stage added must agree
NAME_CHECKS = [
    ("hold", re.compile(r"^hold\d+$")),
    ("port", re.compile(r"^(input|output)\d+$")),
]

# what each stage must print, by rule group
REQUIRED = {
    "2_floorplan": ["tap"],
    "4_global": ["gpl", "port"],
    "4_place": ["electrical"],
    "5_1_cts": ["tree", "hold"],
    "5_1_cts_tree": ["tree"],
    "5_1_cts_repair": ["hold"],
    "5_2_grt": ["hold"],
    "5_4_eco": ["eco"],
    "6_final": ["filler"],
}

# engine tree stage: the tree's database is written after the first rename of cloned gates
TREE_SPLIT = "cloned clock gates and nets renamed:"


class Failure(Exception):
    pass


def read_list(path):
    # instances of one stage database: name -> (master, type), and the filler count
    if not os.path.isfile(path):
        raise Failure(f"instance list {path} is missing")
    cells = {}
    fillers = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("# fillers"):
                fillers = int(line.split()[2])
                continue
            name, master, kind = line.split()
            cells[name] = (master, kind)
    if fillers is None:
        raise Failure(f"instance list {path} has no filler line, so it is incomplete")
    return cells, fillers


def counted(cells):
    # placed cells as the flow's stage reports count them: no taps, fillers or macros
    return sum(1 for master, kind in cells.values() if kind not in ("BLOCK", "CORE_WELLTAP", "CORE_SPACER")
               and not kind.startswith("ENDCAP"))


def taps(cells):
    return sum(1 for master, kind in cells.values() if kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"))


def ties(cells):
    return sum(1 for master, kind in cells.values() if kind.startswith("CORE_TIE"))


def leaf(name):
    return name.split("/")[-1]


def parse_log(lines):
    causes = collections.Counter()
    groups = collections.Counter()
    inside_placement = False
    for line in lines:
        # The electrical repair that timing-driven placement runs is counted in its GPL-0109 line.
        if "GPL-0100] Timing-driven iteration" in line:
            inside_placement = True
        elif "GPL-0109]" in line:
            inside_placement = False
        for group, pattern, action in RULES:
            if inside_placement and group == "electrical":
                continue
            match = re.search(pattern, line)
            if match:
                groups[group] += 1
                for cause, value in action(match).items():
                    causes[cause] += value
    # Hold cells by the flow's own count, where the stage prints it.
    repairs = [HOLD_REPAIR.search(line) for line in lines]
    repairs = [match for match in repairs if match]
    if repairs:
        causes["hold"] = 0
        for match in repairs:
            fields = match[1].split()
            if len(fields) % 2 or not all(count.lstrip("-").isdigit() for count in fields[1::2]):
                raise Failure(f"unparsed hold repair line: {match[0]}")
            causes["hold"] += sum(int(count) for count in fields[1::2])
        groups["hold"] += len(repairs)
    # Port registers: every line but the one that ends the loop took one delay buffer out.
    ports = [PORT_REGISTER.search(line) for line in lines]
    ports = [match for match in ports if match]
    if ports:
        causes["tree"] -= len(ports) - 1 if len(ports) < 20 else len(ports)
        groups["tree"] += 1
    return causes, groups


def read_lines(paths):
    lines = []
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"log {path} is missing")
        with open(path, errors="replace") as handle:
            lines.extend(handle.read().splitlines())
    return lines


def stage_plan(level, build, eco):
    # (stage, database list, log files, part of the log) in flow order
    logs = os.path.join(build, "logs")
    plan = [("2_floorplan", "2_floorplan", [f"{logs}/2_floorplan.log"], None),
            ("3_pdn", "3_pdn", [f"{logs}/3_pdn.log"], None),
            ("3_scan", "3_scan", [f"{logs}/3_scan.log"], None),
            ("4_global", "4_global", [f"{logs}/4_global.log"], None),
            ("4_place", "4_place", [f"{logs}/4_place.log"], None)]
    if os.path.isfile(os.path.join(logs, "5_1_cts_tree.log")):
        # the tile's tree and its repair run in sessions of their own
        plan += [("5_1_cts_tree", "5_1_cts_tree", [f"{logs}/5_1_cts_tree.log"], None),
                 ("5_1_cts_repair", "5_1_cts", [f"{logs}/5_1_cts.log"], None)]
    elif os.path.isfile(os.path.join(build, "5_1_cts_tree.odb")):
        plan += [("5_1_cts_tree", "5_1_cts_tree", [f"{logs}/5_1_cts.log"], "before"),
                 ("5_1_cts_repair", "5_1_cts", [f"{logs}/5_1_cts.log"], "after")]
    else:
        plan += [("5_1_cts", "5_1_cts", [f"{logs}/5_1_cts.log"], None)]
    plan += [("5_2_grt", "5_2_grt", [f"{logs}/5_2_grt.log"], None),
             ("5_3_route", "5_3_route", [f"{logs}/5_3_route.log"], None)]
    eco_logs = os.path.join(eco or build, "logs")
    if eco or os.path.isfile(os.path.join(build, "5_4_eco.odb")):
        routes = sorted(name for name in os.listdir(eco_logs) if name.startswith("5_4_eco_route"))
        plan += [("5_4_eco", "eco_5_4_eco" if eco else "5_4_eco",
                  [f"{eco_logs}/5_4_eco.log"] + [f"{eco_logs}/{name}" for name in routes], None)]
    plan += [("6_final", "eco_6_final" if eco else "6_final", [f"{eco_logs}/6_final.log"], None)]
    return plan


def account(level, build, eco, lists):
    # the causes of one level, stage by stage, checked against the databases
    floorplan_log = read_lines([os.path.join(build, "logs", "2_floorplan.log")])
    synth = None
    for line in floorplan_log:
        match = re.search(r"IFP-0105\] Number of instances:\s+(\d+)", line)
        if match:
            synth = int(match[1])
    if synth is None:
        raise Failure(f"{level}: 2_floorplan.log has no IFP-0105 line, so the synthesized netlist is not counted")

    rows = []
    totals = collections.Counter()
    notes = []
    previous, _ = read_list(os.path.join(lists, f"{level}_2_floorplan.txt"))
    blocks = sum(1 for master, kind in previous.values() if kind == "BLOCK")
    synth_cells = synth - blocks
    if counted(previous) != synth_cells:
        raise Failure(f"{level}: the floorplan database holds {counted(previous)} cells, the synthesized "
                      f"netlist {synth_cells} (IFP-0105 {synth} less {blocks} macros)")
    first = True
    for stage, database, logs, part in stage_plan(level, build, eco):
        lines = read_lines(logs)
        if part:
            marks = [index for index, line in enumerate(lines) if line.startswith(TREE_SPLIT)]
            if not marks:
                raise Failure(f"{level} {stage}: no '{TREE_SPLIT}' line in {logs[0]}")
            lines = lines[:marks[0] + 1] if part == "before" else lines[marks[0] + 1:]
        causes, groups = parse_log(lines)
        if stage == "5_4_eco" and groups["eco"]:
            # The round's line gives its net change, the buffers of its electrical repair and the
            # hold cells that it took out included; those hold cells are counted off the hold cause.
            trimmed = 0
            for line in lines:
                match = ECO_TRIM.search(line)
                if match:
                    trimmed += int(match[1])
            causes = collections.Counter({"eco": causes["eco"] + trimmed, "hold": -trimmed})
        for group in REQUIRED.get(stage, []):
            if not groups[group]:
                raise Failure(f"{level} {stage}: no {group} line in {', '.join(logs)}")
        cells, fillers = read_list(os.path.join(lists, f"{level}_{database}.txt"))

        if first:
            before = {}
            start = synth_cells
        else:
            before = previous
            start = counted(previous)
        added = [name for name in cells if name not in before]
        removed = [name for name in before if name not in cells]

        # counts by the flow's names where the flow prints none
        for cause, pattern, text in NAMED:
            count = sum(1 for name in added if pattern.match(leaf(name)))
            if count:
                causes[cause] += count
                notes.append(f"{level} {stage}: {count} {text} counted by name in the database")
        for cause, pattern in NAME_CHECKS:
            count = sum(1 for name in added if pattern.match(leaf(name)))
            if stage == "5_4_eco":
                # the round takes hold cells out, so its count is net
                count -= sum(1 for name in removed if pattern.match(leaf(name)))
            if not first and count != causes[cause]:
                raise Failure(f"{level} {stage}: the log counts {causes[cause]} {cause} cells, "
                              f"the database added {count} by name")

        # scan: one lockup latch (top) or scan-out buffer (tile) per chain, from the chain report
        if stage == "4_global":
            report = os.path.join(build, "reports", "4_scan_chains.txt")
            if not os.path.isfile(report):
                raise Failure(f"{level}: {report} is missing")
            chains = sum(1 for line in open(report) if line.startswith("chain "))
            if not chains:
                raise Failure(f"{level}: {report} lists no chain")
            causes["scan"] += chains
            named = sum(1 for name in added if re.match(r"^(scan_lockup|scan_out_buffer)_\d+$", leaf(name)))
            if named != chains:
                raise Failure(f"{level} 4_global: {chains} chains but {named} lockup latches or scan-out buffers")

        # Tie repair puts a tie at every load and takes the original out; a tile tie-off left
        # without loads by the chain stitching is swept, which no line reports either.
        if causes["tie"]:
            causes["tie"] -= ties(before)
        if stage == "4_global":
            swept = start - counted(cells) + sum(causes[c] for c, _ in CAUSES)
            if swept < 0:
                raise Failure(f"{level} 4_global: the logged causes fall {-swept} cells short of the database")
            causes["swept"] -= swept
            notes.append(f"{level} 4_global: {swept} unloaded buffers and ties swept after stitching, "
                         f"taken from the database count (the flow prints no line for them)")

        delta = counted(cells) - start
        logged = sum(causes[c] for c, _ in CAUSES)
        if logged != delta:
            raise Failure(f"{level} {stage}: the logged causes add {logged} cells, the database "
                          f"{delta} ({counted(cells)} against {start}); gap {delta - logged}")
        if causes["tap"] and causes["tap"] != taps(cells) - taps(before):
            raise Failure(f"{level} {stage}: {causes['tap']} taps logged, {taps(cells) - taps(before)} in the database")
        if stage == "6_final" and causes["filler"] != fillers:
            raise Failure(f"{level} 6_final: {causes['filler']} fillers logged, {fillers} in the database")
        rows.append((stage, counted(cells), causes))
        totals.update({c: causes[c] for c, _ in CAUSES})
        previous = cells
        first = False

    final = counted(previous)
    if synth_cells + sum(totals.values()) != final:
        raise Failure(f"{level}: synthesis {synth_cells} and causes {sum(totals.values())} "
                      f"do not make the final {final}")
    return synth_cells, final, rows, totals, notes


# hold buffers by the pins that they feed
SRAM_GROUPS = [("addr_in", "address"), ("wd_in", "write data"), ("w_mask_in", "write mask"),
               ("we_in", "write enable"), ("ce_in", "chip enable")]


def sink_class(sink):
    inst, master, pin, kind, behind = sink.split("|")
    base = re.sub(r"\[\d+\]$", "", pin)
    if master == "port":
        return "output ports"
    if kind == "block" and master.startswith("fakeram"):
        for prefix, text in SRAM_GROUPS:
            if base == prefix:
                return f"SRAM {text}"
        return f"SRAM {base}"
    if kind == "block":
        return f"tile input {base.split('_')[0]}_" if "_" in base else f"tile input {base}"
    if pin == "SI":
        return "scan SI"
    if pin == "SE":
        return "scan enable SE"
    if kind == "register" and master.startswith("DLL"):
        return "lockup latch D"
    if kind == "register" and behind == "1":
        return "register D behind input ports"
    if kind == "register":
        return "register D, other"
    if kind == "gate":
        return "clock gate enable"
    return "inside logic"


def hold_classes(path):
    # A tree that feeds logic is put with the registers, macros or ports that the logic reaches.
    if not os.path.isfile(path):
        raise Failure(f"hold buffer list {path} is missing")
    classes = collections.Counter()
    trees = collections.Counter()
    through = collections.Counter()
    total = None
    listed = 0
    tree = None
    for line in open(path).read().splitlines() + ["end"]:
        if line.startswith("# hold_buffers"):
            total = int(line.split()[2])
        if line.startswith("reached") and tree:
            size, found = tree
            words = line.split()[1:]
            if not [name for name in found if name != "inside logic"]:
                found = [sink_class(sink) for sink in words] or ["logic without a register behind it"]
                through[collections.Counter(found).most_common(1)[0][0]] += size
            name = collections.Counter(name for name in found if name != "inside logic").most_common(1)[0][0]
            classes[name] += size
            trees[name] += 1
            tree = None
        elif line.startswith("tree ") or line == "end":
            if tree:
                raise Failure(f"{path}: a tree has no reached line, so the list is incomplete")
            if line == "end":
                break
            words = line.split()
            size = int(words[1])
            listed += size
            tree = (size, [sink_class(sink) for sink in words[3:]] or ["unconnected"])
    if total is None:
        raise Failure(f"{path} has no hold_buffers line, so it is incomplete")
    if listed != total:
        raise Failure(f"{path}: trees hold {listed} buffers, the database {total}")
    return total, classes, trees, through


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="name:build[:eco build], the stage databases listed under --lists")
    parser.add_argument("--lists", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--hold-limit", action="append", default=[],
                        help="name:count, the most hold buffers that the level's flow may log")
    arguments = parser.parse_args()
    hold_limits = {name: int(count) for name, count in (limit.split(":") for limit in arguments.hold_limit)}

    report = []
    status = 0
    for spec in arguments.level:
        parts = spec.split(":")
        level, build = parts[0], parts[1]
        eco = parts[2] if len(parts) > 2 and parts[2] else None
        try:
            synth, final, rows, totals, notes = account(level, build, eco, arguments.lists)
            total, classes, trees, through = hold_classes(os.path.join(arguments.lists, f"{level}_hold.txt"))
        except Failure as failure:
            print(f"FAIL {failure}")
            report.append(f"FAIL {failure}")
            status = 1
            continue
        hold_logged = totals["hold"]
        if hold_logged != total:
            print(f"FAIL {level}: {hold_logged} hold buffers logged, {total} in the final database")
            status = 1
        if level in hold_limits:
            verdict = "PASS" if hold_logged <= hold_limits[level] else "FAIL"
            print(f"{verdict} {level}: {hold_logged} hold buffers logged, limit {hold_limits[level]}")
            report.append(f"{verdict} hold_limit {hold_logged} of {hold_limits[level]}")
            if verdict == "FAIL":
                status = 1
        report.append(f"level {level}")
        report.append(f"synthesized {synth}")
        for stage, count, causes in rows:
            shown = " ".join(f"{c}={causes[c]}" for c, _ in CAUSES if causes[c])
            report.append(f"stage {stage} cells {count} {shown}")
        for cause, text in CAUSES:
            report.append(f"cause {cause} {totals[cause]} {text}")
        report.append(f"final {final}")
        report.append(f"added {final - synth}")
        for note in notes:
            report.append(f"note {note}")
        report.append(f"hold_buffers {total}")
        for name, count in classes.most_common():
            report.append(f"hold_class {count} trees {trees[name]} through_logic {through[name]} {name}")
        report.append("")
        print(f"{level}: synthesized {synth}, final {final}, added {final - synth}, hold buffers {total} "
              f"({', '.join(f'{c} {totals[c]}' for c, _ in CAUSES if totals[c])})")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    if status:
        print("cell_causes: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
