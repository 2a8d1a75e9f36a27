import math
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan import scan_master_name  # noqa: E402

# OUTLINE RULES
TARGET_UTILIZATION = 0.45
STRIP = 15.0       # routing strip between a macro row and the core edge
GAP = 60.0         # between macros and at the east and west edges
PORT_GAP = 110.0   # south-row gap that carries the south pins
ASPECT = 2.0       # width over height

# Every channel-facing macro edge lies 0.8 um below a line of the 6.9 um global-routing
# grid. The global router blocks the vertical edge above any routing cell that a macro
# enters, so a south macro whose top crossed a grid line cut its pins and the channel
# row above it off from the north (run T6).
GCELL = 6.9
EDGE_BELOW_LINE = 0.8

SOUTH_PIN_PATTERNS = [
    r"scan_in\[\d+\]", r"scan_mode", r"scan_en", r"rst_n", r"clk", r"pclk", r"presetn",
    r"apb_psel", r"apb_penable", r"apb_pwrite", r"apb_paddr\[\d+\]", r"apb_pwdata\[\d+\]",
    r"apb_prdata\[\d+\]", r"apb_pready", r"apb_pslverr", r"scan_out\[\d+\]",
]
WEST_PIN_PATTERNS = [r"hit_valid", r"hit_ready", r"hit_data\[\d+\]"]
EAST_PIN_PATTERNS = [r"res_valid", r"res_ready", r"res_data\[\d+\]"]


def snap(value, step):
    return round(value / step) * step


def plain(name):
    return name.replace("\\", "")


def bit_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def ordered_bterms(block, patterns):
    ordered = []
    for pattern in patterns:
        group = [bterm for bterm in block.getBTerms() if re.fullmatch(pattern, plain(bterm.getName()))]
        ordered += sorted(group, key=lambda bterm: bit_index(plain(bterm.getName())))
    return ordered


# READ
openroad.set_thread_count(8)
tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString("source $::env(FLOW_DIR)/platform.tcl")
for lef in [design.evalTclString("set tech_lef"), design.evalTclString("set cell_lef")]:
    tech.readLef(lef)
for lef in design.evalTclString("set sram_lefs").split():
    tech.readLef(lef)
# Timing views are not needed for the outline.
design.evalTclString("suppress_message ORD 2011")
design.readVerilog(os.environ["SYNTH_NETLIST"])
design.link(os.environ["DESIGN_TOP"])

db = tech.getDB()
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
site_name = design.evalTclString("set site")
site = [lib.findSite(site_name) for lib in db.getLibs() if lib.findSite(site_name)][0]
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


# MACROS BY QUERY
hit_list = None
seed_map = None
lanes = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    name = inst.getName()
    lane = re.search(r"g_lane\\?\[(\d+)\\?\]", name)
    if master.getName() == "sky130_sram_1kbyte_1rw1r_8x1024_8":
        seed_map = inst
    elif lane:
        lanes[int(lane.group(1))] = inst
    elif "u_hit_list" in name:
        hit_list = inst
    else:
        sys.exit(f"floorplan: macro {name} ({master.getName()}) has no slot")
if hit_list is None or seed_map is None or not lanes:
    sys.exit("floorplan: hit list, seed map or lane macros not found")

north = [hit_list] + [lanes[k] for k in sorted(lanes) if k % 2 == 0]
south = [seed_map] + [lanes[k] for k in sorted(lanes) if k % 2 == 1]


def size(inst):
    master = inst.getMaster()
    return um(master.getWidth()), um(master.getHeight())


macro_area = sum(width * height for width, height in map(size, north + south))

# CELL AREA
# Flops count at the area of their scan twins, since the swap follows the floorplan.
cell_area = 0.0
cell_count = 0
flop_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    scan_name = scan_master_name(master.getName())
    if scan_name:
        master = db.findMaster(scan_name)
        flop_count += 1
    cell_area += um(master.getWidth()) * um(master.getHeight())
    cell_count += 1

# Taps take a fixed share of the placeable area: one per row every 2 x 14 um.
tap_master = db.findMaster(design.evalTclString("set tap_cell"))
tap_share = um(tap_master.getWidth()) / (2 * 14.0)


# ROWS OF MACROS
def row_width(macros, gaps):
    return sum(size(inst)[0] for inst in macros) + sum(gaps)


def south_gaps(port_index):
    inner = [PORT_GAP if index == port_index else GAP for index in range(len(south) - 1)]
    return [GAP] + inner + [GAP]


