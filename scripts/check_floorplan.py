import math
import os
import re
import sys

import odb

# TARGETS
UTILIZATION = 0.45
UTILIZATION_TOLERANCE = 0.03
GAP = 60.0
PORT_GAP = 110.0
MAX_SIGNAL_LAYER = "met4"
CORE_CHAINS = 8
FLOW_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def plain(name):
    return name.replace("\\", "")


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
width, height = die.dx() / dbu, die.dy() / dbu


def box_um(box):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
grid = tech.getManufacturingGrid()
north = sorted((inst for inst in macros if box_um(inst.getBBox())[1] > height / 2), key=lambda i: i.getBBox().xMin())
south = sorted((inst for inst in macros if box_um(inst.getBBox())[1] < height / 2), key=lambda i: i.getBBox().xMin())


def lane_of(inst):
    found = re.search(r"g_lane\[(\d+)\]", plain(inst.getName()))
    return int(found.group(1)) if found else None


expected_north = ["u_hit_list"] + [f"lane {k}" for k in (0, 2, 4, 6)]
expected_south = ["u_seed_map"] + [f"lane {k}" for k in (1, 3, 5, 7)]
for row, expected, orient in ((north, expected_north, "MX"), (south, expected_south, "R0")):
    names = []
    for inst in row:
        lane = lane_of(inst)
        names.append(f"lane {lane}" if lane is not None else plain(inst.getName()).split(".")[-2])
        if inst.getOrient() != orient:
            fail(f"macro {plain(inst.getName())} is {inst.getOrient()}, not {orient}")
    if names != expected[:len(names)] or len(names) < 3:
        fail(f"macro row {orient} runs {names} from west to east")
for inst in macros:
    box = inst.getBBox()
    name = plain(inst.getName())
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"macro {name} is not fixed ({inst.getPlacementStatus()})")
    if box.xMin() % grid or box.yMin() % grid:
        fail(f"macro {name} is off the manufacturing grid")
    if not (die.xMin() <= box.xMin() and box.xMax() <= die.xMax() and die.yMin() <= box.yMin() and box.yMax() <= die.yMax()):
        fail(f"macro {name} leaves the die")
    for other in macros:
        if other is not inst and overlap(box_um(box), box_um(other.getBBox())):
            fail(f"macros {name} and {plain(other.getName())} overlap")
if not any(message.startswith("macro") for message in failures):
    passed(f"{len(macros)} macros legal, north row MX, south row R0 in plan order")

# KEEP-OUTS
# Routing only: the strip between each macro and the core edge, and each gap as deep as
# its deeper neighbour, but for the repeater rows under soft blockages at the gaps'
# die-edge ends.
keep_out = []
gap_boxes = []
for row, at_south in ((south, True), (north, False)):
    boxes = [box_um(inst.getBBox()) for inst in row]
    edges = [0.0]
    for x0, y0, x1, y1 in boxes:
        keep_out.append((x0, 0.0, x1, y0) if at_south else (x0, y1, x1, height))
        edges += [x0, x1]
    east = boxes[-1][2] + GAP
    edges.append(width if width - east < 2 * GAP else east)
    for index in range(len(boxes) + 1):
        neighbours = boxes[max(0, index - 1):index + 1]
        x0, x1 = edges[2 * index], edges[2 * index + 1]
        if at_south:
            gap_boxes.append((x0, 0.0, x1, max(box[3] for box in neighbours)))
        else:
            gap_boxes.append((x0, min(box[1] for box in neighbours), x1, height))
    gaps = [x1 - x0 for x0, x1 in zip(edges[::2], edges[1::2])]
    if min(gaps) < GAP - 0.5:
        fail(f"a gap of {min(gaps):.2f} um in the {'south' if at_south else 'north'} row")
    if at_south and not any(abs(gap - PORT_GAP) < 1.0 for gap in gaps):
        fail(f"the south row has no port gap of {PORT_GAP:.0f} um")

