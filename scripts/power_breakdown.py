import argparse
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict

from netlist import Netlist, NetlistError, read_liberty

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
TOLERANCE_MW = 0.001

# units that the name of a cell shows, checked in order
NAMED_UNITS = [
    (r"clkbuf_(held|delay|align)_", "clock held, delay and align stages"),
    (r"sram_clock_", "SRAM clock stages"),
    (r"clk(buf|net)_", "clock tree buffers"),
    (r"hold\d+$", "hold buffers"),
    (r"(rebuffer|load_slew)\d+$", "repair buffers"),
    (r"(eco_)?port_buffer\d+$", "port buffers"),
]
CLOCK_GATES = "clock gates"
OTHER_CLOCK_CELLS = "clock tree, other cells"
UNASSIGNED = "unassigned"


class BreakdownError(Exception):
    pass


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise BreakdownError("cannot open %s: %s" % (path, error.strerror))


# inputs

def read_figures(path):
    with open_input(path) as handle:
        try:
            figures = json.load(handle)["figures"]
        except (ValueError, KeyError, TypeError) as error:
            raise BreakdownError("cannot read the figures of %s: %s" % (path, error))
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError("%s has no %s" % (path, ", ".join(missing)))
    return figures


def read_instances(path):
    rows = {}
    with open_input(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
            except ValueError:
                raise BreakdownError("%s line %d cannot be read: %r" % (path, number, line[:120]))
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise BreakdownError("%s line %d: the parts do not add up to the total" % (path, number))
            if fields[0] in rows:
                raise BreakdownError("%s line %d: %s is listed twice" % (path, number, fields[0]))
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise BreakdownError("%s lists no instance" % path)
    return rows


def read_activity(path):
    activity = {}
    entry = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            found = entry.match(line.rstrip("\n"))
            try:
                rate, duty = float(found.group(2)), float(found.group(3))
            except (AttributeError, ValueError):
                raise BreakdownError("%s line %d cannot be read: %r" % (path, number, line[:120]))
            activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (rate, duty)
    if not activity:
        raise BreakdownError("%s sets no activity" % path)
    return activity


def read_constraints(path):
    with open_input(path) as handle:
        text = handle.read()
    clocks = re.findall(r"^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$", text, re.M)
    if not clocks:
        raise BreakdownError("%s creates no clock on a port" % path)
    port_of = dict(clocks)
    outputs = defaultdict(set)
    for clock, port in re.findall(r"^set_output_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$",
                                  text, re.M):
        if clock not in port_of:
            raise BreakdownError("%s: output %s is timed to %s, which is not a port's clock" % (path, port, clock))
        outputs[port].add(port_of[clock])
    return [port for _, port in clocks], outputs


def read_macro_pins(paths):
    macros = {}
    opening = re.compile(r"\s*(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{")
    attribute = re.compile(r"\s*(\w+)\s*:\s*\"?(\w+)\"?\s*;")
    for path in paths:
        stack = []
        with open_input(path) as handle:
            for line in handle:
                opened = opening.match(line)
                if opened:
                    stack.append(opened.groups())
                    if len(stack) == 2 and stack[1][0] == "cell":
                        macros[stack[1][1]] = {}
                    elif len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] in ("pin", "bus"):
                        macros[stack[1][1]][stack[2][1]] = {"direction": None, "clock": False, "related": None}
                elif len(stack) >= 3 and stack[1][0] == "cell" and stack[2][0] in ("pin", "bus"):
                    found = attribute.match(line)
                    key, value = found.groups() if found else (None, None)
                    pin = macros[stack[1][1]][stack[2][1]]
                    if key == "direction" and len(stack) == 3:
                        pin["direction"] = value
                    elif key == "clock" and len(stack) == 3:
                        pin["clock"] = value == "true"
                    elif key == "related_pin" and pin["related"] is None:
                        pin["related"] = value
                del stack[max(0, len(stack) - line.count("}")):]
    if not macros:
        raise BreakdownError("no macro cell in %s" % " ".join(paths))
    return macros


# names

