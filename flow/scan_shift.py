#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : trace and shift-simulate every scan chain of a netlist
# ============================================================================
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

CHAIN_LIMIT  = 300
EXTRA_CYCLES = 64
REPORT_LIMIT = 20

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "dff.v",
              "empty.v"]
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"

BUFFER   = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE     = re.compile(r"^ICG")
VT       = re.compile(r"_ASAP7_75t_(R|L|SL)$")

faults = []
unlisted = []


def fault(line):
    faults.append(line)


# Long lists of one kind are cut short after REPORT_LIMIT lines
def report_faults(kind, lines):
    for line in lines[:REPORT_LIMIT]:
        fault(line)
    if len(lines) > REPORT_LIMIT:
        unlisted.append(f"{len(lines) - REPORT_LIMIT} more {kind} not listed")


# ============================================================================
# Netlist reading
# ============================================================================
TOKEN = re.compile(r"""
    (\\\S+)
  | (\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (\d+)
  | ([A-Za-z_][\w$]*)
  | ([()\[\]{},.;:=\#])
""", re.X)


class Module:
    def __init__(self, name):
        self.name    = name
        self.ports   = []
        self.ranges  = {}
        self.cells   = []
        self.assigns = []


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, based, number, word, symbol = match.groups()
        if escaped:
            yield ("id", escaped[1:])
        elif based:
            yield ("const", based)
        elif number:
            yield ("num", int(number))
        elif word:
            yield ("id", word)
        else:
            yield ("sym", symbol)


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if any(c in "xXzZ?" for c in digits):
        return ["x"] * int(width)
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"const{(number >> i) & 1}" for i in reversed(range(int(width)))]


class Parser:
    def __init__(self, tokens):
        self.tokens   = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", None)

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise SyntaxError(f"expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range_(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.take()[1]
        self.take(":")
        low = self.take()[1]
        self.take("]")
        return (high, low)

    def names(self):
        names = [self.take()[1]]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.take()[1])
        self.take(";")
        return names

    # Bits of an expression, most significant first
    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if token[0] == "const":
            self.take()
            return constant_bits(token[1])
        if token[0] == "num":
            self.take()
            return [f"const{(token[1] >> i) & 1}" for i in reversed(range(32))]
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take("[")
            high = self.take()[1]
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.take()[1]
            self.take("]")
            return bus_bits(name, (high, low))
        if name in module.ranges and module.ranges[name] is not None:
            return bus_bits(name, module.ranges[name])
        return [name]


def is_net(bit):
    return bit != "x" and not bit.startswith("const")


def bus_bits(name, bounds):
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def read_netlist(path):
    tokens = list(tokens_of(Path(path).read_text()))
    parser = Parser(tokens)
    modules = {}
    module = None
    while parser.peek()[0] != "end":
        keyword = parser.peek()[1]
        if keyword == "module":
            parser.take()
            module = Module(parser.take()[1])
            parser.skip_statement()
        elif keyword == "endmodule":
            parser.take()
            modules[module.name] = module
            module = None
        elif keyword in ("input", "output", "inout"):
            parser.take()
            bounds = parser.range_()
            for name in parser.names():
                module.ports.append((name, keyword, bounds))
                module.ranges[name] = bounds
        elif keyword in ("wire", "tri", "supply0", "supply1"):
            parser.take()
            bounds = parser.range_()
            for name in parser.names():
                module.ranges.setdefault(name, bounds)
        elif keyword == "assign":
            parser.take()
            left = parser.expression(module)
            parser.take("=")
            right = parser.expression(module)
            parser.take(";")
            module.assigns.append((left, right))
        else:
            cell_type = parser.take()[1]
            if parser.peek()[1] == "#":
                raise SyntaxError(f"parameters on {cell_type} are not supported")
            cell_name = parser.take()[1]
            pins = {}
            parser.take("(")
            while parser.peek()[1] == ".":
                parser.take(".")
                pin = parser.take()[1]
                parser.take("(")
                pins[pin] = [] if parser.peek()[1] == ")" else parser.expression(module)
                parser.take(")")
                if parser.peek()[1] == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            module.cells.append((cell_type, cell_name, pins))
    return modules


