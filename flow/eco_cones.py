import argparse
import collections
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist as nl  # noqa: E402

# A functional ECO from two syntheses with the same settings. Registers keep their names, so a
# register input whose cone reaches other registers or ports than before has changed, and so has
# every input of a new register. Those cones are copied from the new netlist; their leaves are the
# registers, ports and macros that the routed database already has.

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

cells = nl.read_liberty(arguments.liberty)


def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


class Design:
    def __init__(self, path):
        self.netlist = nl.Netlist(path)
        outputs = {bit for name, direction in self.netlist.ports.items() if direction == "output"
                   for bit in self.netlist.port_bits(name)}
        if any(target not in outputs for target, _ in self.netlist.assigns):
            raise SystemExit("eco_cones: %s has assigns to inner nets, which this script does not follow" % path)
        self.instances = {}
        self.driver = {}
        self.registers = {}
        for cell, name, pins in self.netlist.instances:
            if cell not in cells:
                raise SystemExit("eco_cones: %s has no Liberty view" % cell)
            self.instances[name] = (cell, pins)
            for pin, nets in pins.items():
                if self.direction(cell, pin) == "output":
                    for net in nets:
                        self.driver[net] = (name, pin)
            if self.is_register(cell):
                key = register_key(name)
                if key in self.registers:
                    raise SystemExit("eco_cones: two registers named %s" % key)
                self.registers[key] = name
        for name, direction in self.netlist.ports.items():
            if direction == "input":
                for bit in self.netlist.port_bits(name):
                    self.driver[bit] = ("port", bit)

    @staticmethod
    def direction(cell, pin):
        # the SRAM views give their data as buses, which the Liberty reader leaves out
        if cell.startswith("fake"):
            return "output" if pin.endswith("_out") else "input"
        return cells[cell]["pins"].get(pin)

    @staticmethod
    def is_register(cell):
        view = cells[cell]
        return bool(view["sequential"] or view["gate"]) or not any(
            direction == "output" for direction in view["pins"].values()) or cell.startswith("fake")

    def register_inputs(self, name):
        cell, pins = self.instances[name]
        view = cells[cell]
        clock = set()
        if view["sequential"] and "clocked_on" in view["sequential"]:
            clock = set(re.findall(r"\w+", view["sequential"]["clocked_on"]))
        if view["gate"]:
            clock = {"CLK"}
        found = []
        for pin, nets in sorted(pins.items()):
            if self.direction(cell, pin) != "input" or pin in clock:
                continue
            if len(nets) == 1:
                found.append((pin, nets[0]))
            else:
                found += [("%s[%d]" % (pin, len(nets) - 1 - index), net) for index, net in enumerate(nets)]
        return found

    def leaf(self, net):
        source = self.driver.get(net)
        if source is None:
            raise SystemExit("eco_cones: net %s has no driver" % net)
        if source[0] == "port":
            return ("port", source[1])
        name, pin = source
        if self.is_register(self.instances[name][0]):
            return ("register", register_key(name), pin)
        return None

    def cone(self, net):
        # combinational cells and leaves behind one net
        found_cells = set()
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf:
                leaves.add(leaf)
                continue
            name, _ = self.driver[current]
            found_cells.add(name)
            cell, pins = self.instances[name]
            for pin, nets in pins.items():
                if cells[cell]["pins"].get(pin) == "input":
                    stack.extend(nets)
        return found_cells, leaves


old = Design(arguments.old)
new = Design(arguments.new)

# changed register inputs
# Both netlists are simulated on the same random values at every register output and input port; a
# register input that differs in any of them has changed. Synthesis restructures some cones that
# did not change, so their support alone would mark too many.
random.seed(1)
width = 1024
mask = (1 << width) - 1
leaf_values = collections.defaultdict(lambda: random.getrandbits(width))


def python_function(text):
    code = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s()~&|^]", code):
        raise SystemExit("eco_cones: cannot read the Liberty function %r" % text)
    return code


