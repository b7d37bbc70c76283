import argparse
import csv
import subprocess
import sys

CLASSES = [("domain", "within a domain"), ("macro", "macro pins"), ("scan", "scan shift"), ("io", "I/O")]
BUDGET_PCT = 8.0


def read_corner(path):
    corner = {"endpoints": [], "cells": {}, "standard_cells": None}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "standard_cells":
                corner["standard_cells"] = float(fields[1])
            elif fields[0] == "endpoint":
                mode, group, name, slack, without = fields[1:]
                corner["endpoints"].append((mode, group, name, float(slack), float(without)))
            elif fields[0] == "cell":
                name, area, group, slack, needed = fields[1:]
                corner["cells"][name] = (float(area), group, float(slack), needed)
    if corner["standard_cells"] is None or not corner["endpoints"]:
        raise ValueError("%s is incomplete" % path)
    return corner


def figure(value):
    return "-" if value is None else "%.1f" % value


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    changed = [line[3:] for line in dirty.splitlines() if line.strip()]
    if not changed:
        return "commit %s" % head
    return "commit %s, with %s changed since" % (head, ", ".join(changed[:5]) + (" and %d more" % (len(changed) - 5)
                                                                              if len(changed) > 5 else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "REPORT"))
    parser.add_argument("--grade", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()
    corners = [(name, read_corner(path)) for name, path in args.corner]

    # a cell is charged to the class of the worst path through it over every corner
    charged = {}
    for name, corner in corners:
        for cell, (area, group, slack, _) in corner["cells"].items():
            if group != "untimed" and (cell not in charged or slack < charged[cell][2]):
                charged[cell] = (area, group, slack)
    every_cell = set().union(*(corner["cells"] for _, corner in corners))
    standard_cells = corners[0][1]["standard_cells"]
    cost = {group: [0, 0.0] for group, _ in CLASSES + [("untimed", "")]}
    for cell in every_cell:
        area, group = charged[cell][:2] if cell in charged else (corners[0][1]["cells"][cell][0], "untimed")
        cost[group][0] += 1
        cost[group][1] += area

    rows = []
    for name, corner in corners:
        for group, title in CLASSES:
            endpoints = [entry for entry in corner["endpoints"] if entry[1] == group]
            short_of_delay = {entry[2] for entry in endpoints if entry[4] < 0}
            needed = [area for area, _, _, need in corner["cells"].values() if need == group]
            rows.append({
                "corner": name, "class": group, "endpoints": len({entry[2] for entry in endpoints}),
                "worst_ps": min((entry[3] for entry in endpoints), default=None),
                "worst_without_hold_ps": min((entry[4] for entry in endpoints), default=None),
                "endpoints_needing_delay": len(short_of_delay), "needed_cells": len(needed), "needed_um2": sum(needed, 0.0),
                "cells": cost[group][0], "area_um2": cost[group][1],
                "share_pct": 100.0 * cost[group][1] / standard_cells, "budget_pct": BUDGET_PCT,
                "estimate": int(group == "macro")})

    total_cells = sum(count for count, _ in cost.values())
    total_area = sum(area for _, area in cost.values())
    share = 100.0 * total_area / standard_cells
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: "" if value is None else round(value, 2) if isinstance(value, float) else value
                             for key, value in row.items()})
        writer.writerow({"corner": "all", "class": "all", "cells": total_cells, "area_um2": round(total_area, 2),
                         "share_pct": round(share, 2), "budget_pct": BUDGET_PCT})

    titles = dict(CLASSES)
    lines = ["Hold by path class, func and shift modes at mclk grade %s MHz, from the final layout (%s, %s)." % (
                 args.grade, args.layout, commit()),
             "Macro pins rest on the typical-only SRAM view, so their figures (*) are estimates.",
             "",
             "%-6s %-17s %9s %10s %13s %11s %12s %12s" % ("corner", "class", "endpoints", "worst (ps)", "without (ps)",
                                                         "need delay", "needed cells", "needed (um2)")]
    for row in rows:
        title = titles[row["class"]] + (" *" if row["estimate"] else "")
        lines.append("%-6s %-17s %9d %10s %13s %11d %12d %12.2f" % (
            row["corner"], title, row["endpoints"], figure(row["worst_ps"]), figure(row["worst_without_hold_ps"]),
            row["endpoints_needing_delay"], row["needed_cells"], row["needed_um2"]))
    lines += ["",
              "without: the worst slack once the delay of the hold cells on each path is taken out",
              "need delay: endpoints that would fail without their hold cells",
              "needed: the fewest hold cells, longest delay first, that cover each such path's shortfall",
              "",
              "%-17s %10s %11s %10s" % ("class", "hold cells", "area (um2)", "share (%)")]
    for group, title in CLASSES + [("untimed", "on no timed path")]:
        lines.append("%-17s %10d %11.2f %10.2f" % (title + (" *" if group == "macro" else ""), cost[group][0],
                                                   cost[group][1], 100.0 * cost[group][1] / standard_cells))
    holds = share < BUDGET_PCT
    lines.append("%-17s %10d %11.2f %10.2f" % ("all", total_cells, total_area, share))
    lines += ["",
              "Each cell is charged to the class of the worst hold path through it over the three corners.",
              "Budget: %.0f%% of %.1f um2 of standard cells; %s." % (BUDGET_PCT, standard_cells,
                                                                    "held" if holds else "EXCEEDED")]
    with open(args.text, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not holds:
        sys.exit(1)


main()
