"""The new flop's clock leaf keeps its base wire and gains only a routed branch.

The detailed router routes a net either whole or not at all: a net that has a wire keeps
it, and a pin of that net without a wire stays open. So the patch stage gives the leaf its
base wire back, FIXED, and routes the branch as a net of its own in a scratch copy of the
database: the new flop's clock pin, and a block pin drawn on the leaf's met2 or met3 wire
at its point nearest the flop, as wide as the wire. The router sees that pin overlap the
leaf's wire, a short that it cannot clear and that disappears once both are one net. Any
other marker on the branch stops the patch stage. The routed branch is appended to the
leaf's wire, which stays FIXED.
"""
import os
import subprocess

import odb

import wire_type

BRANCH = "eco_leaf_branch"
STEP = 100  # database units between candidate points along a wire
TAP_LAYERS = ("met2", "met3")


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def tap_points(wire):
    """Points every STEP along the leaf's met2 and met3 segments, with their layer. The
    segments' ends lie on the manufacturing grid, and so do these points."""
    points = []
    layer = point = None
    for opcode, values in wire_type.wire_ops(wire):
        if opcode in (wire_type.D.PATH, wire_type.D.JUNCTION, wire_type.D.SHORT, wire_type.D.VWIRE):
            layer, point = values[0], None
        elif opcode in (wire_type.D.POINT, wire_type.D.POINT_EXT):
            end = values[0][:2]
            if point is not None and layer in TAP_LAYERS and point != end:
                length = max(abs(end[0] - point[0]), abs(end[1] - point[1]))
                dx = (end[0] > point[0]) - (end[0] < point[0])
                dy = (end[1] > point[1]) - (end[1] < point[1])
                for offset in range(STEP, length - STEP + 1, STEP):
                    points.append((layer, (point[0] + dx * offset, point[1] + dy * offset)))
            point = end
        elif opcode in (wire_type.D.VIA, wire_type.D.TECH_VIA):
            layer, point = None, None
    return points


