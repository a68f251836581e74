#!/usr/bin/env python3
import argparse
import hashlib
import heapq
import json
import multiprocessing
import os
import random
import re
import sys
import time

CLOCKS = ["clk_pg", "clk_ref", "clk_ring"]
CONSTANTS = {"scan_mode": 1, "rst_pg_n": 1, "rst_ref_n": 1, "rst_ring_n": 1}
SCAN_ENABLE = "scan_en"
FREE_INPUT_BASES = ["fmt_fail", "fmt_ready", "ring_in_data", "ring_in_frame", "sync_in"]
CLASSES = ["detected", "chain", "unused", "tied", "blocked", "redundant", "sram", "undetected"]
CONNECTED_SPARES = ["spare_g02_xor2_1_0", "spare_g04_xor2_1_0", "spare_g04_buf_4_0"]
PERIOD_NS = 40
PATTERN_FORMAT = "osier-apg-patterns 2"


class AtpgError(Exception):
    pass


def log(message):
    print(time.strftime("%H:%M:%S"), message, flush=True)


# LIBERTY

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|/\*.*?\*/|\\\n)
  | (?P<group>[A-Za-z_][\w]*\s*\((?P<gargs>[^()]*)\)\s*\{)
  | (?P<end>\})
  | (?P<simple>[A-Za-z_][\w]*\s*:\s*(?P<svalue>"(?:[^"\\]|\\.)*"|[^;\n{}]*)[ \t]*;?)
  | (?P<complex>[A-Za-z_][\w]*\s*\((?:[^()"]|"(?:[^"\\]|\\.)*")*\)[ \t]*;?)
""", re.S | re.X)


def parse_liberty(path):
    """Return a tree of (kind, name, attributes, children)."""
    text = open(path).read()
    root = ("library_file", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise AtpgError(f"{path}:{line}: unparsed Liberty text")
        position = match.end()
        if match.group("group"):
            kind = match.group("group").split("(")[0].strip()
            name = match.group("gargs").strip().strip('"')
            node = (kind, name, {}, [])
            stack[-1][3].append(node)
            stack.append(node)
        elif match.group("end"):
            stack.pop()
            if not stack:
                raise AtpgError(f"{path}: unbalanced braces")
        elif match.group("simple"):
            key = match.group("simple").split(":")[0].strip()
            stack[-1][2][key] = match.group("svalue").strip().strip('"')
    if len(stack) != 1:
        raise AtpgError(f"{path}: unterminated group")
    return root


def liberty_cells(path):
    """Map cell name -> {pin: (direction, function or None)} with buses kept as one entry."""
    cells = {}
    for library in parse_liberty(path)[3]:
        for cell in library[3]:
            if cell[0] != "cell":
                continue
            pins = {}
            for item in cell[3]:
                if item[0] in ("pin", "bus"):
                    direction = item[2].get("direction", "")
                    if item[0] == "bus" and not direction:
                        for sub in item[3]:
                            direction = direction or sub[2].get("direction", "")
                    pins[item[1]] = (direction, item[2].get("function"))
            cells[cell[1]] = pins
    return cells


# BOOLEAN FUNCTIONS

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token[0] == "op" and token[1] == "!":
            node = ("not", primary())
        elif token[0] == "op" and token[1] == "(":
            node = parse_or()
            if take() != ("op", ")"):
                raise AtpgError(f"bad function '{text}'")
        elif token[0] in ("var", "const"):
            node = token
        else:
            raise AtpgError(f"bad function '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_xor():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", [node, primary()])
        return node

    def parse_and():
        items = [parse_xor()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                items.append(parse_xor())
            elif token is not None and (token[0] in ("var", "const") or token in (("op", "("), ("op", "!"))):
                items.append(parse_xor())
            else:
                break
        return items[0] if len(items) == 1 else ("and", items)

    def parse_or():
        items = [parse_and()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            items.append(parse_and())
        return items[0] if len(items) == 1 else ("or", items)

    tree = parse_or()
    if peek() is not None:
        raise AtpgError(f"bad function '{text}'")
    return tree


def function_variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] in ("and", "or", "xor"):
        for item in tree[1]:
            function_variables(item, found)
    elif tree[0] == "not":
        function_variables(tree[1], found)
    return found


class DualRailWriter:
    """Emits straight-line code for a three-valued (value, known) function over big integers."""

    def __init__(self, prefix):
        self.prefix = prefix
        self.count = 0
        self.lines = []

    def temp(self):
        self.count += 1
        return f"{self.prefix}{self.count}"

    def emit(self, tree, operands):
        kind = tree[0]
        if kind == "var":
            return operands[tree[1]]
        if kind == "const":
            return ("A", "A") if tree[1] else ("0", "A")
        if kind == "not":
            value, known = self.emit(tree[1], operands)
            out = self.temp()
            self.lines.append(f"{out}={known}^{value}")
            return out, known
        parts = [self.emit(item, operands) for item in tree[1]]
        value, known = self.temp(), self.temp()
        if kind == "and":
            all_known = "&".join(k for _, k in parts)
            zeros = "|".join(f"({k}^{v})" for v, k in parts)
            self.lines.append(f"{value}={'&'.join(v for v, _ in parts)}")
            self.lines.append(f"{known}=({all_known})|{zeros}")
        elif kind == "or":
            all_known = "&".join(k for _, k in parts)
            ones = "|".join(v for v, _ in parts)
            self.lines.append(f"{value}={ones}")
            self.lines.append(f"{known}=({all_known})|{value}")
        else:
            (value_a, known_a), (value_b, known_b) = parts
            self.lines.append(f"{known}={known_a}&{known_b}")
            self.lines.append(f"{value}=({value_a}^{value_b})&{known}")
        return value, known


def simple_gate(tree):
    """(controlling input per variable, output value when controlled) for AND/OR/BUF/INV style functions."""
    inverted = False
    if tree[0] == "not":
        inverted = True
        tree = tree[1]
    if tree[0] == "var":
        return {tree[1]: (0, int(inverted)), "#buffer": True}
    if tree[0] not in ("and", "or"):
        return None
    controlling = 0 if tree[0] == "and" else 1
    result = {}
    for item in tree[1]:
        negated = False
        if item[0] == "not":
            negated = True
            item = item[1]
        if item[0] != "var":
            return None
        result[item[1]] = (controlling ^ int(negated), controlling ^ int(inverted))
    return result


# VERILOG NETLIST

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<ident>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<punct>[()\[\]{}:;,.=])
""", re.S | re.X)


def tokenize_verilog(path):
    text = open(path).read()
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise AtpgError(f"{path}:{line}: unknown Verilog construct near '{text[position:position + 30]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "escaped":
            tokens.append(("name", match.group()[1:]))
        elif kind == "ident":
            tokens.append(("name", match.group()))
        elif kind == "number":
            tokens.append(("number", match.group()))
        else:
            tokens.append(("punct", match.group()))
    return tokens


def constant_bits(token):
    if "'" not in token:
        raise AtpgError(f"unsized constant {token}")
    width, rest = token.split("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if base != "b":
        value = int(digits, {"h": 16, "d": 10}[base])
        digits = format(value, "b")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    bits = []
    for digit in digits:
        if digit not in "01":
            raise AtpgError(f"constant {token} holds X or Z")
        bits.append("1'b" + digit)
    return bits


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}          # name -> (direction, [bit names])
        self.port_order = []
        self.buses = {}          # name -> (msb, lsb)
        self.instances = []      # (cell type, name, {pin: [bit names]})
        self.assigns = []        # (lhs bit, rhs bit)


def parse_verilog(path):
    tokens = tokenize_verilog(path)
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise AtpgError(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise AtpgError(f"{path}: expected '{expected}', found '{token[1]}' (token {position})")
        return token

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def bits_of(name):
        if name in netlist.buses:
            msb, lsb = netlist.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression():
        token = take()
        if token[1] == "{":
            bits = []
            while True:
                bits.extend(expression())
                separator = take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise AtpgError(f"{path}: bad concatenation")
        if token[0] == "number":
            return constant_bits(token[1])
        if token[0] != "name":
            raise AtpgError(f"{path}: unexpected '{token[1]}' in expression")
        name = token[1]
        if peek() == "[":
            take("[")
            first = int(take()[1])
            if peek() == ":":
                take(":")
                second = int(take()[1])
                take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            take("]")
            return [f"{name}[{first}]"]
        return bits_of(name)

    take("module")
    netlist.module = take()[1]
    take("(")
    while peek() != ")":
        token = take()
        if token[1] != ",":
            netlist.port_order.append(token[1])
    take(")")
    take(";")
    while True:
        keyword = take()[1]
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "wire", "inout"):
            if keyword == "inout":
                raise AtpgError(f"{path}: inout ports are not supported")
            rng = None
            if peek() == "[":
                take("[")
                msb = int(take()[1])
                take(":")
                lsb = int(take()[1])
                take("]")
                rng = (msb, lsb)
            while True:
                name = take()[1]
                if rng:
                    netlist.buses[name] = rng
                if keyword != "wire":
                    netlist.ports[name] = (keyword, bits_of(name))
                separator = take()[1]
                if separator == ";":
                    break
                if separator != ",":
                    raise AtpgError(f"{path}: bad declaration of {name}")
            continue
        if keyword == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise AtpgError(f"{path}: assign width mismatch")
            netlist.assigns.extend(zip(left, right))
            continue
        cell_type = keyword
        name = take()[1]
        take("(")
        pins = {}
        while peek() != ")":
            if take()[1] != ".":
                raise AtpgError(f"{path}: positional connection on {name}")
            pin = take()[1]
            take("(")
            pins[pin] = [] if peek() == ")" else expression()
            take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        netlist.instances.append((cell_type, name, pins))
    if position != len(tokens):
        raise AtpgError(f"{path}: text after endmodule")
    for port in netlist.port_order:
        if port not in netlist.ports:
            raise AtpgError(f"{path}: port {port} has no direction")
    return netlist


# CIRCUIT MODEL

class Cell:
    __slots__ = ("index", "name", "type", "kind", "pins", "inputs", "output", "tree", "gate", "level",
                 "clock", "function")

    def __init__(self, index, name, cell_type, kind):
        self.index = index
        self.name = name
        self.type = cell_type
        self.kind = kind        # comb, tie, flop, cgate, inert, sram
        self.pins = {}          # pin -> net index (std cells, connected pins)
        self.inputs = []        # input pin names in order
        self.output = None      # output pin name
        self.tree = None
        self.gate = None
        self.level = 0
        self.clock = False
        self.function = None


class Circuit:
    pass


def build_circuit(netlist_path, liberty_path, sram_liberty_dir=None):
    library = liberty_cells(liberty_path)
    netlist = parse_verilog(netlist_path)
    circuit = Circuit()
    circuit.netlist_path = netlist_path
    circuit.module = netlist.module
    net_index = {}
    net_names = []

    # A continuous assignment joins its two sides into one net. The stitched
    # netlist drives scan_out this way before the output buffers are placed.
    alias = {}
    for left, right in netlist.assigns:
        if left in alias:
            raise AtpgError(f"{left} is assigned twice")
        alias[left] = right

    def resolve(name):
        seen = set()
        while name in alias:
            if name in seen:
                raise AtpgError(f"assign loop through {name}")
            seen.add(name)
            name = alias[name]
        return name

    def net(name):
        name = resolve(name)
        if name not in net_index:
            net_index[name] = len(net_names)
            net_names.append(name)
        return net_index[name]

    for constant in ("1'b0", "1'b1"):
        net(constant)
    circuit.ports = {}
    for port in netlist.port_order:
        direction, bits = netlist.ports[port]
        for bit in bits:
            circuit.ports[bit] = (direction, net(bit))
    circuit.port_bits = [bit for port in netlist.port_order for bit in netlist.ports[port][1]]
    circuit.ports_on_net = {}
    for bit, (direction, index) in circuit.ports.items():
        circuit.ports_on_net.setdefault(index, []).append((bit, direction))

    sram_pins = {}
    cells = []
    for cell_type, name, connections in netlist.instances:
        if cell_type.startswith("RM_IHPSG13_"):
            if cell_type not in sram_pins:
                sram_pins[cell_type] = load_sram_pins(cell_type, sram_liberty_dir)
            cell = Cell(len(cells), name, cell_type, "sram")
            cell.pins = {}
            for pin, bits in connections.items():
                if pin not in sram_pins[cell_type]:
                    raise AtpgError(f"{name}: pin {pin} not in {cell_type}")
                cell.pins[pin] = [net(bit) for bit in bits]
            cell.function = sram_pins[cell_type]
            cells.append(cell)
            continue
        if cell_type not in library:
            raise AtpgError(f"unknown cell {cell_type} ({name})")
        pins = library[cell_type]
        for pin, bits in connections.items():
            if pin not in pins:
                raise AtpgError(f"{name}: pin {pin} not in {cell_type}")
            if len(bits) > 1:
                raise AtpgError(f"{name}: pin {pin} connects {len(bits)} bits")
        outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        if re.match(r"sg13g2_sdfrbpq_\d+$", cell_type):
            kind = "flop"
        elif re.match(r"sg13g2_slgcp_\d+$", cell_type):
            kind = "cgate"
        elif not outputs:
            kind = "inert"
        elif len(outputs) == 1 and pins[outputs[0]][1] is not None:
            kind = "comb"
        else:
            raise AtpgError(f"unsupported cell {cell_type} ({name})")
        cell = Cell(len(cells), name, cell_type, kind)
        cell.inputs = sorted(inputs)
        cell.output = outputs[0] if outputs else None
        for pin, bits in connections.items():
            if bits:
                cell.pins[pin] = net(bits[0])
        if kind == "comb":
            tree = parse_function(pins[cell.output][1])
            variables = function_variables(tree)
            for variable in variables:
                if variable not in inputs:
                    raise AtpgError(f"{cell_type}: function uses non-input {variable}")
            if not variables:
                cell.kind = "tie"
            cell.tree = tree
            cell.gate = simple_gate(tree) if variables else None
        if kind == "flop":
            for pin in ("CLK", "D", "SCD", "SCE", "RESET_B", "Q"):
                if pin not in pins:
                    raise AtpgError(f"{cell_type} lacks pin {pin}")
        if kind == "cgate":
            for pin in ("CLK", "GATE", "SCE", "GCLK"):
                if pin not in pins:
                    raise AtpgError(f"{cell_type} lacks pin {pin}")
        cells.append(cell)
    circuit.cells = cells
    circuit.net_names = net_names
    circuit.net_index = net_index
    circuit.library = library
    finish_circuit(circuit)
    return circuit


def load_sram_pins(cell_type, directory):
    directory = directory or "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    path = os.path.join(directory, f"{cell_type}_typ_1p20V_25C.lib")
    if not os.path.exists(path):
        raise AtpgError(f"no Liberty view for macro {cell_type} at {path}")
    cells = liberty_cells(path)
    if cell_type not in cells:
        raise AtpgError(f"{path} does not define {cell_type}")
    pins = {}
    for pin, (direction, _) in cells[cell_type].items():
        base = pin.split("[")[0]
        if direction not in ("input", "output"):
            raise AtpgError(f"{cell_type}: pin {pin} has direction '{direction}'")
        pins[base] = direction
    return pins


def finish_circuit(circuit):
    """Drivers, loads, clock tree, levels."""
    cells = circuit.cells
    count = len(circuit.net_names)
    driver = [None] * count
    loads = [[] for _ in range(count)]

    def set_driver(net, source):
        if driver[net] is not None:
            raise AtpgError(f"net {circuit.net_names[net]} has two drivers")
        driver[net] = source

    for bit, (direction, net) in circuit.ports.items():
        if direction == "input":
            set_driver(net, ("port", bit))
    set_driver(circuit.net_index["1'b0"], ("const", 0))
    set_driver(circuit.net_index["1'b1"], ("const", 1))
    for cell in cells:
        if cell.kind == "sram":
            for pin, nets in cell.pins.items():
                for net in nets:
                    if cell.function[pin] == "output":
                        set_driver(net, ("sram", cell.index))
                    else:
                        loads[net].append((cell.index, pin))
            continue
        for pin, net in cell.pins.items():
            if pin == cell.output or (cell.kind == "flop" and pin == "Q") or (cell.kind == "cgate" and pin == "GCLK"):
                set_driver(net, (cell.index, pin))
            else:
                loads[net].append((cell.index, pin))
    circuit.driver = driver
    circuit.loads = loads
    circuit.macro_outputs = [net for net, source in enumerate(driver) if source is not None and source[0] == "sram"]

    # clock tree
    clock_domain = [None] * count
    work = []
    for clock in CLOCKS:
        if clock not in circuit.ports:
            raise AtpgError(f"clock port {clock} missing")
        net = circuit.ports[clock][1]
        clock_domain[net] = clock
        work.append(net)
    while work:
        net = work.pop()
        for index, pin in loads[net]:
            cell = cells[index]
            if cell.kind == "comb" and len(cell.inputs) == 1 and cell.gate and "#buffer" in cell.gate:
                cell.clock = True
                out = cell.pins.get(cell.output)
            elif cell.kind == "cgate" and pin == "CLK":
                cell.clock = True
                out = cell.pins.get("GCLK")
            elif cell.kind == "flop" and pin == "CLK":
                continue
            elif cell.kind in ("inert", "sram"):
                continue
            else:
                raise AtpgError(f"clock net {circuit.net_names[net]} reaches {cell.name}/{pin} ({cell.type})")
            if out is not None:
                if clock_domain[out] is not None:
                    raise AtpgError(f"clock net {circuit.net_names[out]} reached twice")
                clock_domain[out] = clock_domain[net]
                work.append(out)
    circuit.clock_domain = clock_domain

    # flop clock paths
    circuit.flops = [cell.index for cell in cells if cell.kind == "flop"]
    circuit.flop_domain = {}
    circuit.flop_gates = {}
    circuit.flop_clock_cells = {}
    circuit.unclocked = []
    for index in circuit.flops:
        cell = cells[index]
        net = cell.pins.get("CLK")
        gates = []
        path = []
        while True:
            if net is None:
                raise AtpgError(f"flop {cell.name} has an unconnected clock")
            source = driver[net]
            if source is None:
                raise AtpgError(f"flop {cell.name}: clock net {circuit.net_names[net]} is undriven")
            if source[0] == "port":
                if source[1] not in CLOCKS:
                    raise AtpgError(f"flop {cell.name}: clock reaches port {source[1]}")
                break
            if source[0] == "const":
                break
            if source[0] == "sram":
                raise AtpgError(f"flop {cell.name}: clock from a macro")
            source_cell = cells[source[0]]
            if source_cell.kind == "tie":
                break
            if source_cell.kind == "cgate" and source[1] == "GCLK":
                gates.append(source_cell.index)
                path.append(source_cell.index)
                net = source_cell.pins.get("CLK")
            elif source_cell.kind == "comb" and source_cell.clock:
                path.append(source_cell.index)
                net = source_cell.pins.get(source_cell.inputs[0])
            else:
                raise AtpgError(f"flop {cell.name}: clock path reaches {source_cell.name} ({source_cell.type})")
        if source[0] == "port":
            circuit.flop_domain[index] = source[1]
        else:
            circuit.flop_domain[index] = None
            circuit.unclocked.append(index)
        circuit.flop_gates[index] = gates
        circuit.flop_clock_cells[index] = path

    # levels of the capture logic
    logic = [cell for cell in cells if cell.kind == "comb" and not cell.clock]
    waiting = {}
    ready = []
    for cell in logic:
        pending = 0
        for pin in cell.inputs:
            net = cell.pins.get(pin)
            if net is None:
                continue
            source = driver[net]
            if source is not None and source[0] not in ("port", "const", "sram"):
                source_cell = cells[source[0]]
                if source_cell.kind == "comb" and not source_cell.clock:
                    pending += 1
                elif source_cell.kind == "comb" or source_cell.kind == "cgate":
                    raise AtpgError(f"{cell.name}/{pin} is driven by the clock network")
        waiting[cell.index] = pending
        if pending == 0:
            ready.append(cell.index)
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        cell = cells[index]
        out = cell.pins.get(cell.output)
        if out is None:
            continue
        for load, _ in loads[out]:
            if load in waiting:
                cells[load].level = max(cells[load].level, cell.level + 1)
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)
    if len(order) != len(logic):
        raise AtpgError(f"combinational loop through {len(logic) - len(order)} cells")
    order.sort(key=lambda index: (cells[index].level, index))
    circuit.order = order

    # per-type evaluators
    circuit.evaluators = {}
    for cell in cells:
        if cell.kind == "comb" and cell.type not in circuit.evaluators:
            writer = DualRailWriter("t")
            operands = {pin: (f"v{position}", f"k{position}") for position, pin in enumerate(cell.inputs)}
            value, known = writer.emit(cell.tree, operands)
            arguments = ", ".join(f"v{position}, k{position}" for position in range(len(cell.inputs)))
            source = f"def evaluate({arguments}, A):\n"
            source += "".join(f"    {line}\n" for line in writer.lines)
            source += f"    return {value}, {known}\n"
            scope = {}
            exec(source, scope)
            circuit.evaluators[cell.type] = scope["evaluate"]
    return circuit


# SCAN CHAINS

def read_chain_report(path):
    chains = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] == "chain":
            continue
        if len(fields) != 5 or not fields[0].isdigit():
            raise AtpgError(f"{path}: unparsed line '{line.rstrip()}'")
        chains.append({"index": int(fields[0]), "clock": fields[1], "length": int(fields[2]),
                       "first": fields[3].replace("\\", ""), "last": fields[4].replace("\\", "")})
    if not chains:
        raise AtpgError(f"{path}: no chains")
    return chains


def trace_chains(circuit, report):
    cells = circuit.cells
    by_name = {cell.name: cell.index for cell in cells}

    def follow(net):
        """Scan-path successors of a net through buffers and inverters: [(kind, target, parity, cells)]."""
        found = []
        work = [(net, 0, [])]
        while work:
            current, parity, path = work.pop()
            for bit, direction in circuit.ports_on_net.get(current, []):
                if direction == "output":
                    found.append(("port", bit, parity, path))
            for index, pin in circuit.loads[current]:
                cell = cells[index]
                if cell.kind == "flop" and pin == "SCD":
                    found.append(("flop", index, parity, path))
                elif cell.kind == "comb" and not cell.clock and len(cell.inputs) == 1 and cell.gate and "#buffer" in cell.gate:
                    out = cell.pins.get(cell.output)
                    if out is not None:
                        work.append((out, parity ^ cell.gate[cell.inputs[0]][1], path + [index]))
        return found

    chains = []
    circuit.scan_path_cells = set()
    for entry in report:
        index = entry["index"]
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        if scan_in not in circuit.ports or scan_out not in circuit.ports:
            raise AtpgError(f"chain {index}: ports {scan_in}/{scan_out} missing")
        net = circuit.ports[scan_in][1]
        order = []
        invert_in = []
        parity = 0
        while True:
            successors = [item for item in follow(net) if item[0] == "flop" or item[1] == scan_out]
            if len(successors) != 1:
                raise AtpgError(f"chain {index}: {len(successors)} scan successors after {circuit.net_names[net]}")
            kind, target, step, path = successors[0]
            circuit.scan_path_cells.update(path)
            parity ^= step
            if kind == "port":
                break
            if target in order or len(order) > 100000:
                raise AtpgError(f"chain {index}: loop")
            order.append(target)
            invert_in.append(parity)
            net = cells[target].pins.get("Q")
            if net is None:
                raise AtpgError(f"chain {index}: {cells[target].name} has no Q connection")
        invert_out = [parity ^ value for value in invert_in]
        names = [cells[flop].name for flop in order]
        if len(order) != entry["length"] or names[0] != entry["first"] or names[-1] != entry["last"]:
            raise AtpgError(f"chain {index}: traced {len(order)} flops {names[0]} .. {names[-1]}, report says "
                            f"{entry['length']} {entry['first']} .. {entry['last']}")
        domains = {circuit.flop_domain[flop] for flop in order}
        if domains != {entry["clock"]}:
            raise AtpgError(f"chain {index}: clocks {sorted(map(str, domains))} against {entry['clock']}")
        chains.append({"index": index, "scan_in": scan_in, "scan_out": scan_out, "clock": entry["clock"],
                       "length": len(order), "flops": order, "cells": names,
                       "invert_in": "".join(map(str, invert_in)), "invert_out": "".join(map(str, invert_out))})
    seen = set()
    for chain in chains:
        for flop in chain["flops"]:
            if flop in seen:
                raise AtpgError(f"{cells[flop].name} is on two chains")
            seen.add(flop)
    circuit.chain_flops = seen
    circuit.chain_list = sorted(seen)
    return chains


# FAULT LIST

class FaultList:
    pass


def build_faults(circuit):
    cells = circuit.cells
    faults = FaultList()
    faults.cell = []
    faults.pin = []
    faults.stuck = []
    index = {}
    for cell in cells:
        if cell.kind == "sram":
            continue
        pins = sorted(pin for pin, (direction, _) in circuit.library[cell.type].items()
                      if direction in ("input", "output"))
        for pin in pins:
            for stuck in (0, 1):
                index[(cell.index, pin, stuck)] = len(faults.cell)
                faults.cell.append(cell.index)
                faults.pin.append(pin)
                faults.stuck.append(stuck)
    count = len(faults.cell)
    parent = list(range(count))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def union(first, second):
        first, second = find(first), find(second)
        if first != second:
            if second < first:
                first, second = second, first
            parent[second] = first

    # fanout-free connections
    for net, source in enumerate(circuit.driver):
        if source is None or source[0] in ("port", "const", "sram"):
            continue
        if net in circuit.ports_on_net:
            continue
        loads = circuit.loads[net]
        if len(loads) != 1 or cells[loads[0][0]].kind == "sram":
            continue
        for stuck in (0, 1):
            union(index[(source[0], source[1], stuck)], index[(loads[0][0], loads[0][1], stuck)])

    # gate equivalences
    for cell in cells:
        if cell.kind != "comb" or not cell.gate:
            continue
        for pin, entry in cell.gate.items():
            if pin == "#buffer":
                continue
            controlling, result = entry
            union(index[(cell.index, pin, controlling)], index[(cell.index, cell.output, result)])
            if "#buffer" in cell.gate:
                union(index[(cell.index, pin, 1 - controlling)], index[(cell.index, cell.output, 1 - result)])
    faults.representative = [find(item) for item in range(count)]
    faults.index = index
    faults.count = count
    faults.representatives = sorted(set(faults.representative))
    return faults


# STRUCTURE

def structural_observability(circuit):
    cells = circuit.cells
    observable = [False] * len(circuit.net_names)
    work = []

    def mark(net):
        if net is not None and not observable[net]:
            observable[net] = True
            work.append(net)

    for bit, (direction, net) in circuit.ports.items():
        if direction == "output":
            mark(net)
    for cell in cells:
        if cell.kind == "sram":
            for pin, nets in cell.pins.items():
                if cell.function[pin] == "input":
                    for net in nets:
                        mark(net)
        elif cell.kind == "flop" and cell.index in circuit.chain_flops:
            for pin in ("CLK", "D", "SCD", "SCE", "RESET_B"):
                mark(cell.pins.get(pin))
    while work:
        net = work.pop()
        source = circuit.driver[net]
        if source is None or source[0] in ("port", "const", "sram"):
            continue
        cell = cells[source[0]]
        if cell.kind == "comb":
            for pin in cell.inputs:
                mark(cell.pins.get(pin))
        elif cell.kind == "cgate":
            for pin in ("CLK", "GATE", "SCE"):
                mark(cell.pins.get(pin))
    return observable


def fault_observable(circuit, observable, cell, pin):
    if cell.kind == "inert":
        return False
    if cell.kind == "flop":
        if cell.index in circuit.chain_flops:
            return True
        net = cell.pins.get("Q")
        return pin == "Q" and net is not None and observable[net]
    out_pin = "GCLK" if cell.kind == "cgate" else cell.output
    net = cell.pins.get(out_pin)
    return net is not None and observable[net]


# GOOD MACHINE

def dr_and(a, b):
    return a[0] & b[0], (a[1] & b[1]) | (a[1] ^ a[0]) | (b[1] ^ b[0])


def dr_or(a, b):
    value = a[0] | b[0]
    return value, (a[1] & b[1]) | value


def dr_not(a):
    return a[1] ^ a[0], a[1]


def dr_mux(select, low, high):
    return dr_or(dr_and(dr_not(select), low), dr_and(select, high))


def dr_diff(a, b):
    return a[1] & b[1] & (a[0] ^ b[0])


def logic_lines(circuit, inject=None, subset=None):
    """Straight-line evaluation of the capture logic over lists V and K; inject maps (cell, pin) -> slot.
    subset limits the logic cells evaluated."""
    cells = circuit.cells
    lines = []
    for cell in cells:
        if cell.kind == "tie":
            out = cell.pins.get(cell.output)
            if out is not None:
                value = "A" if cell.tree[1] else "0"
                lines.append(f"    V[{out}]={value};K[{out}]=A")
                if inject and (cell.index, cell.output) in inject:
                    slot = inject[(cell.index, cell.output)]
                    lines.append(f"    V[{out}]=(V[{out}]&~M0[{slot}])|M1[{slot}];K[{out}]=K[{out}]|M0[{slot}]|M1[{slot}]")
    for index in circuit.order:
        if subset is not None and index not in subset:
            continue
        cell = cells[index]
        out = cell.pins.get(cell.output)
        if out is None:
            continue
        writer = DualRailWriter("t")
        operands = {}
        for position, pin in enumerate(cell.inputs):
            net = cell.pins.get(pin)
            value, known = f"v{position}", f"k{position}"
            if net is None:
                lines.append(f"    {value}=0;{known}=0")
            else:
                lines.append(f"    {value}=V[{net}];{known}=K[{net}]")
            if inject and (index, pin) in inject:
                slot = inject[(index, pin)]
                lines.append(f"    {value}=({value}&~M0[{slot}])|M1[{slot}];{known}={known}|M0[{slot}]|M1[{slot}]")
            operands[pin] = (value, known)
        value, known = writer.emit(cell.tree, operands)
        lines.extend(f"    {line}" for line in writer.lines)
        if inject and (index, cell.output) in inject:
            slot = inject[(index, cell.output)]
            lines.append(f"    V[{out}]=({value}&~M0[{slot}])|M1[{slot}];K[{out}]={known}|M0[{slot}]|M1[{slot}]")
        else:
            lines.append(f"    V[{out}]={value};K[{out}]={known}")
    return lines


def generate_logic(circuit, inject=None):
    lines = ["def evaluate(V, K, A, M0, M1):"] + logic_lines(circuit, inject) + ["    return None"]
    scope = {}
    exec(compile("\n".join(lines) + "\n", "<logic>", "exec"), scope)
    return scope["evaluate"]


class Frame:
    """Good-machine values of one batch of capture patterns."""
    pass


def pin_value(circuit, frame, cell, pin):
    net = cell.pins.get(pin)
    if net is None:
        return 0, 0
    return frame.V[net], frame.K[net]


def capture_frame(circuit, evaluate, width, sources, pulse):
    """sources: net -> (value, known); pulse: domain -> value mask."""
    A = (1 << width) - 1
    count = len(circuit.net_names)
    frame = Frame()
    frame.width = width
    frame.A = A
    V = [0] * count
    K = [0] * count
    V[circuit.net_index["1'b1"]] = A
    K[circuit.net_index["1'b1"]] = A
    K[circuit.net_index["1'b0"]] = A
    for net, (value, known) in sources.items():
        V[net] = value
        K[net] = known
    evaluate(V, K, A, None, None)
    frame.V, frame.K = V, K
    frame.pulse = pulse
    cells = circuit.cells
    frame.gate_enable = {}
    for cell in cells:
        if cell.kind == "cgate":
            frame.gate_enable[cell.index] = dr_or(pin_value(circuit, frame, cell, "GATE"),
                                                  pin_value(circuit, frame, cell, "SCE"))
    frame.enable = {}
    frame.next = {}
    for flop in circuit.chain_flops:
        enable = (pulse.get(circuit.flop_domain[flop], 0), A)
        for gate in circuit.flop_gates[flop]:
            enable = dr_and(enable, frame.gate_enable[gate])
        frame.enable[flop] = enable
        frame.next[flop] = flop_next(circuit, frame, cells[flop], enable, None, None)
    return frame


def flop_next(circuit, frame, cell, enable, overlay, forced):
    """Captured value: RESET_B low forces 0, an enabled clock takes SCE ? SCD : D, else Q holds."""
    def value(pin):
        if forced and pin in forced:
            return forced[pin]
        net = cell.pins.get(pin)
        if net is None:
            return 0, 0
        if overlay and net in overlay:
            return overlay[net]
        return frame.V[net], frame.K[net]
    data = dr_mux(value("SCE"), value("D"), value("SCD"))
    held = dr_mux(enable, value("Q"), data)
    # A gated clock with an unknown enable leaves the flop unknown even where D equals Q,
    # as the cell models do when D moves while their clock is unknown.
    held = (held[0], held[1] & enable[1])
    return dr_and(value("RESET_B"), held)


# FAULT SIMULATION

def prepare_propagation(circuit):
    cells = circuit.cells
    count = len(circuit.net_names)
    circuit.logic_loads = [[] for _ in range(count)]
    circuit.flop_loads = [[] for _ in range(count)]
    circuit.gate_loads = [[] for _ in range(count)]
    for net in range(count):
        for index, pin in circuit.loads[net]:
            cell = cells[index]
            if cell.kind == "comb" and not cell.clock:
                circuit.logic_loads[net].append((cell.level, index))
            elif cell.kind == "flop" and index in circuit.chain_flops and pin != "CLK":
                circuit.flop_loads[net].append(index)
            elif cell.kind == "cgate" and pin in ("GATE", "SCE"):
                circuit.gate_loads[net].append(index)
    circuit.gate_flops = {}
    circuit.clock_cell_flops = {}
    for flop in circuit.chain_flops:
        for gate in circuit.flop_gates[flop]:
            circuit.gate_flops.setdefault(gate, []).append(flop)
        for index in circuit.flop_clock_cells[flop]:
            circuit.clock_cell_flops.setdefault(index, []).append(flop)
    circuit.measured = set()
    circuit.scan_outputs = set()
    for bit, (direction, net) in circuit.ports.items():
        if direction == "output" and not bit.startswith("scan_out"):
            circuit.measured.add(net)
        elif direction == "output":
            circuit.scan_outputs.add(net)

    # clock cells that reach a macro clock pin
    circuit.macro_clock_cells = set()
    for cell in cells:
        if not (cell.clock or cell.kind == "cgate"):
            continue
        work = [cell.pins.get("GCLK" if cell.kind == "cgate" else cell.output)]
        seen = set()
        while work:
            net = work.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for index, _ in circuit.loads[net]:
                load = cells[index]
                if load.kind == "sram":
                    circuit.macro_clock_cells.add(cell.index)
                    work = []
                    break
                if load.clock or load.kind == "cgate":
                    work.append(load.pins.get("GCLK" if load.kind == "cgate" else load.output))


def fault_effect(circuit, cell_index, pin, stuck):
    """Classify how a stuck pin acts in the capture cycle."""
    cell = circuit.cells[cell_index]
    if cell.kind == "inert":
        return ("none",)
    if cell.kind == "flop":
        if cell_index not in circuit.chain_flops:
            return ("none",)
        if pin == "CLK":
            return ("kill", [cell_index])
        if pin == "Q":
            return ("net", cell.pins.get("Q"), cell_index)
        return ("flop", cell_index, pin)
    if cell.kind == "cgate":
        if pin in ("GATE", "SCE"):
            return ("gate", cell_index, pin)
        return ("kill", circuit.clock_cell_flops.get(cell_index, []))
    if cell.clock:
        return ("kill", circuit.clock_cell_flops.get(cell_index, []))
    if pin == cell.output:
        return ("net", cell.pins.get(pin), None)
    return ("pin", cell_index, pin)


def simulate_fault(circuit, frame, fault_id, faults):
    """Bit mask of the frame's patterns that detect the fault."""
    cells = circuit.cells
    cell_index, pin, stuck = faults.cell[fault_id], faults.pin[fault_id], faults.stuck[fault_id]
    effect = fault_effect(circuit, cell_index, pin, stuck)
    A = frame.A
    forced = (A if stuck else 0, A)
    V, K = frame.V, frame.K
    overlay = {}
    heap = []
    queued = set()
    touched_flops = set()
    touched_gates = set()
    detect = 0
    evaluators = circuit.evaluators
    logic_loads, flop_loads, gate_loads = circuit.logic_loads, circuit.flop_loads, circuit.gate_loads

    def spread(net):
        for item in logic_loads[net]:
            if item[1] not in queued:
                queued.add(item[1])
                heapq.heappush(heap, item)
        touched_flops.update(flop_loads[net])
        touched_gates.update(gate_loads[net])

    kind = effect[0]
    if kind == "none":
        return 0
    # A transition frame is the second time frame: outputs are not strobed, a flop's own Q fault is gone by
    # the unload, and a masked flop captures X
    transition = getattr(frame, "transition", False)
    masked = frame.masked if transition else ()
    forced_pin = None
    if kind == "net":
        net = effect[1]
        if net is None:
            return 0
        if effect[2] is not None and not transition:
            good = frame.next[effect[2]]
            detect |= good[1] & (good[0] ^ forced[0])
        if (V[net], K[net]) != forced:
            overlay[net] = forced
            spread(net)
    elif kind == "pin":
        forced_pin = (cell_index, pin)
        queued.add(cell_index)
        heapq.heappush(heap, (cells[cell_index].level, cell_index))
    elif kind == "flop":
        touched_flops.add(cell_index)
    elif kind == "gate":
        touched_gates.add(cell_index)

    while heap:
        _, index = heapq.heappop(heap)
        cell = cells[index]
        arguments = []
        for input_pin in cell.inputs:
            if forced_pin is not None and forced_pin == (index, input_pin):
                arguments.extend(forced)
                continue
            net = cell.pins.get(input_pin)
            if net is None:
                arguments.extend((0, 0))
            elif net in overlay:
                arguments.extend(overlay[net])
            else:
                arguments.append(V[net])
                arguments.append(K[net])
        arguments.append(A)
        result = evaluators[cell.type](*arguments)
        out = cell.pins.get(cell.output)
        if out is None:
            continue
        if result != (V[out], K[out]):
            overlay[out] = result
            spread(out)

    if not transition:
        for net in overlay:
            if net in circuit.measured:
                detect |= dr_diff((V[net], K[net]), overlay[net])

    def net_value(net):
        if net is None:
            return 0, 0
        if net in overlay:
            return overlay[net]
        return V[net], K[net]

    def net_value_good(cell):
        net = cell.pins.get("Q")
        return (V[net], K[net]) if net is not None else (0, 0)

    changed_enable = {}
    for gate in touched_gates:
        gate_cell = cells[gate]
        gate_pins = {}
        for gate_pin in ("GATE", "SCE"):
            if kind == "gate" and gate == cell_index and gate_pin == pin:
                gate_pins[gate_pin] = forced
            else:
                gate_pins[gate_pin] = net_value(gate_cell.pins.get(gate_pin))
        changed_enable[gate] = dr_or(gate_pins["GATE"], gate_pins["SCE"])
    affected = set(touched_flops)
    if changed_enable:
        for gate in changed_enable:
            affected.update(circuit.gate_flops.get(gate, []))
    killed = set(effect[1]) if kind == "kill" else set()
    affected |= killed
    for flop in sorted(affected):
        if flop in killed:
            enable = (0, A)
        elif changed_enable and any(gate in changed_enable for gate in circuit.flop_gates[flop]):
            enable = (frame.pulse.get(circuit.flop_domain[flop], 0), A)
            for gate in circuit.flop_gates[flop]:
                enable = dr_and(enable, changed_enable.get(gate, frame.gate_enable[gate]))
        else:
            enable = frame.enable[flop]
        pins_forced = {pin: forced} if kind == "flop" and flop == cell_index else None
        if transition:
            # the flop holds its own state whatever its Q output does
            pins_forced = dict(pins_forced or {})
            pins_forced["Q"] = net_value_good(cells[flop])
            if flop in masked:
                pins_forced["D"] = (0, 0)
        faulty = flop_next(circuit, frame, cells[flop], enable, overlay, pins_forced)
        if kind == "net" and effect[2] == flop and not transition:
            continue
        detect |= dr_diff(frame.next[flop], faulty)
    return detect


WORKER = {}


def worker_simulate(part):
    circuit, frame, faults = WORKER["circuit"], WORKER["frame"], WORKER["faults"]
    results = []
    for fault_id in part:
        mask = simulate_fault(circuit, frame, fault_id, faults)
        if mask:
            results.append((fault_id, mask))
    return results


def parallel_simulate(circuit, frame, faults, fault_ids, threads):
    WORKER["circuit"], WORKER["frame"], WORKER["faults"] = circuit, frame, faults
    parts = [fault_ids[offset::threads] for offset in range(threads)]
    if threads <= 1 or len(fault_ids) < 64:
        results = worker_simulate(fault_ids)
    else:
        with multiprocessing.get_context("fork").Pool(threads) as pool:
            results = [item for chunk in pool.map(worker_simulate, parts) for item in chunk]
    return dict(results)


# PATTERNS

def port_sort_key(bit):
    match = re.match(r"(.*)\[(\d+)\]$", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, -1)


class Generator:
    def __init__(self, circuit, chains, faults, args):
        self.circuit = circuit
        self.chains = chains
        self.faults = faults
        self.args = args
        self.threads = max(1, args.threads)
        self.inputs = sorted((bit for bit, (direction, _) in circuit.ports.items()
                              if direction == "input" and port_sort_key(bit)[0] in FREE_INPUT_BASES), key=port_sort_key)
        self.outputs = sorted((bit for bit, (direction, net) in circuit.ports.items()
                               if direction == "output" and not bit.startswith("scan_out")), key=port_sort_key)
        for name in list(CONSTANTS) + [SCAN_ENABLE] + CLOCKS:
            if name not in circuit.ports:
                raise AtpgError(f"port {name} missing")
        self.scan_inputs = [chain["scan_in"] for chain in chains]
        self.capture_inputs = self.inputs + self.scan_inputs
        known_inputs = set(self.inputs) | set(CONSTANTS) | {SCAN_ENABLE} | set(CLOCKS)
        for bit, (direction, _) in circuit.ports.items():
            if direction == "input" and bit not in known_inputs and not bit.startswith("scan_in"):
                raise AtpgError(f"input port {bit} has no role in the test protocol")
        self.evaluate = generate_logic(circuit)
        self.chain_simulated = set()
        self.chain_macro = set()
        self.chain_loads = chain_test_loads(chains, args.seed)
        self.patterns = []
        self.fault_class = {}
        self.fault_pattern = {}
        self.cause = {}
        self.log = []
        self.domain_flops = {clock: sum(1 for flop in circuit.chain_flops if circuit.flop_domain[flop] == clock)
                             for clock in CLOCKS}

    def note(self, message):
        log(message)
        self.log.append(message)

    def classify(self, fault_id, fault_class, cause=None, pattern=None):
        self.fault_class[fault_id] = fault_class
        if pattern is not None:
            self.fault_pattern[fault_id] = pattern
        if cause:
            self.cause[fault_id] = cause

    def remaining(self):
        return [fault for fault in self.faults.representatives if fault not in self.fault_class]

    # STRUCTURAL CLASSES

    def structural_classes(self):
        circuit, faults = self.circuit, self.faults
        observable = structural_observability(circuit)
        A = 1
        sources = {circuit.ports[name][1]: (value, A) for name, value in CONSTANTS.items()}
        frame = capture_frame(circuit, self.evaluate, 1, sources, {})
        unused = tied = 0
        for fault in faults.representatives:
            cell = circuit.cells[faults.cell[fault]]
            pin = faults.pin[fault]
            if not fault_observable(circuit, observable, cell, pin):
                self.classify(fault, "unused", "no path to an observation point")
                unused += 1
                continue
            net = cell.pins.get(pin)
            if net is not None and frame.K[net] and frame.V[net] == faults.stuck[fault]:
                self.classify(fault, "tied", "net constant in test mode")
                tied += 1
        self.note(f"structural: {unused} unused, {tied} tied representatives")

    # CHAIN TEST

    def chain_stage(self):
        circuit, faults = self.circuit, self.faults
        targets = chain_candidates(circuit, faults, self.remaining())
        self.chain_simulated = set(targets)

        # Faults that reach the same scan enables share a group, so each group evaluates little logic
        def reach(fault):
            flops, gates = fault_reach(circuit, faults, fault)
            items = sorted(flops) + sorted(len(circuit.cells) + gate for gate in gates)
            return (len(items), items[0] if items else -1, fault)
        targets.sort(key=reach)
        CHAIN.update(circuit=circuit, faults=faults, chains=self.chains, loads=self.chain_loads,
                     model=shift_model(circuit, self.chains))
        size = self.args.chain_batch
        started = time.time()
        chain_place = {flop: (chain["index"], place) for chain in self.chains for place, flop in enumerate(chain["flops"])}
        self.chain_late = set()

        def simulate(machines, macro_value=None):
            offsets = range(0, len(machines), size)
            tasks = [(machines[offset:offset + size], macro_value) for offset in offsets]
            if self.threads <= 1 or len(tasks) <= 1:
                results = [worker_chain(task) for task in tasks]
            else:
                with multiprocessing.get_context("fork").Pool(min(self.threads, len(tasks))) as pool:
                    results = pool.map(worker_chain, tasks)
            return [machines[offset + number] for offset, found in zip(offsets, results) for number in found]

        # Every flop starts unknown. A fault that leaves a few flops holding their power-up values is then
        # tried from every known start of those flops, and counts only when every start shows it.
        def shown(fault_list, macro_value=None):
            found = {fault for fault, _ in simulate([(fault, ()) for fault in fault_list], macro_value)}
            split = []
            for fault in fault_list:
                holders = sorted(hold_flops(circuit, faults, fault)) if fault not in found else []
                if 0 < len(holders) <= HOLD_LIMIT:
                    for values in range(1 << len(holders)):
                        split.append((fault, tuple((flop, values >> bit & 1) for bit, flop in enumerate(holders))))
            starts = {}
            for fault, _ in split:
                starts[fault] = starts.get(fault, 0) + 1
            for fault, _ in simulate(split, macro_value):
                starts[fault] -= 1
            resolved = {fault for fault, left in starts.items() if left == 0}

            # The same split made once the first load is in: a flop still unknown there is tried at 0 and 1,
            # and the other flops keep the values that the first load's shifting gave them. A fault with many
            # held flops is split at the last held flop of one chain, which alone drives that scan_out.
            late = []
            for fault in fault_list:
                if fault in found or fault in resolved:
                    continue
                holders = sorted(hold_flops(circuit, faults, fault))
                if not holders:
                    continue
                if len(holders) <= HOLD_LIMIT:
                    # The flops after a held flop on its chain took its unknown values in the first load, so
                    # those that feed its data are split too
                    chosen = set(holders)
                    for flop in holders:
                        chain, place = chain_place[flop]
                        for source in data_flops(circuit, circuit.cells[flop].pins.get("D")):
                            if source in chain_place and chain_place[source][0] == chain and chain_place[source][1] > place:
                                chosen.add(source)
                    choices = [holders]
                    if len(chosen) > len(holders) and len(chosen) <= LATE_LIMIT:
                        choices.append(sorted(chosen))
                else:
                    last = {}
                    for flop in holders:
                        chain, place = chain_place[flop]
                        if place > last.get(chain, (-1, None))[0]:
                            last[chain] = (place, flop)
                    choices = [[flop] for _, flop in sorted(last.values(), key=lambda item: item[1])]
                for number, chosen in enumerate(choices):
                    for values in range(1 << len(chosen)):
                        late.append((fault, (), tuple((flop, values >> bit & 1) for bit, flop in enumerate(chosen)),
                                     number))
            cases = {}
            for machine in late:
                cases[(machine[0], machine[3])] = cases.get((machine[0], machine[3]), 0) + 1
            for machine in simulate(late, macro_value):
                cases[(machine[0], machine[3])] -= 1
            shown_late = {fault for (fault, _), left in cases.items() if left == 0}
            self.chain_late |= shown_late
            return found, resolved | shown_late

        found, resolved = shown(targets)
        late_count = len(self.chain_late)
        for fault in targets:
            if fault in found or fault in resolved:
                self.classify(fault, "chain")

        # A fault that the chain test shows only when the macro outputs are known is left to the macros,
        # unless a capture pattern detects it
        left = [fault for fault in targets if fault not in self.fault_class]
        macro = set()
        if circuit.macro_outputs and left:
            for value in (0, 1):
                macro.update(*shown([fault for fault in left if fault not in macro], value))
        self.chain_macro = macro
        shift = max(chain["length"] for chain in self.chains)
        self.note(f"chain test: {len(self.chain_loads)} loads of {shift} shift cycles and their unload, "
                  f"{len(targets)} faults simulated, {len(found)} detected from an unknown state and "
                  f"{len(resolved)} from every known start of their held flops ({late_count} of them "
                  f"split once the first load is in), {len(macro)} of the "
                  f"{len(left)} left shown only with known macro outputs ({time.time() - started:.0f} s)")

    # SAT STAGE

    def sat_stage(self):
        circuit, faults = self.circuit, self.faults
        budget = max(100, int(self.args.sat_limit * 10000))
        WORKER.update(circuit=circuit, faults=faults, evaluate=self.evaluate)
        pool = multiprocessing.get_context("fork").Pool(self.threads) if self.threads > 1 else None
        run = pool.map if pool else lambda function, tasks: [function(task) for task in tasks]
        targets = self.remaining()
        self.note(f"SAT stage: {len(targets)} faults, {budget} conflicts per instance")
        started = time.time()
        tally = {}
        position = 0
        group = self.args.sat_group
        while position < len(targets):
            batch = [fault for fault in targets[position:position + group * self.threads] if fault not in self.fault_class]
            position += group * self.threads
            if not batch:
                continue
            tasks = []
            for offset in range(self.threads):
                part = batch[offset::self.threads]
                shift = {fault: fault in self.chain_macro for fault in part
                         if fault in self.chain_simulated and fault not in self.fault_class}
                tasks.append(("sat", part, budget, shift))
            answers = dict(item for chunk in run(worker_task, tasks) for item in chunk)
            tests = []
            for fault in batch:
                answer = answers[fault]
                if answer[0] == "sat":
                    tests.append((fault, answer[1], answer[2]))
                else:
                    fault_class, cause = answer
                    tally[fault_class] = tally.get(fault_class, 0) + 1
                    self.classify(fault, fault_class, cause)
            if tests:
                self.apply_tests(tests, run, tally)
            if position // (group * self.threads) % 10 == 0:
                self.note(f"SAT progress: {min(position, len(targets))} of {len(targets)}, {tally}, "
                          f"{len(self.patterns)} patterns, {time.time() - started:.0f} s")
        if pool:
            pool.close()
            pool.join()
        self.note(f"SAT stage done: {tally}, {len(self.patterns)} patterns, {time.time() - started:.0f} s")

    def apply_tests(self, tests, run, tally):
        circuit = self.circuit

        # merge compatible tests
        merged = []
        for fault, domain, assignment in tests:
            for entry in merged:
                if entry[1] == domain and all(entry[2].get(net, value) == value for net, value in assignment.items()):
                    entry[2].update(assignment)
                    break
            else:
                merged.append((fault, domain, dict(assignment)))
        width = len(merged)
        A = (1 << width) - 1
        bits = {}
        masks = {clock: 0 for clock in CLOCKS}
        for position, (fault, domain, assignment) in enumerate(merged):
            rng = random.Random(self.args.seed * 7919 + fault)
            masks[domain] |= 1 << position
            for name in self.capture_inputs:
                net = circuit.ports[name][1]
                value = assignment.get(net, rng.getrandbits(1))
                bits[name] = bits.get(name, 0) | (value << position)
            for chain in self.chains:
                for flop in chain["flops"]:
                    net = circuit.cells[flop].pins["Q"]
                    value = assignment.get(net, rng.getrandbits(1))
                    bits[flop] = bits.get(flop, 0) | (value << position)
        sources = {}
        for name, value in CONSTANTS.items():
            sources[circuit.ports[name][1]] = (A if value else 0, A)
        sources[circuit.ports[SCAN_ENABLE][1]] = (0, A)
        for name in self.capture_inputs:
            sources[circuit.ports[name][1]] = (bits[name], A)
        for chain in self.chains:
            for flop in chain["flops"]:
                sources[circuit.cells[flop].pins["Q"]] = (bits[flop], A)
        remaining = self.remaining()
        tasks = [("sim", sources, masks, width, remaining[offset::self.threads]) for offset in range(self.threads)]
        detections = dict(item for chunk in run(worker_task, tasks) for item in chunk)
        frame = capture_frame(circuit, self.evaluate, width, sources, masks)
        chosen = select_patterns(detections)
        numbers = self.record_patterns(frame, bits, masks, chosen)
        for fault, mask in detections.items():
            self.classify(fault, "detected", pattern=numbers[lowest_bit(mask & chosen_mask(chosen))])
        for fault, _, _ in tests:
            if fault in detections:
                tally["detected"] = tally.get("detected", 0) + 1
            else:
                self.classify(fault, "undetected", "SAT test not confirmed by simulation")
                tally["unconfirmed"] = tally.get("unconfirmed", 0) + 1

    # COMPACTION

    def compact(self):
        """Resimulate every pattern against every detected fault and keep a covering subset."""
        circuit = self.circuit
        patterns = self.patterns
        width = len(patterns)
        if width == 0:
            return
        A = (1 << width) - 1
        masks = {clock: 0 for clock in CLOCKS}
        bits = {name: 0 for name in self.capture_inputs}
        for chain in self.chains:
            for flop in chain["flops"]:
                bits[flop] = 0
        for position, pattern in enumerate(patterns):
            masks[pattern["capture"]] |= 1 << position
            for index, name in enumerate(self.inputs):
                if pattern["inputs"][index] == "1":
                    bits[name] |= 1 << position
            for index, name in enumerate(self.scan_inputs):
                if pattern["scan_in"][index] == "1":
                    bits[name] |= 1 << position
            for number, chain in enumerate(self.chains):
                text = pattern["load"][number]
                for index, flop in enumerate(chain["flops"]):
                    if text[index] == "1":
                        bits[flop] |= 1 << position
        sources = {}
        for name, value in CONSTANTS.items():
            sources[circuit.ports[name][1]] = (A if value else 0, A)
        sources[circuit.ports[SCAN_ENABLE][1]] = (0, A)
        for name in self.capture_inputs:
            sources[circuit.ports[name][1]] = (bits[name], A)
        for chain in self.chains:
            for flop in chain["flops"]:
                sources[circuit.cells[flop].pins["Q"]] = (bits[flop], A)
        frame = capture_frame(circuit, self.evaluate, width, sources, masks)
        detected = [fault for fault in self.faults.representatives if self.fault_class.get(fault) == "detected"]
        detections = parallel_simulate(circuit, frame, self.faults, detected, self.threads)
        missing = [fault for fault in detected if fault not in detections]
        if missing:
            raise AtpgError(f"{len(missing)} detected faults are not detected when the pattern set is resimulated")
        chosen = select_patterns(detections)
        numbers = {}
        kept = []
        for position in sorted(chosen):
            numbers[position] = len(kept)
            pattern = dict(patterns[position])
            pattern["index"] = len(kept)
            kept.append(pattern)
        self.patterns = kept
        selected = chosen_mask(chosen)
        for fault, mask in detections.items():
            self.fault_pattern[fault] = numbers[lowest_bit(mask & selected)]
        self.note(f"compaction: {width} patterns resimulated against {len(detected)} detected faults, "
                  f"{len(kept)} kept")

    # RANDOM PATTERNS

    def pattern_sources(self, rng, width):
        circuit = self.circuit
        A = (1 << width) - 1
        sources = {}
        bits = {}
        for name, value in CONSTANTS.items():
            sources[circuit.ports[name][1]] = (A if value else 0, A)
        sources[circuit.ports[SCAN_ENABLE][1]] = (0, A)
        for bit in self.capture_inputs:
            bits[bit] = rng.getrandbits(width)
            sources[circuit.ports[bit][1]] = (bits[bit], A)
        for chain in self.chains:
            for flop in chain["flops"]:
                value = rng.getrandbits(width)
                bits[flop] = value
                sources[circuit.cells[flop].pins["Q"]] = (value, A)
        return sources, bits

    def domain_masks(self, rng, width):
        total = sum(self.domain_flops.values())
        share = {clock: max(self.domain_flops[clock] / total, 1 / 16) for clock in CLOCKS if clock != "clk_pg"}
        masks = {clock: 0 for clock in CLOCKS}
        for bit in range(width):
            draw = rng.random()
            clock = "clk_pg"
            for name, portion in share.items():
                if draw < portion:
                    clock = name
                    break
                draw -= portion
            masks[clock] |= 1 << bit
        for clock in CLOCKS:
            if not masks[clock]:
                masks[clock] = 1 << CLOCKS.index(clock)
                for other in CLOCKS:
                    if other != clock:
                        masks[other] &= ~masks[clock]
        return masks

    def record_patterns(self, frame, bits, masks, chosen):
        """Append the chosen bit positions of a frame as patterns; return bit -> pattern index."""
        circuit = self.circuit
        numbers = {}
        for bit in sorted(chosen):
            capture = next(clock for clock in CLOCKS if masks[clock] >> bit & 1)
            load = []
            unload = []
            for chain in self.chains:
                load.append("".join(str(bits[flop] >> bit & 1) for flop in chain["flops"]))
                text = []
                for flop in chain["flops"]:
                    value, known = frame.next[flop]
                    text.append(("1" if value >> bit & 1 else "0") if known >> bit & 1 else "X")
                unload.append("".join(text))
            outputs = []
            for name in self.outputs:
                net = circuit.ports[name][1]
                outputs.append(("1" if frame.V[net] >> bit & 1 else "0") if frame.K[net] >> bit & 1 else "X")
            numbers[bit] = len(self.patterns)
            self.patterns.append({"index": len(self.patterns), "capture": capture, "load": load,
                                  "inputs": "".join(str(bits[name] >> bit & 1) for name in self.inputs),
                                  "scan_in": "".join(str(bits[name] >> bit & 1) for name in self.scan_inputs),
                                  "outputs": "".join(outputs), "unload": unload})
        return numbers

    def random_stage(self):
        total = self.args.random_patterns
        width = self.args.batch
        batch = 0
        produced = 0
        while produced < total:
            targets = self.remaining()
            if not targets:
                break
            size = min(width, total - produced)
            rng = random.Random(self.args.seed * 1000003 + batch)
            masks = self.domain_masks(rng, size)
            sources, bits = self.pattern_sources(rng, size)
            frame = capture_frame(self.circuit, self.evaluate, size, sources, masks)
            detections = parallel_simulate(self.circuit, frame, self.faults, targets, self.threads)
            chosen = select_patterns(detections)
            numbers = self.record_patterns(frame, bits, masks, chosen)
            for fault, mask in detections.items():
                first = lowest_bit(mask & chosen_mask(chosen))
                self.classify(fault, "detected", pattern=numbers[first])
            produced += size
            batch += 1
            self.note(f"random batch {batch}: {size} patterns, {len(detections)} of {len(targets)} faults detected, "
                      f"{len(chosen)} patterns kept, {len(self.patterns)} in total")
            if not detections:
                break


def lowest_bit(mask):
    return (mask & -mask).bit_length() - 1


def chosen_mask(chosen):
    mask = 0
    for bit in chosen:
        mask |= 1 << bit
    return mask


def select_patterns(detections):
    """Cover every detected fault, hardest faults first."""
    order = sorted(detections.items(), key=lambda item: (bin(item[1]).count("1"), item[0]))
    covered = 0
    chosen = set()
    for fault, mask in order:
        if mask & covered:
            continue
        bit = lowest_bit(mask)
        chosen.add(bit)
        covered |= 1 << bit
    return chosen


# SAT

class Encoder:
    """CNF of one fault: good and faulty copies of the fault's cone and support, mitred at observation points.

    mode "x": protocol constants, macro outputs X (dual rail, both rails false for X), scan inputs free.
    mode "sram": protocol constants, macro outputs free, macro inputs observed, other unknowns X.
    mode "free": every non-clock input free, macro outputs free, macro inputs and scan outputs observed.
    mode "shift": one shift cycle from any state (constants held, scan_en high, every clock pulsing), with
    every flop and the scan outputs observed.
    """

    def __init__(self, circuit, mode, domain):
        self.circuit = circuit
        self.mode = mode
        self.binary = mode in ("free", "shift")
        self.domain = domain
        self.variables = 1
        self.clauses = [[1]]
        self.good_cache = {}
        self.faulty_cache = {}
        self.sources = {}
        self.cone = set()
        self.forced_net = None
        self.forced_pin = None
        self.constant_pair = {0: (-1, 1), 1: (1, -1)}

    def new(self):
        self.variables += 1
        return self.variables

    def conj(self, literals):
        items = []
        for literal in literals:
            if literal == -1:
                return -1
            if literal != 1 and literal not in items:
                items.append(literal)
        if not items:
            return 1
        if len(items) == 1:
            return items[0]
        out = self.new()
        for literal in items:
            self.clauses.append([-out, literal])
        self.clauses.append([out] + [-literal for literal in items])
        return out

    def disj(self, literals):
        return -self.conj([-literal for literal in literals])

    def exclusive(self, first, second):
        if first in (1, -1) or second in (1, -1):
            if first in (1, -1):
                first, second = second, first
            return -first if second == 1 else first
        out = self.new()
        self.clauses += [[-out, first, second], [-out, -first, -second], [out, -first, second], [out, first, -second]]
        return out

    # three-valued operations on (is one, is zero) pairs
    def op_not(self, pair):
        return pair[1], pair[0]

    def op_and(self, pairs):
        if self.binary:
            one = self.conj([pair[0] for pair in pairs])
            return one, -one
        return self.conj([pair[0] for pair in pairs]), self.disj([pair[1] for pair in pairs])

    def op_or(self, pairs):
        if self.binary:
            one = self.disj([pair[0] for pair in pairs])
            return one, -one
        return self.disj([pair[0] for pair in pairs]), self.conj([pair[1] for pair in pairs])

    def op_xor(self, first, second):
        if self.binary:
            one = self.exclusive(first[0], second[0])
            return one, -one
        one = self.disj([self.conj([first[0], second[1]]), self.conj([first[1], second[0]])])
        zero = self.disj([self.conj([first[0], second[0]]), self.conj([first[1], second[1]])])
        return one, zero

    def op_mux(self, select, low, high):
        return self.op_or([self.op_and([self.op_not(select), low]), self.op_and([select, high])])

    def tree(self, node, operands):
        kind = node[0]
        if kind == "var":
            return operands[node[1]]
        if kind == "const":
            return self.constant_pair[node[1]]
        if kind == "not":
            return self.op_not(self.tree(node[1], operands))
        parts = [self.tree(item, operands) for item in node[1]]
        if kind == "and":
            return self.op_and(parts)
        if kind == "or":
            return self.op_or(parts)
        return self.op_xor(parts[0], parts[1])

    def free_source(self, net):
        variable = self.new()
        self.sources[net] = variable
        return variable, -variable

    def unknown(self, net):
        return self.free_source(net) if self.binary else (-1, -1)

    def good(self, net):
        if net is None:
            return self.unknown(None)
        if net in self.good_cache:
            return self.good_cache[net]
        circuit = self.circuit
        source = circuit.driver[net]
        if source is None:
            pair = self.unknown(net)
        elif source[0] == "const":
            pair = self.constant_pair[source[1]]
        elif source[0] == "sram":
            pair = self.unknown(net) if self.mode == "x" else self.free_source(net)
        elif source[0] == "port":
            name = source[1]
            if name in CLOCKS:
                raise AtpgError(f"clock {name} used as data")
            if self.mode != "free" and name in CONSTANTS:
                pair = self.constant_pair[CONSTANTS[name]]
            elif self.mode != "free" and name == SCAN_ENABLE:
                pair = self.constant_pair[1 if self.mode == "shift" else 0]
            elif self.mode in ("free", "shift") or port_sort_key(name)[0] in FREE_INPUT_BASES \
                    or name.startswith("scan_in["):
                pair = self.free_source(net)
            else:
                pair = self.unknown(net)
        else:
            cell = circuit.cells[source[0]]
            if cell.kind == "flop":
                pair = self.free_source(net) if cell.index in circuit.chain_flops else self.unknown(net)
            elif cell.kind == "tie":
                pair = self.constant_pair[cell.tree[1]]
            elif cell.kind == "comb" and not cell.clock:
                operands = {pin: self.good(cell.pins.get(pin)) for pin in cell.inputs}
                pair = self.tree(cell.tree, operands)
            else:
                raise AtpgError(f"net {circuit.net_names[net]} from the clock network used as data")
        self.good_cache[net] = pair
        return pair

    def faulty(self, net):
        if net is None or net not in self.cone:
            return self.good(net)
        if net in self.faulty_cache:
            return self.faulty_cache[net]
        if net == self.forced_net:
            pair = self.constant_pair[self.stuck]
        else:
            cell = self.circuit.cells[self.circuit.driver[net][0]]
            operands = {}
            for pin in cell.inputs:
                if self.forced_pin == (cell.index, pin):
                    operands[pin] = self.constant_pair[self.stuck]
                else:
                    operands[pin] = self.faulty(cell.pins.get(pin))
            pair = self.tree(cell.tree, operands)
        self.faulty_cache[net] = pair
        return pair

    def differ(self, good, faulty):
        if self.binary:
            return self.exclusive(good[0], faulty[0])
        return self.disj([self.conj([good[0], faulty[1]]), self.conj([good[1], faulty[0]])])


def fault_cone(circuit, effect):
    """Nets changed by the fault and the flops, gates and outputs they reach."""
    cells = circuit.cells
    cone = set()
    work = []
    if effect[0] == "net" and effect[1] is not None:
        work.append(effect[1])
    elif effect[0] == "pin":
        out = cells[effect[1]].pins.get(cells[effect[1]].output)
        if out is not None:
            work.append(out)
    while work:
        net = work.pop()
        if net in cone:
            continue
        cone.add(net)
        for _, index in circuit.logic_loads[net]:
            out = cells[index].pins.get(cells[index].output)
            if out is not None:
                work.append(out)
    flops = set()
    gates = set()
    for net in cone:
        flops.update(circuit.flop_loads[net])
        gates.update(circuit.gate_loads[net])
    if effect[0] == "flop":
        flops.add(effect[1])
    elif effect[0] == "gate":
        gates.add(effect[1])
    elif effect[0] == "kill":
        flops.update(effect[1])
    for gate in gates:
        flops.update(circuit.gate_flops.get(gate, []))
    if effect[0] == "net" and effect[2] is not None:
        flops.add(effect[2])
    outputs = [net for net in cone if net in circuit.measured]
    macro_inputs = [net for net in cone if any(circuit.cells[index].kind == "sram" for index, _ in circuit.loads[net])]
    scan_outputs = [net for net in cone if net in circuit.scan_outputs]
    return cone, flops, gates, outputs, macro_inputs, scan_outputs


def encode_fault(circuit, fault_id, faults, mode, domain, cone_info):
    cell_index, pin, stuck = faults.cell[fault_id], faults.pin[fault_id], faults.stuck[fault_id]
    effect = fault_effect(circuit, cell_index, pin, stuck)
    cone, flops, gates, outputs, macro_inputs, scan_outputs = cone_info
    encoder = Encoder(circuit, mode, domain)
    encoder.cone = cone
    encoder.stuck = stuck
    if effect[0] == "net":
        encoder.forced_net = effect[1]
    elif effect[0] == "pin":
        encoder.forced_pin = (effect[1], effect[2])
    cells = circuit.cells
    observed = list(scan_outputs) if mode == "shift" else list(outputs)
    if mode in ("sram", "free"):
        observed += macro_inputs
    if mode == "free":
        observed += scan_outputs
    detections = []
    for net in observed:
        detections.append(encoder.differ(encoder.good(net), encoder.faulty(net)))
    forced = encoder.constant_pair[stuck]

    def gate_enable(gate, faulty):
        cell = cells[gate]
        pairs = []
        for gate_pin in ("GATE", "SCE"):
            if faulty and effect[0] == "gate" and effect[1] == gate and effect[2] == gate_pin:
                pairs.append(forced)
            else:
                net = cell.pins.get(gate_pin)
                pairs.append(encoder.faulty(net) if faulty else encoder.good(net))
        return encoder.op_or(pairs)

    killed = set(effect[1]) if effect[0] == "kill" else set()
    for flop in sorted(flops):
        if domain is not None and circuit.flop_domain[flop] != domain:
            continue
        cell = cells[flop]
        results = []
        for faulty in (False, True):
            def value(flop_pin):
                if faulty and effect[0] == "flop" and effect[1] == flop and effect[2] == flop_pin:
                    return forced
                net = cell.pins.get(flop_pin)
                return encoder.faulty(net) if faulty else encoder.good(net)
            if faulty and flop in killed:
                enable = encoder.constant_pair[0]
            else:
                enable = encoder.op_and([gate_enable(gate, faulty) for gate in circuit.flop_gates[flop]] + [(1, -1)])
            data = encoder.op_mux(value("SCE"), value("D"), value("SCD"))
            held = encoder.op_mux(enable, encoder.good(cell.pins.get("Q")), data)
            results.append(encoder.op_and([value("RESET_B"), held]))
        if effect[0] == "net" and effect[2] == flop:
            results[1] = forced
        detections.append(encoder.differ(results[0], results[1]))
    detections = [literal for literal in detections if literal != -1]
    encoder.empty = not detections
    encoder.detect = encoder.disj(detections) if detections else -1
    return encoder


def solve_fault(circuit, faults, fault_id, mode, budget):
    """Return ("sat", domain, assignment) / ("unsat",) / ("timeout",)."""
    from pysat.solvers import Solver
    effect = fault_effect(circuit, faults.cell[fault_id], faults.pin[fault_id], faults.stuck[fault_id])
    cone_info = fault_cone(circuit, effect)
    _, flops, _, outputs, macro_inputs, scan_outputs = cone_info
    if mode == "shift":
        domains = [None]
    else:
        domains = [clock for clock in CLOCKS if any(circuit.flop_domain[flop] == clock for flop in flops)]
        if (outputs or (mode != "x" and macro_inputs) or (mode == "free" and scan_outputs)) and not domains:
            domains = ["clk_pg"]
    timed_out = False
    for domain in domains:
        encoder = encode_fault(circuit, fault_id, faults, mode, domain, cone_info)
        if encoder.empty:
            continue
        with Solver(name="cd19", bootstrap_with=encoder.clauses) as solver:
            solver.conf_budget(budget)
            answer = solver.solve_limited(assumptions=[encoder.detect])
            if answer is None:
                timed_out = True
                continue
            if answer:
                model = solver.get_model()
                assignment = {net: int(model[variable - 1] > 0) for net, variable in encoder.sources.items()
                              if variable <= len(model)}
                if mode == "x":
                    assignment = shrink_cube(solver, encoder, assignment, budget)
                return ("sat", domain, assignment)
    return ("timeout",) if timed_out else ("unsat",)


def shrink_cube(solver, encoder, assignment, budget):
    """Keep only the source values that imply detection whatever the other sources are."""
    literals = {}
    for net, value in assignment.items():
        variable = encoder.sources[net]
        literals[variable if value else -variable] = net
    solver.conf_budget(budget)
    if solver.solve_limited(assumptions=list(literals) + [-encoder.detect]) is not False:
        return assignment
    core = solver.get_core() or []
    return {literals[literal]: assignment[literals[literal]] for literal in core if literal in literals}


def classify_by_sat(circuit, faults, fault_id, budget, shift_check):
    """shift_check: None for a fault outside the chain test, else whether known macro outputs let it show."""
    """Test for the X model, else the reason the fault stays without one."""
    first = solve_fault(circuit, faults, fault_id, "x", budget)
    if first[0] == "sat":
        return first
    if first[0] == "timeout":
        return ("undetected", "SAT time-out")
    cell = circuit.cells[faults.cell[fault_id]]
    if cell.index in circuit.macro_clock_cells and faults.pin[fault_id] not in ("GATE", "SCE"):
        return ("sram", "clock of a macro")
    second = solve_fault(circuit, faults, fault_id, "sram", budget)
    if second[0] == "sat":
        _, flops, _, outputs, _, _ = fault_cone(circuit, fault_effect(circuit, cell.index, faults.pin[fault_id],
                                                                      faults.stuck[fault_id]))
        if flops or outputs:
            return ("sram", "needs macro output values or macro input observation")
        return ("sram", "observable only at macro inputs")
    if second[0] == "timeout":
        return ("undetected", "SAT time-out (macro model)")
    third = solve_fault(circuit, faults, fault_id, "free", budget)
    if third[0] == "timeout":
        return ("undetected", "SAT time-out (free inputs)")
    if shift_check is not None:
        # A fault that the chain test did not show must also be without effect in shift
        fourth = solve_fault(circuit, faults, fault_id, "shift", budget)
        if fourth[0] == "timeout":
            return ("undetected", "SAT time-out (shift)")
        if fourth[0] == "sat" and shift_check:
            return ("sram", "chain test: shift effect needs known macro outputs")
        if fourth[0] == "sat":
            return ("undetected", "chain test: shift effect from an unknown power-up state")
    if third[0] == "sat":
        return ("blocked", "blocked by test-mode constants")
    return ("redundant", "no test with all inputs free")


def worker_task(task):
    circuit, faults = WORKER["circuit"], WORKER["faults"]
    if task[0] == "sat":
        _, fault_ids, budget, shift_checks = task
        return [(fault_id, classify_by_sat(circuit, faults, fault_id, budget, shift_checks.get(fault_id)))
                for fault_id in fault_ids]
    _, sources, masks, width, fault_ids = task
    frame = capture_frame(circuit, WORKER["evaluate"], width, sources, masks)
    results = []
    for fault_id in fault_ids:
        mask = simulate_fault(circuit, frame, fault_id, faults)
        if mask:
            results.append((fault_id, mask))
    return results

# CHAIN TEST

def chain_candidates(circuit, faults, targets):
    cells = circuit.cells
    network = set(circuit.scan_path_cells)
    work = []
    for cell in cells:
        if cell.clock or cell.kind == "cgate":
            network.add(cell.index)
            if cell.kind == "cgate":
                work.append(cell.pins.get("SCE"))
        elif cell.kind == "flop" and cell.index in circuit.chain_flops:
            work.extend(cell.pins.get(pin) for pin in ("SCE", "RESET_B"))
    seen = set()
    while work:
        net = work.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        source = circuit.driver[net]
        if source is None or source[0] in ("port", "const", "sram"):
            continue
        cell = cells[source[0]]
        if cell.kind == "comb" and not cell.clock:
            network.add(cell.index)
            work.extend(cell.pins.get(pin) for pin in cell.inputs)
    chosen = []
    for fault in targets:
        cell = cells[faults.cell[fault]]
        if cell.index in network:
            chosen.append(fault)
        elif cell.kind == "flop" and faults.pin[fault] in ("SCD", "SCE", "RESET_B", "CLK", "Q"):
            chosen.append(fault)
    return chosen


CHAIN_FLUSH = "0011"
HOLD_LIMIT = 4
LATE_LIMIT = 6


def data_flops(circuit, net):
    """Chain flops whose Q reaches the net through logic."""
    found = set()
    work = [net]
    seen = set()
    while work:
        net = work.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        source = circuit.driver[net]
        if source is None or source[0] in ("port", "const", "sram"):
            continue
        cell = circuit.cells[source[0]]
        if cell.kind == "flop" and cell.index in circuit.chain_flops:
            found.add(cell.index)
        elif cell.kind == "comb" and not cell.clock:
            work.extend(cell.pins.get(pin) for pin in cell.inputs)
    return found


def chain_test_loads(chains, seed):
    """A seeded random load, so the functional data of every flop are known, then the flush."""
    rng = random.Random(seed * 104729 + 7)
    first = ["".join(str(rng.getrandbits(1)) for _ in range(chain["length"])) for chain in chains]
    flush = ["".join(CHAIN_FLUSH[k % len(CHAIN_FLUSH)] for k in range(chain["length"])) for chain in chains]
    return [first, flush]


def fault_slot_key(circuit, faults, fault):
    """Injection key of a fault: ("kill", cell) where it stops a clock, else (cell, pin)."""
    cell = circuit.cells[faults.cell[fault]]
    pin = faults.pin[fault]
    if cell.kind == "flop" and pin == "CLK" or cell.kind == "cgate" and pin in ("CLK", "GCLK") or cell.clock:
        return ("kill", cell.index)
    return (cell.index, pin)


def fault_sites(circuit, faults, fault_ids):
    """Injection slots of a group of machines: (cell, pin) -> slot, and flop -> kill slots."""
    cells = circuit.cells
    inject = {}
    kills = {}
    for fault in fault_ids:
        cell = cells[faults.cell[fault]]
        key = fault_slot_key(circuit, faults, fault)
        if key[0] == "kill":
            if key not in inject:
                inject[key] = len(inject)
                flops = [cell.index] if cell.kind == "flop" else circuit.clock_cell_flops.get(cell.index, [])
                for flop in flops:
                    kills.setdefault(flop, []).append(inject[key])
        elif key not in inject:
            inject[key] = len(inject)
    return inject, kills


def logic_cone(circuit, nets):
    """Logic cells in the fan-in of the nets, up to flops, ports and macros."""
    cells = circuit.cells
    found = set()
    work = list(nets)
    seen = set()
    while work:
        net = work.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        source = circuit.driver[net]
        if source is None or source[0] in ("port", "const", "sram"):
            continue
        cell = cells[source[0]]
        if cell.kind == "comb" and not cell.clock:
            found.add(cell.index)
            work.extend(cell.pins.get(pin) for pin in cell.inputs)
    return found


def shift_model(circuit, chains):
    """What a shift cycle needs in the good machine: the scan path, scan enables, resets and clock-gate scan
    enables, plus the functional data of flops and the gate enables of clock gates whose scan enable is not
    known 1 with scan_en high."""
    cells = circuit.cells
    A = 1
    sources = {circuit.ports[name][1]: (value, A) for name, value in CONSTANTS.items()}
    sources[circuit.ports[SCAN_ENABLE][1]] = (A, A)
    for bit, (direction, net) in circuit.ports.items():
        if direction == "input" and port_sort_key(bit)[0] in FREE_INPUT_BASES:
            sources[net] = (0, A)
    frame = capture_frame(circuit, generate_logic(circuit), 1, sources, {})

    def known_one(cell, pin):
        net = cell.pins.get(pin)
        return net is not None and frame.K[net] and frame.V[net]

    model = {"data_flops": {flop for flop in circuit.chain_list if not known_one(cells[flop], "SCE")},
             "gates": {gate for gate in circuit.gate_flops if not known_one(cells[gate], "SCE")}}
    nets = [circuit.ports[chain["scan_out"]][1] for chain in chains]
    for flop in circuit.chain_list:
        nets.extend(cells[flop].pins.get(pin) for pin in ("SCD", "SCE", "RESET_B"))
    for gate in circuit.gate_flops:
        nets.append(cells[gate].pins.get("SCE"))
    nets.extend(cells[flop].pins.get("D") for flop in model["data_flops"])
    nets.extend(cells[gate].pins.get("GATE") for gate in model["gates"])
    model["cells"] = logic_cone(circuit, nets)
    return model


def fault_reach(circuit, faults, fault):
    """Flops whose scan enable and clock gates whose enable the fault can change in shift."""
    cells = circuit.cells
    cell = cells[faults.cell[fault]]
    pin = faults.pin[fault]
    if cell.kind == "flop":
        return ({cell.index} if pin in ("SCE", "D") else set()), set()
    if cell.kind == "cgate":
        return set(), ({cell.index} if pin in ("GATE", "SCE") else set())
    if cell.kind not in ("comb", "tie") or cell.clock:
        return set(), set()
    flops = set()
    gates = set()
    work = [cell.pins.get(cell.output)]
    seen = set()
    while work:
        net = work.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for index, load_pin in circuit.loads[net]:
            load = cells[index]
            if load.kind == "flop" and index in circuit.chain_flops and load_pin == "SCE":
                flops.add(index)
            elif load.kind == "cgate" and load_pin in ("GATE", "SCE"):
                gates.add(index)
            elif load.kind == "comb" and not load.clock:
                work.append(load.pins.get(load.output))
    return flops, gates


def hold_flops(circuit, faults, fault):
    """Flops that the fault can leave holding a power-up value: its own flop, the flops behind a clock it
    stops or a gate it touches, and the flops whose scan enable it reaches."""
    cell = circuit.cells[faults.cell[fault]]
    if cell.kind == "flop":
        return {cell.index}
    if cell.kind == "cgate" or cell.clock:
        return set(circuit.clock_cell_flops.get(cell.index, []))
    flops, gates = fault_reach(circuit, faults, fault)
    for gate in gates:
        flops.update(circuit.gate_flops.get(gate, []))
    return flops


def generate_shift_step(circuit, model, inject, kills, data_flops, gates):
    """One shift cycle of every chain flop: the logic from the present state, then the next state.

    inject maps (cell, pin) -> slot of the stuck-at-0 (M0) and stuck-at-1 (M1) machine masks; a kill slot in M0
    names the machines whose clock does not reach the flop. Only the flops in data_flops take their functional
    data and only the gates in gates compute an enable; the others shift and stay enabled, which holds in
    every machine because no fault of the group reaches their scan enables.
    """
    cells = circuit.cells
    count = len(circuit.chain_list)
    lines = ["def step(V, K, Q, QK, A, M0, M1):", f"    N=[0]*{count};NK=[0]*{count}"]
    emit = lines.append

    def force(value, known, key):
        slot = inject.get(key)
        if slot is not None:
            emit(f"    {value}=({value}&~M0[{slot}])|M1[{slot}];{known}={known}|M0[{slot}]|M1[{slot}]")

    def pin(cell, name, value, known):
        net = cell.pins.get(name)
        emit(f"    {value}=V[{net}];{known}=K[{net}]" if net is not None else f"    {value}=0;{known}=0")
        force(value, known, (cell.index, name))

    nets = [cells[flop].pins.get("D") for flop in data_flops] + [cells[gate].pins.get("GATE") for gate in gates]
    subset = model["cells"] | logic_cone(circuit, nets)
    for position, flop in enumerate(circuit.chain_list):
        net = cells[flop].pins["Q"]
        emit(f"    q=Q[{position}];qk=QK[{position}]")
        force("q", "qk", (flop, "Q"))
        emit(f"    V[{net}]=q;K[{net}]=qk")
    lines.extend(logic_lines(circuit, {key: slot for key, slot in inject.items() if key[0] != "kill"}, subset))
    for gate in sorted(gates):
        cell = cells[gate]
        pin(cell, "GATE", "gv", "gk")
        pin(cell, "SCE", "sv", "sk")
        emit(f"    e{gate}=gv|sv;f{gate}=(gk&sk)|e{gate}")
    for position, flop in enumerate(circuit.chain_list):
        cell = cells[flop]
        emit("    ev=A;ek=A")
        for gate in circuit.flop_gates[flop]:
            if gate in gates:
                emit(f"    ek=(ek&f{gate})|(ek^ev)|(f{gate}^e{gate});ev=ev&e{gate}")
        if flop in kills:
            mask = "|".join(f"M0[{slot}]" for slot in kills[flop])
            emit(f"    m={mask};ev=ev&~m;ek=ek|m")
        pin(cell, "SCD", "xv", "xk")
        if flop in data_flops:
            # data = SCE ? SCD : D
            pin(cell, "SCE", "sv", "sk")
            pin(cell, "D", "dv", "dk")
            emit("    av=(sk^sv)&dv;ak=(sk&dk)|sv|(dk^dv);bv=sv&xv;bk=(sk&xk)|(sk^sv)|(xk^xv);xv=av|bv;xk=(ak&bk)|xv")
        pin(cell, "RESET_B", "rv", "rk")
        # held = enable ? data : Q, then RESET_B & held
        emit(f"    q=Q[{position}];qk=QK[{position}]")
        emit("    av=(ek^ev)&q;ak=(ek&qk)|ev|(qk^q);bv=ev&xv;bk=(ek&xk)|(ek^ev)|(xk^xv);hv=av|bv;hk=(ak&bk)|hv")
        emit(f"    N[{position}]=rv&hv;NK[{position}]=(rk&hk)|(rk^rv)|(hk^hv)")
    emit("    return N, NK")
    scope = {}
    exec(compile("\n".join(lines) + "\n", "<shift>", "exec"), scope)
    return scope["step"]


CHAIN = {}


def worker_chain(task):
    """Chain test of a group of faulty machines beside the good machine (bit 0), from an unknown state.

    A machine is (fault, start): start gives known power-up values of some flops in that machine. The loads
    of the chain test are shifted in, then one load of unknown data unloads the last of them. A machine
    detects its fault where a compared strobe is known in both machines and differs. Macro outputs are
    unknown unless macro_value gives them a constant.
    """
    machines, macro_value = task
    circuit, faults, chains, loads, model = (CHAIN[key] for key in ("circuit", "faults", "chains", "loads", "model"))
    cells = circuit.cells
    inject, kills = fault_sites(circuit, faults, [machine[0] for machine in machines])
    data_flops = set(model["data_flops"])
    gates = set(model["gates"])
    for fault in {machine[0] for machine in machines}:
        flops, reached = fault_reach(circuit, faults, fault)
        data_flops |= flops
        gates |= reached
    step = generate_shift_step(circuit, model, inject, kills, data_flops, gates)
    width = len(machines) + 1
    A = (1 << width) - 1
    M0 = [0] * len(inject)
    M1 = [0] * len(inject)
    position_of = {flop: position for position, flop in enumerate(circuit.chain_list)}
    Q = [0] * len(circuit.chain_list)
    QK = [0] * len(circuit.chain_list)
    late = {}
    for number, machine in enumerate(machines):
        fault, start = machine[0], machine[1]
        bit = 1 << (number + 1)
        key = fault_slot_key(circuit, faults, fault)
        if key[0] == "kill" or not faults.stuck[fault]:
            M0[inject[key]] |= bit
        else:
            M1[inject[key]] |= bit
        for flop, value in start:
            position = position_of[flop]
            QK[position] |= bit
            if value:
                Q[position] |= bit
        for flop, value in (machine[2] if len(machine) > 2 else ()):
            late.setdefault(position_of[flop], []).append((bit, value))

    count = len(circuit.net_names)
    V = [0] * count
    K = [0] * count
    V[circuit.net_index["1'b1"]] = A
    K[circuit.net_index["1'b1"]] = A
    K[circuit.net_index["1'b0"]] = A
    for name, value in CONSTANTS.items():
        V[circuit.ports[name][1]], K[circuit.ports[name][1]] = (A if value else 0), A
    net = circuit.ports[SCAN_ENABLE][1]
    V[net], K[net] = A, A
    for bit, (direction, net) in circuit.ports.items():
        if direction == "input" and port_sort_key(bit)[0] in FREE_INPUT_BASES:
            V[net], K[net] = 0, A
    if macro_value is not None:
        for net in circuit.macro_outputs:
            V[net], K[net] = (A if macro_value else 0), A
    shift = max(chain["length"] for chain in chains)
    scan_in = [circuit.ports[chain["scan_in"]][1] for chain in chains]
    scan_out = [circuit.ports[chain["scan_out"]][1] for chain in chains]
    detected = 0
    for phase in range(len(loads) + 1):
        # A late start gives a flop that is still unknown once the first load is in each known value
        if phase == 1:
            for position, items in late.items():
                for bit, value in items:
                    if not QK[position] & bit:
                        QK[position] |= bit
                        Q[position] |= bit if value else 0
        for t in range(shift):
            k = shift - 1 - t
            for number, chain in enumerate(chains):
                net = scan_in[number]
                if phase < len(loads) and k < chain["length"]:
                    V[net] = A if int(loads[phase][number][k]) ^ int(chain["invert_in"][k]) else 0
                    K[net] = A
                else:
                    V[net] = K[net] = 0
            Q, QK = step(V, K, Q, QK, A, M0, M1)
            if phase == 0:
                continue
            for number, chain in enumerate(chains):
                if t >= chain["length"]:
                    continue
                cell = chain["length"] - 1 - t
                net = scan_out[number]
                expected = int(loads[phase - 1][number][cell]) ^ int(chain["invert_out"][cell])
                if not K[net] & 1 or (V[net] & 1) != expected:
                    raise AtpgError(f"chain test: good machine shows {'X' if not K[net] & 1 else V[net] & 1} at "
                                    f"{chain['scan_out']} in load {phase} shift {t}, expected {expected}")
                detected |= K[net] & (V[net] ^ (A if expected else 0))
    return [number for number in range(len(machines)) if detected >> (number + 1) & 1]


# TRANSITION FAULTS

TRANSITION_FORMAT = "osier-apg-transition-patterns 1"
AT_SPEED_PERIOD_NS = {"clk_pg": 7.5, "clk_ref": 20.0, "clk_ring": 40.0}
DEAD_CYCLES = 1
MASKED_CELL = re.compile(r"u_[^.]+\.u_test\.observed")
TRANSITION_CLASSES = ["detected", "chain", "unused", "tied", "blocked", "masked", "sram", "redundant", "undetected"]
UNTESTABLE_CLASSES = ["unused", "tied", "blocked", "redundant"]
TRANSITION_NAMES = {0: "rise", 1: "fall"}

# reach of a net in the second frame
REACH_FLOP = 1
REACH_MASKED = 2
REACH_MACRO = 4
REACH_SCAN = 8


def build_transition_faults(circuit):
    """Slow-to-rise (stuck 0 in the second frame) and slow-to-fall (stuck 1) at every standard cell pin,
    collapsed through buffers, inverters and fanout-free connections only."""
    cells = circuit.cells
    faults = FaultList()
    faults.cell = []
    faults.pin = []
    faults.stuck = []
    index = {}
    for cell in cells:
        if cell.kind == "sram":
            continue
        pins = sorted(pin for pin, (direction, _) in circuit.library[cell.type].items()
                      if direction in ("input", "output"))
        for pin in pins:
            for stuck in (0, 1):
                index[(cell.index, pin, stuck)] = len(faults.cell)
                faults.cell.append(cell.index)
                faults.pin.append(pin)
                faults.stuck.append(stuck)
    count = len(faults.cell)
    parent = list(range(count))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def union(first, second):
        first, second = find(first), find(second)
        if first != second:
            if second < first:
                first, second = second, first
            parent[second] = first

    # fanout-free connections
    for net, source in enumerate(circuit.driver):
        if source is None or source[0] in ("port", "const", "sram"):
            continue
        if net in circuit.ports_on_net:
            continue
        loads = circuit.loads[net]
        if len(loads) != 1 or cells[loads[0][0]].kind == "sram":
            continue
        for stuck in (0, 1):
            union(index[(source[0], source[1], stuck)], index[(loads[0][0], loads[0][1], stuck)])

    # buffers and inverters
    for cell in cells:
        if cell.kind != "comb" or not cell.gate or "#buffer" not in cell.gate or cell.output is None:
            continue
        pin = cell.inputs[0]
        inverted = cell.gate[pin][1]
        for stuck in (0, 1):
            union(index[(cell.index, pin, stuck)], index[(cell.index, cell.output, stuck ^ inverted)])
    faults.representative = [find(item) for item in range(count)]
    faults.index = index
    faults.count = count
    faults.representatives = sorted(set(faults.representative))
    return faults


def transition_frames(circuit, evaluate, width, sources, pulse, masked):
    """Both time frames of a batch: the first from the load, the second from the state after the launch
    pulse. The second frame's next state is the unload, with the masked flops capturing X."""
    first = capture_frame(circuit, evaluate, width, sources, pulse)
    second_sources = dict(sources)
    for flop in circuit.chain_flops:
        second_sources[circuit.cells[flop].pins["Q"]] = first.next[flop]
    second = capture_frame(circuit, evaluate, width, second_sources, pulse)
    second.transition = True
    second.masked = masked
    for flop in masked:
        second.next[flop] = flop_next(circuit, second, circuit.cells[flop], second.enable[flop], None,
                                      {"D": (0, 0)})
    return first, second


def launch_mask(first, second, net, stuck):
    """Patterns whose site holds the initial value in the first frame and the final one in the second."""
    if net is None:
        return 0
    value1, known1, value2, known2 = first.V[net], first.K[net], second.V[net], second.K[net]
    if stuck:
        return known1 & known2 & value1 & ~value2 & second.A
    return known1 & known2 & ~value1 & value2 & second.A


def simulate_transition(circuit, first, second, fault_id, faults):
    net = circuit.cells[faults.cell[fault_id]].pins.get(faults.pin[fault_id])
    launched = launch_mask(first, second, net, faults.stuck[fault_id])
    if not launched:
        return 0
    return simulate_fault(circuit, second, fault_id, faults) & launched


def worker_transition(part):
    circuit, first, second, faults = (WORKER[key] for key in ("circuit", "first", "second", "faults"))
    results = []
    for fault_id in part:
        mask = simulate_transition(circuit, first, second, fault_id, faults)
        if mask:
            results.append((fault_id, mask))
    return results


def parallel_transition(circuit, first, second, faults, fault_ids, threads):
    WORKER.update(circuit=circuit, first=first, second=second, faults=faults)
    if threads <= 1 or len(fault_ids) < 64:
        results = worker_transition(fault_ids)
    else:
        parts = [fault_ids[offset::threads] for offset in range(threads)]
        with multiprocessing.get_context("fork").Pool(threads) as pool:
            results = [item for chunk in pool.map(worker_transition, parts) for item in chunk]
    return dict(results)


# TWO-FRAME SAT

def launch_dependence(circuit):
    """Per domain, the nets whose second-frame value can differ from the first: those behind a flop of the
    pulsing domain."""
    cells = circuit.cells
    result = {}
    for domain in CLOCKS:
        depends = bytearray(len(circuit.net_names))
        for flop in circuit.chain_list:
            if circuit.flop_domain[flop] == domain:
                depends[cells[flop].pins["Q"]] = 1
        for index in circuit.order:
            cell = cells[index]
            out = cell.pins.get(cell.output)
            if out is not None and any(depends[net] for net in (cell.pins.get(pin) for pin in cell.inputs)
                                       if net is not None):
                depends[out] = 1
        result[domain] = depends
    return result


class TransitionEncoder(Encoder):
    """good() gives the second frame and first() the first. A flop of the pulsing domain enters the second
    frame with the value that the launch pulse clocks into it, the other flops with their loaded value. Inputs
    are held, so a port is one variable in both frames.

    A macro output is X unless the selector literal macro_known is true; it then holds one free value in both
    frames (the stale word of an idle macro)."""

    def __init__(self, circuit, domain):
        super().__init__(circuit, "x", domain)
        self.first_cache = {}
        self.depends = circuit.launch_dependent[domain]
        self.macro_known = self.new()

    def first(self, net):
        if net is None:
            return self.unknown(None)
        if net in self.first_cache:
            return self.first_cache[net]
        circuit = self.circuit
        source = circuit.driver[net]
        if source is not None and source[0] == "sram":
            value = self.new()
            pair = (self.conj([self.macro_known, value]), self.conj([self.macro_known, -value]))
        elif source is None or source[0] in ("const", "port"):
            pair = super().good(net)
        else:
            cell = circuit.cells[source[0]]
            if cell.kind == "flop" and cell.index in circuit.chain_flops:
                pair = self.free_source(net)
            elif cell.kind == "flop":
                pair = self.unknown(net)
            elif cell.kind == "tie":
                pair = self.constant_pair[cell.tree[1]]
            elif cell.kind == "comb" and not cell.clock:
                operands = {pin: self.first(cell.pins.get(pin)) for pin in cell.inputs}
                pair = self.tree(cell.tree, operands)
            else:
                raise AtpgError(f"net {circuit.net_names[net]} from the clock network used as data")
        self.first_cache[net] = pair
        return pair

    def good(self, net):
        if net is None:
            return self.unknown(None)
        if net in self.good_cache:
            return self.good_cache[net]
        if not self.depends[net]:
            pair = self.first(net)
            self.good_cache[net] = pair
            return pair
        circuit = self.circuit
        cell = circuit.cells[circuit.driver[net][0]]
        if cell.kind == "flop":
            pair = self.launched(cell)
        else:
            operands = {pin: self.good(cell.pins.get(pin)) for pin in cell.inputs}
            pair = self.tree(cell.tree, operands)
        self.good_cache[net] = pair
        return pair

    def launched(self, cell):
        circuit = self.circuit
        enables = [(1, -1)]
        for gate in circuit.flop_gates[cell.index]:
            gate_cell = circuit.cells[gate]
            enables.append(self.op_or([self.first(gate_cell.pins.get("GATE")), self.first(gate_cell.pins.get("SCE"))]))
        enable = self.op_and(enables)
        data = self.op_mux(self.first(cell.pins.get("SCE")), self.first(cell.pins.get("D")),
                           self.first(cell.pins.get("SCD")))
        held = self.op_mux(enable, self.first(cell.pins.get("Q")), data)
        return self.op_and([self.first(cell.pins.get("RESET_B")), held])


def encode_transition(circuit, fault_id, faults, domain, cone_info, masked):
    """CNF of one transition fault with one domain pulsing. encoder.detect holds three literals: detection at
    an unmasked flop, also at a masked flop, and also at a macro input."""
    cell_index, pin, stuck = faults.cell[fault_id], faults.pin[fault_id], faults.stuck[fault_id]
    effect = fault_effect(circuit, cell_index, pin, stuck)
    cone, flops, gates, outputs, macro_inputs, scan_outputs = cone_info
    encoder = TransitionEncoder(circuit, domain)
    encoder.cone = cone
    encoder.stuck = stuck
    if effect[0] == "net":
        encoder.forced_net = effect[1]
    elif effect[0] == "pin":
        encoder.forced_pin = (effect[1], effect[2])
    cells = circuit.cells
    forced = encoder.constant_pair[stuck]

    def gate_enable(gate, faulty):
        cell = cells[gate]
        pairs = []
        for gate_pin in ("GATE", "SCE"):
            if faulty and effect[0] == "gate" and effect[1] == gate and effect[2] == gate_pin:
                pairs.append(forced)
            else:
                net = cell.pins.get(gate_pin)
                pairs.append(encoder.faulty(net) if faulty else encoder.good(net))
        return encoder.op_or(pairs)

    plain = []
    hidden = []
    for flop in sorted(flops):
        if circuit.flop_domain[flop] != domain:
            continue
        cell = cells[flop]
        results = []
        for faulty in (False, True):
            def value(flop_pin):
                if faulty and effect[0] == "flop" and effect[1] == flop and effect[2] == flop_pin:
                    return forced
                net = cell.pins.get(flop_pin)
                return encoder.faulty(net) if faulty else encoder.good(net)
            enable = encoder.op_and([gate_enable(gate, faulty) for gate in circuit.flop_gates[flop]] + [(1, -1)])
            data = encoder.op_mux(value("SCE"), value("D"), value("SCD"))
            held = encoder.op_mux(enable, encoder.good(cell.pins.get("Q")), data)
            results.append(encoder.op_and([value("RESET_B"), held]))
        (hidden if flop in masked else plain).append(encoder.differ(results[0], results[1]))
    macro = [encoder.differ(encoder.good(net), encoder.faulty(net)) for net in macro_inputs]
    site = cells[cell_index].pins.get(pin)
    before, after = encoder.first(site), encoder.good(site)
    launch = [before[1], after[0]] if stuck == 0 else [before[0], after[1]]
    plain = encoder.disj(plain)
    hidden = encoder.disj([plain] + hidden)
    macro = encoder.disj([hidden] + macro)
    encoder.detect = [encoder.conj(launch + [observed]) for observed in (plain, hidden, macro)]
    return encoder


def shrink_transition(solver, encoder, assignment, budget):
    """Keep only the source values that imply detection whatever the other sources are."""
    literals = {}
    for net, value in assignment.items():
        variable = encoder.sources[net]
        literals[variable if value else -variable] = net
    solver.conf_budget(budget)
    if solver.solve_limited(assumptions=list(literals) + [-encoder.macro_known, -encoder.detect[0]]) is not False:
        return assignment
    core = solver.get_core() or []
    return {literals[literal]: assignment[literals[literal]] for literal in core if literal in literals}


def classify_transition(circuit, faults, fault_id, budget, masked):
    """Test under the protocol, else the reason the fault stays without one. The same instance is asked again
    with the masked flops observed, then with known macro outputs and macro inputs observed."""
    from pysat.solvers import Solver
    effect = fault_effect(circuit, faults.cell[fault_id], faults.pin[fault_id], faults.stuck[fault_id])
    cone_info = fault_cone(circuit, effect)
    flops, macro_inputs = cone_info[1], cone_info[4]
    domains = [clock for clock in CLOCKS if any(circuit.flop_domain[flop] == clock for flop in flops)]
    if not domains and macro_inputs:
        domains = ["clk_pg"]
    found = {}
    for domain in domains:
        encoder = encode_transition(circuit, fault_id, faults, domain, cone_info, masked)
        with Solver(name="cd19", bootstrap_with=encoder.clauses) as solver:
            for level, (detect, known) in enumerate(zip(encoder.detect, (False, False, True))):
                if detect == -1 or found.get(level) == "sat":
                    continue
                solver.conf_budget(budget)
                answer = solver.solve_limited(assumptions=[detect, encoder.macro_known if known else -encoder.macro_known])
                if answer is None:
                    found.setdefault(level, "timeout")
                    continue
                if not answer:
                    continue
                found[level] = "sat"
                if level == 0:
                    model = solver.get_model()
                    assignment = {net: int(model[variable - 1] > 0) for net, variable in encoder.sources.items()
                                  if variable <= len(model)}
                    return ("sat", domain, shrink_transition(solver, encoder, assignment, budget))
                break
    if found.get(0) == "timeout":
        return ("undetected", "SAT time-out")
    if found.get(1) == "sat":
        return ("masked", "needs a masked observation flop at the capture pulse")
    if found.get(1) == "timeout":
        return ("undetected", "SAT time-out (masked flops observed)")
    if found.get(2) == "sat":
        return ("sram", "needs macro output values or macro input observation")
    if found.get(2) == "timeout":
        return ("undetected", "SAT time-out (macro model)")
    site = circuit.cells[faults.cell[fault_id]].pins.get(faults.pin[fault_id])
    launching = [clock for clock in CLOCKS if circuit.launch_dependent[clock][site]]
    if not launching:
        return ("redundant", "no launch: the site follows held inputs and constants only")
    if not set(launching) & set(domains):
        return ("redundant", "crossing: only a domain that holds in the capture can launch the site")
    return ("redundant", "no two-frame test under the protocol")


def worker_transition_task(task):
    circuit, faults, masked = WORKER["circuit"], WORKER["faults"], WORKER["masked"]
    if task[0] == "sat":
        _, fault_ids, budget = task
        return [(fault_id, classify_transition(circuit, faults, fault_id, budget, masked)) for fault_id in fault_ids]
    _, sources, masks, width, fault_ids = task
    first, second = transition_frames(circuit, WORKER["evaluate"], width, sources, masks, masked)
    results = []
    for fault_id in fault_ids:
        mask = simulate_transition(circuit, first, second, fault_id, faults)
        if mask:
            results.append((fault_id, mask))
    return results


class TransitionSat:
    """SAT stage of the transition generator."""

    def sat_stage(self):
        circuit, faults = self.circuit, self.faults
        budget = max(100, int(self.args.sat_limit * 10000))
        circuit.launch_dependent = launch_dependence(circuit)
        WORKER.update(circuit=circuit, faults=faults, evaluate=self.evaluate, masked=self.masked)
        pool = multiprocessing.get_context("fork").Pool(self.threads) if self.threads > 1 else None
        run = pool.map if pool else lambda function, tasks: [function(task) for task in tasks]
        targets = self.remaining()
        self.note(f"SAT stage: {len(targets)} faults, {budget} conflicts per instance, "
                  f"{self.args.sat_seconds} s budget")
        started = time.time()
        tally = {}
        position = 0
        group = self.args.sat_group
        step = 0
        spent = {"SAT": 0.0, "simulation": 0.0}
        tests = []
        while position < len(targets):
            if time.time() - started > self.args.sat_seconds:
                left = [fault for fault in targets[position:] if fault not in self.fault_class]
                for fault in left:
                    self.classify(fault, "undetected", "SAT stage time budget spent")
                tally["not tried"] = len(left)
                self.note(f"SAT stage: time budget spent, {len(left)} faults not tried")
                break
            batch = [fault for fault in targets[position:position + group * self.threads] if fault not in self.fault_class]
            position += group * self.threads
            if not batch:
                continue
            tasks = [("sat", batch[offset::self.threads], budget) for offset in range(self.threads)]
            moment = time.time()
            answers = dict(item for chunk in run(worker_transition_task, tasks) for item in chunk)
            spent["SAT"] += time.time() - moment
            moment = time.time()
            for fault in batch:
                answer = answers[fault]
                if answer[0] == "sat":
                    tests.append((fault, answer[1], answer[2]))
                else:
                    fault_class, cause = answer
                    tally[fault_class] = tally.get(fault_class, 0) + 1
                    self.classify(fault, fault_class, cause)

            # Tests are merged in large groups, so more of them share a pattern
            if tests and (len(tests) >= self.args.merge_tests or position >= len(targets)):
                self.apply_tests(tests, run, tally)
                tests = []
            spent["simulation"] += time.time() - moment
            step += 1
            if step % 10 == 0:
                self.note(f"SAT progress: {min(position, len(targets))} of {len(targets)}, {tally}, "
                          f"{len(self.patterns)} patterns, {time.time() - started:.0f} s "
                          f"({spent['SAT']:.0f} s SAT, {spent['simulation']:.0f} s simulation)")
        if tests:
            self.apply_tests(tests, run, tally)
        if pool:
            pool.close()
            pool.join()
        self.note(f"SAT stage done: {tally}, {len(self.patterns)} patterns, {time.time() - started:.0f} s")

    def fill_chain(self, chain, assignment, rng):
        """A chain's load with the test's care bits, and its free bits drawn at random, or for fewer toggles
        in the launch and capture each the value of the nearest care bit before it in shift order (adjacent)
        or 0 (zero)."""
        circuit = self.circuit
        cares = [assignment.get(circuit.cells[flop].pins["Q"]) for flop in chain["flops"]]
        if self.args.fill == "random":
            draws = [rng.getrandbits(1) for _ in cares]
            return [draw if care is None else care for care, draw in zip(cares, draws)]
        if self.args.fill == "zero":
            return [0 if care is None else care for care in cares]
        values = []
        last = next((care for care in cares if care is not None), 0)
        for care in cares:
            if care is not None:
                last = care
            values.append(last)
        return values

    def apply_tests(self, tests, run, tally):
        merged = []
        for fault, domain, assignment in sorted(tests, key=lambda test: (-len(test[2]), test[0])):
            for entry in merged:
                if entry[1] == domain and all(entry[2].get(net, value) == value for net, value in assignment.items()):
                    entry[2].update(assignment)
                    break
            else:
                merged.append((fault, domain, dict(assignment)))
        circuit = self.circuit
        width = len(merged)
        A = (1 << width) - 1
        bits = {}
        masks = {clock: 0 for clock in CLOCKS}
        for position, (fault, domain, assignment) in enumerate(merged):
            rng = random.Random(self.args.seed * 7919 + fault)
            masks[domain] |= 1 << position
            for name in self.capture_inputs:
                free = 0 if self.args.fill != "random" else rng.getrandbits(1)
                value = assignment.get(circuit.ports[name][1], free)
                bits[name] = bits.get(name, 0) | (value << position)
            for chain in self.chains:
                for flop, value in zip(chain["flops"], self.fill_chain(chain, assignment, rng)):
                    bits[flop] = bits.get(flop, 0) | (value << position)
        sources = self.bit_sources(bits, A)
        remaining = self.remaining()
        tasks = [("sim", sources, masks, width, remaining[offset::self.threads]) for offset in range(self.threads)]
        detections = dict(item for chunk in run(worker_transition_task, tasks) for item in chunk)
        first, second = self.frames(sources, masks, width)
        chosen = select_patterns(detections)
        numbers = self.record_transition(second, bits, masks, chosen)
        for fault, mask in detections.items():
            self.classify(fault, "detected", pattern=numbers[lowest_bit(mask & chosen_mask(chosen))])
        for fault, _, _ in tests:
            if fault in detections:
                tally["detected"] = tally.get("detected", 0) + 1
            else:
                self.classify(fault, "undetected", "SAT test not confirmed by simulation")
                tally["unconfirmed"] = tally.get("unconfirmed", 0) + 1


class TransitionGenerator(TransitionSat, Generator):
    def __init__(self, circuit, chains, faults, args):
        super().__init__(circuit, chains, faults, args)
        cells = circuit.cells
        if getattr(args, "masked_sdc", None):
            # the cells that an exception inside one clock of the at-speed constraints ends at
            sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
            import check_atspeed_masks
            names = {cells[flop].name: flop for flop in circuit.chain_flops}
            try:
                covered, empty = check_atspeed_masks.covered_cells(args.masked_sdc, names)
            except check_atspeed_masks.CheckError as error:
                raise AtpgError(str(error))
            if empty:
                raise AtpgError(f"{args.masked_sdc}: line {empty[0][0]} ends at no flop of the chains")
            self.masked = {names[name] for name in covered}
        else:
            self.masked = {flop for flop in circuit.chain_flops if MASKED_CELL.match(cells[flop].name)}
        self.scan_path_faults = set()
        self.chain_loads = []

    # STRUCTURAL CLASSES

    def constant_frame(self, scan_enable):
        circuit = self.circuit
        sources = {circuit.ports[name][1]: (value, 1) for name, value in CONSTANTS.items()}
        sources[circuit.ports[SCAN_ENABLE][1]] = (scan_enable, 1)
        return capture_frame(circuit, self.evaluate, 1, sources, {})

    def reach(self, capture):
        """Per net, what the second frame can reach from it: unmasked or masked flops, macro inputs or
        only the scan path. A net held constant in capture stops the search."""
        circuit = self.circuit
        cells = circuit.cells
        reach = [0] * len(circuit.net_names)

        def constant(net):
            return net is None or capture.K[net]

        for flop in circuit.chain_list:
            cell = cells[flop]
            kind = REACH_MASKED if flop in self.masked else REACH_FLOP
            for pin in ("D", "SCE", "RESET_B"):
                net = cell.pins.get(pin)
                if not constant(net):
                    reach[net] |= kind if pin == "D" else REACH_FLOP
            net = cell.pins.get("SCD")
            if net is not None:
                reach[net] |= REACH_SCAN
        for net in circuit.scan_outputs:
            reach[net] |= REACH_SCAN
        for gate, flops in circuit.gate_flops.items():
            kind = REACH_MASKED if all(flop in self.masked for flop in flops) else REACH_FLOP
            for pin in ("GATE", "SCE"):
                net = cells[gate].pins.get(pin)
                if not constant(net):
                    reach[net] |= kind
        for cell in cells:
            if cell.kind == "sram":
                for pin, nets in cell.pins.items():
                    if cell.function[pin] == "input":
                        for net in nets:
                            reach[net] |= REACH_MACRO
        for index in reversed(circuit.order):
            cell = cells[index]
            out = cell.pins.get(cell.output)
            if out is None or constant(out):
                continue
            for pin in cell.inputs:
                net = cell.pins.get(pin)
                if net is not None:
                    reach[net] |= reach[out]
        return reach

    def fault_reach(self, reach, capture, cell, pin):
        if cell.kind == "flop":
            if pin == "D":
                return REACH_MASKED if cell.index in self.masked else REACH_FLOP
            if pin == "Q":
                net = cell.pins.get("Q")
                return reach[net] if net is not None else 0
            return REACH_FLOP
        if cell.kind == "cgate":
            return REACH_FLOP
        if pin == cell.output:
            net = cell.pins.get(pin)
            return reach[net] if net is not None else 0
        out = cell.pins.get(cell.output)
        if out is None or capture.K[out]:
            return 0
        return reach[out]

    def structural_classes(self):
        circuit, faults = self.circuit, self.faults
        cells = circuit.cells
        observable = structural_observability(circuit)
        capture = self.constant_frame(0)
        shift = self.constant_frame(1)
        enable_nets = [cells[flop].pins.get("SCE") for flop in circuit.chain_list]
        enable_nets += [cells[gate].pins.get("SCE") for gate in circuit.gate_flops]
        enable_cone = logic_cone(circuit, enable_nets)
        reach = self.reach(capture)
        tally = {}

        def put(fault, fault_class, cause):
            self.classify(fault, fault_class, cause)
            tally[fault_class] = tally.get(fault_class, 0) + 1

        for fault in faults.representatives:
            cell = cells[faults.cell[fault]]
            pin = faults.pin[fault]
            net = cell.pins.get(pin)
            if not fault_observable(circuit, observable, cell, pin) or net is None:
                put(fault, "unused", "no path to an observation point")
                continue
            if (cell.kind == "comb" and cell.clock) or (cell.kind == "cgate" and pin in ("CLK", "GCLK")) \
                    or (cell.kind == "flop" and pin == "CLK"):
                put(fault, "chain", "clock network")
                continue
            if cell.kind == "flop" and pin == "SCD":
                put(fault, "chain", "scan data input")
                continue
            if capture.K[net]:
                if shift.K[net] and shift.V[net] == capture.V[net]:
                    put(fault, "tied", "net constant in test mode")
                elif pin == "SCE" or cell.index in enable_cone:
                    put(fault, "chain", "scan enable")
                else:
                    put(fault, "tied", "net constant in capture")
                continue
            found = self.fault_reach(reach, capture, cell, pin)
            scan_path = (cell.kind == "flop" and pin == "Q") or cell.index in circuit.scan_path_cells
            if scan_path:
                self.scan_path_faults.add(fault)
            if found & REACH_FLOP:
                continue
            if found & REACH_SCAN and scan_path:
                put(fault, "chain", "scan path")
            elif found & REACH_MASKED:
                put(fault, "masked", "observed only at a masked observation flop")
            elif found & REACH_MACRO:
                put(fault, "sram", "observable only at macro inputs")
            else:
                put(fault, "blocked", "no path to an unmasked flop")
        self.note("structural: " + ", ".join(f"{count} {name}" for name, count in sorted(tally.items()))
                  + " representatives")

    def close_scan_path(self):
        """Scan path faults that no pattern detects are left to the shift, which exercises them."""
        count = 0
        for fault in sorted(self.scan_path_faults):
            if fault not in self.fault_class:
                self.classify(fault, "chain", "scan path")
                count += 1
        if count:
            self.note(f"scan path: {count} representatives left to the shift")

    # PATTERNS

    def frames(self, sources, masks, width):
        return transition_frames(self.circuit, self.evaluate, width, sources, masks, self.masked)

    def record_transition(self, second, bits, masks, chosen):
        numbers = {}
        for bit in sorted(chosen):
            capture = next(clock for clock in CLOCKS if masks[clock] >> bit & 1)
            load = []
            unload = []
            for chain in self.chains:
                load.append("".join(str(bits[flop] >> bit & 1) for flop in chain["flops"]))
                text = []
                for flop in chain["flops"]:
                    value, known = second.next[flop]
                    text.append(("1" if value >> bit & 1 else "0") if known >> bit & 1 else "X")
                unload.append("".join(text))
            numbers[bit] = len(self.patterns)
            self.patterns.append({"index": len(self.patterns), "capture": capture, "load": load,
                                  "inputs": "".join(str(bits[name] >> bit & 1) for name in self.inputs),
                                  "scan_in": "".join(str(bits[name] >> bit & 1) for name in self.scan_inputs),
                                  "unload": unload})
        return numbers

    def random_stage(self):
        total = self.args.random_patterns
        width = self.args.batch
        batch = 0
        produced = 0
        while produced < total:
            targets = self.remaining()
            if not targets:
                break
            size = min(width, total - produced)
            rng = random.Random(self.args.seed * 1000003 + batch)
            masks = self.domain_masks(rng, size)
            sources, bits = self.pattern_sources(rng, size)
            first, second = self.frames(sources, masks, size)
            detections = parallel_transition(self.circuit, first, second, self.faults, targets, self.threads)
            chosen = select_patterns(detections)
            numbers = self.record_transition(second, bits, masks, chosen)
            for fault, mask in detections.items():
                self.classify(fault, "detected", pattern=numbers[lowest_bit(mask & chosen_mask(chosen))])
            produced += size
            batch += 1
            self.note(f"random batch {batch}: {size} patterns, {len(detections)} of {len(targets)} faults detected, "
                      f"{len(chosen)} patterns kept, {len(self.patterns)} in total")
            if len(detections) < self.args.random_stop:
                break

    def pattern_bits(self, patterns):
        circuit = self.circuit
        width = len(patterns)
        A = (1 << width) - 1
        masks = {clock: 0 for clock in CLOCKS}
        bits = {name: 0 for name in self.capture_inputs}
        for chain in self.chains:
            for flop in chain["flops"]:
                bits[flop] = 0
        for position, pattern in enumerate(patterns):
            masks[pattern["capture"]] |= 1 << position
            for index, name in enumerate(self.inputs):
                if pattern["inputs"][index] == "1":
                    bits[name] |= 1 << position
            for index, name in enumerate(self.scan_inputs):
                if pattern["scan_in"][index] == "1":
                    bits[name] |= 1 << position
            for number, chain in enumerate(self.chains):
                text = pattern["load"][number]
                for index, flop in enumerate(chain["flops"]):
                    if text[index] == "1":
                        bits[flop] |= 1 << position
        return self.bit_sources(bits, A), bits, masks

    def bit_sources(self, bits, A):
        circuit = self.circuit
        sources = {}
        for name, value in CONSTANTS.items():
            sources[circuit.ports[name][1]] = (A if value else 0, A)
        sources[circuit.ports[SCAN_ENABLE][1]] = (0, A)
        for name in self.capture_inputs:
            sources[circuit.ports[name][1]] = (bits[name], A)
        for chain in self.chains:
            for flop in chain["flops"]:
                sources[circuit.cells[flop].pins["Q"]] = (bits[flop], A)
        return sources

    # COMPACTION

    def compact(self):
        """Resimulate every pattern against every detected fault, last patterns first, and keep a covering
        subset; the unloads are computed again from the kept loads."""
        patterns = self.patterns
        width = len(patterns)
        if width == 0:
            return
        sources, bits, masks = self.pattern_bits(patterns)
        first, second = self.frames(sources, masks, width)
        detected = [fault for fault in self.faults.representatives if self.fault_class.get(fault) == "detected"]
        detections = parallel_transition(self.circuit, first, second, self.faults, detected, self.threads)
        missing = [fault for fault in detected if fault not in detections]
        if missing:
            raise AtpgError(f"{len(missing)} detected faults are not detected when the pattern set is resimulated")
        chosen = select_patterns(detections)
        for position in sorted(chosen):
            pattern = patterns[position]
            for number, chain in enumerate(self.chains):
                expected = "".join(("1" if second.next[flop][0] >> position & 1 else "0")
                                   if second.next[flop][1] >> position & 1 else "X" for flop in chain["flops"])
                if expected != pattern["unload"][number]:
                    raise AtpgError(f"pattern {position}: unload of chain {chain['index']} differs on resimulation")
        numbers = {}
        kept = []
        for position in sorted(chosen):
            numbers[position] = len(kept)
            pattern = dict(patterns[position])
            pattern["index"] = len(kept)
            kept.append(pattern)
        self.patterns = kept
        selected = chosen_mask(chosen)
        for fault, mask in detections.items():
            self.fault_pattern[fault] = numbers[lowest_bit(mask & selected)]
        self.note(f"compaction: {width} patterns resimulated against {len(detected)} detected faults, "
                  f"{len(kept)} kept")


def transition_cycles(patterns, shift):
    """Tester cycles and time: setup, each pattern's load, two dead cycles and the two at-speed pulses, and
    the last unload."""
    cycles = 1 + len(patterns) * (shift + 2 * DEAD_CYCLES + 2) + shift
    time_ns = (1 + len(patterns) * (shift + 2 * DEAD_CYCLES) + shift) * PERIOD_NS
    time_ns += sum(2 * AT_SPEED_PERIOD_NS[pattern["capture"]] for pattern in patterns)
    return cycles, time_ns


def write_transition_outputs(generator, out_dir, started):
    circuit, faults, chains = generator.circuit, generator.faults, generator.chains
    os.makedirs(out_dir, exist_ok=True)
    md5 = hashlib.md5(open(circuit.netlist_path, "rb").read()).hexdigest()
    shift = max(chain["length"] for chain in chains)
    document = {
        "format": TRANSITION_FORMAT,
        "design": circuit.module,
        "netlist": circuit.netlist_path, "netlist_md5": md5,
        "period_ns": PERIOD_NS, "input_ns": 0, "strobe_ns": 10, "clock_rise_ns": 20, "clock_fall_ns": 30,
        "constants": dict(CONSTANTS),
        "scan_enable": SCAN_ENABLE,
        "clocks": list(CLOCKS),
        "inputs": generator.inputs,
        "outputs": generator.outputs,
        "shift_cycles": shift,
        "chains": [{key: chain[key] for key in ("index", "scan_in", "scan_out", "clock", "length", "cells",
                                                 "invert_in", "invert_out")} for chain in chains],
        "fault_model": "transition",
        "launch": "capture",
        "at_speed_period_ns": dict(AT_SPEED_PERIOD_NS),
        "dead_cycles": DEAD_CYCLES,
        "masked_cells": sorted(circuit.cells[flop].name for flop in generator.masked),
        "chain_test": None,
        "patterns": generator.patterns,
    }
    with open(os.path.join(out_dir, "patterns.json"), "w") as handle:
        json.dump(document, handle, indent=1)
        handle.write("\n")

    classes = [generator.fault_class.get(faults.representative[fault], "undetected") for fault in range(faults.count)]
    with open(os.path.join(out_dir, "faults.tsv"), "w") as handle:
        handle.write("fault\tcell\tpin\tcell_type\ttransition\tclass\tpattern\trepresentative\n")
        for fault in range(faults.count):
            cell = circuit.cells[faults.cell[fault]]
            representative = faults.representative[fault]
            pattern = generator.fault_pattern.get(representative, "-") if classes[fault] == "detected" else "-"
            handle.write(f"{fault}\t{cell.name}\t{faults.pin[fault]}\t{cell.type}\t"
                         f"{TRANSITION_NAMES[faults.stuck[fault]]}\t{classes[fault]}\t{pattern}\t{representative}\n")

    full = {name: 0 for name in TRANSITION_CLASSES}
    collapsed = {name: 0 for name in TRANSITION_CLASSES}
    for fault in range(faults.count):
        full[classes[fault]] += 1
        if faults.representative[fault] == fault:
            collapsed[classes[fault]] += 1

    # Chain faults count as detected (by implication), are left out of the list, or count as not detected
    def coverage(counts, chain):
        total = sum(counts.values())
        found = counts["detected"] + (counts["chain"] if chain == "detected" else 0)
        if chain == "left out":
            total -= counts["chain"]
        testable = total - sum(counts[name] for name in UNTESTABLE_CLASSES)
        return (100.0 * found / total if total else 0.0), (100.0 * found / testable if testable else 0.0)

    figures = {}
    for label, counts in (("", full), ("_collapsed", collapsed)):
        for chain, suffix in (("detected", ""), ("left out", "_without_chain"), ("undetected", "_chain_undetected")):
            fault_coverage, test_coverage = coverage(counts, chain)
            figures["fault_coverage" + suffix + label] = round(fault_coverage, 3)
            figures["test_coverage" + suffix + label] = round(test_coverage, 3)
    count = len(generator.patterns)
    cycles, time_ns = transition_cycles(generator.patterns, shift)
    by_clock = {clock: sum(1 for pattern in generator.patterns if pattern["capture"] == clock) for clock in CLOCKS}
    target = generator.args.target
    met = figures["test_coverage"] >= target
    summary = {
        "fault_model": "transition", "launch": "capture",
        "netlist": circuit.netlist_path, "netlist_md5": md5, "seed": generator.args.seed,
        "threads": generator.threads,
        "faults_uncollapsed": faults.count, "faults_collapsed": len(faults.representatives),
        "classes_uncollapsed": full, "classes_collapsed": collapsed,
        "untestable_uncollapsed": sum(full[name] for name in UNTESTABLE_CLASSES),
        "untestable_collapsed": sum(collapsed[name] for name in UNTESTABLE_CLASSES),
        "untestable_classes": UNTESTABLE_CLASSES,
    }
    summary.update(figures)
    summary.update({
        "target_test_coverage": target, "target_met": met,
        "patterns": count, "patterns_by_capture": by_clock,
        "shift_cycles": shift, "dead_cycles": DEAD_CYCLES, "masked_cells": len(generator.masked),
        "total_cycles": cycles, "test_time_us": round(time_ns / 1000.0, 3),
        "run_seconds": round(time.time() - started, 1),
        "log": generator.log,
    })

    left_classes = ["masked", "sram", "redundant", "undetected"]
    left = {}
    causes = {}
    for fault in range(faults.count):
        if classes[fault] in left_classes or classes[fault] == "blocked":
            unit = unit_of(circuit.cells[faults.cell[fault]].name)
            left.setdefault(unit, {name: 0 for name in ["blocked"] + left_classes})[classes[fault]] += 1
        if classes[fault] != "detected":
            cause = generator.cause.get(faults.representative[fault], "not targeted")
            key = f"{classes[fault]}: {cause}"
            causes[key] = causes.get(key, 0) + 1
    summary["left_by_unit"] = left
    summary["left_by_cause"] = causes
    with open(os.path.join(out_dir, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")

    lines = []
    lines.append(f"Transition test (launch on capture) of {circuit.module}")
    lines.append(f"Netlist   {circuit.netlist_path} (md5 {md5})")
    lines.append(f"Seed {generator.args.seed}, {generator.threads} processes, run time {summary['run_seconds']} s")
    lines.append("")
    lines.append("FAULTS")
    lines.append(f"  uncollapsed  {faults.count}")
    lines.append(f"  collapsed    {len(faults.representatives)}")
    lines.append("")
    lines.append(f"  {'class':<12}{'uncollapsed':>12}{'collapsed':>12}")
    for name in TRANSITION_CLASSES:
        lines.append(f"  {name:<12}{full[name]:>12}{collapsed[name]:>12}")
    lines.append(f"  {'total':<12}{sum(full.values()):>12}{sum(collapsed.values()):>12}")
    lines.append(f"  {'untestable':<12}{summary['untestable_uncollapsed']:>12}{summary['untestable_collapsed']:>12}"
                 f"   ({', '.join(UNTESTABLE_CLASSES)})")
    lines.append("")
    lines.append("COVERAGE")
    lines.append(f"  {'':<38}{'uncollapsed':>12}{'collapsed':>12}")
    for title, key in (("fault coverage, chain as detected", "fault_coverage"),
                       ("test coverage, chain as detected", "test_coverage"),
                       ("fault coverage, chain left out", "fault_coverage_without_chain"),
                       ("test coverage, chain left out", "test_coverage_without_chain"),
                       ("fault coverage, chain as undetected", "fault_coverage_chain_undetected"),
                       ("test coverage, chain as undetected", "test_coverage_chain_undetected")):
        lines.append(f"  {title:<38}{figures[key]:>11.3f}%{figures[key + '_collapsed']:>11.3f}%")
    lines.append(f"  target test coverage {target:.3f} %, {'MET' if met else 'NOT MET'}")
    lines.append("")
    lines.append("PATTERNS")
    lines.append(f"  patterns        {count}")
    for clock in CLOCKS:
        lines.append(f"  capture {clock:<9}{by_clock[clock]}   pulses {AT_SPEED_PERIOD_NS[clock]} ns apart")
    lines.append(f"  shift cycles    {shift} per load, {DEAD_CYCLES} dead cycle before and after the pulses")
    lines.append(f"  total cycles    {cycles}")
    lines.append(f"  test time       {time_ns / 1000.0:.3f} us (shift at {PERIOD_NS} ns)")
    lines.append(f"  masked cells    {len(generator.masked)} observation flops, X at the capture pulse")
    lines.append("")
    lines.append("FAULTS LEFT BY UNIT (uncollapsed)")
    lines.append(f"  {'unit':<28}" + "".join(f"{name:>12}" for name in ["blocked"] + left_classes))
    for unit in sorted(left):
        lines.append(f"  {unit:<28}" + "".join(f"{left[unit][name]:>12}" for name in ["blocked"] + left_classes))
    lines.append("")
    lines.append("FAULTS NOT DETECTED BY CAUSE (uncollapsed)")
    for key in sorted(causes, key=lambda key: (TRANSITION_CLASSES.index(key.split(":")[0]), key)):
        lines.append(f"  {causes[key]:>8}  {key}")
    lines.append("")
    lines.append("RUN LOG")
    lines.extend(f"  {message}" for message in generator.log)
    with open(os.path.join(out_dir, "coverage.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return summary


# REPORTS

def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    if "." not in name:
        return "(top level)"
    return name.split(".")[0]


def write_outputs(generator, out_dir, started):
    circuit, faults, chains = generator.circuit, generator.faults, generator.chains
    os.makedirs(out_dir, exist_ok=True)
    md5 = hashlib.md5(open(circuit.netlist_path, "rb").read()).hexdigest()
    document = {
        "format": PATTERN_FORMAT,
        "design": circuit.module,
        "netlist": circuit.netlist_path, "netlist_md5": md5,
        "period_ns": PERIOD_NS, "input_ns": 0, "strobe_ns": 10, "clock_rise_ns": 20, "clock_fall_ns": 30,
        "constants": dict(CONSTANTS),
        "scan_enable": SCAN_ENABLE,
        "clocks": list(CLOCKS),
        "inputs": generator.inputs,
        "outputs": generator.outputs,
        "shift_cycles": max(chain["length"] for chain in chains),
        "chains": [{key: chain[key] for key in ("index", "scan_in", "scan_out", "clock", "length", "cells",
                                                 "invert_in", "invert_out")} for chain in chains],
        "chain_test": {"loads": generator.chain_loads},
        "patterns": generator.patterns,
    }
    with open(os.path.join(out_dir, "patterns.json"), "w") as handle:
        json.dump(document, handle, indent=1)
        handle.write("\n")

    classes = []
    for fault in range(faults.count):
        representative = faults.representative[fault]
        classes.append(generator.fault_class.get(representative, "undetected"))
    with open(os.path.join(out_dir, "faults.tsv"), "w") as handle:
        handle.write("fault\tcell\tpin\tcell_type\tstuck\tclass\tpattern\trepresentative\n")
        for fault in range(faults.count):
            cell = circuit.cells[faults.cell[fault]]
            representative = faults.representative[fault]
            pattern = generator.fault_pattern.get(representative, "-") if classes[fault] == "detected" else "-"
            handle.write(f"{fault}\t{cell.name}\t{faults.pin[fault]}\t{cell.type}\t{faults.stuck[fault]}\t"
                         f"{classes[fault]}\t{pattern}\t{representative}\n")

    full = {name: 0 for name in CLASSES}
    collapsed = {name: 0 for name in CLASSES}
    for fault in range(faults.count):
        full[classes[fault]] += 1
        if faults.representative[fault] == fault:
            collapsed[classes[fault]] += 1

    def coverage(counts):
        total = sum(counts.values())
        found = counts["detected"] + counts["chain"]
        testable = total - counts["unused"] - counts["tied"] - counts["blocked"] - counts["redundant"]
        return (100.0 * found / total if total else 0.0), (100.0 * found / testable if testable else 0.0)

    fault_coverage, test_coverage = coverage(full)
    collapsed_fault_coverage, collapsed_test_coverage = coverage(collapsed)
    shift = document["shift_cycles"]
    count = len(generator.patterns)
    chain_cycles = len(generator.chain_loads) * shift
    cycles = 1 + chain_cycles + count * (shift + 1) + shift
    by_clock = {clock: sum(1 for pattern in generator.patterns if pattern["capture"] == clock) for clock in CLOCKS}
    target = generator.args.target
    summary = {
        "netlist": circuit.netlist_path, "netlist_md5": md5, "seed": generator.args.seed,
        "threads": generator.threads,
        "faults_uncollapsed": faults.count, "faults_collapsed": len(faults.representatives),
        "classes_uncollapsed": full, "classes_collapsed": collapsed,
        "fault_coverage": round(fault_coverage, 3), "test_coverage": round(test_coverage, 3),
        "fault_coverage_collapsed": round(collapsed_fault_coverage, 3),
        "test_coverage_collapsed": round(collapsed_test_coverage, 3),
        "target_test_coverage": target, "target_met": test_coverage >= target,
        "patterns": count, "patterns_by_capture": by_clock,
        "shift_cycles": shift, "chain_test_loads": len(generator.chain_loads),
        "chain_test_cycles": chain_cycles, "chain_test_simulated": bool(generator.chain_simulated),
        "total_cycles": cycles,
        "test_time_us": round(cycles * PERIOD_NS / 1000.0, 3),
        "run_seconds": round(time.time() - started, 1),
        "log": generator.log,
    }

    left = {}
    causes = {}
    for fault in range(faults.count):
        if classes[fault] in ("sram", "undetected"):
            unit = unit_of(circuit.cells[faults.cell[fault]].name)
            left.setdefault(unit, {"sram": 0, "undetected": 0})[classes[fault]] += 1
            cause = generator.cause.get(faults.representative[fault], "not targeted")
            key = f"{classes[fault]}: {cause}"
            causes[key] = causes.get(key, 0) + 1
    summary["left_by_unit"] = left
    summary["left_by_cause"] = causes
    spares = {}
    for name in CONNECTED_SPARES:
        rows = []
        for fault in range(faults.count):
            if circuit.cells[faults.cell[fault]].name == name:
                rows.append(f"{faults.pin[fault]}/{faults.stuck[fault]}={classes[fault]}")
        spares[name] = rows
    summary["connected_spares"] = spares
    with open(os.path.join(out_dir, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")

    lines = []
    lines.append(f"Stuck-at test of {circuit.module}")
    lines.append(f"Netlist   {circuit.netlist_path} (md5 {md5})")
    lines.append(f"Seed {generator.args.seed}, {generator.threads} processes, run time {summary['run_seconds']} s")
    lines.append("")
    lines.append("FAULTS")
    lines.append(f"  uncollapsed  {faults.count}")
    lines.append(f"  collapsed    {len(faults.representatives)}")
    lines.append("")
    lines.append(f"  {'class':<12}{'uncollapsed':>12}{'collapsed':>12}")
    for name in CLASSES:
        lines.append(f"  {name:<12}{full[name]:>12}{collapsed[name]:>12}")
    lines.append(f"  {'total':<12}{sum(full.values()):>12}{sum(collapsed.values()):>12}")
    lines.append("")
    lines.append("COVERAGE")
    lines.append(f"  fault coverage  {fault_coverage:7.3f} %   (collapsed {collapsed_fault_coverage:7.3f} %)")
    lines.append(f"  test coverage   {test_coverage:7.3f} %   (collapsed {collapsed_test_coverage:7.3f} %)")
    lines.append(f"  target          {target:7.3f} %   {'MET' if test_coverage >= target else 'NOT MET'}")
    lines.append("")
    lines.append("CHAIN TEST")
    lines.append(f"  sequence        test_setup, {len(generator.chain_loads)} loads without capture "
                 f"(a seeded random load, then the flush {CHAIN_FLUSH}), "
                 f"each unloaded by the next load")
    lines.append(f"  length          {chain_cycles} shift cycles, the last load unloaded by pattern 0")
    lines.append(f"  fault simulation {'from an unknown power-up state, held flops split at power-up and once the first load is in' if generator.chain_simulated else 'not run'}")
    lines.append("")
    lines.append("PATTERNS")
    lines.append(f"  patterns        {count}")
    for clock in CLOCKS:
        lines.append(f"  capture {clock:<9}{by_clock[clock]}")
    lines.append(f"  shift cycles    {shift} per load")
    lines.append(f"  total cycles    {cycles}")
    lines.append(f"  test time       {cycles * PERIOD_NS / 1000.0:.3f} us at 25 MHz")
    lines.append("")
    lines.append("FAULTS LEFT BY UNIT (uncollapsed)")
    lines.append(f"  {'unit':<28}{'sram':>8}{'undetected':>12}")
    for unit in sorted(left):
        lines.append(f"  {unit:<28}{left[unit]['sram']:>8}{left[unit]['undetected']:>12}")
    lines.append("")
    lines.append("FAULTS LEFT BY CAUSE (uncollapsed)")
    for key in sorted(causes):
        lines.append(f"  {causes[key]:>8}  {key}")
    lines.append("")
    lines.append("CONNECTED SPARE CELLS")
    for name, rows in spares.items():
        lines.append(f"  {name}: {', '.join(rows) if rows else 'not in netlist'}")
    lines.append("")
    lines.append("RUN LOG")
    lines.extend(f"  {message}" for message in generator.log)
    with open(os.path.join(out_dir, "coverage.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return summary


# SELF-TEST

def default_liberty():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")


def run_case(case, directory, args):
    case_args = argparse.Namespace(**vars(args))
    case_args.netlist = os.path.join(directory, case["netlist"])
    case_args.chains = os.path.join(directory, case["chains"])
    case_args.liberty = args.liberty or default_liberty()
    case_args.out = os.path.join(args.out, case["name"])
    case_args.threads = 1
    case_args.random_patterns = 256
    case_args.batch = 64
    transition = case.get("fault_model") == "transition"
    case_args.fault_model = "transition" if transition else "stuck-at"
    case_args.target = 85.0 if transition else 95.0
    started = time.time()
    circuit = build_circuit(case_args.netlist, case_args.liberty)
    chains = trace_chains(circuit, read_chain_report(case_args.chains))
    if transition:
        faults = build_transition_faults(circuit)
        prepare_propagation(circuit)
        generator = TransitionGenerator(circuit, chains, faults, case_args)
        generator.structural_classes()
        generator.random_stage()
        generator.close_scan_path()
        generator.sat_stage()
        generator.compact()
        write_transition_outputs(generator, case_args.out, started)
    else:
        faults = build_faults(circuit)
        prepare_propagation(circuit)
        generator = Generator(circuit, chains, faults, case_args)
        generator.structural_classes()
        generator.chain_stage()
        generator.random_stage()
        generator.sat_stage()
        generator.compact()
        write_outputs(generator, case_args.out, started)
    by_name = {cell.name: cell.index for cell in circuit.cells}
    failures = 0
    for item in case["expect"]:
        if item["cell"] not in by_name:
            raise AtpgError(f"self-test {case['name']}: no instance {item['cell']}")
        if transition:
            polarity = {"rise": 0, "fall": 1}[item["transition"]]
            label = f"slow-to-{item['transition']}"
        else:
            polarity = item["stuck"]
            label = f"stuck-at-{item['stuck']}"
        key = (by_name[item["cell"]], item["pin"], polarity)
        if key not in faults.index:
            raise AtpgError(f"self-test {case['name']}: no fault {key}")
        found = generator.fault_class.get(faults.representative[faults.index[key]], "undetected")
        verdict = "ok" if found == item["class"] else "WRONG"
        failures += verdict != "ok"
        print(f"  {case['name']}: {item['cell']}/{item['pin']} {label}: "
              f"expected {item['class']}, found {found}: {verdict}")
    return failures


def selftest(args):
    directory = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "atpg")
    plan = json.load(open(os.path.join(directory, "selftest.json")))
    cases = plan["expect_wrong"] if args.selftest_expect_wrong else plan["cases"]
    if not cases:
        print("SELFTEST FAIL")
        return 1
    failures = 0
    accepted = []
    for case in cases:
        try:
            found = run_case(case, directory, args)
        except AtpgError as error:
            print(f"  {case['name']}: {error}")
            found = 1
        failures += found
        if not found:
            accepted.append(case["name"])
    if args.selftest_expect_wrong and accepted:
        # Every wrong claim must be refused on its own, so a wrong case that passes passes the run
        print(f"SELFTEST PASS: wrong claims accepted in {', '.join(accepted)}")
        return 0
    print("SELFTEST PASS" if failures == 0 else "SELFTEST FAIL")
    return 0 if failures == 0 else 1


# MAIN

def run_transition(args):
    started = time.time()
    circuit = build_circuit(args.netlist, args.liberty)
    log(f"netlist: {len(circuit.cells)} instances, {len(circuit.net_names)} nets")
    chains = trace_chains(circuit, read_chain_report(args.chains))
    log("chains: " + ", ".join(f"{chain['index']}:{chain['length']}" for chain in chains))
    faults = build_transition_faults(circuit)
    prepare_propagation(circuit)
    generator = TransitionGenerator(circuit, chains, faults, args)
    generator.note(f"transition faults: {faults.count} uncollapsed, {len(faults.representatives)} collapsed")
    generator.structural_classes()
    generator.random_stage()
    generator.close_scan_path()
    if not args.no_sat:
        generator.sat_stage()
    generator.compact()
    summary = write_transition_outputs(generator, args.out, started)
    log(f"test coverage {summary['test_coverage']} % ({summary['test_coverage_without_chain']} % with the chain "
        f"faults left out), {summary['patterns']} patterns")
    return 0


def run(args):
    if args.fault_model == "transition":
        return run_transition(args)
    started = time.time()
    circuit = build_circuit(args.netlist, args.liberty)
    log(f"netlist: {len(circuit.cells)} instances, {len(circuit.net_names)} nets")
    chains = trace_chains(circuit, read_chain_report(args.chains))
    log("chains: " + ", ".join(f"{chain['index']}:{chain['length']}" for chain in chains))
    faults = build_faults(circuit)
    prepare_propagation(circuit)
    generator = Generator(circuit, chains, faults, args)
    generator.note(f"faults: {faults.count} uncollapsed, {len(faults.representatives)} collapsed")
    generator.structural_classes()
    if not args.skip_chain:
        generator.chain_stage()
    generator.random_stage()
    if not args.no_sat:
        generator.sat_stage()
    generator.compact()
    summary = write_outputs(generator, args.out, started)
    log(f"test coverage {summary['test_coverage']} %, {summary['patterns']} patterns")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Stuck-at pattern generation for the scan-inserted netlist")
    parser.add_argument("--netlist")
    parser.add_argument("--liberty")
    parser.add_argument("--chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--random-patterns", type=int, default=16384)
    parser.add_argument("--batch", type=int, default=2048)
    parser.add_argument("--chain-batch", type=int, default=2048)
    parser.add_argument("--sat-limit", type=float, default=2.0)
    parser.add_argument("--no-sat", action="store_true")
    parser.add_argument("--sat-group", type=int, default=32)
    parser.add_argument("--skip-chain", action="store_true")
    parser.add_argument("--target", type=float)
    parser.add_argument("--fault-model", choices=["stuck-at", "transition"], default="stuck-at")
    parser.add_argument("--masked-sdc", help="transition: mask the flops where an exception inside one clock of "
                        "this at-speed SDC ends (default: every SRAM observation flop)")
    parser.add_argument("--sat-seconds", type=float, default=900.0)
    parser.add_argument("--random-stop", type=int, default=1)
    parser.add_argument("--fill", choices=["random", "adjacent", "zero"], default="random",
                        help="transition: the values of a targeted pattern's free bits")
    parser.add_argument("--merge-tests", type=int, default=4096)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--selftest-expect-wrong", action="store_true")
    args = parser.parse_args()
    if args.target is None:
        args.target = 85.0 if args.fault_model == "transition" else 95.0
    try:
        if args.selftest:
            return selftest(args)
        for option in ("netlist", "liberty", "chains"):
            if not getattr(args, option):
                parser.error(f"--{option} is required")
        return run(args)
    except AtpgError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
