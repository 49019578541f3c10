#!/usr/bin/env python3
"""Gate-level simulations of the fec_top and fec_core netlists: scan shift, standby power cycle, memory BIST"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_DIR = ROOT / "tb" / "gate"
BOARD_MODEL = ROOT / "tb" / "vdd_sw_board.sv"
PACKAGE = ROOT / "rtl" / "fec_pkg.sv"
LIBS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = LIBS / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
UDP_MODELS = LIBS / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
SRAM_DIR = LIBS / "sg13g2_sram" / "verilog"
SRAM_MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
               "RM_IHPSG13_2P_512x32_c2_bm_bist"]
SRAM_CORES = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}

# Clock-to-Q delay of every flop and latch model, in ns. The kit's models have
# zero delays, so without it a flop behind more clock buffers than its driver
# takes the driver's new value on the same edge.
CLOCK_TO_Q = "0.1"

# scan
TOP_CHAINS = 10
CORE_CHAINS = 8
SCAN_PERIOD_NS = 40.0
SCAN_START = 4
SCAN_SECTION = 64

# BIST_RESULT fail bit of each macro, by the wrapper's instance in fec_core
MACRO_BITS = [(r"(^|/)u_sv0/", 0), (r"(^|/)u_sv1/", 1), (r"(^|/)u_cw/", 2)] + \
    [(rf"g_chan\[{c}\]\.u_deint/u_di64/", 3 + 2 * c) for c in range(4)] + \
    [(rf"g_chan\[{c}\]\.u_deint/u_di32/", 4 + 2 * c) for c in range(4)]

SIMULATION_TIMEOUT = 1200

# Partition outputs that carry data only while their valid is high. The
# interface leaves them open otherwise, so there they may be unknown.
QUALIFIED = {"ts_tdata": "ts_tvalid", "ts_tlast": "ts_tvalid", "ts_tid": "ts_tvalid", "ts_tuser": "ts_tvalid",
             "cw_chan": "cw_event", "cw_nerr": "cw_event", "cw_bad": "cw_event", "cw_drop": "cw_event"}


class GateSimError(Exception):
    """A run that cannot go on: missing input, tool failure, unreadable netlist"""


# Structural Verilog

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.=#])
  | (?P<other>.)
""", re.X | re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group()
        if kind == "other":
            raise GateSimError(f"unexpected character {value!r} in netlist")
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").strip().lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [("const", bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        """Bits of a declared net, most significant first"""
        if name not in self.ranges or self.ranges[name] is None:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise GateSimError("netlist ends early")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise GateSimError(f"netlist: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def range_(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of an expression, most significant first"""
        if self.peek() == "{":
            self.take("{")
            if self.tokens[self.position][0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind, value = self.tokens[self.position]
        self.position += 1
        if kind == "number":
            return constant_bits(value) if "'" in value else constant_bits(f"32'd{value}")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [(value, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(value, high)]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    raise GateSimError(f"module {module.name}: ANSI port lists are not read")
                module.ports.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                if self.peek() == "wire":
                    self.take()
                declared = self.range_()
                while True:
                    name = self.take()
                    if word in ("input", "output", "inout"):
                        module.direction[name] = word
                    if declared is not None or name not in module.ranges:
                        module.ranges[name] = declared
                    if word in ("supply0", "supply1"):
                        module.assigns.append(([(name, None)], [("const", "0" if word == "supply0" else "1")]))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            else:
                self.instance(module, word)

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                raise GateSimError(f"instance {name} of {master}: connections must be by name")
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))


def read_netlist(path):
    modules = {}
    parser = Parser(tokenize(Path(path).read_text()))
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise GateSimError(f"{path}: unexpected {parser.peek()!r} outside a module")
        module = parser.module()
        modules[module.name] = module
    return modules


# Cell and SRAM models: pin directions and widths

DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);")


class Library:
    def __init__(self, files):
        self.pins = {}
        self.sequential = set()
        for path in files:
            text = re.sub(r"//[^\n]*", "", Path(path).read_text())
            for match in re.finditer(r"\bmodule\s+(\w+)\s*\(.*?\)\s*;(.*?)\bendmodule", text, re.S):
                name, body = match.groups()
                body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
                pins = {}
                for declaration in re.finditer(DECLARATION, body):
                    direction, msb, lsb, names = declaration.groups()
                    for pin in names.split(","):
                        pin = pin.strip()
                        if pin:
                            pins[pin] = (direction, (int(msb), int(lsb)) if msb is not None else None)
                self.pins[name] = pins
                if re.search(r"\breg\s+notifier\b", body) and re.search(r"\bihp_(dff|latch)", body):
                    self.sequential.add(name)

    def pin_bits(self, master, pin):
        _, declared = self.pins[master][pin]
        if declared is None:
            return [pin]
        msb, lsb = declared
        step = -1 if msb >= lsb else 1
        return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]


PHYSICAL_ONLY = re.compile(r"fill|tap|decap|antenna|filler|endcap", re.I)


class Cell:
    __slots__ = ("scope", "name", "master", "pins", "module")

    def __init__(self, scope, name, master, pins, module):
        self.scope = scope
        self.name = name
        self.master = master
        self.pins = pins
        self.module = module

    @property
    def path(self):
        return "/".join(self.scope + (self.name,))


