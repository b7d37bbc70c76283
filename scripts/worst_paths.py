#!/usr/bin/env python3
"""The worst setup and hold paths of each mode at its worst corner, as a table.

Reads the timing reports that a whole sign-off leaves under its output folder
(timing/MODE/CORNER/setup.rpt and hold.rpt, for the modes func and shift and
the corners SS, TT and FF) and prints, for each mode and check, the five worst
paths of the corner whose worst path has the least slack: start, end, slack in
ps, corner and path class. A second table gives, for each mode and check, the
worst path of each path group (each clock, and the group of the bounded
crossings) over the three corners. A run record quotes both as generated.

Classes: port input (the start is an input port), port output (the end is an
output port), macro pin (the start or end is an SRAM pin), scan shift (hold in
shift mode between two flops, where only the chains are timed), crossing
(start and end on different clocks) and within the domain of the clock.

Any missing report, a report without a path, or a path whose start, end,
group, type or slack cannot be read stops the script with exit code 1.
"""

import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = {"setup": "max", "hold": "min"}
COUNT = 5

POINT = re.compile(r"^(\S+)\s+\((.+)\)$")
CLOCKED = re.compile(r"clocked by (\S+)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
MACRO = re.compile(r"\.memory\.memory/")


class ReportError(Exception):
    pass


def parse_point(text, what, path):
    match = POINT.match(" ".join(text.split()))
    if not match:
        raise ReportError(f"{path}: cannot read the {what} '{text.strip()}'")
    name, description = match.groups()
    clock = CLOCKED.search(description)
    return {
        "name": name,
        "port": description.startswith(("input port", "output port")),
        "clock": clock.group(1) if clock else None,
    }


def read_report(path, path_type):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    paths = []
    block = None
    field = None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            if block is not None:
                raise ReportError(f"{path}: a path without a slack before '{line.strip()}'")
            block = {"Startpoint": line[len("Startpoint:"):], "Endpoint": ""}
            field = "Startpoint"
            continue
        if block is None:
            continue
        if line.startswith("Endpoint:"):
            block["Endpoint"] = line[len("Endpoint:"):]
            field = "Endpoint"
        elif line.startswith("Path Group:"):
            block["group"] = line.split(":", 1)[1].strip()
            field = None
        elif line.startswith("Path Type:"):
            block["type"] = line.split(":", 1)[1].strip()
        elif field is not None:
            block[field] += " " + line
        else:
            slack = SLACK.match(line)
            if slack:
                for key in ("group", "type"):
                    if key not in block:
                        raise ReportError(f"{path}: a path without its {key}")
                if block["type"] != path_type:
                    raise ReportError(f"{path}: path type {block['type']}, expected {path_type}")
                paths.append({
                    "start": parse_point(block["Startpoint"], "start", path),
                    "end": parse_point(block["Endpoint"], "end", path),
                    "group": block["group"],
                    "slack_ps": float(slack.group(1)) * 1000.0,
                })
                block = None
    if block is not None:
        raise ReportError(f"{path}: the last path has no slack")
    if not paths:
        raise ReportError(f"{path}: no path")
    return paths


def path_class(mode, check, path):
    start, end = path["start"], path["end"]
    if start["port"]:
        return "port input"
    if end["port"]:
        return "port output"
    if MACRO.search(start["name"]) or MACRO.search(end["name"]):
        return "macro pin"
    if mode == "shift" and check == "hold":
        return "scan shift"
    if start["clock"] is None or end["clock"] is None:
        raise ReportError(f"no clock on the path {start['name']} -> {end['name']}")
    if start["clock"] != end["clock"]:
        return "crossing"
    return f"within {start['clock']}"


def short(name):
    return name.split("$", 1)[0]


def render(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def table_by_group(timing_dir):
    rows = []
    for mode in MODES:
        for check, path_type in CHECKS.items():
            worst = {}
            for corner in CORNERS:
                for path in read_report(timing_dir / mode / corner / f"{check}.rpt", path_type):
                    group = path["group"]
                    if group not in worst or path["slack_ps"] < worst[group][0]["slack_ps"]:
                        worst[group] = (path, corner)
            for group in sorted(worst):
                path, corner = worst[group]
                rows.append((mode, check, group, f"{path['slack_ps']:+.1f}", corner,
                             f"{short(path['start']['name'])} -> {short(path['end']['name'])}"))
    return render(("mode", "check", "group", "slack ps", "corner", "start -> end"), rows)


def table(timing_dir):
    rows = []
    for mode in MODES:
        for check, path_type in CHECKS.items():
            by_corner = {}
            for corner in CORNERS:
                paths = read_report(timing_dir / mode / corner / f"{check}.rpt", path_type)
                by_corner[corner] = sorted(paths, key=lambda p: p["slack_ps"])
            corner = min(CORNERS, key=lambda c: by_corner[c][0]["slack_ps"])
            for path in by_corner[corner][:COUNT]:
                rows.append((mode, check, f"{path['slack_ps']:+.1f}", corner,
                             f"{short(path['start']['name'])} -> {short(path['end']['name'])}",
                             path_class(mode, check, path)))
    return render(("mode", "check", "slack ps", "corner", "start -> end", "class"), rows)


def main():
    if len(sys.argv) != 2:
        print("usage: worst_paths.py SIGNOFF_OUT_DIR", file=sys.stderr)
        return 1
    try:
        timing_dir = Path(sys.argv[1]) / "timing"
        print(table(timing_dir))
        print()
        print(table_by_group(timing_dir))
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