north_least = row_width(north, [GAP] * (len(north) + 1))
south_least = row_width(south, south_gaps(0))
least_width = max(north_least, south_least)


def layout(width, height):
    """Macro boxes {inst: (x0, y0, x1, y1, orient)}, the gaps and the strips."""
    boxes = {}
    gap_boxes = []
    strips = []
    rows_end = least_width

    # Port gap: the inner south gap nearest the die's centre.
    best = None
    for index in range(len(south) - 1):
        gaps = south_gaps(index)
        x = gaps[0] + sum(size(inst)[0] + gaps[k + 1] for k, inst in enumerate(south[:index + 1]))
        centre = x - gaps[index + 1] / 2
        if best is None or abs(centre - width / 2) < best[0]:
            best = (abs(centre - width / 2), index)
    port_index = best[1]

    for row, gaps in ((south, south_gaps(port_index)), (north, None)):
        if gaps is None:
            inner = (rows_end - 2 * GAP - row_width(row, [])) / (len(row) - 1)
            gaps = [GAP] + [inner] * (len(row) - 1) + [GAP]
        x = 0.0
        for index, inst in enumerate(row):
            x += gaps[index]
            macro_width, macro_height = size(inst)
            x0 = snap(x, site_width)
            if row is south:
                top = math.ceil((STRIP + macro_height + EDGE_BELOW_LINE) / GCELL) * GCELL - EDGE_BELOW_LINE
                y0 = top - macro_height
                orient = "R0"
            else:
                y0 = math.floor((height - STRIP - macro_height + EDGE_BELOW_LINE) / GCELL) * GCELL - EDGE_BELOW_LINE
                orient = "MX"
            boxes[inst] = (x0, snap(y0, 0.005), x0 + macro_width, snap(y0, 0.005) + macro_height, orient)
            x += macro_width

        # Strips under the macros and gaps as deep as the deeper neighbour.
        edges = [0.0]
        for inst in row:
            edges += [boxes[inst][0], boxes[inst][2]]
        # Width past a row holds logic only where a useful column of rows fits.
        east_end = boxes[row[-1]][2] + GAP
        edges.append(width if width - east_end < 2 * GAP else east_end)
        for index in range(len(row) + 1):
            x0, x1 = edges[2 * index], edges[2 * index + 1]
            neighbours = [boxes[inst] for inst in row[max(0, index - 1):index + 1]]
            if row is south:
                gap_boxes.append((x0, 0.0, x1, max(box[3] for box in neighbours)))
            else:
                gap_boxes.append((x0, min(box[1] for box in neighbours), x1, height))
        for inst in row:
            x0, y0, x1, y1, _ = boxes[inst]
            strips.append((x0, 0.0, x1, y0) if row is south else (x0, y1, x1, height))
    return boxes, gap_boxes, strips, port_index


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def core_area(box, height):
    """Area of box inside the core, which stops one row short of the north and south edges."""
    return (box[2] - box[0]) * max(0.0, min(box[3], height - row_height) - max(box[1], row_height))


# OUTLINE
# Solve core = macros + routing-only + cells / 0.45 at 2:1; the rows set the least width.
width = least_width
for _ in range(20):
    height = width / ASPECT
    boxes, gap_boxes, strips, port_index = layout(width, height)
    blocked_area = sum(core_area(box, height) for box in gap_boxes + strips)
    needed = cell_area / (TARGET_UTILIZATION - tap_share)
    # width x (width / ASPECT - 2 rows) = macros + routing-only + placeable
    total = macro_area + blocked_area + needed
    formula_width = ASPECT * row_height + math.sqrt((ASPECT * row_height) ** 2 + ASPECT * total)
    new_width = math.ceil(max(least_width, formula_width) / 0.92) * 0.92
    if abs(new_width - width) < 0.5:
        break
    width = new_width
height = width / ASPECT
boxes, gap_boxes, strips, port_index = layout(width, height)
blocked_area = sum(core_area(box, height) for box in gap_boxes + strips)
core_height = height - 2 * row_height
placeable = width * core_height - macro_area - blocked_area
tap_area = placeable * tap_share
utilization = (cell_area + tap_area) / placeable

# The core stops one row short of the north and south die edges, so that the outer rails
# and the straps that end on them stay inside the die.
design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {width:.3f} {height:.3f}}} "
    f"-core_area {{0 {row_height:.3f} {width:.3f} {height - row_height:.3f}}} -site [set site]")
design.evalTclString("source $platform_dir/make_tracks.tcl")

