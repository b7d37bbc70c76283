import argparse
import ast
import os
import re
import sys

try:
    import odb
except ImportError:
    # odb comes with the open layout tool's own interpreter
    os.execvp("openroad", ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

failures = []


def report(rule, holds, detail):
    print("%-4s %-22s %s" % ("ok" if holds else "FAIL", rule, detail))
    if not holds:
        failures.append(rule)


def source_value(path, pattern):
    with open(os.path.join(ROOT, path)) as handle:
        match = re.search(pattern, handle.read(), re.M)
    if not match:
        sys.exit("check_views: no match for %s in %s" % (pattern, path))
    return match.group(1)


def pin_edges():
    # the floorplan check's table of edges and layers, read without running that script
    with open(os.path.join(ROOT, "scripts", "check_floorplan.py")) as handle:
        tree = ast.parse(handle.read())
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(target, "id", "") == "EDGES" for target in node.targets):
            return ast.literal_eval(node.value)
    sys.exit("check_views: no EDGES in scripts/check_floorplan.py")


def glob_match(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def boxes(shapes):
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in shapes)


def edge_of(box, width, height):
    _, x1, y1, x2, y2 = box
    if y1 == 0:
        return "bottom"
    if y2 == height:
        return "top"
    if x1 == 0:
        return "left"
    if x2 == width:
        return "right"
    return "inside"


