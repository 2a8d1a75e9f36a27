"""Join scripts/delay_cells.tcl's reports at ss and ff.

Usage: python3 scripts/delay_cells.py SS_REPORT FF_REPORT [--delay 0.5] [--window 1.5]

Counts the delay cells and lists each whose delay at ss is over --delay ns and whose
worst setup path at ss lies within --window ns of the worst setup slack, with the
endpoint of the worst hold path through it at ff, the one that needed it.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("ss")
parser.add_argument("ff")
parser.add_argument("--delay", type=float, default=0.5)
parser.add_argument("--window", type=float, default=1.5)
arguments = parser.parse_args()


def load(path, corner):
    cells = {}
    worst = None
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or corner not in lines[0]:
        sys.exit(f"delay_cells: {path} is not a report at {corner}")
    spares = None
    for line in lines[1:]:
        match = re.fullmatch(r"# worst setup slack (-?[0-9.]+) ns", line)
        if match:
            worst = float(match.group(1))
            continue
        match = re.fullmatch(r"# unused spare delay cells left out: (\d+)", line)
        if match:
            spares = int(match.group(1))
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"delay_cells: {path}: cannot read '{line}'")
        name, master, delay, setup, hold, endpoint = fields
        cells[name] = (master, float(delay), None if setup == "none" else float(setup),
                       None if hold == "none" else float(hold), endpoint)
    if worst is None or spares is None:
        sys.exit(f"delay_cells: {path} gives no worst setup slack or no count of unused spares")
    return cells, worst, spares


ss, worst, spares = load(arguments.ss, "ss_100C_1v60")
ff, _, _ = load(arguments.ff, "ff_n40C_1v95")
if set(ss) != set(ff):
    sys.exit("delay_cells: the two reports list different cells")
masters = {}
for master, *_ in ss.values():
    masters[master] = masters.get(master, 0) + 1
print(f"{len(ss)} delay cells ({spares} unused spares left out): " + ", ".join(f"{count} {master.replace('sky130_fd_sc_hd__', '')}"
                                             for master, count in sorted(masters.items())))
print(f"worst setup slack at ss {worst:.3f} ns; cells over {arguments.delay} ns at ss on a path within "
      f"{arguments.window} ns of it:")
listed = [(setup, name) for name, (master, delay, setup, hold, endpoint) in ss.items()
          if delay > arguments.delay and setup is not None and setup <= worst + arguments.window]
print(f"  {'cell':<12}{'master':<18}{'delay ss':>9}{'setup ss':>10}{'hold ff':>9}  endpoint that needed it (ff)")
for setup, name in sorted(listed):
    master, delay, _, _, _ = ss[name]
    _, _, _, hold, endpoint = ff[name]
    hold_text = "none" if hold is None else f"{hold:.3f}"
    print(f"  {name:<12}{master.replace('sky130_fd_sc_hd__', ''):<18}{delay:9.3f}{setup:10.3f}{hold_text:>9}  {endpoint}")
print(f"  {len(listed)} cells")
