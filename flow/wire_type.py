"""Sets the wire type of a net's routed wire (ROUTED or FIXED), shapes unchanged.

OpenROAD's detailed router does not rip up a net whose wire is FIXED: it routes the other
nets around it. The ECO gives the base's clock nets that type, so that its routing passes
keep their wires. The wire is decoded and written again op by op with the new type; the
shapes, vias, pins and junctions stay as they were, which the caller checks with
same_stream().
"""
import odb

D = odb.dbWireDecoder


PATH_OPS = (0, 1, 2, 13)  # path, short, junction and virtual wire in the stored stream
RECT_OP = 14
OPERAND_OP = 11
TYPE_BITS = 0xE0


def _raw(wire):
    """The stored stream: opcode and datum of each entry."""
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def _rects(wire):
    """The offsets of each RECT op, read from the stored stream, which the Python
    decoder does not return."""
    raw = _raw(wire)
    rects = []
    for index, (opcode, datum) in enumerate(raw):
        if opcode & 0x1F == RECT_OP:
            operands = raw[index + 1:index + 4]
            if len(operands) != 3 or any(op & 0x1F != OPERAND_OP for op, _ in operands):
                raise RuntimeError("wire_type: a RECT op without its three operands")
            rects.append((datum,) + tuple(value for _, value in operands))
    return rects


def wire_ops(wire):
    """The decoded stream: (opcode, values) for each op, junctions by their position."""
    decoder = D()
    decoder.begin(wire)
    rects = iter(_rects(wire))
    ops = []
    while True:
        opcode = decoder.next()
        if opcode == D.END_DECODE:
            return ops
        if opcode == D.PATH:
            values = (decoder.getLayer().getName(), decoder.getWireType())
        elif opcode in (D.JUNCTION, D.SHORT, D.VWIRE):
            values = (decoder.getLayer().getName(), decoder.getWireType(), decoder.getJunctionValue())
        elif opcode == D.POINT:
            values = (tuple(decoder.getPoint()), decoder.getJunctionId())
        elif opcode == D.POINT_EXT:
            values = (tuple(decoder.getPoint_ext()), decoder.getJunctionId())
        elif opcode == D.VIA:
            values = (decoder.getVia().getName(), decoder.getJunctionId())
        elif opcode == D.TECH_VIA:
            values = (decoder.getTechVia().getName(), decoder.getJunctionId())
        elif opcode == D.RECT:
            values = (next(rects),)
        elif opcode == D.ITERM:
            values = (decoder.getITerm(),)
        elif opcode == D.BTERM:
            values = (decoder.getBTerm(),)
        elif opcode == D.RULE:
            values = (decoder.getRule(),)
        else:
            raise RuntimeError(f"wire_type: unknown wire op {opcode}")
        ops.append((opcode, values))


def same_stream(first, second):
    """Equal streams (from wire_ops) but for the wire type of the paths and the numbering
    of junctions. The streams may come from two databases."""
    def plain(ops):
        numbers = {}
        out = []
        for opcode, values in ops:
            if opcode in (D.POINT, D.POINT_EXT, D.VIA, D.TECH_VIA):
                numbers[values[1]] = len(numbers)
                out.append((opcode, values[0]))
            elif opcode == D.PATH:
                out.append((opcode, values[0]))
            elif opcode in (D.JUNCTION, D.SHORT, D.VWIRE):
                out.append((opcode, values[0], numbers.get(values[2], ("unknown", values[2]))))
            elif opcode in (D.ITERM, D.BTERM):
                out.append((opcode, values[0].getId()))
            elif opcode == D.RULE:
                out.append((opcode, values[0].getLayer().getName(), values[0].getWidth()))
            else:
                out.append((opcode, values))
        return out
    return plain(first) == plain(second)


