import argparse
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

MARGIN_UM = 5.0
CLOSE_UP_MARGIN_UM = 1.0
INSET_MARGIN_UM = 0.8
# changed wiring farther than this from the rest gets an inset of its own
CLUSTER_REACH_UM = 20.0
# cell outlines only where a cell is wider than a few pixels
CELL_DETAIL = 60

WIDTH = 1400
BORDER = 24
GAP = 36
TITLE_BAND = 48
CAPTION = 24
OVERVIEW_HEIGHT = 600
CLOSE_UP_WIDTH = 820
CLOSE_UP_HEIGHT = 560
INSET_HEIGHT = 400
TITLE = 19
TEXT = 14
SMALL = 12
OVERSAMPLING = 3

METAL_COLOURS = {
    "M1": 0x505050,
    "M2": 0x1f5fd0,
    "M3": 0x128a36,
    "M4": 0x8a3fc0,
    "M5": 0xe08a00,
    "M6": 0x0a9aae,
    "M7": 0xc0308a,
    "M8": 0x6b4a1a,
    "M9": 0x2a2a8a,
}
PALE_SHARE = 0.16
MARK = 0xe0001a
CELL_EDGE = 0xc4c4c4
INK = 0x202020
FILL_CELLS = ("FILLER", "TAPCELL", "DECAP")
# dither patterns of the layout view
SOLID = 0
HOLLOW = 1
HATCHED = 5

NET_PROPERTY = 1
INSTANCE_PROPERTY = 1


class PictureError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def first_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                words.append(plain(fields[0]))
    return words


def pale(colour):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(255 - (255 - value) * PALE_SHARE) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


# the layout and its nets

def scan_def(path, wanted):
    supplies = set()
    members = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith(("SPECIALNETS", "NETS")):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            match = re.match(r"- (\S+)(.*)", stripped)
            if match:
                name, rest = match.groups()
                current = None
                if section == "SPECIALNETS":
                    supplies.add(plain(name))
                elif plain(name) in wanted:
                    current = plain(name)
                    members[current] = []
            else:
                rest = stripped
            if current:
                head = rest.split("+", 1)[0].split(";", 1)[0]
                members[current] += [plain(inst) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                                     if inst != "PIN"]
                if "+" in rest or ";" in rest:
                    current = None
    return supplies, members


def load(def_path):
    platform = os.environ["PLATFORM_DIR"]
    lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_path, options)
    return layout, config.via_cellname_prefix


def metal_layers(layout):
    return [(index, layout.get_info(index).name) for index in layout.layer_indexes()
            if re.fullmatch(r"M\d+", layout.get_info(index).name or "")]


def net_wiring(layout, names):
    wiring = {}
    top = layout.top_cell()
    for index, metal in metal_layers(layout):
        for shape in top.shapes(index).each():
            name = shape.property(NET_PROPERTY)
            if name is not None and plain(name) in names:
                wiring.setdefault(plain(name), {}).setdefault(metal, db.Region()).insert(shape.polygon)
    return wiring


def bounding(regions):
    box = db.Box()
    for region in regions.values():
        box += region.bbox()
    return box


def clusters(boxes, reach):
    groups = [({name}, box) for name, box in boxes.items() if not box.empty()]
    merged = True
    while merged:
        merged = False
        for i in range(len(groups)):
            for j in range(i + 1, len(groups)):
                if groups[i][1].enlarged(reach, reach).overlaps(groups[j][1]):
                    groups[i] = (groups[i][0] | groups[j][0], groups[i][1] + groups[j][1])
                    del groups[j]
                    merged = True
                    break
            if merged:
                break
    return sorted(groups, key=lambda group: (-len(group[0]), group[1].left))


# drawing

