import argparse
import concurrent.futures
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb
import numpy as np

WINDOW_UM = 10.0
MINIMUM_SHAPES = 100
SHARE_TOUCHING = 0.5
MINIMUM_MARKERS = 20
# the share of a square that the box of a clip's markers covers: on release 2.0's GDS, over 816 clips of
# twelve draws, the window's square was covered 0.87 or more (less where a macro or the die's edge
# bounds the clip's shapes) and every other square 0.15 or less
SHARE_COVERED = 0.75
SHARE_OTHERS = 0.3
DECK_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class Unreadable(Exception):
    pass


def grid(die, total):
    left, bottom, right, top = die
    columns, rows = math.ceil((right - left) / WINDOW_UM), math.ceil((top - bottom) / WINDOW_UM)
    if columns * rows != total:
        raise Unreadable("a die of %.3f x %.3f um has %d windows of %g um, not the %d that the report gives"
                         % (right - left, top - bottom, columns * rows, WINDOW_UM, total))
    return columns, rows, (right - left) / columns, (top - bottom) / rows


def square_of(die, total, window):
    _, _, width, height = grid(die, total)
    column, row = window
    return (die[0] + column * width, die[1] + row * height, die[0] + (column + 1) * width, die[1] + (row + 1) * height)


def marker_boxes(path):
    """the bounding boxes of the markers in a window's own report"""
    report = rdb.ReportDatabase("")
    try:
        report.load(str(path))
    except RuntimeError as error:
        raise Unreadable("%s: %s" % (path.name, error))
    boxes = []
    for item in report.each_item():
        for value in item.each_value():
            for kind in ("box", "polygon", "edge_pair", "edge", "path", "text"):
                if getattr(value, "is_" + kind)():
                    box = getattr(value, kind)().bbox()
                    boxes.append((box.left, box.bottom, box.right, box.top))
                    break
            else:
                raise Unreadable("%s: a marker of item %d has no shape" % (path.name, item.rdb_id()))
    return np.array(boxes).reshape(-1, 4)


def overlap(boxes, squares):
    """the area of each square (rows) that each box (columns) covers"""
    width = np.minimum(boxes[None, :, 2], squares[:, None, 2]) - np.maximum(boxes[None, :, 0], squares[:, None, 0])
    height = np.minimum(boxes[None, :, 3], squares[:, None, 3]) - np.maximum(boxes[None, :, 1], squares[:, None, 1])
    return np.clip(width, 0, None) * np.clip(height, 0, None)


def place_window(path, total):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unreadable("%s: %s" % (path.name, error))
    if layout.cells() != 1:
        raise Unreadable("%s holds %d cells, not one flat clip" % (path.name, layout.cells()))
    top = layout.top_cell()
    box = top.dbbox()
    die = (box.left, box.bottom, box.right, box.top)
    columns, rows, width, height = grid(die, total)
    squares = np.array([square_of(die, total, (column, row)) for column in range(columns) for row in range(rows)])

    # The deck ran on the clip alone, so the markers of the window's own report, which it writes for
    # every rule that the clip breaks (the stock rules included), lie on the clip's shapes; their
    # bounding box holds the window and the ends of the shapes that cross its sides. The window is
    # the one square that this box covers most of, with no other square covered in more than part.
    report = path.with_suffix(".lyrdb")
    if not report.exists():
        raise Unreadable("%s: no report %s beside it" % (path.name, report.name))
    markers = marker_boxes(report)
    if len(markers) >= MINIMUM_MARKERS:
        bounds = [markers[:, 0].min(), markers[:, 1].min(), markers[:, 2].max(), markers[:, 3].max()]
        # the shapes stop short of the die's edge at the core's margin, so a side of the box that lies
        # within half a window of the edge is taken to the edge
        for side, (edge, reach) in enumerate(zip(die, (width, height, width, height))):
            if abs(bounds[side] - edge) < reach / 2:
                bounds[side] = edge
        bounds = np.array([bounds])
        covered = overlap(bounds, squares)[:, 0] / (width * height)
        found = np.flatnonzero(covered >= SHARE_COVERED)
        if len(found) != 1 or (covered >= SHARE_OTHERS).sum() != 1:
            raise Unreadable("%s: its %d markers span %.3f %.3f %.3f %.3f um, which covers %d squares of the "
                             "grid by %g or more and %d more by %g or more"
                             % (path.name, len(markers), *bounds[0], len(found), SHARE_COVERED,
                                int((covered >= SHARE_OTHERS).sum()) - len(found), SHARE_OTHERS))
        column, row = divmod(int(found[0]), rows)
        return die, (column, row), "markers"

    # too few markers: the square that touches the most of the clip's shapes; a clip holds whole every
    # shape that touches its window, and the nearest tap cell, which can lie outside it
    boxes = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    if len(boxes) < MINIMUM_SHAPES:
        raise Unreadable("%s holds %d shapes and its report %d markers, too few to place its window"
                         % (path.name, len(boxes), len(markers)))
    boxes = np.array(boxes)
    touching = ((boxes[None, :, 0] <= squares[:, None, 2]) & (boxes[None, :, 2] >= squares[:, None, 0]) &
                (boxes[None, :, 1] <= squares[:, None, 3]) & (boxes[None, :, 3] >= squares[:, None, 1])).sum(1)
    best = int(touching.max())
    if (touching == best).sum() != 1:
        raise Unreadable("%s: %d squares touch all of its %d shapes that any square touches"
                         % (path.name, int((touching == best).sum()), best))
    if best < SHARE_TOUCHING * len(boxes):
        raise Unreadable("%s: the best square touches %d of its %d shapes" % (path.name, best, len(boxes)))
    column, row = divmod(int(touching.argmax()), rows)
    return die, (column, row), "shapes"


