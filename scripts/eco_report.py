import argparse
import re
import sys

import odb

FILL = re.compile(r"sky130_fd_sc_hd__(fill|decap)_\d+")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf\w+_\d+")
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d\d)_\d+")

parser = argparse.ArgumentParser()
parser.add_argument("base", help="final database of the base revision")
parser.add_argument("eco", help="final database of the ECO revision")
parser.add_argument("--limit", type=float, default=2.0, help="most moved instances, in percent of the base's")
arguments = parser.parse_args()


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"eco_report: cannot read {path}")
    block = db.getChip().getBlock()
    return block, {inst.getName(): inst for inst in block.getInsts() if not FILL.fullmatch(inst.getMaster().getName())}


def plain(name):
    return name.replace("\\", "")


def scan_source(flop):
    """The flop or port that feeds a scan flop's SCD, through buffers and inverters."""
    net = flop.findITerm("SCD").getNet()
    while net is not None:
        drivers = [pin.getInst() for pin in net.getITerms() if pin.isOutputSignal()]
        if not drivers:
            return net.getBTerms()[0].getName() if net.getBTerms() else None
        if SCAN_FLOP.fullmatch(drivers[0].getMaster().getName()):
            return drivers[0].getName()
        if not PASS_THROUGH.fullmatch(drivers[0].getMaster().getName()):
            return None
        net = next(pin for pin in drivers[0].getITerms() if pin.isInputSignal()).getNet()
    return None


base_block, base = load(arguments.base)
eco_block, eco = load(arguments.eco)

# INSTANCES
added = sorted(name for name in eco if name not in base)
removed = sorted(name for name in base if name not in eco)
moved = sorted(name for name in base if name in eco and
               (base[name].getLocation() != eco[name].getLocation() or base[name].getOrient() != eco[name].getOrient()))
percent = 100.0 * len(moved) / len(base)
print(f"base {arguments.base}: {len(base)} instances without fill")
print(f"ECO {arguments.eco}: {len(eco)} instances without fill")
print(f"added {len(added)}, removed {len(removed)}, moved {len(moved)} ({percent:.2f}% of the base, limit {arguments.limit}%)")
for name in moved[:20]:
    print(f"  moved {plain(name)} {base[name].getMaster().getName()} from {base[name].getLocation()} "
          f"to {eco[name].getLocation()}")
failures = []
if percent > arguments.limit:
    failures.append(f"{len(moved)} instances moved, over {arguments.limit}% of {len(base)}")

# NEW FLOPS
sources = {}
flops = [inst for inst in eco.values() if SCAN_FLOP.fullmatch(inst.getMaster().getName())]
for inst in flops:
    sources[scan_source(inst)] = inst
new_flops = [name for name in added if SCAN_FLOP.fullmatch(eco[name].getMaster().getName())]
if not new_flops:
    failures.append("the ECO adds no scan flop")
for name in new_flops:
    flop = eco[name]
    clock = flop.findITerm("CLK").getNet()
    drivers = [pin.getInst() for pin in clock.getITerms() if pin.isOutputSignal()] if clock else []
    leaf = f"{plain(clock.getName())} from {plain(drivers[0].getName())} ({drivers[0].getMaster().getName()}), " \
           f"{sum(1 for pin in clock.getITerms() if pin.isInputSignal())} sinks" if drivers else "none"
    previous = scan_source(flop)
    following = sources.get(name)
    start = previous
    position = 1
    while start in eco:
        start = scan_source(eco[start])
        position += 1
    print(f"new flop {plain(name)} ({flop.getMaster().getName()}) at {flop.getLocation()}")
    print(f"  clock leaf {leaf}")
    print(f"  chain from {plain(str(start))}, position {position}, after {plain(str(previous))} and before "
          f"{plain(following.getName()) if following else 'none'}")
    if not drivers or clock.getSigType() != "CLOCK":
        failures.append(f"{plain(name)} is on no clock tree net")
    if previous is None or following is None or not str(start).startswith("scan_in"):
        failures.append(f"{plain(name)} is not between two flops of a chain")

for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
