#!/usr/bin/env python3
"""Fail where an asynchronously asserted reset reaches crossing state through logic alone.

The input is the JSON netlist that Yosys writes of the flattened design in generic cells.
A reset synchronizer output (a flop with an asynchronous set or reset) must not reach the
data, enable or synchronous reset of a flop that another clock domain reads, nor a macro
write port that another clock reads, without passing a flop of its own domain first.
"""
import json
import re
import sys
from collections import deque

CLOCKS = ("mclk", "cclk", "fclk")
GATES = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
         "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_"}
FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE)_([NP01]+)_$")
TIES = {"TIEHIx1_ASAP7_75t_R": "H", "TIELOx1_ASAP7_75t_R": "L"}
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
# macro ports: clock pin, input pins, output pins
MACROS = {
    "fakeregfile_64x64": [("wclk", ("wen_in", "waddr_in", "wdata_in", "wmask_in"), ()),
                          ("rclk", ("ren_in", "raddr_in"), ("rdata_out",))],
    "fakeram_256x64": [("clk", ("ce_in", "we_in", "addr_in", "wd_in"), ("rd_out",))],
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def is_async(kind, polarity):
    return kind in ("DFFSR", "DFFSRE") or (kind == "DFF" and len(polarity) == 3) \
        or (kind == "DFFE" and len(polarity) == 4)


class State:
    """A flop or a macro port: its clock net, the bits it samples and the bits it drives."""

    def __init__(self, name, clock, inputs, outputs, source=False):
        self.name = name
        self.clock = clock
        self.inputs = inputs
        self.outputs = outputs
        self.source = source
        self.domain = None
        self.enables = []


def load(path):
    try:
        with open(path) as file:
            design = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    modules = [m for m in design.get("modules", {}).values()
               if not m.get("attributes", {}).get("blackbox")]
    if len(modules) != 1:
        fail(f"expected one flattened module, found {len(modules)}")
    return modules[0]


def main(path):
    module = load(path)

    # names of bits, public names first, shorter first
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        offset = net.get("offset", 0)
        width = len(net["bits"])
        for index, bit in enumerate(net["bits"]):
            number = offset + (width - 1 - index if net.get("upto") else index)
            names.setdefault(bit, []).append((name if width == 1 else f"{name}[{number}]", net))

    def bit_name(bit):
        return names[bit][0][0] if bit in names else str(bit)

    def public(bit):
        return any(not net.get("hide_name", 0) for _, net in names.get(bit, []))

    # drivers and state points
    ports = {bit: name for name, port in module["ports"].items() if port["direction"] == "input" for bit in port["bits"]}
    gate_inputs = {}
    states = []
    driver = {}
    clock_gates = {}
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        pins = cell["connections"]
        flop = FLOP.match(kind)
        if kind in GATES:
            gate_inputs[pins["Y"][0]] = [bit for pin, bits in pins.items() if pin != "Y" for bit in bits]
        elif flop:
            asynchronous = is_async(*flop.groups())
            data = ["D", "E"] + ([] if asynchronous else ["R"])
            inputs = [bit for pin in data for bit in pins.get(pin, [])]
            source = re.sub(r"\.\d+(-[\d.]+)?$", "", cell.get("attributes", {}).get("src", "no source"))
            state = State(f"{bit_name(pins['Q'][0])} ({source})", pins["C"][0], inputs, pins["Q"], asynchronous)
            states.append(state)
        elif kind == CLOCK_GATE:
            clock_gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"] + pins["SE"])
        elif kind in TIES:
            pass
        elif kind in MACROS:
            for clock, inputs, outputs in MACROS[kind]:
                state = State(f"{cell_name} ({clock})", pins[clock][0],
                              [bit for pin in inputs for bit in pins[pin]],
                              [bit for pin in outputs for bit in pins[pin]])
                states.append(state)
        else:
            fail(f"cell {cell_name} of unknown type {kind}")
    for state in states:
        for bit in state.outputs:
            driver[bit] = state

    # clock of each state point, back through buffers and clock gates to a clock port
    for state in states:
        bit = state.clock
        while ports.get(bit) not in CLOCKS:
            if bit in clock_gates:
                bit, enables = clock_gates[bit]
                state.enables += enables
            elif bit in gate_inputs and len(gate_inputs[bit]) == 1:
                bit = gate_inputs[bit][0]
            else:
                fail(f"clock of {state.name} is not traced to {', '.join(CLOCKS)} (stops at {bit_name(bit)})")
        state.domain = ports[bit]
        state.inputs += state.enables

    def cone(bits, stop):
        """Walk back through gates from bits; return {bit: next bit toward the start} for every bit reached."""
        parent = {bit: None for bit in bits if isinstance(bit, int)}
        queue = deque(parent)
        while queue:
            bit = queue.popleft()
            if stop(bit):
                continue
            for earlier in gate_inputs.get(bit, []):
                if isinstance(earlier, int) and earlier not in parent:
                    parent[earlier] = bit
                    queue.append(earlier)
        return parent

    # state read by another clock: a flop or macro port that a state point of another domain samples
    crossing = {}
    macro_writes = [s for s in states if s.name.endswith("(wclk)")]
    for state in states:
        for bit in cone(state.inputs, lambda bit: bit in driver):
            source = driver.get(bit)
            if source and source.domain != state.domain and not source.source:
                crossing.setdefault(source, set()).add(state.domain)
    for write in macro_writes:
        read = next(s for s in states if s.name == write.name.replace("(wclk)", "(rclk)"))
        if read.domain != write.domain:
            crossing.setdefault(write, set()).add(read.domain)

    # reset synchronizer outputs that reach such state through gates alone
    resets = {bit for state in states if state.source for bit in state.outputs}
    if not resets:
        fail("no reset synchronizer output (asynchronously set flop) found")
    if not crossing:
        fail("no state read by another clock found")
    failures = []
    for state, readers in sorted(crossing.items(), key=lambda item: item[0].name):
        parent = cone(state.inputs, lambda bit: bit in driver)
        for bit in sorted(b for b in parent if b in resets):
            path = [driver[bit].name]
            while parent[bit] is not None:
                bit = parent[bit]
                if public(bit):
                    path.append(bit_name(bit))
            failures.append(f"{state.name}, {state.domain}, read by {', '.join(sorted(readers))}: {' -> '.join(path)}")
            break

    for line in failures:
        print(f"FAIL {line}")
    print(f"{len(crossing)} state points read by another clock, {len(resets)} reset synchronizer outputs, "
          f"{len(failures)} reached through logic alone")
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        fail("usage: reset_crossing_check.py NETLIST.json")
    main(sys.argv[1])
