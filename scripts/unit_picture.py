import argparse
import json
import os
import sys

# UNITS
# In data-flow order. A unit owns every instance whose name, without its escapes, starts
# with one of its prefixes.
UNITS = [
    ("hit ingest", "#1f5fbf", ("u_ingest.",), ["u_ingest.u_hit_list.u_macro"]),
    ("seed unit", "#f08c00", ("u_seed.",), ["u_seed.u_seed_map.u_macro"]),
    ("issue loop", "#8c2d19", ("u_engine.u_issue.",), []),
] + [
    (f"lane {lane}", colour, (f"u_engine.g_lane[{lane}].",), [f"u_engine.g_lane[{lane}].u_lane.u_hist.u_macro"])
    for lane, colour in enumerate(["#0f7a3a", "#d0103a", "#8e5cc2", "#36b5d8", "#e8c800", "#e070a8"])
] + [
    ("decision unit", "#202020", ("u_engine.u_decide.",), []),
    ("result scheduler", "#00857f", ("u_result.",), []),
    ("registers and APB", "#86c000",
     ("u_regs.", "u_apb.", "u_core_reset_sync.", "u_cfg_reset_sync.", "u_apb_reset_sync."), []),
]
OTHER = ("other cells", "#c4c4c4")
ADDED = ("added by the ECO", "#ff0000")
SOLID = 0
HOLLOW = 1


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    for unit, _, prefixes, _ in UNITS:
        if name.startswith(prefixes):
            return unit
    return None


def dump(database_path, boxes_path, base_path=None, marked_path=None):
    import odb

    if not os.path.isfile(database_path):
        sys.exit(f"unit_picture: {database_path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        sys.exit(f"unit_picture: {database_path} holds no block")

    def corners(box):
        return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]

    # Instances that the base database does not hold, or those named in a file (the spares
    # that a metal-only ECO used), drawn on top of their unit.
    marked = None
    if marked_path is not None:
        if not os.path.isfile(marked_path):
            sys.exit(f"unit_picture: {marked_path} does not exist")
        marked = {line.strip() for line in open(marked_path) if line.strip()}
    base_names = None
    if base_path is not None:
        if not os.path.isfile(base_path):
            sys.exit(f"unit_picture: {base_path} does not exist")
        base = odb.dbDatabase.create()
        odb.read_db(base, base_path)
        base_names = {inst.getName() for inst in base.getChip().getBlock().getInsts()}

    units = {unit: {"cells": [], "macros": []} for unit, *_ in UNITS}
    other = []
    added = []
    failures = []
    stray = []
    unplaced = 0
    for inst in block.getInsts():
        name = plain(inst.getName())
        if not inst.isPlaced():
            unplaced += 1
            continue
        unit = unit_of(name)
        master = inst.getMaster()
        if base_names is not None and inst.getName() not in base_names and not master.isFiller() \
                and not master.getName().startswith("sky130_fd_sc_hd__decap"):
            added.append(corners(inst.getBBox()))
        elif marked is not None and name in marked:
            added.append(corners(inst.getBBox()))
            marked.discard(name)
        if master.isBlock():
            if unit is None:
                failures.append(f"macro {name} belongs to no unit")
            else:
                units[unit]["macros"].append({"name": name, "box": corners(inst.getBBox())})
        elif unit is not None:
            units[unit]["cells"].append(corners(inst.getBBox()))
        else:
            # Repair, tree, port, tap and fill cells carry no unit prefix. A name that
            # starts like a unit instance means a unit missing from the table above.
            if name.startswith("u_"):
                stray.append(name)
            other.append(corners(inst.getBBox()))

    # CHECKS
    if unplaced:
        failures.append(f"{unplaced} instances are not placed")
    if stray:
        failures.append(f"{len(stray)} instances belong to no unit, for example {stray[:3]}")
    for unit, _, prefixes, macros in UNITS:
        if not units[unit]["cells"]:
            failures.append(f"unit {unit} has no cells (prefixes {' '.join(prefixes)})")
        found = sorted(macro["name"] for macro in units[unit]["macros"])
        if found != sorted(macros):
            failures.append(f"unit {unit} has macros {found}, not {macros}")
    die = block.getDieArea()
    if die.dx() <= 0 or die.dy() <= 0:
        failures.append("the die area is empty")
    if base_names is not None and not added:
        failures.append(f"no instance of {database_path} is missing from {base_path}")
    if marked:
        failures.append(f"{len(marked)} instances named in {marked_path} are not in {database_path}")
    for failure in failures:
        print(f"unit_picture: {failure}")
    if failures:
        sys.exit(1)

    with open(boxes_path, "w") as output:
        json.dump({"design": block.getName(), "database": os.path.basename(database_path),
                   "dbu_per_micron": block.getDbUnitsPerMicron(), "die": corners(die),
                   "units": units, "other": other, "added": added if base_names is not None or marked is not None else None,
                   "added_label": "spares used by the ECO" if marked_path is not None else ADDED[0]},
                  output)
    for unit, *_ in UNITS:
        print(f"unit_picture: {unit}: {len(units[unit]['cells'])} cells, {len(units[unit]['macros'])} macros")
    print(f"unit_picture: {OTHER[0]}: {len(other)}")
    if base_names is not None:
        print(f"unit_picture: {ADDED[0]}: {len(added)}")


def rgb(colour, share=1.0):
    red, green, blue = (round(255 - share * (255 - int(colour[index:index + 2], 16))) for index in (1, 3, 5))
    return (red << 16) | (green << 8) | blue


