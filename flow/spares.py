import json
import math
import os
import re
import sys

import odb
import openroad

CELL_PREFIX = "sky130_fd_sc_hd__"
FLOP_MASTER = CELL_PREFIX + "sdfxtp_1"
SEARCH_SITES = 600  # sites either side of the target in each row
TIE_PADDING = 1  # sites either side of a tie cell (npc.2)
SUPPLY_PINS = {"VPWR": "VPWR", "VPB": "VPWR", "VGND": "VGND", "VNB": "VGND"}


def stop(message):
    sys.exit(f"spares: {message}")


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def find_port(block, name):
    port = block.findBTerm(name) or block.findBTerm(db_name(name))
    if port is None or port.getNet() is None:
        stop(f"no net on port {name}")
    return port


class Sites:
    """Free sites of every row, to put each spare where nothing stands."""

    def __init__(self, block):
        self.rows = []
        for row in block.getRows():
            x, y = row.getOrigin()
            site = row.getSite()
            self.rows.append({"x": x, "y": y, "width": site.getWidth(), "height": site.getHeight(),
                              "orient": row.getOrient(), "used": bytearray(row.getSiteCount())})
        if not self.rows:
            stop("the database has no rows")
        boxes = []
        for inst in block.getInsts():
            if inst.isPlaced():
                pad = TIE_PADDING if inst.getMaster().getName() == TIE_MASTER else 0
                boxes.append((inst.getBBox(), pad))
        for blockage in block.getBlockages():
            boxes.append((blockage.getBBox(), 0))
        for box, pad in boxes:
            self.mark(box.xMin(), box.yMin(), box.xMax(), box.yMax(), pad)

    def mark(self, x0, y0, x1, y1, pad=0):
        for row in self.rows:
            if y1 <= row["y"] or y0 >= row["y"] + row["height"]:
                continue
            first = max(0, (x0 - row["x"]) // row["width"] - pad)
            last = min(len(row["used"]), -(-(x1 - row["x"]) // row["width"]) + pad)
            for index in range(first, last):
                row["used"][index] = 1

    def take(self, inst, target, pad=0):
        """Places inst on the free run nearest target and marks it used; returns the distance."""
        master = inst.getMaster()
        best = None
        for row in sorted(self.rows, key=lambda row: abs(row["y"] + row["height"] / 2 - target[1])):
            dy = abs(row["y"] + row["height"] / 2 - target[1])
            if best is not None and dy >= best[0]:
                break
            width = -(-master.getWidth() // row["width"])
            used = row["used"]
            start = int((target[0] - master.getWidth() / 2 - row["x"]) / row["width"])
            for step in range(SEARCH_SITES):
                found = None
                for index in (start - step, start + step):
                    if index - pad < 0 or index + width + pad > len(used):
                        continue
                    if not any(used[index - pad:index + width + pad]):
                        found = index
                        break
                if found is not None:
                    x = row["x"] + found * row["width"]
                    distance = dy + abs(x + master.getWidth() / 2 - target[0])
                    if best is None or distance < best[0]:
                        best = (distance, row, found, width)
                    break
        if best is None:
            stop(f"no free site for {plain(inst.getName())} near {target}")
        distance, row, index, width = best
        for site in range(index, index + width):
            row["used"][site] = 1
        inst.setOrient(row["orient"])
        inst.setLocation(row["x"] + index * row["width"], row["y"])
        inst.setPlacementStatus("PLACED")
        return distance


def centroid(block, prefix):
    points = []
    for inst in block.getInsts():
        if plain(inst.getName()).startswith(prefix) and inst.isPlaced():
            box = inst.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    if not points:
        stop(f"no placed cell named {prefix}*")
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def channel_middle(block, x):
    """Halfway between the north and south macros over x."""
    die = block.getDieArea()
    north, south = die.yMax(), die.yMin()
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        if not box.xMin() - 100000 <= x <= box.xMax() + 100000:
            continue
        if (box.yMin() + box.yMax()) / 2 > (die.yMin() + die.yMax()) / 2:
            north = min(north, box.yMin())
        else:
            south = max(south, box.yMax())
    return (north + south) / 2


def tied_inputs(inst):
    return [pin for pin in inst.getITerms()
            if pin.isInputSignal() and pin.getMTerm().getName() not in ("CLK", "SCD", "SCE")]


def main():
    global TIE_MASTER
    with open(os.environ["SPARE_SPEC"]) as source:
        spec = json.load(source)
    TIE_MASTER = spec["tie"]
    loads = spec["loads_per_tie_pin"]
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(os.environ["INPUT_ODB"])
    db = tech.getDB()
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    sites = Sites(block)
    clocks = {port: find_port(block, port).getNet() for port in ("clk", "pclk")}
    scan_enable = find_port(block, "scan_en").getNet()
    tie_master = db.findMaster(TIE_MASTER)
    li1 = db.getTech().findLayer("li1")
    met1 = db.getTech().findLayer("met1")
    reserved = 0
    supplies = {name: block.findNet(name) for name in ("VPWR", "VGND")}
    if None in supplies.values():
        stop("no VPWR or VGND net")

    lines = ["pool            unit                          anchor (um)          cells  ties  flops  area um2  "
             "mean / max distance um"]
    total_cells = 0
    total_area = 0.0
    by_master = {}
    for pool in spec["pools"]:
        for number, unit in enumerate(pool["units"]):
            if "anchor" in pool:
                anchor = centroid(block, pool["anchor"].format(unit=unit))
                prefix = unit + ".spare_"
            else:
                x = pool["at_x"][number] * dbu
                anchor = (x, channel_middle(block, x))
                prefix = f"spare_{unit}_"

            # CELLS
            # Larger cells first, so that the flops and big buffers sit nearest the anchor.
            wanted = [(CELL_PREFIX + name, count) for name, count in pool["cells"].items()]
            if pool["flops"]:
                wanted.append((FLOP_MASTER, sum(pool["flops"].values())))
            clock_of = [port for port, count in pool["flops"].items() for _ in range(count)]
            cells = []
            for name, count in wanted:
                master = db.findMaster(name)
                if master is None:
                    stop(f"no master {name}")
                for index in range(count):
                    short = name[len(CELL_PREFIX):]
                    inst = odb.dbInst_create(block, master, db_name(f"{prefix}{short}_{index}"))
                    if inst is None:
                        stop(f"cannot create {prefix}{short}_{index}")
                    cells.append(inst)
            distances = []
            for inst in sorted(cells, key=lambda inst: -inst.getMaster().getWidth()):
                distances.append(sites.take(inst, anchor))

            # FLOPS
            # Spare flops are scan flops on the clock ports' nets, so that the tree builder
            # gives them leaves and the chains take them. They stay free of dont_touch.
            flops = [inst for inst in cells if inst.getMaster().getName() == FLOP_MASTER]
            for inst, port in zip(flops, clock_of):
                inst.findITerm("CLK").connect(clocks[port])
                inst.findITerm("SCE").connect(scan_enable)

            # TIES
            # Each tie output holds at most `loads` inputs, and each tie sits among them.
            pins = [pin for inst in cells for pin in tied_inputs(inst)]
            ties = 0
            tie_nets = []
            for start in range(0, len(pins), 2 * loads):
                group = pins[start:start + 2 * loads]
                xs = [centre(pin.getInst())[0] for pin in group]
                ys = [centre(pin.getInst())[1] for pin in group]
                tie = odb.dbInst_create(block, tie_master, db_name(f"{prefix}tie_{ties}"))
                sites.take(tie, (sum(xs) / len(xs), sum(ys) / len(ys)), TIE_PADDING)
                for side, output in (("lo", "LO"), ("hi", "HI")):
                    members = group[:loads] if side == "lo" else group[loads:]
                    if not members:
                        continue
                    net = odb.dbNet_create(block, db_name(f"{prefix}tie_{ties}_{side}"))
                    tie.findITerm(output).connect(net)
                    for pin in members:
                        pin.connect(net)
                    tie_nets.append(net)
                ties += 1
                distances.append(sites_distance(tie, anchor))
                cells.append(tie)

            # OUTPUT ACCESS
            # A spare's output has no net until the ECO, so the router would cover it with
            # met1 and the ECO could not reach it without moving a held wire. An
            # obstruction on met1 over the output's largest li1 shape keeps that access
            # free until the finishing stage removes it. Such a spare is FIRM (FIXED in DEF),
            # so that no later legalization moves it away from its obstruction. Ties stay
            # movable, since a legalizer keeps their padding only on cells it may move.
            for inst in cells:
                if inst.getMaster().getName() in (FLOP_MASTER, TIE_MASTER):
                    continue
                outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet() is None]
                for pin in outputs:
                    box = largest_shape(inst, pin, li1)
                    odb.dbObstruction_create(block, met1, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    reserved += 1
                if outputs:
                    inst.setPlacementStatus("FIRM")

            # A dont_touch cell or net takes no new connection, global_connect's included,
            # so the supply pins are joined here and the marks come last.
            for inst in cells:
                for pin in inst.getITerms():
                    name = pin.getMTerm().getName()
                    if name in SUPPLY_PINS:
                        pin.connect(supplies[SUPPLY_PINS[name]])
            for inst in cells:
                if inst.getMaster().getName() != FLOP_MASTER:
                    inst.setDoNotTouch(True)
            for net in tie_nets:
                net.setDoNotTouch(True)

            area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu / dbu
            for inst in cells:
                by_master[inst.getMaster().getName()] = by_master.get(inst.getMaster().getName(), 0) + 1
            total_cells += len(cells)
            total_area += area
            lines.append(f"{pool['name']:15s} {unit:29s} ({anchor[0] / dbu:7.1f}, {anchor[1] / dbu:6.1f})  "
                         f"{len(cells):6d} {ties:5d} {len(flops):6d} {area:9.1f}  "
                         f"{sum(distances) / len(distances) / dbu:6.1f} / {max(distances) / dbu:6.1f}")

    placed = sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock()
                 and not inst.getMaster().getName().startswith(CELL_PREFIX + "tap"))
    lines.append(f"spares: {total_cells} cells, {total_area:.1f} um2; {total_cells / placed * 100:.2f}% of the "
                 f"{placed} standard cells (taps left out) now placed")
    lines += [f"  {count:5d}  {name}" for name, count in sorted(by_master.items())]
    lines.append(f"met1 obstructions over spare outputs: {reserved}")
    with open(os.path.join(os.environ["REPORTS_DIR"], "spares.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    odb.write_db(db, os.environ["OUTPUT_ODB"])


def largest_shape(inst, pin, layer):
    """The pin's largest shape on the layer, in the block's coordinates."""
    shapes = [rect for shape_layer, rect in pin.getGeometries()
              if shape_layer is not None and shape_layer.getName() == layer.getName()]
    if not shapes:
        stop(f"{plain(inst.getName())}/{pin.getMTerm().getName()} has no {layer.getName()} shape")
    return max(shapes, key=lambda rect: rect.dx() * rect.dy())


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def sites_distance(inst, anchor):
    x, y = centre(inst)
    return abs(x - anchor[0]) + abs(y - anchor[1])


TIE_MASTER = CELL_PREFIX + "conb_1"

if __name__ == "__main__":
    main()
