import argparse
import os
import re
import sys
from collections import Counter

import odb

SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf\w+_\d+")
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d\d)_\d+")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf)_\d+")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+")
HOLD_DELAY = re.compile(r"sky130_fd_sc_hd__(dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d\d)_\d+")
LANE = re.compile(r"u_engine\.g_lane\[(\d+)\]\.")
COPY = re.compile(r"(.*\.)?eco_(cell_)?\d+")  # names given by flow/eco.py

# CLASSES
# In report order. Fill and decap are left out of every count. Sign-off's frozen check
# also leaves out antenna diodes (run T9: 2,057 added here, 1,834 cells_added there, the
# difference being 223 diodes), so the totals are also given without them.
CLASSES = ["patch logic", "other logic", "buffer", "inverter", "hold delay", "scan flop", "clock gate", "tie", "tap",
           "antenna diode", "macro"]
LEFT_OUT = ("fill", "decap")
SIGNOFF_LEFT_OUT = ("antenna diode",)

parser = argparse.ArgumentParser()
parser.add_argument("base", help="final database of the base revision")
parser.add_argument("eco", help="final database of the ECO revision")
parser.add_argument("--lanes", type=int, default=6, help="lanes that the base must hold")
parser.add_argument("--limit", type=float, default=2.0, help="most moved instances, in percent of the base's")
parser.add_argument("--metal-only", action="store_true",
                    help="the ECO may add, remove, resize or move no instance, fill and decap included")
arguments = parser.parse_args()


def plain(name):
    return name.replace("\\", "")


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.getType() == "CORE_SPACER" or name.startswith("sky130_fd_sc_hd__fill_"):
        return "fill"
    if name.startswith("sky130_fd_sc_hd__decap_"):
        return "decap"
    if master.isBlock():
        return "macro"
    if master.getType() == "CORE_WELLTAP":
        return "tap"
    if master.getType() == "CORE_ANTENNACELL":
        return "antenna diode"
    if name.startswith("sky130_fd_sc_hd__conb_"):
        return "tie"
    if SCAN_FLOP.fullmatch(name):
        return "scan flop"
    if name.startswith("sky130_fd_sc_hd__sdlclkp_"):
        return "clock gate"
    if HOLD_DELAY.fullmatch(name):
        return "hold delay"
    if COPY.fullmatch(plain(inst.getName())):
        return "patch logic"
    if BUFFER.fullmatch(name):
        return "buffer"
    if INVERTER.fullmatch(name):
        return "inverter"
    return "other logic"


def unit(name):
    lane = LANE.match(plain(name))
    if lane:
        return f"g_lane[{lane.group(1)}]"
    return "u_regs" if plain(name).startswith("u_regs.") else "rest"


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"eco_report: {path} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"eco_report: cannot read {path}")
    block = db.getChip().getBlock()
    kept = {}
    left_out = {label: 0 for label in LEFT_OUT}
    for inst in block.getInsts():
        label = kind(inst)
        if label in left_out:
            left_out[label] += 1
        else:
            kept[inst.getName()] = inst
    return block, kept, left_out


def scan_source(flop):
    """The flop or port that feeds a scan flop's SCD, through buffers and inverters."""
    net = flop.findITerm("SCD").getNet()
    while net is not None:
        drivers = [pin.getInst() for pin in net.getITerms() if pin.isOutputSignal()]
        if not drivers:
            return net.getBTerms()[0].getName() if net.getBTerms() else None
        if SCAN_FLOP.fullmatch(drivers[0].getMaster().getName()):
            return drivers[0].getName()
        if not PASS_THROUGH.fullmatch(drivers[0].getMaster().getName()):
            return None
        net = next(pin for pin in drivers[0].getITerms() if pin.isInputSignal()).getNet()
    return None


def row(label, values, width=9):
    print(f"  {label:<22}" + "".join(f"{value:>{width}}" for value in values))


