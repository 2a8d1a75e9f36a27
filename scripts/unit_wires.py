import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import UNITS, plain, unit_of

# Buffers and inverters that the flow adds carry no unit prefix. A connection is followed
# through them, so that a repeated net counts as one connection from its logic driver.
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d\d)_\d+")
SRAM_CLOCKS = ("clk0", "clk1")
LANES = [unit for unit, *_ in UNITS if unit.startswith("lane ")]
PAIR_REGISTER = re.compile(r"u_engine\.u_decide\.pair_\w+(\[\d+\])+_reg")

parser = argparse.ArgumentParser(prog="unit_wires")
parser.add_argument("database", help="routed database")
parser.add_argument("--report", help="also write the report to this file")
parser.add_argument("--estimate", action="store_true",
                    help="estimate each group's wire from half-perimeters, for a placed database")
parser.add_argument("--calibrate", metavar="REPORT",
                    help="with --estimate, print each group's routed wire in REPORT over its half-perimeter here")
parser.add_argument("--nets", metavar="FILE",
                    help="also write each group's nets to FILE, one 'group<TAB>net' line each, for "
                         "scripts/group_slack.tcl")
arguments = parser.parse_args()

if not os.path.isfile(arguments.database):
    sys.exit(f"unit_wires: {arguments.database} does not exist")
database = odb.dbDatabase.create()
if odb.read_db(database, arguments.database) is None or database.getChip() is None:
    sys.exit(f"unit_wires: cannot read {arguments.database}")
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
middle = (die.yMin() + die.yMax()) / 2
lines = [f"database {arguments.database}, design {block.getName()}"]
failures = []


def um(value):
    return value / micron


def pass_through(inst):
    return unit_of(plain(inst.getName())) is None and PASS_THROUGH.fullmatch(inst.getMaster().getName()) is not None


