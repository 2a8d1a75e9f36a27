import argparse
import collections
import os
import re
import sys

import odb

REPOSITORY = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|clkinvlp|bufinv|dlygate4sd\d|dlymetal6s\ds|"
                          r"clkdlybuf4s\d\d)_\d+")
MUX = re.compile(r"sky130_fd_sc_hd__mux(2|2i|4)_\d+")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+")
LATCH = re.compile(r"sky130_fd_sc_hd__dl[xr]\w*_\d+")
DIODE = re.compile(r"sky130_fd_sc_hd__diode_\d+")
EXAMPLES = 6  # shapes listed per direction and net

parser = argparse.ArgumentParser()
parser.add_argument("start", help="database the ECO starts from")
parser.add_argument("final", help="database to compare with it")
parser.add_argument("--allow", nargs="+", default=[], metavar="NET",
                    help="clock net that must keep every wire of the start and may gain a branch")
parser.add_argument("--report", help="file that receives a copy of the report")
parser.add_argument("--sdc", nargs="+", default=[os.path.join(REPOSITORY, "constraints", name)
                                                 for name in ("func.sdc", "shift.sdc")],
                    help="constraints whose create_clock ports start the trace")
arguments = parser.parse_args()

lines = []
failures = []


def say(text=""):
    print(text)
    lines.append(text)


def fail(message):
    failures.append(message)
    say(f"FAIL {message}")


def finish():
    verdict = "PASS" if not failures else f"FAIL, {len(failures)} failures, the first: {failures[0]}"
    say(f"clock_wires: {verdict}")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def plain(name):
    return name.replace("\\", "")


# CLOCK PORTS
# A generated clock stops the check, because its source pin would need a trace of its own.
ports = []
for path in arguments.sdc:
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
        finish()
    with open(path) as source:
        text = re.sub(r"#[^\n]*", "", source.read())
    if "create_generated_clock" in text:
        fail(f"{path} has a generated clock")
        finish()
    for found in re.finditer(r"create_clock\b[^\n\[]*\[get_ports\s+\{?([^}\]]+)\}?\]", text):
        ports.extend(name for name in found.group(1).split() if name not in ports)
    if text.count("create_clock") != len(re.findall(r"create_clock\b[^\n\[]*\[get_ports", text)):
        fail(f"{path} has a create_clock that names no port")
        finish()
if not ports:
    fail(f"no create_clock on a port in {' '.join(arguments.sdc)}")
    finish()
shown = [os.path.relpath(path, REPOSITORY) if os.path.realpath(path).startswith(REPOSITORY + os.sep) else path
         for path in arguments.sdc]
say(f"clock ports from {' '.join(shown)}: {' '.join(ports)}")


