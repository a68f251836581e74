#!/usr/bin/env python3
import argparse
import heapq
import math
import os
import re
import subprocess
import sys
import tempfile

BLOCKED = "blocked"


class Unread(Exception):
    pass


def canonical(name):
    return name.replace("\\", "")


# SPEF
HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
UNITS = {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.pins = []          # (pin, kind, direction, cell)
        self.ground = 0.0
        self.own_coupling = 0.0
        self.couplings = []     # (own node, other node, value)
        self.resistors = []     # (node, node, value)


def read_spef(path, inflate=None):
    names = {}
    ports = {}
    nets = {}
    header = {}
    net = None
    section = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            try:
                if key == "*D_NET":
                    name = canonical(names.get(words[1], words[1]))
                    net = Net(name, float(words[2]))
                    nets[name] = net
                    section = None
                elif key == "*END":
                    net = None
                    section = None
                elif key in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                    section = key
                    if key in ("*CONN", "*CAP", "*RES") and net is None:
                        raise ValueError
                elif key in HEADER_KEYS and net is None:
                    header[key] = " ".join(words[1:])
                elif section == "*NAME_MAP":
                    names[key] = words[1]
                elif section == "*PORTS":
                    ports[canonical(names.get(key, key))] = words[1]
                elif section == "*CONN" and key in ("*P", "*I"):
                    cell = words[words.index("*D") + 1] if "*D" in words else None
                    net.pins.append((words[1], key, words[2], cell))
                elif section == "*CAP" and len(words) == 3:
                    net.ground += float(words[2])
                elif section == "*CAP" and len(words) == 4:
                    value = float(words[3])
                    net.own_coupling += value
                    net.couplings.append((words[1], words[2], value))
                elif section == "*RES" and len(words) == 4:
                    net.resistors.append((words[1], words[2], float(words[3])))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise Unread(f"{path}:{number}: unparsed line: {line.strip()}")
    if not nets:
        raise Unread(f"{path}: no nets")
    for key in ("*C_UNIT", "*R_UNIT", "*DELIMITER"):
        if key not in header:
            raise Unread(f"{path}: no {key}")
    scale = {}
    for key in ("*C_UNIT", "*R_UNIT"):
        value, unit = header[key].split()
        if unit.upper() not in UNITS:
            raise Unread(f"{path}: unit {header[key]}")
        scale[key] = float(value) * UNITS[unit.upper()]
    delimiter = header["*DELIMITER"]
    pin_caps_included = "PIN_CAP" in header.get("*DESIGN_FLOW", "") and "PIN_CAP NONE" not in header["*DESIGN_FLOW"]

    def node_name(node):
        if node in names:
            return names[node]
        head, mark, tail = node.partition(delimiter)
        if head in names:
            return names[head] + mark + tail
        return node

    # node ownership: connected pins and ports, else the net named before the delimiter
    owner = {}
    for net in nets.values():
        for pin, kind, direction, cell in net.pins:
            owner[canonical(node_name(pin))] = net.name

    def owner_of(node):
        name = canonical(node_name(node))
        if name in owner:
            return owner[name]
        head = name.rpartition(delimiter)[0]
        if head in nets:
            return head
        if name in nets:
            return name
        raise Unread(f"{path}: coupling node {node} belongs to no net")

    # coupling by node pair, each counted once whichever net lists it
    pairs = {}
    for net in nets.values():
        listed = {}
        for first, second, value in net.couplings:
            a, b = canonical(node_name(first)), canonical(node_name(second))
            key = (a, b) if a <= b else (b, a)
            listed[key] = listed.get(key, 0.0) + value
        for key, value in listed.items():
            if key in pairs and abs(pairs[key] - value) > 1e-9 + 1e-6 * abs(value):
                raise Unread(f"{path}: coupling {key[0]} {key[1]} given as {pairs[key]} and {value}")
            pairs[key] = value
    coupling = {name: {} for name in nets}
    nodes = {name: {} for name in nets}
    unit_c = scale["*C_UNIT"]
    for (a, b), value in pairs.items():
        net_a, net_b = owner_of(a), owner_of(b)
        if net_a == net_b:
            raise Unread(f"{path}: coupling {a} {b} within one net")
        if inflate and {net_a, net_b} == set(inflate[:2]):
            value *= inflate[2]
        coupling[net_a][net_b] = coupling[net_a].get(net_b, 0.0) + value * unit_c
        coupling[net_b][net_a] = coupling[net_b].get(net_a, 0.0) + value * unit_c
        if value > 0:
            nodes[net_a].setdefault(a, set()).add(net_b)
            nodes[net_b].setdefault(b, set()).add(net_a)
    if inflate and inflate[1] not in coupling.get(inflate[0], {}):
        raise Unread(f"{path}: no coupling between {inflate[0]} and {inflate[1]} to inflate")

    result = {}
    for net in nets.values():
        listed = net.ground + net.own_coupling
        if abs(listed - net.total) > 1e-6 + 1e-3 * net.total:
            raise Unread(f"{path}: net {net.name} totals {net.total} but its entries sum to {listed}")
        pins = []
        for pin, kind, direction, cell in net.pins:
            name = canonical(node_name(pin))
            if kind == "*I":
                instance, _, port = name.rpartition(delimiter)
                name = (instance, port)
            pins.append((name, kind, direction, cell))
        graph = {}
        for first, second, value in net.resistors:
            a, b = canonical(node_name(first)), canonical(node_name(second))
            graph.setdefault(a, []).append((b, value * scale["*R_UNIT"]))
            graph.setdefault(b, []).append((a, value * scale["*R_UNIT"]))
        result[net.name] = {
            "ground": net.ground * unit_c,
            "coupling": coupling[net.name],
            "pins": pins,
            "graph": graph,
            "coupled_nodes": nodes[net.name],
            "wire_sum": sum(value for _, _, value in net.resistors) * scale["*R_UNIT"],
        }
    return result, ports, pin_caps_included, delimiter


def wire_resistance(net, driver_node):
    """Largest resistance from the driver to a node coupled to each aggressor, kohm."""
    graph = net["graph"]
    targets = net["coupled_nodes"]
    distance = {driver_node: 0.0}
    queue = [(0.0, driver_node)]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance[node]:
            continue
        for other, value in graph.get(node, []):
            if here + value < distance.get(other, math.inf):
                distance[other] = here + value
                heapq.heappush(queue, (here + value, other))
    result = {}
    for node, aggressors in targets.items():
        # a node that the resistors do not reach takes every resistor of the net
        reach = distance.get(node, net["wire_sum"])
        for aggressor in aggressors:
            result[aggressor] = max(result.get(aggressor, 0.0), reach)
    return result


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group()
        if word[0] in " \t\r\n" or word.startswith("/*") or word.startswith("//") or word == "\\\n":
            continue
        yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_groups(text):
    """Groups and attributes of a Liberty fragment, closing any group left open."""
    root = Group("root", [])
    stack = [root]
    words = list(tokens(text))
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            if len(stack) > 1:
                stack.pop()
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        following = words[index + 1] if index + 1 < len(words) else ""
        if following == ":":
            end = index + 2
            while end < len(words) and words[end] not in (";", "}") and not (
                    end > index + 2 and end + 1 < len(words) and words[end + 1] in (":", "(")):
                end += 1
            stack[-1].attrs[word] = " ".join(words[index + 2:end]).strip('"')
            index = end
        elif following == "(":
            end = words.index(")", index + 2)
            args = [arg.strip('"') for arg in words[index + 2:end] if arg != ","]
            if end + 1 < len(words) and words[end + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attrs.setdefault(word, args)
                index = end + 1
        else:
            raise Unread(f"Liberty: unexpected '{word}' near '{' '.join(words[max(0, index - 5):index + 5])}'")
    return root


def numbers(values):
    rows = values if isinstance(values, list) else [values]
    return [[float(x) for x in row.replace(",", " ").split()] for row in rows if row.strip()]


class Library:
    def __init__(self, path):
        self.path = path
        with open(path) as source:
            self.text = source.read()
        heads = list(re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', self.text))
        if not heads:
            raise Unread(f"{path}: no cells")
        self.spans = {}
        for number, head in enumerate(heads):
            end = heads[number + 1].start() if number + 1 < len(heads) else len(self.text)
            self.spans[head.group(1)] = (head.start(), end)
        top = parse_groups(self.text[:heads[0].start()])
        library = top.groups[0] if top.groups and top.groups[0].kind == "library" else None
        if library is None:
            raise Unread(f"{path}: no library group")
        attrs = library.attrs
        try:
            self.time = float(re.match(r"\s*([0-9.]+)\s*ns", attrs["time_unit"]).group(1))
            value, unit = library.attrs["capacitive_load_unit"]
            if unit.lower() not in ("pf", "ff"):
                raise KeyError
            self.cap = float(value) * (1.0 if unit.lower() == "pf" else 1e-3)
            self.swing = {edge: (float(attrs[f"slew_upper_threshold_pct_{edge}"]) -
                                 float(attrs[f"slew_lower_threshold_pct_{edge}"])) / 100.0 for edge in ("rise", "fall")}
            self.voltage = float(attrs["nom_voltage"])
        except (KeyError, AttributeError, TypeError, ValueError):
            raise Unread(f"{path}: units, slew thresholds or nominal voltage unread")
        self.templates = {}
        for template in library.find("lu_table_template"):
            self.templates[template.args[0]] = template
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            start, end = self.spans[name]
            parsed = parse_groups(self.text[start:end])
            self.cells[name] = Cell(name, parsed.groups[0], self)
        return self.cells[name]


class Cell:
    def __init__(self, name, group, library):
        self.name = name
        self.library = library
        self.group = group
        self.pins = {}          # name -> attrs of the pin
        self.ranges = []        # (bus, low, high, attrs)
        self.pull = {"rise": 0.0, "fall": 0.0}
        self.arcs = 0
        for pin in group.find("pin"):
            self.add_pin(pin, {}, [])
        for bus in group.find("bus") + group.find("bundle"):
            self.add_pin(bus, {}, [bus])
            for pin in bus.find("pin"):
                self.add_pin(pin, bus.attrs, [bus])
        self.sequential = bool(group.find("ff") or group.find("latch") or group.find("statetable"))

    def add_pin(self, pin, inherited, parents):
        attrs = dict(inherited)
        attrs.update(pin.attrs)
        for arg in pin.args:
            match = re.match(r"(\w+)\[(\d+):(\d+)\]$", arg)
            if match:
                low, high = sorted((int(match.group(2)), int(match.group(3))))
                self.ranges.append((match.group(1), low, high, attrs))
            else:
                self.pins[arg] = attrs
        if attrs.get("direction") in ("output", "inout"):
            for timing in pin.find("timing") + [t for parent in parents for t in parent.find("timing")]:
                if timing.attrs.get("timing_type", "").startswith("three_state"):
                    continue
                for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    for group in timing.find(table):
                        slope = self.slope(group)
                        if slope is not None:
                            self.pull[edge] = max(self.pull[edge], slope)
                            self.arcs += 1

    def slope(self, table):
        """Least-squares slope of delay over load at the smallest input slew, kohm."""
        template = self.library.templates.get(table.args[0]) if table.args else None
        variables = [template.attrs.get(f"variable_{n}") for n in (1, 2)] if template else [None, None]
        indexes = []
        for n in (1, 2):
            given = table.attrs.get(f"index_{n}") or (template.attrs.get(f"index_{n}") if template else None)
            indexes.append(numbers(given)[0] if given else None)
        values = numbers(table.attrs.get("values", []))
        if "total_output_net_capacitance" not in variables:
            return None
        if variables[0] == "total_output_net_capacitance":
            loads = indexes[0]
            row = [line[0] for line in values] if len(values) > 1 else values[0]
        else:
            loads = indexes[1]
            row = values[0]
        if not loads or len(loads) != len(row) or len(loads) < 2:
            raise Unread(f"{self.library.path}: {self.name}: delay table unread")
        loads = [load * self.library.cap for load in loads]
        times = [time * self.library.time for time in row]
        mean_load = sum(loads) / len(loads)
        mean_time = sum(times) / len(times)
        slope = sum((c - mean_load) * (t - mean_time) for c, t in zip(loads, times)) / \
            sum((c - mean_load) ** 2 for c in loads)
        return slope

    def pin(self, name):
        if name in self.pins:
            return self.pins[name]
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            bit = int(match.group(2))
            for bus, low, high, attrs in self.ranges:
                if bus == match.group(1) and low <= bit <= high:
                    return attrs
            if match.group(1) in self.pins:
                return self.pins[match.group(1)]
        raise Unread(f"{self.library.path}: {self.name} has no pin {name}")

    def capacitance(self, name):
        attrs = self.pin(name)
        values = [float(attrs[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance") if key in attrs]
        if not values:
            raise Unread(f"{self.library.path}: {self.name}/{name} has no capacitance")
        return max(values) * self.library.cap


# Tie cells hold their output through one transistor whose gate sits at the rail.
# It is at least as wide as sg13g2_inv_1's (880 against 740 nm n-channel, 1.155
# against 1.12 um p-channel in the kit's CDL), so the inverter's holding
# resistance stands in, on the one side that the tie holds.
TIE_CELLS = {"sg13g2_tielo": ("sg13g2_inv_1", "fall"), "sg13g2_tiehi": ("sg13g2_inv_1", "rise")}


class Libraries:
    def __init__(self, paths):
        self.owner = {}
        self.libraries = []
        for path in paths:
            if not os.path.isfile(path):
                raise Unread(f"no Liberty file {path}")
            library = Library(path)
            self.libraries.append(library)
            for name in library.spans:
                self.owner.setdefault(name, library)

    def cell(self, name):
        if name not in self.owner:
            raise Unread(f"unknown cell {name}")
        return self.owner[name].cell(name)

    def holding(self, name):
        """Pull-up and pull-down holding resistance of a cell's output, kohm."""
        if name in TIE_CELLS:
            stand_in, side = TIE_CELLS[name]
            pull = self.cell(stand_in).pull
            return {side: pull[side]}
        cell = self.cell(name)
        if not cell.arcs or min(cell.pull.values()) <= 0:
            raise Unread(f"{name}: no delay arc gives its holding resistance")
        return dict(cell.pull)


# NETLIST
def read_netlist(path):
    if not os.path.isfile(path):
        raise Unread(f"no netlist {path}")
    with open(path) as source:
        text = source.read()
    if path.endswith(".def"):
        match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not match:
            raise Unread(f"{path}: no COMPONENTS")
        return {canonical(name): cell for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(1), re.M)}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    cells = {}
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
    for statement in text.split(";"):
        match = re.match(r"\s*(?:endmodule\s+)?([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in keywords:
            cells[canonical(match.group(2))] = match.group(1)
    if not cells:
        raise Unread(f"{path}: no instances")
    return cells


# SDC DRIVING CELLS
def read_driving_cells(paths, ports):
    driving = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unread(f"no SDC {path}")
        with open(path) as source:
            for line in source:
                words = line.split("#")[0].split()
                if not words or words[0] != "set_driving_cell":
                    continue
                cell = words[words.index("-lib_cell") + 1]
                target = " ".join(words[words.index("-lib_cell") + 2:])
                target = re.sub(r"-pin\s+\S+", "", target).strip()
                if target == "[all_inputs]":
                    selected = [port for port, direction in ports.items() if direction in ("I", "B")]
                else:
                    match = re.match(r"\[get_ports\s+\{?([^\]}]+)\}?\]$", target)
                    if not match:
                        raise Unread(f"{path}: set_driving_cell target unread: {target}")
                    patterns = [re.compile(re.escape(p).replace(r"\*", ".*") + "$") for p in match.group(1).split()]
                    selected = [port for port in ports if any(p.match(port) for p in patterns)]
                for port in selected:
                    driving[port] = cell
    return driving


# SLEWS
def read_slews(path):
    if not os.path.isfile(path):
        raise Unread(f"no slew table {path}")
    slews = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        needed = ["net", "driver", "cell", "rise_max", "fall_max", "rise_min", "fall_min", "clock"]
        if header != needed:
            raise Unread(f"{path}: header is not {' '.join(needed)}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                net, driver, cell = fields[:3]
                values = [float(x) for x in fields[3:7]]
                clock = fields[7] in ("1", "true")
                if len(fields) != 8 or fields[7] not in ("0", "1", "true", "false"):
                    raise ValueError
            except (ValueError, IndexError):
                raise Unread(f"{path}:{number}: unparsed line: {line.strip()}")
            slews[canonical(net)] = {"driver": canonical(driver), "cell": cell, "clock": clock,
                                     "rise": min(values[0], values[2]), "fall": min(values[1], values[3]),
                                     "rise_slowest": max(values[0], values[2]),
                                     "fall_slowest": max(values[1], values[3])}
    return slews


# RECEIVERS
SRAM_SENSITIVE = re.compile(r".*_(CLK|MEN|WEN|REN)$")


def receiver_class(cell, pin, attrs):
    """The bar class of an input pin, with the reason."""
    if cell.name.startswith("RM_IHPSG13"):
        if SRAM_SENSITIVE.match(pin):
            return "SRAM " + pin.rsplit("_", 1)[1].lower()
        return None
    if re.match(r"sg13g2_s?lgcp_", cell.name) and pin in ("GATE", "SCE"):
        return "clock gate enable"
    if attrs.get("clock") == "true":
        return "clock pin"
    if attrs.get("clock_gate_enable_pin") == "true":
        return "clock gate enable"
    if pin in ("RESET_B", "SET_B") and cell.sequential:
        return "asynchronous " + ("reset" if pin == "RESET_B" else "set")
    return None


# ANALYSIS
def analyse(options):
    spef, ports, pin_caps_included, delimiter = read_spef(options.spef, options.inflate)
    libraries = Libraries(options.liberty)
    instances = read_netlist(options.netlist)
    driving = read_driving_cells(options.sdc, ports)
    slews = read_slews(options.slews)
    vdd = options.vdd
    for library in libraries.libraries:
        if abs(library.voltage - vdd) > 1e-6:
            raise Unread(f"{library.path} is characterized at {library.voltage} V, not {vdd} V")

    # never-switching nets: driven by a tie cell
    quiet_always = set()
    for name, net in spef.items():
        for pin, kind, direction, cell in net["pins"]:
            if kind == "*I" and direction == "O" and instances.get(pin[0]) in TIE_CELLS:
                quiet_always.add(name)

    def swing_of(driver_cell):
        library = libraries.owner.get(driver_cell)
        if library is None:
            raise Unread(f"unknown cell {driver_cell}")
        return library.swing

    rows = []
    no_receiver = 0
    for name, net in spef.items():
        receivers = []
        drivers = []
        pin_cap = 0.0
        for pin, kind, direction, spef_cell in net["pins"]:
            if kind == "*P":
                if pin not in ports:
                    raise Unread(f"{options.spef}: port {pin} not in *PORTS")
                if direction in ("I", "B"):
                    if pin not in driving:
                        raise Unread(f"input port {pin} has no driving cell in the SDC")
                    drivers.append((pin, driving[pin], pin))
                if direction in ("O", "B"):
                    receivers.append((pin, "port", None))
                continue
            instance, port = pin
            if instance not in instances:
                raise Unread(f"instance {instance} of net {name} is not in {options.netlist}")
            cell_name = instances[instance]
            if spef_cell and spef_cell != cell_name:
                raise Unread(f"{instance} is {cell_name} in the netlist and {spef_cell} in the SPEF")
            cell = libraries.cell(cell_name)
            attrs = cell.pin(port)
            if direction in ("I", "B"):
                if not pin_caps_included:
                    pin_cap += cell.capacitance(port)
                if cell_name != "sg13g2_antennanp":
                    receivers.append((f"{instance}/{port}", cell_name, receiver_class(cell, port, attrs)))
            if direction in ("O", "B"):
                drivers.append((f"{instance}/{port}", cell_name, instance + delimiter + port))
        if not receivers:
            no_receiver += 1
            continue
        if not drivers:
            raise Unread(f"net {name} has receivers and no driver")
        if name not in slews:
            raise Unread(f"net {name} has no row in the slew table")

        clock = slews[name]["clock"]
        sensitive = [r for r in receivers if r[2]]
        bar = options.bar_sensitive if sensitive or clock else options.bar_other
        reason = "clock net" if clock else (sensitive[0][2] if sensitive else "data")

        switching = {other: value for other, value in net["coupling"].items()
                     if value > 0 and other not in quiet_always}
        grounded = sum(value for other, value in net["coupling"].items() if other in quiet_always)
        coupled = sum(switching.values())
        total = net["ground"] + coupled + grounded + pin_cap
        if total <= 0:
            raise Unread(f"net {name} has no capacitance")
        bound = vdd * coupled / total

        row = {"net": name, "bar": bar, "class": reason, "bound": bound, "total": total, "coupled": coupled,
               "receivers": receivers, "drivers": drivers, "model": None, "aggressors": [], "clock": clock}
        if bound > bar * vdd:
            holding = {}
            for pin, cell_name, node in drivers:
                for side, value in libraries.holding(cell_name).items():
                    holding[side] = max(holding.get(side, 0.0), value)
            wire = {}
            for _, _, node in drivers:
                for other, reach in wire_resistance(net, canonical(node)).items():
                    wire[other] = max(wire.get(other, 0.0), reach)
            worst = None
            states = []
            # a quiet-high victim is held by its pull-up against falling aggressors
            for side, edge in (("rise", "fall"), ("fall", "rise")):
                if side not in holding:
                    continue
                parts = []
                slowest = {}
                for other, value in switching.items():
                    if other not in slews:
                        raise Unread(f"aggressor {other} of {name} has no slew")
                    slew = slews[other][edge]
                    if slew <= 0:
                        raise Unread(f"aggressor {other} of {name} has a {edge} slew of {slew}")
                    source = slews[other]["cell"]
                    if source == "port":
                        source = driving.get(slews[other]["driver"], "")
                    ramp = slew / swing_of(source)[edge]
                    resistance = holding[side] + wire.get(other, 0.0)
                    tau = resistance * total
                    part = vdd * (resistance * value / ramp) * (1.0 - math.exp(-ramp / tau))
                    parts.append((part, other, value, slew, resistance, ramp))
                    slowest[other] = slews[other][edge + "_slowest"] / swing_of(source)[edge]
                peak = sum(part[0] for part in parts)
                states.append((peak, "high" if side == "rise" else "low", holding[side], parts, slowest))
                if worst is None or peak > worst[0]:
                    worst = states[-1]
            row["model"], row["quiet"], row["resistance"], parts, _ = worst
            row["states"] = states
            row["wire"] = max(wire.values(), default=0.0)
            if row["model"] > bar * vdd:
                row["needed"] = needed_holding(parts, row["resistance"], total, bar * vdd, vdd)
            row["aggressors"] = sorted(parts, reverse=True)
        else:
            row["aggressors"] = sorted(((vdd * value / total, other, value, None, None, None)
                                        for other, value in switching.items()), reverse=True)
        row["final"] = row["model"] if row["model"] is not None else bound
        rows.append(row)
    return rows, no_receiver


def holding_peak(parts, holding, old, total, vdd):
    peak = 0.0
    for part, other, value, slew, resistance, ramp in parts:
        resistance = resistance - old + holding
        if resistance <= 0:
            peak += vdd * value / total
        else:
            peak += vdd * (resistance * value / ramp) * (1.0 - math.exp(-ramp / (resistance * total)))
    return peak


def needed_holding(parts, old, total, bar, vdd):
    """The holding resistance that brings the peak to the bar, or None where the wire alone exceeds it."""
    if holding_peak(parts, 0.0, old, total, vdd) > bar:
        return None
    low, high = 0.0, old
    for _ in range(40):
        middle = (low + high) / 2
        if holding_peak(parts, middle, old, total, vdd) > bar:
            high = middle
        else:
            low = middle
    return low


# SWITCHING WINDOWS
# A glitch is taken to last its aggressor's slowest ramp over the full swing and
# then three time constants of the victim (the holding resistance with the wire
# to the coupled node, times the victim's capacitance), by which it has decayed
# to 5% of its peak. An aggressor is dropped only where, in every mode and
# corner given, that whole glitch lies between the victim's hold and setup
# requirements in the same clock.
NEVER_REFINED = ("clock pin", "SRAM clk", "asynchronous reset", "asynchronous set")


def read_clocked_table(path, kind):
    if not os.path.isfile(path):
        raise Unread(f"no {'window' if kind == 'net' else 'required-time'} table {path}")
    periods = {}
    rows = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "clock" and len(fields) == 3:
                    periods[fields[1]] = float(fields[2])
                elif fields[0] == kind and len(fields) == 5:
                    if fields[2] == "-" or (kind == "net" and fields[2] == "constant"):
                        if fields[3:] != ["-", "-"]:
                            raise ValueError
                        rows[fields[1]] = None
                    elif kind == "required" and fields[2] == BLOCKED:
                        if fields[3:] != ["-", "-"]:
                            raise ValueError
                        rows[fields[1]] = BLOCKED
                    else:
                        times = [None if field == "-" and kind == "required" else float(field) for field in fields[3:]]
                        rows[fields[1]] = (fields[2], times[0], times[1])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise Unread(f"{path}:{number}: unparsed line: {line.strip()}")
    if not rows:
        raise Unread(f"{path}: no nets")
    for row in rows.values():
        if row and row != BLOCKED and row[0] not in periods:
            raise Unread(f"{path}: net in unknown clock {row[0]}")
    return periods, rows


def read_pairs(given):
    pairs = []
    for entry in given:
        if len(entry) not in (2, 3, 4):
            raise Unread(f"--windows takes a window table, a required-time table, a width scale and a guard band: {entry}")
        windows_path, required_path = entry[:2]
        try:
            scale = float(entry[2]) if len(entry) >= 3 else 1.0
            guard = float(entry[3]) if len(entry) == 4 else 0.0
        except ValueError:
            raise Unread(f"--windows: width scale or guard band in {entry[2:]} is not a number")
        if scale < 1.0:
            raise Unread(f"--windows: width scale {scale} is under 1")
        if guard < 0.0:
            raise Unread(f"--windows: guard band {guard} is negative")
        periods, windows = read_clocked_table(windows_path, "net")
        required_periods, required = read_clocked_table(required_path, "required")
        if periods != required_periods:
            raise Unread(f"{windows_path} and {required_path} give different clocks, so they are not one session's")
        label = os.path.basename(os.path.dirname(os.path.abspath(windows_path)))
        pairs.append({"label": label, "windows_path": windows_path, "required_path": required_path,
                      "periods": periods, "windows": windows, "required": required, "scale": scale,
                      "guard": guard})
    if len({pair["label"] for pair in pairs}) < len(pairs):
        for pair in pairs:
            pair["label"] = pair["windows_path"]
    return pairs


def never_refined(row):
    if row["clock"]:
        return "clock net"
    for _, _, kind in row["receivers"]:
        if kind in NEVER_REFINED:
            return kind
    return None


def capture_overlap(pair, victim, aggressor, width):
    """Why the aggressor's glitch can reach a capture of the victim, or None and the hold and setup margins."""
    if aggressor not in pair["windows"]:
        raise Unread(f"aggressor {aggressor} of {victim} has no row in {pair['windows_path']}")
    if victim not in pair["required"]:
        raise Unread(f"{victim} has no row in {pair['required_path']}")
    window = pair["windows"][aggressor]
    required = pair["required"][victim]
    if required == BLOCKED:
        return None, (math.inf, math.inf)
    if window is None:
        return "no window", None
    if required is None or required[1] is None or required[2] is None:
        return "victim has no required times", None
    if window[0] != required[0]:
        return f"{window[0]} against the victim's {required[0]}", None
    if required[2] - required[1] > pair["periods"][required[0]]:
        return "victim's required times further apart than the period", None
    if window[2] - window[1] > pair["periods"][window[0]] - width:
        return "window longer than the period less the width", None
    guard = pair["guard"]
    if window[1] < required[1] + guard:
        return f"starts {required[1] + guard - window[1]:.3f} ns before the hold requirement and guard", None
    if window[2] + width + guard > required[2]:
        return f"ends {window[2] + width + guard - required[2]:.3f} ns past the setup requirement and guard", None
    return None, (window[1] - required[1], required[2] - window[2] - width)


def refine(rows, pairs, vdd):
    """The peak of each net over its bar from the aggressors that can switch while it is captured."""
    for row in rows:
        if row["model"] is None or row["model"] <= row["bar"] * vdd:
            continue
        row["unrefined"] = never_refined(row)
        if row["unrefined"]:
            continue
        states = []
        for peak, quiet, holding, parts, slowest in row["states"]:
            counted = []
            dropped = []
            for part in parts:
                other = part[1]
                width = slowest[other] + 3.0 * part[4] * row["total"]
                reasons = []
                margins = []
                for pair in pairs:
                    reason, margin = capture_overlap(pair, row["net"], other, width * pair["scale"])
                    if reason:
                        reasons.append((pair["label"], reason))
                    else:
                        margins.append((pair, margin))
                if reasons:
                    counted.append((part, width, reasons))
                else:
                    dropped.append((part, width, margins))
            states.append({"peak": sum(item[0][0] for item in counted), "quiet": quiet, "with": {},
                           "counted": sorted(counted, key=lambda item: -item[0][0]),
                           "dropped": sorted(dropped, key=lambda item: -item[0][0])})
        worst = max(states, key=lambda state: state["peak"])

        # the aggressors dropped in either quiet state, each with its larger share, and
        # the peak with one of them counted again, in the worse state
        merged = {}
        for state in states:
            for item in state["dropped"]:
                name = item[0][1]
                if name not in merged or item[0][0] > merged[name][0][0]:
                    merged[name] = item
        worst["dropped"] = sorted(merged.values(), key=lambda item: -item[0][0])
        for part, width, margins in worst["dropped"]:
            back = []
            for state in states:
                extra = [item[0][0] for item in state["dropped"] if item[0][1] == part[1]]
                back.append(state["peak"] + sum(extra))
            worst["with"][part[1]] = max(back)
        row["windowed"] = worst


def proposed_fix(row):
    """A stronger driver where one can bring the peak under the bar, else spacing or a repeater."""
    worst = row["aggressors"][0]
    share = worst[2] / row["coupled"] if row["coupled"] else 0.0
    if any(cell in TIE_CELLS for _, cell, _ in row["drivers"]):
        return f"a tie cell beside each of the {len(row['receivers'])} receivers, so that no tie net runs far"
    if row["needed"] is None:
        return f"the wire alone exceeds the bar: a repeater, or spacing from {worst[1]} ({100 * share:.0f}% of the coupling)"
    factor = row["resistance"] / row["needed"] if row["needed"] > 0 else math.inf
    if factor <= 8:
        return f"a driver {math.ceil(factor * 100) / 100:.2f} times stronger (holding {row['needed']:.3f} kohm)"
    return f"a repeater, or spacing from {worst[1]} ({100 * share:.0f}% of the coupling)"


def read_waivers(path):
    waivers = {}
    if not path:
        return waivers
    if not os.path.isfile(path):
        raise Unread(f"no waiver file {path}")
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1].strip():
                raise Unread(f"{path}:{number}: a waiver is a net and its reason, tab separated")
            waivers[fields[0]] = fields[1].strip()
    return waivers


def percent(value, vdd):
    return 100.0 * value / vdd


def describe_receivers(row, limit=4):
    receivers = sorted(row["receivers"], key=lambda r: (r[2] is None, r[0]))
    text = ", ".join(f"{pin} ({cell}{', ' + kind if kind else ''})" for pin, cell, kind in receivers[:limit])
    if len(receivers) > limit:
        text += f", {len(receivers) - limit} more"
    return text


def describe_aggressors(row, vdd, limit=3):
    parts = []
    for part, other, value, slew, resistance, ramp in row["aggressors"][:limit]:
        text = f"{other} {value * 1000:.2f} fF"
        if slew is not None:
            text += f" slew {slew:.3f} ns"
        parts.append(text + f" ({percent(part, vdd):.1f}%)")
    return ", ".join(parts)


def report(options, rows, no_receiver, out):
    vdd = options.vdd
    waivers = read_waivers(options.waivers)
    over_bound = [r for r in rows if r["bound"] > r["bar"] * vdd]
    over_model = [r for r in over_bound if r["model"] > r["bar"] * vdd]
    harmless = [r for r in over_model if "windowed" in r and r["windowed"]["peak"] <= r["bar"] * vdd]
    cleared = {r["net"] for r in harmless}
    kept = [r for r in over_model if r["net"] not in cleared]
    failing = [r for r in kept if r["net"] not in waivers]
    stale = sorted(set(waivers) - {r["net"] for r in kept})
    bars = sorted({r["bar"] for r in rows})

    def say(text=""):
        print(text, file=out)

    say(f"parasitics: {options.spef}")
    say(f"slews: {options.slews}")
    say(f"supply {vdd:.2f} V, bars {', '.join(f'{100 * b:.0f}%' for b in bars)} of the supply")
    if options.inflate:
        say(f"coupling between {options.inflate[0]} and {options.inflate[1]} times {options.inflate[2]:g}")
    if options.pairs:
        say("switching windows and required times: " + ", ".join(
            p["label"] + f" (width x{p['scale']:g}, guard {p['guard']:g} ns)" for p in options.pairs))
        say("  a glitch is taken to last its aggressor's slowest full-swing ramp and three time constants of the victim, and "
            "an aggressor is dropped only where that lies between the victim's hold and setup requirements in every one")
    say(f"nets with receivers: {len(rows)}, without: {no_receiver}")
    say()
    say("CHARGE-SHARING BOUND, nets by peak in % of the supply")
    edges = [0, 5, 10, 15, 20, 25, 30, 40, 50, 100.0001]
    say("%-12s" % "bound" + "".join(f"{100 * b:>10.0f}% bar" for b in bars))
    for low, high in zip(edges, edges[1:]):
        counts = [sum(1 for r in rows if r["bar"] == b and low <= percent(r["bound"], vdd) < high) for b in bars]
        say("%-12s" % f"{low:g}-{min(high, 100):g}%" + "".join(f"{c:>14d}" for c in counts))
    say()
    say("COUNTS")
    say("%-34s" % "bar" + "".join(f"{100 * b:>10.0f}%" for b in bars))
    counted = [("nets", rows), ("over the bar, charge sharing", over_bound),
               ("over the bar, holding resistance", over_model)]
    if options.pairs:
        counted.append(("harmless by switching windows", harmless))
    counted.append(("of those waived", [r for r in kept if r["net"] in waivers]))
    for label, subset in counted:
        say("%-34s" % label + "".join(f"{sum(1 for r in subset if r['bar'] == b):>11d}" for b in bars))
    say()
    say("OVER THE BAR BY CHARGE SHARING, with the holding-resistance peak")
    say(f"{'net':<48} {'bar':>4} {'bound':>6} {'peak':>6} {'quiet':>5} {'hold':>6} {'wire':>6} {'C fF':>7}  "
        "driver; receivers; aggressors (kohm, fF, ns)")
    for r in sorted(over_bound, key=lambda r: -r["model"] / r["bar"]):
        say(f"{r['net']:<48} {100 * r['bar']:>3.0f}% {percent(r['bound'], vdd):>5.1f}% {percent(r['model'], vdd):>5.1f}% "
            f"{r['quiet']:>5} {r['resistance']:>6.3f} {r['wire']:>6.3f} {1000 * r['total']:>7.2f}  "
            f"{', '.join(cell for _, cell, _ in r['drivers'])}; {r['class']}: "
            f"{describe_receivers(r)}; {describe_aggressors(r, vdd)}")
    if options.pairs:
        report_windows(harmless, kept, vdd, say)
    say()
    say(f"WORST {options.worst} NETS BY PEAK OVER BAR")
    say(f"{'net':<48} {'bar':>4} {'peak':>6} {'model':>16}  driver; receivers; aggressors")
    for r in sorted(rows, key=lambda r: -r["final"] / r["bar"])[:options.worst]:
        model = "holding" if r["model"] is not None else "charge sharing"
        say(f"{r['net']:<48} {100 * r['bar']:>3.0f}% {percent(r['final'], vdd):>5.1f}% {model:>16}  "
            f"{', '.join(f'{p} ({c})' for p, c, _ in r['drivers'])}; {describe_receivers(r)}; {describe_aggressors(r, vdd)}")
    say()
    for r in kept:
        if r["net"] in waivers:
            say(f"WAIVED: {r['net']} {percent(r['model'], vdd):.1f}% over its {100 * r['bar']:.0f}% bar: {waivers[r['net']]}")
    for net in stale:
        if net in cleared:
            say(f"FAIL: waiver for {net}, which the switching windows show harmless")
        else:
            say(f"FAIL: waiver for {net}, which is not over its bar")
    for r in failing:
        say(f"FAIL: {r['net']} peak {percent(r['model'], vdd):.1f}% of the supply over its {100 * r['bar']:.0f}% bar "
            f"({r['class']}), driver {', '.join(c for _, c, _ in r['drivers'])}, worst aggressor {r['aggressors'][0][1]}; "
            f"fix: {proposed_fix(r)}")
    if options.table:
        with open(options.table, "w") as table:
            print("net\tbar\tclass\tbound\tpeak\tquiet\tholding_kohm\twire_kohm\ttotal_pf\tcoupled_pf\t"
                  "driver\treceivers\tworst_aggressor\tworst_aggressor_pf", file=table)
            for r in rows:
                model = r["model"] is not None
                worst = r["aggressors"][0] if r["aggressors"] else ("", "", 0.0)
                print(f"{r['net']}\t{r['bar']:.2f}\t{r['class']}\t{r['bound'] / vdd:.4f}\t"
                      f"{r['model'] / vdd if model else '':.4}\t{r.get('quiet', '')}\t"
                      f"{r['resistance'] if model else '':.4}\t{r['wire'] if model else '':.4}\t"
                      f"{r['total']:.6f}\t{r['coupled']:.6f}\t{','.join(c for _, c, _ in r['drivers'])}\t"
                      f"{len(r['receivers'])}\t{worst[1]}\t{worst[2]:.6f}", file=table)
    if options.dropped:
        write_dropped(options.dropped, harmless, vdd)
    failed = bool(failing or stale)
    windowed = f", {len(harmless)} harmless by switching windows" if options.pairs else ""
    say(f"GLITCH {'FAIL' if failed else 'PASS'}: {len(over_bound)} nets over their bar by charge sharing, "
        f"{len(over_model)} by holding resistance{windowed}, {len(kept) - len(failing)} waived")
    return failed


def report_windows(harmless, kept, vdd, say):
    say()
    say("HARMLESS BY SWITCHING WINDOWS, with the peak of the aggressors that can reach a capture")
    say(f"{'net':<48} {'bar':>4} {'peak':>6} {'refined':>7} {'margin':>6} {'quiet':>5} {'C fF':>7}  "
        "receivers; dropped aggressors (share, glitch width, least hold and setup margins in ns)")
    for r in sorted(harmless, key=lambda r: -r["model"] / r["bar"]):
        windowed = r["windowed"]
        dropped = []
        for part, width, margins in windowed["dropped"][:4]:
            hold = min(margins, key=lambda m: m[1][0])
            setup = min(margins, key=lambda m: m[1][1])
            dropped.append(f"{part[1]} ({percent(part[0], vdd):.1f}%, {width:.3f} ns, hold {hold[1][0]:+.3f} "
                           f"{hold[0]['label']}, setup {setup[1][1]:+.3f} {setup[0]['label']})")
        if len(windowed["dropped"]) > 4:
            dropped.append(f"{len(windowed['dropped']) - 4} more")
        say(f"{r['net']:<48} {100 * r['bar']:>3.0f}% {percent(r['model'], vdd):>5.1f}% "
            f"{percent(windowed['peak'], vdd):>6.1f}% {percent(r['bar'] * vdd - windowed['peak'], vdd):>5.1f}% "
            f"{windowed['quiet']:>5} {1000 * r['total']:>7.2f}  {r['class']}: {describe_receivers(r, 2)}; "
            f"{', '.join(dropped)}")
    say()
    say("STILL OVER THE BAR WITH SWITCHING WINDOWS, and the aggressors that keep each")
    say(f"{'net':<48} {'bar':>4} {'peak':>6} {'refined':>7}  class; aggressors that count (share: first reason)")
    for r in sorted(kept, key=lambda r: -r["model"] / r["bar"]):
        if r.get("unrefined"):
            say(f"{r['net']:<48} {100 * r['bar']:>3.0f}% {percent(r['model'], vdd):>5.1f}% {'':>7}  {r['class']}; "
                f"never refined ({r['unrefined']}), where a glitch acts at once")
            continue
        windowed = r["windowed"]
        reasons = [f"{part[1]} ({percent(part[0], vdd):.1f}%: {why[0][1]} in {why[0][0]})"
                   for part, width, why in windowed["counted"][:4]]
        if len(windowed["counted"]) > 4:
            reasons.append(f"{len(windowed['counted']) - 4} more")
        say(f"{r['net']:<48} {100 * r['bar']:>3.0f}% {percent(r['model'], vdd):>5.1f}% "
            f"{percent(windowed['peak'], vdd):>6.1f}%  {r['class']}; {', '.join(reasons)}")


def write_dropped(path, harmless, vdd):
    """One row for each aggressor that the windows drop from a harmless net, in each mode and corner."""
    with open(path, "w") as table:
        print("net\tbar\twindowed_peak\taggressor\tworst\tshare\tpeak_with\twidth_ns\tsession\twindows\t"
              "early\tlate\trequired_early\trequired_late\thold_margin\tsetup_margin", file=table)
        for r in harmless:
            windowed = r["windowed"]
            for rank, (part, width, margins) in enumerate(windowed["dropped"]):
                for pair, (hold, setup) in margins:
                    window = pair["windows"][part[1]]
                    required = pair["required"][r["net"]]
                    if required == BLOCKED:
                        times = "-\t-\t-\t-"
                    else:
                        times = f"{window[1]:.4f}\t{window[2]:.4f}\t{required[1]:.4f}\t{required[2]:.4f}"
                    print(f"{r['net']}\t{r['bar']:.2f}\t{windowed['peak'] / vdd:.4f}\t{part[1]}\t{int(rank == 0)}\t"
                          f"{part[0] / vdd:.4f}\t{windowed['with'][part[1]] / vdd:.4f}\t{width * pair['scale']:.4f}\t{pair['label']}\t"
                          f"{pair['windows_path']}\t{times}\t{hold:.4f}\t{setup:.4f}", file=table)


# SELF-TEST
def run_self(arguments):
    command = [sys.executable, os.path.abspath(__file__)] + arguments
    done = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return done.returncode, done.stdout + done.stderr


def selftest(options):
    case = options.selftest
    base = ["--spef", os.path.join(case, "design.spef"), "--netlist", os.path.join(case, "design.v"),
            "--slews", os.path.join(case, "slews.tsv"), "--sdc", os.path.join(case, "design.sdc"),
            "--liberty"] + options.liberty
    failures = []

    def expect(label, arguments, code, pattern=None):
        status, text = run_self(base + arguments if arguments is not None else base)
        verdict = [line for line in text.splitlines() if line.startswith("GLITCH ")]
        patterns = [pattern] if isinstance(pattern, str) else pattern or []
        good = status == code and all(re.search(p, text, re.M) for p in patterns)
        print(f"{'ok' if good else 'WRONG'}: {label}: exit {status}, {verdict[-1] if verdict else 'no verdict'}")
        if not good:
            failures.append(label)
            print(text)
        return text

    with tempfile.TemporaryDirectory() as work:
        text = expect("fixture as written passes", [], 0, r"^GLITCH PASS")
        expect("the victim's bound is over its bar and the holding-resistance peak clears it", [], 0,
               r"^victim_d\s+30%\s+3\d\.\d%\s+1\d\.\d%\s")
        expect("an asynchronous reset takes the 20% bar", [], 0, r"^rst_n\s+20%.*asynchronous reset")
        expect("a clock pin takes the 20% bar", [], 0, r"^victim_clk\s+20%")
        expect("a net the timer marks as clock takes the 20% bar", [], 0, r"^in_c\s+20%")
        expect("a tie cell holds its own side only", [], 0, r"^tie_lo\s+30%")
        expect("coupling to victim_d inflated 20 times fails and names it",
               ["--inflate", "victim_d", "agg_a", "20"], 1, r"^FAIL: victim_d peak")
        expect("a 5% bar fails", ["--bar-other", "0.05", "--bar-sensitive", "0.05"], 1, r"^GLITCH FAIL")
        waiver = os.path.join(work, "waivers.tsv")
        with open(waiver, "w") as sink:
            sink.write("victim_d\tthe fixture's own waiver\nagg_a\tthe fixture's own waiver\n")
        expect("the inflated net waived with a reason passes", ["--inflate", "victim_d", "agg_a", "20",
                                                                "--waivers", waiver], 0, r"^WAIVED: victim_d")
        expect("a waiver for a net under its bar fails", ["--waivers", waiver], 1, r"^FAIL: waiver for victim_d")

        # damaged inputs
        def damaged(name, edit):
            with open(os.path.join(case, name)) as source:
                text = edit(source.read())
            path = os.path.join(work, name)
            with open(path, "w") as sink:
                sink.write(text)
            return path

        spef = damaged("design.spef", lambda t: t.replace("*RES", "*RES\n1 junk", 1))
        expect("an unparsed SPEF line fails", ["--spef", spef], 1, r"unparsed line")
        slews = damaged("slews.tsv", lambda t: "\n".join(l for l in t.splitlines() if not l.startswith("agg_b\t")) + "\n")
        expect("an aggressor without a slew fails", ["--slews", slews, "--bar-other", "0.05"], 1,
               r"aggressor agg_b of \S+ has no slew")
        netlist = damaged("design.v", lambda t: t.replace("sg13g2_buf_1 u_drv_a", "sg13g2_buf_99 u_drv_a"))
        spef = damaged("design.spef", lambda t: re.sub(r"(\*12:[AX] [IO] \*D) sg13g2_buf_1", r"\1 sg13g2_buf_99", t))
        expect("an unknown cell fails", ["--netlist", netlist, "--spef", spef], 1, r"unknown cell sg13g2_buf_99")
        expect("a netlist that disagrees with the SPEF fails", ["--netlist", netlist], 1, r"sg13g2_buf_99 in the netlist")
        expect("a missing file fails", ["--spef", os.path.join(work, "none.spef")], 1, r"GLITCH FAIL")

        # switching windows
        windows = os.path.join(case, "windows.tsv")
        required = os.path.join(case, "required.tsv")
        inflated = ["--inflate", "victim_d", "agg_a", "20"]
        expect("the windows leave the fixture as written passing", ["--windows", windows, required], 0,
               [r"^harmless by switching windows\s+0\s+0$", r"^GLITCH PASS"])
        dropped = os.path.join(work, "dropped.tsv")
        cleared = expect("the inflated couplings are harmless by their switching windows",
                         inflated + ["--windows", windows, required, "--dropped", dropped], 0,
                         [r"^victim_d\s+30%\s+\S+%\s+\S+%.*; agg_a \(", r"^agg_a\s+30%.*; victim_d \(",
                          r"^GLITCH PASS: .* 2 harmless by switching windows"])
        moved = None
        if os.path.isfile(dropped):
            with open(dropped) as source:
                header = source.readline().rstrip("\n").split("\t")
                for line in source:
                    row = dict(zip(header, line.rstrip("\n").split("\t")))
                    if row["net"] == "victim_d" and row["worst"] == "1":
                        moved = row

        def edited(name, source_path, edit):
            with open(source_path) as source:
                lines = [edit(line.rstrip("\n").split("\t")) for line in source]
            path = os.path.join(work, name)
            with open(path, "w") as sink:
                sink.write("".join("\t".join(fields) + "\n" for fields in lines if fields))
            return path

        def window_of(net, early, late):
            return lambda f: ["net", net, f[2], f"{early:.4f}", f"{late:.4f}"] if f[:2] == ["net", net] else f

        if moved is None:
            failures.append("no dropped aggressor of victim_d to move")
            print("WRONG: the dropped table names no aggressor of victim_d")
        else:
            aggressor = moved["aggressor"]
            early, late, width = float(moved["early"]), float(moved["late"]), float(moved["width_ns"])
            shift = float(moved["required_late"]) - width + 0.005 - late
            path = edited("late.tsv", windows, window_of(aggressor, early + shift, late + shift))
            expect(f"{aggressor}'s window moved to end its glitch 5 ps past the setup requirement fails victim_d",
                   inflated + ["--windows", path, required], 1,
                   [r"^FAIL: victim_d peak", rf"{aggressor} \(\S+%: ends 0\.00\d ns past the setup requirement and guard in"])
            shift = float(moved["required_early"]) - 0.005 - early
            path = edited("early.tsv", windows, window_of(aggressor, early + shift, late + shift))
            expect(f"{aggressor}'s window moved to start 5 ps before the hold requirement fails victim_d",
                   inflated + ["--windows", path, required], 1,
                   [r"^FAIL: victim_d peak", rf"{aggressor} \(\S+%: starts 0\.00\d ns before the hold requirement and guard"])
        open_window = edited("open.tsv", windows,
                             lambda f: ["net", "agg_a", "-", "-", "-"] if f[:2] == ["net", "agg_a"] else f)
        expect("an aggressor without a window counts", inflated + ["--windows", open_window, required], 1,
               [r"^FAIL: victim_d peak", r"agg_a \(\S+%: no window in"])
        path = edited("unknown.tsv", required, lambda f: ["required", "victim_d", "-", "-", "-"]
                      if f[:2] == ["required", "victim_d"] else f)
        expect("a victim without required times keeps its aggressors", inflated + ["--windows", windows, path], 1,
               [r"^FAIL: victim_d peak", r"agg_a \(\S+%: victim has no required times in"])
        blocked = edited("blocked.tsv", required, lambda f: ["required", "victim_d", "blocked", "-", "-"]
                         if f[:2] == ["required", "victim_d"] else f)
        expect("a victim that no capture can reach in the mode drops even an aggressor without a window",
               inflated + ["--windows", open_window, blocked], 0, r"^GLITCH PASS: .* harmless by switching windows")
        expect("a victim blocked in one mode keeps an aggressor that can reach a capture in another",
               inflated + ["--windows", open_window, blocked, "--windows", open_window, required], 1,
               [r"^FAIL: victim_d peak", r"agg_a \(\S+%: no window in"])
        path = edited("blocked_times.tsv", required, lambda f: ["required", "victim_d", "blocked", "1.0", "-"]
                      if f[:2] == ["required", "victim_d"] else f)
        expect("a blocked row with times fails", inflated + ["--windows", windows, path], 1, r"^GLITCH FAIL: .*unparsed line")
        other_windows = edited("other_clock.tsv", windows, lambda f: f[:2] + ["other"] + f[3:]
                               if f[:2] == ["net", "agg_a"] else f)
        with open(other_windows, "a") as sink:
            sink.write("clock\tother\t10.0000\n")
        other_required = edited("other_required.tsv", required, lambda f: f)
        with open(other_required, "a") as sink:
            sink.write("clock\tother\t10.0000\n")
        expect("an aggressor in another clock counts", inflated + ["--windows", other_windows, other_required], 1,
               [r"^FAIL: victim_d peak", r"agg_a \(\S+%: other against the victim's clk in"])
        long_window = edited("long.tsv", windows, window_of("agg_a", 0.5, 7.5))
        long_required = edited("long_required.tsv", required, lambda f: ["required", "victim_d", "clk", "0.2000", "7.2000"]
                               if f[:2] == ["required", "victim_d"] else f)
        expect("a window longer than the period less the glitch counts",
               inflated + ["--windows", long_window, long_required], 1,
               [r"^FAIL: victim_d peak", r"agg_a \(\S+%: window longer than the period less the width in"])
        expect("the slow corner's wider glitch keeps an aggressor that the fast width drops",
               inflated + ["--windows", windows, required, "50"], 1,
               [r"^FAIL: victim_d peak", r"agg_a \(\S+%: (window longer than the period less the width|ends .* past the setup requirement) in"])
        expect("a guard band keeps an aggressor whose glitch comes within it of a requirement",
               inflated + ["--windows", windows, required, "1", "2.5"], 1,
               [r"^FAIL: victim_d peak", r"agg_a \(\S+%: (starts|ends) .* requirement and guard in"])
        expect("a negative guard band fails", inflated + ["--windows", windows, required, "1", "-0.1"], 1,
               r"^GLITCH FAIL: --windows: guard band -0.1 is negative")
        path = edited("wide_required.tsv", required, lambda f: ["required", "victim_d", "clk", "0.2000", "7.8000"]
                      if f[:2] == ["required", "victim_d"] else f)
        expect("required times further apart than the period keep every aggressor",
               inflated + ["--windows", windows, path], 1,
               [r"^FAIL: victim_d peak", r"agg_a \(\S+%: victim's required times further apart than the period in"])
        expect("a width scale under 1 fails", inflated + ["--windows", windows, required, "0.5"], 1,
               r"^GLITCH FAIL: --windows: width scale 0.5 is under 1")
        expect("any one mode and corner where an aggressor can reach a capture keeps it",
               inflated + ["--windows", windows, required, "--windows", open_window, required], 1,
               [r"^FAIL: victim_d peak", rf"agg_a \(\S+%: no window in {os.path.basename(work)}\)"])
        expect("an asynchronous reset and a clock net are never refined",
               ["--bar-sensitive", "0.005", "--windows", windows, required], 1,
               [r"^FAIL: rst_n peak", r"^FAIL: victim_clk peak", r"^rst_n .*never refined \(asynchronous reset\)",
                r"^victim_clk .*never refined \(clock net\)"])
        expect("a waiver for a net that the windows clear fails", inflated + ["--windows", windows, required,
                                                                             "--waivers", waiver], 1,
               r"^FAIL: waiver for victim_d, which the switching windows show harmless")
        expect("a missing window table fails", inflated + ["--windows", os.path.join(work, "none.tsv"), required], 1,
               r"^GLITCH FAIL: no window table")
        expect("a missing required-time table fails", ["--windows", windows, os.path.join(work, "none.tsv")], 1,
               r"^GLITCH FAIL: no required-time table")
        path = edited("unparsed.tsv", required, lambda f: f[:4] if f[:2] == ["required", "victim_d"] else f)
        expect("an unparsed required-time line fails", ["--windows", windows, path], 1,
               r"unparsed line: required\s+victim_d")
        path = edited("missing_row.tsv", windows, lambda f: [] if f[:2] == ["net", "agg_b"] else f)
        expect("an aggressor with no row in the window table fails", inflated + ["--windows", path, required], 1,
               r"aggressor agg_b of victim_d has no row in")
        expect("tables of two sessions fail", ["--windows", other_windows, required], 1, r"give different clocks")

    # the model against the fixture's numbers by hand: 50 ohm of wire to the coupled node
    libraries = Libraries(options.liberty)
    ground, coupled, wire = 0.010, 0.004 + 0.003, 0.050
    total = ground + coupled + libraries.cell("sg13g2_sdfrbpq_1").capacitance("D")
    expected_bound = 100.0 * coupled / total
    holding = libraries.holding("sg13g2_buf_1")
    peaks = {}
    for quiet, side, slews in (("high", "rise", (0.045, 0.055)), ("low", "fall", (0.050, 0.060))):
        resistance = holding[side] + wire
        peaks[quiet] = 100.0 * sum((resistance * cc / (slew / 0.6)) * (1 - math.exp(-(slew / 0.6) / (resistance * total)))
                                   for cc, slew in zip((0.004, 0.003), slews))
    quiet = max(peaks, key=peaks.get)
    match = re.search(r"^victim_d\s+30%\s+(\S+)%\s+(\S+)%\s+(high|low)\s", text, re.M)
    if match and abs(float(match.group(1)) - expected_bound) < 0.06 and abs(float(match.group(2)) - peaks[quiet]) < 0.06 \
            and match.group(3) == quiet:
        print(f"ok: victim_d by hand: bound {expected_bound:.2f}%, peak {peaks[quiet]:.2f}% quiet {quiet}")
    else:
        failures.append("hand calculation")
        print(f"WRONG: victim_d by hand: bound {expected_bound:.2f}%, peak {peaks[quiet]:.2f}% quiet {quiet}, "
              f"report {match and match.groups()}")

    # the switching-window refinement of the inflated victim_d by hand: agg_b alone counts
    coupled = 20 * 0.004 + 0.003
    total = ground + coupled + libraries.cell("sg13g2_sdfrbpq_1").capacitance("D")
    states = {}
    for quiet, side, slews in (("high", "rise", (0.045, 0.055)), ("low", "fall", (0.050, 0.060))):
        resistance = holding[side] + wire
        ramp = slews[1] / 0.6
        refined = 100.0 * (resistance * 0.003 / ramp) * (1 - math.exp(-ramp / (resistance * total)))
        states[quiet] = (refined, slews[0] / 0.6 + 3 * resistance * total)
    quiet = max(states, key=lambda q: states[q][0])
    refined, width = states[quiet]
    match = re.search(r"^victim_d\s+30%\s+\S+%\s+(\S+)%\s+\S+%\s+(high|low)\s.*; agg_a \(\S+%, (\S+) ns", cleared, re.M)
    if match and abs(float(match.group(1)) - refined) < 0.06 and match.group(2) == quiet \
            and abs(float(match.group(3)) - width) < 0.0006 and moved and abs(float(moved["width_ns"]) - width) < 0.00006:
        print(f"ok: victim_d with its windows by hand: agg_b alone {refined:.2f}%, agg_a's glitch {width:.4f} ns, "
              f"quiet {quiet}")
    else:
        failures.append("hand calculation with windows")
        print(f"WRONG: victim_d with its windows by hand: agg_b alone {refined:.2f}%, agg_a's glitch {width:.4f} ns, "
              f"quiet {quiet}, report {match and match.groups()}")
    print(f"glitch self-test: {'FAIL, ' + '; '.join(failures) if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Crosstalk glitch on quiet nets.")
    parser.add_argument("--spef")
    parser.add_argument("--netlist", help="Verilog netlist or DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--slews")
    parser.add_argument("--sdc", nargs="+", default=[])
    parser.add_argument("--vdd", type=float, default=1.32)
    parser.add_argument("--bar-sensitive", type=float, default=0.20)
    parser.add_argument("--bar-other", type=float, default=0.30)
    parser.add_argument("--inflate", nargs=3, metavar=("VICTIM", "AGGRESSOR", "FACTOR"))
    parser.add_argument("--windows", nargs="+", action="append", default=[], metavar="TABLE",
                        help="a switching-window table and a required-time table of one mode and corner, "
                             "a scale for the glitch's width at that corner (1 if left out) and a guard band "
                             "in ns on both requirements (0 if left out)")
    parser.add_argument("--dropped", help="table of the aggressors that the windows drop")
    parser.add_argument("--waivers")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--report")
    parser.add_argument("--table")
    parser.add_argument("--selftest", metavar="CASE_FOLDER")
    options = parser.parse_args()
    if options.selftest:
        return selftest(options)
    try:
        for name in ("spef", "netlist", "slews"):
            if not getattr(options, name):
                raise Unread(f"--{name} is needed")
            if not os.path.isfile(getattr(options, name)):
                raise Unread(f"no file {getattr(options, name)}")
        if options.inflate:
            options.inflate = (options.inflate[0], options.inflate[1], float(options.inflate[2]))
        if options.dropped and not options.windows:
            raise Unread("--dropped needs --windows")
        options.pairs = read_pairs(options.windows)
        rows, no_receiver = analyse(options)
        if options.pairs:
            refine(rows, options.pairs, options.vdd)
        if options.report:
            with open(options.report, "w") as sink:
                failed = report(options, rows, no_receiver, sink)
            with open(options.report) as source:
                sys.stdout.write(source.read())
        else:
            failed = report(options, rows, no_receiver, sys.stdout)
    except (Unread, OSError) as problem:
        verdict(options, f"GLITCH FAIL: {problem}")
        return 1
    except Exception as problem:
        # a crash is a failed check, never a skipped one
        verdict(options, f"GLITCH FAIL: {type(problem).__name__}: {problem}")
        raise
    return 1 if failed else 0


def verdict(options, line):
    print(line)
    if options.report:
        with open(options.report, "w") as sink:
            print(line, file=sink)


if __name__ == "__main__":
    sys.exit(main())
