#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from four_state import GateNetlist  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)")


# The res_valid port flop takes its own output as data, so it never leaves its unknown start.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    netlist = GateNetlist(arguments.netlist)
    found = [name for name, (cell, _, _) in netlist.instances.items()
             if FLOP.match(cell) and re.search(r"u_stream\.res_valid\b", name)]
    if len(found) != 1:
        sys.exit(f"four_state_faults: {len(found)} res_valid flops in {arguments.netlist}")
    name = found[0]
    cell, pins, (start, end) = netlist.instances[name]
    output = pins.get("QN") or pins.get("Q")
    if not output or len(output) != 1:
        sys.exit(f"four_state_faults: {name} has no single output net")

    statement, count = re.subn(r"\.D\((\\\S+ |[^()\\])*\)", lambda match: f".D({output[0]})", netlist.text[start:end])
    if count != 1:
        sys.exit(f"four_state_faults: {name} has no single D pin")
    with open(arguments.output, "w") as handle:
        handle.write(netlist.text[:start] + statement + netlist.text[end:])
    print(f"four_state_faults: {cell} {name} loads its own output {output[0]}")


if __name__ == "__main__":
    main()
