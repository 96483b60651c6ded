"""Compare the routed wires of every net in two DEF files, with the TAPER marks left out.

Prints the number of nets whose wires differ, and the first of them. Used to tell a net that a
router session rewrote with the same geometry from one whose wires moved:
    python3 flow/probes/compare_def_wires.py build/lstm_tile/6_final.def build/lstm_tile/probe/eco_probe.def
Given a file of net names as the third argument, it fails when any other net's wires differ or a
net routed in the first DEF has no wires in the second.
"""
import re
import sys


def plain(name):
    return name.replace("\\", "")


def routed_nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    nets = {}
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = block.split()[0]
        routed = block.find("ROUTED")
        if routed < 0:
            continue
        wires = re.sub(r"\+ (USE|SOURCE|WEIGHT|NONDEFAULTRULE) \S+", "", block[routed + 6:])
        wires = wires.replace(";", "")
        tapers = len(re.findall(r"\bTAPER\b", wires))
        wires = re.sub(r"\bTAPER\b", "", wires)
        nets[name] = (sorted(" ".join(part.split()) for part in re.split(r"\+ ROUTED|NEW", wires)), tapers)
    return nets


first = routed_nets(sys.argv[1])
second = routed_nets(sys.argv[2])
if not first or not second:
    sys.exit("no routed nets read")
common = [name for name in first if name in second]
differ = [name for name in common if first[name][0] != second[name][0]]
tapers = [sum(nets[name][1] for name in common) for nets in (first, second)]
print(f"{len(common)} nets in both, {len(differ)} with different wires {differ[:10]}")
print(f"TAPER marks {tapers[0]} and {tapers[1]}")

if len(sys.argv) > 3:
    # names compared without escapes, which DEF and the database place differently
    allowed = {plain(line.strip()) for line in open(sys.argv[3]) if line.strip()}
    moved = [name for name in differ if plain(name) not in allowed]
    lost = [name for name in first if name not in second and plain(name) not in allowed]
    print(f"{len(allowed)} nets allowed to change, {len(moved)} others with different wires {moved[:10]}, "
          f"{len(lost)} others without wires {lost[:10]}")
    if moved or lost:
        sys.exit(1)
