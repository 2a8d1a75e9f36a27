import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# LAYER CLASSES
# Metal fill of met1 to met4 is printed on the same masks as the routing, so a metal-only
# change may move it too. Fill on met5 may not change.
MAY_CHANGE = {"met1", "met2", "met3", "met4", "mcon", "via", "via2", "via3"}
MAY_CHANGE_PURPOSES = {"drawing", "pin", "label"}
METAL_FILL = {"cmm1.fill", "cmm2.fill", "cmm3.fill", "cmm4.fill"}
NEEDED_NAMES = ("li1.drawing", "mcon.drawing", "met1.drawing", "via4.drawing", "met5.drawing")
TILE = 100.0  # um
REST_CELL = "GDS_LAYERS_REST"

parser = argparse.ArgumentParser()
parser.add_argument("base", help="GDS of the base revision")
parser.add_argument("eco", help="GDS of the ECO revision")
parser.add_argument("--top", help="top cell in both files, if a file has more than one")
parser.add_argument("--report", help="file that receives the table and the verdict")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()


class Failure(Exception):
    pass


def layer_names():
    if not os.environ.get("PDK_ROOT"):
        raise Failure("PDK_ROOT is not set, so the kit's layer map cannot be read")
    path = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.tech", "klayout", "tech", "sky130A.lyp")
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer map {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", entry.findtext("source", ""))
        name = entry.findtext("name", "").split(" - ")[0].strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)

    # Layers the classes rely on
    missing = [name for name in NEEDED_NAMES if name not in names.values()]
    if missing:
        raise Failure(f"the layer map {path} does not name {' '.join(missing)}")
    return names


def may_change(name):
    layer, _, purpose = name.partition(".")
    return name in METAL_FILL or (layer in MAY_CHANGE and purpose in MAY_CHANGE_PURPOSES)


def load(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    if arguments.top:
        if not layout.has_cell(arguments.top):
            raise Failure(f"{path} has no cell {arguments.top}")
        return layout, layout.cell(arguments.top)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells ({' '.join(tops[:10])}), so --top must name one")
    return layout, layout.top_cell()


def flat_counts(layout, top):
    multiple = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = multiple.get(index)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            multiple[instance.cell_index] = multiple.get(instance.cell_index, 0) + count * instance.size()
    shapes = Counter()
    for index, count in multiple.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] += count * cell.shapes(layer).size()
    return shapes


# Instances of the same cell at the same place in both files add the same shapes to both
# sides, so they are set aside and only the rest is compared. A child cell counts as the
# same only when its whole tree is equal in the two files.
def split(base, base_top, eco, eco_top):
    # A layer that only one file has makes the diff call every cell different, so both
    # layouts get every layer first, empty where missing.
    for layout in (base, eco):
        for other in (base, eco):
            for index in other.layer_indexes():
                info = other.get_info(index)
                layout.layer(info.layer, info.datatype)
    flags = (db.LayoutDiff.Silent | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
             | db.LayoutDiff.DontSummarizeMissingLayers)
    base_children = {base.cell(index).name for index in base_top.each_child_cell()}
    eco_children = {eco.cell(index).name for index in eco_top.each_child_cell()}
    same = {name for name in base_children & eco_children
            if db.LayoutDiff().compare(base.cell(name), eco.cell(name), flags)}

    def key(layout, instance):
        array = instance.cell_inst
        trans = array.cplx_trans
        return (layout.cell(array.cell_index).name, trans.disp.x, trans.disp.y, trans.angle, trans.mag,
                trans.is_mirror(), array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)

    base_rest = base.create_cell(REST_CELL)
    eco_rest = eco.create_cell(REST_CELL)
    waiting = {}
    for instance in eco_top.each_inst():
        if eco.cell(instance.cell_index).name in same:
            waiting.setdefault(key(eco, instance), []).append(instance.cell_inst)
        else:
            eco_rest.insert(instance.cell_inst)
    for instance in base_top.each_inst():
        match = waiting.get(key(base, instance))
        if base.cell(instance.cell_index).name in same and match:
            match.pop()
        else:
            base_rest.insert(instance.cell_inst)
    for arrays in waiting.values():
        for array in arrays:
            eco_rest.insert(array)
    return base_rest, eco_rest, len(same)


def xor(first, second, dbu, mask=None):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = arguments.threads
    processor.tile_size(TILE, TILE)
    processor.input("first", first)
    processor.input("second", second)
    result = db.Region()
    processor.output("result", result)
    if mask is None:
        processor.queue("_output(result, first ^ second)")
    else:
        processor.input("mask", mask)
        processor.queue("_output(result, (first ^ second) & mask)")
    processor.execute("gds_layers xor")
    return result


def top_shapes(top, layer):
    region = db.Region(top.shapes(layer)) if layer is not None else db.Region()
    region.merged_semantics = False
    return region


