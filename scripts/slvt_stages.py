import argparse
import collections
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# kinds by instance name, the first match wins
NAME_KINDS = [
    ("hold cells", re.compile(r"^hold\d")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|sram_clock_)")),
    ("port buffers", re.compile(r"^(eco_)?port_buffer")),
    ("ECO repair", re.compile(r"^eco\d+_repair_")),
    ("ECO logic", re.compile(r"^eco\d+_")),
    ("repair buffers", re.compile(r"^(rebuffer|split|wire|load_slew|max_cap|max_length|fanout)")),
    ("remapped logic", re.compile(r"^remap")),
]
KINDS = ["synthesis names", "remapped logic", "repair buffers", "port buffers", "clock tree", "hold cells",
         "ECO logic", "ECO repair", "new registers", "tie cells", "taps", "other"]


def flavour(master):
    suffix = master.rsplit("_", 1)[-1]
    return FLAVOURS.get(suffix, "other")


def read_list(path):
    # cells as the layout measures count them, with fill and decap apart
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"slvt_stages: no cell list {path}")
    cells = {}
    fill = collections.Counter()
    with open(path) as handle:
        for line in handle:
            name, master, kind, area = line.split()
            if kind.startswith("BLOCK"):
                continue
            if kind == "CORE_SPACER" or master.startswith(("DECAP", "FILL")):
                fill[flavour(master)] += 1
                continue
            cells[name] = (master, kind, float(area))
    if not cells:
        sys.exit(f"slvt_stages: {path} holds no standard cell")
    return cells, fill


def cell_kind(name, master, kind, synthesis_names):
    if kind == "CORE_WELLTAP" or master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    for title, pattern in NAME_KINDS:
        if pattern.match(name):
            return title
    if name in synthesis_names:
        return "synthesis names"
    if re.match(r"^(BUF|INV|HB)", master):
        return "repair buffers"
    if re.match(r"^(SDF|DFF)", master):
        return "new registers"
    return "other"


def stage_figures(cells):
    counts = collections.Counter(flavour(master) for master, _, _ in cells.values())
    slvt_area = sum(area for master, _, area in cells.values() if flavour(master) == "SLVT")
    return counts, slvt_area


def changes(before, after, synthesis_names):
    rows = collections.defaultdict(collections.Counter)
    moves = collections.Counter()
    for name, (master, kind, _) in after.items():
        row = rows[cell_kind(name, master, kind, synthesis_names)]
        if name not in before:
            row["added"] += 1
            row["added SLVT"] += flavour(master) == "SLVT"
            continue
        old = flavour(before[name][0])
        new = flavour(master)
        if old == new:
            row["resized"] += before[name][0] != master
            continue
        moves[f"{old} to {new}"] += 1
        if new == "SLVT":
            row["to SLVT"] += 1
        elif old == "SLVT":
            row["from SLVT"] += 1
        else:
            row["RVT-LVT"] += 1
    for name, (master, kind, _) in before.items():
        if name not in after:
            row = rows[cell_kind(name, master, kind, synthesis_names)]
            row["removed"] += 1
            row["removed SLVT"] += flavour(master) == "SLVT"
    for row in rows.values():
        row["SLVT net"] = row["added SLVT"] - row["removed SLVT"] + row["to SLVT"] - row["from SLVT"]
    return rows, moves


def slvt_origins(stages, synthesis_names):
    # the stage since which each SLVT cell of the last stage has been SLVT
    origins = collections.defaultdict(collections.Counter)
    label, last = stages[-1]
    for name, (master, kind, _) in last.items():
        if flavour(master) != "SLVT":
            continue
        origin = label
        for earlier_label, earlier in reversed(stages[:-1]):
            if name not in earlier or flavour(earlier[name][0]) != "SLVT":
                break
            origin = earlier_label
        origins[origin][cell_kind(name, master, kind, synthesis_names)] += 1
    return origins


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                       for index, (cell, width) in enumerate(zip(row, widths)))
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="SLVT cells at each stage and what each stage changed")
    parser.add_argument("--stage", nargs=2, action="append", metavar=("LABEL", "LIST"), required=True)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    stages = []
    fills = {}
    for label, path in arguments.stage:
        cells, fills[label] = read_list(path)
        stages.append((label, cells))
    synthesis_names = set(stages[0][1])

    if arguments.title:
        print(arguments.title)
        print()
    print("Cells are counted as the layout measures count them: every standard cell and tap, without macros,")
    print("fill or decap. Fill and decap are counted apart.")
    print()
    rows = []
    for label, cells in stages:
        counts, slvt_area = stage_figures(cells)
        total = len(cells)
        rows.append([label, total, counts["RVT"], counts["LVT"], counts["SLVT"],
                     f"{100.0 * counts['SLVT'] / total:.2f}", f"{slvt_area:.2f}",
                     sum(fills[label].values()), fills[label]["SLVT"]])
    print(table(["stage", "cells", "RVT", "LVT", "SLVT", "SLVT %", "SLVT um2", "fill", "SLVT fill"], rows))

    columns = ["added", "added SLVT", "removed", "removed SLVT", "to SLVT", "from SLVT", "RVT-LVT", "resized",
               "SLVT net"]
    change_rows = []
    move_rows = []
    move_names = [f"{old} to {new}" for old in FLAVOURS.values() for new in FLAVOURS.values() if old != new]
    for (_, before), (label, after) in zip(stages, stages[1:]):
        kinds, moves = changes(before, after, synthesis_names)
        for kind in KINDS:
            row = kinds.get(kind)
            if row and any(row[column] for column in columns):
                change_rows.append([label, kind] + [row[column] for column in columns])
        move_rows.append([label] + [moves[name] for name in move_names])
    print()
    print("Changes against the stage before, by kind. To SLVT, from SLVT and RVT-LVT count instances that kept")
    print("their name and took another flavour, resized counts those that took another cell of the same flavour.")
    print()
    print(table(["stage", "kind"] + columns, change_rows))
    print()
    print("Flavour changes in place")
    print()
    print(table(["stage"] + move_names, move_rows))

    origins = slvt_origins(stages, synthesis_names)
    kinds = [kind for kind in KINDS if any(counts[kind] for counts in origins.values())]
    origin_rows = []
    for label, _ in stages:
        if label in origins:
            counts = origins[label]
            origin_rows.append([label] + [counts[kind] for kind in kinds] + [sum(counts.values())])
    origin_rows.append(["all"] + [sum(counts[kind] for counts in origins.values()) for kind in kinds]
                       + [sum(sum(counts.values()) for counts in origins.values())])
    print()
    print(f"SLVT cells of {stages[-1][0]}, by the stage since which each has been SLVT and by kind")
    print()
    print(table(["since"] + kinds + ["all"], origin_rows))

    other = collections.Counter()
    for (_, before), (label, after) in zip(stages, stages[1:]):
        for name, (master, kind, _) in after.items():
            if name not in before and cell_kind(name, master, kind, synthesis_names) == "other":
                other[(label, re.sub(r"\d+", "N", name)[:48])] += 1
    if other:
        print()
        print("Added cells of no known kind, by stage and name")
        for (label, pattern), count in other.most_common(20):
            print(f"  {label}  {pattern}  {count}")


if __name__ == "__main__":
    main()
