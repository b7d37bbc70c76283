import re
import sys

PIN = re.compile(r"^\s*(?:([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
TERM = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)")


def first_path(path):
    """Stages of the first full path in a report: (part, point, delay, slew, load)."""
    text = open(path).read()
    block = text[text.index("Startpoint:"):]
    block = block[:block.index("slack")]
    stages = []
    part = "launch clock"
    for line in block.splitlines():
        if "data arrival time" in line:
            part = "capture clock"
            continue
        match = PIN.match(line)
        if match:
            load, slew, delay, _, _, point, cell = match.groups()
            if part != "capture clock" and stages and stages[-1][1].endswith("/CLK") and stages[-1][0] == "launch clock":
                part = "data"
            kind = part
            if part == "data":
                kind = "data wire" if load is None and cell != "in" else "data cell"
            stages.append((kind, point, float(delay), float(slew), float(load) if load else None))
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
    labels = sys.argv[1::2]
    paths = [first_path(name) for name in sys.argv[2::2]]
    reference = paths[0][0]
    for stages, _ in paths[1:]:
        if [stage[1] for stage in stages] != [stage[1] for stage in reference]:
            sys.exit("path_compare: the reports time different paths")

    lists = [endpoints(name) for name in sys.argv[2::2]]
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
