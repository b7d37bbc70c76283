import argparse
import os
import re
import sys

import netlist as nl

SCAN_PERIOD = 10.0
CLOCK_PERIODS = {"mclk": 0.938, "cclk": 1.000, "fclk": 1.250}

# registers whose value must survive the unload and reload
HELD_REGISTERS = [
    ("DOMAIN_STATUS", 0x0008),
    ("EVENT_STATUS", 0x3004),
    ("STEP_STATUS", 0x3060),
    ("STOPPED", 0x3064),
    ("TRACE_STATUS", 0x4008),
    ("WRITE_ADDR", 0x400C),
    ("POST_RECORDS", 0x4010),
] + [("WRITTEN%d" % source, 0x4020 + 4 * source) for source in range(4)] \
  + [("COMPRESSOR%d_STATUS" % compressor, 0x2004 + 0x100 * compressor) for compressor in range(4)]

# one stop-enabled port per domain: cluster 0, fabric 0, memory 0
STOP_PORTS = [0, 8, 12]


def read_chains(path):
    chains = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        header = re.match(r"chain (\d+) domain (\w+) length (\d+)$", line)
        if header:
            chains.append({"index": int(header.group(1)), "domain": header.group(2),
                           "length": int(header.group(3)), "flops": []})
        elif line == "end":
            continue
        elif chains:
            chains[-1]["flops"].append(line.replace("\\", ""))
        else:
            raise nl.NetlistError("%s: flop before the first chain line" % path)
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise nl.NetlistError("chain %d lists %d flops, its header says %d"
                                  % (chain["index"], len(chain["flops"]), chain["length"]))
    return chains


def inverts(function, name, values):
    low = nl.evaluate(function, dict(values, **{name: 0}))
    high = nl.evaluate(function, dict(values, **{name: 1}))
    if low == high:
        raise nl.NetlistError("%r does not depend on %s" % (function, name))
    return low == 1


# from a scan_out bit back to its scan_in bit, through flops, buffers and inverters
def trace_chain(start, driver_of, instances, cells):
    flops = []
    inversions = 0
    net = start
    for _ in range(len(instances) + 2):
        driver = driver_of.get(net)
        if driver is None:
            raise nl.NetlistError("%s: net %s has no driver" % (start, net))
        if driver[0] == "port":
            match = re.fullmatch(r"scan_in\[(\d+)\]", driver[1])
            if not match:
                raise nl.NetlistError("%s: chain starts at port %s" % (start, driver[1]))
            return int(match.group(1)), flops[::-1], inversions
        if driver[0] == "alias":
            net = driver[1]
            continue
        name, pin = driver[1], driver[2]
        cell_name, pins = instances[name]
        cell = cells.get(cell_name)
        if cell is None:
            raise nl.NetlistError("%s: chain passes through %s (%s)" % (start, name, cell_name))
        sequential = cell["sequential"]
        if sequential and "SI" in pins:
            state = sequential["state"]
            inversions += inverts(cell["functions"][pin], state, {})
            flips = {inverts(sequential["next_state"], "SI", {"SE": 1, "D": data}) for data in (0, 1)}
            if len(flips) != 1:
                raise nl.NetlistError("%s: %s does not shift SI with SE high" % (name, cell_name))
            inversions += flips.pop()
            flops.append(name)
            net = pins["SI"][0]
            continue
        inputs = [other for other in pins if cell["pins"].get(other) == "input"]
        if sequential or len(inputs) != 1:
            raise nl.NetlistError("%s: chain passes through %s (%s)" % (start, name, cell_name))
        inversions += inverts(cell["functions"][pin], inputs[0], {})
        net = pins[inputs[0]][0]
    raise nl.NetlistError("%s: the chain loops" % start)


def sv_list(values, form="%d"):
    return "'{" + ", ".join(form % value for value in values) + "}"