def port_bits(module):
    bits = []
    for name, direction, bounds in module.ports:
        for bit in (bus_bits(name, bounds) if bounds else [name]):
            bits.append((bit, direction))
    return bits


# ============================================================================
# Cell library facts
# ============================================================================
def library_facts(kit):
    outputs = {}
    for path in [kit / name for name in KIT_MODELS + [KIT_SEQUENTIAL]]:
        text = path.read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.findall(r"\boutput\s+(?:reg\s+)?([\w\s,]+);", match.group(2)):
                names.update(n.strip() for n in declaration.split(","))
            outputs[VT.sub("", match.group(1))] = names
    sequential = set()
    for name in re.findall(r"\bmodule\s+(\w+)", (kit / KIT_SEQUENTIAL).read_text()):
        if not GATE.match(name):
            sequential.add(VT.sub("", name))
    return outputs, sequential


def synchronizer_first_stages():
    source = (PROJECT / "rtl/common/sync_cell.sv").read_text()
    first = re.search(r"(\w+)\s*<=\s*d\s*;", source).group(1)
    instances = set()
    for path in (PROJECT / "rtl").rglob("*.sv"):
        text = path.read_text()
        for match in re.finditer(r"\bsync_cell\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", text):
            instances.add(match.group(1))
    return first, instances


# ============================================================================
# Flat connectivity
# ============================================================================
class Design:
    def __init__(self):
        self.parent     = []
        self.net_ids    = {}
        self.cell_type  = []
        self.cell_name  = []
        self.cell_pins  = []
        self.port_net   = {}
        self.port_dir   = {}

    def net(self, key):
        index = self.net_ids.get(key)
        if index is None:
            index = len(self.parent)
            self.net_ids[key] = index
            self.parent.append(index)
        return index

    def find(self, index):
        root = index
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[index] != root:
            self.parent[index], index = root, self.parent[index]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def add(self, modules, module, prefix, macros):
        for left, right in module.assigns:
            for first, second in zip(left, right):
                if is_net(first) and is_net(second):
                    self.join(self.net(prefix + first), self.net(prefix + second))

        for cell_type, cell_name, pins in module.cells:
            if cell_type in macros:
                inner = modules[cell_type]
                inner_prefix = f"{prefix}{cell_name}/"
                for name, _direction, bounds in inner.ports:
                    bits = bus_bits(name, bounds) if bounds else [name]
                    outer = pins.get(name, [])
                    if outer and len(outer) != len(bits):
                        fault(f"{prefix}{cell_name}: pin {name} connects {len(outer)} bits to a port of {len(bits)}")
                    for bit, connection in zip(bits, outer):
                        if is_net(connection):
                            self.join(self.net(prefix + connection), self.net(inner_prefix + bit))
                self.add(modules, inner, inner_prefix, macros)
                continue
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1 and is_net(bits[0]):
                    connections[pin] = self.net(prefix + bits[0])
            self.cell_type.append(VT.sub("", cell_type))
            self.cell_name.append(prefix + cell_name)
            self.cell_pins.append(connections)

    def finish(self, outputs):
        for pins in self.cell_pins:
            for pin in pins:
                pins[pin] = self.find(pins[pin])
        self.loads   = {}
        self.drivers = {}
        for index, pins in enumerate(self.cell_pins):
            cell_outputs = outputs.get(self.cell_type[index], set())
            for pin, net in pins.items():
                table = self.drivers if pin in cell_outputs else self.loads
                table.setdefault(net, []).append((index, pin))
        self.net_ports = {}
        for bit, net in self.port_net.items():
            self.port_net[bit] = self.find(net)
            self.net_ports.setdefault(self.port_net[bit], []).append(bit)


def flatten(top, modules, macros):
    design = Design()
    for bit, direction in port_bits(top):
        design.port_net[bit] = design.net(bit)
        design.port_dir[bit] = direction
    design.add(modules, top, "", macros)
    return design


