#!/usr/bin/env python3
import argparse
import glob
import json
import os
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS = "tb/four_state_tb.sv"
TOP = "four_state_tb"
KIT_CELLS = "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Icarus approximations that cannot hide an unknown value. Any other "sorry"
# fails the run, since it means Icarus simulates something else than the RTL.
HARMLESS_SORRY = (
    "constant selects in always_* processes are not fully supported",
    "ifnone with an edge-sensitive path is not supported",
)


def fail(reason, started):
    print(f"FAIL four-state: {reason} ({time.monotonic() - started:.1f} s)")
    sys.exit(1)


def source_files(rtl_dir, platform_dir):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)

    rtl = [os.path.join(rtl_dir, os.path.basename(path)) if rtl_dir else os.path.join(ROOT, path)
           for path in design["files"]]
    models = sorted(glob.glob(os.path.join(ROOT, "tb/models/*.sv")))
    cells = os.path.join(platform_dir, KIT_CELLS)
    return [os.path.join(ROOT, HARNESS)] + rtl + models + [cells]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the RTL in Icarus Verilog.")
    parser.add_argument("--rtl", help="folder that replaces rtl/ for the files of design.json")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for compile and run together")
    parser.add_argument("--lag-channels", type=int, default=int(os.environ.get("LAG_CHANNELS", "6")))
    args = parser.parse_args()
    started = time.monotonic()

    platform_dir = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    files = source_files(args.rtl, platform_dir)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        fail(f"missing {', '.join(missing)}", started)

    # COMPILE
    with tempfile.TemporaryDirectory(prefix="four_state_") as work:
        image = os.path.join(work, "four_state.vvp")
        command = ["iverilog", "-g2012", "-s", TOP, f"-P{TOP}.LAG_CHANNELS={args.lag_channels}", "-o", image] + files
        try:
            compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"iverilog did not finish within {args.timeout:g} s", started)
        except OSError as error:
            fail(f"iverilog did not start: {error}", started)

        messages = (compiled.stdout + compiled.stderr).splitlines()
        unsupported = [line for line in messages
                       if "sorry" in line and not any(text in line for text in HARMLESS_SORRY)]
        if compiled.returncode != 0 or unsupported:
            print("\n".join(line for line in messages if not any(text in line for text in HARMLESS_SORRY)))
            fail(f"iverilog exit {compiled.returncode}, {len(unsupported)} unsupported constructs", started)

        # SIMULATE
        remaining = max(1.0, args.timeout - (time.monotonic() - started))
        try:
            simulated = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=remaining)
        except subprocess.TimeoutExpired:
            fail(f"vvp did not finish within {args.timeout:g} s", started)
        except OSError as error:
            fail(f"vvp did not start: {error}", started)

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

    print(f"PASS four-state: res_valid, res_last and scan_out known after reset ({time.monotonic() - started:.1f} s)")


if __name__ == "__main__":
    main()