def bench(design, chains, macros, records, margin, seed):
    declarations, connections = nl.bench_ports(design, held=("ahb_hready",))
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    text = []
    add = text.append
    add("`timescale 1ns/1ps")
    add("module scan_shift_tb;")
    add("  localparam int CHAINS = %d;" % count)
    add("  localparam int LONGEST = %d;" % longest)
    add("  localparam int CYCLES = LONGEST + %d;" % margin)
    add("  localparam int RECORDS = %d;" % records)
    add("  localparam real SCAN_PERIOD = %.3f;" % SCAN_PERIOD)
    add("  localparam int AHB_LIMIT = 2000;")
    add("  localparam int SEED = %d;" % seed)
    add("  localparam int REGISTERS = %d;" % len(HELD_REGISTERS))
    add("  logic [15:0] registers [REGISTERS] = %s;" % sv_list([address for _, address in HELD_REGISTERS], "16'h%04X"))
    add("  string register_names [REGISTERS] = %s;" % sv_list([name for name, _ in HELD_REGISTERS], '"%s"'))
    add("  int stop_ports [%d] = %s;" % (len(STOP_PORTS), sv_list(STOP_PORTS)))
    add("  int length [CHAINS] = %s;" % sv_list([chain["length"] for chain in chains]))
    add("  bit parity [CHAINS] = %s;" % sv_list([chain["parity"] for chain in chains]))
    add("  string domain [CHAINS] = %s;" % sv_list([chain["domain"] for chain in chains], '"%s"'))
    add("  int failures = 0;")
    add("  int enable_faults = 0;")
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

    add("  // functional clocks, which stop low")
    add("  bit running = 0;")
    for clock, period in CLOCK_PERIODS.items():
        add("  initial forever begin")
        add("    #%.4f;" % (period / 2))
        add("    if (running || %s) %s = ~%s;" % (clock, clock, clock))
        add("  end")
    add("")

    add("  // macro contents and enables")
    for index, macro in enumerate(macros):
        add("  logic [%d:0] image%d [%d];" % (macro["width"] - 1, index, macro["depth"]))
    add("")
    add("  task automatic fill_macros();")
    for index, macro in enumerate(macros):
        words = (macro["width"] + 31) // 32
        add("    for (int a = 0; a < %d; a++) dut.%s.%s[a] = {%s};"
            % (macro["depth"], macro["path"], macro["array"], ", ".join(["$urandom"] * words)))
    add("  endtask")
    add("")
    add("  task automatic snapshot_macros();")
    for index, macro in enumerate(macros):
        add("    for (int a = 0; a < %d; a++) image%d[a] = dut.%s.%s[a];"
            % (macro["depth"], index, macro["path"], macro["array"]))
    add("  endtask")
    add("")
    add("  function automatic int changed_words();")
    add("    int changed = 0;")
    for index, macro in enumerate(macros):
        add("    for (int a = 0; a < %d; a++) if (dut.%s.%s[a] !== image%d[a]) changed++;"
            % (macro["depth"], macro["path"], macro["array"], index))
    add("    return changed;")
    add("  endfunction")
    add("")
    add("  task automatic check_enables();")
    for macro in macros:
        for pin in macro["enables"]:
            add("    if (dut.%s.%s !== 1'b0) enable_faults++;" % (macro["path"], pin))
    add("  endtask")
    add("")
    banks = [macro for macro in macros if macro["bank"] is not None]
    add("  function automatic logic [63:0] trace_word(int address);")
    add("    case (address %% %d)" % max(len(banks), 1))
    for macro in banks:
        add("      %d: return dut.%s.%s[address / %d];" % (macro["bank"], macro["path"], macro["array"], len(banks)))
    add("      default: return 'x;")
    add("    endcase")
    add("  endfunction")
    add("")

    add(BENCH_BODY)
    add("endmodule")
    return "\n".join(text) + "\n"


