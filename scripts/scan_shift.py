#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOP_MODEL = os.path.join(ROOT, "scripts", "scan_shift_cells.v")
MACRO_MODELS = os.path.join(ROOT, "tb", "models", "*.sv")
KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

SCAN_ENABLE = "scan_en"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
RESETS = ("rst_core_n", "rst_fabric_n")  # active low
RESET_CYCLES = 16
SETTLE_CYCLES = 8
PERIOD_NS = 10  # 100 MHz shift
SNAPSHOTS = 8
PATTERN_RUNS = [0] * 32 + [1] * 32 + [0, 1] * 8

SCAN_FLOP = re.compile(r"^SDFH")
THROUGH_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SHIFT_PINS = ("SI", "SE", "CLK")
CELL_TYPE = re.compile(r"(?m)^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(?:L|R|SL)(?=\s)")


class CheckError(Exception):
    pass


def base_name(cell):
    return cell.split("_ASAP7_75t_")[0]


# The kit ships RVT models only, and the threshold flavours share their function.
def model_name(cell):
    if "_ASAP7_75t_" not in cell:
        return cell
    if SCAN_FLOP.match(cell):
        return "scan_flop"
    return base_name(cell) + "_ASAP7_75t_R"


# CELL MODELS
def kit_models(directory):
    files = []
    for group in KIT_GROUPS:
        found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if not found:
            raise CheckError(f"no {group} cell model in {directory}")
        files.append(found[-1])
    empty = os.path.join(directory, "empty.v")
    if not os.path.isfile(empty):
        raise CheckError(f"no model of the physical-only cells in {directory}")
    return files + [empty]


def cell_model_folder(folder):
    if folder:
        return folder
    if not os.environ.get("FLOW_HOME"):
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")


def model_outputs(files):
    outputs = {}
    for path in files:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            names = set()
            for group in re.findall(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)", body):
                names.update(name.strip() for name in group.split(","))
            outputs[module] = names - {"input", "output", "inout"}
    return outputs


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:])
  | (?P<other>.)