def table(title, rows, columns, counts):
    print(f"{title:<24}" + "".join(f"{column:>9}" for column in columns))
    for name in rows:
        row(name, [counts[column][name] for column in columns])
    row("total", [sum(counts[column].values()) for column in columns])


base_block, base, base_left_out = load(arguments.base)
eco_block, eco, eco_left_out = load(arguments.eco)
failures = []

# INSTANCES
added = sorted(name for name in eco if name not in base)
removed = sorted(name for name in base if name not in eco)
resized = sorted(name for name in base if name in eco and
                 base[name].getMaster().getName() != eco[name].getMaster().getName())
moved = sorted(name for name in base if name in eco and
               (base[name].getLocation() != eco[name].getLocation() or base[name].getOrient() != eco[name].getOrient()))
percent = 100.0 * len(moved) / len(base)
print(f"base {arguments.base}: {len(base)} instances without fill and decap "
      f"({base_left_out['fill']} fill, {base_left_out['decap']} decap)")
print(f"ECO {arguments.eco}: {len(eco)} instances without fill and decap "
      f"({eco_left_out['fill']} fill, {eco_left_out['decap']} decap)")
print(f"added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)} "
      f"({percent:.2f}% of the base, limit {arguments.limit}%)")
for name in moved[:20]:
    print(f"  moved {plain(name)} {base[name].getMaster().getName()} from {base[name].getLocation()} "
          f"to {eco[name].getLocation()}")
if percent > arguments.limit:
    failures.append(f"{len(moved)} instances moved, over {arguments.limit}% of {len(base)}")

# METAL-ONLY CHANGE
# Every instance of the base, fill and decap too, keeps its master, place and orientation.
if arguments.metal_only:
    changes = len(added) + len(removed) + len(resized) + len(moved)
    if changes:
        failures.append(f"a metal-only ECO changed {changes} instances")
    spacers = {}
    for label, block in (("base", base_block), ("ECO", eco_block)):
        spacers[label] = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
                          for inst in block.getInsts() if kind(inst) in LEFT_OUT}
    differ = [name for name in spacers["base"].keys() | spacers["ECO"].keys()
              if spacers["base"].get(name) != spacers["ECO"].get(name)]
    print(f"fill and decap: {len(spacers['base'])} in the base, {len(spacers['ECO'])} in the ECO, "
          f"{len(differ)} differ in master, place or orientation")
    if differ:
        failures.append(f"{len(differ)} fill or decap instances differ, for example {plain(differ[0])}")

# BY CLASS
# A resized cell is listed under its class in the ECO.
columns = ("added", "removed", "resized")
named = {"added": [eco[name] for name in added], "removed": [base[name] for name in removed],
         "resized": [eco[name] for name in resized]}
by_class = {column: Counter(kind(inst) for inst in named[column]) for column in columns}
print()
table("by class", CLASSES, columns, by_class)
for label in SIGNOFF_LEFT_OUT:
    row(f"less {label}", [-by_class[column][label] for column in columns])
row("as sign-off counts", [len(named[column]) - sum(by_class[column][label] for label in SIGNOFF_LEFT_OUT)
                           for column in columns])
for column in columns:
    if sum(by_class[column][label] for label in CLASSES) != len(named[column]):
        failures.append(f"{len(named[column])} instances {column}, {sum(by_class[column].values())} by class")

# BY UNIT
units = [f"g_lane[{lane}]" for lane in range(arguments.lanes)] + ["u_regs", "rest"]
found = {unit(name) for name in base}
for name in units[:-1]:
    if name not in found:
        failures.append(f"the base holds no instance of {name}")
stray = sorted(found.union(unit(name) for name in eco) - set(units))
if stray:
    failures.append(f"units beyond {arguments.lanes} lanes: {' '.join(stray)}")
columns = ("added", "removed", "resized", "moved")
by_unit = {column: Counter(unit(name) for name in names)
           for column, names in zip(columns, (added, removed, resized, moved))}