def route_branch(db, leaf_name, pin_inst, pin_name, work, stop, add_guides):
    """Routes the branch from pin_inst/pin_name to the leaf's FIXED wire in a scratch copy
    and appends it to the leaf's wire. add_guides(path) gives guides to the nets of a
    written database that have none, as the patch stage does. Returns report lines."""
    block = db.getChip().getBlock()
    leaf = block.findNet(leaf_name)
    here = centre(block.findInst(pin_inst).findITerm(pin_name).getBBox())
    points = tap_points(leaf.getWire())
    if not points:
        stop(f"leaf {leaf_name} has no met2 or met3 segment for the branch")
    layer_name, tap = min(points, key=lambda item: abs(item[1][0] - here[0]) + abs(item[1][1] - here[1]))

    # SCRATCH
    start_path = os.path.join(work, "leaf_branch_start.odb")
    odb.write_db(db, start_path)
    scratch_db = odb.dbDatabase.create()
    if odb.read_db(scratch_db, start_path) is None:
        stop(f"cannot read {start_path}")
    scratch = scratch_db.getChip().getBlock()
    branch = odb.dbNet_create(scratch, BRANCH)
    branch.setSigType("CLOCK")
    pin = scratch.findInst(pin_inst).findITerm(pin_name)
    pin.disconnect()
    pin.connect(branch)
    layer = scratch_db.getTech().findLayer(layer_name)
    half = layer.getWidth() // 2
    port = odb.dbBTerm_create(branch, BRANCH)
    port.setSigType("CLOCK")
    port.setIoType("INPUT")
    port_pin = odb.dbBPin_create(port)
    odb.dbBox_create(port_pin, layer, tap[0] - half, tap[1] - half, tap[0] + half, tap[1] + half)
    port_pin.setPlacementStatus("FIRM")
    # Guides over the routing cells between the two pins, li1 to met3.
    pins = [pin.getBBox(), port.getBBox()]
    columns, rows = scratch.getGCellGrid().getGridX(), scratch.getGCellGrid().getGridY()
    die = scratch.getDieArea()
    box = odb.Rect(max(x for x in columns if x <= min(item.xMin() for item in pins)),
                   max(y for y in rows if y <= min(item.yMin() for item in pins)),
                   min([x for x in columns if x >= max(item.xMax() for item in pins)] + [die.xMax()]),
                   min([y for y in rows if y >= max(item.yMax() for item in pins)] + [die.yMax()]))
    layers = [scratch_db.getTech().findLayer(name) for name in ("li1", "met1", "met2", "met3")]
    for index, guide_layer in enumerate(layers):
        odb.dbGuide_create(branch, guide_layer, layers[index - 1] if index else layers[1], box, False)
    scratch_path = os.path.join(work, "leaf_branch_scratch.odb")
    odb.write_db(scratch_db, scratch_path)
    odb.dbDatabase.destroy(scratch_db)
    add_guides(scratch_path)

    # The router's first iteration routes the branch; the nets that the patch left without
    # wires are routed there too and thrown away with the scratch copy. BRANCH_ROUTE_ITERS
    # (1 in base layout 1, 20 in layout 2) sets the router's last iteration. In layout 2
    # the new flop stays off its own leaf's met1 wire (LEAF_KEEPOUT, flow/eco.py), and in
    # trial T21k its clock pin then lay under a kept signal net's met1, which the first
    # iteration left shorted to the branch. Later iterations move such a net in the
    # scratch copy; in the patched database the ECO's own routing moves it around the
    # branch, which is FIXED there.
    iterations = int(os.environ.get("BRANCH_ROUTE_ITERS", "1"))
    routed_path = os.path.join(work, "leaf_branch_routed.odb")
    drc_path = os.path.join(work, "leaf_branch_drc.rpt")
    script = os.path.join(work, "leaf_branch_route.tcl")
    with open(script, "w") as stream:
        stream.write("source $::env(FLOW_DIR)/open.tcl\n"
                     "set_routing_layers -signal met1-met4 -clock met3-met4\n"
                     f"detailed_route -output_drc {drc_path} -droute_end_iter {iterations} -verbose 1\n"
                     f"write_db {routed_path}\n")
    log_path = os.path.join(work, "leaf_branch_route.log")
    with open(log_path, "w") as log:
        status = subprocess.run(["openroad", "-exit", "-no_init", script], stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, INPUT_ODB=scratch_path)).returncode
    if status:
        stop(f"the branch's scratch route failed, see {log_path}")

    # MARKERS
    if not os.path.isfile(drc_path):
        stop(f"the branch's scratch route wrote no marker report {drc_path}")
    markers = [" ".join(text.split()) for text in open(drc_path).read().split("violation type:")[1:]]
    own = [text for text in markers if f"net:{BRANCH}" in text]
    other = [text for text in own if f"net:{leaf_name} " not in text + " "]
    if not own:
        stop("the branch's pin does not meet the leaf's wire in the scratch route")
    if other:
        stop(f"the branch has markers of its own in the scratch route: {other[0]}")

    # GRAFT
    routed_db = odb.dbDatabase.create()
    if odb.read_db(routed_db, routed_path) is None:
        stop(f"cannot read {routed_path}")
    routed = routed_db.getChip().getBlock().findNet(BRANCH)
    if routed is None or routed.getWire() is None:
        stop("the branch was not routed")
    before = wire_type.wire_ops(leaf.getWire())
    added = wire_type.wire_ops(routed.getWire())
    leaf.getWire().append(routed.getWire())
    wire_type.set_wire_type(leaf, "FIXED")
    if not wire_type.same_stream(before + added, wire_type.wire_ops(leaf.getWire())):
        stop("the leaf's wire is not its base wire followed by the branch")
    length = routed.getWire().getLength() / block.getDbUnitsPerMicron()
    odb.dbDatabase.destroy(routed_db)
    return [f"clock net {leaf_name}: base wire kept (FIXED), branch of {length:.2f} um routed from "
            f"{pin_inst}/{pin_name} to its {layer_name} wire at ({tap[0] / 1000:.3f}, {tap[1] / 1000:.3f}); "
            f"scratch route markers: {len(markers)}, {len(own)} where the branch meets the leaf"]
