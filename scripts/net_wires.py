import argparse
import collections
import os
import sys
import traceback

import odb

REPOSITORY = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "flow"))
import wire_type

D = odb.dbWireDecoder
PATH_STARTS = (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE)
LISTED = 50  # names listed per kind of failure
DATABASE_MAGIC = b"EHTABDAN"

parser = argparse.ArgumentParser(prog="net_wires")
parser.add_argument("start", help="database the ECO starts from")
parser.add_argument("final", help="database to compare with it")
parser.add_argument("--allow-file", required=True, metavar="FILE",
                    help="nets that the ECO connects, one name a line, '#' starts a comment")
parser.add_argument("--report", metavar="FILE", help="file that receives a copy of the report")
arguments = parser.parse_args()

lines = []


class CheckError(Exception):
    pass


def say(text=""):
    print(text)
    lines.append(text)


def plain(name):
    return name.replace("\\", "")


def um(value, micron):
    return value / micron


# ALLOW FILE
def read_allow_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"allow file {path} does not exist")
    names = set()
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                raise CheckError(f"{path} line {number}: expected one net name, found '{line.strip()}'")
            names.update(words)
    return names


# DATABASES
class Revision:
    def __init__(self, label, path):
        self.label = label
        self.path = path
        # OpenDB aborts on a file that is not a database, so the magic word is checked first
        # to give a plain error.
        if not os.path.isfile(path):
            raise CheckError(f"{label} database {path} does not exist")
        with open(path, "rb") as source:
            if source.read(len(DATABASE_MAGIC)) != DATABASE_MAGIC:
                raise CheckError(f"{label} database {path} is not an OpenDB database")
        self.database = odb.dbDatabase.create()
        if odb.read_db(self.database, path) is None or self.database.getChip() is None or \
                self.database.getChip().getBlock() is None:
            raise CheckError(f"cannot read {label} database {path}")
        self.block = self.database.getChip().getBlock()
        self.tech = self.database.getTech()
        self.micron = self.block.getDbUnitsPerMicron()
        self.nets = {net.getName(): net for net in self.block.getNets()}
        special = sum(1 for net in self.nets.values() if net.isSpecial())
        say(f"{label} {path}: {len(self.nets)} nets, {special} special")

    def ops(self, name):
        wire = self.nets[name].getWire()
        return wire_type.wire_ops(wire) if wire is not None else []

    def pins(self, name):
        net = self.nets[name]
        found = {f"{pin.getInst().getName()}/{pin.getMTerm().getName()}" for pin in net.getITerms()}
        return found | {f"port {term.getName()}" for term in net.getBTerms()}

    def special_shapes(self, name):
        """Special wire boxes, counted, as (layer, via, box, shape type). A via counts on its cut layer."""
        shapes = collections.Counter()
        for special in self.nets[name].getSWires():
            for box in special.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = cut_layer(via).getName()
                    via_name = via.getName()
                else:
                    layer = box.getTechLayer().getName()
                    via_name = ""
                shapes[(layer, via_name, (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                        box.getWireShapeType())] += 1
        return shapes

    def layer_use(self, name):
        """Wire length per routing layer and via count per cut layer, in database units.

        The length of a segment is OpenDB's own measure (long side less width), so that the
        sum must equal dbWire.getLength, which checks the decoded widths and extensions.
        """
        lengths = collections.Counter()
        vias = collections.Counter()
        wire = self.nets[name].getWire()
        if wire is None:
            return lengths, vias
        layer = rule = point = extension = None
        for opcode, values in wire_type.wire_ops(wire):
            if opcode in PATH_STARTS:
                layer = self.tech.findLayer(values[0])
                rule = point = extension = None
            elif opcode == D.RULE:
                rule = values[0]
            elif opcode in (D.POINT, D.POINT_EXT):
                here = tuple(values[0][:2])
                end_extension = values[0][2] if opcode == D.POINT_EXT else None
                if point is not None and here != point:
                    width = rule.getWidth() if rule is not None else layer.getWidth()
                    lengths[layer.getName()] += segment_length(point, extension, here, end_extension, width)
                point, extension = here, end_extension
            elif opcode in (D.VIA, D.TECH_VIA):
                via = self.tech.findVia(values[0]) if opcode == D.TECH_VIA else self.block.findVia(values[0])
                vias[cut_layer(via).getName()] += 1
                bottom, top = via.getBottomLayer(), via.getTopLayer()
                layer = top if bottom.getName() == layer.getName() else bottom
                extension = None
                # A non-default rule names one width per layer, so the path takes the rule of
                # the layer it continues on.
                if rule is not None and rule.getNonDefaultRule() is not None:
                    rule = rule.getNonDefaultRule().getLayerRule(layer)
            elif opcode == D.RECT:
                low_x, low_y, high_x, high_y = values[0]
                lengths[layer.getName()] += abs((high_x - low_x) - (high_y - low_y))
        if sum(lengths.values()) != wire.getLength():
            raise CheckError(f"{self.label} {plain(name)}: decoded wire length {sum(lengths.values())} differs "
                             f"from OpenDB's {wire.getLength()}")
        return lengths, vias


def cut_layer(via):
    return via.getBottomLayer().getUpperLayer()


def segment_length(first, first_extension, second, second_extension, width):
    half = width // 2
    first_extension = half if first_extension is None else first_extension
    second_extension = half if second_extension is None else second_extension
    centreline = abs(second[0] - first[0]) + abs(second[1] - first[1])
    return abs(centreline + first_extension + second_extension - 2 * half)


def on_layer(shapes, layer):
    return sum(count for shape, count in shapes.items() if shape[0] == layer)


def layer_order(tech):
    return {layer.getName(): layer.getNumber() for layer in tech.getLayers()}


def compare():
    allowed_names = read_allow_file(arguments.allow_file)
    say(f"allow file {arguments.allow_file}: {len(allowed_names)} nets")
    start = Revision("START", arguments.start)
    final = Revision("FINAL", arguments.final)
    if start.micron != final.micron:
        raise CheckError(f"database units differ: START {start.micron}, FINAL {final.micron} per um")
    micron = start.micron
    failures = collections.defaultdict(list)

    def allowed(name):
        return name in allowed_names or plain(name) in allowed_names

    known = {form for revision in (start, final) for name in revision.nets for form in (name, plain(name))}
    for name in sorted(allowed_names - known):
        failures["allow file names a net that neither database holds"].append(name)

    # SPECIAL NETS
    # Power and ground are compared whatever the allow file says, because the ECO never
    # touches the grid.
    say()
    say("SPECIAL NETS")
    order = layer_order(start.tech)
    special_names = sorted(name for name, net in start.nets.items() if net.isSpecial())
    special_names += sorted(name for name, net in final.nets.items() if net.isSpecial() and name not in start.nets)
    special_equal = 0
    say(f"{'net':8} {'layer':6} {'START':>7} {'FINAL':>7} {'removed':>7} {'added':>7}")
    for name in special_names:
        if name not in start.nets or not start.nets[name].isSpecial():
            failures["special in FINAL only"].append(plain(name))
            continue
        if name not in final.nets or not final.nets[name].isSpecial():
            failures["special net missing from FINAL or no longer special"].append(plain(name))
            continue
        if allowed(name):
            failures["allow file names a special net, which is always compared"].append(plain(name))
        before = start.special_shapes(name)
        after = final.special_shapes(name)
        if not before:
            failures["special net without special wires in START"].append(plain(name))
        removed = before - after
        added = after - before
        layers = {shape[0] for shape in before} | {shape[0] for shape in after}
        for layer in sorted(layers, key=lambda layer: order.get(layer, 0)):
            counts = [on_layer(shapes, layer) for shapes in (before, after, removed, added)]
            say(f"{plain(name):8} {layer:6} " + " ".join(f"{count:7}" for count in counts))
        if removed or added or not wire_type.same_stream(start.ops(name), final.ops(name)):
            failures["special wires differ"].append(plain(name))
        else:
            special_equal += 1

    # SIGNAL NETS
    signal_names = sorted(name for name, net in start.nets.items() if not net.isSpecial())
    signal_names += sorted(name for name, net in final.nets.items() if not net.isSpecial() and name not in start.nets)
    equal = 0
    changed = []
    unchanged = []
    differences = {}
    for name in signal_names:
        if name not in start.nets:
            if allowed(name):
                changed.append(name)
            else:
                failures["new in FINAL, not in the allow file"].append(plain(name))
            continue
        if name not in final.nets:
            if allowed(name):
                changed.append(name)
            else:
                failures["missing from FINAL"].append(plain(name))
            continue
        if final.nets[name].isSpecial():
            failures["special in FINAL only"].append(plain(name))
            continue
        same_wires = wire_type.same_stream(start.ops(name), final.ops(name)) and \
            start.special_shapes(name) == final.special_shapes(name)
        same_pins = start.pins(name) == final.pins(name)
        if allowed(name):
            (unchanged if same_wires and same_pins else changed).append(name)
        elif same_wires and same_pins:
            equal += 1
        else:
            if not same_wires:
                failures["wires differ"].append(plain(name))
                differences[plain(name)] = (start.nets[name].getWire(), final.nets[name].getWire())
            if not same_pins:
                failures["pins differ"].append(plain(name))

    # ALLOWED NETS
    # The top routing layer and the cut below it carry only the power grid.
    routing = sorted((layer for layer in start.tech.getLayers() if layer.getType() == "ROUTING"),
                     key=lambda layer: layer.getRoutingLevel())
    grid_layers = (routing[-1].getName(), routing[-1].getLowerLayer().getName())
    say()
    say("ALLOWED NETS")
    say(f"{len(changed)} changed and {len(unchanged)} unchanged. Lengths are in um, and the layer columns give "
        f"FINAL less START.")
    heading = f"{'START':>9} {'FINAL':>9} " + " ".join(f"{layer.getName():>8}" for layer in routing) + f" {'vias':>5}  net"
    say(heading)
    for name in changed:
        lengths = {}
        vias = {}
        for revision in (start, final):
            use = revision.layer_use(name) if name in revision.nets else (collections.Counter(), collections.Counter())
            lengths[revision.label], vias[revision.label] = use
        columns = [um(sum(lengths[label].values()), micron) for label in ("START", "FINAL")]
        columns += [um(lengths["FINAL"][layer.getName()] - lengths["START"][layer.getName()], micron)
                    for layer in routing]
        via_change = sum(vias["FINAL"].values()) - sum(vias["START"].values())
        state = "" if name in start.nets and name in final.nets else \
            " (new)" if name in final.nets else " (removed)"
        say(f"{columns[0]:9.2f} {columns[1]:9.2f} " + " ".join(f"{value:+8.2f}" for value in columns[2:]) +
            f" {via_change:+5d}  {plain(name)}{state}")
        if lengths["START"][grid_layers[0]] != lengths["FINAL"][grid_layers[0]] or \
                vias["START"][grid_layers[1]] != vias["FINAL"][grid_layers[1]]:
            failures[f"allowed, but {grid_layers[0]} or {grid_layers[1]} wires change"].append(plain(name))
    for name in unchanged:
        say(f"unchanged: {plain(name)}")

    # FAILURES
    say()
    for kind, names in failures.items():
        say(f"FAIL {kind}: {len(names)}")
        for name in names[:LISTED]:
            if kind == "wires differ":
                before, after = differences[name]
                lengths = [f"{um(wire.getLength(), micron):.2f} um" if wire is not None else "no wire"
                           for wire in (before, after)]
                say(f"  {name} (START {lengths[0]}, FINAL {lengths[1]})")
            else:
                say(f"  {name}")
        if len(names) > LISTED:
            say(f"  and {len(names) - LISTED} more")
    failing = {name for names in failures.values() for name in names}

    # SUMMARY
    say()
    say(f"special nets compared: {len(special_names)}, equal: {special_equal}")
    say(f"signal nets compared: {len(signal_names)}, equal: {equal}, allowed: {len(changed) + len(unchanged)} "
        f"(changed {len(changed)}, unchanged {len(unchanged)}), failing: "
        f"{sum(1 for name in signal_names if plain(name) in failing)}")
    say(f"failures: {sum(len(names) for names in failures.values())}")
    say(f"net_wires: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def write_report():
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")


def run():
    try:
        # Empty the report first, so that a run that dies leaves no earlier verdict behind.
        if arguments.report:
            try:
                open(arguments.report, "w").close()
            except OSError as error:
                raise CheckError(f"cannot write {arguments.report}: {error}")
        code = compare()
        write_report()
    except CheckError as error:
        say(f"net_wires: ERROR {error}")
        code = 2
    except Exception as error:
        traceback.print_exc()
        say(f"net_wires: ERROR {type(error).__name__}: {error}")
        code = 2
    if code == 2:
        # The error is already printed, so the report only gets a copy of it where it can.
        try:
            write_report()
        except OSError:
            pass
    return code


# OpenDB aborts the process on a damaged database instead of raising an error, so the
# comparison runs in a child process and an abnormal end of the child becomes exit 2.
sys.stdout.flush()
child = os.fork()
if child == 0:
    code = run()
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)
_, status = os.waitpid(child, 0)
if os.WIFEXITED(status):
    sys.exit(os.WEXITSTATUS(status))
print(f"net_wires: ERROR the comparison ended on signal {os.WTERMSIG(status)}")
sys.exit(2)
