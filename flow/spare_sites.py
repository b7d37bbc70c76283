import math
import sys
from collections import defaultdict

# candidate spots and covered points are sampled this far apart, in microns
SAMPLE = 1.0


def read_floorplan(path):
    plan = {"rows": [], "macros": [], "blocked": [], "fixed": [], "pin": [], "cells": [], "layouts": {}, "revisions": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind, values = words[0], words[1:]
            if kind in ("core", "site", "pitch", "dbu"):
                plan[kind] = [int(value) for value in values]
            elif kind == "row":
                plan["rows"].append((int(values[0]), int(values[1]), int(values[2]), values[3]))
            elif kind == "macro":
                plan["macros"].append((values[0] == "bank",) + tuple(int(value) for value in values[1:6]))
            elif kind in ("blocked", "fixed", "pin"):
                plan[kind].append(tuple(int(value) for value in values))
            elif kind == "cell":
                plan["cells"].append((int(values[0]), int(values[1])))
            elif kind == "layout":
                plan["layouts"][int(values[0])] = int(values[1])
            elif kind == "revision":
                plan["revisions"].append((int(values[0]), int(values[1]), int(values[2]), int(values[3])))
    return plan


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


class Rows:
    """Free site intervals of every row, less what is fixed, blocked or already taken."""

    def __init__(self, rows, site_width, row_height):
        self.site = site_width
        self.height = row_height
        self.by_y = defaultdict(list)
        for x1, y, x2, orient in rows:
            self.by_y[y].append([x1, x2, orient, []])

    def segment(self, x1, x2, y):
        for segment in self.by_y.get(y, ()):
            if segment[0] <= x1 and x2 <= segment[1]:
                return segment
        return None

    def block(self, x1, y1, x2, y2):
        for y, segments in self.by_y.items():
            if y < y2 and y + self.height > y1:
                for segment in segments:
                    if x1 < segment[1] and x2 > segment[0]:
                        segment[3].append((x1, x2))

    def free(self, y, width):
        """Free intervals of the row at y that hold a run of the width."""
        runs = []
        for x1, x2, _, taken in self.by_y.get(y, ()):
            start = x1
            for low, high in sorted(taken):
                if low > start:
                    runs.append((start, low))
                start = max(start, high)
            if x2 > start:
                runs.append((start, x2))
        return [(low, high) for low, high in runs if high - low >= width]

    def on_grid(self, y, x):
        segment = self.segment(x, x, y)
        return segment is not None and (x - segment[0]) % self.site == 0

    def snap(self, y, x):
        for segment in self.by_y.get(y, ()):
            if segment[0] <= x <= segment[1]:
                return segment[0] + int(math.ceil((x - segment[0]) / self.site)) * self.site
        return x

    def orient(self, y, x):
        segment = self.segment(x, x, y)
        return segment[2] if segment else None


def spots(rows, widths, target_x, target_y, reach_x, reach_y, step=None):
    """Places (x, y, centre) within reach of the target for a block of one run per row, left-aligned:
    the nearest in each free stretch, and with a step, one every step as well."""
    width = max(widths)
    height = rows.height * len(widths)
    found = []

    def fits(x, y):
        return all(rows.on_grid(y + index * rows.height, x) and rows.segment(x, x + run, y + index * rows.height)
                   for index, run in enumerate(widths))

    for y in sorted(rows.by_y):
        if abs(y + height / 2 - target_y) > reach_y:
            continue
        free = None
        for index, run in enumerate(widths):
            runs = rows.free(y + index * rows.height, run)
            if free is None:
                free = runs
            else:
                free = [(max(a, c), min(b, d)) for a, b in free for c, d in runs if min(b, d) > max(a, c)]
        for low, high in free or ():
            first = rows.snap(y, low)
            last = high - width
            aim = max(first, min(last, target_x - width / 2))
            candidates = [first + int((aim - first) // rows.site) * rows.site]
            if step:
                x = first + int(math.ceil(max(0, target_x - reach_x - width / 2 - first) / step)) * step
                while x <= min(last, target_x + reach_x):
                    candidates.append(x)
                    x += step
            for x in candidates:
                centre = (x + width / 2, y + height / 2)
                if first <= x <= last and abs(centre[0] - target_x) <= reach_x and fits(x, y):
                    found.append((x, y, centre))
    return found


def nearest(found, target_x, target_y):
    return min(found, key=lambda spot: abs(spot[2][0] - target_x) + abs(spot[2][1] - target_y), default=None)


def take(rows, x, y, widths):
    for index, run in enumerate(widths):
        rows.block(x, y + index * rows.height, x + run, y + (index + 1) * rows.height)


def sample_points(box, blocked, step):
    points = []
    y = box[1] + step / 2
    while y < box[3]:
        x = box[0] + step / 2
        while x < box[2]:
            if not any(inside(other, x, y) for other in blocked):
                points.append((x, y))
            x += step
        y += step
    return points


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_sites.py FLOORPLAN PLACES")
    plan = read_floorplan(sys.argv[1])
    dbu = plan["dbu"][0]
    core = plan["core"]
    site_width, row_height = plan["site"]
    pitch = plan["pitch"][0]
    layout = [plan["layouts"][index] for index in sorted(plan["layouts"])]
    block_width = max(layout)

    # macros with their halos, soft blockages, fixed cells and the rows at the edges that hold pins
    macro_boxes = [(x1 - halo, y1 - halo, x2 + halo, y2 + halo) for _, x1, y1, x2, y2, halo in plan["macros"]]
    edges = defaultdict(list)
    for x1, y1, x2, y2 in plan["pin"]:
        if y1 <= core[1]:
            edges["south"].append((x1, x2))
        elif y2 >= core[3]:
            edges["north"].append((x1, x2))
        elif x1 <= core[0]:
            edges["west"].append((y1, y2))
        elif x2 >= core[2]:
            edges["east"].append((y1, y2))
    pin_rows = []
    for edge, spans in edges.items():
        low, high = min(span[0] for span in spans), max(span[1] for span in spans)
        pin_rows.append({"south": (low, core[1], high, core[1] + row_height),
                         "north": (low, core[3] - row_height, high, core[3]),
                         "west": (core[0], low, core[0] + row_height, high),
                         "east": (core[2] - row_height, low, core[2], high)}[edge])
    rows = Rows(plan["rows"], site_width, row_height)
    for box in macro_boxes + plan["blocked"] + plan["fixed"] + pin_rows:
        rows.block(*box)
    keep_out = macro_boxes + plan["blocked"]

    # bank rows and the channels between them
    banks = [entry for entry in plan["macros"] if entry[0]]
    halo = max((entry[5] for entry in banks), default=0)
    bank_rows = defaultdict(list)
    for _, x1, y1, x2, y2, _ in banks:
        bank_rows[(y1, y2)].append((x1, x2))
    channels = []
    for (y1, y2), spans in sorted(bank_rows.items()):
        spans.sort()
        for (_, left), (right, _) in zip(spans, spans[1:]):
            if right - left - 2 * halo >= block_width:
                # the longest stretch of the channel clear of blockages, which cover its mouth
                cuts = sorted((max(y1, by1), min(y2, by2)) for bx1, by1, bx2, by2 in plan["blocked"]
                              if bx1 < right and bx2 > left and by1 < y2 and by2 > y1)
                stretches, low = [], y1
                for cut_low, cut_high in cuts:
                    if cut_low > low:
                        stretches.append((low, cut_low))
                    low = max(low, cut_high)
                if low < y2:
                    stretches.append((low, y2))
                low, high = max(stretches, key=lambda stretch: stretch[1] - stretch[0])
                channels.append(("vertical", (left + right) / 2, (low + high) / 2))
    banks_west = min((x1 for _, x1, _, _, _, _ in banks), default=core[2]) - halo
    if len(bank_rows) == 2:
        (low_row, high_row) = sorted(bank_rows)
        channel_low, channel_high = low_row[1] + halo, high_row[0] - halo
        length = core[2] - banks_west
        count = int(math.ceil(length / pitch - 1e-9))
        for index in range(count):
            channels.append(("horizontal", banks_west + (index + 0.5) * length / count, (channel_low + channel_high) / 2))

    groups = []

    def place_group(kind, x, y, spot):
        take(rows, spot[0], spot[1], layout)
        groups.append((kind, spot[0], spot[1], spot[2], (x, y)))

    for kind, x, y in channels:
        spot = nearest(spots(rows, layout, x, y, pitch / 2, pitch / 2), x, y)
        if spot is None:
            sys.exit("spare_sites: no room for a group in the %s channel at %.2f %.2f um" % (kind, x / dbu, y / dbu))
        place_group(kind, x, y, spot)

    # the grid over the rest of the core, tiles of the pitch at most
    grid = (core[0], core[1], banks_west, core[3])
    columns = int(math.ceil((grid[2] - grid[0]) / pitch - 1e-9))
    lines = int(math.ceil((grid[3] - grid[1]) / pitch - 1e-9))
    tile_width = (grid[2] - grid[0]) / columns
    tile_height = (grid[3] - grid[1]) / lines
    step = int(math.ceil(SAMPLE * dbu / site_width)) * site_width
    tiles = []
    for column in range(columns):
        for line in range(lines):
            box = (grid[0] + column * tile_width, grid[1] + line * tile_height,
                   grid[0] + (column + 1) * tile_width, grid[1] + (line + 1) * tile_height)
            points = sample_points(box, macro_boxes, step)
            if points:
                tiles.append((box, points))

    # tiles whose middle is free take a group there; the others, once those stand, take the spot
    # that leaves the farthest point of the tile nearest to a group
    blocked_tiles = []
    for box, points in tiles:
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if any(inside(other, x, y) for other in keep_out):
            blocked_tiles.append((box, points))
            continue
        spot = nearest(spots(rows, layout, x, y, tile_width / 2, tile_height / 2), x, y)
        if spot is None:
            blocked_tiles.append((box, points))
            continue
        place_group("grid", x, y, spot)
    for box, points in blocked_tiles:
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        found = spots(rows, layout, x, y, tile_width / 2, tile_height / 2, step)
        if not found:
            sys.exit("spare_sites: no room for a group in the tile at %.2f %.2f um" % (x / dbu, y / dbu))
        reach = [min(abs(px - g[3][0]) + abs(py - g[3][1]) for g in groups) if groups else math.inf for px, py in points]

        def farthest(spot):
            cx, cy = spot[2]
            return max(min(old, abs(px - cx) + abs(py - cy)) for old, (px, py) in zip(reach, points))
        place_group("grid", x, y, min(found, key=lambda spot: (farthest(spot), abs(spot[2][0] - x) + abs(spot[2][1] - y))))

    # revision pairs, the high cell first, at the nearest free run to their readers
    pairs = []
    for bit, x, y, width in sorted(plan["revisions"]):
        spot = nearest(spots(rows, [width], x, y, pitch, pitch), x, y)
        if spot is None:
            sys.exit("spare_sites: no room for revision bit %d near %.2f %.2f um" % (bit, x / dbu, y / dbu))
        take(rows, spot[0], spot[1], [width])
        pairs.append((bit, spot[0], spot[1], rows.orient(spot[1], spot[0])))

    # the farthest placed cell from any group
    worst = (0.0, None)
    for x, y in plan["cells"]:
        distance = min(abs(x - g[3][0]) + abs(y - g[3][1]) for g in groups)
        if distance > worst[0]:
            worst = (distance, (x, y))

    with open(sys.argv[2], "w") as out:
        for index, (kind, x, y, centre, target) in enumerate(groups):
            out.write("group %d %s %d %d" % (index, kind, x, y))
            for line in range(len(layout)):
                out.write(" %s" % rows.orient(y + line * row_height, x))
            out.write("\n")
        for bit, x, y, orient in pairs:
            out.write("revision %d %d %d %s\n" % (bit, x, y, orient))
    grid_count = sum(1 for g in groups if g[0] == "grid")
    shift = max(abs(g[3][0] - g[4][0]) + abs(g[3][1] - g[4][1]) for g in groups)
    print("spare sites: %d grid tiles of %.2f x %.2f um, %d channel groups, %d revision pairs"
          % (grid_count, tile_width / dbu, tile_height / dbu, len(groups) - grid_count, len(pairs)))
    print("spare sites: groups at most %.2f um from their aim, the farthest cell %.2f um from a group%s"
          % (shift / dbu, worst[0] / dbu, " (at %.2f %.2f um)" % (worst[1][0] / dbu, worst[1][1] / dbu) if worst[1] else ""))


main()
