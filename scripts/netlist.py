import gzip
import re
import shlex
import subprocess


class NetlistError(Exception):
    pass


# liberty

def _open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?(.*?)\"?\s*;")
    for path in paths:
        with _open_text(path) as handle:
            stack = []
            cell = None
            pin = None
            for line in handle:
                opened = group.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = {"name": name, "pins": {}, "functions": {}, "sequential": None, "gate": None}
                        cells[name] = cell
                    elif cell and kind == "pin" and len(stack) == 3:
                        pin = name
                        cell["pins"][pin] = None
                    elif cell and kind in ("ff", "latch") and len(stack) == 3:
                        cell["sequential"] = {"kind": kind, "state": name.split(",")[0].strip()}
                    if "}" in line:
                        stack.pop()
                    continue
                if "}" in line:
                    for _ in range(line.count("}")):
                        if stack:
                            left = stack.pop()
                            if left == "pin":
                                pin = None
                            if left == "cell":
                                cell = None
                    continue
                if cell is None or len(stack) not in (2, 3):
                    continue
                found = attribute.match(line)
                if not found:
                    continue
                key, value = found.group(1), found.group(2)
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell["gate"] = value
                elif len(stack) == 3 and stack[-1] == "pin" and pin:
                    if key == "direction":
                        cell["pins"][pin] = value
                    elif key in ("function", "state_function"):
                        cell["functions"][pin] = value
                elif len(stack) == 3 and stack[-1] in ("ff", "latch"):
                    cell["sequential"][key] = value
    for cell in cells.values():
        cell["pins"] = {name: direction for name, direction in cell["pins"].items() if direction in ("input", "output")}
    return cells


def liberty_expression(text):
    out = []
    for token in re.findall(r"\w+|[!*+^()'&|]|\S", text):
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in ("^", "(", ")", "&", "|"):
            out.append(token)
        elif token == "'":
            # postfix negation wraps the previous operand
            out[-1] = "~" + out[-1]
        elif re.fullmatch(r"\w+", token):
            out.append({"1": "1'b1", "0": "1'b0"}.get(token, token))
        else:
            raise NetlistError("cannot read liberty function %r" % text)
    return " ".join(out)


def cell_model(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = [pin for pin, direction in pins.items() if direction == "input"]
    outputs = [pin for pin, direction in pins.items() if direction == "output"]
    lines = ["module %s (%s);" % (name, ", ".join(outputs + inputs))]
    lines += ["  output %s;" % pin for pin in outputs]
    lines += ["  input %s;" % pin for pin in inputs]
    sequential = cell["sequential"]
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol":
            raise NetlistError("%s: clock gate style %s" % (name, cell["gate"]))
        lines += ["  reg IQ;",
                  "  always @(CLK or ENA or SE)",
                  "    if (!CLK)",
                  "      IQ = ENA | SE;",
                  "  assign GCLK = CLK & IQ;"]
    elif sequential and sequential["kind"] == "ff":
        state = sequential["state"]
        clock = liberty_expression(sequential["clocked_on"])
        next_state = liberty_expression(sequential["next_state"])
        clear = sequential.get("clear")
        preset = sequential.get("preset")
        lines.append("  reg %s;" % state)
        events = ["posedge (%s)" % clock]
        if clear:
            events.append("posedge (%s)" % liberty_expression(clear))
        if preset:
            events.append("posedge (%s)" % liberty_expression(preset))
        lines.append("  always @(%s)" % " or ".join(events))
        body = []
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}.get(sequential.get("clear_preset_var1", "X"), "1'bx")
            body.append("if ((%s) & (%s)) %s <= %s;" % (liberty_expression(clear), liberty_expression(preset), state, both))
        if clear:
            body.append("if (%s) %s <= 1'b0;" % (liberty_expression(clear), state))
        if preset:
            body.append("if (%s) %s <= 1'b1;" % (liberty_expression(preset), state))
        body.append("%s <= %s;" % (state, next_state))
        lines.append("    " + "\n    else ".join(body))
    elif sequential and sequential["kind"] == "latch":
        state = sequential["state"]
        lines += ["  reg %s;" % state,
                  "  always @*",
                  "    if (%s)" % liberty_expression(sequential["enable"]),
                  "      %s = %s;" % (state, liberty_expression(sequential["data_in"]))]
    for pin in outputs if not cell["gate"] else []:
        function = cell["functions"].get(pin)
        if function is None:
            raise NetlistError("%s: output %s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, liberty_expression(function)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# verilog

_token = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\S", re.S)


def _tokens(text):
    for token in _token.findall(text):
        if token.startswith(("//", "/*", "(*")):
            continue
        yield token[1:] if token.startswith("\\") else token


def module_ports(path):
    modules = {}
    text = open(path).read()
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        ports = {}
        for direction, width, names in re.findall(
                r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(\[[^\]]*\])?\s*([\w\s,]+?)(?=[;)]|,\s*(?:input|output|inout)\b)",
                body):
            bits = 1
            if width:
                high, low = re.findall(r"\d+", width)
                bits = abs(int(high) - int(low)) + 1
            for port in re.findall(r"\w+", names):
                ports[port] = (direction, bits)
        modules[name] = ports
    return modules