compiled = {}


def simulate(design):
    values = {}

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = design.leaf(current)
            if leaf:
                values[current] = leaf_values[leaf]
                stack.pop()
                continue
            name, pin = design.driver[current]
            cell, pins = design.instances[name]
            missing = [input_net for input_pin, nets in pins.items() for input_net in nets
                       if design.direction(cell, input_pin) == "input" and input_net not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in compiled:
                compiled[key] = compile(python_function(cells[cell]["functions"][pin]), key[0], "eval")
            scope = {input_pin: values[nets[0]] for input_pin, nets in pins.items()
                     if design.direction(cell, input_pin) == "input"}
            values[current] = eval(compiled[key], {}, scope) & mask
            stack.pop()
        return values[net]
    return value


old_value = simulate(old)
new_value = simulate(new)


# Inputs that agree on every random value but reach other registers than before are proved equal
# or different by the SMT solver, since loads and saturation are too rare for random values.
def smt_function(text, scope):
    tokens = re.findall(r"\w+|[!'*&+|^()]", text)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            term = "(not %s)" % primary()
        elif token == "(":
            term = expression()
            position += 1
        else:
            term = {"1": "true", "0": "false"}.get(token, scope.get(token))
            if term is None:
                raise SystemExit("eco_cones: cannot read the Liberty function %r" % text)
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            term = "(not %s)" % term
        return term

    def conjunction():
        nonlocal position
        terms = [primary()]
        while position < len(tokens) and tokens[position] in ("*", "&"):
            position += 1
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(and %s)" % " ".join(terms)

    def exclusive():
        nonlocal position
        terms = [conjunction()]
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(xor %s)" % " ".join(terms)

    def expression():
        nonlocal position
        terms = [exclusive()]
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(or %s)" % " ".join(terms)

    result = expression()
    if position != len(tokens):
        raise SystemExit("eco_cones: cannot read the Liberty function %r" % text)
    return result


def smt_name(text):
    return "|%s|" % text.replace("|", "_").replace("\\", "_")


def smt_cone(design, tag, net, lines, defined, leaves):
    stack = [net]
    while stack:
        current = stack[-1]
        name = smt_name(tag + current)
        if name in defined:
            stack.pop()
            continue
        leaf = design.leaf(current)
        if leaf:
            leaf_name = smt_name("leaf " + " ".join(leaf))
            if leaf_name not in leaves:
                leaves.add(leaf_name)
                lines.append("(declare-const %s Bool)" % leaf_name)
            lines.append("(define-fun %s () Bool %s)" % (name, leaf_name))
            defined.add(name)
            stack.pop()
            continue
        instance, pin = design.driver[current]
        cell, pins = design.instances[instance]
        inputs = {input_pin: nets[0] for input_pin, nets in pins.items() if design.direction(cell, input_pin) == "input"}
        missing = [input_net for input_net in inputs.values() if smt_name(tag + input_net) not in defined]
        if missing:
            stack.extend(missing)
            continue
        scope = {input_pin: smt_name(tag + input_net) for input_pin, input_net in inputs.items()}
        lines.append("(define-fun %s () Bool %s)" % (name, smt_function(cells[cell]["functions"][pin], scope)))
        defined.add(name)
        stack.pop()
    return smt_name(tag + net)


changed = []
added_registers = []
undecided = []
for key, name in sorted(new.registers.items()):
    inputs = new.register_inputs(name)
    if key not in old.registers:
        added_registers.append(key)
        changed += [(key, pin, net) for pin, net in inputs]
        continue
    old_inputs = dict(old.register_inputs(old.registers[key]))
    for pin, net in inputs:
        if pin not in old_inputs:
            raise SystemExit("eco_cones: %s gained pin %s" % (name, pin))
        if new_value(net) != old_value(old_inputs[pin]):
            changed.append((key, pin, net))
        elif new.cone(net)[1] != old.cone(old_inputs[pin])[1]:
            undecided.append((key, pin, net, old_inputs[pin]))

lines = ["(set-option :produce-models false)"]
defined = set()
leaves = set()
for key, pin, net, old_net in undecided:
    new_term = smt_cone(new, "new ", net, lines, defined, leaves)
    old_term = smt_cone(old, "old ", old_net, lines, defined, leaves)
    lines += ["(push 1)", "(assert (not (= %s %s)))" % (new_term, old_term), "(check-sat)", "(pop 1)"]
query = os.path.splitext(arguments.out)[0] + ".smt2"
with open(query, "w") as handle:
    handle.write("\n".join(lines) + "\n")
answers = []
if undecided:
    answers = subprocess.run(["z3", "-smt2", query], capture_output=True, text=True, check=False).stdout.split()
if len(answers) != len(undecided) or set(answers) - {"sat", "unsat"}:
    raise SystemExit("eco_cones: the solver gave %d answers for %d inputs (%s)" % (
        len(answers), len(undecided), " ".join(sorted(set(answers) - {"sat", "unsat"}))[:200]))
for (key, pin, net, _), answer in zip(undecided, answers):
    if answer == "sat":
        changed.append((key, pin, net))
changed.sort()
print("eco_cones: %d inputs proved by the solver, %d of them changed" % (len(undecided), answers.count("sat")))
removed_registers = sorted(set(old.registers) - set(new.registers))
if removed_registers:
    raise SystemExit("eco_cones: registers removed by the change: %s" % " ".join(removed_registers[:10]))

# Nets of the new cones that equal a net of the old netlist are taken from the database, once the
# solver has proved them equal; the rest of each cone is copied.
# a register or a gate ahead of a buffer or a hold delay cell
def preference(net):
    driver = old.driver[net]
    if driver[0] == "port" or old.is_register(old.instances[driver[0]][0]):
        return (0, net)
    return (2 if re.match(r"(BUF|HB)", old.instances[driver[0]][0]) else 1, net)


old_by_value = {}
for net in sorted(old.driver, key=preference):
    old_by_value.setdefault(old_value(net), net)
cone_nets = set()
for key, pin, net in changed:
    stack = [net]
    while stack:
        current = stack.pop()
        if current in cone_nets or new.leaf(current):
            continue
        cone_nets.add(current)
        name, _ = new.driver[current]
        cell, pins = new.instances[name]
        stack += [input_net for input_pin, nets in pins.items() for input_net in nets
                  if new.direction(cell, input_pin) == "input"]
pairs = sorted((net, old_by_value[new_value(net)]) for net in cone_nets if new_value(net) in old_by_value)
lines = ["(set-option :produce-models false)"]
for net, old_net in pairs:
    new_term = smt_cone(new, "new ", net, lines, defined, leaves)
    old_term = smt_cone(old, "old ", old_net, lines, defined, leaves)
    lines += ["(push 1)", "(assert (not (= %s %s)))" % (new_term, old_term), "(check-sat)", "(pop 1)"]
earlier = [line for line in open(query).read().split("\n") if line.startswith(("(declare-const", "(define-fun"))]
lines = lines[:1] + earlier + lines[1:]
reuse_query = os.path.splitext(arguments.out)[0] + "_reuse.smt2"
with open(reuse_query, "w") as handle:
    handle.write("\n".join(lines) + "\n")
answers = []
if pairs:
    answers = subprocess.run(["z3", "-smt2", reuse_query], capture_output=True, text=True, check=False).stdout.split()
if len(answers) != len(pairs) or set(answers) - {"sat", "unsat"}:
    raise SystemExit("eco_cones: the solver gave %d answers for %d nets" % (len(answers), len(pairs)))
reuse = {net: old_net for (net, old_net), answer in zip(pairs, answers) if answer == "unsat"}
print("eco_cones: %d nets of the new cones, %d with an equal value in the old netlist, %d proved equal and reused"
      % (len(cone_nets), len(pairs), len(reuse)))

copied = set()
for key, pin, net in changed:
    stack = [net]
    while stack:
        current = stack.pop()
        if new.leaf(current) or current in reuse:
            continue
        name, _ = new.driver[current]
        if name in copied:
            continue
        copied.add(name)
        cell, pins = new.instances[name]
        stack += [input_net for input_pin, nets in pins.items() for input_net in nets
                  if new.direction(cell, input_pin) == "input"]
order = sorted(copied)
cell_names = {name: "%s_cell_%d" % (arguments.prefix, index) for index, name in enumerate(order)}
net_names = {}


def reference(net):
    leaf = new.leaf(net)
    if leaf is None and net in reuse:
        driver = old.driver[reuse[net]]
        if driver[0] == "port":
            return "port:" + driver[1]
        if old.is_register(old.instances[driver[0]][0]):
            return "register:%s:%s" % driver
        return "cell:%s:%s" % driver
    if leaf is None:
        if net not in net_names:
            net_names[net] = "%s_net_%d" % (arguments.prefix, len(net_names))
        return "net:" + net_names[net]
    if leaf[0] == "port":
        return "port:" + leaf[1]
    key, pin = leaf[1], leaf[2]
    if key in added_registers:
        return "register:%s:%s" % (new.registers[key], pin)
    return "register:%s:%s" % (old.registers[key], pin)


with open(arguments.out, "w") as out:
    for name in order:
        cell, pins = new.instances[name]
        out.write("cell %s %s\n" % (cell_names[name], cell))
        for pin, nets in sorted(pins.items()):
            out.write("pin %s %s %s\n" % (cell_names[name], pin, reference(nets[0])))
    for key in added_registers:
        name = new.registers[key]
        cell, pins = new.instances[name]
        scope = key.rsplit(".", 1)[0] + "."
        clock_net = pins["CLK"][0]
        # the neighbour whose clock leaf, scan enable and chain place the new register takes
        users = collections.Counter()
        for other_key, pin, net in changed:
            if other_key == key:
                continue
            for leaf in new.cone(net)[1]:
                if leaf[0] == "register" and leaf[1] == key:
                    users[other_key] += 1
        neighbours = sorted(other for other, other_name in new.registers.items()
                            if other != key and other.startswith(scope) and other not in added_registers
                            and new.instances[other_name][1].get("CLK", [None])[0] == clock_net)
        if not neighbours:
            raise SystemExit("eco_cones: no register beside %s on its clock" % key)
        most = max(users[other] for other in neighbours)
        chosen = [old.registers[other] for other in neighbours if users[other] == most]
        out.write("register %s %s %s\n" % (name, cell, " ".join(chosen)))
        for pin, nets in sorted(pins.items()):
            if pin != "CLK" and cells[cell]["pins"].get(pin) == "input":
                out.write("pin %s %s %s\n" % (name, pin, reference(nets[0])))
        for pin, nets in sorted(pins.items()):
            if cells[cell]["pins"].get(pin) == "output":
                out.write("output %s %s\n" % (name, pin))
    for key, pin, net in changed:
        if key in added_registers:
            continue
        if "[" in pin:
            raise SystemExit("eco_cones: the bus pin %s of %s changed, which this script does not rewire" % (pin, key))
        out.write("rewire %s %s %s\n" % (old.registers[key], pin, reference(net)))

by_scope = collections.Counter(re.sub(r"\[\d+\]", "[*]", key.rsplit(".", 1)[0]) for key, _, _ in changed)
print("eco_cones: %d register inputs changed in %d registers, %d registers added, %d cells to copy"
      % (len(changed), len({key for key, _, _ in changed}), len(added_registers), len(order)))
for scope, count in sorted(by_scope.items()):
    print("eco_cones:   %s %d inputs" % (scope, count))
print("eco_cones: copied cells by type: " + ", ".join(
    "%s %d" % item for item in collections.Counter(new.instances[name][0] for name in order).most_common()))