def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    return ".".join(parts[:2]) if parts[0].startswith("g_") and len(parts) > 2 else parts[0]


def unit_kind(unit):
    return re.sub(r"\[\d+\]", "[*]", unit)


def register_group(name):
    parts = name.split("$")[0].split(".")
    return ".".join([unit_kind(part) for part in parts[:-1]] + [re.sub(r"\[\d+\]", "", parts[-1])])


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# netlist

class Design:
    def __init__(self, netlist, cells, macros, clock_ports, output_clocks):
        self.clock_ports = clock_ports
        self.output_clocks = output_clocks
        self.names = []
        self.cells = []
        self.kinds = []
        self.clock_pins = []
        self.related = []
        self.inputs = []
        self.outputs = []
        self.output_pins = []
        self.driver = {}
        self.loads = defaultdict(list)
        alias = dict(netlist.assigns)

        def canonical(net):
            while net in alias:
                net = alias[net]
            return net

        for cell, name, pins in netlist.instances:
            index = len(self.names)
            kind, clock_pins, directions, related = self.describe(cell, cells, macros)
            inputs, outputs = {}, []
            for pin, nets in pins.items():
                direction = directions.get(pin)
                if direction not in ("input", "output"):
                    raise BreakdownError("%s (%s) has no input or output pin %s" % (name, cell, pin))
                for net in nets:
                    if "'" in net:
                        continue
                    net = canonical(net)
                    if direction == "output":
                        if net in self.driver:
                            raise BreakdownError("net %s has two drivers" % net)
                        self.driver[net] = (index, pin)
                        outputs.append(net)
                    else:
                        inputs.setdefault(pin, net)
                        self.loads[net].append((index, pin))
            self.names.append(name)
            self.cells.append(cell)
            self.kinds.append(kind)
            self.clock_pins.append(clock_pins)
            self.related.append(related)
            self.inputs.append(inputs)
            self.outputs.append(outputs)
            self.output_pins.append([pin for pin, direction in directions.items() if direction == "output"])
        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits(port):
                if direction == "input":
                    self.driver[bit] = (-1, bit)
                else:
                    self.loads[canonical(bit)].append((-1, bit))
        self.index = {name: index for index, name in enumerate(self.names)}
        self.trace_clocks()
        self.trace_endpoints()

    @staticmethod
    def describe(cell, cells, macros):
        if cell in macros:
            pins = macros[cell]
            clock_pins = [pin for pin, entry in pins.items() if entry["clock"]]
            related = {pin: entry["related"] for pin, entry in pins.items() if entry["related"] in clock_pins}
            return "macro", clock_pins, {pin: entry["direction"] for pin, entry in pins.items()}, related
        if cell not in cells:
            raise BreakdownError("no liberty cell %s" % cell)
        entry = cells[cell]
        pins = entry["pins"]
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        clock = None
        if entry["gate"]:
            kind, clock = "gate", entry["functions"].get(outputs[0], "")
        elif entry["sequential"]:
            kind, clock = "flop", entry["sequential"].get("clocked_on") or entry["sequential"].get("enable") or ""
        elif len(inputs) == 1 and len(outputs) == 1 and \
                re.sub(r"[\s()]", "", entry["functions"].get(outputs[0], "")) in (inputs[0], "!" + inputs[0]):
            kind = "buffer"
        else:
            kind = "logic"
        clock_pins = []
        if clock is not None:
            clock_pins = [pin for pin in inputs if re.search(r"\b%s\b" % pin, clock)]
            if len(clock_pins) != 1:
                raise BreakdownError("cannot find the clock pin of %s" % cell)
        return kind, clock_pins, pins, {}

    # clock network, traced back from each clock pin to a port through buffers, inverters and clock gates
    def clock_source(self, net):
        if net in self.sources:
            return self.sources[net]
        self.sources[net] = (None, None)
        driver = self.driver.get(net)
        source = (None, None)
        if driver and driver[0] < 0:
            source = (driver[1] if driver[1] in self.clock_ports else None, None)
        elif driver:
            index = driver[0]
            if self.kinds[index] == "buffer":
                source = self.clock_source(next(iter(self.inputs[index].values()), None))
            elif self.kinds[index] == "gate":
                port, gate = self.clock_source(self.inputs[index].get(self.clock_pins[index][0]))
                source = (port, index if gate is None else gate)
        self.sources[net] = source
        return source

    def trace_clocks(self):
        self.sources = {}
        self.domain = [None] * len(self.names)
        self.gate = [None] * len(self.names)
        self.clock_cell = [False] * len(self.names)
        self.macro_domain = {}
        for index, kind in enumerate(self.kinds):
            if kind in ("flop", "gate"):
                port, gate = self.clock_source(self.inputs[index].get(self.clock_pins[index][0]))
                self.domain[index] = port
                self.gate[index] = gate
                self.clock_cell[index] = kind == "gate"
            elif kind == "buffer":
                port, _ = self.clock_source(next(iter(self.inputs[index].values()), None))
                self.domain[index] = port
                self.clock_cell[index] = port is not None
            elif kind == "macro":
                for pin in self.clock_pins[index]:
                    self.macro_domain[(index, pin)] = self.clock_source(self.inputs[index].get(pin))[0]

    def endpoint_domain(self, index, pin):
        if index < 0:
            clocks = self.output_clocks.get(pin, set())
            return next(iter(clocks)) if len(clocks) == 1 else None
        if self.kinds[index] == "macro":
            return self.macro_domain.get((index, self.related[index].get(pin)))
        return self.domain[index]

    # data cells, traced forward to flops, clock gates, macros and output ports
    def trace_endpoints(self):
        self.data_cell = [kind in ("logic", "buffer") and not self.clock_cell[index]
                          for index, kind in enumerate(self.kinds)]
        self.endpoints = []
        endpoint_ids = {}
        reached = {}
        working = set()
        for start, is_data in enumerate(self.data_cell):
            if not is_data:
                continue
            stack = [(net, False) for net in self.outputs[start]]
            while stack:
                net, expanded = stack.pop()
                if net in reached or (net in working and not expanded):
                    continue
                if not expanded:
                    working.add(net)
                    stack.append((net, True))
                    for index, _ in self.loads.get(net, ()):
                        if index >= 0 and self.data_cell[index]:
                            stack += [(out, False) for out in self.outputs[index]
                                      if out not in reached and out not in working]
                    continue
                collected = set()
                for index, pin in self.loads.get(net, ()):
                    if index >= 0 and self.data_cell[index]:
                        for out in self.outputs[index]:
                            collected |= reached.get(out, frozenset())
                    else:
                        key = (index if index >= 0 else pin, self.endpoint_domain(index, pin))
                        if key not in endpoint_ids:
                            endpoint_ids[key] = len(self.endpoints)
                            self.endpoints.append(key)
                        collected.add(endpoint_ids[key])
                working.discard(net)
                reached[net] = frozenset(collected)
        self.reached = reached

    def fed(self, index):
        found = set()
        for net in self.outputs[index]:
            found |= self.reached.get(net, frozenset())
        return [self.endpoints[endpoint] for endpoint in found]

    def place(self, index):
        name = self.names[index]
        kind = self.kinds[index]
        fed = []
        if self.clock_cell[index]:
            category, domain = "clock", self.domain[index] or "none"
        elif kind == "flop":
            category, domain = "flop", self.domain[index] or "none"
        else:
            fed = self.fed(index)
            found = {domain for _, domain in fed if domain}
            category, domain = "logic", found.pop() if len(found) == 1 else "several" if found else "none"

        if kind == "gate":
            return category, domain, CLOCK_GATES
        for pattern, label in NAMED_UNITS:
            if re.match(pattern, name):
                return category, domain, label
        if unit_of(name):
            return category, domain, unit_of(name)
        if category == "clock":
            return category, domain, OTHER_CLOCK_CELLS

        # an unnamed cell goes with the unit kind that most of its endpoints belong to
        owners = Counter(unit_of(self.names[endpoint]) for endpoint, _ in fed if not isinstance(endpoint, str))
        owners.pop(None, None)
        if not owners:
            return category, domain, UNASSIGNED
        kinds = Counter()
        for owner, count in owners.items():
            kinds[unit_kind(owner)] += count
        best = min(kinds, key=lambda kind: (-kinds[kind], kind))
        return category, domain, min((owner for owner in owners if unit_kind(owner) == best),
                                     key=lambda owner: (-owners[owner], natural(owner)))


