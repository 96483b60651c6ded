#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_causes import sink_class  # noqa: E402


SETUP_MARGIN = 10.0


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return math.nan


def quantile(values, fraction):
    values = sorted(value for value in values if not math.isnan(value))
    if not values:
        return math.nan
    return values[int(fraction * (len(values) - 1))]


def read_trees(path):
    trees = []
    flops = {}
    tree = None
    for line in open(path).read().splitlines():
        words = line.split()
        if line.startswith("tree "):
            tree = {"size": int(words[1]), "source": words[2], "sinks": words[3:]}
        elif line.startswith("members "):
            tree["members"] = words[1:]
        elif line.startswith("reached"):
            found = [sink_class(sink) for sink in tree["sinks"]]
            if not [name for name in found if name != "inside logic"]:
                found = [sink_class(sink) for sink in words[1:]] or ["logic without a register behind it"]
            tree["class"] = collections.Counter(name for name in found if name != "inside logic").most_common(1)[0][0]
            trees.append(tree)
            tree = None
        elif line.startswith("flop "):
            x, y = (float(value) for value in words[2].split(","))
            flops[words[1]] = (x, y, words[3], words[4])
    if tree is not None:
        raise SystemExit(f"FAIL {path}: the last tree has no reached line")
    return trees, flops