# PLACE MACROS
for inst, (x0, y0, x1, y1, orient) in boxes.items():
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x0), to_dbu(y0))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    if (box.xMin(), box.yMin()) != (to_dbu(x0), to_dbu(y0)):
        sys.exit(f"floorplan: {inst.getName()} landed at {um(box.xMin())} {um(box.yMin())}")

# ROUTING-ONLY REGIONS
# Strips and gaps carry wires alone, but for eleven rows at the die-edge end of every gap.
# Those hold the repeaters of the SRAM clocks and inputs on the macros' far edges, and in
# the port gap the south pins' port buffers, under soft blockages, which keep logic out
# of global placement and let the legalizer take the buffers in. The rows reach past the
# first met5 strap of each net (flow/pdn.tcl), so that the met4 straps between them,
# which end at the last rail, join both nets.
rows_top = row_height + math.floor(round((height - 2 * row_height) / row_height, 6)) * row_height
zones = []
routing_only = list(strips)
for x0, y0, x1, y1 in gap_boxes:
    if y0 == 0.0:
        zone = (x0, 0.0, x1, 12.5 * row_height)
        routing_only.append((x0, zone[3], x1, y1))
    else:
        zone = (x0, rows_top - 11.5 * row_height, x1, y1)
        routing_only.append((x0, y0, x1, zone[1]))
    zones.append(zone)
for x0, y0, x1, y1 in routing_only:
    odb.dbBlockage_create(block, to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1))
for zone in zones:
    odb.dbBlockage_create(block, *map(to_dbu, zone)).setSoft()

# ROWS IN THE CHANNEL
# Rows are cut wherever a macro or a routing-only region crosses them.
keep_out = [box[:4] for box in boxes.values()] + routing_only
rows = list(block.getRows())
site = rows[0].getSite()
for index, row in enumerate(rows):
    box = row.getBBox()
    y0, y1 = um(box.yMin()), um(box.yMax())
    orient = row.getOrient()
    free = [(um(box.xMin()), um(box.xMax()))]
    for kx0, ky0, kx1, ky1 in keep_out:
        if ky1 <= y0 or ky0 >= y1:
            continue
        cut = []
        for fx0, fx1 in free:
            cut += [piece for piece in ((fx0, min(fx1, kx0)), (max(fx0, kx1), fx1)) if piece[1] > piece[0]]
        free = cut
    odb.dbRow_destroy(row)
    for segment, (fx0, fx1) in enumerate(free):
        start = math.ceil(round(fx0 / site_width, 6))
        stop = math.floor(round(fx1 / site_width, 6))
        if stop - start < 10:
            continue
        odb.dbRow_create(block, f"ROW_{index}_{segment}", site, to_dbu(start * site_width), box.yMin(),
                         orient, "HORIZONTAL", stop - start, site.getWidth())

# PINS
# South pins sit in the port gap on met2 and met4 tracks at one-track spacing, two met2
# pins for every met4 pin so that both layers span the same width.
layers = {name: tech.getTech().findLayer(name) for name in ("met2", "met3", "met4")}


def pin_box(bterm, layer, x0, y0, x1, y1):
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1))
    pin.setPlacementStatus("FIRM")


def pin_length(layer):
    width = um(layer.getWidth())
    return max(1.0, snap(layer.getArea() / width + 0.005, 0.01)), width


def tracks(layer, axis, low, high):
    grid = block.findTrackGrid(layer)
    positions = grid.getGridX() if axis == "x" else grid.getGridY()
    return [um(value) for value in positions if low <= um(value) <= high]


south_pins = ordered_bterms(block, SOUTH_PIN_PATTERNS)
gap_x0 = boxes[south[port_index]][2]
gap_x1 = boxes[south[port_index + 1]][0]
centre = (gap_x0 + gap_x1) / 2
met4_count = len(south_pins) // 3
met2_count = len(south_pins) - met4_count
met2_tracks = tracks(layers["met2"], "x", gap_x0 + 1, gap_x1 - 1)
# The grid's met4 straps (flow/pdn.tcl: 1.6 um wide, pitch 27.14 um, offset 13.57 um) run
# down the port gap to the rows there, so met4 pins keep clear of them.
STRAP_PITCH, STRAP_OFFSET, STRAP_CLEARANCE = 27.14, 13.57, 1.6
met4_tracks = [x for x in tracks(layers["met4"], "x", gap_x0 + 1, gap_x1 - 1)
               if abs((x - STRAP_OFFSET + STRAP_PITCH / 2) % STRAP_PITCH - STRAP_PITCH / 2) > STRAP_CLEARANCE]