class Design:
    """A netlist flattened below its top module, nets joined across ports"""

    def __init__(self, modules, top, library):
        self.modules = modules
        self.library = library
        self.parent = []
        self.alias = []
        self.constant = {}
        self.cells = []
        self.missing = {}
        self.ids = {}
        self.top = modules[top]
        self.elaborate(self.top, (), top)
        self.finish()

    def new_id(self, key):
        number = len(self.parent)
        self.parent.append(number)
        self.alias.append(key)
        self.ids[key] = number
        return number

    def find(self, number):
        root = number
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[number] != root:
            self.parent[number], number = root, self.parent[number]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def bit_id(self, scope, bit):
        if bit[0] == "const":
            key = (None, bit[1], None)
            number = self.ids.get(key)
            if number is None:
                number = self.new_id(key)
                self.constant[number] = bit[1]
            return number
        key = (scope, bit[0], bit[1])
        number = self.ids.get(key)
        return number if number is not None else self.new_id(key)

    def elaborate(self, module, scope, module_name):
        for name in module.ranges:
            for bit in module.bits(name):
                self.bit_id(scope, bit)
        for left, right in module.assigns:
            if len(right) > len(left):
                right = right[-len(left):]
            right = [("const", "0")] * (len(left) - len(right)) + right
            for first, second in zip(left, right):
                self.union(self.bit_id(scope, first), self.bit_id(scope, second))
        for master, name, connections in module.instances:
            if master in self.modules:
                child = self.modules[master]
                inner_scope = scope + (name,)
                self.elaborate(child, inner_scope, master)
                for port, bits in connections.items():
                    for first, second in zip(reversed(child.bits(port)), reversed(bits)):
                        self.union(self.bit_id(inner_scope, first), self.bit_id(scope, second))
                continue
            pins = {}
            if master not in self.library.pins:
                self.missing.setdefault(master, set()).update(connections)
            else:
                for pin, bits in connections.items():
                    if pin not in self.library.pins[master]:
                        raise GateSimError(f"{'/'.join(scope + (name,))}: {master} has no pin {pin}")
                    for pin_bit, bit in zip(reversed(self.library.pin_bits(master, pin)), reversed(bits)):
                        pins[pin_bit] = self.bit_id(scope, bit)
            self.cells.append(Cell(scope, name, master, pins, module_name))

    def finish(self):
        for cell in self.cells:
            cell.pins = {pin: self.find(number) for pin, number in cell.pins.items()}
        self.constant = {self.find(number): value for number, value in self.constant.items()}
        self.loads = {}
        self.drivers = {}
        for index, cell in enumerate(self.cells):
            directions = self.library.pins.get(cell.master, {})
            for pin, net in cell.pins.items():
                direction = directions[pin.split("[")[0]][0]
                (self.drivers if direction == "output" else self.loads).setdefault(net, []).append((index, pin))
        self.tied = {}
        for net, drivers in self.drivers.items():
            master = self.cells[drivers[0][0]].master
            if master in ("sg13g2_tiehi", "sg13g2_tielo"):
                self.tied[net] = "1" if master == "sg13g2_tiehi" else "0"
        self.names = {}
        for number, key in enumerate(self.alias):
            if key[0] is not None:
                self.names.setdefault(self.find(number), []).append(key)

    def port(self, name, index=None):
        bits = self.top.bits(name)
        if index is not None:
            bits = [bit for bit in bits if bit[1] == index]
        if len(bits) != 1:
            raise GateSimError(f"{self.top.name} has no port {name}" + (f"[{index}]" if index is not None else ""))
        return self.find(self.ids[((), bits[0][0], bits[0][1])])

    def best_alias(self, net, scope=None):
        """The alias in the given scope, else the one highest in the hierarchy"""
        keys = self.names.get(net, [])
        if scope is not None:
            inside = [key for key in keys if key[0] == scope]
            if inside:
                keys = inside
        if not keys:
            return None
        return min(keys, key=lambda key: (len(key[0]), key[1], -1 if key[2] is None else key[2]))

    def net_name(self, net):
        if net in self.constant and not self.names.get(net):
            return "1'b" + self.constant[net]
        key = self.best_alias(net)
        if key is None:
            return "?"
        scope, name, index = key
        return "/".join(scope + (name,)) + (f"[{index}]" if index is not None else "")


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def reference(prefix, scope, name, index=None):
    """Hierarchical reference from the bench, for example dut.u_core.\\a/b[3] """
    text = ".".join([prefix] + [escape(part) for part in scope] + [escape(name)])
    return text + (f"[{index}]" if index is not None else "")


# Netlists and models for a run

def run_tool(command, log, timeout, cwd=None):
    """Run a tool with its output in a log; a missing tool, a time-out or a non-zero exit stops the check"""
    if shutil.which(command[0]) is None:
        raise GateSimError(f"{command[0]} is not installed")
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise GateSimError(f"{command[0]} timed out after {timeout} s (log {log})")
    return result.returncode


def netlist_file(path, work):
    """A Verilog netlist: the file itself, or one written from an OpenROAD database"""
    path = Path(path)
    if not path.exists():
        raise GateSimError(f"netlist {path} does not exist")
    if path.suffix != ".odb":
        return path
    exported = work / "netlists" / (path.parent.parent.name + "_" + path.stem + ".v")
    if exported.exists() and exported.stat().st_mtime > path.stat().st_mtime:
        return exported
    exported.parent.mkdir(parents=True, exist_ok=True)
    script = exported.with_suffix(".tcl")
    script.write_text(f"read_db {{{path.resolve()}}}\nwrite_verilog {{{exported}}}\n")
    status = run_tool(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                      exported.with_suffix(".log"), 600)
    if status != 0 or not exported.exists():
        raise GateSimError(f"write_verilog from {path} failed (log {exported.with_suffix('.log')})")
    return exported


