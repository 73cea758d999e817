#!/usr/bin/env python3
# GDS stream

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

CUT_LAYERS = [f"V{level}" for level in range(1, 8)]
DEF_KEYWORDS = {"NEW", "RECT", "VIRTUAL", "ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD", "MASK", "DO", "STEP"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def lef_names(path, keyword):
    with open(path) as lef:
        return set(re.findall(rf"^{keyword}\s+(\S+)", lef.read(), re.M))


def def_via_uses(path):
    """Count the vias that the DEF's wiring places, by name, with via arrays expanded.

    Every name after a point in the wiring is a via, whichever LEF defines it,
    so that a via whose definition was not read is counted too, and so is
    every name after such a via: OpenDB writes a stack of vias at one point
    as one name after another ("( x y ) VIA12 VIA23"), as in the database
    of trial r57s, whose routed-database stage had routed again.
    """
    with open(path) as definition:
        text = definition.read()
    counts = collections.Counter()
    for section in re.finditer(r"^(SPECIALNETS|NETS)\s.*?^END \1", text, re.S | re.M):
        tokens = re.findall(r"[();]|[^\s();]+", section.group(0))
        index = 0
        while index < len(tokens):
            if tokens[index] != ")":
                index += 1
                continue
            index += 1
            while index < len(tokens):
                if tokens[index] == "MASK":
                    index += 2
                    continue
                name = tokens[index]
                if name in DEF_KEYWORDS or not re.match(r"[A-Za-z_]", name):
                    break
                index += 1
                uses = 1
                if tokens[index:index + 1] == ["DO"]:
                    uses = int(tokens[index + 1]) * int(tokens[index + 3])
                    index += 4
                    if tokens[index:index + 1] == ["STEP"]:
                        index += 3
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    index += 1
                counts[name] += uses
    return counts


def lef_widths(path):
    """Default width of each routing layer of a technology LEF, in um."""
    with open(path) as lef:
        text = lef.read()
    widths = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", match.group(2), re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
            if width:
                widths[match.group(1)] = float(width.group(1))
    return widths


def short_end_segments(path, widths):
    """Boxes of the regular wiring's end segments that are shorter than their wire's width and end
    on a point with its own extension, and of the segments that they join, in DEF units.

    KLayout's DEF reader joins such a segment into the one before it ("Joining
    path ... because of short-edged begin or end segments") and loses the
    metal that the extensions give: in run r66, whose routed-database stage
    had routed again, four stubs of 3 nm on M2 with an extension of 0 took
    the extension of the segment before them out of the GDS. Writing each
    such segment and the one before it again as boxes, with the extensions
    of the database, puts that metal back. A via moves the wire to the via's other
    layer, read from the two digits of its name.
    """
    with open(path) as definition:
        text = definition.read()
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    section = re.search(r"^NETS\s.*?^END NETS", text, re.S | re.M)
    boxes = []
    if section is None:
        return units, boxes
    tokens = re.findall(r"[();]|[^\s();]+", section.group(0))
    index = 0
    layer = None
    points = []

    def finish():
        # Judge the first and the last segment of the path just read
        if layer is None or layer not in widths or len(points) < 2:
            return
        half = widths[layer] * units / 2

        def segment(start, end):
            (x0, y0, e0), (x1, y1, e1) = start, end
            e0 = half if e0 is None else e0
            e1 = half if e1 is None else e1
            if y0 == y1:
                low, high = (x0 - e0, x1 + e1) if x0 <= x1 else (x1 - e1, x0 + e0)
                boxes.append((layer, low, y0 - half, high, y0 + half))
            elif x0 == x1:
                low, high = (y0 - e0, y1 + e1) if y0 <= y1 else (y1 - e1, y0 + e0)
                boxes.append((layer, x0 - half, low, x0 + half, high))

        ends = [(0, 1, 2)]
        ends.append((len(points) - 1, len(points) - 2, len(points) - 3))
        for end, joint, beyond in ends:
            (x0, y0, e0), (x1, y1, _) = points[end], points[joint]
            if e0 is None or abs(x1 - x0) + abs(y1 - y0) >= 2 * half:
                continue
            # The short segment, and the one that it joins with the extension
            # at the joint that the reader loses
            segment(points[end], (x1, y1, None))
            if 0 <= beyond < len(points) and beyond != end:
                segment((x1, y1, None), (points[beyond][0], points[beyond][1], None))

    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            finish()
            layer = tokens[index + 1]
            points = []
            index += 2
            continue
        if token in (";", "-", "+") or token in ("RECT", "VIRTUAL"):
            finish()
            layer = None
            points = []
            if token in ("RECT", "VIRTUAL"):
                # Skip the shape that follows, which is no path point
                while index < len(tokens) and tokens[index] != ")":
                    index += 1
            index += 1
            continue
        if token == "(" and layer is not None:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) >= 2 and all(re.match(r"^(\*|-?\d+)$", value) for value in values):
                x = points[-1][0] if values[0] == "*" and points else (0 if values[0] == "*" else int(values[0]))
                y = points[-1][1] if values[1] == "*" and points else (0 if values[1] == "*" else int(values[1]))
                extension = int(values[2]) if len(values) > 2 and values[2] != "*" else None
                points.append((x, y, extension))
            index = close + 1
            continue
        via = re.match(r"^VIA(\d)(\d)", token)
        if via and layer is not None:
            low, high = f"M{via.group(1)}", f"M{via.group(2)}"
            # A via ends the path on this layer and starts one on the other
            last = points[-1] if points else None
            finish()
            layer = high if layer == low else low
            points = [(last[0], last[1], None)] if last else []
        index += 1
    finish()
    return units, boxes