def render(boxes_path, picture_path, title, width):
    import klayout.db as db
    import klayout.lay as lay

    if not os.path.isfile(boxes_path):
        sys.exit(f"unit_picture: {boxes_path} does not exist")
    with open(boxes_path) as source:
        boxes = json.load(source)
    names = [unit for unit, *_ in UNITS]
    if sorted(boxes["units"]) != sorted(names):
        sys.exit(f"unit_picture: {boxes_path} has units {sorted(boxes['units'])}, not {sorted(names)}")
    empty = [unit for unit in names if not boxes["units"][unit]["cells"]]
    if empty:
        sys.exit(f"unit_picture: no cells in {', '.join(empty)}")
    if title is None:
        title = f"{boxes['design']} {boxes['database']}, placement by unit"

    layout = db.Layout()
    layout.dbu = 1.0 / boxes["dbu_per_micron"]
    top = layout.create_cell(boxes["design"])
    font = db.TextGenerator.default_generator()
    x0, y0, x1, y1 = (value * layout.dbu for value in boxes["die"])
    die = db.DBox(x0, y0, x1, y1)

    def label(layer, text, x, y, size, centred=False):
        glyphs = font.text(text.upper(), layout.dbu, size)
        if centred:
            x -= glyphs.bbox().width() * layout.dbu / 2
            y -= glyphs.bbox().height() * layout.dbu / 2
        top.shapes(layer).insert(glyphs.moved(db.DVector(x, y).to_itype(layout.dbu)))

    # LAYERS
    # Later entries of the view's list are drawn on top. The grey goes first so that a
    # pixel shared by a unit cell and a filler shows the unit.
    # With cells marked as added, the units are drawn pale so that the marks stand out.
    share = 0.3 if boxes.get("added") is not None else 1.0
    styles = [(100, 0, rgb(OTHER[1], share), rgb(OTHER[1], share), SOLID, 1)]
    for index, (_, colour, _, _) in enumerate(UNITS):
        styles.append((index + 1, 0, rgb(colour, share), rgb(colour, share), SOLID, 1))
        styles.append((index + 1, 1, rgb(colour, 0.25), rgb(colour), SOLID, 3))
    styles.append((150, 0, rgb(ADDED[1]), rgb(ADDED[1]), SOLID, 2))
    styles.append((200, 0, 0, 0, HOLLOW, 2))
    styles.append((201, 0, 0x101010, 0x101010, SOLID, 1))
    other = layout.layer(100, 0)
    outline = layout.layer(200, 0)
    text = layout.layer(201, 0)
    margin = 0.02 * die.width()
    size = 0.012 * die.width()

    # SHAPES
    for corners in boxes["other"]:
        top.shapes(other).insert(db.Box(*corners))
    for index, (unit, _, _, _) in enumerate(UNITS):
        cells = top.shapes(layout.layer(index + 1, 0))
        for corners in boxes["units"][unit]["cells"]:
            cells.insert(db.Box(*corners))
        for macro in boxes["units"][unit]["macros"]:
            box = db.Box(*macro["box"]).to_dtype(layout.dbu)
            top.shapes(layout.layer(index + 1, 1)).insert(box)
            label(text, unit, box.center().x, box.center().y, 1.5 * size, centred=True)
    added = layout.layer(150, 0)
    for corners in boxes.get("added") or []:
        top.shapes(added).insert(db.Box(*corners))
    top.shapes(outline).insert(die)

    # LEGEND
    # Swatches in rows below the die, then the title.
    columns = 5
    pitch = die.width() / columns
    entries = [(unit, layout.layer(index + 1, 0)) for index, (unit, *_) in enumerate(UNITS)] + [(OTHER[0], other)]
    if boxes.get("added") is not None:
        entries.append((boxes.get("added_label", ADDED[0]), added))
    rows = -(-len(entries) // columns)
    for index, (name, layer) in enumerate(entries):
        x = die.left + (index % columns) * pitch
        y = die.bottom - margin - (index // columns + 1) * 1.8 * size
        top.shapes(layer).insert(db.DBox(x, y, x + size, y + size))
        label(text, name, x + 1.6 * size, y + 0.15 * size, size)
    label(text, title, die.left, die.top + margin * 0.6, 1.4 * size)
    frame = db.DBox(die.left - margin, die.bottom - 2 * margin - rows * 1.8 * size,
                    die.right + margin, die.top + margin * 1.2 + 1.4 * size)

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, datatype, fill, frame_colour, dither, line in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}"
        node.fill_color = fill
        node.frame_color = frame_colour
        node.dither_pattern = dither
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.timer()
    height = round(width * frame.height() / frame.width())
    view.save_image_with_options(picture_path, width, height, 0, 1, 0, frame, False)
    if not os.path.isfile(picture_path) or os.path.getsize(picture_path) == 0:
        sys.exit(f"unit_picture: {picture_path} was not written")
    print(f"unit_picture: {picture_path}, {width} x {height} pixels, {os.path.getsize(picture_path)} bytes")


def main():
    parser = argparse.ArgumentParser(prog="unit_picture")
    modes = parser.add_subparsers(dest="mode", required=True)
    dumping = modes.add_parser("dump")
    dumping.add_argument("database")
    dumping.add_argument("boxes")
    dumping.add_argument("--base", help="database whose instances are not marked as added")
    dumping.add_argument("--marked", help="file of instance names to mark, one a line")
    rendering = modes.add_parser("render")
    rendering.add_argument("boxes")
    rendering.add_argument("picture")
    rendering.add_argument("--title")
    rendering.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()
    if arguments.mode == "dump":
        dump(arguments.database, arguments.boxes, arguments.base, arguments.marked)
    else:
        render(arguments.boxes, arguments.picture, arguments.title, arguments.width)


if __name__ == "__main__":
    main()
