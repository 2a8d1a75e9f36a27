"""Base layout 2: start the global placer with each unit at its place in the data flow.

Reads INPUT_ODB, the global placer's initial (quadratic) placement, in which every cell
lies in one clump at the middle of the channel. Each unit's cells keep their order in
that clump and are moved into a box around the unit's seed point, sized for the unit's
cell area at SEED_DENSITY. UNIT_PROFILE lists steps "X:PERCENT", each a partial
placement blockage over the channel from X um to the next step (the last to the east
edge) that lets the placer fill only PERCENT of its sites (100: no blockage). flow/global_place.tcl then
runs the Nesterov placer from this start with a high initial density penalty and
removes the partial blockages again. Writes OUTPUT_ODB.

Why the seeds and the blockage are where they are (the plan, Unit placement):
* every lane starts at its own histogram macro's centre, in the half of the channel
  next to that macro;
* the hit ingest starts at the hit list macro's centre, the seed unit at the seed map
  macro's centre, and the issue loop at the west column's east edge, towards the lanes
  that it issues to;
* the register block starts at the APB pins in the south gap between lanes 1 and 3;
* the decision unit starts in the middle of the channel at the gap between lanes 2 and 4,
  the middle of the peak gather, between the lanes and the result scheduler;
* the result scheduler starts at the result pins on the east edge.
The placer spreads the cells evenly over the free sites, so without the blockages every
unit would take a share of the channel in proportion to its area, and lanes 2 to 5
would lie east of their macros. The steps make the free sites thin out eastwards, so
that the units in data-flow order take their shares of the channel in front of their
macros (the plan, Unit placement, gives the figures for the steps).
"""
import math
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from unit_picture import plain, unit_of  # noqa: E402

SEED_DENSITY = float(os.environ.get("SEED_DENSITY", "0.6"))
STEPS = []
for step in os.environ["UNIT_PROFILE"].split():
    x, percent = (float(value) for value in step.split(":"))
    if not 0 < percent <= 100 or (STEPS and x <= STEPS[-1][0]):
        sys.exit(f"unit_seeds: step {step} of UNIT_PROFILE is not an eastward X:PERCENT with 0 < PERCENT <= 100")
    STEPS.append((x, percent))
if not STEPS:
    sys.exit("unit_seeds: UNIT_PROFILE holds no step")

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT_ODB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
middle = (die.yMin() + die.yMax()) // 2


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# FLOORPLAN
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros[plain(inst.getName())] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
if len(macros) != 8:
    sys.exit(f"unit_seeds: {len(macros)} macros found, 8 expected")
north = [box for box in macros.values() if box[1] > middle]
lane_south = [macros[f"u_engine.g_lane[{lane}].u_lane.u_hist.u_macro"] for lane in (1, 3, 5)]
ceiling = min(box[1] for box in north)
floor = max(box[3] for box in lane_south)
height = ceiling - floor
north_y = floor + 0.78 * height
south_y = floor + 0.22 * height
middle_y = floor + 0.5 * height


def port_centre(prefixes):
    points = []
    for bterm in block.getBTerms():
        if bterm.getName().startswith(prefixes):
            box = bterm.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    if not points:
        sys.exit(f"unit_seeds: no port starts with {prefixes}")
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


hit_list = macros["u_ingest.u_hit_list.u_macro"]
seed_map = macros["u_seed.u_seed_map.u_macro"]
lane2 = macros["u_engine.g_lane[2].u_lane.u_hist.u_macro"]
lane4 = macros["u_engine.g_lane[4].u_lane.u_hist.u_macro"]
apb_x, _ = port_centre(("apb_",))
result_x, result_y = port_centre(("res_",))

SEEDS = {
    "hit ingest": (centre(hit_list)[0], north_y),
    "seed unit": (centre(seed_map)[0], middle_y),
    "issue loop": (hit_list[2], north_y),
    "registers and APB": (apb_x, south_y),
    "decision unit": ((lane2[2] + lane4[0]) / 2, middle_y),
    "result scheduler": (result_x - 35 * dbu, result_y),
}
for lane in range(6):
    box = macros[f"u_engine.g_lane[{lane}].u_lane.u_hist.u_macro"]
    SEEDS[f"lane {lane}"] = (centre(box)[0], north_y if box[1] > middle else south_y)

# SEEDED START
units = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock() or inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"):
        continue
    units.setdefault(unit_of(plain(inst.getName())), []).append(inst)
missing = set(SEEDS) - set(units)
if missing:
    sys.exit(f"unit_seeds: no cells found for {sorted(missing)}")

margin = 2 * dbu
for unit in sorted(units, key=str):
    insts = units[unit]
    if unit is None:
        print(f"unit seeds: {len(insts)} cells outside the units keep their initial places")
        continue
    points = []
    for inst in insts:
        box = inst.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    count = len(points)
    mean_x = sum(p[0] for p in points) / count
    mean_y = sum(p[1] for p in points) / count
    spread_x = math.sqrt(sum((p[0] - mean_x) ** 2 for p in points) / count) or 1
    spread_y = math.sqrt(sum((p[1] - mean_y) ** 2 for p in points) / count) or 1
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
    # A box of the unit's area at SEED_DENSITY, no taller than 90% of the channel; the
    # cells' spread in the clump becomes that of a uniform fill of the box.
    box_height = min(math.sqrt(area / SEED_DENSITY), 0.9 * height)
    box_width = area / SEED_DENSITY / box_height
    target_x = box_width / math.sqrt(12)
    target_y = box_height / math.sqrt(12)
    seed_x, seed_y = SEEDS[unit]
    for inst, (x, y) in zip(insts, points):
        new_x = seed_x + (x - mean_x) / spread_x * target_x
        new_y = seed_y + (y - mean_y) / spread_y * target_y
        new_y = min(max(new_y, floor + margin), ceiling - margin)
        master = inst.getMaster()
        inst.setLocation(int(new_x - master.getWidth() / 2), int(new_y - master.getHeight() / 2))
        inst.setPlacementStatus("PLACED")
    print(f"unit seeds: {unit:18s} {count:6d} cells, {area / dbu / dbu:8.0f} um2, seed "
          f"({seed_x / dbu:7.1f}, {seed_y / dbu:6.1f}), box {box_width / dbu:6.1f} x {box_height / dbu:6.1f} um")
for inst in block.getInsts():
    if inst.getPlacementStatus() == "NONE":
        inst.setPlacementStatus("PLACED")

# DENSITY PROFILE
for index, (x, percent) in enumerate(STEPS):
    east = int(STEPS[index + 1][0] * dbu) if index + 1 < len(STEPS) else die.xMax()
    if percent == 100:
        print(f"unit seeds: no blockage from x = {x} to {east / dbu} um")
        continue
    blockage = odb.dbBlockage_create(block, int(x * dbu), floor, east, ceiling)
    blockage.setMaxDensity(percent)
    print(f"unit seeds: partial blockage from x = {x} to {east / dbu} um, y = {floor / dbu} to "
          f"{ceiling / dbu} um, at most {percent}% of its sites filled")
odb.write_db(database, os.environ["OUTPUT_ODB"])