""", re.S | re.X)


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.module = None
        self.ports = {}  # name: (direction, msb, lsb)
        self.instances = {}  # name: (cell, {pin: [net]}, (start, end))
        self.assigns = []  # (target, source)
        self.parse()
        self.drivers = {}  # net: [(kind, name, pin)]

    def line_of(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def statements(self):
        tokens = []
        start = 0
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment", "attribute"):
                continue
            if kind == "other":
                raise CheckError(f"{self.path} line {self.line_of(match.start())}: unparsed character {match.group()!r}")
            if not tokens:
                start = match.start()
                if match.group() == "endmodule":
                    yield start, match.end(), [(kind, "endmodule")]
                    continue
            if kind == "symbol" and match.group() == ";":
                yield start, match.end(), tokens
                tokens = []
                continue
            tokens.append((kind, match.group()))
        if tokens:
            raise CheckError(f"{self.path} line {self.line_of(start)}: statement without an end")

    def parse(self):
        modules = 0
        for start, end, tokens in self.statements():
            try:
                self.statement(tokens, (start, end))
            except (IndexError, ValueError, CheckError) as error:
                words = " ".join(text for _, text in tokens[:8])
                raise CheckError(f"{self.path} line {self.line_of(start)}: unparsed statement '{words} ...' ({error})") from None
            if tokens[0][1] == "module":
                modules += 1
        if modules != 1:
            raise CheckError(f"{self.path} holds {modules} modules, not one flat block")

    def statement(self, tokens, span):
        kind, word = tokens[0]
        if word == "module":
            self.module = tokens[1][1]
            return
        if word == "endmodule":
            return
        if word in ("input", "output", "inout", "wire"):
            position = 1
            msb = lsb = None
            if tokens[1][1] == "[":
                msb, lsb = int(tokens[2][1]), int(tokens[4][1])
                if tokens[3][1] != ":" or tokens[5][1] != "]":
                    raise CheckError("bad range")
                position = 6
            names = [text for _, text in tokens[position::2]]
            if any(text != "," for _, text in tokens[position + 1::2]):
                raise CheckError("bad name list")
            if word != "wire":
                for name in names:
                    self.ports[name] = (word, msb, lsb)
            return
        if word == "assign":
            equal = [text for _, text in tokens].index("=")
            left, end = self.expression(tokens, 1)
            right, last = self.expression(tokens, equal + 1)
            if end != equal or last != len(tokens) or len(left) != len(right):
                raise CheckError("bad assign")
            self.assigns.extend(zip(left, right))
            return
        if kind in ("name", "escaped"):
            self.instance(tokens, span)
            return
        raise CheckError("unknown statement")

    def expression(self, tokens, position):
        kind, text = tokens[position]
        if text == "{":
            nets = []
            position += 1
            while True:
                part, position = self.expression(tokens, position)
                nets.extend(part)
                if tokens[position][1] == "}":
                    return nets, position + 1
                if tokens[position][1] != ",":
                    raise CheckError("bad concatenation")
                position += 1
        if kind == "number":
            return [text], position + 1
        if kind not in ("name", "escaped"):
            raise CheckError(f"unexpected {text}")
        position += 1
        if position < len(tokens) and tokens[position][1] == "[":
            if tokens[position + 2][1] == ":":
                select = f"{tokens[position + 1][1]}:{tokens[position + 3][1]}"
                position += 5
            else:
                select = tokens[position + 1][1]
                position += 3
            if tokens[position - 1][1] != "]":
                raise CheckError("bad select")
            return [f"{text}[{select}]"], position
        return [text], position

    def instance(self, tokens, span):
        cell = tokens[0][1]
        name = tokens[1][1]
        if tokens[1][0] not in ("name", "escaped") or tokens[2][1] != "(" or tokens[-1][1] != ")":
            raise CheckError("bad instance")
        instance = name[1:] if name.startswith("\\") else name
        if instance in self.instances:
            raise CheckError(f"instance {instance} appears twice")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position][1] != "." or tokens[position + 2][1] != "(":
                raise CheckError("bad pin connection")
            pin = tokens[position + 1][1]
            position += 3
            nets = []
            if tokens[position][1] != ")":
                nets, position = self.expression(tokens, position)
            if tokens[position][1] != ")":
                raise CheckError("bad pin connection")
            position += 1
            if tokens[position][1] == ",":
                position += 1
            pins[pin] = nets
        self.instances[instance] = (cell, pins, span)

    def bits(self, name):
        _, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def connect(self, outputs):
        self.outputs = outputs
        missing = sorted({cell for cell, _, _ in self.instances.values() if model_name(cell) not in outputs})
        if missing:
            raise CheckError(f"no simulation model for {', '.join(missing[:6])}")
        for name, (direction, _, _) in self.ports.items():
            if direction == "input":
                for bit in self.bits(name):
                    self.drivers.setdefault(bit, []).append(("port", bit, None))
        for target, source in self.assigns:
            self.drivers.setdefault(target, []).append(("assign", source, None))
        for name, (cell, pins, _) in self.instances.items():
            for pin in outputs[model_name(cell)] & pins.keys():
                for net in pins[pin]:
                    self.drivers.setdefault(net, []).append(("cell", name, pin))

    def inputs(self, name):
        cell, pins, _ = self.instances[name]
        return [pin for pin in pins if pin not in self.outputs[model_name(cell)]]

    def is_scan_flop(self, name):
        return SCAN_FLOP.match(base_name(self.instances[name][0])) is not None

    def pin(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    # Follow a net back through buffers, inverters and assigns to a scan flop or a port.
    def trace(self, net):
        cells = []
        for _ in range(1000):
            if net is None:
                return None, cells, "an unconnected pin"
            if net[0].isdigit():
                return None, cells, f"the constant {net}"
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, cells, f"net {net}, which has {len(drivers)} drivers"
            kind, name, pin = drivers[0]
            if kind == "port":
                return name, cells, None
            if kind == "assign":
                net = name
                continue
            cell = self.instances[name][0]
            if self.is_scan_flop(name) and pin == "QN":
                return name, cells, None
            if THROUGH_CELL.match(base_name(cell)) and pin == "Y":
                cells.append(cell)
                net = self.pin(name, "A")
                continue
            return name, cells, f"net {net}, driven by {cell} {name}"
        return None, cells, "a loop of buffers"

    # Cells that can change what the given chains shift: the fan-in of their flops' SI, SE
    # and CLK pins and of their scan outputs. D pins and clock gate enables are left open, so
    # they read as unknown and a flop or gate that is not forced by scan_en fails.
    def shift_cone(self, flops, outputs):
        keep = set()
        work = list(outputs)
        for name in flops:
            keep.add(name)
            for pin in SHIFT_PINS:
                work.extend(self.instances[name][1].get(pin, []))
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for kind, name, _ in self.drivers.get(net, []):
                if kind == "assign":
                    work.append(name)
                elif kind == "cell" and name not in keep:
                    keep.add(name)
                    cell, pins, _ = self.instances[name]
                    if self.is_scan_flop(name):
                        inputs = SHIFT_PINS
                    elif CLOCK_GATE.match(base_name(cell)):
                        inputs = [pin for pin in self.inputs(name) if pin != "ENA"]
                    else:
                        inputs = self.inputs(name)
                    for pin in inputs:
                        work.extend(pins.get(pin, []))
        return keep

    def write_cone(self, keep, path):
        parts = []
        position = 0
        for name, (_, _, (start, end)) in self.instances.items():
            if name not in keep:
                parts.append(self.text[position:start])
                position = end
        parts.append(self.text[position:])
        text, count = CELL_TYPE.subn(lambda match: match.group(1) + model_name(match.group(2) + "_ASAP7_75t_R"), "".join(parts))
        expected = sum(1 for name in keep if "_ASAP7_75t_" in self.instances[name][0])
        if count != expected:
            raise CheckError(f"{count} of {expected} kit cells could be mapped to their models")
        with open(path, "w") as handle:
            handle.write(text)


# CHAIN TABLE
def read_chains(path):
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "clock", "instance"]:
        raise CheckError(f"{path} does not start with the header chain, position, clock, instance")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2] or not fields[3]:
            raise CheckError(f"{path} line {number} is not understood: {line!r}")
        chain, position = int(fields[0]), int(fields[1])
        entries = chains.setdefault(chain, [])
        if position != len(entries):
            raise CheckError(f"{path} line {number}: chain {chain} position {position} follows position {len(entries) - 1}")
        entries.append((fields[2], fields[3].replace("\\", "")))
    if not chains:
        raise CheckError(f"{path} lists no chain")
    result = {}
    for chain in sorted(chains):
        clocks = {clock for clock, _ in chains[chain]}
        if len(clocks) != 1:
            raise CheckError(f"{path}: chain {chain} lists the clocks {', '.join(sorted(clocks))}")
        result[chain] = (clocks.pop(), [instance for _, instance in chains[chain]])
    return result


# STRUCTURE
def check_ports(netlist, chains):
    for name in (SCAN_ENABLE, SCAN_IN, SCAN_OUT, *RESETS, *sorted({clock for clock, _ in chains.values()})):
        if name not in netlist.ports:
            raise CheckError(f"the netlist has no port {name}")
    for port in (SCAN_IN, SCAN_OUT):
        width = len(netlist.bits(port))
        if max(chains) >= width or netlist.ports[port][1] is None or min(netlist.ports[port][1:]) != 0:
            raise CheckError(f"{port} does not have a bit for each of chains 0 to {max(chains)}")


def check_structure(netlist, chains, faults):
    listed = {}
    for chain, (_, flops) in chains.items():
        for position, instance in enumerate(flops):
            if instance in listed:
                raise CheckError(f"{instance} is listed at chain {listed[instance][0]} position {listed[instance][1]} and again at chain {chain} position {position}")
            listed[instance] = (chain, position)
            if instance not in netlist.instances:
                raise CheckError(f"chain {chain} position {position}: {instance} is not in the netlist")
            if not netlist.is_scan_flop(instance):
                raise CheckError(f"chain {chain} position {position}: {instance} is a {netlist.instances[instance][0]}, not a scan flop")
    unlisted = sorted(name for name in netlist.instances if netlist.is_scan_flop(name) and name not in listed)
    if unlisted:
        raise CheckError(f"{len(unlisted)} scan flops are on no chain of the table, the first {unlisted[0]}")

    # Parity of each flop's state against the pattern bit that it holds, and of the output.
    parities = {}
    for chain, (_, flops) in chains.items():
        inversions = 0
        buffers = 0
        parity = []
        previous = f"{SCAN_IN}[{chain}]"
        for position, instance in enumerate(flops + [None]):
            if instance is None:
                net = place = f"{SCAN_OUT}[{chain}]"
            else:
                net = netlist.pin(instance, "SI")
                place = f"SI of position {position} ({instance})"
            source, cells, problem = netlist.trace(net)
            inverters = sum(1 for cell in cells if INVERTING_CELL.match(cell))
            inversions += inverters
            buffers += len(cells) - inverters
            if problem or source != previous:
                faults.append(f"FAIL chain {chain} structure: {place} is fed from {problem or source}, not from {previous}")
            if instance is not None:
                inversions += 1
                parity.append(inversions % 2)
                previous = instance
        parities[chain] = (parity, inversions, buffers)
    return parities


# BENCH
def make_patterns(chains, seed):
    patterns = {}
    for clock in sorted({clock for clock, _ in chains.values()}):
        longest = max(len(flops) for chain_clock, flops in chains.values() if chain_clock == clock)
        cycles = 2 * longest + len(PATTERN_RUNS)
        for chain, (chain_clock, _) in chains.items():
            if chain_clock == clock:
                generator = random.Random(seed * 1000 + chain)
                patterns[chain] = PATTERN_RUNS + [generator.getrandbits(1) for _ in range(cycles - len(PATTERN_RUNS))]
    return patterns


def clock_order(chains):
    clocks = []
    for clock, _ in chains.values():
        if clock not in clocks:
            clocks.append(clock)
    return clocks


def phase_cycles(chains, patterns, clock):
    return max(len(patterns[chain]) for chain, (chain_clock, _) in chains.items() if chain_clock == clock)


def write_bench(netlist, chains, patterns, work):
    clocks = clock_order(chains)
    width = len(netlist.bits(SCAN_IN))
    half = PERIOD_NS // 2
    all_high = " ".join(f"{clock} = 1;" for clock in clocks)
    all_low = " ".join(f"{clock} = 0;" for clock in clocks)

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  event snapshot;", "  integer snapshot_file;", "  integer output_file;", "  integer cycle;", f"  reg [{width - 1}:0] active;"]
    connections = []
    for name, (direction, msb, lsb) in netlist.ports.items():
        vector = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  reg {vector}{name} = 0;" if direction == "input" else f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    for index, clock in enumerate(clocks):
        lines.append(f"  reg [{width - 1}:0] pattern_{index} [0:{phase_cycles(chains, patterns, clock) - 1}];")
    lines += ["", f"  {netlist.module} dut (", ",\n".join(connections), "  );", ""]

    lines.append("  initial begin")
    lines.append(f'    if (!$value$plusargs("active=%h", active)) active = {{{width}{{1\'b1}}}};')
    lines.append('    output_file = $fopen("scan_out.txt", "w");')
    lines.append('    snapshot_file = $fopen("snapshot.txt", "w");')
    for index, clock in enumerate(clocks):
        lines.append(f'    $readmemb("../pattern_{clock}.mem", pattern_{index});')
    lines.append("")
    lines.append("    // RESET PULSE")
    lines.append(f"    repeat ({RESET_CYCLES}) begin #{half} {all_high} #{half} {all_low} end")
    lines.append("    " + " ".join(f"{reset} = 1;" for reset in RESETS))
    lines.append(f"    repeat ({SETTLE_CYCLES}) begin #{half} {all_high} #{half} {all_low} end")
    lines.append(f"    #1 {SCAN_ENABLE} = 1;")
    for index, clock in enumerate(clocks):
        cycles = phase_cycles(chains, patterns, clock)
        lines.append("")
        lines.append(f"    // SHIFT ON {clock.upper()}")
        lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
        lines.append(f"      {SCAN_IN} = pattern_{index}[cycle] & active;")
        lines.append(f"      #{half - 1} {clock} = 1;")
        lines.append(f"      #{half} {clock} = 0;")
        lines.append(f'      #1 $fwrite(output_file, "{clock} %0d %b\\n", cycle, {SCAN_OUT});')
        lines.append(f"      if (cycle >= {cycles - SNAPSHOTS}) begin")
        lines.append(f'        $fwrite(snapshot_file, "snapshot {clock} %0d\\n", cycle);')
        lines.append("        -> snapshot;")
        lines.append("      end")
        lines.append("    end")
    lines += ["", "    #1 $fclose(output_file);", "    $fclose(snapshot_file);", '    $display("SHIFT DONE");', "    $finish;", "  end", "endmodule"]
    with open(os.path.join(work, "scan_shift_tb.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for clock in clocks:
        with open(os.path.join(work, f"pattern_{clock}.mem"), "w") as handle:
            for cycle in range(phase_cycles(chains, patterns, clock)):
                word = ["0"] * width
                for chain, (chain_clock, _) in chains.items():
                    if chain_clock == clock:
                        word[width - 1 - chain] = str(patterns[chain][cycle])
                handle.write("".join(word) + "\n")
    return clocks, width


# Icarus spends its time on the clock edges of every flop that it holds, so the chains are
# shared out over simulations side by side, each holding the shift cone of its own chains.
def make_groups(chains, jobs):
    groups = [[] for _ in range(max(1, min(jobs, len(chains))))]
    for chain in sorted(chains, key=lambda chain: -len(chains[chain][1])):
        smallest = min(groups, key=lambda group: sum(len(chains[member][1]) for member in group))
        smallest.append(chain)
    return [sorted(group) for group in groups]


def run_all(commands, deadline):
    processes = []
    for command, folder, log in commands:
        handle = open(os.path.join(folder, log), "w")
        processes.append((subprocess.Popen(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT), handle, command[0], folder, log))
    problems = []
    try:
        for process, handle, tool, folder, log in processes:
            try:
                process.wait(timeout=max(1, deadline - time.monotonic()))
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
                problems.append(f"{tool} timed out, see {folder}/{log}")
            else:
                if process.returncode != 0:
                    with open(os.path.join(folder, log)) as tail:
                        last = [line for line in tail.read().splitlines() if "sorry: ifnone" not in line][-3:]
                    problems.append(f"{tool} exited with {process.returncode}, see {folder}/{log}: " + " | ".join(last))
    finally:
        for process, handle, _, _, _ in processes:
            if process.poll() is None:
                process.kill()
                process.wait()
            handle.close()
    if problems:
        raise CheckError("; ".join(problems))


# The scan flop model against the kit's SDFHx1, from each state, for every input value with a clean clock.
FLOP_BENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  event snapshot;
  integer snapshot_file;
  integer state;
  integer inputs;
  integer mismatches = 0;
  reg CLK = 0;
  reg D = 0;
  reg SE = 1;
  reg SI = 0;
  wire reference;
  wire model;

  SDFHx1_ASAP7_75t_R u_reference (.QN(reference), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  scan_flop u_model (.QN(model), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  function level(input integer code);
    level = code == 0 ? 1'b0 : code == 1 ? 1'b1 : 1'bx;
  endfunction

  task compare;
    if (reference !== model) begin
      mismatches = mismatches + 1;
      $display("MISMATCH at %0t: D %b SE %b SI %b CLK %b, kit QN %b, model QN %b", $time, D, SE, SI, CLK, reference, model);
    end
  endtask

  initial begin
    for (state = 0; state < 3; state = state + 1)
      for (inputs = 0; inputs < 27; inputs = inputs + 1) begin
        SE = 1; SI = level(state); D = 0;
        #2 CLK = 1;
        #2 CLK = 0;
        #1 compare;
        D = level(inputs % 3); SE = level(inputs / 3 % 3); SI = level(inputs / 9);
        #2 compare;
        CLK = 1;
        #2 compare;
        D = ~D; SI = ~SI;
        #2 compare;
        CLK = 0;
        #2 compare;
      end
    $display("MODEL DONE %0d", mismatches);
    $finish;
  end
endmodule
"""


