import re

import odb

import eco_splice

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)(?:_(\d+))?$")
BIN = 1000
V1_CORNER = 23
V1_FACING = 18
M2_SIDE = 18
M2_END = 31
M2_CORNER = 20
PAD_M1 = (9, 11)
PAD_M2 = (14, 9)
CUT = 9


def read_database(path):
    return eco_splice.read_database(path)


def spare_kind(name):
    match = SPARE.match(name)
    return match.group(2) if match else None


def transform_box(inst, x1, y1, x2, y2):
    first, second = odb.Point(x1, y1), odb.Point(x2, y2)
    transform = inst.getTransform()
    transform.apply(first)
    transform.apply(second)
    return (min(first.x(), second.x()), min(first.y(), second.y()),
            max(first.x(), second.x()), max(first.y(), second.y()))


def gaps(first, second):
    gap_x = max(0, second[0] - first[2], first[0] - second[2])
    gap_y = max(0, second[1] - first[3], first[1] - second[3])
    return gap_x, gap_y


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


# SHAPE INDEX
# Shapes of one layer in bins of 1 um, each with its owner (a net name, or "#inst" for a cell's own).
class Index:
    def __init__(self):
        self.bins = {}

    def add(self, rect, owner):
        item = (rect, owner)
        for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
            for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                self.bins.setdefault((bx, by), []).append(item)

    def near(self, rect, reach):
        seen = set()
        for bx in range((rect[0] - reach) // BIN, (rect[2] + reach) // BIN + 1):
            for by in range((rect[1] - reach) // BIN, (rect[3] + reach) // BIN + 1):
                for item in self.bins.get((bx, by), ()):
                    if id(item) not in seen:
                        seen.add(id(item))
                        yield item


class Regions:
    def __init__(self, rects, size=10000):
        self.size = size
        self.bins = {}
        self.rects = rects
        for rect in rects:
            for bx in range(rect[0] // size, rect[2] // size + 1):
                for by in range(rect[1] // size, rect[3] // size + 1):
                    self.bins.setdefault((bx, by), []).append(rect)

    def touch(self, rect):
        size = self.size
        for bx in range(rect[0] // size, rect[2] // size + 1):
            for by in range(rect[1] // size, rect[3] // size + 1):
                for region in self.bins.get((bx, by), ()):
                    if touches(rect, region):
                        return True
        return False


def inside_any(rect, regions):
    return regions.touch(rect)


# Wires, special wires, cell pins and obstructions, and the V1 drawn inside cells, on M1,
# V1 and M2, kept where they touch one of the regions.
def collect(block, regions, cell_v1_path, skip_nets=()):
    tech = block.getDb().getTech()
    layers = {name: Index() for name in ("M1", "V1", "M2")}
    skip = set(skip_nets)
    if not isinstance(regions, Regions):
        regions = Regions(regions)

    def keep(layer_name, rect, owner):
        if layer_name in layers and inside_any(rect, regions):
            layers[layer_name].add(rect, owner)

    for net in block.getNets():
        name = net.getName()
        if name in skip:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    for layer, rect in eco_splice.via_boxes(via, box.getViaXY()):
                        keep(layer.getName(), rect, name)
                else:
                    keep(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), name)
        if net.getWire() is None:
            continue
        for kind, owner, place in eco_splice.wire_shapes(net, eco_splice.decode_wire(net), tech):
            if kind in ("tech_via", "via"):
                for layer, rect in eco_splice.via_boxes(owner, place):
                    keep(layer.getName(), rect, name)
            else:
                keep(owner.getName(), place, name)

    cell_v1 = eco_splice.read_cell_v1(cell_v1_path, block.getDbUnitsPerMicron())
    for inst in block.getInsts():
        box = inst.getBBox()
        if not inside_any((box.xMin(), box.yMin(), box.xMax(), box.yMax()), regions):
            continue
        label = "#" + inst.getName()
        master = inst.getMaster()
        for obstruction in master.getObstructions():
            layer = obstruction.getTechLayer()
            if layer is not None:
                keep(layer.getName(), transform_box(inst, obstruction.xMin(), obstruction.yMin(),
                                                    obstruction.xMax(), obstruction.yMax()), label)
        for iterm in inst.getITerms():
            owner = iterm.getNet().getName() if iterm.getNet() else label + "/" + iterm.getMTerm().getName()
            for layer, rect in iterm.getGeometries():
                if layer is not None:
                    keep(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), owner)
        for rect in cell_v1.get(master.getName(), ()):
            keep("V1", transform_box(inst, *rect), label)
    return layers


def cluster_regions(block, margin):
    boxes = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if not match:
            continue
        box = inst.getBBox()
        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        old = boxes.get(match.group(1))
        boxes[match.group(1)] = rect if old is None else (min(old[0], rect[0]), min(old[1], rect[1]),
                                                          max(old[2], rect[2]), max(old[3], rect[3]))
    return [grow(rect, margin) for rect in boxes.values()]


def m2_tracks(block):
    grid = block.findTrackGrid(block.getDb().getTech().findLayer("M2"))
    patterns = []
    for index in range(grid.getNumGridPatternsY()):
        origin, count, step = grid.getGridPatternY(index)
        patterns.append((origin, count, step))
    return patterns


def on_tracks(patterns, low, high):
    found = []
    for origin, count, step in patterns:
        first = max(0, -(-(low - origin) // step))
        for k in range(first, count):
            y = origin + k * step
            if y > high:
                break
            found.append(y)
    return sorted(found)


# RULE CHECKS
def v1_clear(cut, index, owner_ok=lambda owner: False):
    for rect, owner in index.near(cut, V1_CORNER + 1):
        if owner_ok(owner):
            continue
        gap_x, gap_y = gaps(cut, rect)
        if gap_x > 0 and gap_y > 0:
            if gap_x * gap_x + gap_y * gap_y < V1_CORNER * V1_CORNER:
                return False, owner, rect
        elif max(gap_x, gap_y) < V1_FACING:
            return False, owner, rect
    return True, None, None


def m2_clear(stub, index, owner_ok=lambda owner: False):
    for rect, owner in index.near(stub, M2_END + 1):
        if owner_ok(owner):
            continue
        gap_x, gap_y = gaps(stub, rect)
        if gap_y == 0 and (rect[1] < stub[3] and stub[1] < rect[3]):
            if gap_x < M2_END:
                return False, owner, rect
        elif gap_x == 0:
            if gap_y < M2_SIDE:
                return False, owner, rect
        elif gap_x < M2_CORNER and gap_y < M2_CORNER or gap_y < M2_SIDE and gap_x < M2_END:
            # The router's corner rule takes both gaps apart, not their diagonal.
            return False, owner, rect
    return True, None, None


def covered(rect, pieces):
    # A rectangle is covered when sampling on a 1 nm raster finds no hole; pin shapes are few.
    xs = sorted({rect[0], rect[2]} | {p[0] for p in pieces if rect[0] < p[0] < rect[2]}
                | {p[2] for p in pieces if rect[0] < p[2] < rect[2]})
    ys = sorted({rect[1], rect[3]} | {p[1] for p in pieces if rect[1] < p[1] < rect[3]}
                | {p[3] for p in pieces if rect[1] < p[3] < rect[3]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(p[0] <= cx <= p[2] and p[1] <= cy <= p[3] for p in pieces):
                return False
    return True
