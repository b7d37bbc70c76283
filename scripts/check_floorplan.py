import math
import os
import re
import sys
from collections import defaultdict

try:
    import odb
except ImportError:
    # odb comes with the open layout tool's own interpreter
    os.execvp("openroad", ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:])

from openroad import Design, Tech

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EDGES = [
    ("bottom", "M5", ["mem*", "mclk", "mrst_n"]),
    ("top", "M5", ["cluster*", "cclk", "crst_n"]),
    ("left", "M4", ["fabric*", "ahb_*", "fclk", "frst_n"]),
    ("right", "M4", ["scan_*"]),
]
TOP_SIGNAL_LAYER = 7
BALANCE = 0.10
ASPECT = 2.0

failures = []


def report(rule, holds, detail):
    print("%-4s %-22s %s" % ("ok" if holds else "FAIL", rule, detail))
    if not holds:
        failures.append(rule)


def flow_settings():
    values = {}
    name = None
    with open(os.path.join(ROOT, "flow", "settings.tcl")) as handle:
        for line in handle:
            if name is not None:
                # a braced value over several lines
                values[name] += "\n" + line.rstrip()
                if values[name].count("{") == values[name].count("}"):
                    name = None
                continue
            match = re.match(r"^set (\w+) (.+?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
                if match.group(2).count("{") > match.group(2).count("}"):
                    name = match.group(1)
    return values


def load(def_path):
    # the kit's views, as flow/config.mk exports them
    lefs = " ".join(os.environ[name] for name in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS")).split()
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_path)
    return tech, design


def glob_match(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def clock_domain(iterm):
    net = iterm.getNet()
    while net is not None:
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inst = source.getInst()
        follow = inst.findITerm("CLK") if inst.getMaster().getName().startswith("ICG") else single_input(inst)
        if follow is None:
            return None
        net = follow.getNet()
    return None


def launching_register(iterm):
    net = iterm.getNet()
    while net is not None:
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return None
        inst = source.getInst()
        if inst.getMaster().isSequential():
            return inst
        follow = single_input(inst)
        if follow is None:
            return None
        net = follow.getNet()
    return None


def fanout(net):
    # loads of a net, seen through buffers and inverters
    loads = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        loads.extend(bterm for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
            if single_input(inst) is not None and len(outputs) == 1 and not inst.getMaster().isSequential():
                pending.append(outputs[0].getNet())
            else:
                loads.append(iterm)
    return loads


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def hits(boxes, x1, y1, x2, y2):
    return any(min(x1, x2) < bx2 and max(x1, x2) > bx1 and min(y1, y2) < by2 and max(y1, y2) > by1
               for bx1, by1, bx2, by2 in boxes)


def crosses(boxes, a, b):
    (ax, ay), (bx, by) = a, b
    if not (hits(boxes, ax, ay, bx, ay) or hits(boxes, bx, ay, bx, by)):
        return False
    return hits(boxes, ax, ay, ax, by) or hits(boxes, ax, by, bx, by)


def check_outline(block, settings):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    report("outline aspect", abs(core_width / core_height - ASPECT) < 0.01 and abs(die_width / die_height - ASPECT) < 0.01,
           "core %.2f x %.2f um, die %.2f x %.2f um" % (core_width, core_height, die_width, die_height))
    report("long edges", core_width > core_height, "north and south edges are the long ones")
    fixed = [float(value) for value in settings["fixed_die"].strip("{}").split()]
    report("fixed outline", die[0] == 0 and die[1] == 0 and abs(die_width - fixed[0]) < 1e-6 and abs(die_height - fixed[1]) < 1e-6,
           "die %.2f x %.2f um, fixed at %.2f x %.2f um" % (die_width, die_height, fixed[0], fixed[1]))
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif not master.isFiller():
            cells += area
    utilization = (cells + macros) / (core_width * core_height)
    target = float(settings["target_utilization"])
    report("utilization", utilization <= target,
           "%.1f%% placed (cells %.0f um2, macros %.0f um2), %.0f%% is judged on the routed design"
           % (100 * utilization, cells, macros, 100 * target))


def macro_pins_on_track(block, inst):
    tracks = set(block.findTrackGrid(block.getTech().findLayer("M4")).getGridY())
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        if (box.yMin() + box.yMax()) // 2 not in tracks:
            return False
    return True


def check_macros(block, settings):
    core = box_um(block, block.getCoreArea())
    grid = block.getTech().getManufacturingGrid()
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["bank_master"]]
    fifos = [inst for inst in block.getInsts() if inst.getMaster().getName() == settings["fifo_master"]]
    report("macro count", len(banks) == 8 and len(fifos) == 3, "%d trace banks, %d record fifos" % (len(banks), len(fifos)))
    if len(banks) != 8 or len(fifos) != 3:
        return
    fixed = all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in banks + fifos)
    on_grid = all(inst.getLocation()[0] % grid == 0 and inst.getLocation()[1] % grid == 0 for inst in banks + fifos)
    on_track = all(macro_pins_on_track(block, inst) for inst in banks + fifos)
    report("macro placement", fixed and on_grid and on_track,
           "fixed %s, on the manufacturing grid %s, signal pins on M4 tracks %s" % (fixed, on_grid, on_track))

    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in banks + fifos}
    middle = (core[0] + core[2]) / 2
    east = all(boxes[inst.getName()][0] > middle for inst in banks)
    north = sorted((inst for inst in banks if abs(boxes[inst.getName()][3] - core[3]) < 0.001), key=lambda i: boxes[i.getName()][0])
    south = sorted((inst for inst in banks if abs(boxes[inst.getName()][1] - core[1]) < 0.001), key=lambda i: boxes[i.getName()][0])
    report("bank rows", east and len(north) == 4 and len(south) == 4,
           "banks east of the middle %s, %d flush north, %d flush south" % (east, len(north), len(south)))
    channel = float(settings["bank_channel"])
    pairs_ok = True
    widths = []
    for row in (north, south):
        if len(row) != 4:
            pairs_ok = False
            continue
        orients = [inst.getOrient() for inst in row]
        pairs_ok = pairs_ok and orients == ["MY", "R0", "MY", "R0"]
        for first in (0, 2):
            width = boxes[row[first + 1].getName()][0] - boxes[row[first].getName()][2]
            widths.append(width)
            pairs_ok = pairs_ok and abs(width - channel) <= 2.0
    found = " / ".join(" ".join(inst.getOrient() for inst in row) for row in (north, south))
    report("bank pairs", pairs_ok, "orientations %s (MY R0 MY R0 in each row), channels %s um"
           % (found, " ".join("%.2f" % width for width in widths)))
    west_of_banks = min(boxes[inst.getName()][0] for inst in banks)
    fifo_ok = all(inst.getOrient() == "R0" and boxes[inst.getName()][2] < west_of_banks for inst in fifos)
    report("fifo placement", fifo_ok, "record fifos R0, pins facing the logic, west of the banks")

    halo = float(settings["macro_halo"])
    halos_ok = True
    for inst in banks + fifos:
        box = inst.getHalo()
        halos_ok = halos_ok and box is not None and min(microns(block, value) for value in
                                                        (box.xMin(), box.yMin(), box.xMax(), box.yMax())) >= halo - 0.001
    mouths = 0
    soft = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    for row, edge in ((north, lambda box: box[1]), (south, lambda box: box[3])):
        for first in (0, 2):
            if len(row) != 4:
                continue
            x1, x2 = boxes[row[first].getName()][2], boxes[row[first + 1].getName()][0]
            y = edge(boxes[row[first].getName()])
            if any(b[0] < x2 and b[2] > x1 and b[1] <= y <= b[3] for b in soft):
                mouths += 1
    report("keep-outs", halos_ok and mouths == 4,
           "halos of %.2f um or more %s, soft blockages over %d of 4 bank channel mouths" % (halo, halos_ok, mouths))


