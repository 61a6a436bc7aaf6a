#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TEMPLATE = os.path.join(ROOT, "scripts/mutant_proof.sby")
CLOCK_GATE_MODEL = "tests/units/packet/ICGx2_ASAP7_75t_R.sv"
PACKET_FILES = ["sync_2ff", "clock_gate", "config_parser", "register_file", "run_control", "status_counters",
                "readout_sequencer", "packet_former", "pointer_clear", "result_fifo", "output_stream", "packet_unit"]
RESET_FILES = ["reset_sync", "reset_tree"]

# parameters of u_packet in the top, with LAG_CHANNELS from --lag-channels
LATENCY_OFFSET = 2

# file, line, text on that line, replacement
VARIANTS = {
    "104": ("readout_sequencer.sv", 292, "return_end & ~cut;", "return_end;"),
    "count_select": ("readout_sequencer.sv", 291, "(count_due & ~cut);", "count_due;"),
    "read_go": ("readout_sequencer.sv", 116, "& ~fifo_reset & phase", "& phase"),
}

# Registers that a change may set apart. Each has its own assertion in the
# template, and every other register must stay equal in both copies.
MAY_DIFFER = {"u_readout.count_due", "u_readout.count_select", "u_readout.count_section", "u_former.fifo_write",
              "u_former.fifo_word"}

# Inputs driven by the miter. scan_en is 0 in functional mode.
DRIVEN = {
    "clk_core": "clk_core",
    "clk_fabric": "clk_fabric",
    "rst": "rst",
    "fifo_reset_core": "fifo_reset_core",
    "rst_fabric": "rst_fabric",
    "fifo_reset_fabric": "fifo_reset_fabric",
    "scan_en": "1'b0",
}


def fail(reason, started):
    print(f"FAIL mutant proof: {reason} ({time.monotonic() - started:.1f} s)")
    sys.exit(1)


def run(command, folder, log, timeout, started):
    try:
        with open(os.path.join(folder, log), "w") as handle:
            result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish within {timeout:g} s", started)
    except OSError as error:
        fail(f"{command[0]} did not start: {error}", started)
    return result.returncode


