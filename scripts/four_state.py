#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

from scan_shift import CELL_TYPE, CheckError, Netlist, cell_model_folder, kit_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = "tb/four_state_tb.sv"
TOP = "four_state_tb"
KIT_CELLS = "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
PORTS = {"clk_core", "clk_fabric", "rst_core_n", "rst_fabric_n", "scan_en", "scan_in", "scan_out",
         "px_valid", "px_data", "res_valid", "res_ready", "res_data", "res_last"}
POWER_PINS = {"VDD", "VSS"}

# Every kit flop drives its outputs through this delay, in ps. The kit's models switch in
# zero time, so a flop behind a longer run of clock buffers or a clock gate would otherwise
# load its neighbour's new state in the same time step. Combinational cells stay at zero delay.
FLOP_DELAY_PS = 10

# Icarus approximations that cannot hide an unknown value. Any other "sorry"
# fails the run, since it means Icarus simulates something else than the design.
HARMLESS_SORRY = (
    "constant selects in always_* processes are not fully supported",
    "ifnone with an edge-sensitive path is not supported",
)


def fail(reason, started):
    print(f"FAIL four-state: {reason} ({time.monotonic() - started:.1f} s)")
    sys.exit(1)


def macro_models():
    models = sorted(glob.glob(os.path.join(ROOT, "tb/models/*.sv")))
    if not models:
        raise CheckError("no macro models in tb/models")
    return models


# RTL SOURCES
def rtl_sources(rtl_dir, platform_dir):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)

    rtl = [os.path.join(rtl_dir, os.path.basename(path)) if rtl_dir else os.path.join(ROOT, path)
           for path in design["files"]]
    files = rtl + macro_models() + [os.path.join(platform_dir, KIT_CELLS)]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    return files