def check_flop_model(models, work, deadline):
    folder = os.path.join(work, "flop_model")
    os.makedirs(folder)
    with open(os.path.join(folder, "flop_bench.v"), "w") as handle:
        handle.write(FLOP_BENCH)
    run_all([(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "flop.vvp", "flop_bench.v", FLOP_MODEL] + models, folder, "compile.log")], deadline)
    run_all([(["vvp", "-n", "flop.vvp"], folder, "flop.log")], deadline)
    with open(os.path.join(folder, "flop.log")) as handle:
        lines = handle.read().splitlines()
    if "MODEL DONE 0" not in lines:
        found = [line for line in lines if line.startswith("MISMATCH")]
        raise CheckError(f"scan_flop differs from the kit's SDFHx1 in {len(found)} steps" + (f", the first {found[0]}" if found else ", or its check did not finish"))


def simulate(netlist, chains, groups, work, libraries, deadline):
    folders = []
    for index, group in enumerate(groups):
        folder = os.path.join(work, f"group_{index}")
        os.makedirs(folder)
        flops = [flop for chain in group for flop in chains[chain][1]]
        keep = netlist.shift_cone(flops, [f"{SCAN_OUT}[{chain}]" for chain in group])
        netlist.write_cone(keep, os.path.join(folder, "netlist.v"))
        print(f"group {index}: chains {', '.join(str(chain) for chain in group)}, {len(keep)} cells in the shift cone")
        folders.append(folder)
    bench = os.path.join(work, "scan_shift_tb.v")
    run_all([(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "shift.vvp", bench, FLOP_MODEL, "netlist.v"] + libraries, folder, "compile.log")
             for folder in folders], deadline)
    compiled = time.monotonic()
    run_all([(["vvp", "-n", "shift.vvp", f"+active={sum(1 << chain for chain in group):x}"], folder, "shift.log")
             for group, folder in zip(groups, folders)], deadline)
    for folder in folders:
        with open(os.path.join(folder, "shift.log")) as handle:
            if "SHIFT DONE" not in handle.read():
                raise CheckError(f"the simulation in {folder} stopped early")
    return folders, compiled