def check_abstract(lef_path, def_path):
    # the kit's views for the layout, and the technology alone under the abstract
    layout_db = odb.dbDatabase.create()
    for lef in " ".join(os.environ[name] for name in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS")).split():
        odb.read_lef(layout_db, lef)
    odb.read_def(layout_db.getTech(), def_path)
    block = layout_db.getChip().getBlock()
    abstract_db = odb.dbDatabase.create()
    odb.read_lef(abstract_db, os.environ["TECH_LEF"])
    library = odb.read_lef(abstract_db, lef_path)
    master = library.findMaster(block.getName()) if library else None
    if master is None:
        report("abstract", False, "%s holds no macro %s" % (lef_path, block.getName()))
        return

    die = block.getDieArea()
    origin = (die.xMin(), die.yMin())
    report("abstract", master.isBlock() and (master.getWidth(), master.getHeight()) == (die.dx(), die.dy()),
           "%s, %.3f x %.3f um against the die's %.3f x %.3f" % (
               "a block" if master.isBlock() else "not a block", master.getWidth() / 1000, master.getHeight() / 1000, die.dx() / 1000, die.dy() / 1000))

    # signal pins on the edge and layer they were placed on, with the same shapes
    edges = pin_edges()
    placed = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    pins = {mterm.getName(): mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")}
    wrong = []
    for name, bterm in sorted(placed.items()):
        mterm = pins.get(name)
        if mterm is None:
            wrong.append("%s missing" % name)
            continue
        shapes = boxes(box for pin in mterm.getMPins() for box in pin.getGeometry())
        layout = [(layer, x1 - origin[0], y1 - origin[1], x2 - origin[0], y2 - origin[1])
                  for layer, x1, y1, x2, y2 in boxes(box for pin in bterm.getBPins() for box in pin.getBoxes())]
        expected = [(edge, layer) for edge, layer, patterns in edges if any(glob_match(name, p) for p in patterns)]
        sides = sorted({(edge_of(shape, master.getWidth(), master.getHeight()), shape[0]) for shape in shapes})
        if shapes != sorted(layout):
            wrong.append("%s not as placed" % name)
        elif len(expected) != 1 or sides != expected:
            wrong.append("%s on %s" % (name, ", ".join("%s %s" % side for side in sides)))
        elif mterm.getIoType() != bterm.getIoType():
            wrong.append("%s %s in the abstract, %s placed" % (name, mterm.getIoType(), bterm.getIoType()))
    wrong += ["%s not in the layout" % name for name in sorted(set(pins) - set(placed))]
    report("signal pins", not wrong, "%d of %d on their edge and layer as placed%s" % (
        len(placed) - len(wrong), len(placed), "; " + ", ".join(wrong[:5]) if wrong else ""))

    # every signal pin clear of the obstructions on its layer by that layer's minimum spacing
    obstructions = {}
    for layer, x1, y1, x2, y2 in boxes(master.getObstructions()):
        obstructions.setdefault(layer, []).append((x1, y1, x2, y2))
    tech = abstract_db.getTech()
    blocked = []
    for name, mterm in sorted(pins.items()):
        for layer, x1, y1, x2, y2 in boxes(box for pin in mterm.getMPins() for box in pin.getGeometry()):
            space = tech.findLayer(layer).getSpacing()
            if any(ox1 < x2 + space and x1 - space < ox2 and oy1 < y2 + space and y1 - space < oy2
                   for ox1, oy1, ox2, oy2 in obstructions.get(layer, [])):
                blocked.append("%s on %s" % (name, layer))
    report("pin access", not blocked, "%d of %d signal pins clear of the obstructions on their layer%s" % (
        len(pins) - len({entry.split(" on ")[0] for entry in blocked}), len(pins),
        "; too close: " + ", ".join(blocked[:5]) if blocked else ""))

    # supply pins on the top layer of the grid
    mesh = source_value("flow/pdn.tcl", r"^define_pdn_grid -name core .*-pins (\S+)")
    supplies = {mterm.getSigType(): boxes(box for pin in mterm.getMPins() for box in pin.getGeometry())
                for mterm in master.getMTerms() if mterm.getSigType() in ("POWER", "GROUND")}
    layers = {shape[0] for shapes in supplies.values() for shape in shapes}
    report("supply pins", sorted(supplies) == ["GROUND", "POWER"] and layers == {mesh},
           "power %d and ground %d shapes on %s, the grid's pin layer %s" % (
               len(supplies.get("POWER", [])), len(supplies.get("GROUND", [])), ", ".join(sorted(layers)) or "none", mesh))

    # obstructions on every layer the block routes on
    settings = {name: source_value("flow/settings.tcl", r"^set %s (\S+)" % name) for name in ("signal_layers", "clock_layers")}
    top = max(int(value.split("-")[1].lstrip("M")) for value in settings.values())
    needed = ["M%d" % level for level in range(1, top + 1)]
    obstructed = {shape[0] for shape in boxes(master.getObstructions())}
    missing = [layer for layer in needed if layer not in obstructed]
    report("obstructions", not missing, "on %s%s" % (", ".join(layer for layer in needed if layer in obstructed),
                                                    "; none on " + ", ".join(missing) if missing else ""))


def liberty_point(path):
    opener = open
    if path.endswith(".gz"):
        import gzip
        opener = gzip.open
    with opener(path, "rt") as handle:
        text = handle.read(200000)
    name = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[0-9.]+)", text, re.M)
    if not (name and voltage and temperature):
        return None
    return name.group(1), float(voltage.group(1)), float(temperature.group(1))


def liberty_cells(path):
    with open(path) as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", handle.read(), re.M)


def check_models(models, design):
    # each model carries its own grade's and corner's library name, the block's one cell, its own
    # corner's operating point, and came from constraints without driving cells
    names = {}
    for grade, corner, path, sdc in models:
        kit = os.environ["SLOW_LIB_FILES"].split()[0].replace("_SS_", "_%s_" % corner)
        ours, theirs = liberty_point(path), liberty_point(kit)
        cells = liberty_cells(path) if ours else []
        driving = None
        if os.path.exists(sdc):
            with open(sdc) as handle:
                driving = sum(1 for line in handle if line.startswith("set_driving_cell"))
        holds = (ours is not None and theirs is not None and ours[0] == "%s_mclk%s_%s" % (design, grade, corner)
                 and cells == [design] and ours[1:] == theirs[1:] and driving == 0)
        report("model %s %s" % (grade, corner), holds, "%s with cell %s at %s V and %s C (the kit's %s: %s V, %s C), %s" % (
            ours[0] if ours else "unreadable", ", ".join(cells) or "none", *(ours[1:] if ours else ("?", "?")), corner,
            *(theirs[1:] if theirs else ("?", "?")),
            "no constraints found" if driving is None else "%d driving cells in its constraints" % driving))
        if ours:
            names.setdefault(ours[0], []).append(path)

    # a chip's timing session loads every grade's models, so no two files may share a library name
    shared = {name: paths for name, paths in names.items() if len(paths) > 1}
    report("library names", bool(models) and not shared, "%d names in %d models%s" % (
        len(names), len(models), "; " + ", ".join("%s in %s" % (name, " and ".join(paths))
                                                 for name, paths in sorted(shared.items())) if shared else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--model", nargs=4, action="append", default=[], metavar=("GRADE", "CORNER", "LIBERTY", "SDC"))
    parser.add_argument("--design", default="hawea_dbg")
    args = parser.parse_args()
    check_abstract(args.lef, args.def_path)
    check_models(args.model, args.design)
    if failures:
        print("view check: %d rules missed (%s)" % (len(failures), ", ".join(failures)))
        sys.exit(1)
    print("view check: every rule holds")


main()
