#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

import klayout.db


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def empty_cells(path):
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() or cell.bbox().empty())
    return tops, empty


parser = argparse.ArgumentParser()
parser.add_argument("--output", required=True)
parser.add_argument("--sources", nargs="+", required=True)
parser.add_argument("--files", nargs="+", required=True)
parser.add_argument("--commit", help="the commit, where the views are written outside the checkout")
arguments = parser.parse_args()

missing = [path for path in arguments.sources + arguments.files
           if not os.path.isfile(path) or os.path.getsize(path) == 0]
if missing:
    sys.exit("manifest: missing or empty: " + ", ".join(missing))

if arguments.commit:
    commit = arguments.commit
else:
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True,
                            text=True, check=True).stdout.strip()

# notes
notes = []
levels = sorted({os.path.basename(os.path.dirname(path)) for path in arguments.files})
for level in levels:
    gds = os.path.join(os.path.dirname(arguments.output), level, level + ".gds")
    tops, empty = empty_cells(gds)
    if tops != [level]:
        sys.exit(f"manifest: {gds} has top cells {tops}, not {level}")
    if empty:
        notes.append(f"{level}.gds has no layout in the cells {', '.join(empty)}. The kit has LEF and "
                     "Liberty views of its fakeram macros but no layout, so their cells are empty.")
    spefs = {sha256(os.path.join(os.path.dirname(gds), f"{level}_{role}.spef"))
             for role in ("slow", "typical", "fast")}
    if len(spefs) == 1:
        notes.append(f"The three SPEF files of {level} are the same, because the kit has one set of "
                     "extraction rules.")
    lef = os.path.join(os.path.dirname(gds), level + ".lef")
    with open(lef) as stream:
        text = stream.read()
    obstruction = text[text.index("\n  OBS"):]
    metals = sorted({int(layer) for layer in re.findall(r"LAYER M(\d+) ;", obstruction)})
    supplies = sorted(set(re.findall(r"USE (?:POWER|GROUND) ;\s+PORT\s+LAYER (\S+) ;", text)))
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    inside = []
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if "USE SIGNAL" not in body:
            continue
        for x1, y1, x2, y2 in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body):
            x1, y1, x2, y2 = (float(value) for value in (x1, y1, x2, y2))
            if min(x1, y1) > 0 and x2 < width and y2 < height:
                inside.append(name)
    edges = "on the die edges" if not inside else f"on the die edges but for {', '.join(sorted(set(inside)))}"
    notes.append(f"{level}.lef obstructs M{metals[0]} to M{metals[-1]} over the whole outline. Its signal "
                 f"pins are {edges}, and its supply pins on {', '.join(supplies)}.")
    notes.append(f"{level}.v and {level}_pwr.v leave out filler, tap and endcap cells. "
                 f"{level}_pwr.v also has the VDD and VSS connections.")

notes += [
    "Each Liberty file holds one corner. Its setup and hold constraints, its clock-to-output delays "
    "at every load of their tables and the clock-tree paths of clk are the figures of the level timed "
    "flat, with the SDC's on-chip-variation derates and a BUFx2_ASAP7_75t_R cell driving every input "
    "and clk, so a parent derates none of its arcs. They carry no clock uncertainty, which the parent "
    "applies.",
    "The clock-to-output arcs of the slow, typical and fast Liberty files hold the latest delay. "
    "The top's lstm_engine_slow_early.lib, lstm_engine_typical_early.lib and "
    "lstm_engine_fast_early.lib hold the same cell with the earliest clock-to-output delay at "
    "every load and no pin capacitance on clk and the outputs. A parent reads each with "
    "read_liberty -min beside the late file of its corner, so that its own hold check at the "
    "engine's outputs reads the earliest delay. The tile has no early file.",
    "The SDC files are the project's constraints of each mode, resolved on the extracted layout. "
    "Port delays count from the clock pin of the register nearest the mean clock arrival.",
]

# listing
lines = ["hand-off views of " + " and ".join(levels), "written by scripts/handoff_manifest.py",
         f"commit {commit}", "", "files"]
root = os.path.dirname(arguments.output)
for path in arguments.files:
    lines.append(f"{sha256(path)}  {os.path.getsize(path):>11}  {os.path.relpath(path, root)}")
lines += ["", "built from"]
for path in arguments.sources:
    lines.append(f"{sha256(path)}  {os.path.getsize(path):>11}  {path}")
lines += ["", "notes"] + [f"- {note}" for note in notes]

with open(arguments.output + ".new", "w") as stream:
    stream.write("\n".join(lines) + "\n")
os.replace(arguments.output + ".new", arguments.output)
print(f"{arguments.output}: {len(arguments.files)} files, commit {commit}")