def check_pins(block):
    die = block.getDieArea()
    sides = {}
    wrong = []
    unplaced = []
    order = defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = [(edge, layer) for edge, layer, patterns in EDGES if any(glob_match(name, p) for p in patterns)]
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            unplaced.append(name)
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        if box.yMin() == die.yMin():
            edge, along = "bottom", box.xMin()
        elif box.yMax() == die.yMax():
            edge, along = "top", box.xMin()
        elif box.xMin() == die.xMin():
            edge, along = "left", -box.yMin()
        elif box.xMax() == die.xMax():
            edge, along = "right", box.yMin()
        else:
            edge, along = "inside", 0
        sides[edge] = sides.get(edge, 0) + 1
        if len(expected) != 1 or expected[0] != (edge, layer):
            wrong.append("%s on %s %s" % (name, edge, layer))
        interface = re.match(r"([a-z]+\d*)", name).group(1)
        order[edge].append((along, natural(interface)))
    report("pin sides", not wrong and not unplaced,
           "%s%s%s" % (", ".join("%s %d" % item for item in sorted(sides.items())),
                       "; misplaced: " + ", ".join(wrong[:5]) if wrong else "",
                       "; unplaced: " + ", ".join(unplaced[:5]) if unplaced else ""))
    ordered = True
    for edge, entries in order.items():
        keys = [key for _, key in sorted(entries)]
        numbered = [key for key in keys if len(key) > 1]
        ordered = ordered and numbered == sorted(numbered)
    report("pin order", ordered, "numbered interfaces follow each other along every edge")


