import argparse
import re
import sys

PIN = re.compile(r"^\s*(?:([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
TERM = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)")


def first_path(path):
    """Stages of the first full path in a report: (part, point, delay, slew, load)."""
    text = open(path).read()
    if "Startpoint:" not in text:
        sys.exit("path_compare: no path in %s" % path)
    block = text[text.index("Startpoint:"):]
    block = block[:block.index("slack")]
    start = block.split()[1]
    stages = []
    part = "launch clock"
    for line in block.splitlines():
        if "data arrival time" in line:
            part = "capture clock"
            continue
        match = PIN.match(line)
        if match:
            load, slew, delay, _, _, point, cell = match.groups()
            # the data starts at an input port, or after the launching register's clock pin; a clock gate's
            # own clock pin comes earlier
            if part == "launch clock" and point == start:
                part = "data"
            kind = part
            if part == "data":
                kind = "data wire" if load is None and cell != "in" else "data cell"
            stages.append((kind, point, float(delay), float(slew), float(load) if load else None))
            if part == "launch clock" and point.rpartition("/")[0] == start:
                part = "data"
            continue
        match = TERM.match(line)
        if match:
            stages.append((match.group(3), "", float(match.group(1)), None, None))
    slack = float(text[text.index("Startpoint:"):].split("slack")[0].split()[-1])
    return stages, slack


def endpoints(path):
    """{endpoint: slack} from the list at the head of a report."""
    found = {}
    for line in open(path):
        if line.startswith("Startpoint:"):
            break
        words = line.split()
        if len(words) == 2 and re.match(r"-?[\d.]+$", words[0]):
            found[words[1]] = float(words[0])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--path", nargs=2, metavar=("START", "END"), help="pins that the first report's path must start and end at")
    parser.add_argument("reports", nargs="+", help="label and report, for each run")
    args = parser.parse_args()
    if len(args.reports) < 4 or len(args.reports) % 2:
        sys.exit("path_compare: give a label and a report for each of at least two runs")
    labels = args.reports[0::2]
    names = args.reports[1::2]
    paths = [first_path(name) for name in names]
    reference = paths[0][0]
    points = [stage[1] for stage in reference]
    if args.path:
        start, end = args.path
        data = [stage[1] for stage in reference if stage[0] in ("launch clock", "data cell", "data wire")]
        if start not in data or data[-1] != end:
            sys.exit("path_compare: %s does not time the path from %s to %s" % (names[0], start, end))
    for label, (stages, _) in zip(labels[1:], paths[1:]):
        if [stage[1] for stage in stages] != points:
            sys.exit("path_compare: the reports time different paths (%s against %s)" % (label, labels[0]))

    lists = [endpoints(name) for name in names]
    if lists[0]:
        print("worst endpoints of the first report, slack in ps")
        print("%-56s" % "endpoint" + "".join(" %13s" % label[:13] for label in labels))
        for endpoint in list(lists[0])[:10]:
            print("%-56s" % endpoint[-56:] + "".join(" %13s" % ("%.2f" % found[endpoint] if endpoint in found else "-") for found in lists))
        print()

    print("worst path, stage by stage (delay in ps, load in fF)")
    print("%-14s %-44s" % ("part", "point") + "".join(" %9s %6s" % (label[:9], "load") for label in labels))
    for index, stage in enumerate(reference):
        row = "%-14s %-44s" % (stage[0], stage[1][-44:])
        for stages, _ in paths:
            load = stages[index][4]
            row += " %9.2f %6s" % (stages[index][2], "" if load is None else "%.3f" % load)
        print(row)

    print()
    print("sums by part (ps); the capture clock and the terms count against the slack")
    parts = []
    for stage in reference:
        if stage[0] not in parts:
            parts.append(stage[0])
    print("%-30s" % "part" + "".join(" %10s" % label[:10] for label in labels))
    for part in parts:
        print("%-30s" % part + "".join(" %10.2f" % sum(stage[2] for stage in stages if stage[0] == part) for stages, _ in paths))
    print("%-30s" % "slack" + "".join(" %10.2f" % slack for _, slack in paths))


main()