blockages = [box_um(blockage.getBBox()) for blockage in block.getBlockages()]
macro_area = sum(area(box_um(inst.getBBox())) for inst in macros)
core_box = box_um(core)
blocked_area = sum(map(area, blockages))
# The core stops a row short of the north and south edges; blockages count inside it only.
core_blocked_area = sum(max(0.0, min(box[3], core_box[3]) - max(box[1], core_box[1])) * (box[2] - box[0])
                        for box in blockages)
missing = sum(map(area, keep_out + gap_boxes)) - blocked_area
if abs(missing) > 1000.0:
    fail(f"placement blockages miss {missing:.0f} um2 of the gaps and strips")

cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
# Before legalization cells may straddle a boundary, so only their centres count there.
macro_boxes = [box_um(inst.getBBox()) for inst in macros]
row_origins = {row.getOrigin()[1] for row in block.getRows()}
legal = all(inst.getLocation()[1] in row_origins for inst in cells)


# Tie cells of the SRAM inputs may stand there too, next to their pins.
repeater = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate\w*|conb|tapvpwrvgnd|fill|decap|diode)_\d+")


buffer_zones = [box_um(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]


def inside(shape, zone):
    return zone[0] <= shape[0] and shape[2] <= zone[2] and zone[1] <= shape[1] and shape[3] <= zone[3]


def intrudes(inst):
    x0, y0, x1, y1 = box_um(inst.getBBox())
    shape = (x0, y0, x1, y1) if legal else ((x0 + x1) / 2 - 0.001, (y0 + y1) / 2 - 0.001, (x0 + x1) / 2, (y0 + y1) / 2)
    if repeater.fullmatch(inst.getMaster().getName()) and any(inside(shape, zone) for zone in buffer_zones):
        return False
    return any(overlap(shape, zone) for zone in keep_out + gap_boxes + macro_boxes)


intruders = [plain(inst.getName()) for inst in cells if inst.isPlaced() and intrudes(inst)]
if intruders:
    fail(f"{len(intruders)} cells in gaps or strips, for example {intruders[:3]}")
unplaced = [inst for inst in cells if not inst.isPlaced()]
if unplaced:
    fail(f"{len(unplaced)} cells are not placed")
if not intruders and not unplaced and abs(missing) <= 1000.0:
    passed(f"no cell in the gaps or strips but repeaters and ties in their rows; blockages cover {blocked_area:.0f} um2")

# UTILIZATION
# Standard cells (logic, scan flops, clock gates, ties, taps; no fill) over the core less
# macros and routing-only regions. Buffers that the resizer adds are counted apart.
fill = re.compile(r"sky130_fd_sc_hd__(fill|decap)_\d+")
added = re.compile(r"(place|wire|load_slew|rebuffer|split|max_length|max_cap|hold|input|output)\d+")
cell_area = 0.0
added_area = 0.0
for inst in cells:
    if fill.fullmatch(inst.getMaster().getName()):
        continue
    if added.fullmatch(inst.getName()):
        added_area += area(box_um(inst.getBBox()))
    else:
        cell_area += area(box_um(inst.getBBox()))
placeable = area(core_box) - macro_area - core_blocked_area
utilization = cell_area / placeable
with_repair = f"{100 * (cell_area + added_area) / placeable:.1f}% with {added_area:.0f} um2 of repair buffers"
rows_bind = any(
    abs(box_um(row[0].getBBox())[0] - GAP) < 1.0 and abs(width - box_um(row[-1].getBBox())[2] - GAP) < 1.5
    for row in (north, south) if row)
if abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE:
    passed(f"utilization {100 * utilization:.1f}% ({cell_area:.0f} of {placeable:.0f} um2; {with_repair})")
elif utilization < UTILIZATION and rows_bind:
    passed(f"utilization {100 * utilization:.1f}% ({cell_area:.0f} of {placeable:.0f} um2; {with_repair}); "
           f"the macro rows set the width")
else:
    fail(f"utilization {100 * utilization:.1f}% is not near {100 * UTILIZATION:.0f}% ({with_repair})")
if abs(width - 2 * height) > 1.0:
    fail(f"die {width:.2f} x {height:.2f} um is not 2:1")

# PINS
south_gap = None
for index in range(len(south) - 1):
    x0 = box_um(south[index].getBBox())[2]
    x1 = box_um(south[index + 1].getBBox())[0]
    if abs(x1 - x0 - PORT_GAP) < 1.0:
        south_gap = (x0, x1)
channel = {"west": (box_um(south[0].getBBox())[3], box_um(north[0].getBBox())[1]),
           "east": (box_um(south[-1].getBBox())[3], box_um(north[-1].getBBox())[1])}
sides = {"west": [], "east": [], "south": [], "other": []}
signal_ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
for bterm in signal_ports:
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            x0, y0, x1, y1 = box_um(box)
            layer = box.getTechLayer().getName()
            if x0 == 0.0:
                side = "west"
            elif x1 == width:
                side = "east"
            elif y0 == 0.0:
                side = "south"
            else:
                side = "other"
            sides[side].append((plain(bterm.getName()), layer, (x0 + x1) / 2, (y0 + y1) / 2))
    if not bterm.getBPins():
        fail(f"pin {plain(bterm.getName())} is not placed")

pin_failures = len(failures)
for side, prefixes in (("west", ("hit_",)), ("east", ("res_",))):
    pins = sides[side]
    names = {name for name, *_ in pins}
    wanted = {plain(b.getName()) for b in block.getBTerms() if plain(b.getName()).startswith(prefixes)}
    if names != wanted:
        fail(f"{side} edge holds {sorted(names ^ wanted)[:4]} wrongly")
    if pins:
        low, high = channel[side]
        middle = sum(y for *_, y in pins) / len(pins)
        if not all(low < y < high for *_, y in pins) or abs(middle - (low + high) / 2) > 30:
            fail(f"{side} pins are not centred on the channel")
south_names = {name for name, *_ in sides["south"]}
wanted = {plain(b.getName()) for b in block.getBTerms()
          if plain(b.getName()).startswith(("apb_", "scan_")) or plain(b.getName()) in ("clk", "rst_n", "pclk", "presetn")}
if south_names != wanted:
    fail(f"south edge holds {sorted(south_names ^ wanted)[:4]} wrongly")
if sides["other"]:
    fail(f"pins off the west, east and south edges: {sides['other'][:3]}")
if south_gap is None or not all(south_gap[0] < x < south_gap[1] for _, _, x, _ in sides["south"]):
    fail("south pins are not all in the port gap")
# Met4 pins skip the tracks of the grid's straps down the port gap.
for layer, pitch in (("met2", 0.46), ("met4", 0.92)):
    xs = sorted(x for _, name, x, _ in sides["south"] if name == layer)
    steps = [round((b - a) / pitch, 3) for a, b in zip(xs, xs[1:])]
    allowed = {1.0} if layer == "met2" else {1.0, 4.0, 5.0}
    if not xs or any(step not in allowed for step in steps):
        fail(f"south pins on {layer} are not at one-track spacing, or off it by more than a strap")
if {name for _, name, *_ in sides["south"]} - {"met2", "met4"}:
    fail("south pins lie on layers other than met2 and met4")
if len(failures) == pin_failures:
    passed(f"pins: {len(sides['west'])} west, {len(sides['east'])} east, {len(sides['south'])} south in the port gap")

# ROUTING LAYERS
top = tech.findLayer(MAX_SIGNAL_LAYER).getRoutingLevel()
layer_failures = len(failures)
if block.getMaxRoutingLayer() != top:
    fail(f"the database's top signal layer is level {block.getMaxRoutingLayer()}, not {MAX_SIGNAL_LAYER}")
if block.getMaxLayerForClock() > top:
    fail(f"the clock may use layers above {MAX_SIGNAL_LAYER}")
for bterm in signal_ports:
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > top:
                fail(f"pin {plain(bterm.getName())} lies above {MAX_SIGNAL_LAYER}")
for name in os.listdir(FLOW_DIR):
    if not name.endswith(".tcl"):
        continue
    with open(os.path.join(FLOW_DIR, name)) as script:
        for line in script:
            found = re.match(r"\s*set_routing_layers\b.*-signal\s+(\S+)-(\S+)", line)
            if found and found.group(2) != MAX_SIGNAL_LAYER:
                fail(f"flow/{name} routes signals up to {found.group(2)}")
if len(failures) == layer_failures:
    passed(f"signals and pins end at {MAX_SIGNAL_LAYER}")


# SCAN CHAINS
def is_scan_flop(inst):
    return re.fullmatch(r"sky130_fd_sc_hd__sdf\w+", inst.getMaster().getName()) is not None


def is_repeater(inst):
    return re.fullmatch(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv)_\d+",
                        inst.getMaster().getName()) is not None


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return plain(net.getBTerms()[0].getName())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        pin = driver.findITerm("CLK") or driver.findITerm("A")
        net = pin.getNet() if pin else None
    return None