# ============================================================================
# Chain tracing
# ============================================================================
def clock_root(design, net):
    for _ in range(64):
        for bit in design.net_ports.get(net, []):
            if design.port_dir[bit] == "input":
                return bit
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return "no driver" if not drivers else "several drivers"
        index, _pin = drivers[0]
        cell_type = design.cell_type[index]
        pins = design.cell_pins[index]
        if GATE.match(cell_type) and "CLK" in pins:
            net = pins["CLK"]
        elif (BUFFER.match(cell_type) or INVERTER.match(cell_type)) and "A" in pins:
            net = pins["A"]
        else:
            return f"cell {design.cell_name[index]}"
    return "no root"


# Next chain elements on a net, through buffers and inverters
def scan_successors(design, net, inversions):
    found = []
    pending = [(net, inversions)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for bit in design.net_ports.get(net, []):
            if bit.startswith("scan_out["):
                found.append((bit, inversions))
        for index, pin in design.loads.get(net, []):
            cell_type = design.cell_type[index]
            if pin == "SI" and cell_type.startswith("SDF"):
                found.append((index, inversions))
            elif pin == "A" and (BUFFER.match(cell_type) or INVERTER.match(cell_type)):
                output = design.cell_pins[index].get("Y")
                if output is not None:
                    pending.append((output, inversions + (1 if INVERTER.match(cell_type) else 0)))
    return found


def flop_output(design, index):
    pins = design.cell_pins[index]
    return pins.get("QN", pins.get("Q"))


def trace_chain(design, port):
    flops = []
    inversions = 0
    net = design.port_net[port]
    seen = set()
    while True:
        found = scan_successors(design, net, inversions)
        if not found:
            where = f"flop {design.cell_name[flops[-1]]}" if flops else "the port"
            return flops, None, inversions, f"{port}: chain stops after {len(flops)} flops at {where}, reaches no scan_out"
        if len(found) > 1:
            names = [item if isinstance(item, str) else design.cell_name[item] for item, _ in found[:3]]
            return flops, None, inversions, f"{port}: chain forks after {len(flops)} flops to {', '.join(names)}"
        item, inversions = found[0]
        if isinstance(item, str):
            return flops, item, inversions, None
        if item in seen:
            return flops, None, inversions, f"{port}: chain loops at flop {design.cell_name[item]}"
        seen.add(item)
        flops.append(item)
        if "QN" in design.cell_pins[item]:
            inversions += 1
        net = flop_output(design, item)
        if net is None:
            return flops, None, inversions, f"{port}: chain breaks at flop {design.cell_name[item]}, output unconnected"


def is_first_stage(name, first, instances):
    parts = re.split(r"[/.]", name)
    if len(parts) < 2 or not re.match(rf"{first}(\$|\[|_reg|$)", parts[-1]):
        return False
    return re.sub(r"\[\d+\]$", "", parts[-2]) in instances


def check_chains(design, sequential):
    first, instances = synchronizer_first_stages()
    inputs = sorted((bit for bit in design.port_net if bit.startswith("scan_in[")),
                    key=lambda bit: int(bit[8:-1]))
    chains = {}
    on_chain = set()
    for port in inputs:
        flops, end, inversions, problem = trace_chain(design, port)
        on_chain.update(flops)
        if problem:
            fault(problem)
            continue
        index = int(port[8:-1])
        if end != f"scan_out[{index}]":
            fault(f"{port}: chain ends at {end}")
        if not flops:
            fault(f"{port}: chain holds no flop")
            continue
        if len(flops) > CHAIN_LIMIT:
            fault(f"{port}: chain holds {len(flops)} flops, over {CHAIN_LIMIT}")

        clocks = {}
        for flop in flops:
            clock_pin = design.cell_pins[flop].get("CLK")
            root = clock_root(design, clock_pin) if clock_pin is not None else "no clock"
            clocks.setdefault(root, flop)
        if len(clocks) > 1:
            listing = ", ".join(f"{root} ({design.cell_name[flop]})" for root, flop in clocks.items())
            fault(f"{port}: chain mixes clocks {listing}")

        last = design.cell_name[flops[-1]]
        if is_first_stage(last, first, instances):
            fault(f"{port}: chain ends on synchronizer first stage {last}")
        chains[port] = (end, len(flops), inversions % 2)

    stray = [design.cell_name[index] for index, cell_type in enumerate(design.cell_type)
             if cell_type in sequential and index not in on_chain]
    report_faults("flops on no chain", [f"flop {name} is on no chain" for name in stray])
    return chains, len(on_chain)


# ============================================================================
# Shift simulation
# ============================================================================
# The kit has models of its RVT cells only, so every flavour is mapped to
# RVT, and every SDFH drive to the one nonblocking flop model in sim/scan.
def simulation_netlist(source, target):
    text = Path(source).read_text()
    text = re.sub(r"(?m)^(\s*)(\w+?)_ASAP7_75t_(?:R|L|SL)(?=\s)", r"\1\2_ASAP7_75t_R", text)
    text = re.sub(r"(?m)^(\s*)SDFHx\d+_ASAP7_75t_R(?=\s)", r"\1SDFHx1_ASAP7_75t_R", text)
    Path(target).write_text(text)


def tie_value(name, width):
    if name in ("scan_en", "test_mode") or name.endswith("_n"):
        return f"{width}'b" + "1" * width if width > 1 else "1'b1"
    return "'0"


# Every clock port runs on the shift clock, resets are inactive
def write_wrapper(top, path, chains_width):
    connections = []
    for name, direction, bounds in top.ports:
        width = abs(bounds[0] - bounds[1]) + 1 if bounds else 1
        if name in ("scan_in", "scan_out"):
            value = name
        elif direction != "input":
            value = ""
        elif name == "clk" or name.endswith("_clk"):
            value = "shift_clk"
        else:
            value = tie_value(name, width)
        connections.append(f"    .{name:<16} ({value})")
    Path(path).write_text(
        "module scan_shift_dut (\n"
        "  input  logic                    shift_clk,\n"
        f"  input  logic [{chains_width - 1}:0] scan_in,\n"
        f"  output logic [{chains_width - 1}:0] scan_out\n"
        ");\n\n"
        f"  {top.name} u_level (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def simulate(work, top, netlists, chains, width, kit, cell_types):
    sources = []
    for index, netlist in enumerate(netlists):
        target = work / f"simulation_{index}.v"
        simulation_netlist(netlist, target)
        sources.append(target)
    write_wrapper(top, work / "scan_shift_dut.sv", width)

    routes = []
    for output in range(width):
        word = 0
        for port, (end, length, parity) in chains.items():
            if end == f"scan_out[{output}]":
                word = (1 << 31) | (parity << 30) | (int(port[8:-1]) << 16) | length
        routes.append(f"{word:08x}")
    (work / "routes.hex").write_text("\n".join(routes) + "\n")

    depth = max([length for _, length, _ in chains.values()], default=1)
    cycles = depth + EXTRA_CYCLES
    # Project models are taken only for the cells the netlists use, since
    # sim/ also holds testbenches of other checks.
    used = {VT.sub("_ASAP7_75t_R", cell_type) for cell_type in cell_types}
    used |= {"SDFHx1_ASAP7_75t_R"}
    models = [PROJECT / "sim/scan/scan_shift_tb.sv"] + [kit / name for name in KIT_MODELS]
    for folder in (PROJECT / "sim", PROJECT / "sim/scan"):
        models += sorted(path for path in folder.glob("*.sv") if path.stem in used)

    compile_command = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"),
                       "-s", "scan_shift_tb",
                       f"-Pscan_shift_tb.CHAINS={width}",
                       f"-Pscan_shift_tb.DEPTH={depth}",
                       f"-Pscan_shift_tb.CYCLES={cycles}"]
    compile_command += [str(path) for path in models + [work / "scan_shift_dut.sv"] + sources]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        fault(f"simulation does not compile: {errors[0] if errors else 'see compile.log'}")
        return

    result = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp"), f"+routes={work / 'routes.hex'}"],
                            capture_output=True, text=True)
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    report_faults("simulation mismatches", [line.split(" ", 1)[1] for line in lines if line.startswith("MISMATCH ")])
    if not any(line.startswith("SHIFTED ") for line in lines):
        fault("simulation ended before the last shift cycle, see simulation.log")
        return
    print("simulation: shifted " + next(line for line in lines if line.startswith("SHIFTED ")).split(" ", 1)[1])


