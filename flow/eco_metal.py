import faulthandler
import json
import os
import pickle
import re
import subprocess

import odb
import openroad

import eco
import wire_type
from eco import Netlist, centre, compare, db_name, distance, is_diode, plain, stop, tcl

CELL_PREFIX = "sky130_fd_sc_hd__"
SPARE = re.compile(r"(?:(.*)\.)?spare_(?:(channel\d+)_)?(.+)_(\d+)")
TIE = re.compile(r"(.*spare_(?:channel\d+_)?tie_\d+)_(lo|hi)")
LONG_NET = 400.0  # um of load spread above which the lanes' loads get a buffer of their own


# SUBSET LIBERTY
def subset_liberty(path, masters, target):
    """The slow corner's Liberty with the given masters alone, for mapping onto spares."""
    with open(path) as source:
        text = source.read()
    parts = []
    first = None
    for found in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        if first is None:
            first = found.start()
            parts.append(text[:first])
        depth, index = 0, found.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if found.group(1) in masters:
            parts.append(text[found.start():index + 1])
    kept = sum(1 for part in parts[1:])
    if kept != len(masters):
        stop(f"the Liberty holds {kept} of the {len(masters)} mapping masters")
    with open(target, "w") as output:
        output.write("".join(parts) + "\n}\n")
    return target


# REMAPPING
def verilog_expression(function, pins):
    expression = re.sub(r"[A-Za-z_]\w*", lambda found: pins[found.group(0)], function)
    return expression.replace("!", "~").replace("+", "|").replace("*", "&")


def remap(plan, library, subset, work):
    """Cells of the plan on masters that the pools do not hold are mapped again onto the
    pools' masters, one module per unit, by ABC on the subset Liberty."""
    allowed = {name for name in read_masters(subset)}
    groups = {}
    for name, (master, pins) in plan.cells.items():
        if master not in allowed and not master.startswith(CELL_PREFIX + "conb_"):
            groups.setdefault(name.rsplit(".", 1)[0] if "." in name else "", []).append(name)
    lines = []
    for unit, names in sorted(groups.items()):
        members = set(names)
        driven, read = {}, set()
        for name in names:
            master, pins = plan.cells[name]
            cell = library[master]
            for pin, ref in pins.items():
                if cell["pins"].get(pin) == "output":
                    driven[ref] = (name, pin)
                else:
                    read.add(ref)
        used_outside = set()
        for name, (master, pins) in plan.cells.items():
            if name not in members:
                used_outside |= {ref for pin, ref in pins.items() if library[master]["pins"].get(pin) == "input"}
        used_outside |= set(plan.ends.values()) | {ref for _, ref in plan.moves}
        inputs = sorted(read - set(driven), key=str)
        outputs = sorted((ref for ref in driven if ref in used_outside), key=str)
        port = {ref: f"i{index}" for index, ref in enumerate(inputs)}
        port.update({ref: f"o{index}" for index, ref in enumerate(outputs)})
        wire = {ref: f"w{index}" for index, ref in enumerate(sorted(set(driven) - set(outputs), key=str))}
        names_of = {**port, **wire}
        body = [f"module remap (" + ", ".join([f"input {port[ref]}" for ref in inputs] +
                                              [f"output {port[ref]}" for ref in outputs]) + ");"]
        body += [f"  wire {name};" for name in wire.values()]
        for name in names:
            master, pins = plan.cells[name]
            cell = library[master]
            for pin, function in cell["functions"].items():
                if pins.get(pin) is None:
                    continue
                text = verilog_expression(function, {each: names_of[pins[each]] for each in eco.inputs_of(cell)})
                body.append(f"  assign {names_of[pins[pin]]} = {text};")
        source = os.path.join(work, f"remap_{len(lines)}.v")
        mapped = os.path.join(work, f"remap_{len(lines)}_mapped.v")
        with open(source, "w") as stream:
            stream.write("\n".join(body + ["endmodule"]) + "\n")
        script = "; ".join([
            f"read_liberty -lib {subset}", f"read_verilog {source}", "synth -flatten -top remap -noabc",
            f"abc -liberty {subset} -D 500", "opt_clean -purge",
            "hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO", "splitnets -ports",
            f"write_verilog -noattr -noexpr -nohex -nodec {mapped}"])
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        with open(source + ".log", "w") as log:
            log.write(script + "\n" + result.stdout + result.stderr)
        if result.returncode != 0:
            stop(f"remapping of {unit or 'the top'} failed, see {source}.log")
        netlist = Netlist(mapped, library)
        back = {name: ref for ref, name in port.items()}
        local = {}

        def ref_of(net):
            if net in back:
                return back[net]
            if net in seen:
                return seen[net]
            return local.setdefault(net, ("new", f"remap:{unit}:{len(lines)}:{net}"))

        # An output that the mapping joins straight to an input or to another output
        # takes that net in the rest of the plan.
        aliases = {}
        seen = {}
        for name, net in sorted(netlist.output_nets.items()):
            ref = back[name]
            if net in back and net != name:
                aliases[ref] = back[net]
            elif net in seen:
                aliases[ref] = seen[net]
            else:
                seen[net] = ref
        replace_refs(plan, aliases)
        for name in names:
            del plan.cells[name]
        count = 0
        for cell, (master, pins) in sorted(netlist.cells.items()):
            plan.new_cell(unit, master, {pin: ref_of(net) for pin, net in pins.items()}, "remapped")
            count += 1
        lines.append(f"remapped {len(names)} cells of {unit or 'the top'} onto {count} spare masters")
    return lines