def cell_models(work):
    """Run-time copy of the kit's cell models with a clock-to-Q delay on every flop and latch"""
    copy = work / "lib" / "sg13g2_stdcell_q.v"
    copy.parent.mkdir(parents=True, exist_ok=True)
    text = CELL_MODELS.read_text()
    text, count = re.subn(r"\bbuf \((Q(?:_N)?), (int_fwire_IQN?)\);", rf"buf #({CLOCK_TO_Q}) (\1, \2);", text)
    if count < 20:
        raise GateSimError(f"{CELL_MODELS}: only {count} flop and latch outputs found for the clock-to-Q delay")
    copy.write_text(text)
    return copy


def physical_stubs(design, work):
    """Empty models for physical-only cells that the kit's models leave out"""
    logic = sorted(master for master in design.missing if not PHYSICAL_ONLY.search(master))
    if logic:
        raise GateSimError("no simulation model for " + ", ".join(logic))
    stubs = work / "physical_cells.v"
    with open(stubs, "w") as output:
        for master, pins in sorted(design.missing.items()):
            ports = sorted(pins)
            output.write(f"module {master} ({', '.join(ports)});\n")
            for pin in ports:
                output.write(f"  input {pin};\n")
            output.write("endmodule\n")
    return stubs


class Netlists:
    """The netlists of one run, flattened from the bench's top down"""

    def __init__(self, level, core, top, work):
        self.level = level
        self.work = work
        self.core_file = netlist_file(core, work)
        self.top_file = netlist_file(top, work) if level == "fec_top" else None
        self.library = Library([CELL_MODELS] + [SRAM_DIR / (macro + ".v") for macro in SRAM_MACROS])
        self.models = []
        self.reload()

    def reload(self):
        modules = read_netlist(self.core_file)
        if "fec_core" not in modules:
            raise GateSimError(f"{self.core_file} holds no module fec_core")
        if self.top_file is not None:
            top_modules = read_netlist(self.top_file)
            if "fec_top" not in top_modules:
                raise GateSimError(f"{self.top_file} holds no module fec_top")
            top_modules.pop("fec_core", None)
            clash = set(top_modules) & set(modules)
            if clash:
                raise GateSimError("modules in both netlists: " + ", ".join(sorted(clash)))
            modules.update(top_modules)
        self.modules = modules
        self.design = Design(modules, self.level, self.library)
        self.core_scope = ("u_core",) if self.level == "fec_top" else ()

    def in_core(self, cell):
        return cell.scope[:len(self.core_scope)] == self.core_scope

    def core_net(self, port, index=None):
        """The net at a pin of the partition"""
        return self.design.find(self.design.ids[(self.core_scope, port, index)])

    def sequential(self, core):
        return [index for index, cell in enumerate(self.design.cells)
                if cell.master in self.library.sequential and self.in_core(cell) == core]


# Netlist edits for the planted faults. Each edit works on the text of one
# instance, found by its module and name, and writes a copy of the netlist.

def instance_span(text, module, master, name):
    header = re.search(r"^module\s+\\?" + re.escape(module) + r"\s*[(;]", text, re.M)
    if header is None:
        raise GateSimError(f"module {module} not found for an edit")
    pattern = r"(?<![\w$\\])" + re.escape(master) + r"\s+" + re.escape(escape(name).strip()) + r"\s*\("
    match = re.compile(pattern).search(text, header.end())
    if match is None:
        raise GateSimError(f"instance {name} of {master} not found in {module}")
    depth = 0
    for position in range(match.end() - 1, len(text)):
        depth += text[position] == "("
        depth -= text[position] == ")"
        if depth == 0:
            return match.start(), position + 1
    raise GateSimError(f"instance {name} has no end")


def edit_instance(text, cell, pin=None, value=None, master=None):
    start, end = instance_span(text, cell.module, cell.master, cell.name)
    body = text[start:end]
    if master is not None:
        body = master + body[len(cell.master):]
    if pin is not None:
        match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", body)
        if match is None:
            raise GateSimError(f"{cell.path}: pin {pin} is not connected")
        depth = 0
        for position in range(match.end() - 1, len(body)):
            depth += body[position] == "("
            depth -= body[position] == ")"
            if depth == 0:
                break
        body = body[:match.end()] + value + body[position:]
    return text[:start] + body + text[end:]


def net_text(design, net, scope):
    key = design.best_alias(net, scope)
    if key is None or key[0] != scope:
        raise GateSimError(f"net {design.net_name(net)} has no name in scope {'/'.join(scope) or 'top'}")
    return escape(key[1]) + (f"[{key[2]}]" if key[2] is not None else "")


def write_edited(netlists, which, text, note):
    source = netlists.core_file if which == "core" else netlists.top_file
    copy = netlists.work / "netlists" / (source.stem + "_fault.v")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    if which == "core":
        netlists.core_file = copy
    else:
        netlists.top_file = copy
    netlists.reload()
    print(f"fault: {note} (netlist {copy})")


# Scan chains from the netlist's connectivity

CHAIN_BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_")
CHAIN_INVERTER = re.compile(r"sg13g2_inv_")
CLAMP_GATE = re.compile(r"sg13g2_(and2|or2)_")


def output_ports(design):
    ports = {}
    for name, direction in design.top.direction.items():
        if direction == "output":
            for bit in design.top.bits(name):
                net = design.find(design.ids[((), bit[0], bit[1])])
                ports.setdefault(net, []).append(name + (f"[{bit[1]}]" if bit[1] is not None else ""))
    return ports


