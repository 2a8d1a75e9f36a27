import os
import re
import sys

import odb

# Synthesis leaves these ports without a load, since the register map ignores them.
OPEN_INPUTS = {"apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[27]"}


def fail(message):
    sys.exit(f"abstract_antenna: {message}")


def microns2(area, dbu):
    return area / (dbu * dbu)


def number(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def largest(entries):
    return max((area for area, _ in entries), default=0.0)


def touching(first, second):
    overlap_x = min(first[2], second[2]) - max(first[0], second[0])
    overlap_y = min(first[3], second[3]) - max(first[1], second[1])
    return overlap_x >= 0 and overlap_y >= 0 and (overlap_x > 0 or overlap_y > 0)


def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def wire_rects(wire, layer):
    rects = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if not box.isVia():
                if box.getTechLayer().getName() == layer:
                    rects.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                continue
            via = box.getTechVia() or box.getVia()
            x, y = box.getViaXY()
            for cut in via.getBoxes():
                if cut.getTechLayer().getName() == layer:
                    rects.append((x + cut.xMin(), y + cut.yMin(), x + cut.xMax(), y + cut.yMax()))

    # The decoder cannot return a patch from Python, so its offsets are read from the
    # wire's own entries: the patch opcode (14) carries the first and three operands
    # (11) follow. Each patch lies relative to the last point, on the current layer.
    opcodes = [wire.getOpcode(index) & 0x1F for index in range(wire.length())]
    patches = [index for index, opcode in enumerate(opcodes) if opcode == 14]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    decoded = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            net_name = wire.getNet().getName()
            if point is None or decoded >= len(patches):
                fail(f"cannot place patch {decoded} of net {net_name}")
            index = patches[decoded]
            if opcodes[index + 1:index + 4] != [11, 11, 11]:
                fail(f"patch {decoded} of net {net_name} has no three operands")
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            decoded += 1
            if decoder.getLayer().getName() == layer:
                rects.append((point[0] + min(x1, x2), point[1] + min(y1, y2),
                              point[0] + max(x1, x2), point[1] + max(y1, y2)))
    if decoded != len(patches):
        fail(f"net {wire.getNet().getName()} has {len(patches)} patch entries, decoded {decoded}")
    return rects


def pin_metal(bterm, net):
    """Metal of the pin's own layer that reaches the pin on that layer, in DBU squared."""
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    layers = {box.getTechLayer().getName() for box in boxes}
    if len(layers) != 1:
        fail(f"pin {bterm.getName()} lies on {sorted(layers)}, not on one layer")
    layer = layers.pop()
    pins = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes]
    for iterm in net.getITerms():
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                    fail(f"pin {bterm.getName()} meets {iterm.getInst().getName()}/"
                         f"{iterm.getMTerm().getName()} on {layer}, which is not counted")
    wire = net.getWire()
    rects = pins + (wire_rects(wire, layer) if wire is not None else [])

    # Grow the set from the pin shapes through touching rectangles.
    reached = set(range(len(pins)))
    frontier = list(reached)
    while frontier:
        current = rects[frontier.pop()]
        for index, rect in enumerate(rects):
            if index not in reached and touching(current, rect):
                reached.add(index)
                frontier.append(index)
    return layer, union_area([rects[index] for index in reached])


def net_areas(bterm, net):
    gate = 0.0
    diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        master = mterm.getMaster()
        where = f"{iterm.getInst().getName()}/{mterm.getName()} ({master.getName()})"
        diff_area = largest(mterm.getDiffArea())
        gate_area = largest(mterm.getDefaultAntennaModel().getGateArea()) if mterm.hasDefaultAntennaModel() else 0.0
        io_type = mterm.getIoType()
        if master.getType() == "CORE_ANTENNACELL":
            if diff_area <= 0:
                fail(f"{where} on {bterm.getName()} has no ANTENNADIFFAREA")
            diff += diff_area
        elif io_type == "INPUT":
            if gate_area <= 0:
                fail(f"{where} on {bterm.getName()} has no ANTENNAGATEAREA")
            gate += gate_area
        elif io_type == "OUTPUT":
            if diff_area <= 0:
                fail(f"{where} on {bterm.getName()} has no ANTENNADIFFAREA")
            diff += diff_area
        else:
            fail(f"{where} on {bterm.getName()} is {io_type}, which is not handled")
    return gate, diff


