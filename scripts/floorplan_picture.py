import os
import re
import sys
from collections import Counter, defaultdict

try:
    import odb
except ImportError:
    # odb comes with the open layout tool's own interpreter
    os.execvp("openroad", ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:])

import klayout.QtCore as QtCore
import klayout.QtGui as QtGui
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import read_liberty

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WIDTH = 1200
SIDE = 64
TOP = 58
BOTTOM = 58
LEGEND = 78
FONT = "DejaVu Sans"
LABEL = 13
SMALL = 11
PIN_DEPTH = 7
CLOCK_PIN_DEPTH = 13
DOMAIN_COLOURS = {"mclk": "#3d6fc6", "cclk": "#e0852a", "fclk": "#3c9a50"}
EXTRA_COLOURS = ["#b04fa8", "#8c6d3f", "#2ba3b0"]
NO_DOMAIN = "#9a9a9a"
CORE = "#f1f1f1"
MACRO = "#dedede"
INK = "#202020"
EDGE = "#606060"


TIED = object()


class PictureError(Exception):
    pass


def flow_settings():
    values = {}
    with open(os.path.join(ROOT, "flow", "settings.tcl")) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def load(def_path):
    lefs = " ".join(os.environ[name] for name in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS")).split()
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_path)
    block = design.getBlock()
    if block is None or not block.getInsts():
        raise PictureError("%s holds no placed design" % def_path)
    return tech, design, block


# clock domains

def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def clock_inputs(inst):
    return [iterm for iterm in signal_iterms(inst) if iterm.isInputSignal() and iterm.getSigType() == "CLOCK"]


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def trace_clock(iterm, gates, limit=200):
    net = iterm.getNet()
    nets = []
    cells = []
    while net is not None and len(nets) < limit:
        nets.append(net)
        source = driver(net)
        if source is None:
            break
        if isinstance(source, odb.dbBTerm):
            return source.getName(), nets, cells
        inst = source.getInst()
        master = inst.getMaster()
        # a clock gate passes its clock pin, a register or macro ends the trace
        if master.getName() in gates:
            inputs = clock_inputs(inst)
        elif master.isBlock() or clock_inputs(inst):
            break
        else:
            inputs = [term for term in signal_iterms(inst) if term.isInputSignal()]
        if not inputs and not master.getName() in gates:
            return TIED, nets, cells
        if len(inputs) != 1:
            break
        cells.append(inst)
        net = inputs[0].getNet()
    return None, nets, cells


def most_common(counts):
    return min(counts, key=lambda port: (-counts[port], port))


