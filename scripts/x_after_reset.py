import argparse
import fnmatch
import os
import sys

import netlist as nl

CLOCK_PERIODS = {"mclk": 0.938, "cclk": 1.000, "fclk": 1.250}
RESETS = ["mrst_n", "crst_n", "frst_n"]
RESET_CYCLES = 8
CONTROL_OUTPUTS = ["*_stall", "ahb_hreadyout", "ahb_hresp"]
GUARD_FLOPS = "u_*_guard*"


def output_clock(name):
    if name.startswith("mem"):
        return "mclk"
    if name.startswith("cluster"):
        return "cclk"
    return "fclk"


def bench(design, outputs, guards, run_ns, seed):
    declarations, connections = nl.bench_ports(design, held=("ahb_hready",))
    reset_ns = RESET_CYCLES * CLOCK_PERIODS["fclk"]
    text = []
    add = text.append
    add("`timescale 1ns/1ps")
    add("module x_after_reset_tb;")
    add("  localparam real RESET_NS = %.3f;" % reset_ns)
    add("  localparam real RUN_NS = %.3f;" % run_ns)
    add("  int unknown [%d];" % len(outputs))
    add("  real known_since [%d];" % len(outputs))
    add("  bit released = 0;")
    add("  logic [15:0] bridged_reads [3] = '{16'h0000, 16'h1008, 16'h3004};")
    add("")
    add(declarations)
    add("  // the bus gives the slave's own ready only in its data phases, else the default slave's 1")
    add("  bit data_phase = 0;")
    add("  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;")
    add("")
    add("  %s dut (" % design.module)
    add(connections)
    add("  );")
    add("")
    add("  // clocks run from time 0")
    for clock, period in CLOCK_PERIODS.items():
        add("  always #%.4f %s = ~%s;" % (period / 2, clock, clock))
    add("")
    add("  // crossing guards start from random two-state values, as on silicon")
    add("  initial begin")
    add("    void'($urandom(%d));" % seed)
    for path, state in guards:
        add("    dut.%s.%s = $urandom_range(1, 0);" % (nl.escaped(path), state))
    add("  end")
    add("")
    add("  // each control output is sampled at its own clock")
    for index, (name, clock) in enumerate(outputs):
        add("  always @(posedge %s) if (released) begin" % clock)
        add("    if ($isunknown(%s)) begin" % name)
        add("      unknown[%d]++;" % index)
        add("      known_since[%d] = -1;" % index)
        add("    end else if (known_since[%d] < 0)" % index)
        add("      known_since[%d] = $realtime;" % index)
        add("  end")
    add("")
    add("  // reads through both register bridges, so that the crossings answer")
    add("  task automatic read_through_bridges();")
    add("    repeat (40) @(posedge fclk);")
    add("    foreach (bridged_reads[i]) begin")
    add("      int waited = 0;")
    add("      #0.1;")
    add("      ahb_hsel = 1'b1;")
    add("      ahb_htrans = 2'b10;")
    add("      ahb_haddr = bridged_reads[i];")
    add("      @(posedge fclk);")
    add("      #0.1;")
    add("      ahb_hsel = 1'b0;")
    add("      ahb_htrans = 2'b00;")
    add("      data_phase = 1;")
    add("      do @(posedge fclk); while (ahb_hreadyout !== 1'b1 && ++waited < 200);")
    add("      #0.1;")
    add("      data_phase = 0;")
    add("    end")
    add("  endtask")
    add("")
    add("  initial begin")
    add("    int bad;")
    add("    foreach (known_since[i]) known_since[i] = -1;")
    add("    ahb_hsize = 3'd2;")
    for reset in RESETS:
        add("    %s = 1'b0;" % reset)
    add("    #(RESET_NS);")
    for reset in RESETS:
        add("    %s = 1'b1;" % reset)
    add("    released = 1;")
    add("    fork")
    add("      #(RUN_NS);")
    add("      read_through_bridges();")
    add("    join")
    add("    bad = 0;")
    add('    $display("output            clock  unknown_samples  known_since_ns");')
    for index, (name, clock) in enumerate(outputs):
        add('    $display("%%-16s  %%5s  %%15d  %%14.3f", "%s", "%s", unknown[%d], known_since[%d]);'
            % (name, clock, index, index))
        add("    if (unknown[%d]) bad++;" % index)
    add('    $display("FIGURE x_control_outputs %0d", bad);')
    add("    if (bad) begin")
    add('      $display("X AFTER RESET FAIL");')
    add('      $error("control outputs unknown after reset");')
    add("    end else")
    add('      $display("X AFTER RESET PASS");')
    add("    $finish;")
    add("  end")
    add("endmodule")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="macro and clock-gate models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="command that takes a file list and a top module")
    parser.add_argument("--run-ns", type=float, default=400.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    design = nl.Netlist(args.netlist)
    cells = nl.read_liberty(args.liberty)
    modules = nl.model_files_modules(args.models)

    outputs = []
    for name, direction in design.ports.items():
        if direction == "output" and any(fnmatch.fnmatch(name, pattern) for pattern in CONTROL_OUTPUTS):
            outputs.append((name, output_clock(name)))
    outputs.sort()
    if len(outputs) != 18:
        raise nl.NetlistError("expected 16 stall outputs, ahb_hreadyout and ahb_hresp, found %d" % len(outputs))

    guards = []
    for cell, name, pins in design.instances:
        library_cell = cells.get(cell)
        if library_cell and library_cell["sequential"] and fnmatch.fnmatch(name, GUARD_FLOPS):
            guards.append((name, library_cell["sequential"]["state"]))
    if not guards:
        raise nl.NetlistError("no crossing guard flop (%s) in the netlist" % GUARD_FLOPS)
    print("%d control outputs, %d crossing guard flops started at random" % (len(outputs), len(guards)))

    models = os.path.join(args.out, "cells.v")
    nl.write_cell_models(models, design, cells, modules)
    bench_path = os.path.join(args.out, "x_after_reset_tb.sv")
    with open(bench_path, "w") as handle:
        handle.write(bench(design, outputs, guards, args.run_ns, args.seed))
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        for path in [models] + args.models + [args.netlist, bench_path]:
            handle.write(os.path.abspath(path) + "\n")

    log_path = os.path.join(args.out, "x_after_reset.log")
    status = nl.run_simulation(args.simulate, file_list, "x_after_reset_tb", log_path, args.timeout)
    log = open(log_path).read()
    table = False
    for line in log.splitlines():
        table = table or line.startswith("output ")
        if table or line.startswith(("FIGURE", "X AFTER RESET", "ERROR")):
            print(line)
        if line.startswith("FIGURE"):
            table = False
    if status is None:
        print("FAIL: the simulation ran past %d s" % args.timeout)
        return 1
    if status != 0 or "X AFTER RESET PASS" not in log:
        print("FAIL: simulation exit %d, see %s" % (status, log_path))
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (nl.NetlistError, OSError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