def scan_step(design, net, ports):
    """Scan inputs and output ports that a net reaches through buffers, inverters and clamps"""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, parity = queue.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for port in ports.get(current, []):
            found.append(("port", port, parity))
        for index, pin in design.loads.get(current, []):
            cell = design.cells[index]
            if cell.master.startswith("sg13g2_sdf") and pin == "SCD":
                found.append(("flop", index, parity))
            elif CHAIN_BUFFER.match(cell.master) and pin == "A":
                queue.append((cell.pins.get("X"), parity))
            elif CHAIN_INVERTER.match(cell.master) and pin == "A":
                queue.append((cell.pins.get("Y"), parity ^ 1))
            elif CLAMP_GATE.match(cell.master) and pin == "A" and "clamp" in cell.path:
                queue.append((cell.pins.get("X"), parity))
    return found


def trace_chain(design, bit, ports):
    """Flops from scan_in[bit] to scan_out[bit], the polarity at scan_out, and a fault if the chain breaks"""
    chain = []
    on_chain = set()
    parity = 0
    net = design.port("scan_in", bit)
    target = f"scan_out[{bit}]"
    while True:
        found = scan_step(design, net, ports)
        ends = [entry for entry in found if entry[0] == "port" and entry[1] == target]
        if ends:
            return chain, parity ^ ends[0][2], None
        flops = [entry for entry in found if entry[0] == "flop"]
        if len(flops) != 1:
            where = f"after {len(chain)} flops ({design.cells[chain[-1]].path})" if chain else "at scan_in"
            return chain, parity, f"{len(flops)} scan inputs reached {where}"
        _, index, step_parity = flops[0]
        if index in on_chain:
            return chain, parity, f"loop at {design.cells[index].path}"
        chain.append(index)
        on_chain.add(index)
        parity ^= step_parity
        net = design.cells[index].pins.get("Q")


def reset_nets(netlists):
    """Every net at an asynchronous reset or set pin, and the partition's reset pin"""
    design = netlists.design
    nets = {}
    if netlists.level == "fec_top":
        nets[netlists.core_net("rst_n")] = "u_core/rst_n"
    for cell in design.cells:
        if cell.master not in netlists.library.sequential:
            continue
        for pin in ("RESET_B", "SET_B"):
            net = cell.pins.get(pin)
            if net is not None and net not in design.constant and net not in design.tied and net not in nets:
                nets[net] = design.net_name(net)
    return nets


def reset_sources(netlists):
    """Nets that feed the strip's reset pins, traced back through buffers: the synchronized resets"""
    design = netlists.design
    sources = set()
    for cell in design.cells:
        if cell.master not in netlists.library.sequential or netlists.in_core(cell) and netlists.level == "fec_top":
            continue
        net = cell.pins.get("RESET_B")
        while net is not None:
            drivers = design.drivers.get(net, [])
            driver = design.cells[drivers[0][0]] if len(drivers) == 1 else None
            if driver is None or not (CHAIN_BUFFER.match(driver.master) or CHAIN_INVERTER.match(driver.master)):
                break
            net = driver.pins.get("A")
        if net is not None and net not in design.constant and net not in design.tied:
            sources.add(design.net_name(net))
    return sorted(sources)


# Switched domain: what the power cycle forces, and what the bench watches

def clamp_cells(netlists):
    """The strip's clamp gates, found from the partition's outputs, and outputs that reach anything else"""
    design = netlists.design
    clamps = {}
    unclamped = []
    top_ports = output_ports(design)
    for port, direction in design.modules["fec_core"].direction.items():
        if direction != "output":
            continue
        for bit in design.modules["fec_core"].bits(port):
            name = port + (f"[{bit[1]}]" if bit[1] is not None else "")
            queue = [netlists.core_net(bit[0], bit[1])]
            seen = set()
            reached = []
            while queue:
                net = queue.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                for index, pin in design.loads.get(net, []):
                    cell = design.cells[index]
                    if netlists.in_core(cell):
                        continue
                    if CHAIN_BUFFER.match(cell.master) and pin == "A":
                        queue.append(cell.pins.get("X"))
                    elif CLAMP_GATE.match(cell.master) and pin == "A":
                        clamps[index] = name
                        reached.append(index)
                    else:
                        unclamped.append(f"{name} reaches {cell.path} ({cell.master}) without a clamp")
                if net in top_ports:
                    unclamped.append(f"{name} reaches {top_ports[net][0]} without a clamp")
            if not reached:
                unclamped.append(f"{name} reaches no clamp")
    return clamps, unclamped


