import argparse
import concurrent.futures
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

WINDOW_UM = 10.0
EDGE_RANKS = 101
EDGE_TOLERANCE_UM = 1.0
MINIMUM_SHAPES = 2000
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

    edges = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            edges.append((box.left, box.bottom, box.right, box.top))
    if len(edges) < MINIMUM_SHAPES:
        raise Unreadable("%s holds %d shapes, too few to place its window" % (path.name, len(edges)))
    edges = np.array(edges)

    # a clip holds whole every shape that touches its window, and the nearest tap cell, which can lie
    # well outside it, so the window is the square that holds most of the small shapes
    small = edges[(edges[:, 2] - edges[:, 0] < width / 2) & (edges[:, 3] - edges[:, 1] < height / 2)]
    columns_of = np.clip(((small[:, 0] + small[:, 2]) / 2 - die[0]) // width, 0, columns - 1).astype(int)
    rows_of = np.clip(((small[:, 1] + small[:, 3]) / 2 - die[1]) // height, 0, rows - 1).astype(int)
    counts = np.bincount(columns_of * rows + rows_of, minlength=columns * rows)
    column, row = divmod(int(counts.argmax()), rows)
    if counts.max() < len(small) / 2:
        raise Unreadable("%s: no window holds half of its %d small shapes" % (path.name, len(small)))

    # each side of the window must lie near one of the outermost edges on that side, though not always
    # the outermost one, which can be the tap's; a side on the die's edge is not compared, because the
    # shapes stop short of it at the core's margin
    outermost = (np.sort(edges[:, 2])[:EDGE_RANKS], np.sort(edges[:, 3])[:EDGE_RANKS],
                 -np.sort(-edges[:, 0])[:EDGE_RANKS], -np.sort(-edges[:, 1])[:EDGE_RANKS])
    square = square_of(die, total, (column, row))
    for found, side, outer, heading in zip(outermost, square, die, ("west", "south", "east", "north")):
        if abs(side - outer) > EDGE_TOLERANCE_UM and np.abs(found - side).min() > EDGE_TOLERANCE_UM:
            raise Unreadable("%s: no shape ends near the %s side of window %s at %.3f um"
                             % (path.name, heading, name((column, row)), side))
    return die, (column, row)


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
    dies = {die for die, _ in placed}
    if len(dies) != 1:
        raise Unreadable("%s: the clips disagree on the die outline" % folder)
    die, windows = dies.pop(), [window for _, window in placed]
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
        "windows": sorted(windows), "total": total, "die": die, "markers": markers, "failed": failed,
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

    print("%-10s %-6s %8s %8s %7s %7s  %s" % ("seed", "drc", "seconds", "windows", "judged", "stock", "new windows"))
    union = set()
    for draw in draws:
        new = set(draw["windows"]) - union
        union |= new
        seconds = "-" if draw["seconds"] is None else "%.0f" % draw["seconds"]
        print("%-10s %-6s %8s %8d %7s %7s  %d" % (draw["seed"], draw["status"], seconds, len(draw["windows"]),
                                                  draw["judged"], draw["stock"], len(new)))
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
