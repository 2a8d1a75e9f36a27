import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402

CONTROLS = ["hit_ready", "res_valid", "apb_pready", "apb_pslverr", "scan_out"]
DATA = ["res_data", "apb_prdata"]
RESET_CYCLES = 20  # pclk, about 62 clk cycles
CYCLES = 1400  # clk, after release; the sweep after a core reset takes about 1,030

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", default="build/rse/6_final.v")
parser.add_argument("--work", default="build/scan_sim/four_state")
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()

netlist = gate_sim.Netlist(arguments.netlist)
print(f"netlist {arguments.netlist}: {len(netlist.cells)} instances")
buses = netlist.buses()
for port in ["clk", "pclk", "rst_n", "presetn", "scan_mode", "scan_en"] + CONTROLS + DATA:
    if port not in buses:
        gate_sim.stop(f"the netlist has no port {port}")

# TESTBENCH
# Every flop, latch and SRAM word starts unknown. Both resets are held low from time 0
# and released together on a falling pclk edge, then the outputs are sampled on every
# rising edge of either clock.
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "design.json")) as design:
    periods = {clock["port"]: clock["period_ns"] for clock in json.load(design)["clocks"]}
os.makedirs(arguments.work, exist_ok=True)
samples_path = os.path.join(arguments.work, "samples.txt")
if os.path.exists(samples_path):
    os.remove(samples_path)
initial = {"clk": 1, "pclk": 1, "rst_n": 0, "presetn": 0, "scan_mode": 0, "scan_en": 0}
fields = ", ".join(CONTROLS + DATA)
formats = " ".join(["%b"] * len(CONTROLS + DATA))
testbench = ["`timescale 1ns/1ps", "module four_state_tb;", netlist.instance("dut", initial), "",
             "  reg released = 0;", "  integer file;"]
for clock in ("clk", "pclk"):
    high = round(periods[clock] / 2, 3)
    testbench.append(f"""
  always begin
    #{high} {clock} = 0;
    #{round(periods[clock] - high, 3)} {clock} = 1;
  end

  always @(posedge {clock})
    if (released) $fdisplay(file, "{clock} %0t {formats}", $realtime, {fields});""")
testbench.append(f"""
  initial begin
    file = $fopen("samples.txt", "w");
    repeat ({RESET_CYCLES}) @(negedge pclk);
    rst_n = 1;
    presetn = 1;
    released = 1;
    repeat ({CYCLES}) @(negedge clk);
    $fclose(file);
    $display("four_state_tb: done");
    $finish;
  end
endmodule""")
testbench_path = os.path.join(arguments.work, "four_state_tb.v")
with open(testbench_path, "w") as output:
    output.write("\n".join(testbench) + "\n")

seconds = gate_sim.simulate(os.path.abspath(testbench_path), "four_state_tb", os.path.abspath(arguments.netlist),
                            os.path.abspath(arguments.work), arguments.timeout)

# SAMPLES
if not os.path.isfile(samples_path):
    gate_sim.stop(f"no samples {samples_path}")
counts = {"clk": 0, "pclk": 0}
ready_at = None
unknown = {name: [] for name in CONTROLS}
data_unknown = {name: [] for name in DATA}
with open(samples_path) as samples:
    for line in samples:
        words = line.split()
        if len(words) != 2 + len(CONTROLS + DATA) or words[0] not in counts:
            gate_sim.stop(f"cannot parse sample '{line.strip()}'")
        counts[words[0]] += 1
        time_ns = int(words[1]) / 1000
        values = dict(zip(CONTROLS + DATA, words[2:]))
        if words[0] == "clk" and values["hit_ready"] == "1" and ready_at is None:
            ready_at = counts["clk"]
        for name in CONTROLS:
            if set(values[name]) - set("01"):
                unknown[name].append((time_ns, values[name]))
        for name in DATA:
            data_unknown[name].append(sum(bit not in "01" for bit in values[name]))

expected = {"clk": CYCLES - 1, "pclk": int(CYCLES * periods["clk"] / periods["pclk"]) - 1}
failed = 0
for clock, count in counts.items():
    if count < expected[clock]:
        print(f"FAIL {count} samples on {clock}, at least {expected[clock]} expected")
        failed += 1
for name in CONTROLS:
    if unknown[name]:
        time_ns, value = unknown[name][0]
        print(f"FAIL {name:12s} unknown in {len(unknown[name])} samples, first at {time_ns:.3f} ns ({value}), "
              f"last {unknown[name][-1][1]} at {unknown[name][-1][0]:.3f} ns")
        failed += 1
    else:
        print(f"ok   {name:12s} known in all {sum(counts.values())} samples")
for name in DATA:
    width = buses[name][1] + 1
    worst = max(data_unknown[name], default=width)
    last = data_unknown[name][-1] if data_unknown[name] else width
    print(f"info {name:12s} up to {worst} of {width} bits unknown, {last} in the last sample")

print(f"info hit_ready    first high in clk sample {ready_at if ready_at is not None else '(never)'}")
print(f"reset {RESET_CYCLES} pclk cycles, then {counts['clk']} clk and {counts['pclk']} pclk samples; "
      f"iverilog total {seconds:.0f} s")
checks = len(CONTROLS) + len(counts)
print(f"four_state: {checks - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