def power_include(netlists, path, forcing=True):
    """power_off, power_on and the watched vectors for gate_top_tb; without forcing both tasks are empty"""
    design = netlists.design
    prefix = "dut"
    forced = []
    for net, drivers in design.drivers.items():
        if net in design.constant or not forcing:
            continue
        cell = design.cells[drivers[0][0]]
        if not netlists.in_core(cell):
            continue
        key = design.best_alias(net, cell.scope)
        if key is None:
            raise GateSimError(f"net driven by {cell.path} has no name")
        forced.append(reference(prefix, *key))
    sequential = [design.cells[index] for index in netlists.sequential(True)] if forcing else []
    memories = [cell for cell in design.cells if cell.master.startswith("RM_IHPSG13") and netlists.in_core(cell)]
    strip = [design.cells[index] for index in netlists.sequential(False) if "Q" in design.cells[index].pins]
    clamps, unclamped = clamp_cells(netlists)
    low = [index for index in clamps if design.cells[index].master.startswith("sg13g2_and2")]
    high = [index for index in clamps if design.cells[index].master.startswith("sg13g2_or2")]
    core_module = design.modules["fec_core"]
    outputs = [bit for port, direction in core_module.direction.items() if direction == "output" and port != "scan_out"
               for bit in core_module.bits(port)]

    def net_reference(net, scope=()):
        key = design.best_alias(net, scope)
        return reference(prefix, *key)

    def vector(name, width, references, empty="1'b0"):
        lines = [f"localparam int {width} = {max(len(references), 1)};", f"wire [{width}-1:0] {name};"]
        if not references:
            lines.append(f"assign {name}[0] = {empty};")
        lines += [f"assign {name}[{index}] = {item};" for index, item in enumerate(references)]
        return lines

    lines = ["// written by scripts/gate_sim.py for this run", "", "task automatic power_off();"]
    lines += [f"  force {item} = 1'bx;" for item in forced]
    lines.append("  // flop and latch states lost through the model's notifier input")
    for cell in sequential:
        notifier = reference(prefix, cell.scope, cell.name) + ".notifier"
        lines.append(f"  {notifier} = ({notifier} === 1'b0);")
    for cell in memories if forcing else []:
        kind = "1P" if "_1P_" in cell.master else "2P"
        core = reference(prefix, cell.scope, cell.name) + f".i_SRAM_{kind}_behavioral_bm_bist"
        words = int(re.search(r"_(\d+)x\d+_", cell.master).group(1))
        array, outputs_q = ("memory", ["dr_r"]) if kind == "1P" else ("mem_arr", ["dr_a_r", "dr_b_r"])
        lines.append(f"  for (int word = 0; word < {words}; word++) {core}.{array}[word] = 'x;")
        lines += [f"  {core}.{register} = 'x;" for register in outputs_q]
    lines += ["endtask", "", "task automatic power_on();"]
    lines += [f"  release {item};" for item in forced]
    lines += ["endtask", ""]
    lines += vector("strip_state", "STRIP_FLOPS", [net_reference(cell.pins["Q"]) for cell in strip])
    lines += vector("clamp_low", "CLAMP_LOW", [net_reference(design.cells[index].pins["X"]) for index in low])
    lines += vector("clamp_high", "CLAMP_HIGH", [net_reference(design.cells[index].pins["X"]) for index in high],
                    "1'b1")
    lines += vector("core_outputs", "CORE_OUTPUTS", [reference(prefix, netlists.core_scope, name, index)
                                                     for name, index in outputs])
    lines.append("wire [CORE_OUTPUTS-1:0] core_idle;")
    for position, (name, _) in enumerate(outputs):
        valid = [number for number, (other, _) in enumerate(outputs) if other == QUALIFIED.get(name)]
        lines.append(f"assign core_idle[{position}] = " + (f"core_outputs[{valid[0]}] === 1'b0;" if valid else "1'b0;"))
    Path(path).write_text("\n".join(lines) + "\n")
    return {
        "forced": len(forced),
        "sequential": len(sequential),
        "memories": [cell.path for cell in memories],
        "strip": [cell.path for cell in strip],
        "clamp_low": [f"{design.cells[index].path} ({clamps[index]})" for index in low],
        "clamp_high": [f"{design.cells[index].path} ({clamps[index]})" for index in high],
        "core_outputs": [name + (f"[{index}]" if index is not None else "") for name, index in outputs],
        "unclamped": unclamped,
    }


# Simulation

def simulate(netlists, bench, top, defines, include, plusargs=(), models=()):
    """Build with Icarus and run; the bench's output lines, and the run's seconds"""
    work = netlists.work
    sources = [str(PACKAGE), str(BOARD_MODEL)] + [str(BENCH_DIR / name) for name in bench]
    sources += [str(path) for path in (netlists.top_file, netlists.core_file) if path is not None]
    sources += [str(cell_models(work)), str(UDP_MODELS), str(physical_stubs(netlists.design, work))]
    sources += [str(SRAM_DIR / (macro + ".v")) for macro in SRAM_MACROS]
    sources += [str(SRAM_DIR / name) for name in SRAM_CORES.values()]
    sources += [str(path) for path in models]
    image = work / "sim.vvp"
    command = ["iverilog", "-g2012", "-gno-specify", "-DFUNCTIONAL", *[f"-D{name}" for name in defines],
               "-I", str(include), "-s", top, "-o", str(image), *sources]
    (work / "iverilog.cmd").write_text(" ".join(command) + "\n")
    started = time.time()
    status = run_tool(command, work / "iverilog.log", 900)
    if status != 0 or not image.exists():
        errors = [line for line in (work / "iverilog.log").read_text().splitlines() if "error" in line.lower()]
        raise GateSimError(f"iverilog failed: {'; '.join(errors[:3]) or 'see ' + str(work / 'iverilog.log')}")
    built = time.time()
    status = run_tool(["vvp", "-n", str(image), *plusargs], work / "sim.log", SIMULATION_TIMEOUT)
    lines = (work / "sim.log").read_text().splitlines()
    if status != 0:
        raise GateSimError(f"vvp exited with {status} (log {work / 'sim.log'})")
    if not any(line.startswith("DONE") for line in lines):
        raise GateSimError(f"the bench did not finish (log {work / 'sim.log'})")
    print(f"{netlists.level}: built in {built - started:.0f} s, simulated in {time.time() - built:.0f} s")
    return lines, time.time() - started


def bench_failures(lines):
    return [line[5:] for line in lines if line.startswith("FAIL ")]


def bench_totals(lines):
    """Cycles, AXI4-Lite errors and power cycles from the top bench's last line"""
    done = [line for line in lines if line.startswith("DONE")][0]
    found = re.search(r"(\d+) cycles \d+ failures (\d+) AXI4-Lite errors (\d+) power cycles", done)
    return tuple(int(value) for value in found.groups())


