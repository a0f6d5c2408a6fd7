# Net-by-net comparison of the clip-status ECO layout with its start, from the two DEF files.
#
# Each net's routing is read as the set of its segments (the ROUTED statement and each NEW), so that a net written
# again with the same wires counts as unchanged. Every net whose routing differs, or that is new, is put under the
# first cause that holds for it, in the order below, from the ECO's own lists in CLIP_DIR/eco:
#   new            not in the start layout (made by the patch, the clock leaves, scan or the repairs)
#   pins           in nets.txt, whose pins changed or moved or whose wires the ECO removed
#   neighbour      routed in pass 1 as a held net near a new cell (routed_1.txt, not in nets.txt)
#   check          routed again in a later pass for a marker of the ECO's check (routed_N.txt, N > 1)
#   unexplained    none of these: a net that the ECO did not route, but whose wires differ
# Nets that the ECO routed but whose wires came out as they were are listed too. Nets of the start that the layout no
# longer has are counted as removed.
#
# Usage: python3 flow/scripts/clip_net_diff.py START.def ECO.def ECO_FOLDER REPORT
# The report is a build file; its counts go into the run record by hand.
import os
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: clip_net_diff.py START.def ECO.def ECO_FOLDER REPORT")
start_def, eco_def, folder, report = sys.argv[1:]


def read_nets(path):
    """Map each regular net's name to (connections, routing segments)."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"clip_net_diff: no NETS section in {path}")
    declared = int(match.group(1))
    nets = {}
    for chunk in re.split(r"^\s*- ", match.group(2), flags=re.M)[1:]:
        body = chunk.strip()
        if not body.endswith(";"):
            sys.exit(f"clip_net_diff: a net in {path} does not end with ';': {body[:80]}")
        tokens = body[:-1].split()
        name = tokens[0].replace("\\", "")
        rest = " ".join(tokens[1:])
        head, _, routing = rest.partition("+ ROUTED")
        connections = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
        segments = []
        if routing:
            routing = re.split(r"\+ (?!MASK|RECT|VIRTUAL)", routing)[0]
            segments = sorted(" ".join(part.split()) for part in routing.split(" NEW "))
        nets[name] = (connections, tuple(segments))
    if len(nets) != declared:
        sys.exit(f"clip_net_diff: {path} declares {declared} nets and holds {len(nets)}")
    return nets


def read_list(name):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        sys.exit(f"clip_net_diff: {path} is missing")
    with open(path) as stream:
        return {word.replace("\\", "") for word in stream.read().split()}


start = read_nets(start_def)
eco = read_nets(eco_def)
pins = read_list("nets.txt")
passes = sorted(int(m.group(1)) for f in os.listdir(folder) if (m := re.fullmatch(r"routed_(\d+)\.txt", f)))
if not passes or passes[0] != 1:
    sys.exit(f"clip_net_diff: no routed_1.txt in {folder}")
routed = {n: read_list(f"routed_{n}.txt") for n in passes}
later = set().union(*(routed[n] for n in passes[1:])) if len(passes) > 1 else set()
routed_any = set().union(*routed.values())

causes = {"new": [], "pins": [], "neighbour": [], "check": [], "unexplained": []}
unchanged_routed = []
connections_changed = []
for name, (connections, segments) in sorted(eco.items()):
    if name not in start:
        causes["new"].append(name)
        continue
    old_connections, old_segments = start[name]
    if connections != old_connections:
        connections_changed.append(name)
    if segments == old_segments:
        if name in routed_any:
            unchanged_routed.append(name)
        continue
    if name in pins:
        causes["pins"].append(name)
    elif name in routed[1]:
        causes["neighbour"].append(name)
    elif name in later:
        causes["check"].append(name)
    else:
        causes["unexplained"].append(name)
removed = sorted(set(start) - set(eco))

changed = sum(len(v) for k, v in causes.items() if k != "new")
lines = [
    f"start nets {len(start)}, ECO nets {len(eco)}, new {len(causes['new'])}, removed {len(removed)}",
    f"existing nets with other wires: {changed}"
    + "".join(f", {k} {len(v)}" for k, v in causes.items() if k != "new"),
    f"existing nets with other connections: {len(connections_changed)}",
    f"nets that the ECO routed and whose wires came out as they were: {len(unchanged_routed)}",
]
os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
with open(report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
    for key, names in list(causes.items()) + [("removed", removed), ("routed_unchanged", unchanged_routed),
                                              ("connections_changed", connections_changed)]:
        stream.write(f"\n[{key}] {len(names)}\n")
        for name in names:
            stream.write(f"{name}\n")
print("\n".join("clip_net_diff: " + line for line in lines))
if causes["unexplained"]:
    print(f"clip_net_diff: {len(causes['unexplained'])} nets changed that the ECO did not route, see {report}")
    sys.exit(1)