# ============================================================================
# Netlists from databases
# ============================================================================
def netlist_of(path, work, stem):
    path = Path(path)
    if path.suffix != ".odb":
        return path
    target = work / f"{stem}.v"
    target.unlink(missing_ok=True)
    script = work / f"{stem}_write.tcl"
    script.write_text(f"read_db {path.resolve()}\n"
                      f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {target}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True)
    (work / f"{stem}_write.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not target.exists():
        fault(f"openroad could not write a netlist from {path}")
        return None
    return target


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("design", help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("--macro", action="append", default=[], metavar="MODULE=FILE",
                        help="netlist or database of a hardened macro to load in place")
    parser.add_argument("--work", required=True, help="folder for netlists, logs and the simulation")
    parser.add_argument("--no-simulation", action="store_true", help="trace only")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"

    # Inputs
    required = [Path(arguments.design)] + [Path(item.split("=", 1)[-1]) for item in arguments.macro]
    required += [kit / name for name in KIT_MODELS + [KIT_SEQUENTIAL]]
    required += [PROJECT / "sim/scan/scan_shift_tb.sv", PROJECT / "rtl/common/sync_cell.sv"]
    for path in required:
        if not path.is_file():
            fault(f"missing input file {path}")
    if faults:
        return finish()

    top_netlist = netlist_of(arguments.design, work, "level")
    macro_netlists = {}
    for item in arguments.macro:
        name, path = item.split("=", 1)
        macro_netlists[name] = netlist_of(path, work, name)
    if faults:
        return finish()

    # Connectivity
    modules = {}
    try:
        for path in list(macro_netlists.values()) + [top_netlist]:
            found = read_netlist(path)
            modules.update(found)
    except SyntaxError as error:
        fault(f"netlist {path} not readable: {error}")
        return finish()
    levels = [name for name in found if name not in macro_netlists]
    if not levels:
        fault(f"netlist {top_netlist} holds no module")
    for name in macro_netlists:
        if name not in modules:
            fault(f"macro netlist holds no module {name}")
    if faults:
        return finish()
    top = modules[levels[0]]

    outputs, sequential = library_facts(kit)
    for name in macro_netlists:
        outputs[name] = {bit for bit, direction in port_bits(modules[name]) if direction == "output"}
    design = flatten(top, modules, set(macro_netlists))
    design.finish(outputs)

    chains, flop_count = check_chains(design, sequential)
    longest = max(chains.items(), key=lambda item: item[1][1], default=None)
    print(f"chains: {len(chains)} traced to a scan_out, {flop_count} flops on chains")
    if longest:
        print(f"longest chain: {longest[0]} with {longest[1][1]} flops")

    # Simulation
    width = sum(1 for bit in design.port_net if bit.startswith("scan_in["))
    if width != sum(1 for bit in design.port_net if bit.startswith("scan_out[")):
        fault("scan_in and scan_out differ in width")
    elif not arguments.no_simulation and chains:
        cell_types = {cell[0] for module in modules.values() for cell in module.cells}
        simulate(work, top, [top_netlist] + list(macro_netlists.values()), chains, width, kit, cell_types)
    elif not arguments.no_simulation:
        fault("no chain to simulate")
    return finish()


def finish():
    for line in faults:
        print(f"FAULT {line}")
    for line in unlisted:
        print(f"FAULT {line}")
    if faults:
        count = len(faults) + sum(int(line.split()[0]) for line in unlisted)
        print(f"scan shift: FAIL, {count} faults")
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
