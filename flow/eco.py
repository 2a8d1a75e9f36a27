import copy
import json
import os
import random
import re
import subprocess
import sys

import odb
import openroad

import leaf_branch
import scan
import wire_type

KEEPOUT_MARGIN = 200  # database units (0.2 um) around a fixed met1 clock wire
PATTERNS = 8192  # random patterns per boundary signal
VARIANTS = 64  # patterns added for each counterexample
STATE_GROUPS = {"ff", "latch", "statetable", "ff_bank", "latch_bank"}
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
CELL = re.compile(r"\s*(\S+)\s+\\?(\S+)\s*\((.*)\)\s*", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
NET = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?)|\d+'[bh]([01])")


def stop(message):
    sys.exit(f"eco: {message}")


# LIBERTY
def read_liberty(paths):
    """Masters with pin directions, output functions, clock pins and whether they hold state."""
    masters = {}
    for path in paths:
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S)
        stack = []
        for group, args, close, attribute, value in LIBERTY_TOKEN.findall(text):
            if close:
                if stack:
                    stack.pop()
                continue
            if group:
                name = args.strip().strip('"')
                stack.append([group, name, None])
                in_cell = any(level[0] == "cell" for level in stack[:-1])
                if group == "cell":
                    current = masters[name] = {"pins": {}, "functions": {}, "clocks": set(), "state": False}
                elif group in STATE_GROUPS and in_cell:
                    current["state"] = True
                elif group == "pin" and in_cell:
                    bus = next((level for level in reversed(stack[:-1]) if level[0] == "bus"), None)
                    stack[-1][2] = expand(name)
                    for pin in stack[-1][2]:
                        current["pins"][pin] = bus[2] if bus else None
                continue
            if not stack:
                continue
            value = value.strip().strip('"')
            level = stack[-1]
            if level[0] == "cell" and attribute == "clock_gating_integrated_cell":
                current["state"] = True
            elif level[0] == "bus" and attribute == "direction":
                level[2] = value
            elif level[0] == "pin" and level[2] is not None:
                for pin in level[2]:
                    if attribute == "direction":
                        current["pins"][pin] = value
                    elif attribute == "function":
                        current["functions"][pin] = value
                    elif attribute == "clock" and value == "true":
                        current["clocks"].add(pin)
    return masters


def expand(name):
    found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not found:
        return [name]
    low, high = sorted((int(found.group(2)), int(found.group(3))))
    return [f"{found.group(1)}[{index}]" for index in range(low, high + 1)]


def is_logic(cell):
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    return not cell["state"] and bool(outputs) and all(pin in cell["functions"] for pin in outputs)


def inputs_of(cell):
    return sorted(pin for pin, direction in cell["pins"].items() if direction == "input")


# NETLISTS
class Netlist:
    """A flat gate-level module as Yosys writes it: port bits, and cells with the net of each pin."""

    def __init__(self, path, library):
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        aliases = {}
        for statement in body.split(";"):
            words = statement.split()
            if not words or words[0] == "wire":
                continue
            if words[0] in ("input", "output"):
                found = re.fullmatch(r"\w+\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", " ".join(words))
                names = [found.group(3)]
                if found.group(1) is not None:
                    low, high = sorted((int(found.group(1)), int(found.group(2))))
                    names = [f"{found.group(3)}[{index}]" for index in range(low, high + 1)]
                (self.inputs if words[0] == "input" else self.outputs).extend(names)
            elif words[0] == "assign":
                left, right = statement.split("assign", 1)[1].split("=")
                aliases[net_names(left)[0]] = net_names(right)[0]
            else:
                found = CELL.fullmatch(statement)
                if found is None or found.group(1) not in library:
                    stop(f"{path}: cannot read '{' '.join(words)[:100]}'")
                pins = {}
                for pin, expression in PIN.findall(found.group(3)):
                    nets = net_names(expression)
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{index}]"] = net
                self.cells[found.group(2)] = (found.group(1), pins)

        def resolve(net):
            while net in aliases:
                net = aliases[net]
            return net

        for _, pins in self.cells.values():
            for pin in pins:
                pins[pin] = resolve(pins[pin])
        self.output_nets = {port: resolve(port) for port in self.outputs}


def net_names(expression):
    names = []
    for escaped, plain, constant in NET.findall(expression + " "):
        names.append(escaped or re.sub(r"\s+", "", plain) or f"1'{constant}")
    return names


