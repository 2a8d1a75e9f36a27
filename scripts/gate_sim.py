import os
import re
import shutil
import subprocess
import sys
import time

SRAM_MASTERS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8")
NAME = os.path.splitext(os.path.basename(sys.argv[0]))[0]
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},.;:=])|(\S)")


def stop(message):
    sys.exit(f"{NAME}: {message}")


# NETLIST
class Netlist:
    """A flat gate-level module: ports, cell instances with their pin nets, and assigns."""

    def __init__(self, path):
        if not os.path.isfile(path):
            stop(f"no netlist {path}")
        with open(path) as netlist:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read(), flags=re.S)
        self.path = path
        self.module = None
        self.ports = []  # (direction, declared name, msb, lsb)
        self.cells = {}  # instance name: (master, {pin: net})
        self.assigns = []  # (left net, right net)
        statement = []
        for match in TOKEN.finditer(text):
            if match.group(5):
                stop(f"{path}: cannot parse '{match.group(5)}' at offset {match.start()}")
            token = match.group(1) or match.group(0)
            if token == "endmodule" and not match.group(1):
                self.statement(statement)
                statement = []
            elif token == ";" and not match.group(1):
                self.statement(statement)
                statement = []
            else:
                statement.append((token, bool(match.group(1))))
        if statement or self.module is None:
            stop(f"{path}: no complete module")
        if any("VPWR" in pins for _, pins in self.cells.values()):
            stop(f"{path} has power pins, which the cell models are read without")

    def statement(self, tokens):
        if not tokens:
            return
        words = [token for token, _ in tokens]
        keyword = words[0] if not tokens[0][1] else None
        if keyword == "module":
            if self.module is not None:
                stop(f"{self.path}: more than one module, a flat netlist is needed")
            self.module = words[1]
        elif keyword in ("input", "output", "inout"):
            msb = lsb = None
            rest = words[1:]
            if rest[0] == "[":
                msb, lsb, rest = int(rest[1]), int(rest[3]), rest[5:]
            for name in rest:
                if name != ",":
                    self.ports.append((keyword, name, msb, lsb))
        elif keyword in ("wire", "supply0", "supply1", "tri"):
            return
        elif keyword == "assign":
            equals = words.index("=")
            self.assigns.append((net_name(words[1:equals]), net_name(words[equals + 1:])))
        elif len(words) >= 3 and words[2] == "(":
            pins = {}
            for found in re.finditer(r"\. (\S+) \( ((?:[^()]|\([^()]*\))*?) \)", " ".join(words)):
                pins[found.group(1)] = net_name(found.group(2).split())
            self.cells[words[1]] = (words[0], pins)
        else:
            stop(f"{self.path}: cannot parse statement '{' '.join(words[:8])}'")

    def buses(self):
        """Ports by name as (direction, msb, lsb), with bit-blasted ports gathered into buses."""
        buses = {}
        for direction, name, msb, lsb in self.ports:
            bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
            if msb is None and bit:
                old = buses.get(bit.group(1), (direction, 0, 0))
                buses[bit.group(1)] = (direction, max(old[1], int(bit.group(2))), 0)
            else:
                buses[name] = (direction, msb, lsb)
        return buses

    def instance(self, name, initial):
        """Testbench declarations and the instance of the netlist, inputs starting at initial."""
        lines = []
        for port, (direction, msb, lsb) in self.buses().items():
            width = f" [{msb}:{lsb}]" if msb is not None else ""
            if direction == "input":
                lines.append(f"  reg{width} {port} = {initial.get(port, 0)};")
            else:
                lines.append(f"  wire{width} {port};")
        connections = []
        for _, port, msb, _ in self.ports:
            plain = msb is None and re.fullmatch(r"[A-Za-z_][\w$]*", port)
            connections.append(f"    .{port}({port})" if plain or msb is not None else f"    .\\{port} ({port})")
        lines.append(f"  {self.module} {name} (\n" + ",\n".join(connections) + "\n  );")
        return "\n".join(lines)


def net_name(words):
    """A net reference as one name (bus bits as name[index]), or None for constants."""
    if not words or re.fullmatch(r"\d.*|\{.*", words[0]):
        return None
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return f"{words[0]}[{words[2]}]"
    if len(words) != 1:
        stop(f"cannot parse net reference '{' '.join(words)}'")
    return words[0]


# MODELS
def models(work):
    """Cell models, and SRAM models that Icarus can compile.

    The SRAM models print mem[address] in a read message before mem is declared, which
    Icarus rejects, so a copy with the declaration moved ahead of first use is compiled.
    """
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        stop("PDK_ROOT is not set")
    cells = os.path.join(pdk, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    files = [os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v")]
    macros = os.path.join(pdk, "sky130A/libs.ref/sky130_sram_macros/verilog")
    sources = [os.path.join(macros, master + ".v") for master in SRAM_MASTERS]
    for path in files + sources:
        if not os.path.isfile(path):
            stop(f"no model {path}")

    for source in sources:
        with open(source) as model:
            text = model.read()
        declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
        if declaration is None:
            stop(f"{source}: no memory declaration where expected")
        text = text.replace(declaration.group(0), "")
        first_use = text.find("  reg  csb0_reg;")
        if first_use < 0:
            stop(f"{source}: no port registers where expected")
        text = text[:first_use] + declaration.group(0) + text[first_use:]
        files.append(os.path.join(work, os.path.basename(source)))
        with open(files[-1], "w") as copy:
            copy.write(text)
    return files


# SIMULATION
def simulate(testbench, top, netlist, work, timeout):
    """Compiles and runs the testbench and returns the seconds taken. Every failure ends the script."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"no {tool} on the path")
    binary = os.path.join(work, top + ".vvp")
    log = os.path.join(work, top + ".log")
    start = time.time()
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", top, "-o", binary,
                       testbench, netlist] + models(work)
    with open(log, "w") as output:
        if subprocess.run(compile_command, stdout=output, stderr=subprocess.STDOUT).returncode != 0:
            stop(f"iverilog failed, see {log}")
        compiled = time.time()
        try:
            status = subprocess.run(["vvp", "-n", binary], stdout=output, stderr=subprocess.STDOUT,
                                    cwd=work, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            stop(f"simulation ran past {timeout} s, see {log}")
    with open(log) as output:
        finished = f"{top}: done" in output.read()
    if status != 0 or not finished:
        stop(f"simulation did not finish (status {status}), see {log}")
    print(f"compile {compiled - start:.0f} s, simulation {time.time() - compiled:.0f} s")
    return time.time() - start
