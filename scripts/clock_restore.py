import os
import sys

import odb
import openroad

ROUNDS = 3
MARGIN = 1.0  # um around a restored shape within which a changed signal net is routed again
DETOUR = 50.0  # um that a wire may stray beyond its pins' box


def stop(message):
    sys.exit(f"eco_clock: {message}")


def tcl(design, command):
    status = design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_result]")
    result = design.evalTclString("set ::eco_result")
    if status != "0":
        stop(f"'{command}' failed: {result}")
    return result


def stream(net):
    wire = net.getWire()
    if wire is None:
        return ()
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


def terminals(net):
    return sorted(f"{pin.getInst().getName()}/{pin.getMTerm().getName()}" for pin in net.getITerms()) + \
        sorted(f"port {port.getName()}" for port in net.getBTerms())


def junctions(wire):
    """The pins that a wire's stream names, by instance and terminal."""
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.ITERM:
            pin = decoder.getITerm()
            found.append(f"{pin.getInst().getName()}/{pin.getMTerm().getName()}")
        elif opcode == odb.dbWireDecoder.BTERM:
            found.append(f"port {decoder.getBTerm().getName()}")
    return found


def shapes(wire):
    """Boxes of a wire's segments and vias, enough to tell where two wires differ."""
    found = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = point = None
    width = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer, point = decoder.getLayer(), None
            width = layer.getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            here = tuple(decoder.getPoint()[:2]) if opcode == odb.dbWireDecoder.POINT else \
                tuple(decoder.getPoint_ext()[:2])
            if point is not None:
                found.add((layer.getName(), min(point[0], here[0]) - width, min(point[1], here[1]) - width,
                           max(point[0], here[0]) + width, max(point[1], here[1]) + width))
            point = here
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA) and point is not None:
            found.add(("via", point[0] - width, point[1] - width, point[0] + width, point[1] + width))
            layer = decoder.getLayer()
    return found


def main():
    tech = openroad.Tech()
    design = openroad.Design(tech)
    tcl(design, "source $::env(FLOW_DIR)/open.tcl")
    block = tech.getDB().getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    base_db = odb.dbDatabase.create()
    if odb.read_db(base_db, os.environ["BASE_ODB"]) is None or base_db.getChip() is None:
        stop(f"cannot read {os.environ['BASE_ODB']}")
    base = base_db.getChip().getBlock()
    allowed = set(os.environ.get("ALLOW", "").split())
    reports = os.environ["REPORTS_DIR"]
    tcl(design, "set_routing_layers -signal met1-met4 -clock met3-met4")
    for layer, adjustment in zip(os.environ["GRT_ADJUST"].split()[0::2], os.environ["GRT_ADJUST"].split()[1::2]):
        tcl(design, f"set_global_routing_layer_adjustment {layer} {adjustment}")

    lines = []
    for round_number in range(ROUNDS + 1):
        # CLOCK NETS
        # A clock net whose wire differs from the base's gets the base's wire back. The
        # wire stream names its pins by id, and the ECO keeps every base instance, so
        # the copy lands on the same pins.
        changed = []
        for net in block.getNets():
            if net.getSigType() != "CLOCK" or net.getName().replace("\\", "") in allowed:
                continue
            old = base.findNet(net.getName())
            if old is None:
                stop(f"clock net {net.getName()} is not in the base")
            if net.getWire() is None or old.getWire() is None:
                stop(f"clock net {net.getName()} has no wire")
            if shapes(net.getWire()) != shapes(old.getWire()):
                changed.append((net, old))
        lines.append(f"round {round_number}: {len(changed)} clock nets differ from the base: "
                     + ", ".join(net.getName() for net, _ in changed))
        print(lines[-1])
        if not changed or round_number == ROUNDS:
            break
        regions = []
        for net, old in changed:
            if terminals(net) != terminals(old):
                stop(f"clock net {net.getName()} has other pins than in the base")
            now = shapes(net.getWire()) if net.getWire() is not None else set()
            regions += [box[1:] for box in now ^ shapes(old.getWire())]
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            odb.dbWire_create(net).append(old.getWire())
            if stream(net) != stream(old) or junctions(net.getWire()) != junctions(old.getWire()):
                stop(f"the base wire of {net.getName()} did not copy exactly")

        # SIGNAL NETS
        # Nets that the ECO routed anew and that pass where a restored wire lies are
        # routed again around it. Nets as in the base already clear the base's wires.
        margin = int(MARGIN * dbu)
        rerouted = []
        for net in block.getNets():
            wire = net.getWire()
            if net.getSigType() == "CLOCK" or net.isSpecial() or wire is None:
                continue
            # The pins' box, widened for detours, sorts out most nets before decoding.
            boxes = [pin.getBBox() for pin in net.getITerms()] + [port.getBBox() for port in net.getBTerms()]
            if not boxes:
                continue
            reach = margin + int(DETOUR * dbu)
            low_x, low_y = min(box.xMin() for box in boxes) - reach, min(box.yMin() for box in boxes) - reach
            high_x, high_y = max(box.xMax() for box in boxes) + reach, max(box.yMax() for box in boxes) + reach
            if not any(low_x <= region[2] and high_x >= region[0] and low_y <= region[3] and high_y >= region[1]
                       for region in regions):
                continue
            old = base.findNet(net.getName())
            if old is not None and stream(net) == stream(old):
                continue
            near = any(shape[1] <= region[2] + margin and shape[3] >= region[0] - margin and
                       shape[2] <= region[3] + margin and shape[4] >= region[1] - margin
                       for shape in shapes(wire) for region in regions)
            if near:
                rerouted.append(net)
        lines.append(f"round {round_number}: {len(rerouted)} signal nets routed again")
        print(lines[-1])
        tcl(design, "global_route -start_incremental")
        for net in rerouted:
            pins = list(net.getITerms())
            if pins:
                pins[0].disconnect()
                pins[0].connect(net)
            odb.dbWire_destroy(net.getWire())
        tcl(design, "global_route -end_incremental")
        tcl(design, f"detailed_route -output_drc {reports}/eco_clock_drc.rpt -verbose 1")

    tcl(design, "global_connect")
    with open(os.path.join(reports, "eco_clock.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    tcl(design, f"write_db {os.environ['OUTPUT_ODB']}")


if __name__ == "__main__":
    main()