def assign_domains(block, gates):
    domain = {}
    clock_nets = set()
    registers = {}
    untraced = []

    # registers and clock gates, by the port their clock pin reaches
    for inst in block.getInsts():
        for iterm in clock_inputs(inst):
            port, nets, cells = trace_clock(iterm, gates)
            # spare flops, whose clock pin is tied
            if port is TIED:
                continue
            if port is None:
                untraced.append("%s/%s" % (inst.getName(), iterm.getMTerm().getName()))
                continue
            registers[inst.getName()] = port
            clock_nets.update(net.getName() for net in nets)
            for cell in cells:
                domain.setdefault(cell.getName(), port)
    if untraced:
        raise PictureError("%d clock pins reach no port through buffers and clock gates, first %s"
                           % (len(untraced), ", ".join(untraced[:5])))
    found = set(registers.values())
    clock_ports = [port for port in DOMAIN_COLOURS if port in found] + sorted(found - set(DOMAIN_COLOURS))
    if not clock_ports:
        raise PictureError("no register has a clock pin that reaches a port")

    # the SRAMs mark no pin as a clock, so a pin counts as one where it reaches a clock port
    macro_clocks = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        pins = {}
        for iterm in signal_iterms(inst):
            if not iterm.isInputSignal():
                continue
            port, nets, cells = trace_clock(iterm, gates)
            if port in clock_ports:
                pins[iterm.getMTerm().getName()] = port
                clock_nets.update(net.getName() for net in nets)
                for cell in cells:
                    domain.setdefault(cell.getName(), port)
        if not pins:
            raise PictureError("no pin of macro %s reaches a clock port" % inst.getName())
        macro_clocks[inst.getName()] = pins
    domain.update(registers)

    # other cells from the nearest registers along signal nets, the most frequent clock on a tie
    frontier = set(registers)
    while frontier:
        nets = {}
        for name in frontier:
            for iterm in signal_iterms(block.findInst(name)):
                net = iterm.getNet()
                if net is not None and net.getName() not in clock_nets:
                    nets[net.getName()] = net
        votes = defaultdict(Counter)
        for net in nets.values():
            members = [iterm.getInst() for iterm in net.getITerms()]
            present = Counter(domain[inst.getName()] for inst in members if inst.getName() in frontier)
            for inst in members:
                if inst.getName() not in domain and not inst.getMaster().isBlock():
                    votes[inst.getName()].update(present)
        for name, counts in votes.items():
            domain[name] = most_common(counts)
        frontier = set(votes)

    port_domain = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if bterm.getName() in clock_ports:
            port_domain[bterm.getName()] = bterm.getName()
        elif net is not None:
            counts = Counter(domain[iterm.getInst().getName()] for iterm in net.getITerms()
                             if iterm.getInst().getName() in domain)
            if counts:
                port_domain[bterm.getName()] = most_common(counts)
    return domain, clock_ports, macro_clocks, port_domain


# drawing

class Picture:
    def __init__(self, width, height, path):
        self.application = QtGui.QGuiApplication.instance() or QtGui.QGuiApplication(["floorplan_picture"])
        self.image = QtGui.QImage(width, height, QtGui.QImage.Format_RGB32)
        self.image.fill(QtGui.QColor("#ffffff"))
        self.path = path

    def __enter__(self):
        self.painter = QtGui.QPainter(self.image)
        return self

    def __exit__(self, kind, value, trace):
        # the painter must end before the image goes, or the tool crashes on the way out
        self.painter.end()
        if kind is None and not self.image.save(self.path, "PNG"):
            raise PictureError("cannot write %s" % self.path)

    def box(self, x1, y1, x2, y2, fill, edge=None):
        rectangle = QtCore.QRectF(min(x1, x2), min(y1, y2), abs(x2 - x1), abs(y2 - y1))
        self.painter.fillRect(rectangle, QtGui.QColor(fill))
        if edge:
            self.painter.setPen(QtGui.QColor(edge))
            self.painter.drawRect(rectangle)

    def text(self, words, x, y, size, anchor="centre", vertical=False, bold=False):
        font = QtGui.QFont(FONT)
        font.setPixelSize(size)
        font.setBold(bold)
        metrics = QtGui.QFontMetricsF(font)
        width = metrics.horizontalAdvance(words)
        left = {"left": 0.0, "centre": -width / 2, "right": -width}[anchor]
        self.painter.save()
        self.painter.setRenderHint(QtGui.QPainter.TextAntialiasing, True)
        self.painter.setFont(font)
        self.painter.setPen(QtGui.QColor(INK))
        self.painter.translate(x, y)
        if vertical:
            self.painter.rotate(-90)
        self.painter.drawText(QtCore.QPointF(left, (metrics.ascent() - metrics.descent()) / 2), words)
        self.painter.restore()
        return width


def short_name(inst, settings):
    words = {settings.get("bank_master"): "bank", settings.get("fifo_master"): "fifo"}
    word = words.get(inst.getMaster().getName(), inst.getMaster().getName())
    numbers = re.findall(r"\[(\d+)\\?\]", inst.getName())
    return "%s %s" % (word, numbers[-1]) if numbers else word


def port_group(name):
    match = re.match(r"[a-z]+(_(?=[a-z]))?", name)
    return (match.group(0) if match else name) + "*"


def edge_of(x, y, die):
    distances = {"south": y - die.yMin(), "north": die.yMax() - y, "west": x - die.xMin(), "east": die.xMax() - x}
    return min(distances, key=distances.get)


