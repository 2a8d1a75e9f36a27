import os
import re

import odb
import openroad

import eco
import eco_metal
import wire_type
from eco import centre, distance, plain, stop, tcl

def violations(design, path):
    """Violating nets with the gate pins that break the rule, from check_antennas."""
    tcl(design, f"check_antennas -report_file {path}")
    if not os.path.isfile(path):
        stop(f"check_antennas wrote no report {path}")
    found = {}
    net = None
    for line in open(path):
        header = re.match(r"Net:\s+(\S+)", line)
        pin = re.match(r"\s+Pin:\s+(\S+)/(\w+)\s", line)
        if header:
            net = header.group(1)
            found[net] = []
        elif pin and net is not None:
            found[net].append((pin.group(1), pin.group(2)))
    return found


def main():
    reports = os.environ["REPORTS_DIR"]
    work = os.environ["WORK_DIR"]
    tech = openroad.Tech()
    design = openroad.Design(tech)
    tcl(design, "source $::env(FLOW_DIR)/open.tcl")
    tcl(design, "set_routing_layers -signal met1-met4 -clock met3-met4")
    block = tech.getDB().getChip().getBlock()
    allowed = set(open(os.environ["ECO_NETS"]).read().split())
    lines = []

    # ROUND
    # A gate over the ratio gets the nearest free spare diode on its net. Diodes are cells
    # of the base, so the change stays on the metal layers. The nets that take one are
    # routed again in a session of their own (the make rule runs at most three rounds).
    number = os.environ["ROUND"]
    found = violations(design, os.path.join(reports, f"eco_antenna_{number}.txt"))
    lines.append(f"round {number}: {len(found)} nets over the antenna ratio")
    outside = [net for net in found if plain(net) not in allowed]
    if outside:
        stop(f"{len(outside)} nets that the ECO does not touch break the antenna rule, for example {outside[:3]}")
    free = [inst for inst in block.getInsts() if eco_metal.SPARE.fullmatch(plain(inst.getName()))
            and inst.getMaster().getName().startswith("sky130_fd_sc_hd__diode_")
            and inst.findITerm("DIODE").getNet() is not None
            and eco_metal.TIE.fullmatch(plain(inst.findITerm("DIODE").getNet().getName()))]
    touched = set()
    for name, pins in found.items():
        net = block.findNet(name)
        gate = block.findInst(pins[0][0]) if pins else None
        here = centre(gate.getBBox()) if gate else centre(eco_metal.driver_of(net).getBBox())
        if not free:
            stop("no spare diode left")
        diode = min(free, key=lambda inst: distance(here, centre(inst.getBBox())))
        free.remove(diode)
        tie = diode.findITerm("DIODE").getNet()
        diode.setDoNotTouch(False)
        tie.setDoNotTouch(False)
        diode.findITerm("DIODE").disconnect()
        diode.findITerm("DIODE").connect(net)
        diode.setDoNotTouch(True)
        tie.setDoNotTouch(True)
        touched |= {tie.getName(), net.getName()}
        lines.append(f"  diode {plain(diode.getName())} on {plain(name)} for {pins[0][0] if pins else 'its driver'}, "
                     f"{distance(here, centre(diode.getBBox())) / block.getDbUnitsPerMicron():.1f} um away")

    if touched:
        tcl(design, "global_route -start_incremental")
        for name in sorted(touched):
            net = block.findNet(name)
            eco_metal.reconnect(net)
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            net.clearGuides()
        saved = {}
        for net in block.getNets():
            if net.getName() not in touched and not net.isSpecial() and net.getWire() is not None:
                wire_type.set_wire_type(net, "FIXED")
                saved[net.getName()] = wire_type.wire_ops(net.getWire())
        tcl(design, "global_route -end_incremental")
        lost = [name for name, ops in saved.items() if block.findNet(name).getWire() is None or
                not wire_type.same_stream(ops, wire_type.wire_ops(block.findNet(name).getWire()))]
        if lost:
            stop(f"global routing changed {len(lost)} held wires, for example {lost[:3]}")
    tcl(design, "global_connect")
    odb.write_db(tech.getDB(), os.environ["OUTPUT_ODB"])
    if touched:
        eco.add_local_guides(os.environ["OUTPUT_ODB"])
    with open(os.path.join(reports, f"eco_antenna_{number}_diodes.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    with open(os.environ["ECO_NETS"], "a") as names:
        names.write("".join(f"{plain(name)}\n" for name in sorted(touched) if plain(name) not in allowed))
    print("\n".join(lines))
    if not touched:
        open(os.environ["CLEAN_FLAG"], "w").close()
    print("eco antenna: " + ("rerouted" if touched else "clean"))


if __name__ == "__main__":
    main()