def multiplicities(layout, top):
    """How often each cell occurs in the flattened top."""
    called = set(top.called_cells()) | {top.cell_index()}
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if index not in called:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return counts


parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts merged")
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True, help="technology file that gives the layer map and reader options")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cell LEFs")
parser.add_argument("--black-box-lef", action="append", default=[],
                    help="LEF of macros that have no layout and stay empty cells")
parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

start = time.time()
errors = []
for path in [arguments.def_file, arguments.lyt, *arguments.lef, *arguments.black_box_lef, *arguments.gds]:
    if not os.path.isfile(path):
        print(f"stream: FAILED, {path} does not exist")
        sys.exit(1)

# Take the layer map and reader options from the platform
technology = db.Technology()
technology.load(os.path.abspath(arguments.lyt))
options = technology.load_layout_options
config = options.lefdef_config
print(f"stream: layer map and reader options of {arguments.lyt}")

# Give the LEFs with absolute paths in place of the .lyt's own list, which
# counts from the DEF's folder: from any other folder the technology LEF is
# not found and its vias drop out of the stream with only a warning.
config.lef_files = [os.path.abspath(path) for path in arguments.lef + arguments.black_box_lef]
config.read_lef_with_def = False

# Leave placement blockages and regions out, since they are no mask data and
# the layer map gives them no number
config.produce_placement_blockages = False
config.produce_regions = False

# Read the DEF
cell_masters = set()
black_boxes = set()
for path in arguments.lef:
    masters = lef_names(path, "MACRO")
    vias = lef_names(path, "VIA")
    cell_masters |= masters
    print(f"stream: read {path}: {len(masters)} macros, {len(vias)} vias")
for path in arguments.black_box_lef:
    masters = lef_names(path, "MACRO")
    black_boxes |= masters
    print(f"stream: read {path}: {' '.join(sorted(masters))}, black box")
layout = db.Layout()
layout.read(os.path.abspath(arguments.def_file), options)
top = layout.cell(arguments.top)
if top is None:
    print(f"stream: FAILED, {arguments.def_file} has no design {arguments.top}")
    sys.exit(1)
print(f"stream: read {arguments.def_file} at {layout.dbu * 1000:g} nm a unit")

# Sort the top's instances into cells, macros and vias
instances = collections.Counter()
for instance in top.each_inst():
    instances[instance.cell.name] += instance.size()
unknown = sorted(name for name in instances
                 if name not in cell_masters | black_boxes and not name.startswith(config.via_cellname_prefix))
for name in unknown:
    errors.append(f"{name} is in no LEF ({instances[name]} instances)")