def rectangle(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def length(net):
    wire = net.getWire()
    return None if wire is None else wire.getLength()


def half_perimeter(net):
    boxes = [pin.getBBox() for pin in net.getITerms()] + [pin.getBBox() for pin in net.getBTerms()]
    if len(boxes) < 2:
        return 0
    xs = [(box.xMin() + box.xMax()) / 2 for box in boxes]
    ys = [(box.yMin() + box.yMax()) / 2 for box in boxes]
    return max(xs) - min(xs) + max(ys) - min(ys)


# Routed wire of run T9's final base database over the half-perimeter of its placed
# database (3_place.odb), for each group. Written by this script:
#   unit_wires.py 6_final.odb --report routed.txt
#   unit_wires.py 3_place.odb --estimate --calibrate routed.txt
ROUTED_OVER_HPWL = {
    "hit broadcast": 1.177,
    "seed load": 1.250,
    "peak gather": 1.128,
    "peak gather, lane 0": 1.115,
    "peak gather, lane 1": 1.102,
    "peak gather, lane 2": 1.112,
    "peak gather, lane 3": 1.181,
    "peak gather, lane 4": 1.130,
    "peak gather, lane 5": 1.156,
    "pair registers": 1.110,
    "gather to the comparison": 1.123,
    "SRAM nets, hit ingest": 1.422,
    "SRAM nets, seed unit": 1.191,
    "SRAM nets, lane 0": 1.495,
    "SRAM nets, lane 1": 1.515,
    "SRAM nets, lane 2": 1.286,
    "SRAM nets, lane 3": 1.357,
    "SRAM nets, lane 4": 1.600,
    "SRAM nets, lane 5": 1.636,
}


# UNIT CELLS AND MACROS
cells = {unit: [] for unit, *_ in UNITS}
macros = {}
for inst in block.getInsts():
    unit = unit_of(plain(inst.getName()))
    if unit is None:
        continue
    if inst.getMaster().isBlock():
        macros[plain(inst.getName())] = (unit, inst)
    elif inst.isPlaced():
        cells[unit].append(inst)

for unit, _, prefixes, expected in UNITS:
    if not cells[unit]:
        failures.append(f"unit {unit} has no placed cells (prefixes {' '.join(prefixes)})")
    for name in expected:
        if name not in macros:
            failures.append(f"unit {unit} has no macro {name}")

lines.append("")
lines.append("Macros (um, lower left to upper right)")
rows = {"north": [], "south": []}
for name, (unit, inst) in sorted(macros.items(), key=lambda item: rectangle(item[1][1])):
    box = rectangle(inst)
    row = "north" if centre(box)[1] > middle else "south"
    rows[row].append((unit, box))
    lines.append(f"  {unit:<18} {row} {str(inst.getOrient()):<3} ({um(box[0]):7.1f}, {um(box[1]):7.1f}) "
                 f"to ({um(box[2]):7.1f}, {um(box[3]):7.1f})  {name}")
for row, placed in rows.items():
    gaps = [f"{west} to {east} {um(west_box[2]):.1f} to {um(east_box[0]):.1f} ({um(east_box[0] - west_box[2]):.1f})"
            for (west, west_box), (east, east_box) in zip(placed, placed[1:])]
    lines.append(f"  {row} gaps: {', '.join(gaps)}")


def column(row, x):
    """The macro of a row over x, or the gap between two of them."""
    placed = rows[row]
    for unit, box in placed:
        if box[0] <= x <= box[2]:
            return unit
    west = [unit for unit, box in placed if box[2] < x]
    east = [unit for unit, box in placed if box[0] > x]
    return f"{west[-1] if west else 'west edge'}-{east[0] if east else 'east edge'} gap"


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


# UNIT POSITIONS
# The centroid is the area-weighted mean of the cell centres. The 5% and 95% quantiles of
# the centres give the unit's extent without the few cells that lie far from the rest.
lines.append("")
lines.append("Units (um): centroid, the north and south macro or gap at its x, east offset from the "
             "unit's own macro, box of all cells, 5% to 95% of cell centres")
for unit, *_ in UNITS:
    if not cells[unit]:
        continue
    boxes = [rectangle(inst) for inst in cells[unit]]
    total = sum(area(box) for box in boxes)
    x = sum(centre(box)[0] * area(box) for box in boxes) / total
    y = sum(centre(box)[1] * area(box) for box in boxes) / total
    xs = [centre(box)[0] for box in boxes]
    ys = [centre(box)[1] for box in boxes]
    own = [centre(rectangle(inst))[0] for owner, inst in macros.values() if owner == unit]
    offset = f"{um(x - own[0]):+6.1f}" if own else "    --"
    lines.append(
        f"  {unit:<18} {len(boxes):6d} cells  centroid ({um(x):7.1f}, {um(y):6.1f})  "
        f"{column('north', x) + ', ' + column('south', x):<34} {offset}  "
        f"box ({um(min(box[0] for box in boxes)):6.1f}, {um(min(box[1] for box in boxes)):6.1f}) "
        f"to ({um(max(box[2] for box in boxes)):6.1f}, {um(max(box[3] for box in boxes)):6.1f})  "
        f"x {um(quantile(xs, 0.05)):6.1f} to {um(quantile(xs, 0.95)):6.1f}, "
        f"y {um(quantile(ys, 0.05)):6.1f} to {um(quantile(ys, 0.95)):6.1f}")

# CONNECTIONS
# A connection starts at a net whose driver is a unit cell or a macro and takes in every
# net behind the flow's buffers on it. Its ends are the unit cells and macro pins it
# reaches. Supply and clock nets, and outputs that drive nothing, are left out.
# Scan data inputs are not ends, because the chains are stitched by location and would
# join neighbouring units that share no function.
driver_of = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
    if len(drivers) == 1:
        driver_of[net.getId()] = drivers[0]

connections = []
for net in block.getNets():
    driver = driver_of.get(net.getId())
    if driver is None or pass_through(driver.getInst()):
        continue
    nets = []
    ends = []
    pending = [net]
    while pending:
        current = pending.pop()
        nets.append(current)
        for pin in current.getITerms():
            if pin.isOutputSignal():
                continue
            inst = pin.getInst()
            if pin.getMTerm().getName() == "SCD":
                continue
            if pass_through(inst):
                output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
                if output is not None and output.getNet() is not None and output.getNet().getId() in driver_of:
                    pending.append(output.getNet())
            else:
                ends.append((unit_of(plain(inst.getName())), inst, pin, current))
    if not ends:
        continue
    connections.append({
        "root": net,
        "unit": unit_of(plain(driver.getInst().getName())),
        "driver": driver,
        "nets": nets,
        "ends": ends,
    })


def path_to(end_net, root):
    """The nets from the root of a connection to one of its nets, through the buffers."""
    nets = [end_net]
    while nets[-1].getId() != root.getId():
        driver = driver_of[nets[-1].getId()].getInst()
        source = next(term for term in driver.getITerms() if term.isInputSignal()).getNet()
        nets.append(source)
    return nets


# NET GROUPS
# hit broadcast    connections from an issue-loop cell to a lane cell
# seed load        connections from a seed-unit cell to a lane cell
# peak gather      connections from a lane cell to a decision-unit cell (peak count,
#                  in-time count and bin, removal and sweep flags)
# pair registers   connections from the decision unit's pair registers, which hold each
#                  pair of lanes' larger peak, to the strongest-peak comparison; with
#                  the peak gather they make up the gather to the comparison
# SRAM nets        the nets between a macro's signal pins, clocks excluded, and the first
#                  unit cells: the whole connection from a read-data pin, and the path
#                  from the driver to each input pin
# SRAM far edge    the part of a macro's SRAM nets that ends at a pin on its die-edge
#                  side, away from the channel (routed wire only; a net shared with a
#                  pin on another edge counts here too)
groups = {}


def far_edge(inst, pin):
    """Whether a macro pin lies within 2 um of the macro's die-edge side."""
    box = rectangle(inst)
    pin_box = pin.getBBox()
    y = (pin_box.yMin() + pin_box.yMax()) / 2
    if centre(box)[1] > middle:
        return box[3] - y < 2 * micron
    return y - box[1] < 2 * micron


def add(group, label, nets):
    entry = groups.setdefault(group, {"nets": {}, "connections": {}})
    for net in nets:
        entry["nets"][net.getId()] = net
    entry["connections"].setdefault(label, {}).update((net.getId(), net) for net in nets)


for connection in connections:
    source = connection["unit"]
    targets = {unit for unit, *_ in connection["ends"]}
    root = plain(connection["root"].getName())
    if source == "issue loop" and targets & set(LANES):
        add("hit broadcast", root, connection["nets"])
    if source == "seed unit" and targets & set(LANES):
        add("seed load", root, connection["nets"])
    if source in LANES and "decision unit" in targets:
        add("peak gather", root, connection["nets"])
        add(f"peak gather, {source}", root, connection["nets"])
        add("gather to the comparison", root, connection["nets"])
    if source == "decision unit" and PAIR_REGISTER.fullmatch(plain(connection["driver"].getInst().getName())):
        add("pair registers", root, connection["nets"])
        add("gather to the comparison", root, connection["nets"])
    driver = connection["driver"]
    if driver.getInst().getMaster().isBlock() and driver.getMTerm().getName() not in SRAM_CLOCKS:
        add(f"SRAM nets, {source}", driver.getMTerm().getName(), connection["nets"])
    for unit, inst, pin, net in connection["ends"]:
        if inst.getMaster().isBlock() and pin.getMTerm().getName() not in SRAM_CLOCKS:
            add(f"SRAM nets, {unit}", pin.getMTerm().getName(), path_to(net, connection["root"]))
            if far_edge(inst, pin):
                add(f"SRAM far edge, {unit}", pin.getMTerm().getName(), path_to(net, connection["root"]))

# A connection is named by its root net, an SRAM connection by its macro pin.
order = ["hit broadcast", "seed load", "peak gather"] + [f"peak gather, {lane}" for lane in LANES] + \
    ["pair registers", "gather to the comparison"] + \
    [f"SRAM nets, {unit}" for unit, _, _, expected in UNITS if expected]
if not arguments.estimate:
    order += [f"SRAM far edge, {unit}" for unit, _, _, expected in UNITS if expected]
calibration = {}
lines.append("")
if arguments.estimate:
    lines.append("Estimated wire length by net group (um): half-perimeters times the group's routed ratio of run T9")
    lines.append(f"  {'group':<26} {'conn.':>5} {'nets':>5} {'estimate':>9} {'hpwl':>9} {'ratio':>6}")
else:
    lines.append("Routed wire length by net group (um), and routed wire over half-perimeter")
    lines.append(f"  {'group':<26} {'conn.':>5} {'nets':>5} {'total':>9} {'net':>7}  {'longest net':<34} "
                 f"{'conn.':>7}  longest connection{'':<16} {'ratio':>6}")
for group in order:
    if group not in groups:
        failures.append(f"net group {group} is empty")
        continue
    nets = list(groups[group]["nets"].values())
    spread = sum(half_perimeter(net) for net in nets)
    count = len(groups[group]["connections"])
    if arguments.calibrate:
        calibration[group] = spread
        continue
    if arguments.estimate:
        if group not in ROUTED_OVER_HPWL:
            failures.append(f"net group {group} has no routed ratio")
            lines.append(f"  {group:<26} {count:5d} {len(nets):5d} {'--':>9} {um(spread):9.1f} {'--':>6}")
            continue
        ratio = ROUTED_OVER_HPWL[group]
        lines.append(f"  {group:<26} {count:5d} {len(nets):5d} {um(spread * ratio):9.1f} {um(spread):9.1f} {ratio:6.3f}")
        continue
    unrouted = [plain(net.getName()) for net in nets if length(net) is None]
    if unrouted:
        failures.append(f"net group {group} has {len(unrouted)} nets without a routed wire, for example {unrouted[:3]}")
        continue
    longest = max(nets, key=length)
    spans = {label: sum(length(net) for net in members.values()) for label, members in groups[group]["connections"].items()}
    widest = max(spans, key=spans.get)
    total = sum(length(net) for net in nets)
    lines.append(f"  {group:<26} {count:5d} {len(nets):5d} {um(total):9.1f} {um(length(longest)):7.1f}  "
                 f"{plain(longest.getName()):<34} {um(spans[widest]):7.1f}  {widest:<34} {total / spread:6.3f}")

if arguments.calibrate:
    routed = {}
    with open(arguments.calibrate) as report:
        for line in report:
            fields = line[28:].split()
            if line.startswith("  ") and len(fields) > 3 and fields[0].isdigit() and fields[1].isdigit():
                routed[line[2:28].strip()] = float(fields[2])
    lines = ["ROUTED_OVER_HPWL = {"]
    for group in order:
        if group not in routed or group not in calibration:
            failures.append(f"net group {group} is missing from the routed report or here")
            continue
        lines.append(f"    \"{group}\": {routed[group] / um(calibration[group]):.3f},")
    lines.append("}")

# LANE CLOCK NETS
# The clock nets behind each lane's clock gate, named after its gated clock by the tree
# builder. A net whose routed wire is far over its pins' half-perimeter detours.
LANE_CLOCK = re.compile(r"(?:.*_)?u_engine\.g_lane\[(\d)\]\.u_lane\.lane_clk")
if not arguments.estimate:
    lane_clocks = {}
    for net in block.getNets():
        match = LANE_CLOCK.fullmatch(plain(net.getName()))
        if match:
            lane_clocks.setdefault(f"lane {match.group(1)}", []).append(net)
    lines.append("")
    lines.append("Lane clock nets (um): routed wire, and the longest net with its pins' half-perimeter")
    lines.append(f"  {'lane':<8} {'nets':>5} {'total':>9} {'longest':>8} {'hpwl':>7} {'ratio':>6}  longest net")
    for lane in LANES:
        nets = lane_clocks.get(lane, [])
        if not nets:
            failures.append(f"{lane} has no clock net named after its gated clock")
            continue
        unrouted = [plain(net.getName()) for net in nets if length(net) is None]
        if unrouted:
            failures.append(f"{lane} has {len(unrouted)} clock nets without a routed wire, for example {unrouted[:3]}")
            continue
        longest = max(nets, key=length)
        spread = half_perimeter(longest)
        ratio = f"{length(longest) / spread:6.2f}" if spread else f"{'--':>6}"
        lines.append(f"  {lane:<8} {len(nets):5d} {um(sum(length(net) for net in nets)):9.1f} "
                     f"{um(length(longest)):8.1f} {um(spread):7.1f} {ratio}  {plain(longest.getName())}")

if arguments.nets:
    with open(arguments.nets, "w") as output:
        for group in order:
            for net in sorted(groups.get(group, {"nets": {}})["nets"].values(), key=lambda net: net.getName()):
                output.write(f"{group}\t{net.getName()}\n")

for failure in failures:
    lines.append(f"FAIL {failure}")
text = "\n".join(lines) + "\n"
print(text, end="")
if arguments.report:
    with open(arguments.report, "w") as output:
        output.write(text)
sys.exit(1 if failures else 0)