def read_timing(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL {path} is missing")
    rows = collections.defaultdict(list)
    clocks = {"sram": {}, "tile": {}, "register": []}
    done = False
    for line in open(path):
        words = line.split()
        if words[0] in ("sink", "reach") and words[3] != "missing":
            row = dict(zip(words[3::2], words[4::2]))
            row["role"] = words[0]
            row["pin"] = words[2]
            rows[int(words[1])].append(row)
        elif words[0] in ("sram", "tile"):
            clocks[words[0]][words[1]] = number(words[2])
        elif words[0] == "register":
            clocks["register"].append(number(words[2]))
        elif line.startswith("# done"):
            done = True
    if not done:
        raise SystemExit(f"FAIL {path} has no closing line, so the session did not finish")
    return rows, clocks


def tree_timing(tree, rows):
    # worst pin the tree feeds: slack with the tree, the tree's delay, and the worst path's clocks
    sinks = [row for row in rows if row["role"] == "sink"]
    if not sinks:
        return None
    worst = min(sinks, key=lambda row: min(number(row["rise"]), number(row["fall"])))
    slack = min(number(worst["rise"]), number(worst["fall"]))
    delay = min(number(worst["delay_rise"]), number(worst["delay_fall"]))
    ends = [row for row in rows if row["start"] != "none"]
    capture = launch = math.nan
    start = end = ""
    if ends:
        path = min(ends, key=lambda row: number(row["slack"]))
        capture, launch, start, end = number(path["capture"]), number(path["launch"]), path["start"], path["pin"]
    setup = min(number(row.get("setup")) for row in sinks)
    return {"size": tree["size"], "slack": slack, "delay": delay, "without": slack - delay, "setup": setup,
            "capture": capture, "launch": launch, "start": start, "end": end}


def needed(item, target, gain=0.0):
    # buffers that a tree would need for the target slack, at its own buffers' mean delay
    without = item["without"] + gain
    if math.isnan(without):
        return item["size"]
    step = item["delay"] / item["size"] if item["delay"] > 0 else 10.0
    return max(0, math.ceil((target - without) / step))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--hold", required=True, help="list of scripts/hold_buffers.tcl")
    parser.add_argument("--flow", required=True, help="timing of scripts/hold_timing.tcl in mode flow")
    parser.add_argument("--func", required=True, help="timing of scripts/hold_timing.tcl in mode func")
    parser.add_argument("--margin", type=float, default=5.0, help="the flow's hold_margin")
    arguments = parser.parse_args()

    trees, flops = read_trees(arguments.hold)
    timing = {}
    clocks = {}
    for mode in ("flow", "func"):
        rows, clocks[mode] = read_timing(getattr(arguments, mode))
        timing[mode] = [tree_timing(tree, rows.get(index, [])) for index, tree in enumerate(trees)]
    out = []
    total = sum(tree["size"] for tree in trees)
    untimed = sum(tree["size"] for tree, item in zip(trees, timing["flow"]) if item is None)
    out.append(f"level {arguments.level} hold buffers {total} trees {len(trees)} untimed {untimed}")

    # classes
    classes = collections.defaultdict(list)
    for index, tree in enumerate(trees):
        if timing["flow"][index] and timing["func"][index]:
            classes[tree["class"]].append(index)
    registers = clocks["flow"]["register"]
    out.append(f"register clock arrival at FF: {len(registers)} pins, mean {statistics.mean(registers):.1f} ps")
    out.append("")
    out.append("class | buffers | trees | slack flow | delay | without flow p10/p50/p90 | without func p50 | capture | launch | setup at SS min")
    order = sorted(classes, key=lambda name: -sum(trees[i]["size"] for i in classes[name]))
    for name in order:
        items = [timing["flow"][i] for i in classes[name]]
        func = [timing["func"][i] for i in classes[name]]
        out.append(f"{name} | {sum(item['size'] for item in items)} | {len(items)} | "
                   f"{quantile([i['slack'] for i in items], .5):.1f} | {quantile([i['delay'] for i in items], .5):.1f} | "
                   f"{quantile([i['without'] for i in items], .1):.1f} / {quantile([i['without'] for i in items], .5):.1f} / "
                   f"{quantile([i['without'] for i in items], .9):.1f} | {quantile([i['without'] for i in func], .5):.1f} | "
                   f"{quantile([i['capture'] for i in items], .5):.1f} | {quantile([i['launch'] for i in items], .5):.1f} | "
                   f"{quantile([i['setup'] for i in func], 0):.1f}")

    # SRAM clock pins against their launching registers
    out.append("")
    out.append("SRAM | clock pin | launch p50 | buffers | without flow p50 | without func p50 | setup at SS min")
    srams = collections.defaultdict(list)
    for name in order:
        if not name.startswith("SRAM"):
            continue
        for index in classes[name]:
            end = timing["flow"][index]["end"]
            srams[end.rsplit("/", 1)[0].replace("\\", "")].append(index)
    # An SRAM clocked earlier by some amount loses as much setup at its inputs. The setup slack at SS
    # includes the buffers' delay, which comes back where they come out, and the flow's setup margin
    # is kept.
    shift = {}
    for sram in sorted(srams):
        if sram not in clocks["flow"]["sram"]:
            continue
        items = [timing["flow"][i] for i in srams[sram]]
        func = [timing["func"][i] for i in srams[sram]]
        pin = clocks["flow"]["sram"][sram]
        launch = quantile([i["launch"] for i in items], .5)
        room = min(i["setup"] + i["delay"] for i in func if not math.isnan(i["setup"])) - SETUP_MARGIN
        shift[sram] = max(0.0, min(pin - launch + 5.0, room))
        out.append(f"{sram} | {pin:.1f} | {launch:.1f} | {sum(i['size'] for i in items)} | "
                   f"{quantile([i['without'] for i in items], .5):.1f} | {quantile([i['without'] for i in func], .5):.1f} | "
                   f"{quantile([i['setup'] for i in func], 0):.1f}")

    # registers behind the input ports
    out.append("")
    out.append("port | buffers | trees | capture p50 | without flow p50 | without func p50 | setup at SS min")
    ports = collections.defaultdict(list)
    for index in classes.get("register D behind input ports", []):
        ports[re.sub(r"\[\d+\]$", "", timing["flow"][index]["start"])].append(index)
    for port in sorted(ports, key=lambda name: -len(ports[name])):
        items = [timing["flow"][i] for i in ports[port]]
        func = [timing["func"][i] for i in ports[port]]
        out.append(f"{port} | {sum(i['size'] for i in items)} | {len(items)} | {quantile([i['capture'] for i in items], .5):.1f} | "
                   f"{quantile([i['without'] for i in items], .5):.1f} | {quantile([i['without'] for i in func], .5):.1f} | "
                   f"{quantile([i['setup'] for i in func], 0):.1f}")

    # scan neighbours by clock gate
    successor = {flop[3]: name for name, flop in flops.items()}
    heads = [name for name, flop in flops.items() if flop[3] not in flops]
    hops = changes = grouped = 0
    for head in heads:
        chain = [head]
        while chain[-1] in successor:
            chain.append(successor[chain[-1]])
        groups = [flops[name][2] for name in chain]
        hops += len(chain) - 1
        changes += sum(1 for a, b in zip(groups, groups[1:]) if a != b)
        grouped += len(set(groups)) - 1
    same = collections.Counter()
    other = collections.Counter()
    for index in classes.get("scan SI", []):
        tree = trees[index]
        capture = [sink.split("|")[0] for sink in tree["sinks"] if sink.split("|")[2] == "SI"]
        launch = tree["source"].split("|")[0]
        if not capture or capture[0] not in flops or launch not in flops:
            continue
        bucket = same if flops[capture[0]][2] == flops[launch][2] else other
        bucket["trees"] += 1
        bucket["buffers"] += tree["size"]
    out.append("")
    out.append(f"scan hops {hops}, between clock-gate groups {changes}, with every chain grouped by gate {grouped}")
    out.append(f"scan SI trees on hops within a group {same['trees']} ({same['buffers']} buffers), "
               f"between groups {other['trees']} ({other['buffers']} buffers)")
    within_rate = same["buffers"] / max(1, hops - changes)
    between_rate = other["buffers"] / max(1, changes)
    scan_after = round(within_rate * (hops - grouped) + between_rate * grouped)

    # The model's count at each target is scaled by the flow's own count over the model's at the
    # flow's settings, because the flow repaired on placement estimates.
    def count(mode, target, gain=lambda name, index: 0.0):
        return sum(needed(timing[mode][i], target, gain(name, i)) for name in order for i in classes[name])

    model = count("flow", arguments.margin)
    scale = total / model if model else math.nan
    sram_gain = {}
    for sram, indices in srams.items():
        for index in indices:
            sram_gain[index] = shift.get(sram, 0.0)
    port_indices = classes.get("register D behind input ports", [])
    port_room = min([timing["func"][i]["setup"] + timing["func"][i]["delay"] for i in port_indices
                     if not math.isnan(timing["func"][i]["setup"])] or [0.0]) - SETUP_MARGIN
    port_shift = max(0.0, min(15.0, port_room))
    port_gain = {index: port_shift for index in port_indices}
    scan_buffers = sum(trees[i]["size"] for i in classes.get("scan SI", []))
    rows = [
        ("as built: mode flow, hold_margin", count("flow", arguments.margin)),
        ("no extra 15 ps at the banks and embedding input (mode func), hold_margin", count("func", arguments.margin)),
        ("as above, margin 2 ps", count("func", 2.0)),
        ("as above, margin 0 ps", count("func", 0.0)),
        ("mode flow, each SRAM clocked up to 5 ps ahead of its feeders' median launch, as far as setup allows",
         count("flow", arguments.margin, lambda name, i: sram_gain.get(i, 0.0))),
        (f"mode flow, input port registers {port_shift:.0f} ps earlier",
         count("flow", arguments.margin, lambda name, i: port_gain.get(i, 0.0))),
        ("mode func, scan SI left out",
         sum(needed(timing["func"][i], arguments.margin) for name in order if name != "scan SI" for i in classes[name])),
        ("mode func, SRAM and port register clocks as above, scan SI left out",
         sum(needed(timing["func"][i], arguments.margin, sram_gain.get(i, 0.0) + port_gain.get(i, 0.0))
             for name in order if name != "scan SI" for i in classes[name])),
    ]
    out.append("")
    out.append(f"estimate | model buffers | scaled to the flow's count (x {scale:.2f})")
    for text, value in rows:
        out.append(f"{text} | {value} | {round(value * scale)}")
    out.append(f"scan chains grouped by clock gate: SI buffers {scan_buffers} -> about {scan_after} "
               f"(rates {within_rate:.3f} per hop within a group, {between_rate:.3f} per hop between groups)")
    combined = round(rows[-1][1] * scale) + scan_after
    out.append(f"all four fixes: about {combined} hold buffers against {total}")
    out.append("SRAM clock shifts (ps earlier): " + ", ".join(f"{name} {value:.1f}" for name, value in sorted(shift.items())))
    print("\n".join(out))


if __name__ == "__main__":
    main()