class Picture:
    def __init__(self, source, height):
        self.source = source
        self.height = height
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.layers = {}
        self.font = db.TextGenerator.default_generator()

    def layer(self, key, fill, frame=None, dither=SOLID, width=1):
        if key not in self.layers:
            index = self.layout.layer(db.LayerInfo(len(self.layers) + 1, 0))
            self.layers[key] = index
            self.styles.append((index, fill, fill if frame is None else frame, dither, width))
        return self.layers[key]

    def box(self, key, x1, y1, x2, y2):
        self.top.shapes(self.layers[key]).insert(db.DBox(x1, self.height - y2, x2, self.height - y1))

    def text(self, words, x, y, size, anchor="left", colour=INK, vertical=False, back=False):
        glyphs = self.font.text(words, self.layout.dbu, size / self.font.dheight())
        box = glyphs.bbox()
        width = box.width() * self.layout.dbu
        if vertical:
            glyphs = glyphs.transformed(db.Trans(-box.center().x, -box.center().y)).transformed(db.Trans.R90)
            glyphs = glyphs.transformed(db.Trans(round(x / self.layout.dbu), round((self.height - y) / self.layout.dbu)))
        else:
            left = {"left": x, "centre": x - width / 2, "right": x - width}[anchor]
            shift = db.Trans(round(left / self.layout.dbu), round((self.height - y) / self.layout.dbu) - box.center().y)
            glyphs = glyphs.transformed(shift)
        if back:
            self.top.shapes(self.layers["label-back"]).insert(glyphs.bbox().enlarged(round(2 / self.layout.dbu)))
        self.top.shapes(self.layer(("text", colour), colour)).insert(glyphs)
        return width

    def panel(self, window, left, top, scale, art, caption, bar_um, names=None):
        # source database units to pixels, with the picture's y axis up
        dbu = self.source.dbu
        place = db.ICplxTrans(scale * dbu / self.layout.dbu, 0, False,
                              (left - window.left * dbu * scale) / self.layout.dbu,
                              (self.height - top - window.top * dbu * scale) / self.layout.dbu)
        clip = db.Region(window)
        for key, region in art(window, scale):
            self.top.shapes(self.layers[key]).insert((region & clip).transformed(place))

        def pixel(point):
            point = place * point
            return point.x * self.layout.dbu, self.height - point.y * self.layout.dbu

        # names on the cell's edge away from the others, standing where the cell is narrower than its
        # name, and on the other edge where they would cover a name already placed
        middle = sum(box.center().y for _, box, _ in names or []) / max(len(names or []), 1)
        placed = []
        for name, box, colour in names or []:
            x, y = pixel(box.center())
            length = self.font.text(name, self.layout.dbu, SMALL / self.font.dheight()).bbox().width() * self.layout.dbu
            vertical = box.width() * dbu * scale < length + 4
            across, along = (SMALL, length) if vertical else (length, SMALL)
            reach = box.height() * dbu * scale / 2 + 4 + along / 2
            sides = [-reach, reach] if box.center().y >= middle else [reach, -reach]
            spots = [db.DBox(x - across / 2, y + side - along / 2, x + across / 2, y + side + along / 2) for side in sides]
            spot = next((spot for spot in spots if not any(spot.overlaps(other) for other in placed)), spots[0])
            placed.append(spot)
            self.text(name, x, spot.center().y, SMALL, "centre", colour, vertical, True)

        right = left + window.width() * dbu * scale
        bottom = top + window.height() * dbu * scale
        self.box("frame", left, top, right, bottom)
        self.text(caption, left, top - CAPTION / 2, TEXT)
        self.box("bar", left + 10, bottom - 16, left + 10 + bar_um * scale, bottom - 12)
        self.text("%g um" % bar_um, left + 18 + bar_um * scale, bottom - 14, SMALL)
        return pixel

    def save(self, png_path, width):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "picture.oas")
            self.layout.write(path)
            view = lay.LayoutView()
            view.set_config("background-color", "#ffffff")
            view.set_config("grid-visible", "false")
            view.set_config("text-visible", "false")
            index = view.load_layout(path, True)
            view.clear_layers()
            view.max_hier()
            for layer, fill, frame, dither, line in self.styles:
                node = lay.LayerPropertiesNode()
                node.source = "%d/0@%d" % (self.layout.get_info(layer).layer, index + 1)
                node.fill_color = fill
                node.frame_color = frame
                node.dither_pattern = dither
                node.width = line
                view.insert_layer(view.end_layers(), node)
            target = db.DBox(0, 0, width, self.height)
            view.save_image_with_options(png_path, width, round(self.height), 0, OVERSAMPLING, 0, target, False)