def rest_shapes(rest, layer, own_top, other_top):
    region = db.Region(rest.begin_shapes_rec(layer)) if layer is not None else db.Region()
    return region + own_top.not_in(other_top)


def near_shapes(layout, top, layer, window):
    if layer is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, top, layer, window))


def labels(top, rest, layer):
    found = Counter()
    if layer is None:
        return found
    for shape in top.shapes(layer).each(db.Shapes.STexts):
        found[(shape.text.string, shape.text.x, shape.text.y)] += 1
    iterator = rest.begin_shapes_rec(layer)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def compare():
    start = time.monotonic()
    names = layer_names()
    base, base_top = load(arguments.base)
    eco, eco_top = load(arguments.eco)
    if base.dbu != eco.dbu:
        raise Failure(f"database units differ ({base.dbu} and {eco.dbu} um)")
    dbu = base.dbu
    base_counts = flat_counts(base, base_top)
    eco_counts = flat_counts(eco, eco_top)
    numbers = sorted(number for number in base_counts.keys() | eco_counts.keys()
                     if base_counts[number] or eco_counts[number])
    if not numbers:
        raise Failure("neither file has a shape under its top cell")
    base_rest, eco_rest, same = split(base, base_top, eco, eco_top)
    lines = [f"base {arguments.base} (top cell {base_top.name})",
             f"ECO  {arguments.eco} (top cell {eco_top.name})",
             f"layer map {os.environ['PDK_ROOT']}/sky130A/libs.tech/klayout/tech/sky130A.lyp, "
             f"{same} child cells equal in both files",
             "",
             f"{'layer':<22}{'gds':>8}{'base shapes':>14}{'ECO shapes':>14}{'XOR um2':>18}{'labels differ':>15}  status"]

    # LAYER BY LAYER
    # The rest of each side holds every shape that is not surely in both, so an empty XOR
    # of the rests proves the layer equal. Otherwise the XOR is taken again on the full
    # layers, inside that difference only, to drop shapes that the other side draws in a
    # different cell or split.
    changed = []
    forbidden = []
    for number in numbers:
        name = names.get(number, "unnamed")
        base_layer = base.find_layer(*number)
        eco_layer = eco.find_layer(*number)
        base_top_shapes = top_shapes(base_top, base_layer)
        eco_top_shapes = top_shapes(eco_top, eco_layer)
        difference = xor(rest_shapes(base_rest, base_layer, base_top_shapes, eco_top_shapes),
                         rest_shapes(eco_rest, eco_layer, eco_top_shapes, base_top_shapes), dbu)
        if not difference.is_empty():
            window = difference.extents()
            difference = xor(near_shapes(base, base_top, base_layer, window),
                             near_shapes(eco, eco_top, eco_layer, window), dbu, difference)
        base_labels = labels(base_top, base_rest, base_layer)
        eco_labels = labels(eco_top, eco_rest, eco_layer)
        label_changes = sum(((base_labels - eco_labels) + (eco_labels - base_labels)).values())
        label = f"{name} ({number[0]}/{number[1]})"
        if difference.is_empty() and not label_changes:
            status = "unchanged"
        elif may_change(name):
            status = "changed"
            changed.append(label)
        else:
            status = "must not change: CHANGED"
            forbidden.append(label)
        lines.append(f"{name:<22}{f'{number[0]}/{number[1]}':>8}{base_counts[number]:>14}{eco_counts[number]:>14}"
                     f"{difference.area() * dbu * dbu:>18.6f}{label_changes:>15}  {status}")

    # VERDICT
    lines.append("")
    lines.append(f"changed metal and via layers: {', '.join(changed) if changed else 'none'}")
    lines.append(f"{len(numbers)} layers compared in {time.monotonic() - start:.1f} s with {arguments.threads} threads")
    if forbidden:
        lines.append(f"FAIL: {len(forbidden)} of the layers that must not change differ: {', '.join(forbidden)}")
    else:
        lines.append("PASS: li1 and every layer below it, via4, met5 and every other layer outside "
                     "met1 to met4 and their vias are unchanged")
    return lines, 1 if forbidden else 0


# RUN
# A report from an earlier run must not outlive a failed one, so an error goes to the
# report as well. The report is written before anything is printed, so that a failed
# write never follows a printed pass.
try:
    if arguments.threads < 1:
        raise Failure("--threads must be at least 1")
    report_lines, status = compare()
except Failure as error:
    report_lines, status = [f"ERROR: {error}", "ERROR: the layers were not compared"], 2
except Exception as error:
    report_lines, status = [f"ERROR: {type(error).__name__}: {error}", "ERROR: the layers were not compared"], 2
if arguments.report:
    try:
        with open(arguments.report, "w") as report:
            report.write("\n".join(report_lines) + "\n")
    except OSError as error:
        report_lines, status = [f"ERROR: cannot write the report {arguments.report}: {error}",
                                "ERROR: no verdict is given"], 2
print("\n".join(report_lines))
sys.exit(status)
