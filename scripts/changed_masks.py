import math
import os
import re
import sys
from collections import defaultdict

# changed_masks.py START.def CHANGED.def, with HELD_LAYERS the layers that must not change
# The signal wiring of every net is compared statement by statement, each statement standing on its
# layer and, for a via, on the via's three layers. A mask changes where any net's statements differ.
# The supply nets are the sign-off's frozen check's to compare.


def fail(text):
    sys.exit(f"changed_masks: {text}")


def via_layers(def_text, lef_paths):
    layers = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
            layers[name] = re.findall(r"^\s*LAYER (\S+)", body, re.M)
    section = re.search(r"\nVIAS \d+ ;\n(.*?)\nEND VIAS", def_text, re.S)
    if section:
        for chunk in re.split(r"\n(?=\s*- )", "\n" + section.group(1)):
            match = re.match(r"\s*- (\S+)(.*)", chunk, re.S)
            if match:
                listed = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
                layers[match.group(1)] = list(listed.groups()) if listed else \
                    sorted(set(re.findall(r"\+ RECT (\S+)", match.group(2))))
    return layers


def nets(text):
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        fail("no NETS section")
    found = {}
    for chunk in re.split(r"\n(?=\s*- )", text[start:end]):
        match = re.match(r"\s*- (\S+)", chunk)
        if match:
            found[match.group(1)] = chunk
    return found


def statements(entry, vias):
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return defaultdict(set)
    by_layer = defaultdict(set)
    for statement in re.split(r"\bNEW\b", routing[1].rstrip().rstrip(";")):
        words = statement.split()
        if not words:
            continue
        text = " ".join(words)
        by_layer[words[0]].add(text)
        last = words[-1]
        if last in vias:
            for layer in vias[last]:
                by_layer[layer].add(text)
        elif not last.startswith(("(", ")", "*")) and not re.match(r"-?\d+$", last) and last != "RECT":
            fail(f"unknown via {last}")
    return by_layer


start_text, changed_text = open(sys.argv[1]).read(), open(sys.argv[2]).read()
lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()
start_vias, changed_vias = via_layers(start_text, lefs), via_layers(changed_text, lefs)
start_nets, changed_nets = nets(start_text), nets(changed_text)

masks = defaultdict(list)
for name in sorted(set(start_nets) | set(changed_nets)):
    before, after = start_nets.get(name, ""), changed_nets.get(name, "")
    if before == after:
        continue
    old, new = statements(before, start_vias), statements(after, changed_vias)
    for layer in set(old) | set(new):
        if old.get(layer, set()) != new.get(layer, set()):
            masks[layer].append(name)

order = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9",
         "Pad"]
print("layer  nets changed")
for layer in order + sorted(set(masks) - set(order)):
    names = masks.get(layer, [])
    print(f"{layer:5s}  {len(names):4d}  {' '.join(names[:6])}{' ...' if len(names) > 6 else ''}")
changed = [layer for layer in order if masks.get(layer)]
print("changed masks: " + (" ".join(changed) if changed else "none"))
print("held masks: " + " ".join(layer for layer in order if not masks.get(layer)))
# the DRC deck's windows that hold changed wiring, on its grid of about 10 um squares over the die
die = re.search(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", changed_text)
units = int(re.search(r"\nUNITS DISTANCE MICRONS (\d+)", changed_text).group(1))
if not die:
    fail("no DIEAREA")
left, bottom, right, top = (int(value) / units for value in die.groups())
columns, rows = math.ceil((right - left) / 10.0), math.ceil((top - bottom) / 10.0)
width, height = (right - left) / columns, (top - bottom) / rows
windows = set()
for name in set().union(*masks.values()) if masks else set():
    old, new = statements(start_nets.get(name, ""), start_vias), statements(changed_nets.get(name, ""), changed_vias)
    for layer in set(old) | set(new):
        for text in old.get(layer, set()) ^ new.get(layer, set()):
            points = []
            x = y = None
            for point_x, point_y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", re.sub(r"RECT \([^)]*\)", "", text)):
                x = int(point_x) / units if point_x != "*" else x
                y = int(point_y) / units if point_y != "*" else y
                points.append((x, y))
            for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
                cells = [(min(int((x - left) / width), columns - 1), min(int((y - bottom) / height), rows - 1))
                         for x, y in ((x0, y0), (x1, y1))]
                for column in range(min(c for c, _ in cells), max(c for c, _ in cells) + 1):
                    for row in range(min(r for _, r in cells), max(r for _, r in cells) + 1):
                        windows.add("c%dr%d" % (column, row))
print("windows with changed wiring (%d): %s" % (len(windows), " ".join(sorted(windows, key=lambda w: [int(n) for n in re.findall(r"\d+", w)]))))

held = os.environ.get("HELD_LAYERS", "").split()
broken = [layer for layer in held if masks.get(layer)]
if broken:
    fail(f"held layers changed: {' '.join(broken)}")