def main():
    parser = argparse.ArgumentParser(description="the new wiring of a change in metal, against its start")
    parser.add_argument("changed_def")
    parser.add_argument("start_def")
    parser.add_argument("reroute")
    parser.add_argument("branches")
    parser.add_argument("used_spares")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    for path in (arguments.changed_def, arguments.start_def, arguments.reroute, arguments.branches,
                 arguments.used_spares):
        if not os.path.isfile(path):
            raise PictureError("%s is missing" % path)
    rerouted = set(first_words(arguments.reroute))
    branched = set(first_words(arguments.branches))
    spares = first_words(arguments.used_spares)
    listed = rerouted | branched
    if not listed:
        raise PictureError("%s and %s list no net" % (arguments.reroute, arguments.branches))

    # nets and their cells from the changed layout's text
    supplies, members = scan_def(arguments.changed_def, listed)
    found = sorted(name for name in listed if name in members)
    if not found:
        raise PictureError("none of the %d nets of %s and %s is in %s"
                           % (len(listed), arguments.reroute, arguments.branches, arguments.changed_def))
    for name in sorted(listed - set(found)):
        print("change picture: net %s is not in %s" % (name, arguments.changed_def))

    # new wiring: a rerouted net whole, of a branched net what the start lacks
    layout, via_prefix = load(arguments.changed_def)
    wiring = net_wiring(layout, set(found))
    start_wiring = net_wiring(load(arguments.start_def)[0], set(found) & branched)
    changed = {}
    for name in found:
        changed[name] = {}
        for metal, region in wiring.get(name, {}).items():
            if name in rerouted:
                changed[name][metal] = region.dup()
            else:
                changed[name][metal] = region - start_wiring.get(name, {}).get(metal, db.Region())
    new_metal = {}
    for name in found:
        for metal, region in changed[name].items():
            new_metal.setdefault(metal, db.Region()).insert(region)
    older_metal = {}
    for name in set(found) & branched - rerouted:
        for metal, region in wiring.get(name, {}).items():
            older_metal.setdefault(metal, db.Region()).insert(region - new_metal.get(metal, db.Region()))

    top = layout.top_cell()
    instances = {}
    for instance in top.each_inst():
        name = instance.property(INSTANCE_PROPERTY)
        if name is not None:
            instances[name] = instance
    missing = [name for name in spares if name not in instances]
    if missing:
        raise PictureError("used spares %s are not in %s" % (", ".join(missing), arguments.changed_def))

    # an overview of the bulk of the change, a close-up of the used spares and an inset for each far group
    boxes = {}
    for name in found:
        box = bounding(changed[name])
        if box.empty():
            for inst in members[name]:
                if inst in instances:
                    box += instances[inst].bbox()
        boxes[name] = box
    groups = clusters(boxes, round(CLUSTER_REACH_UM / layout.dbu))
    for name in found:
        if boxes[name].empty():
            print("change picture: net %s has neither new wiring nor cells" % name)
    if not groups:
        raise PictureError("the listed nets have neither new wiring nor cells in %s" % arguments.changed_def)
    overview = groups[0][1]
    spare_box = db.Box()
    for name in spares:
        spare_box += instances[name].bbox()
        overview += instances[name].bbox()
    overview = overview.enlarged(round(MARGIN_UM / layout.dbu), round(MARGIN_UM / layout.dbu))
    close_up = spare_box.enlarged(round(CLOSE_UP_MARGIN_UM / layout.dbu), round(CLOSE_UP_MARGIN_UM / layout.dbu))
    insets = [(names, box.enlarged(round(INSET_MARGIN_UM / layout.dbu), round(INSET_MARGIN_UM / layout.dbu)))
              for names, box in groups[1:]]

    # vias of the changed nets, known by their metal touching new wiring
    via_regions = {}
    new_cuts = db.Region()
    for window in [overview] + [box for _, box in insets]:
        for instance in top.each_overlapping_inst(window):
            cell = instance.cell
            if not cell.name.startswith(via_prefix):
                continue
            if cell.cell_index() not in via_regions:
                via_regions[cell.cell_index()] = [(layout.get_info(index).name, db.Region(cell.begin_shapes_rec(index)))
                                                  for index in layout.layer_indexes()
                                                  if not cell.bbox_per_layer(index).empty()]
            shapes = [(name, region.transformed(instance.cplx_trans)) for name, region in via_regions[cell.cell_index()]]
            if any(name in new_metal and not region.interacting(new_metal[name]).is_empty() for name, region in shapes):
                for name, region in shapes:
                    if re.fullmatch(r"M\d+", name or ""):
                        new_metal.setdefault(name, db.Region()).insert(region)
                    elif re.fullmatch(r"V\d+", name or ""):
                        new_cuts.insert(region)

    def art(window, scale):
        pale_metal = {}
        for index, metal in metal_layers(layout):
            for shape in top.shapes(index).each_overlapping(window):
                name = shape.property(NET_PROPERTY)
                if name is not None and plain(name) not in supplies and plain(name) not in listed:
                    pale_metal.setdefault(metal, db.Region()).insert(shape.polygon)
        cells = db.Region()
        if scale >= CELL_DETAIL:
            for instance in top.each_overlapping_inst(window):
                if not instance.cell.name.startswith((via_prefix,) + FILL_CELLS):
                    cells.insert(instance.bbox())
        shapes = [(("pale", metal), region) for metal, region in pale_metal.items()]
        shapes.append(("cells", cells))
        shapes += [(("older", metal), region) for metal, region in older_metal.items()]
        shapes += [(("new", metal), region) for metal, region in new_metal.items()]
        shapes.append(("cuts", new_cuts))
        shapes.append(("spares", db.Region([instances[name].bbox() for name in spares])))
        return shapes

    # sizes
    dbu = layout.dbu
    span = WIDTH - 2 * BORDER
    overview_scale = min(span / (overview.width() * dbu), OVERVIEW_HEIGHT / (overview.height() * dbu))
    row = TITLE_BAND + CAPTION + overview.height() * dbu * overview_scale + GAP + CAPTION
    close_scale = min(CLOSE_UP_WIDTH / (close_up.width() * dbu), CLOSE_UP_HEIGHT / (close_up.height() * dbu))
    side = BORDER + close_up.width() * dbu * close_scale + GAP
    side_width = WIDTH - BORDER - side
    inset_scales = [min(side_width / (box.width() * dbu), INSET_HEIGHT / (box.height() * dbu)) for _, box in insets]
    legend_top = row + sum(box.height() * dbu * scale + SMALL * 1.5 * (len(names) + 1) + GAP + CAPTION
                           for (names, box), scale in zip(insets, inset_scales))
    metals = sorted({metal for _, metal in metal_layers(layout)}, key=lambda metal: int(metal[1:]))
    used = [metal for metal in metals if not new_metal.get(metal, db.Region()).is_empty()
            or not older_metal.get(metal, db.Region()).is_empty()]
    legend_rows = len(used) + 7
    height = max(row + close_up.height() * dbu * close_scale, legend_top + legend_rows * SMALL * 1.8) + BORDER + SMALL * 2

    picture = Picture(layout, height)
    for metal in metals:
        picture.layer(("pale", metal), pale(METAL_COLOURS.get(metal, INK)))
    picture.layer("cells", CELL_EDGE, dither=HOLLOW)
    for metal in metals:
        picture.layer(("older", metal), METAL_COLOURS.get(metal, INK), pale(METAL_COLOURS.get(metal, INK)), HATCHED)
    for metal in metals:
        picture.layer(("new", metal), METAL_COLOURS.get(metal, INK), width=2)
    picture.layer("cuts", INK)
    picture.layer("spares", MARK, dither=HOLLOW, width=3)
    picture.layer("members", INK, dither=HOLLOW, width=2)
    picture.layer("close-up", MARK, dither=HOLLOW, width=1)
    picture.layer("frame", INK, dither=HOLLOW)
    picture.layer("bar", INK)
    picture.layer("label-back", 0xffffff)

    def area(window):
        return "x %.1f-%.1f um, y %.1f-%.1f um" % (window.left * dbu, window.right * dbu,
                                                  window.bottom * dbu, window.top * dbu)

    # panels
    pixel = picture.panel(overview, BORDER, TITLE_BAND + CAPTION, overview_scale, art,
                          "the change, %d nets, %s" % (len(groups[0][0]), area(overview)), 5.0)
    x1, y1 = pixel(close_up.p1)
    x2, y2 = pixel(close_up.p2)
    picture.box("close-up", x1, y2, x2, y1)
    picture.text("close-up", x2 + 4, y2 + SMALL / 2, SMALL, colour=MARK)

    prefix = os.path.commonprefix(spares) if len(spares) > 1 else ""
    spare_names = [(name[len(prefix):], instances[name].bbox(), MARK) for name in spares]
    picture.panel(close_up, BORDER, row, close_scale, art,
                  "close-up of the used spares %s*, %s" % (prefix, area(close_up)), 1.0, spare_names)

    top_edge = row
    for (names, box), scale in zip(insets, inset_scales):
        cells = sorted({inst for name in names for inst in members.get(name, []) if inst in instances})
        labels = [(inst.split(".")[-1], instances[inst].bbox(), INK) for inst in cells]
        pixel = picture.panel(box, side, top_edge, scale, art, "far away, %s" % area(box), 1.0, labels)
        for inst in cells:
            x1, y1 = pixel(instances[inst].bbox().p1)
            x2, y2 = pixel(instances[inst].bbox().p2)
            picture.box("members", x1, y2, x2, y1)
        line = top_edge + box.height() * dbu * scale + SMALL * 1.4
        for name in sorted(names):
            picture.text(name, side, line, SMALL)
            line += SMALL * 1.5
        top_edge = line + GAP + CAPTION

    # legend
    x = side
    y = legend_top
    for metal in used:
        picture.box(("new", metal), x, y - 7, x + 26, y + 7)
        picture.box(("older", metal), x + 32, y - 7, x + 58, y + 7)
        picture.box(("pale", metal), x + 64, y - 7, x + 90, y + 7)
        picture.text(metal, x + 100, y, TEXT)
        y += SMALL * 1.8
    lines = [
        (None, "solid: new wiring of the changed nets"),
        (None, "hatched: kept wiring of a branched net"),
        (None, "pale: other signal wiring, no supplies"),
        ("cuts", "via of a changed net"),
        ("spares", "used spare cell (%d)" % len(spares)),
        ("members", "cell on an inset's nets") if insets else None,
        ("cells", "other cell, fill and taps left out"),
    ]
    for key, words in filter(None, lines):
        if key == "cuts":
            picture.box(key, x + 9, y - 4, x + 17, y + 4)
        elif key:
            picture.box(key, x + 2, y - 6, x + 24, y + 6)
        picture.text(words, x + (32 if key else 0), y, SMALL)
        y += SMALL * 1.8

    # title and source
    picture.text(arguments.title or "new wiring of %s" % arguments.changed_def, BORDER, TITLE_BAND / 2 + 4, TITLE)
    note = "%d changed nets from %s and %s, new wiring against %s" % (
        len(found), os.path.basename(arguments.reroute), os.path.basename(arguments.branches), arguments.start_def)
    picture.text(note, BORDER, height - BORDER / 2 - SMALL / 2, SMALL)
    picture.save(arguments.png, WIDTH)

    print("change picture: overview %s, %d nets" % (area(overview), len(groups[0][0])))
    print("change picture: close-up %s, %d spares" % (area(close_up), len(spares)))
    for names, box in insets:
        print("change picture: inset %s, %s" % (area(box), " ".join(sorted(names))))
    print("change picture: %s, %d bytes" % (arguments.png, os.path.getsize(arguments.png)))


if __name__ == "__main__":
    try:
        main()
    except PictureError as error:
        sys.exit("change picture: %s" % error)
