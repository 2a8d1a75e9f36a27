import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402

CLOCK_PORTS = {"core_clk": "clk", "apb_clk": "pclk"}
SHIFT_PERIOD = 40.0  # ns, both clocks in the shift mode
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf\w+_\d+")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d\d)_\d+")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+")
OUTPUT_GATE = re.compile(r"scan_out_gate_\d+")
ROW = re.compile(r"\s*(\d+)\s+(\w+)\s+(\d+)\s+(\S+) / (\S+)\s+\(\d+\)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", default="build/rse/6_final.v")
parser.add_argument("chains", nargs="?", default="build/rse/reports/scan_chains.txt")
parser.add_argument("--work", default="build/scan_sim/shift")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=3600)
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# CHAIN REPORT
if not os.path.isfile(arguments.chains):
    gate_sim.stop(f"no chain report {arguments.chains}")
chains = {}
with open(arguments.chains) as report:
    lines = report.read().splitlines()
if not lines or not lines[0].startswith("chain  clock"):
    gate_sim.stop(f"{arguments.chains} has no header")
for line in lines[1:]:
    row = ROW.fullmatch(line)
    if row is None or row.group(2) not in CLOCK_PORTS:
        gate_sim.stop(f"cannot parse '{line}'")
    chains[int(row.group(1))] = {"clock": row.group(2), "length": int(row.group(3)),
                                 "first": row.group(4), "last": row.group(5)}
if sorted(chains) != list(range(9)):
    gate_sim.stop(f"the report lists chains {sorted(chains)}, not 0 to 8")

# NETLIST TRACE
# Each step follows a net through buffers, inverters and assigns to the one scan data
# pin or scan output it reaches. Repair buffers on a flop output also feed logic.
netlist = gate_sim.Netlist(arguments.netlist)
print(f"netlist {arguments.netlist}: {len(netlist.cells)} instances")
sinks = {}
for name, (master, pins) in netlist.cells.items():
    if SCAN_FLOP.fullmatch(master):
        sinks.setdefault(pins.get("SCD"), []).append(("flop", name, False))
    elif BUFFER.fullmatch(master):
        sinks.setdefault(pins.get("A"), []).append(("net", pins.get("X"), False))
    elif OUTPUT_GATE.fullmatch(name) and re.fullmatch(r"sky130_fd_sc_hd__and2_\d+", master):
        # The AND with scan_mode ahead of each scan output passes A in test mode.
        sinks.setdefault(pins.get("A"), []).append(("net", pins.get("X"), False))
    elif INVERTER.fullmatch(master):
        sinks.setdefault(pins.get("A"), []).append(("net", pins.get("Y"), True))
for left, right in netlist.assigns:
    sinks.setdefault(right, []).append(("net", left, False))
buses = netlist.buses()
if buses.get("scan_in", (None, -1))[1] != 8 or buses.get("scan_out", (None, -1))[1] != 8:
    gate_sim.stop("the netlist has no 9-bit scan_in and scan_out")


def next_stop(net):
    """Scan data pins and scan outputs behind net, each with its inversion."""
    stops = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            stops.append(("port", net, inverted))
        for kind, target, inverts in sinks.get(net, []):
            if kind == "flop":
                stops.append(("flop", target, inverted))
            else:
                pending.append((target, inverted != inverts))
    return stops


traced = {}
on_chain = set()
for index, chain in chains.items():
    stops = next_stop(f"scan_in[{index}]")
    order = []
    inverted = False
    while len(stops) == 1 and stops[0][0] == "flop" and stops[0][1] not in on_chain:
        kind, flop, flip = stops[0]
        order.append(flop)
        on_chain.add(flop)
        inverted = inverted != flip
        stops = next_stop(netlist.cells[flop][1].get("Q"))
    if len(stops) != 1 or stops[0][1] != f"scan_out[{index}]":
        fail(f"chain {index} breaks after {len(order)} flops, reaching {[stop[1] for stop in stops][:4]}")
        continue
    traced[index] = (len(order), inverted != stops[0][2])
    if len(order) != chain["length"]:
        fail(f"chain {index} has {len(order)} flops in the netlist, the report says {chain['length']}")
    if (order[0], order[-1]) != (chain["first"], chain["last"]):
        fail(f"chain {index} runs {order[0]} to {order[-1]} in the netlist, the report says "
             f"{chain['first']} to {chain['last']}")
scan_flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.fullmatch(master)}
if scan_flops - on_chain:
    fail(f"{len(scan_flops - on_chain)} scan flops on no chain, for example {sorted(scan_flops - on_chain)[:3]}")

