#!/usr/bin/env python3
"""Clear the abstract's obstructions around its signal pins.

The abstract writer bloats the routed shapes into obstructions, and along an
edge the bloated wires of neighbouring pins merge into one strip that covers
every pin on that layer, so a router above the block finds no access to them.
Each signal pin keeps a clear area on its own layer: its shape grown on every
side by the layer's pitch or its widest spacing rule, whichever is larger,
since a router holds the merged obstructions to the spacing of wide metal.
Supply pins and the other layers are left as written.

usage: abstract_pins.py TECH_LEF ABSTRACT_IN ABSTRACT_OUT
"""

import re
import sys

SCALE = 1000


def to_units(text):
    return round(float(text) * SCALE)


def microns(value):
    return ("%.3f" % (value / SCALE)).rstrip("0").rstrip(".")


def layer_rules(tech_lef):
    # pitch, and the widest spacing of the layer, which the merged obstructions are held to
    rules = {}
    layer = None
    in_table = False
    for line in open(tech_lef):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) >= 2 and not in_table:
            layer = words[1]
            rules.setdefault(layer, {"spacing": 0})
        elif words[0] == "END" and layer and words[1:2] == [layer]:
            layer = None
        elif layer and words[0] == "PITCH" and "pitch" not in rules[layer]:
            rules[layer]["pitch"] = to_units(words[1])
        elif layer and words[0] == "SPACING" and len(words) >= 2:
            rules[layer]["spacing"] = max(rules[layer]["spacing"], to_units(words[1]))
        elif layer and words[0] == "SPACINGTABLE":
            in_table = True
        elif layer and in_table and words[0] == "WIDTH":
            rules[layer]["spacing"] = max(rules[layer]["spacing"], *(to_units(word) for word in words[2:] if word != ";"))
        if in_table and ";" in words:
            in_table = False
    return {name: rule for name, rule in rules.items() if "pitch" in rule and rule["spacing"] > 0}


def subtract(rect, cut):
    x1, y1, x2, y2 = rect
    cx1, cy1, cx2, cy2 = cut
    if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
        return [rect]
    pieces = []
    if cx1 > x1:
        pieces.append((x1, y1, cx1, y2))
    if cx2 < x2:
        pieces.append((cx2, y1, x2, y2))
    mid1, mid2 = max(x1, cx1), min(x2, cx2)
    if cy1 > y1:
        pieces.append((mid1, y1, mid2, cy1))
    if cy2 < y2:
        pieces.append((mid1, cy2, mid2, y2))
    return pieces


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[-1])
    tech_lef, source, target = sys.argv[1:]
    rules = layer_rules(tech_lef)
    lines = open(source).read().splitlines()

    size = next((re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line) for line in lines
                 if re.match(r"\s*SIZE\s", line)), None)
    if size is None:
        sys.exit("abstract_pins: no SIZE in %s" % source)
    width, height = to_units(size.group(1)), to_units(size.group(2))

    # keep-out of each signal pin shape
    keep_outs = {}
    pin = use = layer = None
    in_obstructions = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use = words[1], None
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "OBS":
            in_obstructions, pin = True, None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin and not in_obstructions and use not in ("POWER", "GROUND"):
            if layer not in rules:
                sys.exit("abstract_pins: pin %s on %s, a layer without pitch and spacing" % (pin, layer))
            x1, y1, x2, y2 = (to_units(value) for value in words[1:5])
            clear = max(rules[layer]["pitch"], rules[layer]["spacing"])
            if not (x1 <= 0 or x2 >= width or y1 <= 0 or y2 >= height):
                sys.exit("abstract_pins: pin %s is not on an edge" % pin)
            keep_outs.setdefault(layer, []).append((x1 - clear, y1 - clear, x2 + clear, y2 + clear))
    if not keep_outs:
        sys.exit("abstract_pins: no signal pin in %s" % source)

    # obstructions less the keep-outs on their layer
    output = []
    in_obstructions = False
    layer = None
    cleared = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obstructions = True
        elif in_obstructions and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obstructions and words[:1] == ["RECT"] and layer in keep_outs:
            pieces = [tuple(to_units(value) for value in words[1:5])]
            for cut in keep_outs[layer]:
                pieces = [piece for rect in pieces for piece in subtract(rect, cut)]
            if pieces != [tuple(to_units(value) for value in words[1:5])]:
                cleared += 1
            indent = line[:len(line) - len(line.lstrip())]
            output += ["%sRECT  %s ;" % (indent, " ".join(microns(value) for value in piece)) for piece in pieces]
            continue
        elif words[:1] == ["END"] and in_obstructions and len(words) == 1:
            in_obstructions = False
        output.append(line)
    with open(target, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print("abstract pins: %d signal pin shapes cleared on %s, %d obstructions cut" % (
        sum(len(cuts) for cuts in keep_outs.values()), ", ".join(sorted(keep_outs)), cleared))


if __name__ == "__main__":
    main()