cells_placed = sum(count for name, count in instances.items() if name in cell_masters)
macros_placed = sum(count for name, count in instances.items() if name in black_boxes)
print(f"stream: {cells_placed} standard cells of {len([name for name in instances if name in cell_masters])} masters, "
      f"{macros_placed} macros")

# Count the DEF's vias against those that the reader made
via_uses = def_via_uses(arguments.def_file)
via_made = collections.Counter()
for name, count in instances.items():
    if name.startswith(config.via_cellname_prefix):
        via_made[name[len(config.via_cellname_prefix):]] += count
for name, count in sorted(via_uses.items()):
    if via_made[name] != count:
        errors.append(f"via {name} is placed {count} times in the DEF and {via_made[name]} times in the stream, "
                      "so the reader dropped it")
print(f"stream: {sum(via_uses.values())} vias of {len(via_uses)} kinds in the DEF's wiring, "
      f"{sum(via_made.values())} in the stream")

# Put back the metal of the short end segments that the reader joins away
units, stubs = short_end_segments(arguments.def_file, lef_widths(arguments.lef[0]))
layer_index = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name:
        layer_index.setdefault(info.name, index)
scale = 1 / (units * layout.dbu)
for name, x0, y0, x1, y1 in stubs:
    if name not in layer_index:
        errors.append(f"a short end segment on {name}, which the layout has no layer for")
        continue
    top.shapes(layer_index[name]).insert(db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))
print(f"stream: {len(stubs)} boxes written again for short end segments of the wiring and their neighbours")

# Empty every master, so that a cell's only layout is its library's and a
# macro without one stays a black box
for name in cell_masters | black_boxes:
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()

# Merge the cells' layouts
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        print(f"stream: FAILED, {path} has a unit of {library.dbu} um against {layout.dbu} um")
        sys.exit(1)
    layout.read(path)
    print(f"stream: read {path}: {library.cells()} cells")

# Keep only the top and what it calls
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(arguments.top)
stream_top.copy_tree(top)

# Check that every cell has its layout
boxes = collections.Counter()
for cell in stream.each_cell():
    if cell.cell_index() == stream_top.cell_index():
        continue
    if cell.name in black_boxes and (cell.is_empty() or cell.is_ghost_cell()):
        cell.ghost_cell = False
        boxes[cell.name] = instances[cell.name]
    elif cell.is_empty() or cell.is_ghost_cell():
        errors.append(f"{cell.name} has no layout in the merged GDS ({instances.get(cell.name, 0)} instances)")
for name, count in sorted(boxes.items()):
    print(f"stream: {name} x{count} written as an empty cell, a black box that sign-off takes by its LEF pins")

# Count shapes on each layer of the flattened top
counts = multiplicities(stream, stream_top)
shapes = collections.Counter()
numbers = {}
for index in stream.layer_indexes():
    info = stream.get_info(index)
    if info.name:
        numbers[info.name] = (info.layer, info.datatype)
    for cell in stream.each_cell():
        shapes[info.layer, info.datatype] += cell.shapes(index).size() * counts[cell.cell_index()]
own = sum(stream_top.shapes(index).size() for index in stream.layer_indexes())
print(f"stream: {stream.cells()} cells, {own} shapes in {arguments.top} itself, {sum(shapes.values())} flat")
wiring = {name: shapes[numbers[name]] if name in numbers else 0
          for name in [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(1, 9)]}
print("stream: flat shapes by layer: " + ", ".join(f"{name} {count}" for name, count in wiring.items())
      + f", other layers {sum(shapes.values()) - sum(wiring.values())}")
for name in CUT_LAYERS:
    if wiring[name] == 0:
        errors.append(f"no shape on {name}: the stream has lost its vias")

if errors:
    for line in errors:
        print(f"stream: error: {line}")
    print(f"stream: FAILED with {len(errors)} errors, {arguments.out} not written")
    sys.exit(1)

# Write without timestamps, so that the same DEF gives the same GDS
save = technology.save_layout_options
save.format = "GDS2"
save.gds2_write_timestamps = False
partial = arguments.out + ".partial"
stream.write(partial, save)
os.replace(partial, arguments.out)
print(f"stream: wrote {arguments.out} ({os.path.getsize(arguments.out) / 1e6:.1f} MB) in {time.time() - start:.0f} s")
