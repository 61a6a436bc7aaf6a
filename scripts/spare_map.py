import argparse
import csv
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Netlist, plain, trace_chains  # noqa: E402

KINDS = {
    "INV": "inverter",
    "NAND2": "nand2",
    "NOR2": "nor2",
    "AND2": "and2",
    "OR2": "or2",
    "AOI21": "aoi21",
    "OAI21": "oai21",
    "AO22": "mux2 (AO22 with an inverter on the select)",
    "XOR2": "xor2",
    "BUF": "buffer",
    "SDFH": "scan flop",
    "TIEHI": "tie high",
    "TIELO": "tie low",
}


def connections(inst):
    return {iterm.getMTerm().getName(): (iterm.getNet().getName() if iterm.getNet() else None) for iterm in inst.getITerms()}


def main():
    parser = argparse.ArgumentParser(description="table of the spare cells of a placed database")
    parser.add_argument("database")
    parser.add_argument("table")
    parser.add_argument("--base", help="final database of the base revision; marks the spares whose connections differ from it")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    chains, misses = trace_chains(block, Netlist(block))
    if misses:
        sys.exit("spare_map: the scan chains do not trace: " + "; ".join(misses[:3]))
    positions = {inst.getName(): (index, position) for index, chain in chains.items() for position, inst in enumerate(chain)}

    spare = re.compile(r"^spare_(\d+)_")
    base = None
    if arguments.base:
        base_database = odb.dbDatabase.create()
        odb.read_db(base_database, arguments.base)
        base = {inst.getName(): connections(inst) for inst in base_database.getChip().getBlock().getInsts() if spare.match(inst.getName())}

    rows = []
    for inst in block.getInsts():
        match = spare.match(inst.getName())
        if match is None:
            continue
        master = inst.getMaster().getName()
        kind = next((text for prefix, text in KINDS.items() if master.startswith(prefix)), None)
        if kind is None:
            sys.exit(f"spare_map: {inst.getName()} is a {master}, which is no spare cell type")
        x, y = inst.getLocation()
        chain, position = positions.get(inst.getName(), ("", ""))
        if master.startswith("SDFH") and chain == "":
            sys.exit(f"spare_map: spare flop {inst.getName()} is on no scan chain")
        row = [int(match.group(1)), plain(inst.getName()), master, kind, f"{x / dbu:.3f}", f"{y / dbu:.3f}", inst.getOrient(), chain, position]
        if base is not None:
            if inst.getName() not in base:
                sys.exit(f"spare_map: {inst.getName()} is not in the base database")
            row.append("yes" if connections(inst) != base[inst.getName()] else "")
        rows.append(row)
    if not rows:
        sys.exit(f"spare_map: {arguments.database} holds no spare cell")

    rows.sort(key=lambda row: (row[0], row[1]))
    with open(arguments.table, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["cluster", "instance", "cell", "function", "x_um", "y_um", "orientation", "scan_chain", "chain_position"]
                        + (["used"] if base is not None else []))
        writer.writerows(rows)
    used = f", {sum(row[-1] == 'yes' for row in rows)} used" if base is not None else ""
    print(f"spare_map: {len(rows)} spare cells in {len({row[0] for row in rows})} clusters{used} written to {arguments.table}")


if __name__ == "__main__":
    main()