# DATABASES
class Revision:
    def __init__(self, label, path):
        self.label = label
        self.path = path
        self.database = odb.dbDatabase.create()
        # OpenDB aborts the whole process on a file that is not a database, so the magic
        # word is checked first to end with a plain failure instead.
        if not os.path.isfile(path) or open(path, "rb").read(8) != b"EHTABDAN" or \
                odb.read_db(self.database, path) is None or self.database.getChip() is None:
            fail(f"cannot read {label} database {path}")
            finish()
        self.block = self.database.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.nets = {plain(net.getName()): net for net in self.block.getNets()}
        self.trace()

    def trace(self):
        """Nets reached from the clock ports through buffers, inverters, muxes and clock gates."""
        self.traced = set()
        self.sinks = collections.Counter()
        self.logic_inputs = []
        stack = []
        for port in ports:
            term = self.block.findBTerm(port)
            if term is None or term.getNet() is None:
                fail(f"{self.label} has no net on clock port {port}")
                continue
            stack.append(term.getNet())
        while stack:
            net = stack.pop()
            name = plain(net.getName())
            if name in self.traced:
                continue
            self.traced.add(name)
            for pin in net.getITerms():
                if not pin.isInputSignal():
                    continue
                master = pin.getInst().getMaster().getName()
                terminal = pin.getMTerm().getName()
                outputs = [each for each in pin.getInst().getITerms() if each.isOutputSignal()]
                if PASS_THROUGH.fullmatch(master) or (MUX.fullmatch(master) and terminal.startswith("A")) or \
                        (CLOCK_GATE.fullmatch(master) and terminal == "CLK"):
                    if CLOCK_GATE.fullmatch(master):
                        self.sinks["clock gate"] += 1
                    following = [each.getNet() for each in outputs if each.getNet() is not None]
                    if not following:
                        self.sinks["dummy load"] += 1
                    stack.extend(following)
                elif pin.getMTerm().getSigType() == "CLOCK" or (LATCH.fullmatch(master) and terminal.startswith("GATE")):
                    self.sinks["macro clock pin" if pin.getInst().getMaster().isBlock() else "register clock pin"] += 1
                elif DIODE.fullmatch(master):
                    self.sinks["antenna diode"] += 1
                else:
                    self.logic_inputs.append(f"{plain(pin.getInst().getName())}/{terminal} ({master}) on {name}")
        self.marked = {plain(net.getName()) for net in self.block.getNets() if net.getSigType() == "CLOCK"}

    def pins(self, name):
        net = self.nets[name]
        found = {f"{plain(pin.getInst().getName())}/{pin.getMTerm().getName()}" for pin in net.getITerms()}
        return found | {f"port {term.getName()}" for term in net.getBTerms()}

    def driver(self, name):
        net = self.nets[name]
        drivers = [f"{plain(pin.getInst().getName())} ({pin.getInst().getMaster().getName()})"
                   for pin in net.getITerms() if pin.isOutputSignal()]
        drivers += [f"port {term.getName()}" for term in net.getBTerms() if term.getIoType() == "INPUT"]
        return ", ".join(drivers) or "none"

    def placements(self, name):
        net = self.nets[name]
        return {plain(pin.getInst().getName()): (pin.getInst().getMaster().getName(), *pin.getInst().getLocation(),
                                                 pin.getInst().getOrient()) for pin in net.getITerms()}

    def length(self, name):
        wire = self.nets[name].getWire()
        return wire.getLength() / self.dbu if wire is not None else 0.0

    def shapes(self, name):
        """Wire rectangles as (layer, box) and vias as (via, x, y), counted, from the decoded dbWire."""
        net = self.nets[name]
        found = collections.Counter()
        wire = net.getWire()
        measured = 0
        patches = None
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            layer = rule = point = extension = None
            kind = "wire"
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                              odb.dbWireDecoder.VWIRE):
                    layer = decoder.getLayer()
                    rule = None
                    point = None
                    kind = "virtual" if opcode == odb.dbWireDecoder.VWIRE else "wire"
                elif opcode == odb.dbWireDecoder.RULE:
                    rule = decoder.getRule()
                elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                    if opcode == odb.dbWireDecoder.POINT:
                        x, y = decoder.getPoint()
                        end_extension = None
                    else:
                        x, y, end_extension = decoder.getPoint_ext()
                    if point is not None and (x, y) != point:
                        width = rule.getWidth() if rule is not None else layer.getWidth()
                        box = segment_box(point, extension, (x, y), end_extension, width)
                        found[(kind, layer.getName(), box)] += 1
                        measured += abs((box[2] - box[0]) - (box[3] - box[1]))
                    point, extension = (x, y), end_extension
                elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                    via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                    found[("via", via.getName(), point)] += 1
                    layer = decoder.getLayer()
                    extension = None
                    # A non-default rule names one width per layer, so the path keeps its rule
                    # on the layer it continues on after the via.
                    if rule is not None and rule.getNonDefaultRule() is not None:
                        rule = rule.getNonDefaultRule().getLayerRule(layer)
                elif opcode == odb.dbWireDecoder.RECT:
                    if patches is None:
                        patches = raw_patches(wire)
                    if not patches:
                        fail(f"{self.label} {name}: a rectangle patch is missing from the wire stream")
                        break
                    low_x, low_y, high_x, high_y = patches.pop(0)
                    box = (point[0] + low_x, point[1] + low_y, point[0] + high_x, point[1] + high_y)
                    found[("patch", layer.getName(), box)] += 1
                    measured += abs((box[2] - box[0]) - (box[3] - box[1]))

            # OpenDB measures a wire as the long side less the width of each segment, so this
            # sum also checks the decoded widths and end extensions.
            if measured != wire.getLength():
                fail(f"{self.label} {name}: decoded wire length {measured} differs from dbWire "
                     f"{wire.getLength()}")
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    found[("special via", via.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))] += 1
                else:
                    found[("special", box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(),
                                                                      box.yMax()))] += 1
        return found