# Planted faults for the bad twins

def find_cell(netlists, pattern, masters):
    design = netlists.design
    expression = re.compile(pattern)
    found = [cell for cell in design.cells if cell.master in masters
             and expression.search(re.sub(r"[./]", "/", cell.path))]
    if len(found) != 1:
        raise GateSimError(f"{len(found)} cells match {pattern!r} for the fault")
    return found[0]


def netlist_text(netlists, cell):
    return "core" if netlists.in_core(cell) else "top"


def fault_tie_scan_input(netlists, fault):
    design = netlists.design
    chain, _, broken = trace_chain(design, fault["chain"], output_ports(design))
    if broken or len(chain) <= fault["position"]:
        raise GateSimError(f"chain {fault['chain']} cannot take the fault ({broken or 'too short'})")
    cell = design.cells[chain[fault["position"]]]
    which = netlist_text(netlists, cell)
    source = netlists.core_file if which == "core" else netlists.top_file
    text = edit_instance(source.read_text(), cell, "SCD", "1'b0")
    write_edited(netlists, which, text, f"scan input of {cell.path}, flop {fault['position']} of chain "
                                        f"{fault['chain']}, tied low")


def fault_partition_reset_from_flop(netlists, fault):
    design = netlists.design
    flop = find_cell(netlists, fault["flop"], netlists.library.sequential)
    if netlists.in_core(flop):
        raise GateSimError(f"{flop.path} is not in the strip")
    net = net_text(design, flop.pins["Q"], ())
    core = Cell((), "u_core", "fec_core", {}, "fec_top")
    text = edit_instance(netlists.top_file.read_text(), core, "rst_n", net)
    write_edited(netlists, "top", text, f"u_core/rst_n driven from {flop.path}")


def fault_open_clamp(netlists, fault):
    design = netlists.design
    clamps, _ = clamp_cells(netlists)
    found = [index for index, output in clamps.items() if output == fault["output"]]
    if len(found) != 1:
        raise GateSimError(f"{len(found)} clamps on partition output {fault['output']}")
    cell = design.cells[found[0]]
    value = "1'b1" if cell.master.startswith("sg13g2_and2") else "1'b0"
    text = edit_instance(netlists.top_file.read_text(), cell, "B", value)
    write_edited(netlists, "top", text, f"clamp {cell.path} on {fault['output']} held open")


def fault_stuck_bit(netlists, fault):
    cell = find_cell(netlists, fault["macro"], SRAM_MACROS)
    master = cell.master + "_stuck"
    text = (SRAM_DIR / (cell.master + ".v")).read_text()
    port = "A_DOUT" if "_1P_" in cell.master else "B_DOUT"
    width = int(re.search(r"x(\d+)_", cell.master).group(1))
    mask = f"{width}'d1 << {fault['bit']}"
    stuck = f"(dout_cells | ({mask}))" if fault["value"] else f"(dout_cells & ~({mask}))"
    text = re.sub(r"\bmodule\s+" + cell.master + r"\b", "module " + master, text)
    text, count = re.subn(r"\." + port + r"\s*\(\s*" + port + r"\s*\)", f".{port}(dout_cells)", text, count=1)
    if count != 1:
        raise GateSimError(f"{cell.master}: read data output not found for the stuck bit")
    text = text.replace("`ifdef FUNCTIONAL", f"`ifdef FUNCTIONAL\n    wire [{width - 1}:0] dout_cells;\n"
                                             f"    assign {port} = {stuck};\n", 1)
    model = netlists.work / "lib" / (master + ".v")
    model.parent.mkdir(parents=True, exist_ok=True)
    model.write_text(text)
    netlists.models.append(model)
    netlists.library.pins[master] = netlists.library.pins[cell.master]
    edited = edit_instance(netlists.core_file.read_text(), cell, master=master)
    write_edited(netlists, "core", edited, f"{cell.path} read data bit {fault['bit']} stuck at {fault['value']} "
                                           f"(model {model})")


FAULTS = {
    "tie_scan_input": fault_tie_scan_input,
    "partition_reset_from_flop": fault_partition_reset_from_flop,
    "open_clamp": fault_open_clamp,
    "stuck_bit": fault_stuck_bit,
}


# Checks

def layout_chains(netlists, chains, failures):
    design = netlists.design
    ports = output_ports(design)
    traced = []
    for bit in range(chains):
        chain, parity, broken = trace_chain(design, bit, ports)
        traced.append((chain, parity))
        if broken:
            failures.append(f"{netlists.level} chain {bit} broken in the netlist: {broken}")
    # spare flops stay out of the chains (specification, Spare cells and metal-only changes)
    scan = {index for index, cell in enumerate(design.cells)
            if cell.master.startswith("sg13g2_sdf") and not cell.path.split("/")[-1].startswith("spare_")}
    plain = [cell.path for cell in design.cells if re.match(r"sg13g2_df", cell.master)]
    stitched = set().union(*[set(chain) for chain, _ in traced])
    if scan - stitched:
        failures.append(f"{netlists.level}: {len(scan - stitched)} scan flops on no chain, for example "
                        f"{design.cells[min(scan - stitched)].path}")
    if plain:
        failures.append(f"{netlists.level}: {len(plain)} flops without scan, for example {plain[0]}")
    return traced, len(scan)


