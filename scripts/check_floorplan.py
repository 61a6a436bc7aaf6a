import argparse
import glob
import re
import sys

import numpy
import odb

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.03  # the core is sized before the tree and repair buffers
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
HALO_UM = 1.0
MOUTH_DEPTH_UM = 20.0
PIN_MIDDLE = (0.25, 0.75)  # the middle half of an edge
SPARE_SHARE = 0.02
SPARE_REACH_UM = 30.0
SPARE_SPREAD_UM = 20.0  # width and height of a cluster's cells together, after legalization
SLVT_SHARE = 0.32
CHAINS = 8
CORE_CHAINS = 7
SIGNAL_LAYERS = ("M1", "M7")
DIE_TOLERANCE_UM = 0.5  # about two rows, or one row and a site column at 1.6:1
GRID_LAYERS = {"M8", "M9"}
RAIL_LAYERS = {"M1", "M2"}

# The north row from west to east, in facing pairs where the west macro is R180 and the east one MX.
NORTH_ROW = [
    ("g_lag[3].u_lag.u_acc.u_macro", "R180"),
    ("g_lag[2].u_lag.u_acc.u_macro", "MX"),
    ("g_lag[1].u_lag.u_acc.u_macro", "R180"),
    ("g_lag[0].u_lag.u_acc.u_macro", "MX"),
    ("u_history.u_frames.u_macro", "R180"),
    ("u_history.u_sums.u_macro", "MX"),
    ("u_history.u_binned.u_macro", None),
    ("g_lag[4].u_lag.u_acc.u_macro", "R180"),
    ("g_lag[5].u_lag.u_acc.u_macro", "MX"),
    ("g_lag[6].u_lag.u_acc.u_macro", "R180"),
    ("g_lag[7].u_lag.u_acc.u_macro", "MX"),
]
OPTIONAL_MACROS = {"g_lag[6].u_lag.u_acc.u_macro", "g_lag[7].u_lag.u_acc.u_macro"}

PIN_GROUPS = [
    ("pixel", r"px_", "LEFT"),
    ("result", r"res_", "RIGHT"),
    ("clock, reset and scan", r"(clk_|rst_|scan_)", "BOTTOM"),
]

THROUGH_CELLS = re.compile(r"^(BUF|INV|HB|CKINV)")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, misses, summary):
        if misses:
            self.failed += 1
            print(f"FAIL {name}: {summary}")
            for miss in misses[:20]:
                print(f"     {miss}")
            if len(misses) > 20:
                print(f"     and {len(misses) - 20} more")
        else:
            self.passed += 1
            print(f"PASS {name}: {summary}")


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def physical_only(master):
    kind = master.getType()
    return master.isBlock() or kind.startswith("CORE_WELLTAP") or kind.startswith("CORE_SPACER") or kind.startswith("ENDCAP")


def load(arguments):
    database = odb.dbDatabase.create()
    if arguments.design.endswith(".def"):
        if not arguments.lef:
            sys.exit("check_floorplan: a DEF needs --lef files")
        for path in arguments.lef:
            odb.read_lef(database, path)
        odb.read_def(database.getTech(), arguments.design)
    else:
        odb.read_db(database, arguments.design)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_floorplan: {arguments.design} holds no design")
    return chip.getBlock()


# OUTLINE
def check_outline(block, report):
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith("CORE_SPACER"):
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = area / (width * height)
    misses = []
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        misses.append(f"{100 * utilization:.1f}% of the core, target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}")
    report.judge("utilization", misses, f"{100 * utilization:.1f}% of {width:.1f} x {height:.1f} um with cells, taps and macros")
    aspect = width / height
    misses = []
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        misses.append(f"aspect {aspect:.3f}, target {ASPECT} +- {100 * ASPECT_TOLERANCE:.0f}%")
    report.judge("aspect", misses, f"{aspect:.3f}:1")


# DERIVED OUTLINE
# A configuration's die as derived and recorded (doc/physical.rst), width and height in um.
def check_die(block, report, die):
    box = block.getDieArea()
    width = microns(block, box.dx())
    height = microns(block, box.dy())
    misses = []
    for name, found, derived in (("width", width, die[0]), ("height", height, die[1])):
        if abs(found - derived) > DIE_TOLERANCE_UM:
            misses.append(f"die {name} {found:.3f} um, derived {derived:.3f} +- {DIE_TOLERANCE_UM} um")
    report.judge("outline", misses, f"die {width:.3f} x {height:.3f} um, {width * height:,.1f} um2")