# STIMULUS
# Per chain, a seeded random stream, then ones, then zeros, each at least as long as the
# chain. Every input bit but the last chain length of zeros is seen at the output, and the
# first chain length of outputs is the unknown power-up state.
os.makedirs(arguments.work, exist_ok=True)
streams = {}
domains = {}
for index, chain in chains.items():
    domains.setdefault(CLOCK_PORTS[chain["clock"]], []).append(index)
for clock, members in domains.items():
    cycles = 4 * max(chains[index]["length"] for index in members)
    for index in members:
        length = chains[index]["length"]
        generator = random.Random(arguments.seed * 1000 + index)
        streams[index] = [generator.randint(0, 1) for _ in range(cycles - 3 * length)] + [1] * length + [0] * 2 * length

# TESTBENCH
# Inputs change and outputs are sampled on the falling edge, so sample n follows n shifts.
# Clocks start high so that the clock-gate latches open before the first rising edge.
initial = {"rst_n": 1, "presetn": 1, "scan_mode": 1, "scan_en": 1, "clk": 1, "pclk": 1}
testbench = ["`timescale 1ns/1ps", "module scan_shift_tb;", netlist.instance("dut", initial)]
for clock, members in domains.items():
    cycles = len(streams[members[0]])
    bits = "{" + ", ".join(f"scan_in[{index}]" for index in reversed(members)) + "}"
    outputs = "{" + ", ".join(f"scan_out[{index}]" for index in reversed(members)) + "}"
    with open(os.path.join(arguments.work, f"{clock}_in.mem"), "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(streams[index][cycle]) for index in reversed(members)) + "\n")
    testbench.append(f"""
  always begin
    #{SHIFT_PERIOD / 2} {clock} = 0;
    #{SHIFT_PERIOD / 2} {clock} = 1;
  end

  reg [{len(members) - 1}:0] {clock}_stream [0:{cycles - 1}];
  reg {clock}_done = 0;
  integer {clock}_file, {clock}_cycle;
  initial begin
    $readmemb("{clock}_in.mem", {clock}_stream);
    {clock}_file = $fopen("{clock}_out.txt", "w");
    for ({clock}_cycle = 0; {clock}_cycle < {cycles}; {clock}_cycle = {clock}_cycle + 1) begin
      @(negedge {clock});
      $fdisplay({clock}_file, "%b", {outputs});
      {bits} = {clock}_stream[{clock}_cycle];
    end
    $fclose({clock}_file);
    {clock}_done = 1;
  end""")
testbench.append(f"""
  initial begin
    wait ({" && ".join(f"{clock}_done" for clock in domains)});
    $display("scan_shift_tb: done");
    $finish;
  end
endmodule""")
testbench_path = os.path.join(arguments.work, "scan_shift_tb.v")
with open(testbench_path, "w") as output:
    output.write("\n".join(testbench) + "\n")
for clock in domains:
    if os.path.exists(os.path.join(arguments.work, f"{clock}_out.txt")):
        os.remove(os.path.join(arguments.work, f"{clock}_out.txt"))

seconds = gate_sim.simulate(os.path.abspath(testbench_path), "scan_shift_tb", os.path.abspath(arguments.netlist),
                            os.path.abspath(arguments.work), arguments.timeout)

# COMPARISON
samples = {}
for clock, members in domains.items():
    path = os.path.join(arguments.work, f"{clock}_out.txt")
    if not os.path.isfile(path):
        gate_sim.stop(f"no output {path}")
    with open(path) as output:
        lines = output.read().split()
    cycles = len(streams[members[0]])
    if len(lines) != cycles or not all(len(line) == len(members) for line in lines):
        gate_sim.stop(f"{path} has {len(lines)} samples, not {cycles}")
    for position, index in enumerate(reversed(members)):
        samples[index] = [line[position] for line in lines]

passed = 0
for index, chain in sorted(chains.items()):
    length = chain["length"]
    inverted = traced.get(index, (0, False))[1]
    observed = samples[index][length:]
    expected = [str(bit ^ inverted) for bit in streams[index][:len(observed)]]
    unknown = sum(bit not in "01" for bit in observed)
    wrong = sum(seen != want for seen, want in zip(observed, expected))
    result = "ok"
    if wrong:
        first = next(cycle for cycle, (seen, want) in enumerate(zip(observed, expected)) if seen != want)
        result = f"FAIL, {wrong} bits differ ({unknown} unknown) from shift {first + length}"
    elif traced.get(index, (None,))[0] != length:
        result = "FAIL, netlist trace differs"
    print(f"chain {index}  {chain['clock']:8s}  length {length:4d}  compared {len(observed):5d}  {result}")
    passed += result == "ok"

print(f"iverilog total {seconds:.0f} s")
print(f"scan_shift: {passed} passed, {len(chains) - passed} failed")
sys.exit(1 if failures or passed != len(chains) else 0)