# NETLIST SOURCES
def kit_modules(files):
    modules = {}
    for path in files:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for name, header, body in re.findall(r"\bmodule\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)\bendmodule\b", text, flags=re.S):
            ports = re.findall(r"\w+", header or "")
            directions = {}
            for direction, names in re.findall(r"\b(input|output)\s+(\w+(?:\s*,\s*\w+)*)\s*;", body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            if set(directions) != set(ports):
                raise CheckError(f"{path}: the ports of {name} are not understood")
            modules[name] = ([(port, directions[port]) for port in ports], re.search(r"\baltos_dff", body) is not None)
    return modules


# Only the instances matter here. Yosys writes assigns of part selects that the scan
# shift parser does not take, so assigns stay in the copy as they are.
class GateNetlist(Netlist):
    def statement(self, tokens, span):
        if tokens[0][1] != "assign":
            super().statement(tokens, span)


# The kit ships RVT models only, and the threshold flavours share their function.
def model_name(cell):
    return CELL_TYPE.sub(lambda match: match.group(1) + match.group(2) + "_ASAP7_75t_R", cell + " ").rstrip()


def delayed_flops(kit, used):
    lines = ["`timescale 1ps / 1ps", ""]
    for cell in sorted(used):
        ports, _ = kit[cell]
        lines.append(f"module {cell}_delayed ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
            if direction == "output":
                lines.append(f"  wire {port}_state;")
        pins = ", ".join(f".{port}({port}_state)" if direction == "output" else f".{port}({port})" for port, direction in ports)
        lines.append(f"  {cell} u_cell ({pins});")
        for port, direction in ports:
            if direction == "output":
                lines.append(f"  buf #{FLOP_DELAY_PS} ({port}, {port}_state);")
        lines += ["endmodule", ""]
    return "\n".join(lines)


# X PROBE OF THE KIT'S SEQUENTIAL CELLS
# Each flop and clock gate that the netlist uses must start unknown, load an unknown data
# input as unknown, and give an unknown gated clock for an unknown enable, so that the
# simulation cannot call a control output known where silicon is not.
PROBE_PINS = {"CLK": "clock", "D": "data", "ENA": "enable", "SE": "1'b0", "SI": "1'b0", "RESETN": "1'b1", "SETN": "1'b1"}


def probe_bench(kit, cells):
    lines = ["`timescale 1ps / 1ps", "module probe;", "  reg clock = 0, data = 0, enable = 0;", "  integer faults = 0;"]
    for index, cell in enumerate(cells):
        pins = []
        for port, direction in kit[cell][0]:
            if direction == "output":
                pins.append(f".{port}(out_{index})")
            elif port in PROBE_PINS:
                pins.append(f".{port}({PROBE_PINS[port]})")
            else:
                raise CheckError(f"the probe has no value for pin {port} of {cell}")
        lines += [f"  wire out_{index};", f"  {cell} u_cell_{index} ({', '.join(pins)});"]

    lines += ["  task judge(input value, input unknown, input [8*40:1] name, input [8*24:1] step);",
              "    if ((value === 1'bx) !== unknown) begin",
              "      faults = faults + 1;",
              '      $display("PROBE %0s is %b %0s", name, value, step);',
              "    end",
              "  endtask",
              "  initial begin",
              "    #100;"]
    lines += [f'    judge(out_{index}, 1, "{cell}", "before any clock");' for index, cell in enumerate(cells) if not cell.startswith("ICG")]
    lines += ["    #100 clock = 1;", "    #1;"]
    lines += [f'    judge(out_{index}, 0, "{cell}", "with ENA 0");' for index, cell in enumerate(cells) if cell.startswith("ICG")]
    lines += ["    #100 clock = 0;", "    #100;"]
    lines += [f'    judge(out_{index}, 0, "{cell}", "after loading D 0");' for index, cell in enumerate(cells) if not cell.startswith("ICG")]
    lines += ["    data = 1'bx;", "    enable = 1'bx;", "    #100 clock = 1;", "    #1;"]
    lines += [f'    judge(out_{index}, 1, "{cell}", "with ENA x");' for index, cell in enumerate(cells) if cell.startswith("ICG")]
    lines += ["    #100 clock = 0;", "    #100;"]
    lines += [f'    judge(out_{index}, 1, "{cell}", "after loading D x");' for index, cell in enumerate(cells) if not cell.startswith("ICG")]
    lines += ['    $display("PROBE DONE %0d", faults);', "  end", "endmodule", ""]
    return "\n".join(lines)


def probe_cells(kit, cells, models, work):
    folder = os.path.join(work, "probe")
    os.makedirs(folder)
    with open(os.path.join(folder, "probe.v"), "w") as handle:
        handle.write(probe_bench(kit, cells))
    compiled = subprocess.run(["iverilog", "-g2012", "-s", "probe", "-o", "probe.vvp", "probe.v"] + models,
                              cwd=folder, capture_output=True, text=True, timeout=120)
    if compiled.returncode != 0:
        raise CheckError("the probe of the kit's sequential cells did not compile: " + " | ".join(compiled.stderr.splitlines()[-3:]))
    run = subprocess.run(["vvp", "-n", "probe.vvp"], cwd=folder, capture_output=True, text=True, timeout=120)
    lines = run.stdout.splitlines()
    if "PROBE DONE 0" not in lines:
        found = [line for line in lines if line.startswith("PROBE ") and "DONE" not in line]
        raise CheckError("kit cells hide an unknown value: " + ("; ".join(found[:4]) or "the probe did not finish"))


def netlist_sources(path, cell_models, work):
    netlist = GateNetlist(path)
    if netlist.module != "lopperblade":
        raise CheckError(f"{path} holds module {netlist.module}, not lopperblade")
    if set(netlist.ports) != PORTS:
        different = sorted(set(netlist.ports) ^ PORTS)
        raise CheckError(f"the ports of {path} differ from the harness in {', '.join(different)}")

    models = kit_models(cell_model_folder(cell_models))
    macros = macro_models()
    kit = kit_modules(models)
    known = set(kit) | {name for path in macros for name in re.findall(r"(?m)^module\s+(\w+)", open(path).read())}

    # Cells without a model are dropped only where no logic pin is connected.
    dropped = []
    unmodelled = {}
    flops = {}
    for name, (cell, pins, span) in netlist.instances.items():
        model = model_name(cell)
        if model in known:
            if model in kit and kit[model][1]:
                flops[model] = flops.get(model, 0) + 1
        elif set(pins) <= POWER_PINS:
            dropped.append(span)
        else:
            unmodelled.setdefault(cell, []).append(name)
    if unmodelled:
        listed = ", ".join(f"{cell} ({len(names)}, {names[0]})" for cell, names in sorted(unmodelled.items()))
        raise CheckError(f"no simulation model for {listed}")
    if not flops:
        raise CheckError(f"{path} holds no kit flop, so it is no gate-level netlist")

    parts = []
    position = 0
    for start, end in sorted(dropped):
        parts.append(netlist.text[position:start])
        position = end
    parts.append(netlist.text[position:])

    def rename(match):
        model = match.group(2) + "_ASAP7_75t_R"
        return match.group(1) + (model + "_delayed" if model in flops else model)

    text, count = CELL_TYPE.subn(rename, "".join(parts))
    expected = sum(1 for cell, _, _ in netlist.instances.values() if "_ASAP7_75t_" in cell) - len(dropped)
    if count != expected:
        raise CheckError(f"{count} of {expected} kit cells could be mapped to their models")

    copy = os.path.join(work, "netlist.v")
    with open(copy, "w") as handle:
        handle.write(text)
    wrappers = os.path.join(work, "delayed_flops.v")
    with open(wrappers, "w") as handle:
        handle.write(delayed_flops(kit, flops))

    gates = {model_name(cell) for cell, _, _ in netlist.instances.values() if model_name(cell).startswith("ICG")}
    probe_cells(kit, sorted(flops) + sorted(gates), models, work)

    cells = len(netlist.instances) - len(dropped)
    print(f"four-state: {path}, {cells} cells, {sum(flops.values())} flops, {len(dropped)} physical-only cells left out")
    return [copy, wrappers] + macros + models


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check in Icarus Verilog, on a gate-level netlist or on the RTL.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", help="flat gate-level netlist of lopperblade, simulated with the kit's cell models")
    source.add_argument("--rtl", help="folder that replaces rtl/ for the files of design.json")
    parser.add_argument("--cell-models", help="the kit's cell models, by default under $FLOW_HOME/platforms/asap7/verilog/stdcell")
    parser.add_argument("--work", help="folder for the netlist copy and the simulation, emptied first; a temporary folder by default")
    parser.add_argument("--timeout", type=float, help="seconds for compile and run together (300 for the RTL, 1800 for a netlist)")
    parser.add_argument("--lag-channels", type=int, default=int(os.environ.get("LAG_CHANNELS", "6")))
    args = parser.parse_args()
    started = time.monotonic()
    timeout = args.timeout or (1800.0 if args.netlist else 300.0)
    platform_dir = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed", started)

    if args.work:
        work = os.path.abspath(args.work)
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
    else:
        temporary = tempfile.TemporaryDirectory(prefix="four_state_")
        work = temporary.name

    try:
        if args.netlist:
            if not os.path.isfile(args.netlist):
                raise CheckError(f"{args.netlist} does not exist")
            files = netlist_sources(args.netlist, args.cell_models, work)
        else:
            files = rtl_sources(args.rtl, platform_dir)
    except CheckError as error:
        fail(str(error), started)
    except Exception as error:
        fail(f"the netlist could not be read ({type(error).__name__}: {error})", started)
    prepared = time.monotonic()

    # COMPILE
    image = os.path.join(work, "four_state.vvp")
    command = ["iverilog", "-g2012", "-s", TOP, f"-P{TOP}.LAG_CHANNELS={args.lag_channels}",
               f"-P{TOP}.GATE_LEVEL={1 if args.netlist else 0}", "-o", image, os.path.join(ROOT, HARNESS)] + files
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=max(1.0, timeout - (prepared - started)))
    except subprocess.TimeoutExpired:
        fail(f"iverilog did not finish within {timeout:g} s", started)
    except OSError as error:
        fail(f"iverilog did not start: {error}", started)

    messages = (compiled.stdout + compiled.stderr).splitlines()
    unsupported = [line for line in messages
                   if "sorry" in line and not any(text in line for text in HARMLESS_SORRY)]
    if compiled.returncode != 0 or unsupported:
        print("\n".join(line for line in messages if not any(text in line for text in HARMLESS_SORRY))[-4000:])
        fail(f"iverilog exit {compiled.returncode}, {len(unsupported)} unsupported constructs", started)
    built = time.monotonic()

    # SIMULATE
    remaining = max(1.0, timeout - (built - started))
    try:
        simulated = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=remaining)
    except subprocess.TimeoutExpired:
        fail(f"vvp did not finish within {timeout:g} s", started)
    except OSError as error:
        fail(f"vvp did not start: {error}", started)
    finished = time.monotonic()

    lines = (simulated.stdout + simulated.stderr).splitlines()
    verdicts = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    for line in verdicts:
        print(line)

    if simulated.returncode != 0:
        print("\n".join(lines[-20:]))
        fail(f"vvp exit {simulated.returncode}", started)
    if not verdicts:
        fail("the run ended without a verdict", started)
    if len(verdicts) > 1 or not verdicts[-1].startswith("PASS"):
        fail("unknown or wrong outputs, listed above", started)

    design = args.netlist or "the RTL"
    timing = f"{finished - started:.1f} s, {finished - built:.1f} s of it simulating"
    print(f"PASS four-state: res_valid, res_last and scan_out known after reset in {design} ({timing})")


if __name__ == "__main__":
    main()