def raw_patches(wire):
    """Offsets of the rectangle patches of a wire, in stream order.

    The Python binding of dbWireDecoder.getRect returns no offsets, so they are read from the
    raw stream, where a rectangle opcode (14) holds the first offset and three operands (11)
    follow with the rest. The length check against dbWire catches a misread.
    """
    patches = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F != 14:
            continue
        if index + 3 >= wire.length() or \
                [wire.getOpcode(index + step) & 0x1F for step in (1, 2, 3)] != [11, 11, 11]:
            return []
        patches.append(tuple(wire.getData(index + step) for step in range(4)))
    return patches


def segment_box(first, first_extension, second, second_extension, width):
    """Rectangle of a path segment, whose ends extend by half the width unless given."""
    half = width // 2
    first_extension = half if first_extension is None else first_extension
    second_extension = half if second_extension is None else second_extension
    (low, low_extension), (high, high_extension) = sorted(((first, first_extension), (second, second_extension)))
    if low[1] == high[1]:
        return (low[0] - low_extension, low[1] - half, high[0] + high_extension, low[1] + half)
    return (low[0] - half, low[1] - low_extension, low[0] + half, high[1] + high_extension)


def covered(box, others):
    """Whether the union of others covers box, by cutting box down piece by piece."""
    pieces = [box]
    for other in others:
        remaining = []
        for piece in pieces:
            if other[0] >= piece[2] or other[2] <= piece[0] or other[1] >= piece[3] or other[3] <= piece[1]:
                remaining.append(piece)
                continue
            if piece[0] < other[0]:
                remaining.append((piece[0], piece[1], other[0], piece[3]))
            if other[2] < piece[2]:
                remaining.append((other[2], piece[1], piece[2], piece[3]))
            middle = (max(piece[0], other[0]), min(piece[2], other[2]))
            if piece[1] < other[1]:
                remaining.append((middle[0], piece[1], middle[1], other[1]))
            if other[3] < piece[3]:
                remaining.append((middle[0], other[3], middle[1], piece[3]))
        pieces = remaining
        if not pieces:
            return True
    return False


def describe(shape, dbu):
    kind, name, place = shape
    coordinates = " ".join(f"{value / dbu:.3f}" for value in place)
    return f"{kind} {name} ({coordinates})"


def by_layer(shapes):
    counts = collections.Counter()
    for (kind, name, _), count in shapes.items():
        counts[name if kind != "via" else "vias"] += count
    return ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))


start = Revision("START", arguments.start)
final = Revision("FINAL", arguments.final)

# CLOCK NETS
# A clock net is a net that the trace reaches from a clock port, or one that OpenDB marks
# CLOCK. Both rules are reported, and every net found by either is compared.
clock_nets = {}
for revision in (start, final):
    say(f"{revision.label} {revision.path}")
    say(f"  {len(revision.traced)} nets traced from {' '.join(ports)}, {len(revision.marked)} nets marked CLOCK")
    say("  trace ends: " + ", ".join(f"{count} {kind}s" for kind, count in sorted(revision.sinks.items())))
    for name in sorted(revision.traced - revision.marked):
        say(f"  traced, not marked CLOCK: {name}")
    for name in sorted(revision.marked - revision.traced):
        say(f"  marked CLOCK, not traced: {name}")
    for pin in revision.logic_inputs:
        say(f"  clock reaches a logic input: {pin}")
    clock_nets[revision.label] = revision.traced | revision.marked