# RESULTS
def read_outputs(path, width, clocks):
    outputs = {clock: [] for clock in clocks}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in outputs or fields[1] != str(len(outputs[fields[0]])) or len(fields[2]) != width:
                raise CheckError(f"{path} line {number} is not understood: {line.strip()!r}")
            outputs[fields[0]].append(fields[2])
    return outputs


def read_snapshots(path, prefix):
    snapshots = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").rsplit(" ", 1)
            if line.startswith("snapshot "):
                _, clock, cycle = line.split()
                snapshots.append((clock, int(cycle), {}))
            elif len(fields) == 2 and fields[0].startswith(prefix) and snapshots:
                snapshots[-1][2][fields[0][len(prefix):]] = fields[1]
            else:
                raise CheckError(f"{path} line {number} is not understood: {line.strip()!r}")
    return snapshots


def judge(chain, chains, patterns, parities, outputs, snapshots, width, faults):
    clock, flops = chains[chain]
    length = len(flops)
    parity, inversions, buffers = parities[chain]
    pattern = patterns[chain]
    stream = outputs[clock]
    if len(stream) != len(pattern):
        raise CheckError(f"chain {chain}: {len(stream)} of {len(pattern)} shift cycles were recorded")

    # Output stream
    wrong = []
    for cycle in range(length - 1, len(pattern)):
        got = stream[cycle][width - 1 - chain].lower()
        expected = str(pattern[cycle - length + 1] ^ (inversions % 2))
        if got != expected:
            wrong.append((cycle, expected, got))
    bits = len(pattern) - length + 1
    if wrong:
        cycle, expected, got = wrong[0]
        unknown = sum(1 for _, _, value in wrong if value not in "01")
        faults.append(f"FAIL chain {chain} shift: {len(wrong)} of {bits} bits wrong, {unknown} of them unknown, "
                      f"the first at cycle {cycle} on {clock}: expected {expected}, got {got}")

    # Flop states
    taken = [(cycle, states) for snapshot_clock, cycle, states in snapshots if snapshot_clock == clock]
    if len(taken) != SNAPSHOTS:
        raise CheckError(f"chain {chain}: {len(taken)} of {SNAPSHOTS} state snapshots were recorded")
    for cycle, states in taken:
        wrong = [(position, instance, states.get(instance, "missing").lower(), str(pattern[cycle - position] ^ parity[position]))
                 for position, instance in enumerate(flops)]
        wrong = [entry for entry in wrong if entry[2] != entry[3]]
        if wrong:
            position, instance, got, expected = wrong[0]
            faults.append(f"FAIL chain {chain} order: {len(wrong)} of {length} flops wrong after cycle {cycle} on {clock}, "
                          f"the first at position {position} ({instance}): expected {expected}, got {got}")
            break
    return bits, f"chain {chain} on {clock}: {length} flops, {buffers} buffers and {inversions - length} inverters on its path, {bits} bits out"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate-level netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the same run")
    parser.add_argument("--work", default="build/scan_shift", help="folder for the bench, logs and results, emptied first")
    parser.add_argument("--cell-models", help="the kit's cell models, by default under $FLOW_HOME/platforms/asap7/verilog/stdcell")
    parser.add_argument("--jobs", type=int, default=3, help="simulations run side by side, one core each")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=900, help="seconds for the whole check")
    arguments = parser.parse_args()

    started = time.monotonic()
    deadline = started + arguments.timeout
    faults = []
    summary = []
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")
        for path in (arguments.netlist, arguments.chains):
            if not os.path.isfile(path):
                raise CheckError(f"{path} does not exist")
        models = kit_models(cell_model_folder(arguments.cell_models))
        macros = sorted(glob.glob(MACRO_MODELS))
        if not macros:
            raise CheckError(f"no macro models match {MACRO_MODELS}")

        chains = read_chains(arguments.chains)
        netlist = Netlist(arguments.netlist)
        netlist.connect(model_outputs(models + macros + [FLOP_MODEL]))
        check_ports(netlist, chains)
        flops = sum(len(flops) for _, flops in chains.values())
        parities = check_structure(netlist, chains, faults)
        print(f"scan_shift: {arguments.netlist}, {len(netlist.instances)} instances, {len(chains)} chains of {flops} flops")

        work = os.path.abspath(arguments.work)
        if os.path.isdir(work):
            shutil.rmtree(work)
        os.makedirs(work)
        patterns = make_patterns(chains, arguments.seed)
        clocks, width = write_bench(netlist, chains, patterns, work)
        check_flop_model(models, work, deadline)
        groups = make_groups(chains, arguments.jobs)
        folders, compiled = simulate(netlist, chains, groups, work, macros + models, deadline)
        module = netlist.module
        simulated = time.monotonic()

        compared = 0
        for group, folder in zip(groups, folders):
            outputs = read_outputs(os.path.join(folder, "scan_out.txt"), width, clocks)
            snapshots = read_snapshots(os.path.join(folder, "snapshot.txt"), "scan_shift_tb.dut.")
            for chain in group:
                bits, line = judge(chain, chains, patterns, parities, outputs, snapshots, width, faults)
                compared += bits
                summary.append(line)
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1
    except Exception as error:
        print(f"SCAN SHIFT FAIL: the check crashed with {type(error).__name__}: {error}")
        return 1

    for line in sorted(summary, key=lambda line: int(line.split()[1])):
        print(line)
    for line in sorted(faults, key=lambda line: int(line.split()[2])):
        print(line)
    timing = f"{simulated - started:.0f} s, {compiled - started:.0f} s of it to parse and compile"
    if faults:
        failed = sorted({int(line.split()[2]) for line in faults})
        print(f"SCAN SHIFT FAIL: chain{'s' if len(failed) > 1 else ''} {', '.join(str(chain) for chain in failed)} of {module} ({timing})")
        return 1
    print(f"SCAN SHIFT PASS: {len(chains)} chains of {module}, {flops} flops, {compared} bits out, {SNAPSHOTS} state snapshots per clock ({timing})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