def next_loads(net):
    """Scan data inputs and scan outputs reached from net through repeaters."""
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_repeater(inst) or (re.fullmatch(r"scan_out_gate_\d+", plain(inst.getName()))
                                 and iterm.getMTerm().getName() == "A"):
            output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
            if output.getNet() is not None:
                loads += next_loads(output.getNet())
        elif is_scan_flop(inst) and iterm.getMTerm().getName() == "SCD":
            loads.append(inst)
    loads += [plain(bterm.getName()) for bterm in net.getBTerms() if plain(bterm.getName()).startswith("scan_out")]
    return loads


def find_port(name):
    return block.findBTerm(name) or block.findBTerm(name.replace("[", "\\[").replace("]", "\\]"))


flops = [inst for inst in cells if is_scan_flop(inst)]
seen = set()
lengths = []
chain_failures = len(failures)
for index in range(CORE_CHAINS + 1):
    scan_in = find_port(f"scan_in[{index}]")
    net = scan_in.getNet() if scan_in else None
    chain = []
    ending = None
    while net is not None:
        loads = next_loads(net)
        flop_loads = [load for load in loads if not isinstance(load, str)]
        port_loads = [load for load in loads if isinstance(load, str)]
        if len(flop_loads) + len(port_loads) != 1:
            fail(f"chain {index} forks or stops after {len(chain)} flops")
            break
        if port_loads:
            ending = port_loads[0]
            break
        flop = flop_loads[0]
        if flop.getName() in seen:
            fail(f"chain {index} meets {plain(flop.getName())} twice")
            break
        seen.add(flop.getName())
        chain.append(flop)
        net = flop.findITerm("Q").getNet()
    if ending != f"scan_out[{index}]":
        fail(f"chain {index} ends at {ending}, not scan_out[{index}]")
    clocks = {clock_port(flop) for flop in chain}
    wanted = "pclk" if index == CORE_CHAINS else "clk"
    if clocks != {wanted}:
        fail(f"chain {index} is clocked from {sorted(map(str, clocks))}, not {wanted}")
    if chain and re.search(r"sync\.stage1(_reg)?$", plain(chain[-1].getName())):
        fail(f"chain {index} ends on the first stage {plain(chain[-1].getName())}")
    if index < CORE_CHAINS:
        lengths.append(len(chain))
if len(seen) != len(flops):
    fail(f"{len(flops) - len(seen)} scan flops are on no chain")
unswapped = [inst for inst in cells if re.fullmatch(r"sky130_fd_sc_hd__df\w+", inst.getMaster().getName())]
if unswapped:
    fail(f"{len(unswapped)} flops are not scan flops")
if lengths and max(lengths) - min(lengths) > max(2, math.ceil(0.02 * max(lengths))):
    fail(f"core chains are unbalanced: {lengths}")
if len(failures) == chain_failures:
    passed(f"9 chains, core {lengths}, apb {len(seen) - sum(lengths)}, no domain crossed")

if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: the placed design meets the floorplan and scan targets")