print()
table("by unit", units, columns, by_unit)
for column in ("added", "removed"):
    cells = Counter((unit(inst.getName()), kind(inst)) for inst in named[column])
    labels = [label for label in CLASSES if any(cells[(name, label)] for name in units)]
    print()
    print(f"{column + ' by unit':<24}" + "".join(f"{label:>14}" for label in labels))
    for name in units:
        row(name, [cells[(name, label)] for label in labels], 14)

# ADDED CELLS AGAINST THEIR LANES
# Each added cell of a lane, with its distance from that lane's centroid in the base (the
# area-weighted mean of the lane's cell centres, fill and decap left out), so that a
# spliced cell that legalization carried away from its lane stands out.
def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


dbu = base_block.getDbUnitsPerMicron()
centroids = {}
for name, inst in base.items():
    lane = unit(name)
    if not lane.startswith("g_lane[") or kind(inst) in ("macro", "tap"):
        continue
    area = inst.getMaster().getWidth() * inst.getMaster().getHeight()
    x, y = centre(inst)
    sums = centroids.setdefault(lane, [0.0, 0.0, 0.0])
    sums[0] += area * x
    sums[1] += area * y
    sums[2] += area
print()
print("added cells of the lanes, distance from the lane's centroid in the base (um)")
print(f"  {'cell':<52}{'master':<34}{'dx':>9}{'dy':>9}{'distance':>10}")
distances = []
for name in sorted(added, key=lambda item: (unit(item), plain(item))):
    lane = unit(name)
    if not lane.startswith("g_lane["):
        continue
    if lane not in centroids:
        failures.append(f"{plain(name)}: its lane has no cells in the base")
        continue
    sums = centroids[lane]
    x, y = centre(eco[name])
    dx = (x - sums[0] / sums[2]) / dbu
    dy = (y - sums[1] / sums[2]) / dbu
    distance = (dx * dx + dy * dy) ** 0.5
    distances.append(distance)
    print(f"  {plain(name):<52}{eco[name].getMaster().getName().replace('sky130_fd_sc_hd__', ''):<34}"
          f"{dx:9.1f}{dy:9.1f}{distance:10.1f}")
if distances:
    print(f"  {len(distances)} cells, mean {sum(distances) / len(distances):.1f} um, "
          f"largest {max(distances):.1f} um")

# NEW FLOPS
print()
sources = {}
flops = [inst for inst in eco.values() if SCAN_FLOP.fullmatch(inst.getMaster().getName())]
for inst in flops:
    sources[scan_source(inst)] = inst
new_flops = [name for name in added if SCAN_FLOP.fullmatch(eco[name].getMaster().getName())]
if not new_flops and not arguments.metal_only:
    failures.append("the ECO adds no scan flop")
for name in new_flops:
    flop = eco[name]
    clock = flop.findITerm("CLK").getNet()
    drivers = [pin.getInst() for pin in clock.getITerms() if pin.isOutputSignal()] if clock else []
    leaf = f"{plain(clock.getName())} from {plain(drivers[0].getName())} ({drivers[0].getMaster().getName()}), " \
           f"{sum(1 for pin in clock.getITerms() if pin.isInputSignal())} sinks" if drivers else "none"
    previous = scan_source(flop)
    following = sources.get(name)
    start = previous
    position = 1
    while start in eco:
        start = scan_source(eco[start])
        position += 1
    print(f"new flop {plain(name)} ({flop.getMaster().getName()}) at {flop.getLocation()}")
    print(f"  clock leaf {leaf}")
    print(f"  chain from {plain(str(start))}, position {position}, after {plain(str(previous))} and before "
          f"{plain(following.getName()) if following else 'none'}")
    if not drivers or clock.getSigType() != "CLOCK":
        failures.append(f"{plain(name)} is on no clock tree net")
    if previous is None or following is None or not str(start).startswith("scan_in"):
        failures.append(f"{plain(name)} is not between two flops of a chain")

for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
