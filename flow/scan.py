import os
import re
import sys

import odb
import openroad

CELL_PREFIX = "sky130_fd_sc_hd__"
CORE_CHAINS = 8
CHAIN_CLOCKS = {"clk": "core_clk", "pclk": "apb_clk"}
OUTPUT_GATE = CELL_PREFIX + "and2_2"


def scan_master_name(master_name):
    """The scan twin of a plain flop master, or None for any other cell."""
    found = re.fullmatch(CELL_PREFIX + r"(df(?:xtp|rtp|rtn|stp))_(\d+)", master_name)
    return f"{CELL_PREFIX}s{found.group(1)}_{found.group(2)}" if found else None


def is_scan_flop(inst):
    return re.fullmatch(CELL_PREFIX + r"sdf(?:xtp|rtp|rtn|stp)_\d+", inst.getMaster().getName()) is not None


def clock_source(inst):
    """The clock port behind a flop's CLK pin, through clock gates and buffers."""
    net = inst.findITerm("CLK").getNet()
    inverted = False
    for _ in range(64):
        if net is None:
            return None, inverted
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0], inverted
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None, inverted
        driver = drivers[0].getInst()
        name = driver.getMaster().getName()
        if "clkinv" in name or re.search(r"__inv_", name):
            inverted = not inverted
        pin = driver.findITerm("CLK") or driver.findITerm("A")
        if pin is None:
            return None, inverted
        net = pin.getNet()
    return None, inverted


def first_stage_partner(inst, flops):
    """The second stage of a synchronizer whose first stage is inst, else None."""
    name = inst.getName()
    if not re.search(r"sync\.stage1(_reg)?$", name):
        return None
    prefix = name[:name.rindex(".") + 1]
    partners = [flop for flop in flops if flop is not inst and flop.getName().startswith(prefix)]
    if len(partners) != 1:
        sys.exit(f"scan: {name} has {len(partners)} flops beside it in its synchronizer")
    return partners[0]


def find_port(block, name):
    """A port by its plain name; the database escapes the brackets of bus bits."""
    port = block.findBTerm(name) or block.findBTerm(name.replace("[", "\\[").replace("]", "\\]"))
    if port is None:
        sys.exit(f"scan: no port {name}")
    return port


def plain(inst):
    return inst.getName().replace("\\", "")


def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def swap(block, db):
    scan_enable = find_port(block, "scan_en").getNet()
    swapped = 0
    for inst in list(block.getInsts()):
        twin_name = scan_master_name(inst.getMaster().getName())
        if twin_name is None:
            continue
        twin = db.findMaster(twin_name)
        if twin is None:
            sys.exit(f"scan: library has no {twin_name}")
        name = inst.getName()
        flop = odb.dbInst_create(block, twin, name + "_scan")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                flop.findITerm(iterm.getMTerm().getName()).connect(net)
        flop.findITerm("SCE").connect(scan_enable)
        odb.dbInst_destroy(inst)
        flop.rename(name)
        swapped += 1
    print(f"scan: {swapped} flops swapped to scan flops")


def greedy_order(units, start):
    """Units {entry, exit, position}, ordered by nearest neighbour from start."""
    order = []
    left = list(units)
    here = start
    while left:
        nearest = min(left, key=lambda unit: abs(unit["position"][0] - here[0]) + abs(unit["position"][1] - here[1]))
        left.remove(nearest)
        order.append(nearest)
        here = nearest["position"]
    return order