def replace_refs(plan, aliases):
    if not aliases:
        return
    for name, (master, pins) in plan.cells.items():
        plan.cells[name] = (master, {pin: aliases.get(ref, ref) for pin, ref in pins.items()})
    plan.ends = {key: aliases.get(ref, ref) for key, ref in plan.ends.items()}
    plan.moves = [(net, aliases.get(ref, ref)) for net, ref in plan.moves]


def read_masters(path):
    with open(path) as source:
        return re.findall(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', source.read())


class PlanData:
    """What the database steps read of a plan, without its models."""

    def __init__(self, plan):
        self.cells = plan.cells
        self.purpose = plan.purpose
        self.moves = plan.moves
        self.ends = plan.ends
        self.registers = plan.registers
        self.reused = plan.reused
        self.boundary = plan.base_model.boundary
        self.drivers = plan.base_model.drivers


# SPARES
class Spares:
    def __init__(self, block, loads_per_tie_pin, patch):
        self.block = block
        self.patch = patch
        self.free = {}
        self.ties = []
        self.capacity = loads_per_tie_pin
        self.used = []
        for inst in block.getInsts():
            found = SPARE.fullmatch(plain(inst.getName()))
            if not found or "tie" == found.group(3):
                continue
            pool = found.group(1) or found.group(2)
            if any(pin.getNet() is not None and pin.isOutputSignal() and pin.getMTerm().getName() != "Q"
                   for pin in inst.getITerms()):
                continue
            self.free.setdefault(inst.getMaster().getName(), []).append((pool, inst))
        for net in block.getNets():
            if TIE.fullmatch(plain(net.getName())):
                self.ties.append(net)
        if not self.free or not self.ties:
            stop("the database holds no spare cells")

    def take(self, master, pool, target, why):
        choices = self.free.get(master, [])
        own = [choice for choice in choices if choice[0] == pool]
        if not choices:
            stop(f"no spare {master} left for {why}")
        chosen = min(own or choices, key=lambda choice: distance(target, centre(choice[1].getBBox())))
        choices.remove(chosen)
        inst = chosen[1]
        inst.setDoNotTouch(False)
        for pin in inst.getITerms():
            net = pin.getNet()
            if net is not None and net.getSigType() not in ("POWER", "GROUND") and TIE.fullmatch(plain(net.getName())):
                net.setDoNotTouch(False)
                self.patch.touched.add(net.getName())
                pin.disconnect()
        self.used.append((inst, pool, chosen[0] != pool and pool is not None, why))
        return inst

    def tie(self, point, value="lo"):
        """The nearest tie output of the value that has room for one more load."""
        open_ties = [net for net in self.ties if plain(net.getName()).endswith("_" + value)
                     and sum(1 for pin in net.getITerms() if pin.isInputSignal()) < self.capacity]
        if not open_ties:
            stop("no spare tie output has room left")
        net = min(open_ties, key=lambda net: distance(point, centre(driver_of(net).getBBox())))
        net.setDoNotTouch(False)
        return net


def reconnect(net):
    """Marks a net for the incremental global route; a spare's dont_touch mark is lifted
    for the moment, since a dont_touch pin takes no reconnection."""
    pins = list(net.getITerms())
    if not pins:
        return
    pin = next((pin for pin in pins if not pin.getInst().isDoNotTouch()), pins[0])
    held = pin.getInst().isDoNotTouch(), net.isDoNotTouch()
    pin.getInst().setDoNotTouch(False)
    net.setDoNotTouch(False)
    pin.disconnect()
    pin.connect(net)
    pin.getInst().setDoNotTouch(held[0])
    net.setDoNotTouch(held[1])


def driver_of(net):
    return next(pin.getInst() for pin in net.getITerms() if pin.isOutputSignal())


def pool_of(unit):
    return unit if unit else None


class MetalPatch(eco.Patch):
    """A dont_touch pin aborts OpenDB on a new connection, so it stops the stage first."""

    def connect(self, iterm, net):
        if iterm.getInst().isDoNotTouch():
            stop(f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()} is dont_touch")
        return super().connect(iterm, net)


# TIE-OFF
def tie_off(patch, spares, net_names, lines):
    """Cells that drive nothing any more keep their places; their inputs go to tie cells."""
    pending = list(net_names)
    tied = []
    while pending:
        net = patch.block.findNet(pending.pop())
        if net is None or net.getBTerms() or net.getSigType() in ("CLOCK", "POWER", "GROUND"):
            continue
        if any(load.isInputSignal() and not is_diode(load.getInst()) for load in net.getITerms()):
            continue
        drivers = [pin.getInst() for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1:
            continue
        inst = drivers[0]
        cell = patch.library.get(inst.getMaster().getName())
        if cell is None or not eco.is_logic(cell) or SPARE.fullmatch(plain(inst.getName())):
            continue
        outputs = [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet()]
        if any(any(load.isInputSignal() and not is_diode(load.getInst()) for load in other.getITerms())
               for other in outputs):
            continue
        for pin in inst.getITerms():
            other = pin.getNet()
            if pin.isInputSignal() and other is not None and other.getSigType() == "SIGNAL":
                pending.append(other.getName())
                patch.connect(pin, spares.tie(centre(inst.getBBox())))
        for dead in outputs:
            held = [pin for pin in dead.getITerms() if pin.getInst().isDoNotTouch()]
            if held:
                stop(f"dead net {plain(dead.getName())} of {plain(inst.getName())} ({inst.getMaster().getName()}) "
                     f"holds dont_touch pins {[plain(pin.getInst().getName()) + '/' + pin.getMTerm().getName() for pin in held][:4]}")
            for pin in list(dead.getITerms()):
                if pin.isInputSignal():
                    patch.connect(pin, spares.tie(centre(pin.getInst().getBBox())))
                else:
                    pin.disconnect()
            patch.touched.discard(dead.getName())
            if dead.getWire() is not None:
                odb.dbWire_destroy(dead.getWire())
            odb.dbNet_destroy(dead)
        tied.append((plain(inst.getName()), inst.getMaster().getName()))
    lines.append(f"cells tied off, kept in place: {len(tied)}")
    lines += [f"tied off {name} ({master})" for name, master in tied]
    return tied


def make_plan(block, library, subset, work):
    # COMPARISON
    base = Netlist(os.environ["BASE_NETLIST"], library)
    changed_netlist = Netlist(os.environ["ECO_NETLIST"], library)
    changed, new_ends, new_cells, same, unproved, _ = compare(base, changed_netlist, library, work)
    lines = [f"base netlist {base.path}: {len(base.cells)} cells",
             f"ECO netlist {changed_netlist.path}: {len(changed_netlist.cells)} cells",
             f"endpoints: {same} of equal structure, {unproved} proved equal by ABC, {len(changed)} changed, "
             f"{len(new_ends)} on new registers"]
    lines += [f"changed {name}/{pin}" for name, pin in changed]
    lines += [f"new register {name} ({changed_netlist.cells[name][0]})" for name in new_cells]

    # PLAN
    # The splice is synthesized onto the spare masters alone, and the copied cones are
    # mapped onto them again, then the whole plan is proved once more.
    plan_model_drivers = eco.Model(base, library, {}).drivers

    def available(net):
        driver = plan_model_drivers.get(net)
        return driver is None or block.findInst(db_name(driver[0])) is not None

    spec = eco.read_splice(os.environ["ECO_SPLICE"])
    splices = {}

    def synthesize(spec, polarity, outputs):
        key = (tuple(polarity), tuple(outputs))
        if key not in splices:
            splices[key] = eco.synthesize_splice(spec, polarity, outputs, subset, [], work, library)
        return splices[key]

    plan, fallback = eco.plan_patch(base, changed_netlist, library, changed, new_ends, new_cells, spec, synthesize,
                                    work, available)
    lines += plan.notes
    lines += [f"cone copied for {cell}/{pin}" for cell, pin in fallback]
    lines += remap(plan, library, subset, work)
    left, new, _, same, proved, _ = compare(plan.patched(), changed_netlist, library, work)
    if left or new:
        stop(f"the remapped plan differs from the ECO netlist at {len(left)} endpoints, for example {left[:3]}")
    lines.append(f"remapped plan proved: {same} endpoints of equal structure, {proved} proved equal by ABC")

    return PlanData(plan), lines, new_cells, changed_netlist


def main():
    # OpenDB aborts on some errors; the Python stack then shows where.
    faulthandler.enable()
    work = os.environ["WORK_DIR"]
    reports = os.environ["REPORTS_DIR"]
    os.makedirs(work, exist_ok=True)
    tech = openroad.Tech()
    design = openroad.Design(tech)
    tcl(design, "source $::env(FLOW_DIR)/open.tcl")
    block = tech.getDB().getChip().getBlock()
    slow_lib = tcl(design, "set corner_libs($slow_corner)")
    liberty = [slow_lib] + tcl(design, "join $sram_libs").split()
    library = eco.read_liberty(liberty)
    with open(os.environ["SPARE_SPEC"]) as source:
        spare_spec = json.load(source)
    subset = subset_liberty(slow_lib, [CELL_PREFIX + name for name in spare_spec["mapping"]],
                            os.path.join(work, "spare_masters.lib"))

    # The plan of an earlier run on the same netlists can be read back (ECO_PLAN_CACHE=1,
    # for trials of the database steps alone).
    cache = os.path.join(work, "plan.pickle")
    if os.environ.get("ECO_PLAN_CACHE") == "1" and os.path.isfile(cache):
        with open(cache, "rb") as stream:
            plan, lines, new_cells, changed_netlist = pickle.load(stream)
        lines.append(f"plan read back from {cache}")
    else:
        plan, lines, new_cells, changed_netlist = make_plan(block, library, subset, work)
        with open(cache, "wb") as stream:
            pickle.dump((plan, lines, new_cells, changed_netlist), stream)

    # SPARE CELLS
    patch = MetalPatch(block, library)
    spares = Spares(block, spare_spec["loads_per_tie_pin"], patch)
    before = {inst.getName(): (inst.getMaster().getName(), inst.getLocation()) for inst in block.getInsts()}
    registers = {}
    for name in new_cells:
        master, pins = changed_netlist.cells[name]
        if eco.scan.scan_master_name(master) != CELL_PREFIX + "sdfxtp_1" or pins.get("CLK") != "clk":
            stop(f"new register {name} is {master} on {pins.get('CLK')}, not a plain flop on clk")
        unit = name.rsplit(".", 1)[0]
        flops = [(pool, inst) for pool, inst in spares.free.get(CELL_PREFIX + "sdfxtp_1", [])
                 if pool == unit and eco.scan.clock_source(inst) == ("clk", False)]
        if not flops:
            stop(f"no spare flop of {unit} on the core clock")
        anchor = centre(flops[0][1].getBBox())
        flop = spares.take(CELL_PREFIX + "sdfxtp_1", unit, anchor, f"register {name}")
        if eco.scan.clock_source(flop) != ("clk", False):
            stop(f"spare flop {plain(flop.getName())} is not on the core clock")
        registers[name] = flop
        lines.append(f"register {name} is spare flop {plain(flop.getName())} on clock net "
                     f"{plain(flop.findITerm('CLK').getNet().getName())}, scan data from "
                     f"{plain(flop.findITerm('SCD').getNet().getName())}")

    nets = {}

    def db_net(ref, unit):
        if ref in nets:
            return nets[ref]
        kind, key = ref
        if kind == "new" and key.startswith("reg:"):
            cell, pin = key[4:].rsplit("/", 1)
            inst = registers[cell] if cell in registers else block.findInst(db_name(cell))
            nets[ref] = patch.net_of(inst.findITerm(pin), unit)
        elif kind == "new":
            nets[ref] = patch.new_net(unit)
        else:
            driver = plan.boundary.get(key)
            if driver is not None and driver.startswith("port:"):
                port = eco.find_port(block, driver[5:])
                if port is None or port.getNet() is None:
                    stop(f"no port {driver[5:]} in the database")
                nets[ref] = port.getNet()
            else:
                cell, pin = driver.rsplit("/", 1) if driver else plan.drivers[key]
                inst = block.findInst(db_name(cell))
                if inst is None:
                    stop(f"no instance {cell} in the database")
                nets[ref] = patch.source_net(inst.findITerm(pin), unit) if driver else \
                    patch.net_of(inst.findITerm(pin), unit)
        return nets[ref]

    def unit_of(name):
        return name.rsplit(".", 1)[0] if "." in name else ""

    # Where each plan cell should sit: its base neighbours first, then the cells already taken.
    points_of = {}

    def base_points(ref):
        if ref[0] != "base":
            return []
        if ref not in points_of:
            net = db_net(ref, "")
            points_of[ref] = [centre(pin.getInst().getBBox()) for pin in net.getITerms()][:64]
        return points_of[ref]

    refs_of = {name: set(pins.values()) for name, (_, pins) in plan.cells.items()}
    for net, ref in plan.moves:
        for name, refs in refs_of.items():
            if ref in refs:
                refs.add(("base", net))
    known = {}
    chosen = {}
    pending = sorted(plan.cells)
    while pending:
        def score(name):
            points = [point for ref in refs_of[name] for point in base_points(ref)]
            points += [known[other] for other in chosen if refs_of[other] & refs_of[name]]
            return points
        pending.sort(key=lambda name: -len(score(name)))
        name = pending.pop(0)
        master, pins = plan.cells[name]
        points = score(name)
        unit = unit_of(name)
        if master.startswith(CELL_PREFIX + "conb_"):
            chosen[name] = None
            known[name] = points[0] if points else (0, 0)
            continue
        target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) if points else \
            centre(spares.free[master][0][1].getBBox())
        inst = spares.take(master, pool_of(unit), target, f"{plan.purpose[name]} {name}")
        chosen[name] = inst
        known[name] = centre(inst.getBBox())

    # PATCH
    old_nets = []
    for net, ref in plan.moves:
        source = db_net(("base", net), unit_of(net))
        target = db_net(ref, unit_of(net))
        if source.getBTerms():
            stop(f"cut net {net} drives a port")
        for load in list(source.getITerms()):
            if load.isInputSignal() and not is_diode(load.getInst()):
                patch.connect(load, target)
        old_nets.append(source.getName())

    for name, (master, pins) in plan.cells.items():
        inst = chosen[name]
        if inst is None:
            # A constant of the plan comes from the nearest spare tie output.
            for pin, ref in pins.items():
                value = "hi" if pin == "HI" else "lo"
                nets[ref] = spares.tie(known[name], value)
            continue
        for pin, ref in pins.items():
            if library[master]["pins"].get(pin) == "output":
                patch.connect(inst.findITerm(pin), db_net(ref, unit_of(name)))
    for name, (master, pins) in plan.cells.items():
        inst = chosen[name]
        if inst is None:
            continue
        for pin, ref in pins.items():
            if library[master]["pins"].get(pin) != "output":
                patch.connect(inst.findITerm(pin), db_net(ref, unit_of(name)))

    for (cell, pin), ref in plan.ends.items():
        if cell in registers:
            iterm = registers[cell].findITerm(pin)
        else:
            iterm = patch.attach_point(block.findInst(db_name(cell)).findITerm(pin))
        old = patch.connect(iterm, db_net(ref, unit_of(cell)))
        if old is not None:
            old_nets.append(old.getName())
    tied = tie_off(patch, spares, old_nets, lines)

    # LONG NETS
    # A net whose loads spread across the lanes gets a spare buf_8 beside its driver, and
    # the lanes' loads move behind it (CONTROL[0] to the six lanes).
    buffered = []
    for name in sorted(patch.touched):
        net = block.findNet(name)
        if net is None or net.getSigType() != "SIGNAL":
            continue
        loads = [pin for pin in net.getITerms() if pin.isInputSignal()]
        used = {inst.getName() for inst, _, _, _ in spares.used}
        lane_loads = [pin for pin in loads if "g_lane" in pin.getInst().getName() and pin.getInst().getName() in used]
        lanes = {re.search(r"g_lane\\?\[(\d)", pin.getInst().getName()).group(1) for pin in lane_loads}
        if len(lanes) < 2:
            continue
        points = [centre(pin.getInst().getBBox()) for pin in loads]
        spread = (max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points)
                  - min(y for _, y in points)) / block.getDbUnitsPerMicron()
        if spread < LONG_NET:
            continue
        # One buffer for the lanes west of the driver and one for those east of it.
        driver = driver_of(net)
        unit = unit_of(plain(driver.getName()))
        here = centre(driver.getBBox())
        for side, group in (("west", [pin for pin in lane_loads if centre(pin.getInst().getBBox())[0] < here[0]]),
                            ("east", [pin for pin in lane_loads if centre(pin.getInst().getBBox())[0] >= here[0]])):
            if not group:
                continue
            buffer = spares.take(CELL_PREFIX + "buf_8", pool_of(unit), here, f"{side} buffer on {plain(name)}")
            output = patch.new_net(unit)
            for pin in group:
                patch.connect(pin, output)
            patch.connect(buffer.findITerm("X"), output)
            patch.connect(buffer.findITerm("A"), net)
            group_lanes = sorted({re.search(r"g_lane\\?\[(\d)", pin.getInst().getName()).group(1) for pin in group})
            buffered.append(f"net {plain(name)}: {len(group)} loads in lanes {','.join(group_lanes)} behind "
                            f"{plain(buffer.getName())} ({side}; {spread:.0f} um of load spread)")
    lines += buffered

    # Unused spares stay dont_touch, with their tie nets.
    for net in spares.ties:
        if block.findNet(net.getName()) is not None:
            net.setDoNotTouch(True)

    moved = [inst for inst in block.getInsts() if (inst.getMaster().getName(), inst.getLocation())
             != before.get(inst.getName())]
    if moved or len(before) != len(list(block.getInsts())):
        stop(f"{len(moved)} instances were added, moved or resized")

    # CLOCK RULES
    ruled = [net for net in block.getNets() if net.getSigType() == "CLOCK" and net.getNonDefaultRule() is not None]
    for net in ruled:
        net.setNonDefaultRule(None)

    # ROUTES
    # Every net that the patch does not touch keeps its wire, FIXED, so that the detailed
    # router routes around it. Touched nets lose theirs.
    tcl(design, "set_routing_layers -signal met1-met4 -clock met3-met4")
    adjustments = os.environ["GRT_ADJUST"].split()
    for layer, adjustment in zip(adjustments[0::2], adjustments[1::2]):
        tcl(design, f"set_global_routing_layer_adjustment {layer} {adjustment}")
    tcl(design, "global_route -start_incremental")
    for name in sorted(patch.touched):
        net = block.findNet(name)
        if net is not None:
            reconnect(net)
    rerouted = []
    for name in sorted(patch.touched):
        net = block.findNet(name)
        if net is None:
            continue
        if net.getSigType() == "CLOCK":
            stop(f"clock net {plain(name)} would be routed again")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        # Guides of the base route would stay on a net that the incremental route leaves
        # without any (all pins in one routing cell), and miss its new pins.
        net.clearGuides()
        rerouted.append(plain(name))
    held = 0
    for net in block.getNets():
        if net.getName() not in patch.touched and not net.isSpecial() and net.getWire() is not None:
            wire_type.set_wire_type(net, "FIXED")
            held += 1
    tcl(design, "global_route -end_incremental")

    base_db = odb.dbDatabase.create()
    if odb.read_db(base_db, os.environ["INPUT_ODB"]) is None or base_db.getChip() is None:
        stop(f"cannot read {os.environ['INPUT_ODB']}")
    base_block = base_db.getChip().getBlock()
    restored = 0
    for net in block.getNets():
        if net.getName() in patch.touched or net.isSpecial():
            continue
        old = base_block.findNet(net.getName())
        if old is None or old.getWire() is None:
            continue
        if net.getWire() is None or not wire_type.same_stream(wire_type.wire_ops(net.getWire()),
                                                               wire_type.wire_ops(old.getWire())):
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            odb.dbWire_create(net).append(old.getWire())
            wire_type.set_wire_type(net, "FIXED")
            restored += 1
    odb.dbDatabase.destroy(base_db)

    tcl(design, "set ::clock_tree_built 1")
    tcl(design, "read_sdc $::env(SDC_FILE)")
    # The session holds no global route of the held nets, so the estimate is by placement.
    tcl(design, "estimate_parasitics -placement")
    slack = {corner: float(tcl(design, f"sta::worst_slack -scene {corner} -max"))
             for corner in tcl(design, "set corners").split()}

    # REPORTS
    units = {}
    for name in plan.cells:
        key = (unit_of(name), plan.purpose[name])
        units[key] = units.get(key, 0) + 1
    lines.append(f"cells of the plan: {len(plan.cells)}, all on spares; {len(plan.reused)} input nets taken "
                 f"from the base")
    lines += [f"  {count:5d}  {purpose:13s} {unit or '(top)'}" for (unit, purpose), count in sorted(units.items())]
    dbu = block.getDbUnitsPerMicron()
    lines.append(f"spares used: {len(spares.used)}")
    lines.append("spare                                              master            pool      distance um  for")
    for inst, pool, borrowed, why in spares.used:
        here = centre(inst.getBBox())
        others = []
        for pin in inst.getITerms():
            net = pin.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            others += [centre(other.getInst().getBBox()) for other in net.getITerms()
                       if other.getInst().getName() != inst.getName()]
        reach = max((distance(here, point) for point in others), default=0) / dbu
        lines.append(f"{plain(inst.getName()):50s} {inst.getMaster().getName()[len(CELL_PREFIX):]:16s} "
                     f"{(pool or 'any') + (' (borrowed)' if borrowed else ''):10s} {reach:10.1f}  {why}")
    lines += [f"clock nets whose non-default rule was taken off: {len(ruled)}",
              f"held nets given FIXED wires: {held}, of which {restored} got their base wire back after global routing",
              "worst setup slack, placement estimate: " + ", ".join(f"{corner} {value:.3f} ns"
                                                               for corner, value in slack.items()),
              f"nets rewired: {len(rerouted)}"]
    lines += [f"rewired {name}" for name in rerouted]
    eco.write_chain_report(block, eco.trace_chains(block, patch), os.path.join(reports, "scan_chains.txt"))
    odb.write_db(tech.getDB(), os.environ["OUTPUT_ODB"])
    lines.append(f"nets given local guides: {eco.add_local_guides(os.environ['OUTPUT_ODB'])}")
    with open(os.path.join(reports, "eco_patch.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    with open(os.path.join(reports, "eco_spares.txt"), "w") as report:
        report.write("".join(f"{plain(inst.getName())}\n" for inst, _, _, _ in spares.used))
    with open(os.path.join(reports, "eco_nets.txt"), "w") as report:
        report.write("\n".join(rerouted) + "\n")
    print("\n".join(line for line in lines if not line.startswith(("changed", "rewired", "tied off"))))


if __name__ == "__main__":
    main()
