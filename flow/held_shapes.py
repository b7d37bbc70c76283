import os
import sys

import odb
from openroad import Design, Tech

# The router sees the held wiring near the change as obstructions, so the changed nets route round it
# and nothing else is moved. A branch's own wiring stays in too: a new wire that met it would form
# shapes that the router never checked.

change_dir = os.environ["CHANGE_DIR"]
margin_um = float(os.environ.get("CHANGE_WINDOW_UM", "15"))
routing_layers = os.environ.get("CHANGE_LAYERS", "M1 M2 M3 M4 V1 V2 V3").split()

tech = Tech()
for lef in [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{change_dir}/connected.def")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
margin = int(margin_um * dbu)

rerouted = [line.strip() for line in open(f"{change_dir}/reroute.txt") if line.strip()]


def tcl_words(text):
    words, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
        elif char.isspace() and not depth:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


branches = []
for line in open(f"{change_dir}/branches.txt"):
    words = tcl_words(line)
    if words:
        net_name, inst_name, pin, choices = words
        branches.append((net_name, inst_name, [tcl_words(choice)[0] for choice in tcl_words(choices)]))
if not rerouted:
    sys.exit("held_shapes: no net to route")


def find(kind, name):
    found = getattr(block, kind)(name)
    return found if found is not None else getattr(block, kind)(name.replace("\\", ""))


def inst_box(name):
    inst = find("findInst", name)
    if inst is None:
        sys.exit(f"held_shapes: no instance {name}")
    return inst.getBBox()


def grow(box, by):
    return (box[0] - by, box[1] - by, box[2] + by, box[3] + by)


# windows: every pin of a routed net and both ends of each branch
windows = []
for name in rerouted:
    net = find("findNet", name)
    if net is None:
        sys.exit(f"held_shapes: no net {name}")
    boxes = [iterm.getInst().getBBox() for iterm in net.getITerms()]
    if not boxes:
        continue
    windows.append(grow((min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
                         max(b.xMax() for b in boxes), max(b.yMax() for b in boxes)), margin))
for net_name, inst_name, near_names in branches:
    boxes = [inst_box(name) for name in [inst_name] + near_names]
    windows.append(grow((min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
                         max(b.xMax() for b in boxes), max(b.yMax() for b in boxes)), margin))


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def in_window(box):
    return any(overlaps(box, window) for window in windows)


skip = {name.replace("\\", "") for name in rerouted}
count = 0
with open(f"{change_dir}/held_shapes.txt", "w") as out:
    for net in block.getNets():
        name = net.getName().replace("\\", "")
        wire = net.getWire()
        if name in skip or wire is None or net.isSpecial():
            continue
        # wires keep near their pins, and a detour of a few microns is covered by the margin
        boxes = [iterm.getInst().getBBox() for iterm in net.getITerms()]
        boxes += [bterm.getBBox() for bterm in net.getBTerms()]
        if not boxes:
            continue
        reach = grow((min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
                      max(b.xMax() for b in boxes), max(b.yMax() for b in boxes)), margin)
        if not in_window(reach):
            continue
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        while iterator.getNextPath(path):
            shape_item = odb.dbWirePathShape()
            while iterator.getNextShape(shape_item):
                shape = shape_item.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    if via is None:
                        sys.exit(f"held_shapes: a via of {name} is not a technology via")
                    point = shape_item.point
                    boxes = [(box.getTechLayer().getName(), point.x() + box.xMin(), point.y() + box.yMin(),
                              point.x() + box.xMax(), point.y() + box.yMax()) for box in via.getBoxes()]
                else:
                    boxes = [(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
                for layer, x0, y0, x1, y1 in boxes:
                    box = (x0, y0, x1, y1)
                    if layer not in routing_layers or not in_window(box):
                        continue
                    out.write(f"{layer} {x0} {y0} {x1} {y1} {name}\n")
                    count += 1
print(f"held_shapes: {count} shapes in {len(windows)} windows written")
if count == 0:
    sys.exit("held_shapes: no shape written")