def endpoints(netlist, library):
    """Inputs of registers, clock gates and macros, except their clocks, and output ports."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        cell = library[master]
        if is_logic(cell):
            continue
        for pin, net in pins.items():
            if cell["pins"].get(pin) == "input" and pin not in cell["clocks"]:
                found[(name, pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = netlist.output_nets[port]
    return found


class Model:
    """Signatures under random patterns and structural hashes of the nets of a netlist.

    Signals at the cone boundary (register and macro outputs, input ports) take the same
    patterns in both netlists, since they are keyed by name.
    """

    def __init__(self, netlist, library, extra):
        self.netlist = netlist
        self.library = library
        self.extra = extra  # per boundary key, the bits of each counterexample so far
        self.width = PATTERNS + len(next(iter(extra.values()), ""))
        self.mask = (1 << self.width) - 1
        self.drivers = {}
        self.boundary = {port: "port:" + port for port in netlist.inputs}
        for name, (master, pins) in netlist.cells.items():
            cell = library[master]
            for pin, net in pins.items():
                if net is not None and cell["pins"].get(pin) == "output":
                    if is_logic(cell):
                        self.drivers[net] = (name, pin)
                    else:
                        self.boundary[net] = f"{name}/{pin}"
        self.signature = {"1'0": 0, "1'1": self.mask}
        self.structure = {"1'0": "0", "1'1": "1"}
        self.functions = {}

    def leaf(self, key):
        bits = random.Random(key).getrandbits(PATTERNS)
        for index, bit in enumerate(self.extra.get(key, "")):
            bits |= int(bit) << (PATTERNS + index)
        return bits

    def evaluate(self, net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.signature:
                stack.pop()
            elif net in self.boundary:
                self.signature[net] = self.leaf(self.boundary[net])
                self.structure[net] = hash(self.boundary[net])
                stack.pop()
            elif net not in self.drivers:
                stop(f"{self.netlist.path}: net {net} has no driver")
            else:
                name, pin = self.drivers[net]
                master, pins = self.netlist.cells[name]
                inputs = inputs_of(self.library[master])
                missing = [pins[each] for each in inputs if pins[each] not in self.signature]
                if missing:
                    stack.extend(missing)
                    continue
                function = self.library[master]["functions"][pin]
                self.signature[net] = self.compiled(function)({each: self.signature[pins[each]] for each in inputs},
                                                              self.mask)
                # A buffer is transparent to the structure, so that inserted buffers do not count.
                single = re.fullmatch(r"\(?\s*(\w+)\s*\)?", function)
                if single and single.group(1) in inputs:
                    self.structure[net] = self.structure[pins[single.group(1)]]
                else:
                    self.structure[net] = hash((function, tuple(self.structure[pins[each]] for each in inputs)))
                stack.pop()
        return self.signature[net]

    def compiled(self, function):
        if function not in self.functions:
            self.functions[function] = eval(f"lambda v, m: ({python_expression(function)}) & m")
        return self.functions[function]

    def cone(self, nets):
        """Logic cells in the fan-in of nets, up to registers, macros, ports and constants."""
        cells = {}
        stack = [net for net in nets if net is not None]
        while stack:
            net = stack.pop()
            if net in self.boundary or net not in self.drivers:
                continue
            name, _ = self.drivers[net]
            if name in cells:
                continue
            master, pins = self.netlist.cells[name]
            cells[name] = master
            stack.extend(pins.get(pin) for pin in inputs_of(self.library[master]))
        return list(cells)


def python_expression(function):
    if function.strip() in ("0", "1"):
        return "m" if function.strip() == "1" else "0"
    expression = re.sub(r"[A-Za-z_]\w*", lambda found: f"v[{found.group(0)!r}]", function)
    return expression.replace("!", "~").replace("+", "|").replace("*", "&")


# COMPARISON
def compare(base, eco, library, work, extra=None):
    """Endpoints whose function over the boundary signals differs, and the registers only the ECO has."""
    base_ends = endpoints(base, library)
    eco_ends = endpoints(eco, library)
    gone = sorted(key for key in base_ends if key not in eco_ends)
    if gone:
        stop(f"{len(gone)} endpoints of the base are not in the ECO netlist, for example {gone[:3]}")
    for name, (master, _) in base.cells.items():
        if not is_logic(library[master]) and eco.cells[name][0] != master:
            stop(f"{name} is {master} in the base and {eco.cells[name][0]} in the ECO netlist")
    new_cells = sorted(name for name, (master, _) in eco.cells.items()
                       if name not in base.cells and not is_logic(library[master]))
    new_ends = [key for key in eco_ends if key not in base_ends]
    if any(key[0] not in new_cells for key in new_ends):
        stop("an endpoint is new while its cell is not")

    # SIGNATURES
    # Equal structure is equal function. Different signatures are a change. The rest is
    # proved by ABC, and each counterexample joins the patterns until the proof holds.
    extra = dict(extra or {})
    round_number = 0
    while True:
        base_model = Model(base, library, extra)
        eco_model = Model(eco, library, extra)
        changed, unproved, same = [], [], 0
        for key, net in eco_ends.items():
            if key in new_ends:
                continue
            old = base_ends[key]
            if (old is None) != (net is None):
                changed.append(key)
                continue
            if net is None:
                same += 1
                continue
            if base_model.evaluate(old) != eco_model.evaluate(net):
                changed.append(key)
            elif base_model.structure[old] == eco_model.structure[net]:
                same += 1
            else:
                unproved.append(key)
        print(f"eco: round {round_number}: {same} endpoints of equal structure, {len(changed)} changed, "
              f"{len(unproved)} left to prove")
        if not unproved:
            break
        pattern = prove(base_model, eco_model, [(base_ends[key], eco_ends[key]) for key in unproved], work)
        if pattern is None:
            break
        # Patterns near the counterexample tend to show the other endpoints of the same
        # change, so a few variants with some bits flipped join it.
        length = len(next(iter(extra.values()), ""))
        generator = random.Random(round_number)
        variants = [pattern] + [{key: str(int(value) ^ (generator.random() < 0.1)) for key, value in pattern.items()}
                                for _ in range(VARIANTS - 1)]
        for key in set(extra) | set(pattern):
            extra[key] = extra.get(key, "0" * length) + "".join(variant.get(key, "0") for variant in variants)
        round_number += 1
    return sorted(changed), sorted(new_ends), new_cells, same, len(unproved), extra


def prove(base_model, eco_model, pairs, work):
    """None if every pair of nets is equal, else a counterexample by boundary key."""
    keys = {}
    for model, nets in ((base_model, [pair[0] for pair in pairs]), (eco_model, [pair[1] for pair in pairs])):
        for name in model.cone(nets):
            master, pins = model.netlist.cells[name]
            for pin in inputs_of(model.library[master]):
                if pins[pin] in model.boundary:
                    keys.setdefault(model.boundary[pins[pin]], f"k{len(keys)}")
        for net in nets:
            if net in model.boundary:
                keys.setdefault(model.boundary[net], f"k{len(keys)}")
    files = []
    for side, model, nets in (("base", base_model, [pair[0] for pair in pairs]),
                              ("eco", eco_model, [pair[1] for pair in pairs])):
        path = os.path.join(work, f"cones_{side}.blif")
        write_blif(model, nets, keys, path)
        files.append(path)
    command = ["yosys-abc", "-c", f"cec -T 900 {files[0]} {files[1]}"]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, "cec.log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if "Networks are equivalent" in result.stdout:
        return None
    # The full counterexample is on the INPUT line. The shorter pattern after it leaves out
    # inputs that only the second network reads.
    found = re.search(r"^INPUT:(.*?)OUTPUT:", result.stdout, re.M | re.S)
    if "NOT EQUIVALENT" not in result.stdout or found is None:
        stop(f"ABC did not decide the equivalence of {len(pairs)} endpoints, see {work}/cec.log")
    names = {value: key for key, value in keys.items()}
    return {names[name]: value for name, value in re.findall(r"(k\d+) = 1'h([01])", found.group(1))}


def write_blif(model, nets, keys, path):
    names = {}

    def name_of(net):
        if net in ("1'0", "1'1"):
            return "constant" + net[-1]
        if net in model.boundary:
            return keys[model.boundary[net]]
        return names.setdefault(net, f"n{len(names)}")

    lines = [".model cones", ".inputs " + " ".join(sorted(keys.values())),
             ".outputs " + " ".join(f"e{index}" for index in range(len(nets))),
             ".names constant0", ".names constant1", "1"]
    for name in model.cone(nets):
        master, pins = model.netlist.cells[name]
        cell = model.library[master]
        inputs = inputs_of(cell)
        for pin, function in cell["functions"].items():
            if pins.get(pin) is None:
                continue
            evaluate = eval(f"lambda v, m: ({python_expression(function)}) & m")
            lines.append(".names " + " ".join([name_of(pins[each]) for each in inputs] + [name_of(pins[pin])]))
            for row in range(1 << len(inputs)):
                values = {each: (row >> index) & 1 for index, each in enumerate(inputs)}
                if evaluate(values, 1):
                    lines.append("".join(str(values[each]) for each in inputs) + (" 1" if inputs else "1"))
    for index, net in enumerate(nets):
        lines.append(f".names {name_of(net)} e{index}\n1 1")
    with open(path, "w") as target:
        target.write("\n".join(lines + [".end"]) + "\n")


# SPLICES
# A splice rewrites a function of the base at its cut: every base net that carries the cut
# (in either polarity) hands its loads to the patch logic, which reads the cut and gives
# the changed value. The base logic after the cut stays in place.
def read_splice(path):
    with open(path) as source:
        spec = json.load(source)
    for key in ("module", "source", "units", "cut", "inputs"):
        if key not in spec:
            stop(f"{path}: no '{key}'")
    return spec


def register_output(netlist, unit, name, bit):
    for cell in (f"{unit}.{name}[{bit}]_reg", f"{unit}.{name}_reg"):
        if cell in netlist.cells:
            return f"{cell}/Q"
    stop(f"no register {unit}.{name} in {netlist.path}")


def cut_signature(model, spec, unit, bit):
    function = spec["cut"]["function"]
    names = set(re.findall(r"[A-Za-z_]\w*", function))
    values = {name: model.leaf(register_output(model.netlist, unit, name, bit)) for name in names}
    value = eval(re.sub(r"[A-Za-z_]\w*", lambda found: f"v[{found.group(0)!r}]", function), {}, {"v": values})
    return value & model.mask


def synthesize_splice(spec, polarity, outputs, library_path, dont_use, work, library):
    """The patch module behind a wrapper that takes each cut bit in the polarity found in the base."""
    cut = spec["cut"]
    width = cut["width"]
    tag = "".join(str(bit) for bit in polarity) + "_" + "".join(f"{bit}{sign}" for bit, sign in outputs)
    wrapper = os.path.join(work, f"splice_{tag}.sv")
    netlist = os.path.join(work, f"splice_{tag}.v")
    ports = [f"input logic cut_{bit}" for bit in range(width)] + [f"input logic {name}" for name in spec["inputs"]]
    ports += [f"output logic out_{bit}_{sign}" for bit, sign in outputs]
    mask = "".join(str(bit) for bit in reversed(polarity))
    body = [f"module splice_wrapper (\n  " + ",\n  ".join(ports) + "\n);",
            f"  logic [{width - 1}:0] cut_value;",
            f"  logic [{width - 1}:0] patched;",
            f"  assign cut_value = {{{', '.join(f'cut_{bit}' for bit in reversed(range(width)))}}} ^ {width}'b{mask};",
            f"  {spec['module']} patch (.{cut['input']}(cut_value), "
            + "".join(f".{name}({name}), " for name in spec["inputs"]) + f".{cut['output']}(patched));"]
    body += [f"  assign out_{bit}_{sign} = {'~' if sign == 'n' else ''}patched[{bit}];" for bit, sign in outputs]
    with open(wrapper, "w") as target:
        target.write("\n".join(body + ["endmodule"]) + "\n")
    script = "; ".join([
        f"read_liberty -lib {library_path}",
        f"read_slang --top splice_wrapper {spec['source']} {wrapper}",
        "hierarchy -check -top splice_wrapper",
        "synth -flatten -top splice_wrapper -noabc",
        f"abc -liberty {library_path} " + " ".join(f"-dont_use {pattern}" for pattern in dont_use) + " -D 500",
        "opt_clean -purge",
        "hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO",
        "splitnets -ports",
        f"write_verilog -noattr -noexpr -nohex -nodec {netlist}"])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    with open(os.path.join(work, f"splice_{tag}.log"), "w") as log:
        log.write(script + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        stop(f"synthesis of the splice failed, see {work}/splice_{tag}.log")
    return Netlist(netlist, library)


class Plan:
    """The changes to the base netlist: new cells, loads moved to new nets and endpoints driven anew.

    A net is ("base", name) for a net of the base netlist or ("new", key) for a net the plan adds.
    """

    def __init__(self, base, eco, library, extra):
        self.base = base
        self.eco = eco
        self.library = library
        self.base_model = Model(base, library, extra)
        self.eco_model = Model(eco, library, extra)
        self.cells = {}
        self.purpose = {}
        self.moves = []
        self.ends = {}
        self.registers = []
        self.reused = []
        self.notes = []
        self.count = 0
        self.loads = {}
        for name, (master, pins) in base.cells.items():
            cell = library[master]
            for pin, net in pins.items():
                if net is not None and cell["pins"].get(pin) == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        self.index = {}
        for net in list(self.base_model.drivers) + list(self.base_model.boundary):
            self.index.setdefault(self.base_model.evaluate(net), []).append(net)
        self.tainted = set()
        self.memo = {}
        self.available = lambda net: True
        self.banned = set()

    def new_cell(self, unit, master, pins, purpose):
        while True:
            self.count += 1
            name = f"{unit}.eco_{self.count}" if unit else f"eco_{self.count}"
            if name not in self.base.cells and name not in self.eco.cells:
                break
        self.cells[name] = (master, pins)
        self.purpose[name] = purpose
        return name

    def base_net(self, key):
        """The base net behind a boundary key (register output or input port)."""
        if key.startswith("port:"):
            return key[5:] if key[5:] in self.base.inputs else None
        cell, pin = key.rsplit("/", 1)
        if cell not in self.base.cells:
            return None
        return self.base.cells[cell][1].get(pin)

    # SPLICE
    def splice(self, spec, synthesize):
        mask = self.base_model.mask
        for unit in spec["units"]:
            width = spec["cut"]["width"]
            found = []
            for bit in range(width):
                value = cut_signature(self.base_model, spec, unit, bit)
                nets = [(net, "p") for net in self.index.get(value, [])] + \
                    [(net, "n") for net in self.index.get(~value & mask, [])]
                if not nets:
                    return f"{unit}: no base net carries bit {bit} of the cut"
                found.append(nets)

            # The patch reads each bit from the net nearest the registers: one that no other
            # net of the same bit feeds.
            sources, polarity = [], []
            for nets in found:
                names = {net for net, _ in nets}
                upstream = [(net, sign) for net, sign in nets if not (names - {net}) & self.fanin_nets([net])]
                net, sign = (upstream or nets)[0]
                sources.append(net)
                polarity.append(1 if sign == "n" else 0)
            outputs = sorted({(bit, sign) for bit, nets in enumerate(found) for net, sign in nets
                              if any(load for load in self.loads.get(net, []))})
            patch = synthesize(spec, polarity, outputs)

            refs = {f"cut_{bit}": ("base", net) for bit, net in enumerate(sources)}
            for name, key in spec["inputs"].items():
                key = key.format(unit=unit)
                net = self.base_net(key)
                refs[name] = ("base", net) if net is not None else ("new", "reg:" + key)
            local = {}
            for port in patch.inputs:
                local[port] = refs[port]
            for cell, (master, pins) in sorted(patch.cells.items()):
                for pin, net in pins.items():
                    if net not in local:
                        local[net] = ("new", f"{unit}:{cell}:{net}")
            for cell, (master, pins) in sorted(patch.cells.items()):
                self.new_cell(unit, master, {pin: local[net] for pin, net in pins.items()}, "splice")
            for bit, nets in enumerate(found):
                for net, sign in nets:
                    if (bit, sign) in outputs and self.loads.get(net):
                        self.moves.append((net, local[patch.output_nets[f"out_{bit}_{sign}"]]))
                        self.tainted |= self.fanout_nets(net)
            self.notes.append(f"{unit}: cut of {width} bits read from {len(sources)} nets, "
                              f"{sum(len(nets) for nets in found)} nets hand over their loads, "
                              f"{len(patch.cells)} patch cells")
        return None

    def fanin_nets(self, nets):
        found = set()
        for cell in self.base_model.cone(nets):
            master, pins = self.base.cells[cell]
            found |= {pins[pin] for pin in inputs_of(self.library[master])}
        return found

    def fanout_nets(self, net):
        found = set()
        pending = [net]
        while pending:
            here = pending.pop()
            if here in found:
                continue
            found.add(here)
            for cell, _ in self.loads.get(here, []):
                master, pins = self.base.cells[cell]
                if is_logic(self.library[master]):
                    pending += [pins[pin] for pin, direction in self.library[master]["pins"].items()
                                if direction == "output" and pins.get(pin) is not None]
        return found

    # CONE COPY
    # An ECO net whose function some base net already has is taken from the base, unless the
    # splice may have changed that net. Otherwise its driver is copied.
    def realize(self, net, unit, purpose, reuse=True):
        if (net, reuse) in self.memo:
            return self.memo[(net, reuse)]
        if net in ("1'0", "1'1"):
            stop(f"a cell pin is tied to the constant {net}; a tie cell is expected")
        model = self.eco_model
        if net in model.boundary:
            key = model.boundary[net]
            base = self.base_net(key)
            ref = ("base", base) if base is not None else ("new", "reg:" + key)
        else:
            ref = None
            if reuse:
                value = model.evaluate(net)
                same = [each for each in self.index.get(value, [])
                        if each not in self.tainted and self.available(each) and (each, net) not in self.banned]
                if same:
                    ref = ("base", same[0])
                    self.reused.append((same[0], net))
            if ref is None:
                cell, _ = model.drivers[net]
                master, pins = self.eco.cells[cell]
                outputs = {pin: ("new", f"eco:{each}") for pin, each in pins.items()
                           if each is not None and self.library[master]["pins"].get(pin) == "output"}
                for pin, each in outputs.items():
                    self.memo[(pins[pin], reuse)] = each
                connected = dict(outputs)
                for pin in inputs_of(self.library[master]):
                    connected[pin] = self.realize(pins[pin], unit, purpose, reuse)
                self.new_cell(unit, master, connected, purpose)
                ref = self.memo[(net, reuse)]
        self.memo[(net, reuse)] = ref
        return ref

    def drive(self, cell, pin, eco_net, purpose, reuse=True):
        unit = cell.rsplit(".", 1)[0] if "." in cell else ""
        self.ends[(cell, pin)] = self.realize(eco_net, unit, purpose, reuse)

    def add_register(self, name):
        master, pins = self.eco.cells[name]
        self.registers.append(name)
        for pin, net in pins.items():
            if pin in self.library[master]["clocks"] or net is None:
                continue
            if self.library[master]["pins"].get(pin) == "input":
                self.drive(name, pin, net, "new register")

    # NETLIST
    def patched(self):
        def name_of(ref):
            return ref[1] if ref[0] == "base" else "eco:" + ref[1]

        cells = {name: (master, dict(pins)) for name, (master, pins) in self.base.cells.items()}
        for net, ref in self.moves:
            for cell, pin in self.loads.get(net, []):
                cells[cell][1][pin] = name_of(ref)
        for name in self.registers:
            master, pins = self.eco.cells[name]
            cells[name] = (master, {pin: (each if pin in self.library[master]["clocks"] else
                                          "eco:reg:" + f"{name}/{pin}")
                                    for pin, each in pins.items() if each is not None})
        for (cell, pin), ref in self.ends.items():
            cells[cell][1][pin] = name_of(ref)
        for name, (master, pins) in self.cells.items():
            cells[name] = (master, {pin: name_of(ref) for pin, ref in pins.items()})
        netlist = copy.copy(self.base)
        netlist.path = "the base netlist with the ECO plan"
        netlist.cells = cells
        moved = {net: name_of(ref) for net, ref in self.moves}
        netlist.output_nets = {port: moved.get(net, net) for port, net in self.base.output_nets.items()}
        return netlist


def plan_patch(base, eco, library, changed, new_ends, new_cells, spec, synthesize, work, available):
    """A plan whose patched netlist the comparison finds equal to the ECO netlist."""
    extra = {}
    fallback = []
    banned = set()

    def build(attempt):
        plan = Plan(base, eco, library, extra)
        plan.available = available
        plan.banned = banned
        if spec is not None:
            problem = plan.splice(spec, synthesize)
            if problem:
                plan = Plan(base, eco, library, extra)
                plan.available = available
                plan.banned = banned
                plan.notes.append(f"splice not used: {problem}")
        for name in new_cells:
            plan.add_register(name)
        for cell, pin in fallback:
            plan.drive(cell, pin, eco.cells[cell][1][pin], "cone copy", reuse=attempt < 4)
        return plan

    for attempt in range(6):
        # Signatures only suggest a reused net. Each is proved, and a pair that ABC refutes
        # is barred before the plan is built again.
        plan = build(attempt)
        while plan.reused:
            pattern = prove(plan.base_model, plan.eco_model, plan.reused, work)
            if pattern is None:
                break
            single = {key: value for key, value in pattern.items()}
            base_model = Model(base, library, single)
            eco_model = Model(eco, library, single)
            refuted = {(old, new) for old, new in plan.reused
                       if base_model.evaluate(old) >> PATTERNS != eco_model.evaluate(new) >> PATTERNS}
            if not refuted:
                stop("ABC refuted a reused net that its counterexample does not show")
            banned |= refuted
            plan = build(attempt)
        left, new, _, same, proved, extra = compare(plan.patched(), eco, library, work, extra)
        print(f"eco: plan {attempt}: {len(plan.cells)} new cells, {len(left)} endpoints still differ "
              + " ".join(f"{cell}/{pin}" for cell, pin in left[:4]))
        if new:
            stop(f"the plan leaves {len(new)} endpoints of new registers unconnected")
        if not left:
            plan.notes.append(f"plan {attempt} proved: {same} endpoints of equal structure and "
                              f"{proved} proved equal by ABC against the ECO netlist, {len(plan.reused)} "
                              f"reused base nets proved, {len(banned)} candidates refuted")
            return plan, fallback
        # An endpoint that still differs after new patterns have been tried gets its cone
        # copied from the ECO netlist.
        if attempt >= 1:
            fallback = sorted(set(fallback) | {key for key in left if key[0] not in new_cells})
    stop(f"no plan matches the ECO netlist; {len(left)} endpoints differ, for example {left[:3]}")


# DATABASE
def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def find_port(block, name):
    return block.findBTerm(name) or block.findBTerm(db_name(name))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Patch:
    """Edits on the routed database, and every net whose pins change."""

    def __init__(self, block, library):
        self.block = block
        self.db = block.getDataBase()
        self.library = library
        self.touched = set()
        self.added = []
        self.removed = []
        self.diodes = []
        self.count = 0

    def is_buffer(self, inst):
        cell = self.library.get(inst.getMaster().getName())
        if cell is None or not is_logic(cell) or len(inputs_of(cell)) != 1 or len(cell["functions"]) != 1:
            return False
        function = next(iter(cell["functions"].values()))
        return re.fullmatch(r"\(?\s*(\w+)\s*\)?", function) is not None

    def is_inverter(self, inst):
        cell = self.library.get(inst.getMaster().getName())
        if cell is None or not is_logic(cell) or len(inputs_of(cell)) != 1 or len(cell["functions"]) != 1:
            return False
        return re.fullmatch(r"\(?\s*!\s*(\w+)\s*\)?", next(iter(cell["functions"].values()))) is not None

    def new_name(self, unit, kind, finder):
        while True:
            self.count += 1
            name = db_name(f"{unit}.eco_{kind}_{self.count}" if unit else f"eco_{kind}_{self.count}")
            if finder(name) is None:
                return name

    def new_net(self, unit):
        net = odb.dbNet_create(self.block, self.new_name(unit, "net", self.block.findNet))
        self.touched.add(net.getName())
        return net

    def connect(self, iterm, net):
        old = iterm.getNet()
        if old is not None:
            self.touched.add(old.getName())
            iterm.disconnect()
        iterm.connect(net)
        self.touched.add(net.getName())
        return old

    def net_of(self, iterm, unit=""):
        if iterm.getNet() is None:
            iterm.connect(self.new_net(unit))
        return iterm.getNet()

    def attach_point(self, iterm):
        """The input pin from which buffers feed this pin alone (macro drivers, hold delays)."""
        while True:
            net = iterm.getNet()
            if net is None or net.getSigType() == "CLOCK" or net.getBTerms():
                return iterm
            loads = [load for load in net.getITerms() if load.isInputSignal() and not is_diode(load.getInst())]
            drivers = [driver for driver in net.getITerms() if driver.isOutputSignal()]
            if len(loads) != 1 or len(drivers) != 1 or not self.is_buffer(drivers[0].getInst()):
                return iterm
            driver = drivers[0].getInst()
            iterm = next(pin for pin in driver.getITerms() if pin.isInputSignal())

    def source_net(self, iterm, unit):
        """The net after the buffers that this driver alone feeds (the SRAM read-data buffers)."""
        net = self.net_of(iterm, unit)
        while not net.getBTerms() and net.getSigType() == "SIGNAL":
            loads = [load for load in net.getITerms() if load.isInputSignal() and not is_diode(load.getInst())]
            if len(loads) != 1 or not self.is_buffer(loads[0].getInst()):
                break
            output = next(pin for pin in loads[0].getInst().getITerms() if pin.isOutputSignal())
            if output.getNet() is None:
                break
            net = output.getNet()
        return net

    def sweep(self, net_names):
        """Removes logic that drives nothing any more. Diodes on its nets are set aside."""
        pending = list(net_names)
        while pending:
            net = self.block.findNet(pending.pop())
            if net is None or net.getBTerms() or net.getSigType() in ("CLOCK", "POWER", "GROUND"):
                continue
            if any(load.isInputSignal() and not is_diode(load.getInst()) for load in net.getITerms()):
                continue
            drivers = [driver.getInst() for driver in net.getITerms() if driver.isOutputSignal()]
            if len(drivers) > 1:
                continue
            if drivers:
                inst = drivers[0]
                cell = self.library.get(inst.getMaster().getName())
                if cell is None or not is_logic(cell) or inst.isFixed():
                    continue
                outputs = [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet()]
                if any(other.getName() != net.getName() and any(load.isInputSignal() for load in other.getITerms())
                       for other in outputs):
                    continue
                if any(pin.getNet() is not None and pin.getNet().getSigType() == "CLOCK" for pin in inst.getITerms()):
                    continue
                for pin in inst.getITerms():
                    if pin.isInputSignal() and pin.getNet() is not None and pin.getNet().getSigType() == "SIGNAL":
                        pending.append(pin.getNet().getName())
                        self.touched.add(pin.getNet().getName())
                self.removed.append((plain(inst.getName()), inst.getMaster().getName()))
                odb.dbInst_destroy(inst)
                nets = [other for other in outputs if other.getName() != net.getName()] + [net]
            else:
                nets = [net]
            for dead in nets:
                for load in list(dead.getITerms()):
                    load.disconnect()
                    self.diodes.append(load.getInst().getName())
                self.touched.discard(dead.getName())
                odb.dbNet_destroy(dead)


def is_diode(inst):
    return "diode" in inst.getMaster().getName()


def tcl(design, command):
    """Runs a Tcl command and stops on its error, which evalTclString only returns as text."""
    status = design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_result]")
    result = design.evalTclString("set ::eco_result")
    if status != "0":
        stop(f"'{command}' failed: {result}")
    return result


def main():
    work = os.environ["WORK_DIR"]
    reports = os.environ["REPORTS_DIR"]
    os.makedirs(work, exist_ok=True)
    tech = openroad.Tech()
    design = openroad.Design(tech)
    tcl(design, "source $::env(FLOW_DIR)/open.tcl")
    if os.environ.get("THREADS"):
        tcl(design, f"set_thread_count {int(os.environ['THREADS'])}")
    block = tech.getDB().getChip().getBlock()
    liberty = [tcl(design, "set corner_libs($slow_corner)")] + tcl(design, "join $sram_libs").split()
    library = read_liberty(liberty)

    # COMPARISON
    base = Netlist(os.environ["BASE_NETLIST"], library)
    eco = Netlist(os.environ["ECO_NETLIST"], library)
    changed, new_ends, new_cells, same, unproved, _ = compare(base, eco, library, work)
    eco_model = Model(eco, library, {})
    lines = [f"base netlist {base.path}: {len(base.cells)} cells",
             f"ECO netlist {eco.path}: {len(eco.cells)} cells",
             f"endpoints: {same} of equal structure, {unproved} proved equal by ABC, {len(changed)} changed, "
             f"{len(new_ends)} on new registers"]
    lines += [f"changed {name}/{pin}" for name, pin in changed]
    lines += [f"new register {name} ({eco.cells[name][0]})" for name in new_cells]
    if not changed and not new_cells:
        stop("the netlists do not differ")

    # PLAN
    # The splice and the new registers' input cones, checked against the ECO netlist
    # before the database is touched.
    def available(net):
        driver = plan_model_drivers.get(net)
        return driver is None or block.findInst(db_name(driver[0])) is not None

    plan_model_drivers = Model(base, library, {}).drivers
    spec = read_splice(os.environ["ECO_SPLICE"]) if os.environ.get("ECO_SPLICE") else None
    slow_lib = tcl(design, "set corner_libs($slow_corner)")
    dont_use = tcl(design, "join $dont_use_cells").split()
    dont_use += ["sky130_fd_sc_hd__dlygate*", "sky130_fd_sc_hd__dlymetal*", "sky130_fd_sc_hd__clkdlybuf*"]
    splices = {}

    def synthesize(spec, polarity, outputs):
        key = (tuple(polarity), tuple(outputs))
        if key not in splices:
            splices[key] = synthesize_splice(spec, polarity, outputs, slow_lib, dont_use, work, library)
        return splices[key]

    plan, fallback = plan_patch(base, eco, library, changed, new_ends, new_cells, spec, synthesize, work, available)
    lines += plan.notes
    lines += [f"cone copied for {cell}/{pin}: the splice and the reused nets left it different from the "
              f"ECO netlist" for cell, pin in fallback]

    patch = Patch(block, library)
    before = {inst.getName(): (inst.getMaster().getName(), inst.getLocation()) for inst in block.getInsts()}

    # NEW REGISTERS
    # Each is the scan twin of its synthesized flop, beside the registers that load it, on
    # the nearest core clock leaf with spare fanout and between two neighbours of a chain.
    chains = trace_chains(block, patch)
    leaves = clock_leaves(block)
    biggest = max(len(sinks) for sinks in leaves.values())
    for name in new_cells:
        master, pins = eco.cells[name]
        twin = scan.scan_master_name(master)
        if twin is None or pins.get("CLK") != "clk":
            stop(f"new register {name} is {master} on {pins.get('CLK')}, not a flop on clk")
        fanin = [pins[pin] for pin in inputs_of(library[master]) if pin != "CLK"]
        for cell in eco_model.cone(fanin):
            fanin += [eco.cells[cell][1][pin] for pin in inputs_of(library[eco.cells[cell][0]])]
        sources = []
        for net in fanin:
            driver = eco_model.boundary.get(net, "")
            inst = block.findInst(db_name(driver.split("/")[0])) if "/" in driver else None
            if inst is not None and scan.is_scan_flop(inst):
                sources.append(centre(inst.getBBox()))
        if not sources:
            stop(f"new register {name} has no register in its fan-in to be placed beside")
        target = (sum(x for x, _ in sources) / len(sources), sum(y for _, y in sources) / len(sources))

        # A leaf of one sink is a repair buffer for that pin's slew, not a tree leaf.
        spare = [net for net, sinks in leaves.items() if 1 < len(sinks) < biggest]
        leaf = min(spare, key=lambda net: distance(target, centre(leaf_driver(block, net).getBBox())))
        pairs = [(chain, index) for chain, order in chains.items() if chain < scan.CORE_CHAINS
                 for index in range(len(order) - 1)
                 if not re.search(r"sync\.stage1(_reg)?$", plain(order[index].getName()))]
        chain, index = min(pairs, key=lambda pair: sum(
            distance(target, centre(chains[pair[0]][pair[1] + step].getBBox())) for step in (0, 1)))
        previous, following = chains[chain][index], chains[chain][index + 1]

        flop = odb.dbInst_create(block, patch.db.findMaster(twin), db_name(name))
        flop.setLocation(int(target[0]), int(target[1]))
        flop.setPlacementStatus("PLACED")
        patch.added.append(flop)
        patch.connect(flop.findITerm("CLK"), block.findNet(leaf))
        patch.connect(flop.findITerm("SCE"), previous.findITerm("SCE").getNet())
        patch.connect(flop.findITerm("SCD"), following.findITerm("SCD").getNet())
        patch.connect(following.findITerm("SCD"), patch.net_of(flop.findITerm("Q"), name.rsplit(".", 1)[0]))
        chains[chain].insert(index + 1, flop)
        lines.append(f"new register {name}: clock leaf {plain(leaf)} ({len(leaves[leaf])} sinks before, "
                     f"largest leaf {biggest}), chain {chain} between {plain(previous.getName())} and "
                     f"{plain(following.getName())}")

    # PATCH
    # Loads of the cut nets move first, so that the patch cells that read those nets keep
    # their own pins.
    nets = {}

    def db_net(ref, unit):
        if ref in nets:
            return nets[ref]
        kind, key = ref
        if kind == "new" and key.startswith("reg:"):
            cell, pin = key[4:].rsplit("/", 1)
            nets[ref] = patch.net_of(block.findInst(db_name(cell)).findITerm(pin), unit)
        elif kind == "new":
            nets[ref] = patch.new_net(unit)
        else:
            driver = plan.base_model.boundary.get(key)
            if driver is not None and driver.startswith("port:"):
                port = find_port(block, driver[5:])
                if port is None or port.getNet() is None:
                    stop(f"no port {driver[5:]} in the database")
                nets[ref] = port.getNet()
            else:
                cell, pin = driver.rsplit("/", 1) if driver else plan.base_model.drivers[key]
                inst = block.findInst(db_name(cell))
                if inst is None:
                    stop(f"no instance {cell} in the database")
                if driver:
                    nets[ref] = patch.source_net(inst.findITerm(pin), unit)
                else:
                    nets[ref] = patch.net_of(inst.findITerm(pin), unit)
        return nets[ref]

    def unit_of(name):
        return name.rsplit(".", 1)[0] if "." in name else ""

    old_nets = []
    for net, ref in plan.moves:
        source = db_net(("base", net), unit_of(net))
        target = db_net(ref, unit_of(net))
        if source.getBTerms():
            stop(f"cut net {net} drives a port")
        for load in list(source.getITerms()):
            if load.isInputSignal() and not is_diode(load.getInst()):
                patch.connect(load, target)
        old_nets.append(source.getName())

    new_insts = []
    for name, (master, pins) in plan.cells.items():
        if block.findInst(db_name(name)) is not None:
            stop(f"instance {name} exists already")
        inst = odb.dbInst_create(block, patch.db.findMaster(master), db_name(name))
        patch.added.append(inst)
        new_insts.append(inst)
        for pin, ref in pins.items():
            patch.connect(inst.findITerm(pin), db_net(ref, unit_of(name)))

    for (cell, pin), ref in plan.ends.items():
        inst = block.findInst(db_name(cell))
        iterm = inst.findITerm(pin) if cell in plan.registers else patch.attach_point(inst.findITerm(pin))
        old = patch.connect(iterm, db_net(ref, unit_of(cell)))
        if old is not None:
            old_nets.append(old.getName())
    patch.sweep(old_nets)

    # PLACEMENT
    # New cells start where their nets pull them, then legalization moves only them.
    place_new(block, new_insts)
    for inst in patch.added:
        for pin in inst.getITerms():
            if pin.getNet() is not None:
                patch.touched.add(pin.getNet().getName())

    # CLOCK RULES
    # The tree's trunks were routed under non-default rules. A detailed router run on this
    # database finds 40 spacing markers between them and their neighbours that the base's
    # last pass left, and routes 15 clock nets again to clear them, whatever else changed.
    # The ECO takes the rules off the clock nets, whose wires are frozen and stay as they are.
    ruled = [net for net in block.getNets() if net.getSigType() == "CLOCK" and net.getNonDefaultRule() is not None]
    for net in ruled:
        net.setNonDefaultRule(None)

    # INCREMENTAL ROUTING
    # The global router stopped with a segmentation fault when it was told of the removed
    # cells and nets, so it starts after the edits and each changed net is reconnected to
    # mark it for rerouting.
    tcl(design, "set_routing_layers -signal met1-met4 -clock met3-met4")
    adjustments = os.environ["GRT_ADJUST"].split()
    for layer, adjustment in zip(adjustments[0::2], adjustments[1::2]):
        tcl(design, f"set_global_routing_layer_adjustment {layer} {adjustment}")
    tcl(design, "global_route -start_incremental")
    for name in sorted(patch.touched):
        net = block.findNet(name)
        pins = list(net.getITerms()) if net is not None else []
        if pins:
            pins[0].disconnect()
            pins[0].connect(net)

    # ELECTRICAL REPAIR
    # The new flop drives every lane, and copied cones hang new loads on existing nets.
    # Only the changed nets are buffered here, from placement estimates. The rest of the
    # design waits for the repair on the routed wires.
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, "read_sdc $::env(SDC_FILE)")
    tcl(design, "estimate_parasitics -placement")
    held = [net for net in block.getNets()
            if net.getName() not in patch.touched and not net.isSpecial() and not net.isDoNotTouch()]
    for net in held:
        net.setDoNotTouch(True)

    # Registers, macros and clock cells of the base keep their masters, so that no clock
    # pin moves and the clock wires stay as they are. As dont_touch cells they would stop
    # the repair from buffering in front of their inputs, so a resize is undone instead.
    new_names = {inst.getName() for inst in patch.added}
    clocked = {inst.getName(): inst.getMaster() for inst in block.getInsts() if inst.getName() not in new_names
               and any(pin.getNet() is not None and pin.getNet().getSigType() == "CLOCK" for pin in inst.getITerms())}
    tcl(design, "repair_design")
    for net in held:
        net.setDoNotTouch(False)
    restored = 0
    for name, master in clocked.items():
        inst = block.findInst(name)
        if inst.getMaster().getName() != master.getName():
            inst.swapMaster(master)
            restored += 1
    buffers = sum(1 for inst in block.getInsts() if inst.getName() not in before) - len(patch.added)

    # LEGALIZATION
    # Cells of the base that kept their size are locked, so that only new and resized cells move.
    locked = [inst for inst in block.getInsts() if inst.getPlacementStatus() == "PLACED" and
              before.get(inst.getName(), (None,))[0] == inst.getMaster().getName()]
    for inst in locked:
        inst.setPlacementStatus("LOCKED")
    # The base's clock wires become FIXED below, so new cells keep their pins off their
    # met1 wires (flow/clock_hold.tcl). The keepouts stay in the database, soft, for the
    # ECO's later legalizations, and its last electrical round removes them.
    # With LEAF_KEEPOUT=1 (base layout 2) the new flop's leaf counts too, since it keeps
    # its base wire (CLOCK WIRES below): in run T20 the new flop was legalized under its
    # own leaf's met1 wire, a short that the ECO's router did not report and that
    # sign-off's routing and LVS checks found.
    leaf_keepout = os.environ.get("LEAF_KEEPOUT", "0") == "1"
    held_clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"
                       and net.getWire() is not None and (leaf_keepout or net.getName() not in patch.touched)]
    keepouts = wire_type.add_keepouts(block, held_clock_nets, KEEPOUT_MARGIN)
    tcl(design, "source $::env(FLOW_DIR)/clock_hold.tcl")
    tcl(design, "set_placement_padding -masters $tie_cell -left 1 -right 1")
    tcl(design, "clock_keepouts hard")
    tcl(design, "detailed_placement")
    tcl(design, "clock_keepouts soft")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    tcl(design, "check_placement -verbose")

    # DIODES
    # Antenna repair names a new diode by the count of diodes, so a removed one makes the
    # name of the last one come round again and the repair stops. A diode whose net was
    # swept instead joins an input net of the nearest new cell.
    for name in patch.diodes:
        diode = block.findInst(name)
        here = centre(diode.getBBox())
        nearest = min((inst for inst in new_insts if any(pin.isInputSignal() for pin in inst.getITerms())),
                      key=lambda inst: distance(here, centre(inst.getBBox())))
        net = next(pin.getNet() for pin in nearest.getITerms() if pin.isInputSignal() and pin.getNet() is not None)
        patch.connect(diode.findITerm("DIODE"), net)
    moved = [inst for inst in block.getInsts() if inst.getName() in before and
             (inst.getMaster().getName(), inst.getLocation()) != before[inst.getName()]]
    for inst in moved + [inst for inst in block.getInsts() if inst.getName() not in before]:
        for pin in inst.getITerms():
            if pin.getNet() is not None and pin.getNet().getSigType() not in ("POWER", "GROUND"):
                patch.touched.add(pin.getNet().getName())

    # ROUTES
    # The router keeps the wires of nets that do not change. Changed nets lose theirs, so
    # that no old wire is left dangling. A clock net keeps its wires (see CLOCK WIRES).
    rerouted = 0
    clock_nets = sorted(name for name in patch.touched
                        if block.findNet(name) is not None and block.findNet(name).getSigType() == "CLOCK")
    for name in sorted(patch.touched):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None and name not in clock_nets:
            odb.dbWire_destroy(net.getWire())
            rerouted += 1
    tcl(design, "global_route -end_incremental")

    # CLOCK WIRES
    # The incremental global route removes the wires of every net whose instances changed,
    # a clock net too when a register was resized and given back its master. Every clock
    # net but the touched ones gets its base wire back, and all of them become FIXED, so
    # that the detailed router routes around them and never rips one up. The touched
    # clock net (the new flop's leaf) gets its base wire back too, FIXED, and a routed
    # branch to the new flop (flow/leaf_branch.py).
    base_db = odb.dbDatabase.create()
    if odb.read_db(base_db, os.environ["INPUT_ODB"]) is None or base_db.getChip() is None:
        stop(f"cannot read {os.environ['INPUT_ODB']}")
    base_block = base_db.getChip().getBlock()
    wires_back = fixed = 0
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getName() in clock_nets:
            continue
        old = base_block.findNet(net.getName())
        if old is None or old.getWire() is None:
            stop(f"clock net {plain(net.getName())} has no wire in the base")
        if net.getWire() is None or not wire_type.same_stream(wire_type.wire_ops(net.getWire()),
                                                               wire_type.wire_ops(old.getWire())):
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            odb.dbWire_create(net).append(old.getWire())
            if not wire_type.same_stream(wire_type.wire_ops(net.getWire()), wire_type.wire_ops(old.getWire())):
                stop(f"the base wire of {plain(net.getName())} did not copy exactly")
            wires_back += 1
        wire_type.set_wire_type(net, "FIXED")
        fixed += 1
    new_names = {inst.getName() for inst in patch.added}
    branch_lines = []
    for name in clock_nets:
        net = block.findNet(name)
        old = base_block.findNet(name)
        if old is None or old.getWire() is None:
            stop(f"clock net {plain(name)} has no wire in the base")
        new_pins = [pin for pin in net.getITerms() if pin.getInst().getName() in new_names]
        if len(new_pins) != 1:
            stop(f"clock net {plain(name)} gains {len(new_pins)} pins; a branch is routed for one")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        odb.dbWire_create(net).append(old.getWire())
        wire_type.set_wire_type(net, "FIXED")
        branch_lines += leaf_branch.route_branch(tech.getDB(), name, new_pins[0].getInst().getName(),
                                                 new_pins[0].getMTerm().getName(), work, stop, add_local_guides)
        keepouts += wire_type.add_keepouts(block, [net], KEEPOUT_MARGIN, skip_existing=leaf_keepout)
    odb.dbDatabase.destroy(base_db)

    tcl(design, "estimate_parasitics -global_routing")
    slack = {corner: float(tcl(design, f"sta::worst_slack -scene {corner} -max"))
             for corner in tcl(design, "set corners").split()}

    # REPORTS
    units = {}
    for name in plan.cells:
        key = (unit_of(name), plan.purpose[name])
        units[key] = units.get(key, 0) + 1
    lines += [f"cells added by the plan: {len(plan.cells)}, of which {len(plan.reused)} input nets were "
              f"taken from the base"]
    lines += [f"  {count:5d}  {purpose:13s} {unit or '(top)'}" for (unit, purpose), count in sorted(units.items())]
    removed_units = {}
    for name, _ in patch.removed:
        removed_units[unit_of(name)] = removed_units.get(unit_of(name), 0) + 1
    lines += [f"logic cells swept: {len(patch.removed)}, antenna diodes moved to new nets: {len(patch.diodes)}"]
    lines += [f"  {count:5d}  swept         {unit or '(top)'}" for unit, count in sorted(removed_units.items())]
    lines += [f"clock nets touched, wires kept: {', '.join(plain(name) for name in clock_nets) or 'none'}",
              f"clock nets whose non-default rule was taken off: {len(ruled)}",
              f"clock nets given FIXED wires: {fixed}, of which {wires_back} got their base wire back "
              f"after global routing; placement keepouts over their met1 wires: {keepouts}",
              *branch_lines,
              f"buffers added on the changed nets: {buffers}, clocked cells given back their masters: {restored}",
              f"base cells resized or moved by legalization: {len(moved)}",
              "worst setup slack at global route: " + ", ".join(f"{corner} {value:.3f} ns" for corner, value in slack.items()),
              f"nets whose wires were removed: {rerouted}"]
    lines += [f"removed {name} ({master})" for name, master in patch.removed]
    lines += [f"diode {plain(name)} joined a new net" for name in patch.diodes]
    write_chain_report(block, trace_chains(block, patch), os.path.join(reports, "scan_chains.txt"))
    odb.write_db(tech.getDB(), os.environ["OUTPUT_ODB"])
    lines.append(f"nets given local guides: {add_local_guides(os.environ['OUTPUT_ODB'])}")
    with open(os.path.join(reports, "eco_patch.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith(("changed", "removed", "diode"))))


def add_local_guides(path):
    """Guides for the routed nets that global routing left without any.

    The incremental route gives none to a new net whose pins share a routing cell, and the
    detailed router leaves a net without guides open. Each such net gets guides over the
    cells that hold its pins, on li1 to met2. The session that routed crashed when the
    guides were made in it, so the written database is read again on its own.
    """
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    layers = [db.getTech().findLayer(name) for name in ("li1", "met1", "met2")]
    columns, rows = block.getGCellGrid().getGridX(), block.getGCellGrid().getGridY()
    die = block.getDieArea()
    guided = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is not None:
            continue
        pins = [pin.getBBox() for pin in net.getITerms()] + [port.getBBox() for port in net.getBTerms()]
        if len(pins) < 2 or list(net.getGuides()):
            continue
        box = odb.Rect(max(x for x in columns if x <= min(pin.xMin() for pin in pins)),
                       max(y for y in rows if y <= min(pin.yMin() for pin in pins)),
                       min([x for x in columns if x >= max(pin.xMax() for pin in pins)] + [die.xMax()]),
                       min([y for y in rows if y >= max(pin.yMax() for pin in pins)] + [die.yMax()]))
        for index, layer in enumerate(layers):
            odb.dbGuide_create(net, layer, layers[0] if index == 1 else layers[1], box, False)
        guided += 1
    odb.write_db(db, path)
    return guided


def leaf_driver(block, name):
    return next(pin.getInst() for pin in block.findNet(name).getITerms() if pin.isOutputSignal())


def clock_leaves(block):
    """Nets of the core clock tree that drive flops, with their sinks; gated leaves are left out."""
    leaves = {}
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        sinks = [pin for pin in net.getITerms() if pin.isInputSignal()]
        flops = [pin.getInst() for pin in sinks if scan.is_scan_flop(pin.getInst())]
        if not flops or not any(pin.isOutputSignal() for pin in net.getITerms()):
            continue
        port, inverted = scan.clock_source(flops[0])
        through_gate = any("clkgate" in hop or "sdlclkp" in hop for hop in clock_path(flops[0]))
        if port == "clk" and not inverted and not through_gate:
            leaves[net.getName()] = sinks
    if not leaves:
        stop("no leaf net of the core clock tree")
    return leaves


def clock_path(flop):
    masters = []
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1:
            break
        masters.append(drivers[0].getInst().getMaster().getName())
        pin = drivers[0].getInst().findITerm("CLK") or drivers[0].getInst().findITerm("A")
        if pin is None or pin.getNet() is None:
            break
        net = pin.getNet()
    return masters


def trace_chains(block, patch):
    """Every chain as its flops from scan input to output, found through buffers and inverters."""
    following = {}
    for inst in block.getInsts():
        if not scan.is_scan_flop(inst):
            continue
        net = inst.findITerm("SCD").getNet()
        for _ in range(64):
            if net is None:
                stop(f"{plain(inst.getName())} has no scan data")
            drivers = [pin.getInst() for pin in net.getITerms() if pin.isOutputSignal()]
            if not drivers and net.getBTerms():
                source = net.getBTerms()[0].getName()
                break
            if len(drivers) != 1:
                stop(f"the scan data of {plain(inst.getName())} has {len(drivers)} drivers")
            if scan.is_scan_flop(drivers[0]):
                source = drivers[0].getName()
                break
            if not (patch.is_buffer(drivers[0]) or patch.is_inverter(drivers[0])):
                stop(f"the scan data of {plain(inst.getName())} comes from {plain(drivers[0].getName())}")
            net = next(pin for pin in drivers[0].getITerms() if pin.isInputSignal()).getNet()
        if source in following:
            stop(f"{plain(source)} feeds two scan data inputs")
        following[source] = inst
    chains = {}
    for port in block.getBTerms():
        found = re.fullmatch(r"scan_in\\?\[(\d+)\\?\]", port.getName())
        if not found:
            continue
        order = []
        here = port.getName()
        while here in following:
            order.append(following[here])
            here = order[-1].getName()
        chains[int(found.group(1))] = order
    if sum(len(order) for order in chains.values()) != len(following):
        stop("some scan flops are on no chain")
    return chains


def write_chain_report(block, chains, path):
    dbu = block.getDbUnitsPerMicron()
    lines = ["chain  clock     flops  first / last flop  (wire estimate um)"]
    for index, order in sorted(chains.items()):
        here = centre(find_port(block, f"scan_in[{index}]").getBBox())
        length = 0.0
        for inst in order:
            length += distance(here, centre(inst.getBBox()))
            here = centre(inst.getBBox())
        length += distance(here, centre(find_port(block, f"scan_out[{index}]").getBBox()))
        port, _ = scan.clock_source(order[0])
        lines.append(f"{index:5d}  {scan.CHAIN_CLOCKS[port]:8s} {len(order):6d}  {plain(order[0].getName())} / "
                     f"{plain(order[-1].getName())}  ({length / dbu:.0f})")
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def place_new(block, insts):
    """Positions for the new cells from the centroids of their nets, as a few averaging sweeps.

    Pins of cells already placed are the fixed points. A net of many pins pulls each pin
    weakly, so that a control signal across the die does not drag the cells along.
    """
    new = {inst.getName() for inst in insts}
    fixed, members = {}, {}
    for inst in insts:
        for pin in inst.getITerms():
            net = pin.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            members.setdefault(net.getName(), []).append(inst.getName())
            if net.getName() not in fixed:
                fixed[net.getName()] = [centre(other.getBBox()) for other in net.getITerms()
                                        if other.getInst().getName() not in new and other.getInst().isPlaced()]
                fixed[net.getName()] += [centre(port.getBBox()) for port in net.getBTerms()]
    ends = [point for points in fixed.values() for point in points]
    if not ends:
        stop("the new cells connect to nothing placed")
    start = (sum(x for x, _ in ends) / len(ends), sum(y for _, y in ends) / len(ends))
    nets_of = {inst.getName(): {pin.getNet().getName() for pin in inst.getITerms()
                                if pin.getNet() is not None and pin.getNet().getName() in members}
               for inst in insts}
    position = {}
    for name, names in nets_of.items():
        points = [point for net in names for point in fixed[net]]
        position[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) \
            if points else start
    for _ in range(40):
        updated = {}
        for name, names in nets_of.items():
            total_x = total_y = total_weight = 0.0
            for net in names:
                others = [position[other] for other in members[net] if other != name] + fixed[net]
                if not others:
                    continue
                weight = 1.0 / len(others)
                total_x += weight * sum(x for x, _ in others) / len(others)
                total_y += weight * sum(y for _, y in others) / len(others)
                total_weight += weight
            updated[name] = (total_x / total_weight, total_y / total_weight) if total_weight else position[name]
        position = updated
    core = block.getCoreArea()
    for inst in insts:
        x = min(max(int(position[inst.getName()][0]), core.xMin()), core.xMax() - inst.getMaster().getWidth())
        y = min(max(int(position[inst.getName()][1]), core.yMin()), core.yMax() - inst.getMaster().getHeight())
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")


if __name__ == "__main__":
    main()
