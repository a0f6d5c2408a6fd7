# The ECO round's detailed route, in a session of its own (openroad -python).
#
# The detailed router has no mode that routes some nets and leaves the others' wires alone: given the routed block,
# it walked every net of the block again (25 minutes an iteration here) and met spacing misses among wires that it
# did not rip up in its first iterations. This session therefore reads the patched layout from DEF, turns every net
# that keeps its wires into special wiring, so that the router sees those shapes as fixed, and routes only the nets
# that the edit touched. Their new wiring is then spliced into the input DEF. The conversion is done on a database
# read from DEF, not from the .odb file.
#
# The router does not check corner spacing between its wires and fixed shapes, so eco_check.tcl checks the spliced
# layout, and a further pass (ECO_ROUND 2 and on) routes the nets of its markers again, from the last pass's layout.
#
# Pass 1 reads $BUILD_DIR/eco/patched.def, nets.txt (nets whose pins changed or moved, or that lost their wires)
# and cells.txt (new, resized and moved cells). Pass N reads merged_(N-1).def and drc_nets_(N-1).txt. Each pass
# writes routed_N.def (this session's layout), merged_N.def, routed_N.txt (the nets that it routed) and
# check_N.txt (the boxes for eco_check.tcl).
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
folder = os.path.join(build, "eco")
round_ = int(os.environ.get("ECO_ROUND", "1"))
if round_ == 1:
    patched = os.path.join(folder, "patched.def")
    nets_file = os.path.join(folder, "nets.txt")
    cells_file = os.path.join(folder, "cells.txt")
else:
    patched = os.path.join(folder, f"merged_{round_ - 1}.def")
    nets_file = os.path.join(folder, f"drc_nets_{round_ - 1}.txt")
    cells_file = None

routed = os.path.join(folder, f"routed_{round_}.def")
merged = os.path.join(folder, f"merged_{round_}.def")
for stale in (routed, merged):
    if os.path.exists(stale):
        os.remove(stale)
if not os.path.exists(patched):
    sys.exit(f"eco_route: pass {round_} has no input layout {patched}")
start = time.time()


def names(path):
    with open(path) as stream:
        return stream.read().split()


tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(patched)
block = design.getBlock()

route = set(names(nets_file))
missing = [name for name in route if block.findNet(name) is None]
if missing:
    sys.exit(f"eco_route: {len(missing)} listed nets are not in {patched}, first {missing[0]}")
# A listed net that still has wires (the nets of a marker, in a later pass) loses them.
for name in route:
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)

# A net with pins to join but no wires, which the edit session did not list, is routed too: the router would
# otherwise leave it open.
open_nets = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in route or net.getWire() is not None:
        continue
    if len(net.getITerms()) + len(net.getBTerms()) > 1:
        route.add(net.getName())
        open_nets += 1
print(f"eco_route: pass {round_}, {open_nets} nets without wires that the list does not name")

