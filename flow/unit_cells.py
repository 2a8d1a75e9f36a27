import json
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
FLOP = re.compile(CELL_PREFIX + r"s?df\w+")


def main():
    stat_json, stat_text, top, output = sys.argv[1:5]
    with open(stat_json) as source:
        modules = {name.lstrip("\\"): data for name, data in json.load(source)["modules"].items()}

    # Each instance is its own module, named MODULE$TOP.PATH by the front end.
    local = {}
    children = {}
    paths = {}
    for name, data in modules.items():
        path = name.split("$", 1)[1][len(top) + 1:] if "$" in name else ""
        paths[name] = path
        types = data["num_cells_by_type"]
        local[name] = {
            "cells": sum(count for cell, count in types.items() if cell.startswith(CELL_PREFIX)),
            "flops": sum(count for cell, count in types.items() if FLOP.fullmatch(cell)),
            "macros": sum(count for cell, count in types.items() if cell.startswith("sky130_sram_")),
        }
        children[name] = [cell for cell in types if cell in modules or "\\" + cell in modules]

    def total(name):
        sums = dict(local[name])
        sums["area"] = modules[name]["area"]
        for child in children[name]:
            below = total(child.lstrip("\\"))
            for key in ("cells", "flops", "macros"):
                sums[key] += below[key]
        return sums

    lines = [
        "Standard cells per unit, from the hierarchical netlist before flattening.",
        "Areas are standard-cell areas at ss_100C_1v60; macros are counted apart.",
        "",
        f"{'instance':44s} {'cells':>7s} {'flops':>6s} {'area um2':>10s} {'macros':>6s}",
    ]
    for name in sorted(modules, key=lambda item: paths[item]):
        path = paths[name] or top
        if name.split("$")[0] in ("rse_sram_256x32", "rse_sram_1024x8", "rse_clock_gate", "rse_sync", "rse_isqrt"):
            continue
        sums = total(name)
        # A generate scope (g_lane[k]) stays with the instance inside it.
        levels = []
        for part in path.split(".") if path != top else []:
            if levels and levels[-1].startswith("g_") and levels[-1].endswith("]"):
                levels[-1] += "." + part
            else:
                levels.append(part)
        label = "  " * len(levels) + (levels[-1] if levels else top)
        lines.append(f"{label:44s} {sums['cells']:7d} {sums['flops']:6d} {sums['area']:10.0f} {sums['macros']:6d}")
    lines.append("")
    lines.append("Subtree totals include the SRAM wrappers, clock gates, synchronizers and root units.")
    lines.append("")
    with open(stat_text) as source:
        lines.append(source.read())
    with open(output, "w") as target:
        target.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