HIGHLIGHT = "#d0202a"


def draw(block, settings, domains, clock_ports, macro_clocks, port_domain, def_path, png_path, highlight=None):
    die = block.getDieArea()
    scale = (WIDTH - 2 * SIDE) / die.dx()
    height = round(TOP + die.dy() * scale + BOTTOM + LEGEND)

    def px(x):
        return SIDE + (x - die.xMin()) * scale

    def py(y):
        return TOP + (die.yMax() - y) * scale

    def corners(box):
        return px(box.xMin()), py(box.yMin()), px(box.xMax()), py(box.yMax())

    with Picture(WIDTH, height, png_path) as picture:
        colours = dict(DOMAIN_COLOURS)
        for port in clock_ports:
            colours.setdefault(port, EXTRA_COLOURS[len(colours) % len(EXTRA_COLOURS)])

        # die, core and standard cells, fill and taps left out
        west, south, east, north = corners(die)
        picture.box(west, north, east, south, "#ffffff", EDGE)
        picture.box(*corners(block.getCoreArea()), CORE)
        counts = Counter()
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not any(iterm.getNet() is not None for iterm in signal_iterms(inst)):
                continue
            port = domains.get(inst.getName())
            counts[port] += 1
            picture.box(*corners(inst.getBBox()), colours.get(port, NO_DOMAIN))

        # the cells that a highlight names, drawn over the rest and a little larger to be seen
        for inst in block.getInsts():
            if highlight and highlight.search(inst.getName()) and not inst.getMaster().isFiller():
                counts["highlight"] += 1
                x1, y1, x2, y2 = corners(inst.getBBox())
                picture.box(x1 - 1, y1 + 1, x2 + 1, y2 - 1, HIGHLIGHT)

        # macros with their short names and clocks, write side first where the pin names tell it
        for inst in block.getInsts():
            if not inst.getMaster().isBlock():
                continue
            x1, y1, x2, y2 = corners(inst.getBBox())
            picture.box(x1, y1, x2, y2, MACRO, EDGE)
            ordered = sorted(macro_clocks[inst.getName()].items(), key=lambda item: (not item[0].startswith("w"), item[0]))
            lines = [(short_name(inst, settings), LABEL, True),
                     (" to ".join(dict.fromkeys(port for _, port in ordered)), SMALL, False)]
            vertical = abs(y2 - y1) > 1.5 * abs(x2 - x1)
            for number, (words, size, bold) in enumerate(lines):
                offset = (number - 0.5) * LABEL * 1.4
                if vertical:
                    picture.text(words, (x1 + x2) / 2 + offset, (y1 + y2) / 2, size, "centre", True, bold)
                else:
                    picture.text(words, (x1 + x2) / 2, (y1 + y2) / 2 + offset, size, "centre", False, bold)

        # pins as marks outside their edge, clock ports named, the rest in groups by prefix
        groups = defaultdict(list)
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = bterm.getName()
            for pin in bterm.getBPins():
                box = pin.getBBox()
                edge = edge_of(box.xCenter(), box.yCenter(), die)
                x, y = px(box.xCenter()), py(box.yCenter())
                is_clock = name in clock_ports
                depth = CLOCK_PIN_DEPTH if is_clock else PIN_DEPTH
                colour = INK if is_clock else colours.get(port_domain.get(name), NO_DOMAIN)
                half = 1.0 if is_clock else 0.5
                if edge == "south":
                    picture.box(x - half, south, x + half, south + depth, colour)
                elif edge == "north":
                    picture.box(x - half, north, x + half, north - depth, colour)
                elif edge == "west":
                    picture.box(west, y - half, west - depth, y + half, colour)
                else:
                    picture.box(east, y - half, east + depth, y + half, colour)
                if is_clock:
                    gap = depth + SMALL * 0.8
                    places = {"south": (x, south + gap), "north": (x, north - gap),
                              "west": (west - gap, y), "east": (east + gap, y)}
                    picture.text(name, *places[edge], SMALL, "centre", edge in ("west", "east"))
                else:
                    groups[(edge, port_group(name))].append((x, y))
        reach = CLOCK_PIN_DEPTH + SMALL * 1.6 + LABEL * 0.7
        for (edge, group), points in sorted(groups.items()):
            if len(points) < 3:
                continue
            middle_x = (min(x for x, _ in points) + max(x for x, _ in points)) / 2
            middle_y = (min(y for _, y in points) + max(y for _, y in points)) / 2
            caption = "%s (%d pins)" % (group, len(points))
            if edge == "south":
                picture.text(caption, middle_x, south + reach, LABEL, "centre", False, True)
            elif edge == "north":
                picture.text(caption, middle_x, north - reach, LABEL, "centre", False, True)
            elif edge == "west":
                picture.text(caption, west - reach, middle_y, LABEL, "centre", True, True)
            else:
                picture.text(caption, east + reach, middle_y, LABEL, "centre", True, True)

        title = "%s, standard cells by clock domain" % block.getName()
        if highlight:
            title += ", %s in red" % os.environ.get("FLOORPLAN_RED_LABEL", "cells named %s" % highlight.pattern)
        picture.text(title, east, TOP / 2 - 6, LABEL, "right", False, True)

        # legend
        row = south + BOTTOM + LABEL
        x = west
        entries = [(colours[port], "%s (%d cells)" % (port, counts[port])) for port in clock_ports]
        entries += [(NO_DOMAIN, "no clock domain (%d cells)" % counts[None]), (MACRO, "SRAM macro"), (INK, "clock port")]
        if highlight:
            entries.append((HIGHLIGHT, "named (%d cells)" % counts["highlight"]))
        for colour, words in entries:
            picture.box(x, row - 6, x + 12, row + 6, colour, EDGE if colour == MACRO else None)
            x += 18 + picture.text(words, x + 18, row, LABEL, "left") + 26
        notes = [
            "A register takes the clock port that its clock pin reaches through the clock buffers and gates. "
            "Other cells and the pins take the clock of the nearest registers along their nets.",
            "Fill, tap and decap cells are not drawn. Generated by scripts/floorplan_picture.py (make %s) "
            "from %s of %s." % (os.environ.get("FLOORPLAN_TARGET", "floorplan-picture"), def_path, block.getName()),
        ]
        for number, note in enumerate(notes):
            picture.text(note, west, row + LABEL * 1.7 + number * SMALL * 1.6, SMALL, "left")
    return counts


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: floorplan_picture.py FINAL.def PICTURE.png [NAME_PATTERN]")
    def_path, png_path = sys.argv[1:3]
    highlight = re.compile(sys.argv[3]) if len(sys.argv) == 4 else None
    if not os.path.exists(def_path):
        sys.exit("floorplan picture: %s is missing" % def_path)
    settings = flow_settings()
    cells = read_liberty(os.environ["SLOW_LIB_FILES"].split())
    # clock gates as the Liberty marks them
    gates = {name for name, cell in cells.items() if cell["gate"]}
    try:
        tech, design, block = load(def_path)
        domains, clock_ports, macro_clocks, port_domain = assign_domains(block, gates)
        counts = draw(block, settings, domains, clock_ports, macro_clocks, port_domain, def_path, png_path, highlight)
    except PictureError as error:
        sys.exit("floorplan picture: %s" % error)
    for port in clock_ports + [None]:
        print("floorplan picture: %-16s %6d cells" % (port or "no clock domain", counts[port]))
    if highlight:
        print("floorplan picture: %-16s %6d cells" % (highlight.pattern, counts["highlight"]))
    for name, pins in sorted(macro_clocks.items()):
        print("floorplan picture: %-48s %s" % (name, " ".join("%s %s" % item for item in sorted(pins.items()))))
    print("floorplan picture: %s, %d bytes" % (png_path, os.path.getsize(png_path)))


main()
