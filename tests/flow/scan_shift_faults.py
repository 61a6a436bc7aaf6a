#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_shift import CLOCK_GATE, FLOP_MODEL, MACRO_MODELS, THROUGH_CELL, Netlist, base_name, cell_model_folder, kit_models, model_outputs, read_chains  # noqa: E402

# Each fault sits on chains of its own, so the check must name exactly these chains.
CUT_CHAIN, CUT_POSITION = 5, 1000
OPEN_CHAIN, OPEN_POSITION = 2, 300
SWAP_CHAIN, SWAP_POSITION = 7, 40
ENABLE_CHAIN, ENABLE_POSITION = 3, 2000
FREE_CHAINS = {0, 1, 4, 6}


def rewire(edits, netlist, instance, pin, net):
    start, end = netlist.instances[instance][2]
    statement = edits.get(instance, netlist.text[start:end])
    statement, count = re.subn(r"\." + pin + r"\((\\\S+ |[^()\\])*\)", lambda match: f".{pin}({net})", statement)
    if count != 1:
        sys.exit(f"scan_shift_faults: {instance} has no single {pin} pin")
    edits[instance] = statement


def gated_chains(netlist, chains):
    gates = {}
    for chain, (_, flops) in chains.items():
        for flop in flops:
            net = netlist.pin(flop, "CLK")
            while net is not None:
                drivers = netlist.drivers.get(net, [])
                if len(drivers) != 1 or drivers[0][0] == "port":
                    break
                kind, name, _ = drivers[0]
                if kind == "assign":
                    net = name
                    continue
                base = base_name(netlist.instances[name][0])
                if CLOCK_GATE.match(base):
                    gates.setdefault(name, set()).add(chain)
                    net = netlist.pin(name, "CLK")
                elif THROUGH_CELL.match(base):
                    net = netlist.pin(name, "A")
                else:
                    break
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--cell-models")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    netlist = Netlist(arguments.netlist)
    netlist.connect(model_outputs(kit_models(cell_model_folder(arguments.cell_models)) + glob.glob(MACRO_MODELS) + [FLOP_MODEL]))
    edits = {}
    expected = []

    # LINK CUT
    rewire(edits, netlist, chains[CUT_CHAIN][1][CUT_POSITION], "SI", "1'b0")
    expected.append(f"{CUT_CHAIN} wrong")

    # LINK OPEN
    rewire(edits, netlist, chains[OPEN_CHAIN][1][OPEN_POSITION], "SI", "scan_shift_open_link")
    expected.append(f"{OPEN_CHAIN} unknown")

    # FLOPS SWAPPED
    first, second, third = chains[SWAP_CHAIN][1][SWAP_POSITION:SWAP_POSITION + 3]
    rewire(edits, netlist, second, "SI", netlist.pin(first, "SI"))
    rewire(edits, netlist, first, "SI", netlist.pin(second, "QN"))
    rewire(edits, netlist, third, "SI", netlist.pin(first, "QN"))
    expected.append(f"{SWAP_CHAIN} order")

    # SCAN ENABLE TIED LOW
    rewire(edits, netlist, chains[ENABLE_CHAIN][1][ENABLE_POSITION], "SE", "1'b0")
    expected.append(f"{ENABLE_CHAIN} unknown")

    # CLOCK GATE WITHOUT SCAN ENABLE
    gates = sorted((len(found), name, found) for name, found in gated_chains(netlist, chains).items() if found <= FREE_CHAINS)
    if not gates:
        sys.exit("scan_shift_faults: no clock gate drives the free chains alone")
    _, gate, found = gates[0]
    rewire(edits, netlist, gate, "SE", "1'b0")
    expected.extend(f"{chain} unknown" for chain in sorted(found))

    parts = []
    position = 0
    for instance, statement in sorted(edits.items(), key=lambda item: netlist.instances[item[0]][2][0]):
        start, end = netlist.instances[instance][2]
        parts += [netlist.text[position:start], statement]
        position = end
    parts.append(netlist.text[position:])
    with open(arguments.output, "w") as handle:
        handle.write("".join(parts))
    print(f"clock gate {gate}")
    for line in expected:
        print(line)


if __name__ == "__main__":
    main()