if not clock_nets["START"] or not clock_nets["FINAL"]:
    fail("no clock nets found")
    finish()
for name in sorted(clock_nets["START"] - clock_nets["FINAL"]):
    fail(f"clock net {name} of START is {'not a clock net' if name in final.nets else 'missing'} in FINAL")
for name in sorted(clock_nets["FINAL"] - clock_nets["START"]):
    fail(f"clock net {name} of FINAL is {'not a clock net' if name in start.nets else 'missing'} in START")
allowed = [plain(name) for name in arguments.allow]
for name in allowed:
    if name not in clock_nets["START"] or name not in clock_nets["FINAL"]:
        fail(f"allowed net {name} is not a clock net of both databases")

# WIRES
names = sorted(name for name in clock_nets["START"] & clock_nets["FINAL"])
say(f"{len(names)} clock nets in both databases, {len(allowed)} allowed to gain wires")
changed = 0
nets_with_moves = 0
summary = []
for name in names:
    before = start.shapes(name)
    after = final.shapes(name)
    for revision, shapes in ((start, before), (final, after)):
        if not shapes:
            fail(f"clock net {name} has no wires in {revision.label}")
    if before == after:
        if name in allowed:
            say(f"allowed net {name}: wires equal")
        continue
    removed = before - after
    added = after - before
    changed += 1
    summary.append(f"{name:64} {start.length(name):9.2f} {final.length(name):9.2f} {sum(before.values()):6} "
                   f"{sum(removed.values()):7} {sum(added.values()):5}")
    say()
    say(f"{'allowed net' if name in allowed else 'net'} {name}")
    say(f"  driver START {start.driver(name)}, FINAL {final.driver(name)}")
    start_pins, final_pins = start.pins(name), final.pins(name)
    say(f"  pins START {len(start_pins)}, FINAL {len(final_pins)}")
    for pin in sorted(start_pins - final_pins):
        say(f"    pin only in START: {pin}")
    for pin in sorted(final_pins - start_pins):
        say(f"    pin only in FINAL: {pin}")
    moved = sorted(set(start.placements(name).items()) - set(final.placements(name).items()))
    moved = [(instance, place) for instance, place in moved if instance in final.placements(name)]
    say(f"  instances moved or resized in FINAL: {len(moved)}")
    for instance, place in moved[:EXAMPLES]:
        say(f"    {instance} from {place} to {final.placements(name)[instance]}")
    if moved:
        nets_with_moves += 1
    say(f"  length START {start.length(name):.2f} um, FINAL {final.length(name):.2f} um, "
        f"change {final.length(name) - start.length(name):+.2f} um")
    say(f"  shapes START {sum(before.values())}, FINAL {sum(after.values())}")
    say(f"  removed {sum(removed.values())} ({by_layer(removed) or 'none'})")
    say(f"  added {sum(added.values())} ({by_layer(added) or 'none'})")
    areas = [shape for shape in removed if shape[0] != "via"]
    if areas:
        kept = sum(1 for shape in areas if covered(shape[2], [other[2] for other in after
                                                              if other[0] != "via" and other[1] == shape[1]]))
        say(f"  removed wire shapes whose area FINAL still covers on the same layer: {kept} of {len(areas)}")
    for shape in sorted(removed, key=str)[:EXAMPLES]:
        say(f"    - {describe(shape, start.dbu)}")
    for shape in sorted(added, key=str)[:EXAMPLES]:
        say(f"    + {describe(shape, final.dbu)}")
    if name not in allowed:
        fail(f"{name} changed wires")
    elif removed:
        fail(f"allowed net {name} lost {sum(removed.values())} shapes of START")
    else:
        say(f"  every START shape kept, {final.length(name) - start.length(name):.2f} um added")

say()
if summary:
    say(f"{'differing net':64} {'START um':>9} {'FINAL um':>9} {'shapes':>6} {'removed':>7} {'added':>5}")
    for line in summary:
        say(line)
say(f"{changed} of {len(names)} clock nets differ, {nets_with_moves} of them with an instance moved or resized")
finish()