def module_memories(path):
    memories = {}
    text = open(path).read()
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        for high, low, array, first, last in re.findall(
                r"\breg\s*\[(\d+):(\d+)\]\s*(\w+)\s*\[(\d+):(\d+)\]", body):
            memories[name] = (array, abs(int(high) - int(low)) + 1, abs(int(last) - int(first)) + 1)
    return memories


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.module = None
        self._parse(open(path).read())

    def _bits(self, name, first_last=None):
        if first_last is None:
            first_last = self.widths.get(name)
        if first_last is None:
            return [name]
        first, last = first_last
        step = -1 if first > last else 1
        return ["%s[%d]" % (name, index) for index in range(first, last + step, step)]

    def _constant(self, token):
        size, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        bits_per = {"b": 1, "o": 3, "h": 4}.get(base)
        if bits_per is None:
            binary = bin(int(digits))[2:]
        else:
            binary = "".join(format(int(digit, 16), "0%db" % bits_per) if digit not in "xXzZ?" else digit * bits_per
                             for digit in digits)
        binary = binary.rjust(int(size), "0")[-int(size):]
        return ["1'b%s" % bit.lower() for bit in binary]

    def _expression(self, tokens, position):
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                more, position = self._expression(tokens, position)
                bits += more
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if "'" in token:
            return self._constant(token), position + 1
        if tokens[position + 1] == "[":
            first = int(tokens[position + 2])
            if tokens[position + 3] == ":":
                last = int(tokens[position + 4])
                return self._bits(token, (first, last)), position + 6
            return ["%s[%d]" % (token, first)], position + 4
        return self._bits(token), position + 1

    def _parse(self, text):
        tokens = list(_tokens(text))
        position = 0
        count = len(tokens)
        while position < count:
            token = tokens[position]
            if token == "module":
                if self.module is not None:
                    raise NetlistError("%s holds more than one module" % self.path)
                self.module = tokens[position + 1]
                position = tokens.index(";", position) + 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                body = tokens[position + 1:end]
                width = None
                if body and body[0] == "[":
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in body:
                    if name == ",":
                        continue
                    if width:
                        self.widths[name] = width
                    if token != "wire":
                        self.ports[name] = token
                position = end + 1
            elif token == "assign":
                target, position = self._expression(tokens, position + 1)
                if tokens[position] != "=":
                    raise NetlistError("assign without '=' near %s" % target)
                source, position = self._expression(tokens, position + 1)
                if tokens[position] != ";" or len(target) != len(source):
                    raise NetlistError("assign of unequal widths near %s" % target)
                self.assigns += list(zip(target, source))
                position += 1
            elif token == "endmodule":
                position += 1
            else:
                cell, name = token, tokens[position + 1]
                if tokens[position + 2] != "(":
                    raise NetlistError("cannot read the statement at %s %s" % (cell, name))
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] != ".":
                        raise NetlistError("%s: connection by order is not read" % name)
                    pin = tokens[position + 1]
                    if tokens[position + 3] == ")":
                        pins[pin] = []
                        position += 4
                    else:
                        pins[pin], position = self._expression(tokens, position + 3)
                        position += 1
                    if tokens[position] == ",":
                        position += 1
                if tokens[position + 1] != ";":
                    raise NetlistError("%s: missing ';'" % name)
                position += 2
                self.instances.append((cell, name, pins))

    def port_bits(self, name):
        return self._bits(name)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def evaluate(text, values):
    tokens = re.findall(r"\w+|[!*+^()'&|]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            value = 1 - factor()
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def both():
        value = factor()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= factor()
        return value

    def differ():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def either():
        value = differ()
        while peek() in ("+", "|"):
            take()
            value |= differ()
        return value

    result = either()
    if position != len(tokens):
        raise NetlistError("cannot read liberty function %r" % text)
    return result


# simulation set-up shared by the netlist benches

def model_files_modules(paths):
    modules = {}
    for path in paths:
        for name, ports in module_ports(path).items():
            modules[name] = ports
    return modules


def write_cell_models(path, netlist, cells, modules):
    written = set()
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for cell, name, pins in netlist.instances:
            if cell in written or cell in modules:
                continue
            if cell in cells:
                handle.write(cell_model(cells[cell]))
            elif not any(pins.values()):
                # fill, tap and decap cells carry no signal
                handle.write("module %s;\nendmodule\n" % cell)
            else:
                raise NetlistError("no model or liberty cell for %s (instance %s)" % (cell, name))
            written.add(cell)
    return written


def pin_direction(cell, pin, cells, modules):
    if cell in modules:
        return modules[cell].get(pin, (None,))[0]
    if cell in cells:
        return cells[cell]["pins"].get(pin)
    return None


# each net's driver: ('port', bit), ('cell', instance, pin) or ('alias', net)
def drivers(netlist, cells, modules):
    found = {}
    for name, direction in netlist.ports.items():
        if direction == "input":
            for bit in netlist.port_bits(name):
                found[bit] = ("port", bit)
    for target, source in netlist.assigns:
        found[target] = ("alias", source)
    for cell, name, pins in netlist.instances:
        for pin, nets in pins.items():
            if pin_direction(cell, pin, cells, modules) == "output":
                for net in nets:
                    found[net] = ("cell", name, pin)
    return found


def bench_ports(netlist, held=()):
    lines = []
    connections = []
    for name, direction in netlist.ports.items():
        width = netlist.widths.get(name)
        vector = "[%d:%d] " % width if width else ""
        if direction == "input" and name not in held:
            lines.append("  logic %s%s = '0;" % (vector, name))
        else:
            lines.append("  wire %s%s;" % (vector, name))
        connections.append("    .%s(%s)" % (name, name))
    return "\n".join(lines), ",\n".join(connections)


def run_simulation(command, file_list, top, log_path, timeout):
    arguments = shlex.split(command) + [file_list, top]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None
    return result.returncode