def centred(positions, count):
    if len(positions) < count:
        sys.exit(f"floorplan: the port gap has {len(positions)} tracks for {count} pins")
    positions.sort(key=lambda x: abs(x - centre))
    return sorted(positions[:count])


slots = sorted([(x, "met2") for x in centred(met2_tracks, met2_count)]
               + [(x, "met4") for x in centred(met4_tracks, met4_count)])
for bterm, (x, name) in zip(south_pins, slots):
    length, thickness = pin_length(layers[name])
    pin_box(bterm, layers[name], x - thickness / 2, 0.0, x + thickness / 2, length)


def side_pins(patterns, at_west):
    pins = ordered_bterms(block, patterns)
    end = 0 if at_west else -1
    low = boxes[south[end]][3]
    high = boxes[north[end]][1]
    middle = (low + high) / 2
    # Two-track spacing on met3.
    candidates = tracks(layers["met3"], "y", low + 5, high - 5)[::2]
    candidates.sort(key=lambda y: abs(y - middle))
    if len(candidates) < len(pins):
        sys.exit("floorplan: the channel edge has too few met3 tracks")
    length, thickness = pin_length(layers["met3"])
    for bterm, y in zip(pins, sorted(candidates[:len(pins)])):
        x0 = 0.0 if at_west else width - length
        pin_box(bterm, layers["met3"], x0, y - thickness / 2, x0 + length, y + thickness / 2)
    return low, high


west_channel = side_pins(WEST_PIN_PATTERNS, True)
east_channel = side_pins(EAST_PIN_PATTERNS, False)
unplaced = [plain(bterm.getName()) for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    sys.exit(f"floorplan: no side for pins {' '.join(unplaced)}")

# REPORT
core = block.getCoreArea()
channel = min(box[1] for inst, box in boxes.items() if inst in north) \
    - max(box[3] for inst, box in boxes.items() if inst in south)
lines = [
    f"Outline of {os.environ['DESIGN_TOP']}: core = macros + routing-only regions + cells / {TARGET_UTILIZATION}, {ASPECT:.0f}:1",
    "",
    f"macro area            {macro_area:12.0f} um2  ({len(boxes)} macros)",
    f"routing-only area     {blocked_area:12.0f} um2  (strips {STRIP} um, gaps {GAP} um, port gap {PORT_GAP} um)",
    f"cell area             {cell_area:12.0f} um2  ({cell_count} cells, {flop_count} flops at scan-twin area)",
    f"tap share             {100 * tap_share:12.2f} %   (one tap per row every 28 um)",
    f"placeable at {TARGET_UTILIZATION}      {needed:12.0f} um2  (cells / ({TARGET_UTILIZATION} - tap share))",
    f"core area by formula  {macro_area + blocked_area + needed:12.0f} um2  ({formula_width:.1f} um wide at {ASPECT:.0f}:1)",
    f"least width of rows   {least_width:12.2f} um    (north {north_least:.2f}, south {south_least:.2f})",
    "",
    f"die                   {width:.2f} x {height:.2f} um  ({width * height / 1e6:.3f} mm2)",
    f"core                  {width:.2f} x {core_height:.2f} um  ({width * core_height / 1e6:.3f} mm2), "
    f"{um(core.dx()):.2f} x {um(core.dy()):.2f} um on whole sites and rows",
    f"placeable area        {placeable:12.0f} um2  (taps {tap_area:.0f} um2)",
    f"utilization           {100 * utilization:12.1f} %   (cells and taps over placeable area)",
    f"channel height        {channel:12.2f} um    (narrowest, between the rows)",
    f"west pins             channel {west_channel[0]:.2f} to {west_channel[1]:.2f} um",
    f"east pins             channel {east_channel[0]:.2f} to {east_channel[1]:.2f} um",
    f"port gap              {gap_x0:.2f} to {gap_x1:.2f} um, {met2_count} pins on met2, {met4_count} on met4",
    "",
    "macro                                          orient       x0        y0        x1        y1",
]
for inst, (x0, y0, x1, y1, orient) in sorted(boxes.items(), key=lambda item: (item[1][4], item[1][0])):
    lines.append(f"{plain(inst.getName()):46s} {orient:4s} {x0:9.2f} {y0:9.2f} {x1:9.2f} {y1:9.2f}")
with open(os.path.join(os.environ["REPORTS_DIR"], "outline.txt"), "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))

odb.write_db(db, os.environ["OUTPUT_ODB"])