def copy_sources(folder, variant, started):
    os.makedirs(folder, exist_ok=True)
    for name in PACKET_FILES + RESET_FILES:
        shutil.copy(os.path.join(ROOT, "rtl", name + ".sv"), folder)
    if variant is None:
        return

    file_name, line_number, text, replacement = VARIANTS[variant]
    path = os.path.join(folder, file_name)
    with open(path) as handle:
        lines = handle.readlines()
    if lines[line_number - 1].count(text) != 1:
        fail(f"rtl/{file_name}:{line_number} does not hold '{text}' once", started)
    lines[line_number - 1] = lines[line_number - 1].replace(text, replacement)
    with open(path, "w") as handle:
        handle.writelines(lines)


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def port(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def write_miter(path, modules):
    gold = modules["packet_unit_gold"]["ports"]
    reset = modules["reset_tree"]["ports"]
    free = {name: len(info["bits"]) for name, info in gold.items()
            if info["direction"] == "input" and name not in DRIVEN}
    outputs = {name: len(info["bits"]) for name, info in gold.items() if info["direction"] == "output"}
    state = sorted(name for name in outputs if "." in name)
    missing = MAY_DIFFER - set(state)
    if missing:
        raise KeyError(", ".join(sorted(missing)))

    lines = ["module miter ("]
    lines += ["  input wire clk_core,", "  input wire clk_fabric,", "  input wire rst_core_n,"]
    lines += [f"  input wire [{width - 1}:0] {name}," for name, width in free.items()]
    lines += ["  input wire rst_fabric_n", ");", ""]

    # RESET TREE
    lines += ["  wire rst, fifo_reset_core, rst_fabric, fifo_reset_fabric;"]
    taps = {name: len(info["bits"]) for name, info in reset.items()
            if info["direction"] == "output" and name not in DRIVEN and name != "rst_core"}
    lines += [f"  wire [{width - 1}:0] reset_{sanitize(name)};" for name, width in taps.items()]
    connections = [".clk_core(clk_core)", ".clk_fabric(clk_fabric)", ".rst_core_n(rst_core_n)",
                   ".rst_fabric_n(rst_fabric_n)", ".rst_core(rst)", ".fifo_reset_core(fifo_reset_core)",
                   ".rst_fabric(rst_fabric)", ".fifo_reset_fabric(fifo_reset_fabric)"]
    connections += [f".{port(name)}(reset_{sanitize(name)})" for name in taps]
    lines += ["  reset_tree u_reset (", "    " + ",\n    ".join(connections), "  );", ""]

    # BOTH PACKET UNITS
    for copy in ("gold", "mutant"):
        lines += [f"  wire [{width - 1}:0] {copy}_{sanitize(name)};" for name, width in outputs.items()]
        connections = [f".{name}({value})" for name, value in DRIVEN.items()]
        connections += [f".{name}({name})" for name in free]
        connections += [f".{port(name)}({copy}_{sanitize(name)})" for name in outputs]
        lines += [f"  packet_unit_{copy} {copy} (", "    " + ",\n    ".join(connections), "  );", ""]

    # SAME START, SAME OUTPUTS
    for name in state:
        lines.append(f"  start_{sanitize(name)}: assume property (!$initstate"
                     f" || gold_{sanitize(name)} == mutant_{sanitize(name)});")
    lines.append("")
    for name in outputs:
        if "." not in name:
            lines.append(f"  output_{name}: assert property (gold_{name} == mutant_{name});")
    lines.append("")
    for name in state:
        if name not in MAY_DIFFER:
            lines.append(f"  same_{sanitize(name)}: assert property (gold_{sanitize(name)} == mutant_{sanitize(name)});")
    lines += ["", '  `include "checks.vh"', "", "endmodule"]

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(state)


def main():
    parser = argparse.ArgumentParser(description="Equivalence proof of a readout_sequencer mutant in packet_unit.")
    parser.add_argument("--variant", choices=sorted(VARIANTS), default="104")
    parser.add_argument("--build", default=os.path.join(ROOT, "build/mutant_proof"))
    parser.add_argument("--depth", type=int, default=3, help="induction depth in solver steps")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the solver run")
    parser.add_argument("--solver", choices=("yices", "z3"), default="yices")
    parser.add_argument("--lag-channels", type=int, choices=(6, 7, 8), default=6)
    args = parser.parse_args()
    parameters = f"-G LAG_CHANNELS={args.lag_channels} -G LATENCY_OFFSET={LATENCY_OFFSET}"
    started = time.monotonic()

    for tool in ("yosys", "sby", "yices-smt2" if args.solver == "yices" else "z3"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found", started)

    build = os.path.abspath(os.path.join(args.build, args.variant))
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)

    # SOURCES
    copy_sources(os.path.join(build, "gold"), None, started)
    copy_sources(os.path.join(build, "mutant"), args.variant, started)
    clock_gate = os.path.join(ROOT, CLOCK_GATE_MODEL)

    # FLAT UNITS
    script = []
    for copy in ("gold", "mutant"):
        files = " ".join(os.path.join(build, copy, name + ".sv") for name in PACKET_FILES)
        script += [f"read_slang {parameters} --top packet_unit {files} {clock_gate}",
                   "hierarchy -top packet_unit", "proc", "flatten", "opt_clean",
                   f"rename packet_unit packet_unit_{copy}", f"expose -dff packet_unit_{copy}",
                   f"design -stash {copy}"]
    files = " ".join(os.path.join(build, "gold", name + ".sv") for name in RESET_FILES)
    script += [f"read_slang --top reset_tree {files}", "hierarchy -top reset_tree", "proc", "flatten",
               "opt_clean", "expose -dff reset_tree"]
    script += [f"design -copy-from {copy} -as packet_unit_{copy} packet_unit_{copy}" for copy in ("gold", "mutant")]
    script += ["write_rtlil units.il", "write_json units.json"]
    with open(os.path.join(build, "units.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")

    status = run(["yosys", "-q", "-l", "units.log", "units.ys"], build, "units.out", 600, started)
    if status != 0:
        fail(f"yosys exit {status}, see {build}/units.log", started)

    # MITER
    with open(os.path.join(build, "units.json")) as handle:
        modules = json.load(handle)["modules"]
    try:
        registers = write_miter(os.path.join(build, "miter.sv"), modules)
    except KeyError as error:
        fail(f"registers not found after flattening: {error}", started)

    with open(TEMPLATE) as handle:
        job = handle.read()
    for key, value in (("DEPTH", args.depth), ("TIMEOUT", args.timeout), ("SOLVER", args.solver), ("BUILD", build)):
        job = job.replace(f"@{key}@", str(value))
    with open(os.path.join(build, "proof.sby"), "w") as handle:
        handle.write(job)

    # PROOF
    status = run(["sby", "-f", "proof.sby"], build, "sby.out", args.timeout + 300, started)
    with open(os.path.join(build, "sby.out")) as handle:
        log = handle.read()
    verdict = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    failed = re.findall(r"failed assertion miter\.(\w+)", log)
    for line in log.splitlines():
        if re.search(r"Status returned by engine|summary:", line):
            print("  " + line.split("] ", 1)[-1])

    if status != 0 or not verdict or verdict[-1][0] != "PASS":
        result = verdict[-1][0] if verdict else "no result"
        outputs = sorted({name[len("output_"):] for name in failed if name.startswith("output_")})
        if outputs:
            result += ", outputs differ: " + " ".join(outputs)
        elif failed:
            result += ", failed assertions, none on an output: " + " ".join(sorted(set(failed)))
        fail(f"variant {args.variant}: {result}, sby exit {status}, see {build}/proof", started)
    print(f"PASS mutant proof: variant {args.variant} gives the same packet_unit outputs as the RTL,"
          f" {registers - len(MAY_DIFFER)} of {registers} registers equal, LAG_CHANNELS {args.lag_channels},"
          f" {args.solver}, induction depth {args.depth}"
          f" ({time.monotonic() - started:.1f} s)")


if __name__ == "__main__":
    main()
