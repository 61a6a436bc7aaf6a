import os
import re
import sys

import pya

NAMES = ["def_file", "gds_file", "top", "tech_file", "lef_files", "gds_files", "black_boxes", "allow_unrouted"]
VIA_PREFIX = "VIA_"


def settings():
    values = dict(argument.split("=", 1) for argument in sys.argv[1:] if "=" in argument)
    values.update({name: globals()[name] for name in NAMES if name in globals()})
    missing = [name for name in NAMES[:6] if not values.get(name)]
    if missing:
        sys.exit("stream_gds: missing " + " ".join(missing))
    return values


def fail(errors, message):
    print("ERROR " + message)
    errors.append(message)


def lef_contents(paths):
    macros, cut_layers = set(), set()
    for path in paths:
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macros.add(words[1])
                elif len(words) >= 2 and words[0] == "LAYER":
                    layer = words[1]
                elif words[:2] == ["TYPE", "CUT"] and layer:
                    cut_layers.add(layer)
    return macros, cut_layers


# Component masters, and the vias that the routing of each net kind names.
def def_contents(path):
    masters = {}
    vias = {"NETS": {}, "SPECIALNETS": {}}
    section = None
    via_reference = re.compile(r"\)\s*([A-Za-z_][^\s();]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
    with open(path) as def_text:
        for line in def_text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[2]] = masters.get(words[2], 0) + 1
            elif section in vias and ")" in line:
                for name, columns, rows in via_reference.findall(line):
                    if name not in ("NEW", "RECT", "VIRTUAL", "MASK"):
                        count = int(columns or 1) * int(rows or 1)
                        vias[section][name] = vias[section].get(name, 0) + count
    return masters, vias


options = settings()
errors = []
def_file = os.path.abspath(options["def_file"])
gds_file = os.path.abspath(options["gds_file"])
top_name = options["top"]
lef_files = [os.path.abspath(path) for path in options["lef_files"].split()]
gds_files = [os.path.abspath(path) for path in options["gds_files"].split()]
black_boxes = set(options.get("black_boxes", "").split())
allow_unrouted = options.get("allow_unrouted", "0") == "1"

for path in [def_file, options["tech_file"]] + lef_files + gds_files:
    if not os.path.isfile(path):
        sys.exit("stream_gds: no file " + path)

# INPUT CHECKS
lef_macros, cut_layers = lef_contents(lef_files)
if not cut_layers:
    fail(errors, "no LEF defines a cut layer, so the technology LEF is missing")
masters, def_vias = def_contents(def_file)
components = sum(masters.values())
for master in sorted(set(masters) - lef_macros):
    fail(errors, f"{master} is placed in the DEF but no LEF defines it")
print(f"DEF: {components} components of {len(masters)} masters, "
      f"{sum(def_vias['NETS'].values())} signal vias, {sum(def_vias['SPECIALNETS'].values())} supply vias")

# READER SETUP
# The platform's .lyt names its LEFs relative to the DEF's folder. A DEF read from any other
# folder then loses every via that the technology LEF defines, with a warning only. Every LEF
# is therefore given here by its absolute path, and nothing is read beside the DEF.
technology = pya.Technology()
technology.load(options["tech_file"])
reader = technology.load_layout_options
reader.lefdef_config.lef_files = lef_files
reader.lefdef_config.read_lef_with_def = False
reader.lefdef_config.via_cellname_prefix = VIA_PREFIX

# Placement blockages and regions are no mask data, and the layer map gives them no layer.
reader.lefdef_config.produce_placement_blockages = False
reader.lefdef_config.produce_regions = False

# DEF AND CELL LAYOUTS
layout = pya.Layout()
layout.read(def_file, reader)
if not layout.has_cell(top_name):
    sys.exit(f"stream_gds: the DEF has no cell {top_name}")
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith(VIA_PREFIX):
        cell.clear()
for path in gds_files:
    layout.read(path)
layer_names = {(info.layer, info.datatype): info.name for info in layout.layer_infos() if info.name}
cut_numbers = {number for number, name in layer_names.items() if name in cut_layers}

# TOP CELL ONLY
# Copying the tree leaves out the libraries' unused cells and keeps every cell as an instance.
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top_name).copy_tree(layout.cell(top_name))
streamed.write(gds_file)
print(f"wrote {gds_file}")

# CHECKS ON THE WRITTEN FILE
written = pya.Layout()
written.read(gds_file)
tops = [cell.name for cell in written.top_cells()]
if tops != [top_name]:
    fail(errors, f"top cells are {tops}, not {top_name}")
top = written.cell(top_name)

instances = {}
for instance in top.each_inst():
    name = written.cell(instance.cell_index).name
    instances[name] = instances.get(name, 0) + instance.size()

cut_indexes = [index for index in written.layer_indexes()
               if (written.get_info(index).layer, written.get_info(index).datatype) in cut_numbers]


def cut_shapes(cell):
    return sum(cell.shapes(index).size() for index in cut_indexes)


placed = 0
for name, count in sorted(instances.items()):
    cell = written.cell(name)
    if name.startswith(VIA_PREFIX):
        if cut_layers and cut_shapes(cell) == 0:
            fail(errors, f"via {name} has no cut shape")
        continue
    placed += count
    if not cell.is_empty():
        continue
    if name in black_boxes:
        print(f"black box: {name} x {count} stays an empty cell, since the kit has no layout for it")
    else:
        fail(errors, f"{name} x {count} has no layout")
if placed != components:
    fail(errors, f"{placed} cell instances in the GDS against {components} components in the DEF")

for kind, label in (("NETS", "signal"), ("SPECIALNETS", "supply")):
    for name in sorted(def_vias[kind]):
        if written.cell(VIA_PREFIX + name) is None:
            fail(errors, f"{label} via {name} of the DEF is missing from the GDS")
via_instances = sum(count for name, count in instances.items() if name.startswith(VIA_PREFIX))
signal_instances = sum(instances.get(VIA_PREFIX + name, 0) for name in def_vias["NETS"])
def_via_count = sum(sum(names.values()) for names in def_vias.values())
if via_instances == 0:
    fail(errors, "the GDS has no vias")
elif via_instances != def_via_count:
    fail(errors, f"{via_instances} vias in the GDS against {def_via_count} in the DEF")
if signal_instances == 0:
    if allow_unrouted:
        print("the DEF has no routed signal nets, as allowed for a placed DEF")
    else:
        fail(errors, "the GDS has no signal vias")

layers = sorted({(written.get_info(index).layer, written.get_info(index).datatype)
                 for index in written.layer_indexes()
                 if any(not written.cell(cell).shapes(index).is_empty() for cell in top.each_child_cell())
                 or not top.shapes(index).is_empty()})
print(f"GDS: top {top_name}, {placed} cell instances, {via_instances} via instances "
      f"({signal_instances} on signal nets)")
print("layers: " + " ".join(layer_names.get(number, "%d/%d" % number) for number in layers))
if errors:
    print(f"stream_gds: {len(errors)} errors")
    sys.exit(1)
