import os
import re
import sys

import klayout.db as db

from kit_views import MASTERS

# Metal fill from the DEF goes to the kit's fill layers. The platform's layer map has
# no entry for it, and the reader would make up layer numbers.
FILL_LAYERS = {"met1": (36, 28), "met2": (41, 28), "met3": (34, 28), "met4": (51, 28), "met5": (59, 28)}


def def_via_count(path):
    # Every via placed in NETS and SPECIALNETS, read from the DEF text. A DO ... BY array
    # counts each of its vias.
    with open(path) as source:
        text = source.read()
    via_names = set(re.findall(r"^\s*-\s+(\S+)", section(text, "VIAS"), re.M))
    with open(os.path.join(platform_dir(), "lef", "sky130_fd_sc_hd.tlef")) as source:
        via_names |= set(re.findall(r"^\s*VIA\s+(\S+)", source.read(), re.M))
    count = 0
    for name in ("SPECIALNETS", "NETS"):
        words = section(text, name).split()
        for index, word in enumerate(words):
            if word in via_names:
                if words[index + 1:index + 2] == ["DO"]:
                    count += int(words[index + 2]) * int(words[index + 4])
                else:
                    count += 1
    return count


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    return found.group(1) if found else ""


def platform_dir():
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")


def main():
    top = os.environ["DESIGN_TOP"]
    input_def = os.path.abspath(os.environ["INPUT_DEF"])
    output_gds = os.environ["OUTPUT_GDS"]
    kit_dir = os.path.abspath(os.environ["KIT_DIR"])
    kit_gds = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")

    # READER SETTINGS
    # LEF paths in a .lyt count from the DEF's folder, so every LEF is named here by its
    # full path.
    tech = db.Technology()
    tech.load(os.path.join(platform_dir(), "sky130hd.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform_dir(), "lef", "sky130_fd_sc_hd.tlef"),
                        os.path.join(platform_dir(), "lef", "sky130_fd_sc_hd_merged.lef")] + \
                       [os.path.join(kit_dir, master + ".lef") for master in MASTERS]
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layer_map = config.layer_map
    for layer, (number, datatype) in FILL_LAYERS.items():
        layer_map.map(f"{layer}.FILL : {number}/{datatype}")
    config.layer_map = layer_map
    mapped = set(re.findall(r":\s*(\d+/\d+)", layer_map.to_string()))

    # DEF
    layout = db.Layout()
    layout.read(input_def, options)
    if not layout.has_cell(top):
        sys.exit(f"gds: {input_def} has no cell {top}")
    top_index = layout.cell(top).cell_index()

    # A layer that the map misses gets a made-up number from the reader.
    for cell in layout.each_cell():
        if cell.cell_index() == top_index or cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if not cell.shapes(index).is_empty() and f"{info.layer}/{info.datatype}" not in mapped:
                    sys.exit(f"gds: {cell.name} has shapes on {info}, which the layer map does not name")

    # CELL LAYOUTS
    # The LEF views of cells and macros are emptied and filled from the kit's GDS. Vias and
    # the DEF's fill keep what the reader made. The cells come from the PDK, not from the
    # platform, whose copy of some cells breaks licon.8a in Magic's rules.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    layout.read(os.path.join(kit_gds, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"))
    for master in MASTERS:
        layout.read(os.path.join(kit_gds, "sky130_sram_macros", "gds", master + ".gds"))

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    scratch = output_gds + ".partial"
    result.write(scratch, save)

    # CHECKS
    # The file is read back. A via that the DEF reader could not resolve was dropped with
    # a warning only, and a cell without GDS would be empty.
    written = db.Layout()
    written.read(scratch)
    failures = []
    tops = [cell.name for cell in written.top_cells()]
    if tops != [top]:
        failures.append(f"top cells are {' '.join(tops)}, not {top} alone")
    empty = sorted(cell.name for cell in written.each_cell() if cell.is_empty())
    if empty:
        failures.append(f"{len(empty)} cells have no layout: {' '.join(empty[:20])}")
    vias = 0
    for instance in written.cell(top).each_inst() if written.has_cell(top) else []:
        if instance.cell.name.startswith("VIA_"):
            vias += instance.cell_inst.size()
    expected = def_via_count(input_def)
    print(f"gds: {vias} vias in {top}, {expected} in the DEF")
    if vias != expected:
        failures.append(f"{expected - vias} vias of the DEF are missing")
    for failure in failures:
        print(f"gds: {failure}")
    if failures:
        sys.exit(1)
    os.replace(scratch, output_gds)
    print(f"gds: {output_gds} has {written.cells()} cells under {top}")


if __name__ == "__main__":
    main()