def read_chain_list(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append((int(words[1]), words[3], []))
            elif words[0] != "end":
                chains[-1][2].append(words[0])
    return chains


def check_scan(block, settings, chain_path):
    macros = [box_um(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    # the spare flops stay off the chains, their scan inputs tied
    flops = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().findMTerm("SI") is not None
             and (not re.match(r"spare_\d+_", inst.getName()) or inst.getName() in taken)}
    domains = {}
    for inst in block.getInsts():
        if inst.getMaster().isSequential() and inst.findITerm("CLK") is not None:
            domains[inst.getName()] = clock_domain(inst.findITerm("CLK"))

    def first_stage(inst):
        if glob_match(inst.getName(), settings["sync_first_stage_names"]):
            return True
        source = launching_register(inst.findITerm("D"))
        return source is not None and domains.get(source.getName()) != domains[inst.getName()]

    ports = sorted((bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")), key=natural)
    traced = []
    broken = []
    for port in ports:
        index = int(re.search(r"\[(\d+)\]", port).group(1))
        net = block.findBTerm(port).getNet()
        chain = []
        while True:
            loads = fanout(net) if net is not None else []
            ends = [load for load in loads if isinstance(load, odb.dbBTerm) and load.getName() == "scan_out[%d]" % index]
            steps = [load for load in loads if isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SI"]
            if ends and not steps:
                break
            if len(steps) != 1 or len(chain) > len(flops):
                broken.append(port)
                break
            chain.append(steps[0].getInst().getName())
            net = steps[0].getInst().findITerm("QN").getNet()
        traced.append((index, chain))

    stitched = [name for _, chain in traced for name in chain]
    complete = not broken and sorted(stitched) == sorted(flops)
    report("chains stitched", complete, "%d chains over %d of %d scan flops%s"
           % (len(traced), len(set(stitched)), len(flops), "; broken at " + ", ".join(broken) if broken else ""))

    listed = {index: names for index, _, names in read_chain_list(chain_path)} if os.path.exists(chain_path) else {}
    report("chain list", all(listed.get(index) == chain for index, chain in traced),
           "%s agrees with the stitched netlist" % os.path.relpath(chain_path))

    by_domain = defaultdict(list)
    mixed = []
    ends_on_sync = []
    crossing = 0
    for index, chain in traced:
        kinds = {domains.get(name) for name in chain}
        if len(kinds) != 1:
            mixed.append(index)
        else:
            by_domain[kinds.pop()].append(len(chain))
        if chain and (first_stage(flops[chain[0]]) or first_stage(flops[chain[-1]])):
            ends_on_sync.append(index)
        centres = []
        for name in chain:
            box = flops[name].getBBox()
            centres.append((microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2)))
        crossing += sum(crosses(macros, centres[k], centres[k + 1]) for k in range(len(centres) - 1))
    report("chain domains", not mixed, "every chain within one clock domain%s" % ("; mixed: %s" % mixed if mixed else ""))
    report("chain ends", not ends_on_sync, "no chain starts or ends on a synchronizer first stage%s"
           % ("; chains %s do" % ends_on_sync if ends_on_sync else ""))
    report("chain macros", crossing == 0, "%d links between flops cross a macro" % crossing)
    balanced = all(max(lengths) - min(lengths) <= BALANCE * max(lengths) for lengths in by_domain.values())
    report("chain balance", balanced, ", ".join("%s %d chains of %d to %d" % (domain, len(lengths), min(lengths), max(lengths))
                                                for domain, lengths in sorted(by_domain.items())))


def braced_lists(value):
    return [group.split() for group in re.findall(r"\{([^{}]*)\}", value.strip()[1:-1])]


def fixed(inst):
    return inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_spares(block, settings):
    pitch = float(settings["spare_pitch"])
    suffix = settings["spare_cell_suffix"]
    tie_cell = settings["spare_tie_cell"]
    roles = {}
    for cells in braced_lists(settings["spare_rows"]):
        for cell, role in zip(cells[0::2], cells[1::2]):
            roles[role] = cell + suffix
    core = box_um(block, block.getCoreArea())

    # the floorplan's places for groups: tiles of the pitch at most west of the banks, one group in
    # each vertical channel between banks and a line of tiles along the channel between the bank rows
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    halo = float(settings["macro_halo"])
    keep_out = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in (box_um(block, m.getBBox()) for m in macros)]
    banks = [box_um(block, m.getBBox()) for m in macros if m.getMaster().getName() == settings["bank_master"]]
    banks_west = min((box[0] for box in banks), default=core[2]) - halo
    rows = defaultdict(list)
    for box in banks:
        rows[(box[1], box[3])].append(box)
    places = []
    for (y1, y2), row in sorted(rows.items()):
        row.sort()
        for left, right in zip(row, row[1:]):
            if right[0] - left[2] > 2 * halo:
                places.append(("vertical", (left[2], y1, right[0], y2)))
    if len(rows) == 2:
        low, high = sorted(rows)
        length = core[2] - banks_west
        count = int(math.ceil(length / pitch - 1e-9))
        for index in range(count):
            places.append(("horizontal", (banks_west + index * length / count, low[1],
                                          banks_west + (index + 1) * length / count, high[0])))
    columns = int(math.ceil((banks_west - core[0]) / pitch - 1e-9))
    lines = int(math.ceil((core[3] - core[1]) / pitch - 1e-9))
    width, height = (banks_west - core[0]) / columns, (core[3] - core[1]) / lines
    for column in range(columns):
        for line in range(lines):
            tile = (core[0] + column * width, core[1] + line * height, core[0] + (column + 1) * width, core[1] + (line + 1) * height)
            free = any(not any(k[0] <= x < k[2] and k[1] <= y < k[3] for k in keep_out)
                       for x in range(int(tile[0]) + 1, int(tile[2]) + 1) for y in range(int(tile[1]) + 1, int(tile[3]) + 1)
                       if x < tile[2] and y < tile[3])
            if free:
                places.append(("grid", tile))

    # the groups found, each at the middle of its fixed cells
    groups = defaultdict(dict)
    for inst in block.getInsts():
        match = re.match(r"^spare_(\d+)_(\w+)$", inst.getName())
        if match:
            groups[int(match.group(1))][match.group(2)] = inst
    middles = {}
    for group, cells in groups.items():
        boxes = [box_um(block, inst.getBBox()) for inst in cells.values() if not inst.getMaster().isSequential()]
        boxes = boxes or [box_um(block, inst.getBBox()) for inst in cells.values()]
        middles[group] = centre((min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)))
    found = defaultdict(int)
    kinds = defaultdict(int)
    unplaced = []
    for group, (x, y) in middles.items():
        holders = [index for index, (kind, box) in enumerate(places) if box[0] <= x < box[2] and box[1] <= y < box[3]]
        if holders:
            found[holders[0]] += 1
            kinds[places[holders[0]][0]] += 1
        else:
            unplaced.append(group)
    expected = defaultdict(int)
    for kind, _ in places:
        expected[kind] += 1
    one_each = all(found[index] == 1 for index in range(len(places))) and not unplaced
    report("spare groups", one_each,
           "%d groups: %s, for %s that the floorplan gives%s"
           % (len(groups), ", ".join("%d %s" % (kinds[kind], kind) for kind in ("grid", "vertical", "horizontal")),
              ", ".join("%d %s" % (expected[kind], kind) for kind in ("grid", "vertical", "horizontal")),
              "; outside every place: %s" % unplaced if unplaced else ""))

    # what each group holds, fixed but for the flops
    area = 0.0
    wrong = []
    for group, cells in sorted(groups.items()):
        masters = {role: inst.getMaster().getName() for role, inst in cells.items()}
        if masters != roles:
            wrong.append("group %d holds %s" % (group, ", ".join(sorted(set(masters) ^ set(roles))) or "other cells"))
        for role, inst in cells.items():
            master = inst.getMaster()
            area += microns(block, master.getWidth()) * microns(block, master.getHeight())
            if not master.isSequential() and not fixed(inst):
                wrong.append("%s is %s" % (inst.getName(), inst.getPlacementStatus()))
    limit = float(settings["spare_area_limit"])
    report("spare cells", not wrong and area <= limit,
           "%d cells a group, gates and tie fixed, %.2f um2 in all, at most %.0f um2%s"
           % (len(roles), area, limit, "; " + "; ".join(wrong[:5]) if wrong else ""))

    # inputs on the group's own tie, outputs open
    faults = []
    for group, cells in sorted(groups.items()):
        tie = cells.get("tie")
        tie_net = None
        if tie is not None:
            outputs = [iterm for iterm in tie.getITerms() if iterm.isOutputSignal()]
            tie_net = outputs[0].getNet() if outputs else None
        if tie_net is None or tie.getMaster().getName() != tie_cell + suffix:
            faults.append("group %d has no tie" % group)
            continue
        for iterm in tie_net.getITerms():
            if iterm.isInputSignal() and iterm.getInst().getName() not in [inst.getName() for inst in cells.values()]:
                faults.append("%s/%s on the tie of group %d" % (iterm.getInst().getName(), iterm.getMTerm().getName(), group))
        if tie_net.getBTerms():
            faults.append("a port on the tie of group %d" % group)
        for role, inst in cells.items():
            if inst.getName() in taken:
                continue
            for iterm in inst.getITerms():
                net = iterm.getNet()
                name = "%s/%s" % (inst.getName(), iterm.getMTerm().getName())
                if iterm.isInputSignal() and (net is None or net.getName() != tie_net.getName()):
                    faults.append("%s on %s" % (name, net.getName() if net else "no net"))
                if iterm.isOutputSignal() and role != "tie" and net is not None and (
                        net.getBTerms() or any(load.isInputSignal() for load in net.getITerms())):
                    faults.append("%s drives %s" % (name, net.getName()))
    missing = sorted(name for name in taken if not any(inst.getName() == name for cells in groups.values()
                                                       for inst in cells.values()))
    faults += ["%s, taken by a change, is not a spare" % name for name in missing]
    report("spare ties", not faults, "every spare input on its group's tie, every output open%s%s"
           % (", but for the %d cells that a change took" % len(taken) if taken else "",
              "; " + "; ".join(faults[:5]) if faults else ""))

    # every standard cell near a group
    farthest, where = 0.0, ""
    if middles:
        points = list(middles.values())
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or inst.getMaster().isFiller():
                continue
            x, y = centre(box_um(block, inst.getBBox()))
            distance = min(abs(x - px) + abs(y - py) for px, py in points)
            if distance > farthest:
                farthest, where = distance, "%s at %.2f %.2f um" % (inst.getName(), x, y)
    report("spare reach", middles and farthest <= pitch,
           "every standard cell within %.0f um of a group, the farthest %.2f um (%s)" % (pitch, farthest, where))

    # each revision bit's two ties side by side in one row, fixed, one of them read
    pattern = settings["revision_pattern"].strip("{}")
    bits = defaultdict(dict)
    for inst in block.getInsts():
        match = re.match(pattern, inst.getName())
        if match:
            bits[int(match.group(1))][match.group(2)] = inst
    faults = []
    for bit, pair in sorted(bits.items()):
        if set(pair) != {"high", "low"}:
            faults.append("bit %d lacks its %s cell" % (bit, "high" if "high" not in pair else "low"))
            continue
        left, right = sorted(pair.values(), key=lambda inst: inst.getBBox().xMin())
        if left.getBBox().yMin() != right.getBBox().yMin() or left.getBBox().xMax() != right.getBBox().xMin() \
                or left.getOrient() != right.getOrient():
            faults.append("bit %d's cells are apart" % bit)
        if not (fixed(left) and fixed(right)):
            faults.append("bit %d's cells are not fixed" % bit)
        read = 0
        for inst in pair.values():
            net = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0].getNet()
            read += net is not None and any(load.isInputSignal() for load in net.getITerms())
        if read != 1:
            faults.append("bit %d is read from %d of its cells" % (bit, read))
    report("revision cells", bits and not faults, "%d bits, each a tie-high and a tie-low side by side in one row, fixed, "
           "one of them read%s" % (len(bits), "; " + "; ".join(faults[:5]) if faults else ""))


# spares that a change in metal has taken, which hold live logic now
taken = set()


def check_layers(block, settings):
    top = max(int(settings[key].split("-")[1].lstrip("M")) for key in ("signal_layers", "clock_layers"))
    pin_layers = {box.getTechLayer().getRoutingLevel() for bterm in block.getBTerms()
                  if bterm.getSigType() not in ("POWER", "GROUND") for pin in bterm.getBPins() for box in pin.getBoxes()}
    report("routing layers", top <= TOP_SIGNAL_LAYER and max(pin_layers, default=0) <= TOP_SIGNAL_LAYER,
           "signals %s, clocks %s, signal pins up to M%d" % (settings["signal_layers"], settings["clock_layers"],
                                                            max(pin_layers, default=0)))


def main():
    global taken
    arguments = sys.argv[1:]
    if "--taken" in arguments:
        position = arguments.index("--taken")
        with open(arguments[position + 1]) as handle:
            taken = {line.split()[0] for line in handle if line.strip()}
        del arguments[position:position + 2]
    if not arguments:
        sys.exit("usage: check_floorplan.py PLACED.def [chains.txt] [--taken SPARES]")
    def_path = arguments[0]
    chain_path = arguments[1] if len(arguments) > 1 else os.path.join(os.path.dirname(def_path), "chains.txt")
    settings = flow_settings()
    tech, design = load(def_path)
    block = design.getBlock()
    check_outline(block, settings)
    check_macros(block, settings)
    check_pins(block)
    check_scan(block, settings, chain_path)
    check_layers(block, settings)
    check_spares(block, settings)
    if failures:
        print("floorplan check: %d rules missed (%s)" % (len(failures), ", ".join(failures)))
        sys.exit(1)
    print("floorplan check: every rule holds")


main()