def stitch(block, report_path):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]

    # DOMAINS
    domains = {port: [] for port in CHAIN_CLOCKS}
    for inst in flops:
        port, inverted = clock_source(inst)
        if port not in domains or inverted:
            sys.exit(f"scan: {inst.getName()} is clocked from {port}{' inverted' if inverted else ''}")
        domains[port].append(inst)

    # UNITS
    # A synchronizer's first stage is stitched straight into its own second stage, so no
    # chain ends on it and its output feeds no other flop.
    def units_of(members):
        partners = {}
        for inst in members:
            partner = first_stage_partner(inst, members)
            if partner is not None:
                partners[inst.getName()] = partner
        seconds = {partner.getName() for partner in partners.values()}
        units = []
        for inst in members:
            if inst.getName() in seconds:
                continue
            chain = [inst] + ([partners[inst.getName()]] if inst.getName() in partners else [])
            xs, ys = zip(*map(location, chain))
            units.append({"flops": chain, "position": (sum(xs) / len(xs), sum(ys) / len(ys))})
        return units

    # CHAINS
    # Core flops are cut into vertical slices of equal count, west to east, one chain a
    # slice. Each chain starts at its scan input in the port gap.
    chains = []
    core = sorted(units_of(domains["clk"]), key=lambda unit: unit["position"][0])
    total = sum(len(unit["flops"]) for unit in core)
    slices = [[] for _ in range(CORE_CHAINS)]
    count = 0
    for unit in core:
        index = min(CORE_CHAINS - 1, count * CORE_CHAINS // total)
        slices[index].append(unit)
        count += len(unit["flops"])
    chains += [("clk", members) for members in slices]
    chains.append(("pclk", units_of(domains["pclk"])))

    scan_mode = find_port(block, "scan_mode").getNet()
    lines = ["chain  clock     flops  first / last flop  (wire estimate um)"]
    dbu = block.getDbUnitsPerMicron()
    for index, (port, units) in enumerate(chains):
        scan_in = find_port(block, f"scan_in[{index}]")
        scan_out = find_port(block, f"scan_out[{index}]")
        start = location_of_bterm(scan_in)
        order = [inst for unit in greedy_order(units, start) for inst in unit["flops"]]
        if not order:
            sys.exit(f"scan: chain {index} is empty")

        source = scan_in.getNet()
        length = 0.0
        here = start
        for inst in order:
            inst.findITerm("SCD").connect(source)
            source = output_net(block, inst)
            there = location(inst)
            length += abs(there[0] - here[0]) + abs(there[1] - here[1])
            here = there

        # The RTL ties each scan output low until now. The tie goes, and the port takes the
        # last flop's output through an AND with scan_mode, so that it stays low, as in the
        # RTL, in functional operation, where the last flop may hold an unknown value.
        tie_net = scan_out.getNet()
        scan_out.disconnect()
        for iterm in list(tie_net.getITerms()):
            tie = iterm.getInst()
            iterm.disconnect()
            if all(other.getNet() is None for other in tie.getITerms() if other.isOutputSignal()):
                odb.dbInst_destroy(tie)
        if not tie_net.getITerms() and not tie_net.getBTerms():
            odb.dbNet_destroy(tie_net)
        gate = odb.dbInst_create(block, block.getDataBase().findMaster(OUTPUT_GATE), f"scan_out_gate_{index}")
        gate.findITerm("A").connect(source)
        gate.findITerm("B").connect(scan_mode)
        gated = odb.dbNet_create(block, f"scan_out_gated_{index}")
        gate.findITerm("X").connect(gated)
        scan_out.connect(gated)
        last = order[-1].getLocation()
        gate.setLocation(*last)
        gate.setPlacementStatus("PLACED")
        there = location_of_bterm(scan_out)
        length += abs(there[0] - here[0]) + abs(there[1] - here[1])
        lines.append(f"{index:5d}  {CHAIN_CLOCKS[port]:8s} {len(order):6d}  {plain(order[0])} / "
                     f"{plain(order[-1])}  ({length / dbu:.0f})")

    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def location_of_bterm(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def output_net(block, inst):
    q = inst.findITerm("Q")
    if q.getNet() is None:
        net = odb.dbNet_create(block, inst.getName() + "_scan_q")
        q.connect(net)
    return q.getNet()


if __name__ == "__main__":
    openroad.set_thread_count(8)
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(os.environ["INPUT_ODB"])
    db = tech.getDB()
    block = db.getChip().getBlock()
    if sys.argv[1] == "swap":
        swap(block, db)
    elif sys.argv[1] == "stitch":
        stitch(block, os.path.join(os.environ["REPORTS_DIR"], "scan_chains.txt"))
    else:
        sys.exit(f"scan: unknown step {sys.argv[1]}")
    odb.write_db(db, os.environ["OUTPUT_ODB"])