# NEIGHBOURS
# A new or moved cell can land under another net's wires: an M2 wire or a via over one of its pins would then
# block the pin or break spacing to it, and fixed shapes against fixed shapes are never checked by the router.
# Nets with a shape on M1 or M2, or a via from M1 or M2, within a track of such a cell are routed again too.
NEAR = 36
TILE = 2000
cells = {}
count = 0
for name in names(cells_file) if cells_file else []:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"eco_route: cell {name} of cells.txt is not in the patched DEF")
    box = inst.getBBox()
    near = (box.xMin() - NEAR, box.yMin() - NEAR, box.xMax() + NEAR, box.yMax() + NEAR)
    for tx in range(near[0] // TILE, near[2] // TILE + 1):
        for ty in range(near[1] // TILE, near[3] // TILE + 1):
            cells.setdefault((tx, ty), []).append(near)
    count += 1
low_layers = {"M1", "M2"}


def overlaps(x1, y1, x2, y2):
    for tx in range(x1 // TILE, x2 // TILE + 1):
        for ty in range(y1 // TILE, y2 // TILE + 1):
            for c in cells.get((tx, ty), ()):
                if x1 < c[2] and c[0] < x2 and y1 < c[3] and c[1] < y2:
                    return True
    return False


def shapes(wire):
    """Every shape of a wire: (layer or via, is_tech_via, x1, y1, x2, y2, x, y)."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia()
                tech_via = via is not None
                if not tech_via:
                    via = shape.getVia()
                origin = via.getBBox()
                low = via.getBottomLayer().getName() in low_layers
                found.append((via, tech_via, *box, box[0] - origin.xMin(), box[1] - origin.yMin(), low))
            else:
                layer = shape.getTechLayer()
                found.append((layer, None, *box, 0, 0, layer.getName() in low_layers))
    return found


# HELD NETS
# Each net that keeps its wires becomes special, with each of its shapes as a special box of the same outline.
# A net with a low shape near a new or moved cell loses its wires instead and is routed again.
neighbours = 0
held = 0
held_shapes = 0
for net in block.getNets():
    name = net.getName()
    if net.isSpecial() or name in route:
        continue
    wire = net.getWire()
    if wire is not None:
        found = shapes(wire)
        if cells and any(item[8] and overlaps(*item[2:6]) for item in found):
            odb.dbWire_destroy(wire)
            route.add(name)
            neighbours += 1
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        for via_or_layer, tech_via, x1, y1, x2, y2, x, y, low in found:
            if tech_via is None:
                odb.dbSBox_create(swire, via_or_layer, x1, y1, x2, y2, "COREWIRE")
            else:
                odb.dbSBox_create(swire, via_or_layer, x, y, "COREWIRE")
            held_shapes += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"eco_route: pass {round_}, {len(route)} nets to route, {neighbours} of them for wires near {count} new,"
      f" swapped or moved cells; {held} nets held as fixed wiring ({held_shapes} shapes), in"
      f" {time.time() - start:.0f} s")

# ROUTE
# Set as in the route stage. The held wires already take their tracks from the global router's capacity, so no
# layer adjustment is added on top.
threads = os.environ["THREADS"]
design.evalTclString(f"""
set_thread_count {threads}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
pin_access
global_route -allow_congestion -verbose -congestion_report_file {folder}/congestion.rpt
detailed_route -output_drc {folder}/drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
""")
violations = int(design.evalTclString("detailed_route_num_drvs"))
with open(os.path.join(folder, f"routed_{round_}.txt"), "w") as stream:
    stream.write("\n".join(sorted(route)) + "\n")

# CHECK BOXES
# Square tiles of the die that hold a shape of a routed net, each widened by a micron, for eco_check.tcl.
CHECK_TILE = 20000
CHECK_MARGIN = 1000
die = block.getDieArea()
tiles = set()
for name in route:
    wire = block.findNet(name).getWire()
    if wire is None:
        continue
    for item in shapes(wire):
        x1, y1, x2, y2 = item[2:6]
        for tx in range(x1 // CHECK_TILE, x2 // CHECK_TILE + 1):
            for ty in range(y1 // CHECK_TILE, y2 // CHECK_TILE + 1):
                tiles.add((tx, ty))
boxes = []
for tx, ty in sorted(tiles):
    boxes.append((tx * CHECK_TILE - CHECK_MARGIN, ty * CHECK_TILE - CHECK_MARGIN,
                  (tx + 1) * CHECK_TILE + CHECK_MARGIN, (ty + 1) * CHECK_TILE + CHECK_MARGIN))
with open(os.path.join(folder, f"check_{round_}.txt"), "w") as stream:
    for x1, y1, x2, y2 in boxes:
        box = (max(die.xMin(), x1), max(die.yMin(), y1), min(die.xMax(), x2), min(die.yMax(), y2))
        stream.write(" ".join(str(v) for v in box) + "\n")
design.writeDef(routed)
print(f"eco_route: pass {round_}, {len(route)} nets routed with {violations} violations, {len(boxes)} boxes to"
      f" check, in {time.time() - start:.0f} s")
if violations > 0:
    sys.exit(f"eco_route: the ECO's routing left {violations} violations ({folder}/drc.rpt)")

# SPLICE
# merged_N.def is the input layout with the routed nets' entries, and the vias that they use, taken from
# routed_N.def.
def read_lines(path):
    with open(path) as stream:
        return stream.read().split("\n")


def section(lines, name):
    begin = next(i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line))
    end = next(i for i in range(begin, len(lines)) if lines[i] == f"END {name}")
    return begin, end


def entries(lines, begin, end):
    """Each net's entry in a NETS section: name -> (first line, line after the last)."""
    found = {}
    i = begin + 1
    while i < end:
        match = re.match(r"\s*- (\S+)", lines[i])
        if not match:
            sys.exit(f"eco_route: unparsed line in NETS: {lines[i][:80]}")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        i += 1
        found[match.group(1)] = (first, i)
    return found


new = read_lines(routed)
old = read_lines(patched)
new_vias = section(new, "VIAS")
new_nets = section(new, "NETS")
new_entries = entries(new, *new_nets)
lost = [name for name in route if name not in new_entries]
if lost:
    sys.exit(f"eco_route: {len(lost)} routed nets are not in {routed}'s NETS, first {lost[0]}")
old_vias = section(old, "VIAS")
old_nets = section(old, "NETS")
old_entries = entries(old, *old_nets)
replace = {old_entries[name][0]: name for name in route}
if len(replace) != len(route):
    sys.exit(f"eco_route: a routed net is not in {patched}'s NETS")
out = old[: old_vias[0]] + new[new_vias[0] : new_vias[1] + 1] + old[old_vias[1] + 1 : old_nets[0] + 1]
i = old_nets[0] + 1
spliced = 0
while i < old_nets[1]:
    name = replace.get(i)
    first, after = old_entries[re.match(r"\s*- (\S+)", old[i]).group(1)]
    if name is None:
        out += old[first:after]
    else:
        first_new, after_new = new_entries[name]
        out += new[first_new:after_new]
        spliced += 1
    i = after
out += old[old_nets[1] :]
with open(merged + ".tmp", "w") as stream:
    stream.write("\n".join(out))
os.replace(merged + ".tmp", merged)
print(f"eco_route: pass {round_}, {spliced} nets spliced into {os.path.basename(merged)}, in"
      f" {time.time() - start:.0f} s")