BENCH_BODY = r"""
  // one scan clock into all three clock ports
  task automatic scan_cycle(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] sample);
    scan_in = value;
    #(SCAN_PERIOD / 2);
    sample = scan_out;
    mclk = 1'b1;
    cclk = 1'b1;
    fclk = 1'b1;
    check_enables();
    #(SCAN_PERIOD / 2);
    mclk = 1'b0;
    cclk = 1'b0;
    fclk = 1'b0;
  endtask

  task automatic fail(string message);
    failures++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // AHB-Lite, one transfer at a time
  task automatic ahb(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(posedge fclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    @(posedge fclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    data_phase = 1;
    do @(posedge fclk); while (ahb_hreadyout !== 1'b1 && ++waited < AHB_LIMIT);
    read_data = ahb_hrdata;
    #0.1;
    data_phase = 0;
    if (waited >= AHB_LIMIT)
      fail($sformatf("AHB access to 0x%04h never completed", address));
    else if (ahb_hresp !== 1'b0)
      fail($sformatf("AHB access to 0x%04h got ERROR", address));
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ahb(1'b1, address, data, ignored);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    ahb(1'b0, address, 32'h0, data);
  endtask

  // pattern through every chain
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  task automatic shift_pattern();
    int changed;
    int failing = 0;
    fill_macros();
    snapshot_macros();
    for (int k = 0; k < CYCLES; k++) begin
      for (int c = 0; c < CHAINS; c++)
        sent[k][c] = $urandom_range(1, 0);
      scan_cycle(sent[k], seen[k]);
    end
    $display("chain  domain  length  parity  compared  wrong  unknown");
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      wrong[c] = 0;
      unknown[c] = 0;
      for (int k = length[c]; k < CYCLES; k++) begin
        compared[c]++;
        if ($isunknown(seen[k][c]))
          unknown[c]++;
        else if (seen[k][c] !== (sent[k - length[c]][c] ^ parity[c]))
          wrong[c]++;
      end
      $display("%5d  %6s  %6d  %6d  %8d  %5d  %7d", c, domain[c], length[c], parity[c], compared[c], wrong[c], unknown[c]);
      if (wrong[c] || unknown[c]) begin
        failing++;
        fail($sformatf("chain %0d does not shift its pattern", c));
      end
    end
    $display("FIGURE scan_chains_failing %0d", failing);
    changed = changed_words();
    $display("FIGURE shift_macro_words_changed %0d", changed);
    if (changed)
      fail("a shift changed the trace banks or FIFO macros");
  endtask

  // stop, unload, reload and read back
  logic [31:0] held_before [REGISTERS];
  logic [31:0] held_after [REGISTERS];
  logic [63:0] trace_before [RECORDS];
  logic [63:0] trace_after [RECORDS];
  logic [CHAINS-1:0] unloaded [CYCLES];

  task automatic read_state(output logic [31:0] held [REGISTERS], output logic [63:0] trace [RECORDS]);
    logic [31:0] low;
    logic [31:0] high;
    for (int r = 0; r < REGISTERS; r++)
      read_register(registers[r], held[r]);
    write_register(16'h4040, 32'h0);
    for (int a = 0; a < RECORDS; a++) begin
      read_register(16'h4044, low);
      read_register(16'h4048, high);
      trace[a] = {high, low};
    end
  endtask

  task automatic stop_and_read_back();
    logic [31:0] status;
    logic [CHAINS-1:0] ignored;
    logic [CHAINS-1:0] reload;
    logic [15:0] stalls_before;
    int waited;
    int changed;
    int differ;
    int backdoor;

    scan_en = 1'b0;
    scan_in = '0;
    mrst_n = 1'b0;
    crst_n = 1'b0;
    frst_n = 1'b0;
    running = 1;
    #20;
    mrst_n = 1'b1;
    crst_n = 1'b1;
    frst_n = 1'b1;
    repeat (40) @(posedge fclk);

    foreach (stop_ports[i])
      write_register(16'h1000 + 16'h100 * stop_ports[i], 32'h2);
    write_register(16'h4000, 32'h1);
    write_register(16'h3000, 32'h4);
    waited = 0;
    do begin
      read_register(16'h4008, status);
      waited++;
    end while (status[0] !== 1'b1 && waited < 200);
    if (status[0] !== 1'b1)
      fail($sformatf("the trace did not freeze after the stop (TRACE_STATUS 0x%08h)", status));
    read_state(held_before, trace_before);
    stalls_before = {mem3_stall, mem2_stall, mem1_stall, mem0_stall, fabric3_stall, fabric2_stall, fabric1_stall,
                     fabric0_stall, cluster7_stall, cluster6_stall, cluster5_stall, cluster4_stall, cluster3_stall,
                     cluster2_stall, cluster1_stall, cluster0_stall};

    backdoor = 0;
    for (int a = 0; a < RECORDS; a++)
      if (trace_before[a] !== trace_word(a))
        backdoor++;
    $display("FIGURE readback_against_banks %0d", backdoor);
    if (backdoor)
      fail("trace read-back before the scan differs from the bank contents");

    // clocks stop, then scan_en rises
    running = 0;
    #5;
    snapshot_macros();
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    for (int k = 0; k < CYCLES; k++)
      scan_cycle('0, unloaded[k]);
    for (int k = 0; k < CYCLES; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        int from;
        from = k - (CYCLES - length[c]);
        reload[c] = from >= 0 ? unloaded[from][c] ^ parity[c] : 1'b0;
      end
      scan_cycle(reload, ignored);
    end
    #(SCAN_PERIOD);
    scan_en = 1'b0;
    #(SCAN_PERIOD);
    changed = changed_words();
    $display("FIGURE unload_macro_words_changed %0d", changed);
    if (changed)
      fail("the unload and reload changed the trace banks or FIFO macros");
    running = 1;

    repeat (4) @(posedge fclk);
    if ({mem3_stall, mem2_stall, mem1_stall, mem0_stall, fabric3_stall, fabric2_stall, fabric1_stall,
         fabric0_stall, cluster7_stall, cluster6_stall, cluster5_stall, cluster4_stall, cluster3_stall,
         cluster2_stall, cluster1_stall, cluster0_stall} !== stalls_before)
      fail("stall outputs changed across the scan");
    read_state(held_after, trace_after);
    differ = 0;
    for (int r = 0; r < REGISTERS; r++)
      if (held_after[r] !== held_before[r]) begin
        differ++;
        fail($sformatf("%s was 0x%08h before the scan and 0x%08h after", register_names[r], held_before[r], held_after[r]));
      end
    for (int a = 0; a < RECORDS; a++)
      if (trace_after[a] !== trace_before[a]) begin
        differ++;
        fail($sformatf("trace record %0d was 0x%016h before the scan and 0x%016h after", a, trace_before[a], trace_after[a]));
      end
    $display("FIGURE readback_differences %0d", differ);
    $display("stop state: TRACE_STATUS 0x%08h WRITE_ADDR 0x%08h EVENT_STATUS 0x%08h STOPPED 0x%08h stalls 0x%04h",
             held_before[4], held_before[5], held_before[1], held_before[3], stalls_before);
  endtask

  initial begin
    void'($urandom(SEED));
    mrst_n = 1'b1;
    crst_n = 1'b1;
    frst_n = 1'b1;
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    shift_pattern();
    stop_and_read_back();
    $display("FIGURE macro_enable_faults %0d", enable_faults);
    if (enable_faults)
      fail("a macro enable was not held low while scan_en was high");
    if (failures) begin
      $display("SCAN SHIFT FAIL (%0d errors)", failures);
      $error("scan shift check failed");
    end else
      $display("SCAN SHIFT PASS");
    $finish;
  end
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="macro and clock-gate models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="command that takes a file list and a top module")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--records", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    design = nl.Netlist(args.netlist)
    cells = nl.read_liberty(args.liberty)
    modules = nl.model_files_modules(args.models)
    memories = {}
    for path in args.models:
        memories.update(nl.module_memories(path))

    # chains as the netlist stitches them
    driver_of = nl.drivers(design, cells, modules)
    instances = {name: (cell, pins) for cell, name, pins in design.instances}
    listed = {chain["index"]: chain for chain in read_chains(args.chains)}
    outputs = design.port_bits("scan_out")
    if len(listed) != len(outputs):
        raise nl.NetlistError("%d chains listed, the netlist has %d scan outputs" % (len(listed), len(outputs)))
    chains = []
    for bit in outputs:
        index = int(re.search(r"\[(\d+)\]", bit).group(1))
        start, flops, inversions = trace_chain(bit, driver_of, instances, cells)
        chain = listed.get(index)
        if chain is None or start != index:
            raise nl.NetlistError("scan_out[%d] is reached from scan_in[%d]" % (index, start))
        if flops != chain["flops"]:
            first = next(position for position, (a, b) in enumerate(zip(flops + [None], chain["flops"] + [None])) if a != b)
            raise nl.NetlistError("chain %d differs from the chain list at flop %d" % (index, first))
        chain["parity"] = inversions % 2
        chains.append(chain)
    chains.sort(key=lambda chain: chain["index"])
    print("%d chains traced in the netlist, %d flops" % (len(chains), sum(chain["length"] for chain in chains)))

    # macros of the netlist
    macros = []
    for cell, name, pins in design.instances:
        if cell in memories:
            array, width, depth = memories[cell]
            enables = [pin for pin, (direction, bits) in modules[cell].items()
                       if direction == "input" and bits == 1 and "clk" not in pin]
            bank = re.search(r"banks\[(\d+)\]", name)
            macros.append({"path": nl.escaped(name), "array": array, "width": width, "depth": depth,
                           "enables": enables, "bank": int(bank.group(1)) if bank else None})
    if not macros:
        raise nl.NetlistError("the netlist holds no macro with a model")
    print("%d macros, %d of them trace banks" % (len(macros), sum(macro["bank"] is not None for macro in macros)))

    models = os.path.join(args.out, "cells.v")
    nl.write_cell_models(models, design, cells, modules)
    bench_path = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench_path, "w") as handle:
        handle.write(bench(design, chains, macros, args.records, args.margin, args.seed))
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        for path in [models] + args.models + [args.netlist, bench_path]:
            handle.write(os.path.abspath(path) + "\n")

    log_path = os.path.join(args.out, "scan_shift.log")
    status = nl.run_simulation(args.simulate, file_list, "scan_shift_tb", log_path, args.timeout)
    log = open(log_path).read()
    for line in log.splitlines():
        if line.startswith(("FIGURE", "chain ", "ERROR", "stop state", "SCAN SHIFT")) or re.match(r"\s+\d+\s+\w+clk", line):
            print(line)
    if status is None:
        print("FAIL: the simulation ran past %d s" % args.timeout)
        return 1
    if status != 0 or "SCAN SHIFT PASS" not in log:
        print("FAIL: simulation exit %d, see %s" % (status, log_path))
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (nl.NetlistError, OSError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