def set_wire_type(net, wire_type):
    """Writes the net's wire again with every path of the given type; returns the ops before."""
    wire = net.getWire()
    if wire is None:
        raise RuntimeError(f"wire_type: net {net.getName()} has no wire")
    ops = wire_ops(wire)
    raw_before = _raw(wire)
    block = net.getBlock()
    tech = block.getDb().getTech()
    numbers = {}
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    index = 0
    while index < len(ops):
        opcode, values = ops[index]
        if opcode in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = tech.findLayer(values[0])
            rule = None
            if index + 1 < len(ops) and ops[index + 1][0] == D.RULE:
                index += 1
                rule = ops[index][1][0]
            if opcode == D.PATH:
                args = (layer, wire_type)
                encoder.newPath(*args, rule) if rule else encoder.newPath(*args)
            else:
                junction = numbers[values[2]]
                if opcode == D.JUNCTION:
                    encoder.newPath(junction, wire_type, rule) if rule else encoder.newPath(junction, wire_type)
                elif opcode == D.SHORT:
                    args = (junction, layer, wire_type)
                    encoder.newPathShort(*args, rule) if rule else encoder.newPathShort(*args)
                else:
                    args = (junction, layer, wire_type)
                    encoder.newPathVirtualWire(*args, rule) if rule else encoder.newPathVirtualWire(*args)
        elif opcode == D.POINT:
            numbers[values[1]] = encoder.addPoint(*values[0][:2])
        elif opcode == D.POINT_EXT:
            numbers[values[1]] = encoder.addPoint(*values[0][:3])
        elif opcode == D.VIA:
            numbers[values[1]] = encoder.addVia(block.findVia(values[0]))
        elif opcode == D.TECH_VIA:
            numbers[values[1]] = encoder.addTechVia(tech.findVia(values[0]))
        elif opcode == D.RECT:
            encoder.addRect(*values[0])
        elif opcode == D.ITERM:
            encoder.addITerm(values[0])
        elif opcode == D.BTERM:
            encoder.addBTerm(values[0])
        elif opcode == D.RULE:
            raise RuntimeError(f"wire_type: rule without a path in {net.getName()}")
        index += 1
    encoder.end()
    after = wire_ops(wire)
    if not same_stream(ops, after):
        raise RuntimeError(f"wire_type: the wire of {net.getName()} changed when written again")
    # The stored streams must be equal but for the type bits of the path ops.
    def untyped(raw):
        return [((opcode & ~TYPE_BITS) if opcode & 0x1F in PATH_OPS else opcode, datum) for opcode, datum in raw]
    if untyped(raw_before) != untyped(_raw(wire)):
        raise RuntimeError(f"wire_type: the stored stream of {net.getName()} changed beyond its wire type")
    if any(values[1] != wire_type for opcode, values in after if opcode in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE)):
        raise RuntimeError(f"wire_type: a path of {net.getName()} did not take type {wire_type}")
    return ops


# KEEPOUTS
# A FIXED wire cannot give way, so a new cell whose pin lies under a clock net's met1 wire
# could not be reached. The ECO keeps the boxes over those wires as soft placement
# blockages with the property KEEPOUT, and flow/clock_hold.tcl makes hard copies of them
# while cells are legalized.
KEEPOUT = "clock_keepout"


def met1_boxes(wire):
    """Boxes (x1, y1, x2, y2) of a wire's met1 segments and via pads."""
    boxes = []
    layer = point = None
    width = 0
    for opcode, values in wire_ops(wire):
        if opcode in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = values[0]
            width = wire.getBlock().getDb().getTech().findLayer(layer).getWidth()
            point = None
        elif opcode in (D.POINT, D.POINT_EXT):
            here = values[0][:2]
            if layer == "met1":
                start = point if point is not None else here
                half = width // 2
                boxes.append((min(start[0], here[0]) - half, min(start[1], here[1]) - half,
                              max(start[0], here[0]) + half, max(start[1], here[1]) + half))
            point = here
        elif opcode in (D.VIA, D.TECH_VIA) and point is not None:
            tech = wire.getBlock().getDb().getTech()
            via = tech.findVia(values[0]) if opcode == D.TECH_VIA else wire.getBlock().findVia(values[0])
            for box in via.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "met1":
                    boxes.append((point[0] + box.xMin(), point[1] + box.yMin(),
                                  point[0] + box.xMax(), point[1] + box.yMax()))
            if via.getTopLayer() is not None:
                layer = via.getTopLayer().getName() if via.getBottomLayer().getName() == layer else \
                    via.getBottomLayer().getName()
                width = tech.findLayer(layer).getWidth()
    return boxes


def add_keepouts(block, nets, margin, skip_existing=False):
    """Soft placement blockages over the met1 wires of the given nets, grown by margin.
    With skip_existing, a box that a keepout covers exactly already is left out."""
    count = 0
    existing = set()
    if skip_existing:
        for blockage in block.getBlockages():
            if odb.dbBoolProperty_find(blockage, KEEPOUT) is not None:
                box = blockage.getBBox()
                existing.add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for net in nets:
        for x1, y1, x2, y2 in met1_boxes(net.getWire()):
            if (x1 - margin, y1 - margin, x2 + margin, y2 + margin) in existing:
                continue
            blockage = odb.dbBlockage_create(block, x1 - margin, y1 - margin, x2 + margin, y2 + margin)
            blockage.setSoft()
            odb.dbBoolProperty_create(blockage, KEEPOUT, True)
            count += 1
    return count