def check_scan(level, args, fault):
    work = Path(args.out) / level
    work.mkdir(parents=True, exist_ok=True)
    netlists = Netlists(level, args.core, args.top, work)
    if fault:
        FAULTS[fault["kind"]](netlists, fault)
    failures = []
    chains = TOP_CHAINS if level == "fec_top" else CORE_CHAINS
    traced, scan_flops = layout_chains(netlists, chains, failures)
    lengths = [len(chain) for chain, _ in traced]
    watched = reset_nets(netlists)
    longest = max(lengths + [-(-scan_flops // chains)])
    total = SCAN_START + 3 * chains + 1 + 2 * SCAN_SECTION + max(longest + 32, longest * 5 // 4)
    polarity = "".join(str(parity) for _, parity in reversed(traced))
    lines = [f"localparam int CHAINS = {chains};", f"localparam int START = {SCAN_START};",
             f"localparam int SECTION = {SCAN_SECTION};", f"localparam int TOTAL = {total};",
             f"localparam logic [CHAINS-1:0] POLARITY = {chains}'b{polarity};",
             f"localparam int WATCHED = {len(watched)};", "wire [WATCHED-1:0] watched;"]
    names = []
    design = netlists.design
    for index, (net, name) in enumerate(watched.items()):
        names.append(name)
        lines.append(f"assign watched[{index}] = {reference('dut', *design.best_alias(net))};")
    (work / "gate_scan.svh").write_text("\n".join(lines) + "\n")
    sources = reset_sources(netlists) if level == "fec_top" else []
    (work / "layout.json").write_text(json.dumps({"lengths": lengths, "watched": names, "reset_sources": sources},
                                                 indent=1))

    output, seconds = simulate(netlists, ["gate_scan_tb.sv"], "gate_scan_tb",
                               ["GATE_CORE"] if level == "fec_core" else [], work)
    failures += [f"{level}: {text}" for text in bench_failures(output)]
    measured = {}
    for line in output:
        fields = line.split()
        if fields[0] == "CHAIN":
            bit, length, compared, mismatches, first = (int(fields[i]) for i in (1, 3, 5, 7, 9))
            measured[bit] = length
            if length < 0:
                failures.append(f"{level} chain {bit}: the pattern never reached scan_out[{bit}]")
            elif length != lengths[bit]:
                failures.append(f"{level} chain {bit}: {length} flops in simulation, {lengths[bit]} in the netlist")
            if length >= 0 and mismatches:
                failures.append(f"{level} chain {bit}: {mismatches} of {compared} bits wrong at scan_out[{bit}], "
                                f"first at shift {first}")
            if length >= 0 and compared < 2 * SCAN_SECTION + 1:
                failures.append(f"{level} chain {bit}: the burst did not leave scan_out[{bit}] whole "
                                f"({compared} bits compared)")
        elif fields[0] == "MOVED":
            failures.append(f"{level}: reset net {names[int(fields[1])]} moved to {fields[3]} at shift {fields[2]}")
        elif fields[0] == "SWITCH":
            failures.append(f"{level}: pwr_switch_en read {fields[2]} at shift {fields[1]}")
        elif fields[0] == "RESETS":
            failures.append(f"{level}: reset nets not all at 1 after the reset")

    report = [f"{level}: chains from the netlist and in simulation ({total} shifts at {SCAN_PERIOD_NS:.0f} ns, "
              f"{seconds:.0f} s)", "", "  chain  netlist  simulated", "  -----  -------  ---------"]
    report += [f"  {bit:5d}  {lengths[bit]:7d}  {measured.get(bit, -1):9d}" for bit in range(chains)]
    report += ["", f"  watched: {len(watched)} reset nets" + (", pwr_switch_en" if level == "fec_top" else "")]
    if sources:
        report.append("  strip reset sources: " + ", ".join(sources))
    (work / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    summary = (f"{level} {chains} chains of {min(lengths)} to {max(lengths)} flops as in the netlist, "
               f"{len(watched)} reset nets" + (" and pwr_switch_en" if level == "fec_top" else "") + " steady")
    return failures, summary


def check_standby(args, fault):
    work = Path(args.out) / "fec_top"
    work.mkdir(parents=True, exist_ok=True)
    netlists = Netlists("fec_top", args.core, args.top, work)
    if fault:
        FAULTS[fault["kind"]](netlists, fault)
    facts = power_include(netlists, work / "gate_power.svh")
    (work / "power.json").write_text(json.dumps(facts, indent=1))
    failures = [f"partition output {text}" for text in facts["unclamped"]]
    output, seconds = simulate(netlists, ["gate_axil.sv", "gate_top_tb.sv"], "gate_top_tb", [], work,
                               ["+test=standby"], netlists.models)
    failures += bench_failures(output)
    idle = []
    for line in output:
        fields = line.split()
        if fields[0] == "COREX":
            failures.append(f"partition output {facts['core_outputs'][int(fields[1])]} unknown out of reset, "
                            f"first at cycle {fields[2]}")
        elif fields[0] == "COREIDLE":
            idle.append(facts["core_outputs"][int(fields[1])])
        elif fields[0] == "STRIPX":
            failures.append(f"always-on flop {facts['strip'][int(fields[1])]} went unknown at cycle {fields[2]}")
        elif fields[0] in ("CLAMPLOW", "CLAMPHIGH"):
            clamp = facts["clamp_low" if fields[0] == "CLAMPLOW" else "clamp_high"][int(fields[1])]
            partition = "off" if fields[4] == "off" else "in reset"
            failures.append(f"clamp {clamp} read {fields[3]} at cycle {fields[2]} with the partition {partition}")
        elif fields[0] == "INFO":
            print(line[5:])
    cycles, axi_errors, power_cycles = bench_totals(output)
    if axi_errors:
        failures.append(f"{axi_errors} AXI4-Lite errors")
    if power_cycles < 3:
        failures.append(f"only {power_cycles} power cycles")
    if idle:
        print("note: unknown while their valid was low, which the interface allows: " + ", ".join(idle))
    print(f"forced unknown: {facts['forced']} nets, {facts['sequential']} flops and latches, "
          f"{len(facts['memories'])} SRAMs; watched: {len(facts['strip'])} always-on flops, "
          f"{len(facts['clamp_low'])} clamps to 0 and {len(facts['clamp_high'])} to 1, "
          f"{len(facts['core_outputs'])} partition outputs")
    summary = (f"{power_cycles} power cycles ({facts['forced']} nets of u_core unknown while off), late rail-good "
               f"fall, 3- and 2-cycle glitches, {cycles} cycles in {seconds:.0f} s; outputs known, "
               f"{len(facts['clamp_low']) + len(facts['clamp_high'])} clamps held, RUNNING after every wake")
    return failures, summary


def num_macros():
    text = PACKAGE.read_text()
    channels = int(re.search(r"NUM_CHANNELS\s*=\s*(\d+)", text).group(1))
    return 3 + 2 * channels


def check_bist(args, fault):
    work = Path(args.out) / "fec_top"
    work.mkdir(parents=True, exist_ok=True)
    netlists = Netlists("fec_top", args.core, args.top, work)
    if fault:
        FAULTS[fault["kind"]](netlists, fault)
    # The partition starts unknown at time 0 anyway, so the run needs no forces.
    facts = power_include(netlists, work / "gate_power.svh", forcing=False)
    (work / "power.json").write_text(json.dumps(facts, indent=1))
    failures = []
    bits = {}
    for path in facts["memories"]:
        matched = [bit for pattern, bit in MACRO_BITS if re.search(pattern, path.replace("u_core/", "", 1) + "/")]
        if len(matched) != 1:
            failures.append(f"SRAM {path} has no BIST_RESULT bit")
        else:
            bits[matched[0]] = path
    if len(bits) != num_macros():
        failures.append(f"{len(bits)} SRAMs in the netlist, {num_macros()} expected")
    output, seconds = simulate(netlists, ["gate_axil.sv", "gate_top_tb.sv"], "gate_top_tb", [], work,
                               ["+test=bist"], netlists.models)
    failures += bench_failures(output)
    for line in output:
        if line.startswith("INFO"):
            print(line[5:])
    result = [line.split() for line in output if line.startswith("RESULT")]
    if not result:
        failures.append("no BIST_RESULT read")
        return failures, ""
    value = int(result[0][1], 16)
    run_cycles = int(result[0][2])
    fail_bits = value & 0x7FF
    print(f"BIST_RESULT {value:08x} read {run_cycles} cycles after BIST_START")
    for bit in range(11):
        if fail_bits >> bit & 1:
            failures.append(f"FAIL bit {bit} set ({bits.get(bit, 'no macro')})")
    _, axi_errors, _ = bench_totals(output)
    if axi_errors:
        failures.append(f"{axi_errors} AXI4-Lite errors")
    summary = (f"BIST_RESULT {value:08x}: DONE, {len(bits)} macros with FAIL clear, run of {run_cycles} cycles, "
               f"{seconds:.0f} s")
    return failures, summary


CHECKS = {"scan": None, "standby": check_standby, "bist": check_bist}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--core", required=True, help="fec_core netlist (.v, or .odb to export)")
    parser.add_argument("--top", required=True, help="fec_top netlist (.v, or .odb to export)")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--levels", default="fec_top,fec_core", help="scan: levels to shift")
    parser.add_argument("--faults", help="bad twin: JSON list of planted faults, each of which must fail the check")
    args = parser.parse_args()

    name = args.check + ("-bad" if args.faults else "")
    started = time.time()

    def run(fault, out):
        local = argparse.Namespace(**vars(args))
        local.out = out
        if args.check == "scan":
            levels = [fault["level"]] if fault else args.levels.split(",")
            failures, summaries = [], []
            for level in levels:
                found, summary = check_scan(level, local, fault)
                failures += found
                summaries.append(summary)
            return failures, "; ".join(summaries)
        return CHECKS[args.check](local, fault)

    try:
        if not args.faults:
            failures, summary = run(None, args.out)
            for text in failures:
                print("fail: " + text)
            verdict = "FAIL: " + "; ".join(failures[:3]) if failures else "PASS: " + summary
        else:
            faults = json.loads(Path(args.faults).read_text())
            missed = []
            for number, fault in enumerate(faults):
                print(f"planted fault {number + 1}: {fault['kind']}, expected failure /{fault['expect']}/")
                failures, _ = run(fault, str(Path(args.out) / f"fault_{number + 1}"))
                for text in failures:
                    print("fail: " + text)
                caught = [text for text in failures if re.search(fault["expect"], text)]
                if not caught:
                    missed.append(f"fault {number + 1} ({fault['kind']}) "
                                  + ("passed" if not failures else "failed for another reason"))
                elif fault.get("only") and len(caught) != len(failures):
                    missed.append(f"fault {number + 1} ({fault['kind']}) also failed for another reason")
            verdict = ("FAIL: " + "; ".join(missed) if missed else
                       f"PASS: the check failed on every planted fault for its own reason ({len(faults)} in "
                       f"{Path(args.faults).parent.name})")
    except GateSimError as error:
        verdict = f"FAIL: {error}"
    print(f"GATE SIM {name} {verdict} ({time.time() - started:.0f} s)")
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
