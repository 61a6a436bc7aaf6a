import json
import os
import re
import sys
import time

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stub_shapes as shapes  # noqa: E402

STUB_OPTIONS = [(19, 19), (14, 24), (24, 14), (14, 29), (29, 14)]
FREE_CAP = 300
OUTPUT_KINDS = {"inv", "nand2", "nor2", "and2", "or2", "aoi21", "oai21", "mux2", "xor2", "buf", "tiehi"}


def free_run(stub, index, side):
    # Free M2 along the track beyond one end of the stub, up to FREE_CAP.
    y1, y2 = stub[1], stub[3]
    if side < 0:
        probe = (stub[0] - FREE_CAP, y1, stub[0], y2)
    else:
        probe = (stub[2], y1, stub[2] + FREE_CAP, y2)
    room = FREE_CAP
    for rect, _ in index.near(probe, 0):
        if rect[1] < y2 and y1 < rect[3] and rect[0] < probe[2] and probe[0] < rect[2]:
            room = min(room, stub[0] - rect[2] if side < 0 else rect[0] - stub[2])
    return max(0, room)


def candidates(iterm, tracks):
    pieces = [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
              for layer, rect in iterm.getGeometries() if layer is not None and layer.getName() == "M1"]
    found = []
    for piece in pieces:
        if piece[2] - piece[0] < 2 * shapes.PAD_M1[0] or piece[3] - piece[1] < 2 * shapes.PAD_M1[1]:
            continue
        columns = sorted({(piece[0] + piece[2]) // 2, piece[0] + shapes.PAD_M1[0], piece[2] - shapes.PAD_M1[0]})
        for x in columns:
            for y in shapes.on_tracks(tracks, piece[1] + shapes.PAD_M1[1], piece[3] - shapes.PAD_M1[1]):
                if (x, y) not in found:
                    found.append((x, y))
    # Pads across an L of the pin are taken too, where its pieces cover them together.
    for x in sorted({(p[0] + p[2]) // 2 for p in pieces if p[2] - p[0] == 2 * shapes.PAD_M1[0]}):
        column = [p for p in pieces if p[0] <= x - shapes.PAD_M1[0] and x + shapes.PAD_M1[0] <= p[2]]
        if not column:
            continue
        low, high = min(p[1] for p in column), max(p[3] for p in column)
        for y in shapes.on_tracks(tracks, low, high):
            pad = (x - shapes.PAD_M1[0], y - shapes.PAD_M1[1], x + shapes.PAD_M1[0], y + shapes.PAD_M1[1])
            if (x, y) not in found and shapes.covered(pad, pieces):
                found.append((x, y))
    return pieces, found


def choose(iterm, tracks, layers):
    pieces, points = candidates(iterm, tracks)
    best = None
    reasons = {}
    for x, y in points:
        pad = (x - shapes.PAD_M1[0], y - shapes.PAD_M1[1], x + shapes.PAD_M1[0], y + shapes.PAD_M1[1])
        if not shapes.covered(pad, pieces):
            reasons["m1 pad"] = reasons.get("m1 pad", 0) + 1
            continue
        cut = (x - shapes.CUT, y - shapes.CUT, x + shapes.CUT, y + shapes.CUT)
        clear, owner, _ = shapes.v1_clear(cut, layers["V1"])
        if not clear:
            reasons["v1 " + owner.split("/")[0]] = reasons.get("v1 " + owner.split("/")[0], 0) + 1
            continue
        for left, right in STUB_OPTIONS:
            stub = (x - left, y - shapes.PAD_M2[1], x + right, y + shapes.PAD_M2[1])
            clear, owner, _ = shapes.m2_clear(stub, layers["M2"])
            if not clear:
                reasons["m2"] = reasons.get("m2", 0) + 1
                continue
            room = min(free_run(stub, layers["M2"], -1), free_run(stub, layers["M2"], 1))
            total = free_run(stub, layers["M2"], -1) + free_run(stub, layers["M2"], 1)
            score = (room, total, -abs(left - right))
            if best is None or score > best[0]:
                best = (score, x, y, stub)
    return best, len(points), reasons


def add_wire(net, tech, x, y, stub):
    m1, m2 = tech.findLayer("M1"), tech.findLayer("M2")
    via = tech.findVia("VIA12")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    half = shapes.PAD_M2[1]
    encoder.newPath(m2, "ROUTED")
    encoder.addPoint(stub[0] + half, y)
    encoder.addPoint(stub[2] - half, y)
    encoder.newPath(m1, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addTechVia(via)
    encoder.end()


def record_of(iterm, net_name, kind, best):
    geometry = [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                for layer, rect in iterm.getGeometries() if layer is not None]
    record = {"net": net_name, "inst": iterm.getInst().getName(), "pin": iterm.getMTerm().getName(),
              "master": iterm.getInst().getMaster().getName(), "base_net": net_name,
              "m1": [rect for layer, rect in geometry if layer == "M1"],
              "m2_port": [rect for layer, rect in geometry if layer == "M2"], "v1": [], "stubs": [], "kind": kind}
    if best is not None:
        _, x, y, stub = best
        record["v1"].append((x, y))
        record["stubs"].append(list(stub))
    return record


def main():
    source, target, cell_v1, report = sys.argv[1:5]
    inputs = sys.argv[5:6] == ["--inputs"]
    if inputs:
        table_path, nets_path = sys.argv[6:8]
    start = time.time()
    database, block = shapes.read_database(source)
    tech = database.getTech()
    tracks = shapes.m2_tracks(block)
    regions = shapes.cluster_regions(block, 2000)
    ties = sorted(net.getName() for net in block.getNets() if re.match(r"^spare_\d+_low$", net.getName())) if inputs else []
    # TIE_CLUSTERS limits the tie nets taken up to those clusters.
    if os.environ.get("TIE_CLUSTERS"):
        ties = [name for name in ties if name.split("_")[1] in os.environ["TIE_CLUSTERS"].split()]
    layers = shapes.collect(block, regions, cell_v1, skip_nets=ties)
    print(f"prewire: {len(regions)} cluster regions, {len(ties)} tie nets taken up, shapes read in "
          f"{time.time() - start:.0f} s", flush=True)

    # Output pins of free spares, and with --inputs every pin on a tie-low net. Pins with the
    # fewest places go next.
    work = []
    for inst in block.getInsts():
        kind = shapes.spare_kind(inst.getName())
        if kind is None:
            continue
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() != "SIGNAL":
                continue
            net = iterm.getNet()
            if kind in OUTPUT_KINDS and mterm.getIoType() == "OUTPUT" and net is None:
                work.append((iterm, "output"))
            elif inputs and net is not None and net.getName() in ties:
                work.append((iterm, "input"))
    # The clusters whose tie nets are taken up go first, since the stepping uses their spares.
    chosen = set(os.environ.get("TIE_CLUSTERS", "").split())
    work.sort(key=lambda entry: (shapes.SPARE.match(entry[0].getInst().getName()).group(1) not in chosen,
                                 len(candidates(entry[0], tracks)[1]), entry[0].getInst().getName(),
                                 entry[0].getMTerm().getName()))

    lines = []
    made = {"output": 0, "input": 0}
    failed = {"output": [], "input": []}
    m2_pins = 0
    table = []
    for iterm, role in work:
        inst, mterm = iterm.getInst(), iterm.getMTerm()
        name = f"{inst.getName()}_{mterm.getName().lower()}" if role == "output" else iterm.getNet().getName()
        label = f"{inst.getName()}/{mterm.getName()}"
        if role == "input" and any(layer is not None and layer.getName() == "M2" for layer, _ in iterm.getGeometries()):
            table.append(record_of(iterm, name, "m2", None))
            m2_pins += 1
            continue
        best, count, reasons = choose(iterm, tracks, layers)
        if best is None:
            failed[role].append(label)
            lines.append(f"FAIL {role} {label} {inst.getMaster().getName()}: {count} places, "
                         + ", ".join(f"{key} {value}" for key, value in sorted(reasons.items())))
            if role == "input":
                table.append(record_of(iterm, name, "none", None))
            continue
        (room, total, _), x, y, stub = best
        if role == "output":
            net = odb.dbNet_create(block, name)
            touched = inst.isDoNotTouch()
            inst.setDoNotTouch(False)
            iterm.connect(net)
            inst.setDoNotTouch(touched)
            add_wire(net, tech, x, y, stub)
            net.setDoNotTouch(True)
        else:
            table.append(record_of(iterm, name, "stub", best))
        cut = (x - shapes.CUT, y - shapes.CUT, x + shapes.CUT, y + shapes.CUT)
        layers["V1"].add(cut, label)
        layers["M2"].add(stub, label)
        layers["M1"].add((x - shapes.PAD_M1[0], y - shapes.PAD_M1[1], x + shapes.PAD_M1[0], y + shapes.PAD_M1[1]), label)
        made[role] += 1
        lines.append(f"STUB {role} {label} {inst.getMaster().getName()} V1 {x} {y} M2 {stub[0]} {stub[2]} "
                     f"free {room} {total}")

    if inputs:
        for name in ties:
            net = block.findNet(name)
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
        with open(table_path, "w") as file:
            json.dump(table, file, indent=1)
        with open(nets_path, "w") as file:
            file.write("".join(f"{name}\n" for name in ties))
    odb.write_db(database, target)
    summary = [f"spare outputs with a stub      {made['output']}",
               f"spare outputs without a stub   {len(failed['output'])}",
               f"tie pins with a stub           {made['input']}",
               f"tie pins without a stub        {len(failed['input'])}",
               f"tie pins with an M2 port       {m2_pins}",
               f"time                           {time.time() - start:.0f} s",
               f"peak memory                    {shapes.eco_splice.peak_memory_mb():.0f} MB"]
    with open(report, "w") as file:
        file.write("\n".join(summary + [""] + lines) + "\n")
    print("\n".join("prewire: " + line for line in summary))
    for line in lines:
        if line.startswith("FAIL"):
            print(line)


main()
