import hashlib
import os
import resource
import sys
import time

import odb

Decoder = odb.dbWireDecoder
PATH_OPS = (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE)
RAW_RECT = 14
RAW_OPCODE_MASK = 0x1F
HELD_TYPE = "COREWIRE"


class EcoError(Exception):
    pass


def read_database(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        raise EcoError(f"{path} holds no block")
    return database, block


def read_names(path):
    names = []
    with open(path) as file:
        for line in file:
            name = line.strip()
            if name and not name.startswith("#"):
                names.append(name)
    if not names:
        raise EcoError(f"{path} lists no net")
    if len(set(names)) != len(names):
        raise EcoError(f"{path} lists a net twice")
    return names


def peak_memory_mb():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0


# WIRE DIGESTS
def wire_digest(net):
    digest = hashlib.sha1()
    if net.isSpecial():
        for swire in net.getSWires():
            for box in swire.getWires():
                shape = box.getTechVia() or box.getBlockVia() if box.isVia() else box.getTechLayer()
                digest.update(
                    f"{shape.getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} "
                    f"{box.getWireShapeType()};".encode()
                )
        return digest.hexdigest()
    wire = net.getWire()
    if wire is None:
        return "unrouted"
    for index in range(wire.length()):
        digest.update(f"{wire.getOpcode(index)} {wire.getData(index)};".encode())
    return digest.hexdigest()


def block_digests(block, skip=()):
    return {net.getName(): wire_digest(net) for net in block.getNets() if net.getName() not in skip}


def write_digests(digests, path):
    with open(path, "w") as file:
        for name in sorted(digests):
            file.write(f"{name} {digests[name]}\n")


def read_digests(path):
    digests = {}
    with open(path) as file:
        for line in file:
            name, value = line.split()
            digests[name] = value
    return digests


def compare_digests(before, after):
    lost = sorted(set(before) - set(after))
    changed = sorted(name for name in before if name in after and before[name] != after[name])
    return lost, changed


# WIRE DECODING
# The Python decoder cannot return a patch rectangle, so the deltas of each RECT are
# read from the raw wire data, in the same order as the decoder meets them.
def rect_deltas(wire):
    deltas = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & RAW_OPCODE_MASK == RAW_RECT:
            deltas.append(tuple(wire.getData(index + offset) for offset in range(4)))
    return deltas


def decode_wire(net):
    wire = net.getWire()
    rects = iter(rect_deltas(wire))
    decoder = Decoder()
    decoder.begin(wire)
    items = []
    opcode = decoder.next()
    while opcode != Decoder.END_DECODE:
        if opcode in PATH_OPS:
            if opcode != Decoder.PATH:
                raise EcoError(f"net {net.getName()}: junction, short or virtual wire paths are not handled")
            items.append(("path", decoder.getLayer().getName(), decoder.getWireType()))
        elif opcode == Decoder.RULE:
            items.append(("rule", decoder.getRule().getWidth()))
        elif opcode == Decoder.POINT:
            x, y = decoder.getPoint()
            items.append(("point", x, y, None))
        elif opcode == Decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            items.append(("point", x, y, extension))
        elif opcode == Decoder.TECH_VIA:
            items.append(("tech_via", decoder.getTechVia().getName()))
        elif opcode == Decoder.VIA:
            items.append(("via", decoder.getVia().getName()))
        elif opcode == Decoder.RECT:
            items.append(("rect",) + next(rects))
        elif opcode == Decoder.ITERM:
            items.append(("iterm", decoder.getITerm().getName()))
        elif opcode == Decoder.BTERM:
            items.append(("bterm", decoder.getBTerm().getName()))
        else:
            raise EcoError(f"net {net.getName()}: wire opcode {opcode} is not handled")
        opcode = decoder.next()
    return items


# WIRE GEOMETRY
# Shapes follow the database's reading of a wire: each segment runs between two points
# and extends by half its width beyond each end unless the point gives its own extension.
def wire_shapes(net, items, tech):
    shapes = []
    layer = None
    width = 0
    rule_width = None
    point = None
    for item in items:
        kind = item[0]
        if kind == "path":
            layer = tech.findLayer(item[1])
            width = layer.getWidth()
            rule_width = None
            point = None
        elif kind == "rule":
            rule_width = item[1]
            width = rule_width
        elif kind == "point":
            x, y, extension = item[1:]
            if point is not None:
                shapes.append(("segment", layer, segment_rect(point, (x, y, extension), width)))
            point = (x, y, extension)
        elif kind in ("tech_via", "via"):
            via = tech.findVia(item[1]) if kind == "tech_via" else net.getBlock().findVia(item[1])
            shapes.append((kind, via, (point[0], point[1])))
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
            width = layer.getWidth() if rule_width is None else layer_rule_width(net, layer, rule_width)
        elif kind == "rect":
            dx1, dy1, dx2, dy2 = item[1:]
            shapes.append(("rect", layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
    return shapes


def layer_rule_width(net, layer, fallback):
    rule = net.getNonDefaultRule()
    layer_rule = rule.getLayerRule(layer) if rule else None
    return layer_rule.getWidth() if layer_rule else fallback


def segment_rect(begin, end, width):
    (x1, y1, begin_extension), (x2, y2, end_extension) = begin, end
    half = width // 2
    begin_extension = half if begin_extension is None else begin_extension
    end_extension = half if end_extension is None else end_extension
    if (x1, y1) > (x2, y2):
        x1, y1, x2, y2 = x2, y2, x1, y1
        begin_extension, end_extension = end_extension, begin_extension
    if y1 == y2:
        return (x1 - begin_extension, y1 - half, x2 + end_extension, y1 + half)
    return (x1 - half, y1 - begin_extension, x1 + half, y2 + end_extension)


def via_boxes(via, origin):
    boxes = []
    for box in via.getBoxes():
        boxes.append((box.getTechLayer(), (box.xMin() + origin[0], box.yMin() + origin[1],
                                           box.xMax() + origin[0], box.yMax() + origin[1])))
    return boxes


# HELD NETS AS SPECIAL WIRES
# A special box is read back as a centre line and a width, so it keeps its exact outline
# only with an even width across it, and a box of zero width crashed the router. A box
# whose short side is odd goes in as two boxes one unit narrower, offset by one unit,
# whose union is the original. A sliver one unit across takes its long side as the width
# if that is even, and is otherwise widened by one unit.
def held_boxes(rect):
    x1, y1, x2, y2 = rect
    dx, dy = x2 - x1, y2 - y1
    across, direction = (dy, odb.dbSBox.HORIZONTAL) if dy <= dx else (dx, odb.dbSBox.VERTICAL)
    if across > 0 and across % 2 == 0:
        return [(rect, direction)], "exact"
    if across >= 3 and direction == odb.dbSBox.HORIZONTAL:
        return [((x1, y1, x2, y2 - 1), direction), ((x1, y1 + 1, x2, y2), direction)], "split"
    if across >= 3:
        return [((x1, y1, x2 - 1, y2), direction), ((x1 + 1, y1, x2, y2), direction)], "split"
    if across == 0:
        return [], "empty"
    along = dx if direction == odb.dbSBox.HORIZONTAL else dy
    if along % 2 == 0:
        other = odb.dbSBox.VERTICAL if direction == odb.dbSBox.HORIZONTAL else odb.dbSBox.HORIZONTAL
        return [(rect, other)], "sliver"
    if direction == odb.dbSBox.HORIZONTAL:
        return [((x1, y1, x2, y2 + 1), direction)], "widened"
    return [((x1, y1, x2 + 1, y2), direction)], "widened"


def make_special(net, shapes, counts):
    swire = odb.dbSWire_create(net, "ROUTED")
    for kind, owner, place in shapes:
        if kind in ("tech_via", "via"):
            box = odb.dbSBox_create(swire, owner, place[0], place[1], HELD_TYPE)
            if box is None:
                raise EcoError(f"net {net.getName()}: via {owner.getName()} not created")
            continue
        pieces, how = held_boxes(place)
        counts[how] = counts.get(how, 0) + 1
        for (x1, y1, x2, y2), direction in pieces:
            box = odb.dbSBox_create(swire, owner, x1, y1, x2, y2, HELD_TYPE, direction)
            if box is None:
                raise EcoError(f"net {net.getName()}: box {place} on {owner.getName()} not created")
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()


# GUIDES
def filter_guides(source, target, names):
    wanted = set(names)
    found = set()
    with open(source) as file, open(target, "w") as out:
        lines = iter(file)
        for line in lines:
            name = line.strip()
            if not name:
                continue
            block = [line]
            for line in lines:
                block.append(line)
                if line.strip() == ")":
                    break
            if name in wanted:
                found.add(name)
                out.writelines(block)
    missing = sorted(wanted - found)
    if missing:
        raise EcoError(f"{source} has no guide for {len(missing)} changed nets: {' '.join(missing[:20])}")
    return len(found)


# CONNECTIVITY
def pin_boxes(net):
    terminals = []
    for iterm in net.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [(layer, (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                 for layer, rect in iterm.getGeometries() if layer is not None]
        terminals.append((iterm.getName(), boxes))
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        terminals.append((bterm.getName(), boxes))
    return terminals


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def open_terminals(net, tech):
    """Terminals of a net that its wire does not join to the first one."""
    terminals = pin_boxes(net)
    if net.getWire() is None:
        return [name for name, _ in terminals]
    nodes = [boxes for _, boxes in terminals]
    for kind, owner, place in wire_shapes(net, decode_wire(net), tech):
        if kind in ("tech_via", "via"):
            nodes.append(via_boxes(owner, place))
        else:
            nodes.append([(owner, place)])
    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if root(first) == root(second):
                continue
            if any(layer_a == layer_b and touches(rect_a, rect_b)
                   for layer_a, rect_a in nodes[first] for layer_b, rect_b in nodes[second]):
                parent[root(second)] = root(first)
    if not terminals:
        return []
    anchor = root(0)
    return [name for index, (name, _) in enumerate(terminals) if root(index) != anchor]


# WIRE COPY
def encode_items(encoder, items, net, tech):
    """Adds decoded wire items (decode_wire) to an encoder that has begun a wire of net."""
    layer = None
    pending = None
    for item in items:
        kind = item[0]
        if pending and kind != "rule":
            encoder.newPath(layer, pending)
            pending = None
        if kind == "path":
            layer = tech.findLayer(item[1])
            pending = item[2]
        elif kind == "rule":
            ndr = net.getNonDefaultRule()
            rule = ndr.getLayerRule(layer) if ndr else None
            if pending is None or rule is None or rule.getWidth() != item[1]:
                raise EcoError(f"net {net.getName()}: no matching rule on {layer.getName()}")
            encoder.newPath(layer, pending, rule)
            pending = None
        elif kind == "point":
            if item[3] is None:
                encoder.addPoint(item[1], item[2])
            else:
                encoder.addPoint(item[1], item[2], item[3])
        elif kind == "tech_via":
            via = tech.findVia(item[1])
            encoder.addTechVia(via)
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif kind == "rect":
            encoder.addRect(*item[1:])
        else:
            raise EcoError(f"net {net.getName()}: {kind} in a routed wire is not handled")
    if pending:
        encoder.newPath(layer, pending)


def copy_wire(source_net, target_net, tech):
    items = decode_wire(source_net)
    if target_net.getWire() is not None:
        raise EcoError(f"net {target_net.getName()} already has a wire")
    wire = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encode_items(encoder, items, target_net, tech)
    encoder.end()
    if decode_wire(target_net) != items:
        raise EcoError(f"net {target_net.getName()}: copied wire differs from the routed one")


# STEPS
def hold(arguments):
    """Input database, changed nets, guides or '-', held DEF, changed guides, digests."""
    source, names_path, guides, held_def, changed_guides, digests_path = arguments
    start = time.time()
    _, block = read_database(source)
    tech = block.getDb().getTech()
    names = read_names(names_path)
    problems = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            problems.append(f"{name} is not in the database")
        elif net.isSpecial():
            problems.append(f"{name} is a special net")
        elif net.getWire() is not None:
            problems.append(f"{name} still has its wire")
        elif net.getITermCount() + net.getBTermCount() < 2:
            problems.append(f"{name} has fewer than two terminals")
    if problems:
        raise EcoError("changed nets: " + "; ".join(problems[:20]))

    digests = block_digests(block)
    write_digests(digests, digests_path)

    changed = set(names)
    unrouted = []
    held = 0
    counts = {}
    for net in block.getNets():
        if net.isSpecial() or net.getName() in changed:
            continue
        if net.getWire() is None:
            if net.getITermCount() + net.getBTermCount() >= 2 and net.getSigType() not in ("POWER", "GROUND"):
                unrouted.append(net.getName())
            continue
        make_special(net, wire_shapes(net, decode_wire(net), tech), counts)
        held += 1
    if unrouted:
        raise EcoError(f"{len(unrouted)} nets are unrouted but not listed as changed: {' '.join(unrouted[:20])}")
    odb.write_def(block, held_def)

    guided = filter_guides(guides, changed_guides, names) if guides != "-" else 0
    print(f"eco hold: {len(names)} changed nets, {held} held nets as special wires, boxes "
          + ", ".join(f"{how} {count}" for how, count in sorted(counts.items()))
          + f", {guided} guides kept, "
          f"{time.time() - start:.0f} s, peak {peak_memory_mb():.0f} MB")


def splice(arguments):
    """Input database, changed nets, routed scratch database, output database, digests,
    report, then the router's violation count, route seconds and route peak in MB."""
    source, names_path, routed, target, digests_path, report, violations, route_seconds, route_peak = arguments
    start = time.time()
    database, block = read_database(source)
    tech = database.getTech()
    _, scratch = read_database(routed)
    names = read_names(names_path)
    changed = set(names)
    failures = []

    routed_names = {net.getName() for net in scratch.getNets() if not net.isSpecial() and net.getWire() is not None}
    unrouted = sorted(changed - routed_names)
    extra = sorted(routed_names - changed)
    if unrouted:
        failures.append(f"{len(unrouted)} changed nets left unrouted: {' '.join(unrouted[:20])}")
    if extra:
        failures.append(f"{len(extra)} nets routed outside the change list: {' '.join(extra[:20])}")

    for name in sorted(changed & routed_names):
        copy_wire(scratch.findNet(name), block.findNet(name), tech)

    opens = {}
    for name in names:
        missing = open_terminals(block.findNet(name), tech)
        if missing:
            opens[name] = missing
    if opens:
        failures.append(f"{len(opens)} changed nets are open: " +
                        "; ".join(f"{name} ({' '.join(pins[:4])})" for name, pins in sorted(opens.items())[:20]))

    lost, moved = compare_digests(
        {name: value for name, value in read_digests(digests_path).items() if name not in changed},
        block_digests(block, changed))
    if lost or moved:
        failures.append(f"held wires differ: {len(moved)} changed, {len(lost)} missing: {' '.join((moved + lost)[:20])}")
    if int(violations) != 0:
        failures.append(f"detailed route left {violations} violations")

    odb.write_db(database, target)
    held = len(read_digests(digests_path)) - len(changed)
    lines = [
        f"changed nets          {len(names)}",
        f"nets routed           {len(routed_names)}",
        f"unrouted changed nets {len(unrouted)}",
        f"open changed nets     {len(opens)}",
        f"router violations     {violations}",
        f"held nets compared    {held}",
        f"held nets differing   {len(moved) + len(lost)}",
        f"route time            {float(route_seconds):.0f} s",
        f"route peak memory     {float(route_peak):.0f} MB",
        f"splice time           {time.time() - start:.0f} s",
        f"result                {'FAIL' if failures else 'PASS'}",
    ]
    lines += [f"failure: {failure}" for failure in failures]
    lines += ["", "changed nets:"] + [f"  {name}" for name in names]
    with open(report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:11] + [f"failure: {failure}" for failure in failures]))
    if failures:
        raise EcoError(f"ECO route failed, see {report}")


def compare(arguments):
    """Held nets of a reference database against a result, with the changed nets left out."""
    reference, result, names_path = arguments
    _, first = read_database(reference)
    _, second = read_database(result)
    changed = set(read_names(names_path))
    lost, moved = compare_digests(block_digests(first, changed), block_digests(second, changed))
    print(f"eco compare: {len(moved)} held nets differ, {len(lost)} missing")
    for name in (moved + lost)[:20]:
        print(f"  {name}")
    if lost or moved:
        raise EcoError(f"held wires of {result} differ from {reference}")


def opens(arguments):
    """Changed nets of a result database whose wire leaves a terminal unconnected."""
    result, names_path = arguments
    database, block = read_database(result)
    found = {}
    for name in read_names(names_path):
        net = block.findNet(name)
        if net is None:
            raise EcoError(f"{name} is not in {result}")
        missing = open_terminals(net, database.getTech())
        if missing:
            found[name] = missing
    for name, pins in sorted(found.items()):
        print(f"  {name}: {' '.join(pins)}")
    print(f"eco opens: {len(found)} open changed nets")
    if found:
        raise EcoError(f"{len(found)} changed nets of {result} are open")


def placement(arguments):
    """The result database opened afresh, with check_placement on it."""
    result, report = arguments
    from openroad import Design, Tech

    # The Tech object must outlive the design, or readDb crashes.
    tech = Tech()
    design = Design(tech)
    design.readDb(result)
    # A failing Tcl command does not raise here, so its status is read back.
    status = design.evalTclString(f"catch {{check_placement -verbose -report_file_name {report}}}")
    if status.strip() != "0":
        raise EcoError(f"check_placement failed on {result}, see {report}")
    print(f"eco placement: check_placement passed on {result}")


# V1 GUARD
# The router sees the V1 shapes drawn inside some standard cells only as obstructions,
# and those of others not at all, so it can place its own V1 closer to them than the
# corner-to-corner rule for two V1 with an M2 end cap allows (23 nm; 18 nm between facing
# edges). The guard finds every router V1 under these distances from a cell's own V1,
# with the cells' shapes read from the kit's cell layouts (flow/cell_v1.py). The step
# writes the nets that carry such a via, a copy of the database with their wires removed,
# and V1 blockages around the cell shapes nearby for the next routing round.
CORNER_MIN_NM = 23
FACING_MIN_NM = 18
BLOCK_MARGIN_NM = 23
BLOCK_REACH_NM = 120
BIN_NM = 200


def read_cell_v1(path, dbu_per_micron):
    shapes = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5:
                raise EcoError(f"{path} line {number} is not 'MASTER x1 y1 x2 y2': {line.strip()}")
            box = tuple(int(round(float(value) * dbu_per_micron)) for value in words[1:])
            if box[0] >= box[2] or box[1] >= box[3]:
                raise EcoError(f"{path} line {number} holds an empty rectangle")
            shapes.setdefault(words[0], []).append(box)
    if not shapes:
        raise EcoError(f"{path} holds no V1 rectangle")
    return shapes


def cell_v1_boxes(block, table):
    boxes = []
    for inst in block.getInsts():
        for x1, y1, x2, y2 in table.get(inst.getMaster().getName(), ()):
            first, second = odb.Point(x1, y1), odb.Point(x2, y2)
            transform = inst.getTransform()
            transform.apply(first)
            transform.apply(second)
            boxes.append(((min(first.x(), second.x()), min(first.y(), second.y()),
                           max(first.x(), second.x()), max(first.y(), second.y())), inst.getName()))
    return boxes


def router_v1_cuts(block, tech):
    cuts = []
    cut_boxes = {}

    def v1_of(via, origin):
        if via.getName() not in cut_boxes:
            cut_boxes[via.getName()] = [rect for layer, rect in via_boxes(via, (0, 0)) if layer.getName() == "V1"]
        return [(x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])
                for x1, y1, x2, y2 in cut_boxes[via.getName()]]

    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        cuts += [(rect, net.getName(), True) for rect in v1_of(via, box.getViaXY())]
            continue
        if net.getWire() is None:
            continue
        for kind, owner, place in wire_shapes(net, decode_wire(net), tech):
            if kind in ("tech_via", "via"):
                cuts += [(rect, net.getName(), False) for rect in v1_of(owner, place)]
    return cuts


def bins_of(rect, size, reach=0):
    for bx in range((rect[0] - reach) // size, (rect[2] + reach) // size + 1):
        for by in range((rect[1] - reach) // size, (rect[3] + reach) // size + 1):
            yield bx, by


def too_close(cut, cell, corner_min, facing_min):
    gap_x = max(0, cell[0] - cut[2], cut[0] - cell[2])
    gap_y = max(0, cell[1] - cut[3], cut[1] - cell[3])
    if gap_x > 0 and gap_y > 0:
        return gap_x * gap_x + gap_y * gap_y < corner_min * corner_min, (gap_x * gap_x + gap_y * gap_y) ** 0.5
    return max(gap_x, gap_y) < facing_min, float(max(gap_x, gap_y))


def v1guard(arguments):
    """Database, cell V1 table, then either 'check' or an unwired output database, the nets
    file, the blockage file (extended) and the report."""
    source, table_path = arguments[:2]
    database, block = read_database(source)
    tech = database.getTech()
    nm = block.getDbUnitsPerMicron() / 1000.0
    corner_min, facing_min = CORNER_MIN_NM * nm, FACING_MIN_NM * nm
    size = max(1, int(round(BIN_NM * nm)))
    cells = cell_v1_boxes(block, read_cell_v1(table_path, block.getDbUnitsPerMicron()))
    grid = {}
    for index, (rect, _) in enumerate(cells):
        for key in bins_of(rect, size):
            grid.setdefault(key, []).append(index)
    cuts = router_v1_cuts(block, tech)
    found = []
    for rect, net, special in cuts:
        seen = set()
        for key in bins_of(rect, size, int(CORNER_MIN_NM * nm) + 1):
            for index in grid.get(key, ()):
                if index in seen:
                    continue
                seen.add(index)
                close, distance = too_close(rect, cells[index][0], corner_min, facing_min)
                if close:
                    found.append((rect, net, special, cells[index][1], distance / nm))
    lines = [f"router V1 cuts          {len(cuts)}",
             f"cell V1 shapes          {len(cells)}",
             f"rule                    corner to corner {CORNER_MIN_NM} nm, facing edges {FACING_MIN_NM} nm",
             f"router V1 too close     {len(found)}"]
    dbu = block.getDbUnitsPerMicron()
    for rect, net, special, inst, distance in found:
        lines.append(f"  {net}{' (special)' if special else ''} V1 at ({rect[0] / dbu:.4f}, {rect[1] / dbu:.4f}) "
                     f"{distance:.1f} nm from a V1 of {inst}")
    print("v1 guard: " + "; ".join(lines[:4]))
    for line in lines[4:24]:
        print(line)
    special = sorted({net for _, net, is_special, _, _ in found if is_special})
    if arguments[2:] == ["check"]:
        if found:
            raise EcoError(f"{len(found)} router V1 too close to a cell's own V1 in {source}")
        return
    unwired, nets_path, blocks_path, report = arguments[2:]
    if special:
        raise EcoError(f"special nets carry a V1 too close to a cell's own V1: {' '.join(special[:20])}")
    names = sorted({net for _, net, _, _, _ in found})
    if not names:
        with open(nets_path, "w") as file:
            file.write("")
        with open(report, "w") as file:
            file.write("\n".join(lines + ["nets to route again     0"]) + "\n")
        return
    blocks = set()
    if os.path.exists(blocks_path):
        with open(blocks_path) as file:
            blocks = {tuple(int(value) for value in line.split()) for line in file if line.strip()}
    margin, reach = int(round(BLOCK_MARGIN_NM * nm)), int(round(BLOCK_REACH_NM * nm))
    for rect, _, _, _, _ in found:
        for key in bins_of(rect, size, reach):
            for index in grid.get(key, ()):
                cell = cells[index][0]
                if touches((rect[0] - reach, rect[1] - reach, rect[2] + reach, rect[3] + reach), cell):
                    blocks.add((cell[0] - margin, cell[1] - margin, cell[2] + margin, cell[3] + margin))
    for name in names:
        odb.dbWire_destroy(block.findNet(name).getWire())
    odb.write_db(database, unwired)
    with open(nets_path, "w") as file:
        file.write("".join(f"{name}\n" for name in names))
    with open(blocks_path, "w") as file:
        file.write("".join(" ".join(str(value) for value in box) + "\n" for box in sorted(blocks)))
    with open(report, "w") as file:
        file.write("\n".join(lines + [f"nets to route again     {len(names)}",
                                      f"V1 blockages            {len(blocks)}"]) + "\n")


def widen(arguments):
    """Input database, changed nets, the router's marker file, then the unwired database,
    the widened net list and a report. Each violation names its nets; those that are held
    (routed, outside the change list) lose their wires, so that the next route can move
    them. The step fails when a violation names no net, or names only changed nets, since
    a route with the same nets would give the same result."""
    source, names_path, markers, unwired, nets_path, report = arguments
    database, block = read_database(source)
    names = read_names(names_path)
    changed = set(names)
    violations = []
    current = None
    with open(markers) as file:
        for line in file:
            text = line.strip()
            if text.startswith("violation type:"):
                current = {"type": text.split(":", 1)[1].strip(), "nets": [], "other": [], "where": ""}
                violations.append(current)
            elif text.startswith("srcs:"):
                if current is None:
                    raise EcoError(f"{markers}: sources before a violation: {text}")
                for source_name in text.split()[1:]:
                    kind, _, name = source_name.partition(":")
                    (current["nets"] if kind == "net" else current["other"]).append(name if kind == "net" else source_name)
            elif text.startswith("bbox"):
                if current is None:
                    raise EcoError(f"{markers}: a box before a violation: {text}")
                current["where"] = text
            elif text:
                raise EcoError(f"{markers}: unparsed line: {text}")
    if not violations:
        raise EcoError(f"{markers} holds no violation")
    found = []
    lines = [f"violations              {len(violations)}"]
    for violation in violations:
        if not violation["nets"]:
            raise EcoError(f"a {violation['type']} violation names no net ({violation['where']})")
        for name in violation["nets"]:
            net = block.findNet(name)
            if net is None:
                raise EcoError(f"{name} of a {violation['type']} violation is not in {source}")
            if name in changed or name in found:
                continue
            if net.isSpecial() or net.getWire() is None:
                raise EcoError(f"{name} of a {violation['type']} violation is special or unrouted")
            found.append(name)
        lines.append(f"  {violation['type']}: {' '.join(violation['nets'] + violation['other'])} {violation['where']}")
    if not found:
        raise EcoError("every violation lies between changed nets only: a second route would repeat the first")
    for name in found:
        odb.dbWire_destroy(block.findNet(name).getWire())
    odb.write_db(database, unwired)
    with open(nets_path, "w") as file:
        file.write("".join(f"{name}\n" for name in names + found))
    lines += [f"held nets unwired       {len(found)}"] + [f"  {name}" for name in found]
    with open(report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("eco widen: " + "; ".join(lines[:1] + [lines[-len(found) - 1]]))


STEPS = {"hold": hold, "splice": splice, "compare": compare, "opens": opens, "placement": placement, "v1guard": v1guard,
         "widen": widen}

if __name__ == "__main__":
    try:
        if len(sys.argv) < 2 or sys.argv[1] not in STEPS:
            raise EcoError(f"usage: eco_splice.py {'|'.join(STEPS)} ...")
        STEPS[sys.argv[1]](sys.argv[2:])
    except (EcoError, ValueError) as error:
        print(f"[ERROR ECO] {error}", file=sys.stderr)
        sys.exit(1)
