import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))
import make_trace  # noqa: E402

NAME = "lane_tag_wrap"
TOP = "rse_lane_tag_tb"
TESTBENCH = ROOT / "tb" / "rse_lane_tag_tb.sv"
CASE = ROOT / "tests" / "cases" / "lane_tag.hex"


def fail(message):
    print(f"{NAME}: FAIL: {message}")
    sys.exit(1)


def tail(path, count):
    with open(path, errors="replace") as log:
        lines = log.read().splitlines()
    print("\n".join(lines[-count:]))
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("--sources", default=str(ROOT), help="folder that holds the rtl/ of design.json")
parser.add_argument("--work", default=str(ROOT / "build" / "lane_tag"))
parser.add_argument("--timeout", type=int, default=1500, help="seconds for the simulation")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--seed", type=int, default=1, help="Verilator's seed for the unknown start values")
arguments = parser.parse_args()

# INPUTS
design = json.loads((ROOT / "design.json").read_text())
sources = Path(arguments.sources).resolve()
rtl_files = [sources / name for name in design["files"]]
for path in rtl_files + [TESTBENCH, CASE]:
    if not path.is_file():
        fail(f"no file {path}")
if shutil.which("verilator") is None:
    fail("no verilator on the path")

for macro in design["macros"]:
    if not (make_trace.SRAM_MODELS / f"{macro}.v").is_file():
        fail(f"no model {make_trace.SRAM_MODELS / macro}.v")

# The kit's SRAM models print every access, so make_trace's copies with the print flag
# cleared are compiled, together with its model of the clock gate.
work = Path(arguments.work).resolve()
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)
models = make_trace.models(design, rtl_files, work)
for path in models:
    if "parameter VERBOSE = 1" in path.read_text():
        fail(f"{path} still prints every access")

# BUILD
build_log = work / "build.log"
command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
           "--x-assign", "unique", "--top-module", TOP, "-o", TOP, "--Mdir", str(work / "obj"),
           "-j", str(arguments.jobs), *map(str, models + rtl_files + [TESTBENCH])]
print(f"{NAME}: building {TOP} on {sources / 'rtl'}")
start = time.time()
with open(build_log, "w") as log:
    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
built = time.time()
binary = work / "obj" / TOP
if status != 0 or not binary.is_file():
    tail(build_log, 20)
    fail(f"verilator failed (status {status}), see {build_log}")
print(f"{NAME}: built in {built - start:.0f} s")

# RUN
run_log = work / "run.log"
with open(run_log, "w") as log:
    try:
        status = subprocess.run([str(binary), f"+verilator+seed+{arguments.seed}", f"+case={CASE}"], stdout=log,
                                stderr=subprocess.STDOUT, cwd=work, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        tail(run_log, 20)
        fail(f"simulation ran past {arguments.timeout} s, see {run_log}")
finished = time.time()
lines = tail(run_log, 20)
seconds = f"{built - start:.0f} s build, {finished - built:.0f} s simulation"
if status != 0:
    fail(f"simulation ended with status {status} after {seconds}, see {run_log}")
verdicts = [line for line in lines if line.startswith("BENCH ")]
if "BENCH PASS" not in verdicts or any(line.startswith(("BENCH FAIL", "%Error", "ERROR")) for line in lines):
    fail(f"no BENCH PASS from the simulation ({seconds}), see {run_log}")
print(f"{NAME}: PASS ({seconds})")