# DATABASE
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# AREAS BY PIN
antenna = {}
open_pins = set()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    net = bterm.getNet()
    if net is None:
        fail(f"pin {name} has no net")
    if len(list(net.getBTerms())) != 1:
        fail(f"net {net.getName()} reaches more than one pin")
    if not list(net.getITerms()) and net.getWire() is None:
        open_pins.add(name)
        continue
    gate, diff = net_areas(bterm, net)
    if gate <= 0 and diff <= 0:
        fail(f"net {net.getName()} of pin {name} has neither gate nor diffusion area in the block")
    layer, metal = pin_metal(bterm, net)
    antenna[name] = (gate, diff, layer, microns2(metal, dbu))

if open_pins != OPEN_INPUTS:
    fail(f"pins without a load are {sorted(open_pins)}, expected {sorted(OPEN_INPUTS)}")
for name in open_pins:
    if block.findBTerm(name).getIoType() != "INPUT":
        fail(f"pin {name} has no connection in the block and is not an input")

# ABSTRACT
lef_path = os.environ["ABSTRACT_LEF"]
with open(lef_path) as stream:
    lef = stream.read()
if "ANTENNA" in lef:
    fail(f"{lef_path} already holds antenna data")

lef_pins = re.findall(r"^  PIN (\S+)$", lef, re.MULTILINE)
if len(lef_pins) != len(set(lef_pins)):
    fail(f"{lef_path} names a pin twice")
missing = sorted(set(antenna) - set(lef_pins))
if missing:
    fail(f"{lef_path} has no pin {', '.join(missing)}")
unknown = sorted(set(lef_pins) - {bterm.getName() for bterm in block.getBTerms()})
if unknown:
    fail(f"{lef_path} has pins {', '.join(unknown)} that the database lacks")
for name, (gate, diff, layer, metal) in antenna.items():
    block_pattern = re.compile(rf"^  PIN {re.escape(name)}\n(.*?)^  END {re.escape(name)}$",
                               re.MULTILINE | re.DOTALL)
    found = block_pattern.search(lef)
    use = re.search(r"^    USE SIGNAL ;\n", found.group(1), re.MULTILINE) if found else None
    if use is None:
        fail(f"pin {name} in {lef_path} has no USE SIGNAL line")
    lines = []
    if gate > 0:
        lines.append(f"    ANTENNAGATEAREA {number(gate)} ;\n")
    if diff > 0:
        lines.append(f"    ANTENNADIFFAREA {number(diff)} ;\n")
    lines.append(f"    ANTENNAPARTIALMETALAREA {number(metal)} LAYER {layer} ;\n")
    at = found.start(1) + use.end()
    lef = lef[:at] + "".join(lines) + lef[at:]

with open(lef_path + ".new", "w") as stream:
    stream.write(lef)
os.replace(lef_path + ".new", lef_path)

# REPORT
report_path = os.path.join(os.environ["REPORTS_DIR"], "abstract_antenna.txt")
with open(report_path, "w") as report:
    report.write(f"{'pin':<20} {'gate um2':>9} {'diff um2':>9} {'layer':>6} {'metal um2':>10}\n")
    for name in sorted(antenna):
        gate, diff, layer, metal = antenna[name]
        report.write(f"{name:<20} {gate:9.4f} {diff:9.4f} {layer:>6} {metal:10.4f}\n")
    for name in sorted(open_pins):
        report.write(f"{name:<20} no load in the block, no antenna data\n")
print(f"abstract_antenna: {len(antenna)} signal pins of {lef_path} carry antenna data, "
      f"{len(open_pins)} unloaded inputs carry none, table in {report_path}")