def read_draw(folder, pool):
    folder = Path(folder)
    try:
        report = json.loads((folder / "report.json").read_text())
        check = report["checks"]["drc"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable("%s: no readable DRC check in report.json (%s)" % (folder, error))

    clips = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or -1))
    if not clips:
        raise Unreadable("%s: no window clips in drc/" % folder)
    notes = [DECK_NOTE.search(note) for note in check.get("notes", [])]
    counts = [(int(note.group(1)), int(note.group(2))) for note in notes if note]
    checked, total = counts[0] if counts else (len(clips), len(clips))
    if checked != len(clips):
        raise Unreadable("%s: the report gives %d windows, drc/ holds %d clips" % (folder, checked, len(clips)))

    try:
        placed = list(pool.map(place_window, clips, [total] * len(clips)))
    except Unreadable as error:
        raise Unreadable("%s: %s" % (folder, error))
    dies = {die for die, _, _ in placed}
    if len(dies) != 1:
        raise Unreadable("%s: the clips disagree on the die outline" % folder)
    die, windows = dies.pop(), [window for _, window, _ in placed]
    by_shapes = sum(1 for _, _, way in placed if way == "shapes")
    if len(set(windows)) != len(windows):
        raise Unreadable("%s: two clips fall on one window" % folder)

    markers = []
    listing = folder / "drc" / "violations.txt"
    if listing.exists():
        markers = [line.split() for line in listing.read_text().splitlines() if line.strip()]
    # the deck keeps only markers that touch their own window, so a marker outside every window found
    # means that the windows were misplaced
    if markers:
        boxes = np.array([marker[1:5] for marker in markers], float)[:, None, :]
        squares = np.array([square_of(die, total, window) for window in windows])[None, :, :]
        touching = (boxes[..., 0] <= squares[..., 2]) & (boxes[..., 2] >= squares[..., 0]) & \
                   (boxes[..., 1] <= squares[..., 3]) & (boxes[..., 3] >= squares[..., 1])
        stray = [marker for marker, inside in zip(markers, touching.any(1)) if not inside]
        if stray:
            raise Unreadable("%s: marker %s lies in none of the windows found" % (folder, " ".join(stray[0])))
    failed = [item for item in check.get("items", []) if item.get("status") != "pass"]
    figures = check.get("figures", {})
    return {
        "folder": folder, "seed": seed_of(folder), "status": check.get("status", "?"), "seconds": check.get("seconds"),
        "windows": sorted(windows), "by_shapes": by_shapes, "total": total, "die": die, "markers": markers, "failed": failed,
        "judged": figures.get("drc_violations", {}).get("value"), "stock": figures.get("drc_stock_markers", {}).get("value")}


def seed_of(folder):
    match = re.fullmatch(r"seed(\d+)", folder.name)
    return match.group(1) if match else folder.name


def name(window):
    return "c%dr%d" % window


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="output folders of sign-off runs that include drc, named seedN for --seed N")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--list", action="store_true", help="print each draw's windows")
    args = parser.parse_args()

    draws, broken = [], []
    with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
        for folder in args.folders:
            try:
                draws.append(read_draw(folder, pool))
            except Unreadable as error:
                broken.append(str(error))
                print("ERROR %s" % error)
    if not draws:
        return 1

    totals = {draw["total"] for draw in draws}
    if len(totals) != 1 or len({draw["die"] for draw in draws}) != 1:
        print("ERROR the draws are not of one die")
        return 1
    total = totals.pop()

    print("%-10s %-6s %8s %8s %7s %7s %9s  %s" % ("seed", "drc", "seconds", "windows", "judged", "stock", "by shapes",
                                                 "new windows"))
    union = set()
    for draw in draws:
        new = set(draw["windows"]) - union
        union |= new
        seconds = "-" if draw["seconds"] is None else "%.0f" % draw["seconds"]
        print("%-10s %-6s %8s %8d %7s %7s %9d  %d" % (draw["seed"], draw["status"], seconds, len(draw["windows"]),
                                                      draw["judged"], draw["stock"], draw["by_shapes"], len(new)))
        for item in draw["failed"]:
            print("    %s %s: %s" % (item.get("status"), item.get("name"), item.get("text", "")))
            rule = item.get("name", "").partition("rule/")[2]
            for marker in [marker for marker in draw["markers"] if marker[0] == rule][:5]:
                print("      %s at %s um" % (rule, " ".join(marker[1:])))
        if args.list:
            print("    " + " ".join(name(window) for window in draw["windows"]))

    left, bottom, right, top = draws[0]["die"]
    print("windows are named c<column>r<row> from the south-west corner of the die (%.3f x %.3f um)"
          % (right - left, top - bottom))
    print("by shapes: windows placed by the clip's shapes, since their reports held fewer than %d markers"
          % MINIMUM_MARKERS)
    print("distinct windows checked over %d draws: %d of %d" % (len(draws), len(union), total))
    drawn = {}
    for draw in draws:
        for window in draw["windows"]:
            drawn[window] = drawn.get(window, 0) + 1
    for times in sorted(set(drawn.values()), reverse=True):
        print("  in %d draws: %d windows" % (times, sum(1 for count in drawn.values() if count == times)))
    failing = [draw["seed"] for draw in draws if draw["status"] != "pass"]
    if failing:
        print("DRC did not pass in draws %s" % ", ".join(failing))
    if broken:
        print("%d folders unreadable" % len(broken))
    return 1 if broken or failing else 0


if __name__ == "__main__":
    sys.exit(main())