# report

def table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    lines = []
    for number, row in enumerate(text):
        cells = [cell.ljust(width) if column == 0 else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
        if number == 0:
            lines.append("  " + "  ".join("-" * width for width in widths))
    return lines


def milliwatts(value):
    return "%.3f" % value


def share(value, total):
    return "%.1f" % (100.0 * value / total) if total else "-"


def joined(domains):
    return "+".join(sorted(domain or "none" for domain in domains)) or "-"


def unit_domain(found):
    flops = {domain for is_flop, domain in found if is_flop}
    return joined(flops or {domain for _, domain in found})


def power_columns(entry, total):
    return [entry["cells"], entry["flops"], milliwatts(entry["clock"]), milliwatts(entry["flop"]),
            milliwatts(entry["logic"]), milliwatts(entry["total"]), share(entry["total"], total)]


POWER_HEADERS = ["cells", "flops", "clock mW", "flops mW", "logic mW", "total mW", "%"]


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by clock domain, unit and register group")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--netlist", help="routed netlist (default RUN/layout/final.v)")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell liberty files")
    parser.add_argument("--macros", nargs="+", required=True, help="macro liberty files")
    parser.add_argument("--out", help="output file (default standard output)")
    args = parser.parse_args()
    started = time.time()

    run = args.run.rstrip("/")
    netlist_path = args.netlist or os.path.join(run, "layout", "final.v")
    figures = read_figures(os.path.join(run, "report.json"))
    rows = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    clock_ports, output_clocks = read_constraints(os.path.join(run, "power", "mode.sdc"))
    macros = read_macro_pins(args.macros)
    cells = read_liberty(args.liberty)
    if not os.path.isfile(netlist_path):
        raise BreakdownError("no netlist %s" % netlist_path)
    try:
        netlist = Netlist(netlist_path)
    except NetlistError as error:
        raise BreakdownError("%s: %s" % (netlist_path, error))
    design = Design(netlist, cells, macros, clock_ports, output_clocks)
    for port in clock_ports:
        if not activity.get(port, (0, 0))[0]:
            raise BreakdownError("activity.tcl gives no toggle rate for the clock port %s" % port)

    # instances.tsv against the netlist
    problems = []
    missing = [name for name in design.names if name not in rows]
    if missing:
        problems.append("%d netlist instances have no row in instances.tsv (%s first)" % (len(missing), missing[0]))
    changed = [name for index, name in enumerate(design.names) if name in rows and rows[name][0] != design.cells[index]]
    if changed:
        problems.append("%d instances have another cell in instances.tsv than in the netlist (%s first)"
                        % (len(changed), changed[0]))
    physical = [name for name in rows if name not in design.index]
    if any(rows[name][4] for name in physical):
        problems.append("rows of instances.tsv outside the netlist carry power")

    # each standard cell gets one category, one domain and one unit
    macro_indices = [index for index, kind in enumerate(design.kinds) if kind == "macro"]
    macro_total = sum(rows[design.names[index]][4] for index in macro_indices if design.names[index] in rows)
    macro_leakage = sum(rows[design.names[index]][3] for index in macro_indices if design.names[index] in rows)
    standard_total = sum(row[4] for name, row in rows.items()
                         if name not in design.index or design.kinds[design.index[name]] != "macro")
    placed = [(index, design.names[index]) + design.place(index) + (rows[design.names[index]],)
              for index in range(len(design.names))
              if design.kinds[index] != "macro" and design.names[index] in rows]

    def add(entry, category, row):
        entry["cells"] += 1
        entry["flops"] += category == "flop"
        entry[category] += row[4]
        entry["total"] += row[4]
        entry["leakage"] += row[3]

    domains = clock_ports + ["several", "none"]
    by_domain = {domain: Counter() for domain in domains}
    by_unit = defaultdict(Counter)
    by_instance = defaultdict(Counter)
    by_category = Counter()
    instances_of = defaultdict(set)
    unit_domains = defaultdict(set)
    for index, name, category, domain, unit, row in placed:
        kind = unit_kind(unit)
        instances_of[kind].add(unit)
        add(by_domain[domain], category, row)
        add(by_unit[kind], category, row)
        add(by_category, category, row)
        if kind != unit:
            add(by_instance[unit], category, row)
        for label in (kind, unit):
            unit_domains[label].add((category == "flop", domain))

    domain_sum = sum(entry["total"] for entry in by_domain.values())
    unit_sum = sum(entry["total"] for entry in by_unit.values())
    figure_standard = figures["power_mw"] - figures["macro_power_mw"]
    for label, value in [("the domains", domain_sum), ("the units", unit_sum),
                         ("power_mw - macro_power_mw", figure_standard)]:
        if abs(value - standard_total) > TOLERANCE_MW:
            problems.append("%s give %.4f mW against instances.tsv's standard cells %.4f mW"
                            % (label, value, standard_total))

    # register groups and clock gates
    groups = defaultdict(lambda: {"flops": 0, "power": 0.0, "domains": set(), "gated": 0, "shares": []})
    gate_flops = Counter()
    for index, name, category, domain, unit, row in placed:
        if design.kinds[index] != "flop":
            continue
        group = groups[register_group(name)]
        group["flops"] += 1
        group["power"] += row[4]
        group["domains"].add(design.domain[index])
        if design.gate[index] is not None:
            group["gated"] += 1
            gate_flops[design.gate[index]] += 1
        pin = "%s.%s" % (name, design.clock_pins[index][0])
        if pin not in activity:
            raise BreakdownError("activity.tcl has no entry for %s" % pin)
        if design.domain[index]:
            group["shares"].append(activity[pin][0] / activity[design.domain[index]][0])

    lines = ["Power of %s by clock domain, unit and register group" % os.path.basename(run), ""]
    lines.append("Read from %s (report.json, power/instances.tsv, activity/activity.tcl and power/mode.sdc) "
                 "and the netlist %s." % (run, netlist_path))
    lines.append("")

    lines.append("Figures, mW")
    figure_rows = [
        ["clock", milliwatts(figures["clock_power_mw"]), milliwatts(by_category["clock"])],
        ["sequential", milliwatts(figures["sequential_power_mw"]), milliwatts(by_category["flop"])],
        ["combinational", milliwatts(figures["combinational_power_mw"]), milliwatts(by_category["logic"])],
        ["standard cells (power_mw - macro_power_mw)", milliwatts(figure_standard), milliwatts(standard_total)],
        ["macros", milliwatts(figures["macro_power_mw"]), ""],
        ["  macro cells (%d)" % len(macro_indices), "", milliwatts(macro_total)],
        ["  rest, added per macro by the sign-off configuration",
         milliwatts(figures["macro_power_mw"] - macro_total), ""],
        ["total", milliwatts(figures["power_mw"]), milliwatts(standard_total + macro_total)],
        ["leakage", milliwatts(figures["leakage_power_mw"]), milliwatts(sum(row[3] for row in rows.values()))],
        ["  standard cells", "", milliwatts(by_category["leakage"])],
        ["  macro cells", "", milliwatts(macro_leakage)],
        ["internal", milliwatts(figures["internal_power_mw"]), milliwatts(sum(row[1] for row in rows.values()))],
        ["switching", milliwatts(figures["switching_power_mw"]), milliwatts(sum(row[2] for row in rows.values()))],
    ]
    lines += table(["figure", "report.json", "instances.tsv"], figure_rows)
    lines.append("In the instances.tsv column, clock is the cells traced on the clock network (buffers, inverters "
                 "and clock gates), sequential the flops and combinational the rest. Leakage is included in the rows above it.")
    lines.append("")

    lines.append("Standard cells by clock domain")
    domain_rows = [[domain] + power_columns(by_domain[domain], standard_total) for domain in domains]
    domain_rows.append(["total"] + power_columns(by_category, standard_total))
    lines += table(["domain"] + POWER_HEADERS, domain_rows)
    lines.append("instances.tsv also lists %d fill and tap cells, which the netlist leaves out and which carry no "
                 "power." % len(physical))
    lines.append("")

    lines.append("Standard cells by unit")
    unit_rows = []
    for kind in sorted(by_unit, key=lambda kind: (-by_unit[kind]["total"], kind)):
        count = len(instances_of[kind])
        label = "%s (%d)" % (kind, count) if count > 1 else kind
        unit_rows.append([label, unit_domain(unit_domains[kind])] + power_columns(by_unit[kind], standard_total))
    unit_rows.append(["total", ""] + power_columns(by_category, standard_total))
    lines += table(["unit", "domain"] + POWER_HEADERS, unit_rows)
    lines.append("")

    lines.append("Generated units by instance")
    instance_rows = [[unit, unit_domain(unit_domains[unit])] + power_columns(by_instance[unit], standard_total)
                     for unit in sorted(by_instance, key=lambda unit: (unit_kind(unit), natural(unit)))]
    lines += table(["instance", "domain"] + POWER_HEADERS, instance_rows)
    lines.append("")

    lines.append("Register groups by power")
    group_rows = []
    for name, group in sorted(groups.items(), key=lambda item: (-item[1]["power"], item[0])):
        shares = group["shares"]
        if group["gated"] == group["flops"]:
            gated = "yes"
        else:
            gated = "%d of %d" % (group["gated"], group["flops"]) if group["gated"] else "no"
        group_rows.append([name, group["flops"], milliwatts(group["power"]),
                           "%.2f" % (1e3 * group["power"] / group["flops"]), joined(group["domains"]), gated,
                           "%.1f" % (100.0 * sum(shares) / len(shares)) if shares else "-",
                           "%.1f-%.1f" % (100.0 * min(shares), 100.0 * max(shares)) if shares else "-"])
    lines += table(["group", "flops", "mW", "uW/flop", "domain", "clock gate", "clock %", "range %"], group_rows)
    lines.append("Clock % is the flops' mean toggle rate on the clock pin over that of their domain's clock port "
                 "during the workload, and range % its spread over the group.")
    lines.append("")

    gates = sorted((index for index, kind in enumerate(design.kinds) if kind == "gate"),
                   key=lambda index: natural(design.names[index]))
    if gates:
        lines.append("Clock gates")
        gate_rows = []
        for index in gates:
            name = design.names[index]
            clock_pin = design.clock_pins[index][0]
            duties = ["%s %.3f" % (pin, activity["%s.%s" % (name, pin)][1])
                      for pin in sorted(design.inputs[index]) if pin != clock_pin and "%s.%s" % (name, pin) in activity]
            clock_in = activity.get("%s.%s" % (name, clock_pin), (0, 0))[0]
            clock_out = max([activity.get("%s.%s" % (name, pin), (0, 0))[0] for pin in design.output_pins[index]] + [0])
            gate_rows.append([name, design.domain[index] or "none", gate_flops[index], ", ".join(duties),
                              "%.1f" % (100.0 * clock_out / clock_in) if clock_in else "-",
                              milliwatts(rows[name][4]) if name in rows else "-"])
        lines += table(["gate", "domain", "flops", "duty", "gated clock %", "mW"], gate_rows)
        lines.append("")

    if problems:
        lines.append("check: FAIL: " + "; ".join(problems))
    else:
        lines.append("check: PASS: the domains (%.3f mW), the units (%.3f mW) and power_mw - macro_power_mw (%.3f mW) "
                     "equal instances.tsv's standard cells (%.3f mW) within %.3f mW, and every netlist instance "
                     "has a row" % (domain_sum, unit_sum, figure_standard, standard_total, TOLERANCE_MW))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    sys.stderr.write("power breakdown of %s: %s, %.0f s\n" % (run, "FAIL" if problems else "PASS", time.time() - started))
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BreakdownError as error:
        sys.stderr.write("power breakdown: %s\n" % error)
        sys.exit(1)