# MACROS
def macros_of(block):
    return {plain(inst.getName()): inst for inst in block.getInsts() if inst.getMaster().isBlock()}


def pin_side(inst):
    box = inst.getBBox()
    middle = (box.xMin() + box.xMax()) / 2
    xs = [(iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2 for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "SIGNAL"]
    if not xs:
        return None
    return "east" if sum(xs) / len(xs) > middle else "west"


def north_row(block):
    core = block.getCoreArea()
    return sorted(
        (inst for inst in block.getInsts() if inst.getMaster().isBlock() and core.yMax() - inst.getBBox().yMax() < block.getDbUnitsPerMicron() * 10),
        key=lambda inst: inst.getBBox().xMin(),
    )


def check_macros(block, report, count=None):
    macros = macros_of(block)
    misses = []
    # With a macro count given (the eight-channel derivative's 14), every north-row macro is required.
    optional = OPTIONAL_MACROS if count is None else set()
    expected = [(name, orient) for name, orient in NORTH_ROW if name in macros or name not in optional]
    if count is not None and len(macros) != count:
        misses.append(f"{len(macros)} macros in the design, {count} expected")
    placed = [plain(inst.getName()) for inst in north_row(block)]
    names = [name for name, _ in expected]
    if placed != names:
        misses.append("north row from west to east is " + ", ".join(placed) + "; expected " + ", ".join(names))
    for name, orient in expected:
        inst = macros.get(name)
        if inst is None:
            misses.append(f"{name} is missing")
            continue
        if inst.getOrient() not in ("MX", "R180"):
            misses.append(f"{name} is {inst.getOrient()}, not MX or R180")
        elif orient is not None and inst.getOrient() != orient:
            misses.append(f"{name} is {inst.getOrient()}, its pair needs {orient}")
    report.judge("macros", misses, f"{len(placed)} macros in the north row, pins facing in pairs")


# KEEP-OUTS
def check_keepouts(block, report):
    dbu = block.getDbUnitsPerMicron()
    halo = int(HALO_UM * dbu) - 1
    rows = [row.getBBox() for row in block.getRows()]
    misses = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for row in rows:
            if row.xMin() < box.xMax() + halo and row.xMax() > box.xMin() - halo and row.yMin() < box.yMax() + halo and row.yMax() > box.yMin() - halo:
                misses.append(f"{plain(inst.getName())}: a row comes within {HALO_UM} um")
                break

    # Each pin channel of the north row needs a soft blockage at its mouth.
    row = north_row(block)
    core = block.getCoreArea()
    bottom = min(inst.getBBox().yMin() for inst in row) if row else core.yMax()
    edges = [core.xMin()] + [x for inst in row for x in (inst.getBBox().xMin(), inst.getBBox().xMax())] + [core.xMax()]
    sides = [None] + [pin_side(inst) for inst in row] + [None]
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    channels = 0
    for index in range(0, len(edges), 2):
        left, right = edges[index], edges[index + 1]
        if right - left < dbu:
            continue
        if sides[index // 2] != "east" and sides[index // 2 + 1] != "west":
            continue
        channels += 1
        covered = any(
            box.xMin() < right and box.xMax() > left and box.yMax() >= bottom - MOUTH_DEPTH_UM * dbu and box.yMin() <= bottom + dbu
            for box in soft
        )
        if not covered:
            misses.append(f"pin channel {microns(block, left):.1f} to {microns(block, right):.1f} um has no soft blockage at its mouth")
    if channels == 0:
        misses.append("the north row has no pin channel")
    report.judge("keepouts", misses, f"halos of {HALO_UM} um on every macro, blockages at {channels} channel mouths")


# PINS
def check_pins(block, report):
    die = block.getDieArea()
    misses = []
    counts = []
    for group, pattern, edge in PIN_GROUPS:
        pins = [bterm for bterm in block.getBTerms() if re.match(pattern, bterm.getName())]
        counts.append(f"{len(pins)} {group}")
        if not pins:
            misses.append(f"no {group} pins")
            continue
        for bterm in pins:
            box = bterm.getBBox()
            if edge == "LEFT":
                on_edge = box.xMin() == die.xMin()
                place = ((box.yMin() + box.yMax()) / 2 - die.yMin()) / die.dy()
            elif edge == "RIGHT":
                on_edge = box.xMax() == die.xMax()
                place = ((box.yMin() + box.yMax()) / 2 - die.yMin()) / die.dy()
            else:
                on_edge = box.yMin() == die.yMin()
                place = ((box.xMin() + box.xMax()) / 2 - die.xMin()) / die.dx()
            if not on_edge:
                misses.append(f"{bterm.getName()} is not on the {edge.lower()} edge")
            elif not PIN_MIDDLE[0] <= place <= PIN_MIDDLE[1]:
                misses.append(f"{bterm.getName()} lies at {100 * place:.0f}% of the {edge.lower()} edge, outside its middle half")
    report.judge("pins", misses, ", ".join(counts) + " pins on their edges' middle halves")


# CLOCKS AND CHAINS
class Netlist:
    def __init__(self, block):
        self.block = block
        self.clock_of_net = {}

    @staticmethod
    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm.getInst()
        return None

    def clock(self, inst):
        net = inst.findITerm("CLK").getNet()
        seen = []
        while net is not None and net.getName() not in self.clock_of_net:
            seen.append(net.getName())
            if net.getBTerms():
                self.clock_of_net[net.getName()] = net.getBTerms()[0].getName()
                break
            driver = self.driver(net)
            if driver is None:
                self.clock_of_net[net.getName()] = None
                break
            master = driver.getMaster().getName()
            pin = "CLK" if master.startswith("ICG") else "A" if THROUGH_CELLS.match(master) else None
            if pin is None:
                self.clock_of_net[net.getName()] = None
                break
            net = driver.findITerm(pin).getNet()
        source = self.clock_of_net.get(net.getName()) if net is not None else None
        for name in seen:
            self.clock_of_net[name] = source
        return source

    def first_stage(self, inst):
        if "stage_first" in plain(inst.getName()):
            return True
        net = inst.findITerm("D").getNet()
        driver = self.driver(net) if net is not None else None
        while driver is not None and THROUGH_CELLS.match(driver.getMaster().getName()):
            net = driver.findITerm("A").getNet()
            driver = self.driver(net) if net is not None else None
        if driver is None or not re.match(r"^(SDF|DFF)", driver.getMaster().getName()):
            return False
        return self.clock(driver) != self.clock(inst)

    def scan_loads(self, net):
        """SI pins and scan outputs that a net reaches through buffers and inverters."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for bterm in current.getBTerms():
                if bterm.getName().startswith("scan_out"):
                    found.append(bterm.getName())
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if iterm.getMTerm().getName() == "SI" and master.startswith("SDF"):
                    found.append(inst)
                elif THROUGH_CELLS.match(master):
                    output = [term for term in inst.getITerms() if term.isOutputSignal()]
                    if output and output[0].getNet() is not None:
                        pending.append(output[0].getNet())
        return found


def trace_chains(block, netlist):
    chains = {}
    misses = []
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            misses.append(f"scan_in[{index}] is missing or unconnected")
            continue
        chain = []
        seen = set()
        net = bterm.getNet()
        while True:
            loads = netlist.scan_loads(net)
            if len(loads) != 1:
                names = [load if isinstance(load, str) else plain(load.getName()) for load in loads]
                misses.append(f"chain {index} after {len(chain)} flops reaches {len(loads)} scan loads: {', '.join(names[:4]) or 'none'}")
                break
            load = loads[0]
            if isinstance(load, str):
                if load != f"scan_out[{index}]":
                    misses.append(f"chain {index} ends on {load}")
                break
            if load.getName() in seen:
                misses.append(f"chain {index} loops at {plain(load.getName())}")
                break
            seen.add(load.getName())
            chain.append(load)
            net = load.findITerm("QN").getNet()
            if net is None:
                misses.append(f"chain {index}: {plain(load.getName())} drives no net")
                break
        chains[index] = chain
    return chains, misses


def check_chains(block, report, netlist):
    chains, misses = trace_chains(block, netlist)
    on_chain = {inst.getName() for chain in chains.values() for inst in chain}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF") and inst.getName() not in on_chain:
            misses.append(f"{plain(inst.getName())} is on no chain")
        elif master.startswith("DFF") and not master.startswith("DFFASR"):
            misses.append(f"{plain(inst.getName())} is a {master}, not a scan flop")
    for index, chain in chains.items():
        if not chain:
            continue
        expected = "clk_core" if index < CORE_CHAINS else "clk_fabric"
        clocks = {netlist.clock(inst) for inst in chain}
        if clocks != {expected}:
            misses.append(f"chain {index} is clocked by {', '.join(sorted(str(clock) for clock in clocks))}, not {expected} alone")
        if netlist.first_stage(chain[-1]):
            misses.append(f"chain {index} ends on the synchronizer first stage {plain(chain[-1].getName())}")
    lengths = [len(chains.get(index, [])) for index in range(CORE_CHAINS)]
    if max(lengths) - min(lengths) > 1:
        misses.append(f"core chains are {', '.join(str(length) for length in lengths)} flops long, not balanced")
    report.judge("chains", misses, f"{len(chains)} chains of {', '.join(str(len(chains[index])) for index in sorted(chains))} flops")
    return chains


# SPARE CELLS
def check_spares(block, report, chains):
    dbu = block.getDbUnitsPerMicron()
    spare = re.compile(r"^spare_(\d+)_")
    clusters = {}
    centres = []
    misses = []
    counted = 0
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    over_macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if physical_only(master):
            continue
        counted += 1
        match = spare.match(inst.getName())
        box = inst.getBBox()
        if match is None:
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
            # Global placement can leave a cell over a macro, and legalization then moves it.
            if any(macro.xMin() < x < macro.xMax() and macro.yMin() < y < macro.yMax() for macro in macros):
                over_macros += 1
            else:
                centres.append((x / dbu, y / dbu))
            continue
        cluster = clusters.setdefault(int(match.group(1)), {"boxes": [], "masters": []})
        cluster["boxes"].append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
        cluster["masters"].append(master.getName())
        if master.getName().startswith("SDF"):
            continue
        if not inst.isDoNotTouch():
            misses.append(f"{inst.getName()} is not dont_touch")
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                net = iterm.getNet()
                driver = Netlist.driver(net) if net is not None else None
                if driver is None or not driver.getMaster().getName().startswith("TIE"):
                    misses.append(f"{inst.getName()}/{iterm.getMTerm().getName()} is not tied")

    count = sum(len(cluster["boxes"]) for cluster in clusters.values())
    share = count / counted if counted else 0.0
    if share < SPARE_SHARE:
        misses.append(f"{count} spare cells are {100 * share:.2f}% of {counted} instances, fewer than {100 * SPARE_SHARE:.0f}%")

    core_chain = {inst.getName() for index in range(CORE_CHAINS) for inst in chains.get(index, [])}
    for inst in block.getInsts():
        if spare.match(inst.getName()) and inst.getMaster().getName().startswith("SDF") and inst.getName() not in core_chain:
            misses.append(f"spare flop {inst.getName()} is on no clk_core chain")

    worst = float("inf")
    if clusters and centres:
        boxes = numpy.array([
            [min(b[0] for b in c["boxes"]), min(b[1] for b in c["boxes"]), max(b[2] for b in c["boxes"]), max(b[3] for b in c["boxes"])]
            for c in clusters.values()
        ])
        for number, box in zip(clusters, boxes):
            spread = box[2] - box[0] + box[3] - box[1]
            if spread > SPARE_SPREAD_UM:
                misses.append(f"cluster {number} spreads over {spread:.1f} um")
        points = numpy.array(centres)
        nearest = numpy.empty(len(points))
        for start in range(0, len(points), 4096):
            chunk = points[start:start + 4096, None, :]
            dx = numpy.maximum(numpy.maximum(boxes[None, :, 0] - chunk[:, :, 0], chunk[:, :, 0] - boxes[None, :, 2]), 0)
            dy = numpy.maximum(numpy.maximum(boxes[None, :, 1] - chunk[:, :, 1], chunk[:, :, 1] - boxes[None, :, 3]), 0)
            nearest[start:start + 4096] = (dx + dy).min(axis=1)
        worst = float(nearest.max())
        for index in numpy.flatnonzero(nearest > SPARE_REACH_UM)[:20]:
            x, y = centres[index]
            misses.append(f"the cell at ({x:.1f}, {y:.1f}) um is {nearest[index]:.1f} um from the nearest spare cluster")
        far = int((nearest > SPARE_REACH_UM).sum())
        if far > 20:
            misses.append(f"{far} cells in all lie over {SPARE_REACH_UM:.0f} um from a spare cluster")
    else:
        misses.append("no spare cluster")
    unjudged = f", {over_macros} cells over macros not judged" if over_macros else ""
    report.judge("spares", misses, f"{len(clusters)} clusters, {count} cells ({100 * share:.2f}% of {counted} instances), every cell within {worst:.1f} um{unjudged}")


# THRESHOLD VOLTAGE
def check_slvt(block, report):
    cells = [inst.getMaster().getName() for inst in block.getInsts() if not physical_only(inst.getMaster())]
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    misses = [] if share <= SLVT_SHARE else [f"{slvt} of {len(cells)} cells are SLVT, over {100 * SLVT_SHARE:.0f}%"]
    report.judge("slvt", misses, f"{100 * share:.1f}% of {len(cells)} cells")


# ROUTING LAYERS
def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def check_layers(block, report, settings):
    misses = []
    found = []
    text = ""
    for path in settings:
        with open(path) as file:
            text += file.read() + "\n"
    commands = re.findall(r"^\s*set_routing_layers\b([^\n]*)", text, re.MULTILINE)
    if not commands:
        misses.append("no set_routing_layers in " + ", ".join(settings))
    low, high = layer_number(SIGNAL_LAYERS[0]), layer_number(SIGNAL_LAYERS[1])
    for command in commands:
        for kind, first, last in re.findall(r"-(signal|clock)\s+(M\d+)-(M\d+)", command):
            found.append(f"{kind} {first}-{last}")
            if layer_number(first) < low or layer_number(last) > high:
                misses.append(f"{kind} layers {first}-{last} leave {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}")
            if kind == "signal" and layer_number(last) != high:
                misses.append(f"signal layers end at {last}, not {SIGNAL_LAYERS[1]}")
    if commands and not any(item.startswith("signal") for item in found):
        misses.append("set_routing_layers gives no -signal range")

    for layer in re.findall(r"^\s*add_pdn_stripe\b(?![^\n]*-followpins)[^\n]*-layer\s+(\S+)", text, re.MULTILINE):
        found.append(f"strap {layer}")
        if layer not in GRID_LAYERS:
            misses.append(f"a power strap in the flow settings is on {layer}")

    # In the database the rails stay on M1 and M2 and every other supply wire on the grid layers.
    # Vias and the small fill that pdngen leaves in its via stacks are not wires of the grid.
    rail_layers = set()
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getWireShapeType() == "DRCFILL":
                    continue
                layers = rail_layers if box.getWireShapeType() == "FOLLOWPIN" else supply_layers
                layers.add(box.getTechLayer().getName())
    if not supply_layers:
        misses.append("the database has no power grid")
    elif not GRID_LAYERS <= supply_layers:
        misses.append(f"the grid has no straps on {', '.join(sorted(GRID_LAYERS - supply_layers))}")
    for layer in sorted(supply_layers - GRID_LAYERS):
        misses.append(f"a supply strap lies on {layer}")
    for layer in sorted(rail_layers - RAIL_LAYERS):
        misses.append(f"a supply rail lies on {layer}")
    report.judge("layers", misses, ", ".join(found) + f"; rails on {', '.join(sorted(rail_layers)) or 'none'}, straps on {', '.join(sorted(supply_layers)) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed database")
    parser.add_argument("design", help="placed .odb, or .def with --lef")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=None, help="flow scripts that set the routing layers and the grid")
    parser.add_argument("--macros", type=int, default=None, help="the configuration's macro count; every north-row macro is then required")
    parser.add_argument("--die", type=float, nargs=2, default=None, metavar=("WIDTH", "HEIGHT"), help="the derived die outline in um")
    arguments = parser.parse_args()
    settings = arguments.settings if arguments.settings is not None else sorted(glob.glob("flow/*.tcl"))

    block = load(arguments)
    report = Report()
    netlist = Netlist(block)
    check_outline(block, report)
    if arguments.die is not None:
        check_die(block, report, arguments.die)
    check_keepouts(block, report)
    check_pins(block, report)
    check_macros(block, report, arguments.macros)
    chains = check_chains(block, report, netlist)
    check_spares(block, report, chains)
    check_slvt(block, report)
    check_layers(block, report, settings)
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
