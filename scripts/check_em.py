#!/usr/bin/env python3
import argparse
import bisect
import collections
import hashlib
import os
import re
import sys
import tomllib

CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
BIN = 10000  # database units, 10 um at 1000 per um
VIA_REACH = 5.0  # um from a resistor's node to the via it stands for
SHAPE_KINDS = ("special wiring", "SRAM pin", "cell pin")


class Problems:
    def __init__(self):
        self.items = []

    def add(self, text):
        if text not in self.items[-20:]:
            self.items.append(text)

    def __bool__(self):
        return bool(self.items)


def um(value, units):
    return f"{value / units:.3f}"


# TECHNOLOGY LEF

def read_tech_lef(path, problems):
    text = open(path).read()
    tech = {"order": [], "layers": {}, "vias": {}, "temperature": None}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        layer = {"type": kind.group(1) if kind else None, "width": None, "limit": None}
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if width:
            layer["width"] = float(width.group(1))
        density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+(.*?);", body, re.M | re.S)
        if density:
            try:
                layer["limit"] = float(density.group(1).split("#")[0])
            except ValueError:
                problems.add(f"{name}: DCCURRENTDENSITY AVERAGE is a table, which is not read")
        tech["layers"][name] = layer
        if layer["type"] in ("ROUTING", "CUT"):
            tech["order"].append(name)
    for match in re.finditer(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M | re.I):
        name, body = match.groups()
        rects = collections.defaultdict(list)
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 5 and words[0] == "RECT" and layer:
                rects[layer].append(tuple(float(word) for word in words[1:5]))
        tech["vias"][name] = dict(rects)
    temperature = re.search(r"TEMPERATURE|degC|deg C|°C", text)
    tech["temperature"] = temperature.group(0) if temperature else None
    return tech


def routing_layers(tech):
    return [name for name in tech["order"] if tech["layers"][name]["type"] == "ROUTING"]


def cut_between(tech, lower, upper):
    order = tech["order"]
    if lower not in order or upper not in order:
        return None
    low, high = sorted((order.index(lower), order.index(upper)))
    between = order[low + 1:high]
    if high - low != 2 or tech["layers"][between[0]]["type"] != "CUT":
        return None
    return between[0]


# CELL AND MACRO LEF

def read_macro_lefs(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                rects = []
                layer = None
                for line in pin_body.splitlines():
                    words = line.replace(";", " ").split()
                    if len(words) >= 2 and words[0] == "LAYER":
                        layer = words[1]
                    elif words and words[0] in ("POLYGON", "PATH", "VIA"):
                        rects.append((layer, words[0]))
                    elif len(words) >= 5 and words[0] == "RECT" and layer:
                        rects.append((layer, tuple(float(word) for word in words[1:5])))
                pins[pin] = {"direction": direction.group(1) if direction else None, "rects": rects}
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))) if size else None,
                            "class": kind.group(1) if kind else None, "pins": pins, "path": path}
    return macros


def place_rect(rect, size, origin, orient):
    width, height = size
    x1, y1, x2, y2 = rect
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        elif orient == "FE":
            point = (height - y, width - x)
        else:
            return None
        corners.append(point)
    (ax, ay), (bx, by) = corners
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


# DEF

def def_statements(text):
    return [statement.strip() for statement in text.split(";") if statement.strip()]


def read_def(path, problems):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    layout = {"units": int(units.group(1)) if units else None, "vias": {}, "rules": {},
              "components": {}, "special": {}, "nets": {}}
    if not layout["units"]:
        problems.add(f"{path}: no UNITS DISTANCE MICRONS")
        return layout

    def section(name):
        match = re.search(rf"^{name} \d+ ;\s*$(.*?)^END {name}\s*$", text, re.S | re.M)
        return match.group(1) if match else ""

    for statement in def_statements(section("VIAS")):
        words = statement.split()
        via = {"layers": None, "cuts": None, "bbox": {}}
        fields = " ".join(words[2:])
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", fields)
        if "VIARULE" in fields and layers:
            cut_size = [int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", fields).groups()]
            spacing = [int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", fields).groups()]
            enclosure = [int(value) for value in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", fields).groups()]
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", fields)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", fields)
            offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", fields)
            origin = [int(value) for value in origin.groups()] if origin else [0, 0]
            offset = [int(value) for value in offset.groups()] if offset else [0, 0, 0, 0]
            half_x = (columns * cut_size[0] + (columns - 1) * spacing[0]) / 2
            half_y = (rows * cut_size[1] + (rows - 1) * spacing[1]) / 2
            bottom, cut, top = layers.groups()
            via["layers"] = (bottom, cut, top)
            via["cuts"] = rows * columns
            via["bbox"][bottom] = (origin[0] + offset[0] - half_x - enclosure[0], origin[1] + offset[1] - half_y - enclosure[1],
                                   origin[0] + offset[0] + half_x + enclosure[0], origin[1] + offset[1] + half_y + enclosure[1])
            via["bbox"][top] = (origin[0] + offset[2] - half_x - enclosure[2], origin[1] + offset[3] - half_y - enclosure[3],
                                origin[0] + offset[2] + half_x + enclosure[2], origin[1] + offset[3] + half_y + enclosure[3])
        else:
            rects = collections.defaultdict(list)
            for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", fields):
                rects[match.group(1)].append(tuple(int(value) for value in match.groups()[1:]))
            via["rects"] = dict(rects)
        layout["vias"][words[1]] = via

    for statement in def_statements(section("NONDEFAULTRULES")):
        words = statement.split()
        widths = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", statement)}
        layout["rules"][words[1]] = widths

    for statement in def_statements(section("COMPONENTS")):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            layout["components"][name] = (master, int(x), int(y), orient)

    for statement in def_statements(section("SPECIALNETS")):
        read_special_net(statement, layout, problems)

    nets = section("NETS")
    for match in re.finditer(r"^\s*- (\S+)(.*?)(?=^\s*- |\Z)", nets, re.S | re.M):
        layout["nets"][match.group(1).replace("\\", "")] = match.group(2).rstrip().rstrip(";")
    return layout


def read_special_net(statement, layout, problems):
    words = statement.split()
    name = words[1]
    net = {"pins": set(), "paths": [], "vias": [], "rects": []}
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0]):
        if instance == "*":
            net["pins"].add(pin)
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\b", statement)[1:]
    for part in routing:
        for wire in re.split(r"\bNEW\b", part):
            tokens = wire.split()
            if not tokens:
                continue
            layer = tokens[0]
            if len(tokens) < 2 or not re.fullmatch(r"\d+", tokens[1]):
                problems.add(f"special net {name}: cannot read wire '{' '.join(tokens[:8])}'")
                continue
            width = int(tokens[1])
            points = []
            index = 2
            while index < len(tokens):
                token = tokens[index]
                if token == "+":
                    keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
                    if keyword in ("SHAPE", "STYLE", "MASK"):
                        index += 3
                        continue
                    if keyword in ("RECT", "POLYGON"):
                        break
                    problems.add(f"special net {name}: cannot read '+ {keyword}' in a wire on {layer}")
                    break
                if token == "(":
                    x = tokens[index + 1]
                    y = tokens[index + 2]
                    previous = points[-1] if points else None
                    x = previous[0] if x == "*" and previous else int(x)
                    y = previous[1] if y == "*" and previous else int(y)
                    points.append((x, y))
                    index += 4 if tokens[index + 3] == ")" else 5
                    continue
                if token in layout["vias"] or re.fullmatch(r"\w+", token):
                    if not points:
                        problems.add(f"special net {name}: via {token} without a point")
                        break
                    follower = tokens[index + 1] if index + 1 < len(tokens) else ""
                    if follower == "DO":
                        problems.add(f"special net {name}: via arrays (DO ... BY) are not read")
                        break
                    net["vias"].append((token, points[-1]))
                    index += 1
                    continue
                problems.add(f"special net {name}: cannot read '{token}' in a wire on {layer}")
                break
            if width > 0:
                for start, end in zip(points, points[1:]):
                    net["paths"].append((layer, width, start, end))
    for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        net["rects"].append((layer, int(x1), int(y1), int(x2), int(y2)))
    if "+ POLYGON" in statement:
        problems.add(f"special net {name}: POLYGON shapes are not read")
    layout["special"][name] = net


# SHAPES OF THE SUPPLY NETS

class Shapes:
    """Rectangles of each net and layer, found by point through a grid of bins."""

    def __init__(self):
        self.rects = []
        self.bins = collections.defaultdict(list)
        self.cache = {}
        self.cell_pins = collections.defaultdict(list)

    def add(self, net, layer, box, kind):
        x1, y1, x2, y2 = (int(round(value)) for value in box)
        if x2 <= x1 or y2 <= y1:
            return
        index = len(self.rects)
        width = min(x2 - x1, y2 - y1)
        axis = 0 if x2 - x1 >= y2 - y1 else 1
        self.rects.append((x1, y1, x2, y2, width, axis, kind, net, layer))
        for bin_x in range((x1 - 1) // BIN, (x2 + 1) // BIN + 1):
            for bin_y in range((y1 - 1) // BIN, (y2 + 1) // BIN + 1):
                self.bins[(net, layer, bin_x, bin_y)].append(index)

    def holders(self, net, layer, x, y):
        key = (net, layer, x, y)
        found = self.cache.get(key)
        if found is None:
            found = []
            for index in self.bins.get((net, layer, x // BIN, y // BIN), ()):
                x1, y1, x2, y2 = self.rects[index][:4]
                if x1 - 1 <= x <= x2 + 1 and y1 - 1 <= y <= y2 + 1:
                    found.append(index)
            found.sort(key=lambda index: (-self.rects[index][4], self.rects[index][6],
                                          -(self.rects[index][2] - self.rects[index][0] + self.rects[index][3] - self.rects[index][1])))
            self.cache[key] = found
        return found

    def contains(self, index, x, y):
        x1, y1, x2, y2 = self.rects[index][:4]
        return x1 - 1 <= x <= x2 + 1 and y1 - 1 <= y <= y2 + 1


def supply_shapes(layout, macros, problems):
    shapes = Shapes()
    for net_name, net in layout["special"].items():
        for layer, width, (x1, y1), (x2, y2) in net["paths"]:
            half = width / 2
            shapes.add(net_name, layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half), 0)
        for layer, x1, y1, x2, y2 in net["rects"]:
            shapes.add(net_name, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), 0)

    pin_net = {}
    for net_name, net in layout["special"].items():
        for pin in net["pins"]:
            pin_net[pin] = net_name
    units = layout["units"]
    missing = collections.Counter()
    for instance, (master, x, y, orient) in layout["components"].items():
        macro = macros.get(master)
        if macro is None:
            missing[master] += 1
            continue
        kind = 1 if macro["class"] == "BLOCK" else 2
        size = (macro["size"][0] * units, macro["size"][1] * units)
        for pin, description in macro["pins"].items():
            net_name = pin_net.get(pin)
            if net_name is None:
                continue
            for layer, rect in description["rects"]:
                if isinstance(rect, str):
                    problems.add(f"{master} pin {pin}: {rect} shapes are not read")
                    continue
                box = place_rect(tuple(value * units for value in rect), size, (x, y), orient)
                if box is None:
                    problems.add(f"{instance}: orientation {orient} is not known")
                    break
                shapes.add(net_name, layer, box, kind)
                if kind == 2:
                    shapes.cell_pins[(instance, net_name)].append((layer, box))
    for master, count in sorted(missing.items()):
        problems.add(f"no LEF for {master} ({count} instances), so its supply pins are unknown")
    return shapes


def via_index(layout, tech, problems):
    units = layout["units"]
    index = collections.defaultdict(list)
    vias = []
    for net_name, net in layout["special"].items():
        for name, (x, y) in net["vias"]:
            definition = layout["vias"].get(name)
            if definition and definition.get("layers"):
                bottom, cut, top = definition["layers"]
                boxes = definition["bbox"].values()
                cuts = definition["cuts"]
            else:
                rects = definition["rects"] if definition else {
                    layer: [tuple(value * units for value in rect) for rect in rects]
                    for layer, rects in tech["vias"].get(name, {}).items()}
                if not rects:
                    problems.add(f"special net {net_name}: via {name} is defined neither in the DEF nor in the technology LEF")
                    continue
                layers = sorted(rects, key=lambda layer: tech["order"].index(layer) if layer in tech["order"] else -1)
                cut_layers = [layer for layer in layers if tech["layers"].get(layer, {}).get("type") == "CUT"]
                if len(cut_layers) != 1 or len(layers) != 3:
                    problems.add(f"via {name}: cannot tell its cut layer")
                    continue
                bottom, cut, top = layers
                cuts = len(rects[cut])
                boxes = [(min(r[0] for r in rects[layer]), min(r[1] for r in rects[layer]),
                          max(r[2] for r in rects[layer]), max(r[3] for r in rects[layer])) for layer in (bottom, top)]
            x1 = x + min(box[0] for box in boxes)
            y1 = y + min(box[1] for box in boxes)
            x2 = x + max(box[2] for box in boxes)
            y2 = y + max(box[3] for box in boxes)
            number = len(vias)
            vias.append((net_name, cut, name, cuts, x, y, (x1, y1, x2, y2)))
            for bin_x in range(int(x1) // BIN, int(x2) // BIN + 1):
                for bin_y in range(int(y1) // BIN, int(y2) // BIN + 1):
                    index[(net_name, cut, bin_x, bin_y)].append(number)
    return vias, index


def find_via(vias, index, net, cut, points, reach):
    """The via nearest to the resistor's nodes, which the solver may place a little off the via."""
    best = None
    for x, y in points:
        for bin_x in range((x - reach) // BIN, (x + reach) // BIN + 1):
            for bin_y in range((y - reach) // BIN, (y + reach) // BIN + 1):
                for number in index.get((net, cut, bin_x, bin_y), ()):
                    x1, y1, x2, y2 = vias[number][6]
                    distance = max(x1 - x, 0, x - x2) + max(y1 - y, 0, y - y2)
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, number)
    return best[1] if best else None


# CURRENT FILES

def read_currents(path, tech, units, problems):
    segments = []
    if not os.path.isfile(path):
        problems.add(f"missing current file {path}")
        return None
    with open(path) as handle:
        text = handle.read()
    if not text.endswith("\n"):
        problems.add(f"{path}: the last line is cut short")
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].strip() != CURRENT_HEADER:
        problems.add(f"{path}: line 1 is not the header '{CURRENT_HEADER}'")
        return None
    unknown = collections.Counter()
    unlimited = collections.Counter()
    bad = 0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        try:
            if len(fields) != 7:
                raise ValueError
            layer0, layer1 = fields[0], fields[3]
            x0 = round(float(fields[1]) * units)
            y0 = round(float(fields[2]) * units)
            x1 = round(float(fields[4]) * units)
            y1 = round(float(fields[5]) * units)
            current = float(fields[6])
            if current != current or current < 0:
                raise ValueError
        except ValueError:
            bad += 1
            if bad <= 5:
                problems.add(f"{path}: cannot parse line {number}: '{line[:100]}'")
            continue
        if layer0 not in tech["layers"] or layer1 not in tech["layers"]:
            unknown[layer0 if layer0 not in tech["layers"] else layer1] += 1
            continue
        if layer0 == layer1 and tech["layers"][layer0]["limit"] is None:
            unlimited[layer0] += 1
            continue
        segments.append((layer0, x0, y0, layer1, x1, y1, current))
    if bad > 5:
        problems.add(f"{path}: {bad} lines in all cannot be parsed")
    for layer, count in sorted(unknown.items()):
        problems.add(f"{path}: unknown layer {layer} on {count} lines")
    for layer, count in sorted(unlimited.items()):
        problems.add(f"{path}: {count} segments on {layer}, for which the technology LEF gives no limit")
    return segments


def resistor_count(log_path, problems):
    if not os.path.isfile(log_path):
        problems.add(f"missing analysis log {log_path}, so the current file cannot be shown complete")
        return None
    match = re.search(r"Number of resistors\s*:\s*(\d+)", open(log_path).read())
    if not match:
        problems.add(f"{log_path}: no 'Number of resistors' line")
        return None
    return int(match.group(1))


def layout_sections(path):
    """The parts of a DEF that the grid's currents depend on."""
    text = open(path).read()
    parts = []
    for name in ("DIEAREA", "VIAS", "COMPONENTS", "SPECIALNETS"):
        match = re.search(rf"^{name} .*?^END {name}\s*$", text, re.S | re.M) if name != "DIEAREA" \
            else re.search(r"^DIEAREA .*$", text, re.M)
        parts.append(match.group(0) if match else "")
    return hashlib.sha256("\n".join(parts).encode()).hexdigest()


def same_layout(run, folder, def_path, sections, problems):
    """The sign-off writes the DEF that it analysed into layout/, in its own order of groups."""
    path = os.path.join(folder, "layout", "final.def")
    if not os.path.isfile(path):
        problems.add(f"{run}: missing {path}, so the run cannot be shown to be of {def_path}")
    elif layout_sections(path) != sections:
        problems.add(f"{run}: {folder} was run on another layout than {def_path}: its cells, vias or supply wires differ")


# JUDGING THE GRID

def judge_grid(run, net, segments, shapes, vias, via_bins, tech, units, problems):
    """Worst ratio per layer, as (ratio, x, y, shape kind, current in mA, width in um)."""
    worst = {}
    balance = collections.defaultdict(lambda: [0.0, 0.0])
    sweeps = collections.defaultdict(list)
    via_current = collections.Counter()
    unheld = 0

    def note(layer, ratio, x, y, kind, current, width):
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, x, y, kind, current, width)

    for layer0, x0, y0, layer1, x1, y1, current in segments:
        for node in ((layer0, x0, y0), (layer1, x1, y1)):
            entry = balance[node]
            entry[0] += current
            entry[1] = max(entry[1], current)
        if layer0 != layer1:
            cut = cut_between(tech, layer0, layer1)
            if cut is not None and tech["layers"][cut]["limit"] is None:
                problems.add(f"{run} {net}: the technology LEF gives no limit for {cut}")
                continue
            if cut is None:
                problems.add(f"{run} {net}: no cut layer between {layer0} and {layer1} at ({um(x0, units)}, {um(y0, units)})")
                continue
            upper = (x1, y1) if tech["order"].index(layer1) > tech["order"].index(layer0) else (x0, y0)
            lower = (x0, y0) if upper == (x1, y1) else (x1, y1)
            number = find_via(vias, via_bins, net, cut, (upper, lower), round(VIA_REACH * units))
            if number is None:
                problems.add(f"{run} {net}: no via of the DEF holds the {layer0}-{layer1} resistor at ({um(upper[0], units)}, {um(upper[1], units)})")
                continue
            via_current[number] += current
            continue

        first = shapes.holders(net, layer0, x0, y0)
        second = shapes.holders(net, layer0, x1, y1)
        if not first or not second:
            unheld += 1
            if unheld <= 5:
                x, y = (x0, y0) if not first else (x1, y1)
                problems.add(f"{run} {net}: no shape of {layer0} holds the segment node at ({um(x, units)}, {um(y, units)}), so its width is unknown")
            continue
        holder = next((index for index in first if shapes.contains(index, x1, y1)), None)
        limit = tech["layers"][layer0]["limit"]
        milliamps = current * 1e3
        if holder is not None:
            rect = shapes.rects[holder]
            width = rect[4] / units
            axis = rect[5]
            start, end = sorted(((x0, y0)[axis], (x1, y1)[axis]))
            if end > start:
                sweeps[holder].append((start, end, milliamps))
        else:
            width = min(shapes.rects[first[0]][4], shapes.rects[second[0]][4]) / units
            rect = shapes.rects[first[0]] if shapes.rects[first[0]][4] <= shapes.rects[second[0]][4] else shapes.rects[second[0]]
        note(layer0, milliamps / (width * limit), (x0 + x1) / 2, (y0 + y1) / 2, SHAPE_KINDS[rect[6]], milliamps, width)
    if unheld > 5:
        problems.add(f"{run} {net}: {unheld} segments in all lie on no known shape")

    # Parallel segments in one shape share its cross-section, so their currents add.
    for holder, pieces in sweeps.items():
        x1, y1, x2, y2, width_dbu, axis, kind, _, layer = shapes.rects[holder]
        events = []
        for start, end, milliamps in pieces:
            events.append((start, 1, milliamps))
            events.append((end, 0, milliamps))
        events.sort()
        total = 0.0
        best = (0.0, None)
        for position, opening, milliamps in events:
            total += milliamps if opening else -milliamps
            if total > best[0]:
                best = (total, position)
        if best[1] is None:
            continue
        width = width_dbu / units
        middle = (y1 + y2) / 2 if axis == 0 else (x1 + x2) / 2
        x, y = (best[1], middle) if axis == 0 else (middle, best[1])
        note(layer, best[0] / (width * tech["layers"][layer]["limit"]), x, y, SHAPE_KINDS[kind], best[0], width)

    for number, current in via_current.items():
        _, cut, name, cuts, x, y, _ = vias[number]
        milliamps = current * 1e3
        ratio = milliamps / cuts / tech["layers"][cut]["limit"]
        if cut not in worst or ratio > worst[cut][0]:
            worst[cut] = (ratio, x, y, f"{cuts} cuts of {name}", milliamps, None)

    # Current that must enter or leave at a node, since one segment there carries more than all others.
    unbalanced = collections.Counter()
    for (layer, _, _), (total, largest) in balance.items():
        if largest > total - largest:
            unbalanced[layer] += (2 * largest - total) * 1e3
    return worst, unbalanced


# RAIL LOADS

def judge_rail_loads(run, folder, nets, shapes, vias, tech, units, volts, problems):
    """Rail current bounded by the cells between two via stacks, whatever the solver's segments say."""
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        problems.add(f"{run}: missing {path}")
        return {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t")[:1] != ["instance"] or "total_w" not in lines[0].split("\t"):
        problems.add(f"{path}: line 1 is not a header with instance and total_w")
        return {}
    column = lines[0].split("\t").index("total_w")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            power[fields[0].replace("\\", "")] = max(float(fields[column]), 0.0)
        except (ValueError, IndexError):
            problems.add(f"{path}: cannot parse line {number}")
            return {}
    rail_layer = routing_layers(tech)[0]
    feed_cut = tech["order"][tech["order"].index(rail_layer) + 1]
    results = {}
    for net in nets:
        loads = collections.defaultdict(list)
        unplaced = []
        for (instance, pin_net), boxes in shapes.cell_pins.items():
            if pin_net != net:
                continue
            name = instance.replace("\\", "")
            if name not in power:
                unplaced.append(name)
                continue
            rail = None
            for layer, box in boxes:
                if layer == rail_layer:
                    middle = (int((box[0] + box[2]) / 2), int((box[1] + box[3]) / 2))
                    rail = next((index for index in shapes.holders(net, layer, *middle) if shapes.rects[index][6] == 0), None)
                    if rail is not None:
                        axis = shapes.rects[rail][5]
                        loads[rail].append((box[axis], box[axis + 2], power[name] / volts * 1e3))
                        break
            if rail is None:
                unplaced.append(name)
        if unplaced:
            problems.add(f"{run} {net}: {len(unplaced)} cells have no power figure or sit on no {rail_layer} rail, "
                         f"for example {unplaced[0]}")
        feeds = collections.defaultdict(list)
        for via_net, cut, _, _, x, y, _ in vias:
            if via_net == net and cut == feed_cut:
                for index in shapes.holders(net, rail_layer, x, y):
                    if shapes.rects[index][6] == 0:
                        feeds[index].append((x, y)[shapes.rects[index][5]])
                        break
        worst = None
        for rail, cells in loads.items():
            stops = sorted(feeds.get(rail, []))
            sums = collections.Counter()
            # A cell across a via stack may draw from either side, so it loads both.
            for low, high, milliamps in cells:
                for piece in range(bisect.bisect(stops, low), bisect.bisect(stops, high) + 1):
                    sums[piece] += milliamps
            x1, y1, x2, y2, width, axis = shapes.rects[rail][:6]
            for piece, milliamps in sums.items():
                ratio = milliamps / (width / units * tech["layers"][rail_layer]["limit"])
                if worst is None or ratio > worst[0]:
                    low = stops[piece - 1] if piece else (x1, y1)[axis]
                    high = stops[piece] if piece < len(stops) else (x2, y2)[axis]
                    middle = (y1 + y2) / 2 if axis == 0 else (x1 + x2) / 2
                    worst = (ratio, milliamps, low, high, middle, len(stops), axis)
        results[net] = worst
    return results


# FEEDS

def judge_feeds(net, segments, sources, shapes, tech, units, problems):
    """Bound on the current that each feed point gives, from what leaves a window around it."""
    strips = collections.defaultdict(list)
    for layer, x, y in sources:
        point = (round(x * units), round(y * units))
        held = shapes.holders(net, layer, *point)
        if not held:
            problems.add(f"{net}: no shape of {layer} holds the feed point ({x}, {y})")
            continue
        strips[held[0]].append(point)
    windows = {}
    for holder, points in strips.items():
        axis = shapes.rects[holder][5]
        points.sort(key=lambda point: point[axis])
        for number, point in enumerate(points):
            low = (points[number - 1][axis] + point[axis]) / 2 if number else float("-inf")
            high = (points[number + 1][axis] + point[axis]) / 2 if number + 1 < len(points) else float("inf")
            windows.setdefault(holder, []).append((low, high, point))
    bound = collections.Counter()
    layers = {shapes.rects[holder][8] for holder in windows}
    for layer0, x0, y0, layer1, x1, y1, current in segments:
        if layer0 not in layers and layer1 not in layers:
            continue
        for layer, x, y, other in ((layer0, x0, y0, (layer1, x1, y1)), (layer1, x1, y1, (layer0, x0, y0))):
            for holder in shapes.holders(net, layer, x, y):
                if holder not in windows:
                    continue
                axis = shapes.rects[holder][5]
                position = (x, y)[axis]
                for low, high, point in windows[holder]:
                    if low <= position < high:
                        inside_other = other[0] == layer and shapes.contains(holder, other[1], other[2]) \
                            and low <= (other[1], other[2])[axis] < high
                        if not inside_other:
                            bound[point] += current
                        break
                break
    return bound, sum(len(points) for points in strips.values())


# LIBERTY

def read_liberty(paths):
    cells = {}
    pattern = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        scale = float(unit.group(1)) * {"pf": 1.0, "ff": 1e-3}[unit.group(2).lower()] if unit else 1.0
        stack = []
        cell = pin = None
        for match in pattern.finditer(text):
            group, argument, closing, attribute, value = match.groups()
            if group:
                stack.append(group)
                name = argument.strip().strip('"')
                if group == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "gating": False})
                elif group == "pin" and cell is not None and stack[-2] == "cell":
                    pin = cell["pins"].setdefault(name, {"direction": None, "capacitance": 0.0, "function": None,
                                                         "clock_pin": False, "gated_out": False})
            elif closing:
                if stack:
                    done = stack.pop()
                    if done == "cell":
                        cell = None
                    elif done == "pin" and stack and stack[-1] == "cell":
                        pin = None
            elif attribute and stack:
                value = value.strip().strip('"')
                if stack[-1] == "cell" and attribute == "clock_gating_integrated_cell" and cell is not None:
                    cell["gating"] = True
                elif stack[-1] == "pin" and pin is not None:
                    if attribute == "direction":
                        pin["direction"] = value
                    elif attribute in ("capacitance", "rise_capacitance", "fall_capacitance"):
                        pin["capacitance"] = max(pin["capacitance"], float(value) * scale)
                    elif attribute == "function":
                        pin["function"] = value.replace(" ", "")
                    elif attribute == "clock_gate_clock_pin":
                        pin["clock_pin"] = value == "true"
                    elif attribute == "clock_gate_out_pin":
                        pin["gated_out"] = value == "true"
    return cells


def passes_clock(cell):
    """Input and output pin that carry the clock through a buffer, inverter or clock gate."""
    pins = cell["pins"]
    if cell["gating"]:
        clock = [name for name, pin in pins.items() if pin["clock_pin"]]
        out = [name for name, pin in pins.items() if pin["gated_out"]]
        return (clock[0], out[0]) if len(clock) == 1 and len(out) == 1 else None
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    if len(inputs) == 1 and len(outputs) == 1:
        function = pins[outputs[0]]["function"]
        if function in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})", f"(!{inputs[0]})", f"{inputs[0]}'"):
            return (inputs[0], outputs[0])
    return None


# SPEF

def read_spef(path, problems):
    if not os.path.isfile(path):
        problems.add(f"missing parasitics {path}")
        return None
    names = {}
    nets = {}
    scale = None
    net = None
    in_map = in_conn = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3, "F": 1e12}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                net = {"cap": float(words[2]), "loads": [], "drivers": []}
                nets[names.get(words[1], words[1].replace("\\", ""))] = net
            elif line.startswith("*CONN"):
                in_conn = True
            elif line.startswith("*CAP") or line.startswith("*END"):
                in_conn = False
            elif in_conn and line.startswith("*I"):
                words = line.split()
                instance, _, pin = words[1].rpartition(":")
                instance = names.get(instance, instance.replace("\\", ""))
                cell = words[words.index("*D") + 1] if "*D" in words else None
                if words[2] in ("O", "B"):
                    net["drivers"].append((instance, pin, cell))
                if words[2] in ("I", "B"):
                    net["loads"].append((instance, pin, cell))
    if scale is None:
        problems.add(f"{path}: no *C_UNIT")
        return None
    return {"nets": nets, "scale": scale}


def trace_clock(port, spef, cells, problems):
    outputs = collections.defaultdict(dict)
    for name, net in spef["nets"].items():
        for instance, pin, _ in net["drivers"]:
            if instance is not None:
                outputs[instance][pin] = name
    if port not in spef["nets"]:
        problems.add(f"clock {port}: no net of that name in the parasitics")
        return [], collections.Counter()
    tree = []
    sinks = collections.Counter()
    queue = [port]
    seen = {port}
    while queue:
        name = queue.pop()
        tree.append(name)
        for instance, pin, cell in spef["nets"][name]["loads"]:
            through = passes_clock(cells[cell]) if cell in cells else None
            if through and through[0] == pin:
                following = outputs[instance].get(through[1])
                if following and following not in seen:
                    seen.add(following)
                    queue.append(following)
            else:
                sinks[(cell, pin)] += 1
    return tree, sinks


# CLOCK NETS

def routed_widths(text, layout, tech, problems, net_name):
    """Narrowest wire per layer and fewest cuts per cut layer of a routed net."""
    units = layout["units"]
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    rule_widths = layout["rules"].get(rule.group(1), {}) if rule else {}
    if rule and rule.group(1) not in layout["rules"]:
        problems.add(f"net {net_name}: rule {rule.group(1)} is not in the DEF")
    narrowest = {}
    fewest = {}
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", text)[1:]
    for part in routing:
        part = re.split(r"\+ (?!ROUTED|FIXED|COVER|NOSHIELD)\w+", part)[0]
        for wire in re.split(r"\bNEW\b", part):
            tokens = wire.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            taper = False
            points = 0
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    end = tokens.index(")", index)
                    points += 1
                    if points >= 2:
                        width = tech["layers"].get(layer, {}).get("width") if taper else None
                        if width is None:
                            width = rule_widths[layer] / units if layer in rule_widths and not taper \
                                else tech["layers"].get(layer, {}).get("width")
                        if width is None:
                            problems.add(f"net {net_name}: no width for {layer}")
                        else:
                            narrowest[layer] = min(narrowest.get(layer, width), width)
                    index = end + 1
                elif token in ("TAPER",):
                    taper = True
                    index += 1
                elif token in ("TAPERRULE", "STYLE", "MASK"):
                    taper = taper or token == "TAPERRULE"
                    index += 2
                elif token == "RECT":
                    index = tokens.index(")", index) + 1
                elif token == "VIRTUAL":
                    index = tokens.index(")", index) + 1
                    points = 0
                else:
                    definition = layout["vias"].get(token)
                    if definition and definition.get("layers"):
                        bottom, cut, top = definition["layers"]
                        cuts = definition["cuts"]
                    elif token in tech["vias"]:
                        rects = tech["vias"][token]
                        cut_layers = [name for name in rects if tech["layers"].get(name, {}).get("type") == "CUT"]
                        if len(cut_layers) != 1:
                            problems.add(f"net {net_name}: via {token} has no single cut layer")
                            index += 1
                            continue
                        cut = cut_layers[0]
                        cuts = len(rects[cut])
                        bottom, top = [name for name in rects if name != cut]
                    else:
                        problems.add(f"net {net_name}: cannot read '{token}' in its routing")
                        index += 1
                        continue
                    fewest[cut] = min(fewest.get(cut, cuts), cuts)
                    layer = top if layer == bottom else bottom
                    points = 1
                    index += 1
    return narrowest, fewest


def judge_clocks(clocks, spef, cells, layout, tech, volts, problems):
    results = []
    for port, period_ns in clocks:
        tree, sinks = trace_clock(port, spef, cells, problems)
        frequency = 1e3 / period_ns  # MHz
        nets = []
        for name in tree:
            net = spef["nets"][name]
            pins = 0.0
            for instance, pin, cell in net["loads"]:
                capacitance = cells.get(cell, {}).get("pins", {}).get(pin, {}).get("capacitance")
                if not capacitance:
                    problems.add(f"clock {port}: no Liberty capacitance for {cell} pin {pin} on net {name}")
                    continue
                pins += capacitance
            total = net["cap"] * spef["scale"] + pins  # pF
            milliamps = total * volts * frequency * 1e-3
            text = layout["nets"].get(name)
            if text is None:
                problems.add(f"clock {port}: net {name} is not in the DEF")
                continue
            narrowest, fewest = routed_widths(text, layout, tech, problems, name)
            if not narrowest:
                problems.add(f"clock {port}: net {name} has no routed wire")
                continue
            unlimited = [layer for layer in [*narrowest, *fewest] if not tech["layers"].get(layer, {}).get("limit")]
            if unlimited:
                problems.add(f"clock {port}: net {name} uses {' '.join(unlimited)}, for which the technology LEF gives no limit")
                continue
            ratios = [(milliamps / (width * tech["layers"][layer]["limit"]), layer, width, "um")
                      for layer, width in narrowest.items()]
            ratios += [(milliamps / (cuts * tech["layers"][cut]["limit"]), cut, cuts, "cuts")
                       for cut, cuts in fewest.items()]
            ratio, layer, size, unit = max(ratios)
            nets.append((ratio, name, total, milliamps, len(net["loads"]), f"{layer} {size:g} {unit}"))
        nets.sort(reverse=True)
        results.append((port, period_ns, frequency, nets, sinks))
    return results


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Average-current check of the supply grid, and a bound on the clock nets")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and SRAM LEF, for the supply pins")
    parser.add_argument("--run", action="append", default=[], required=True, metavar="NAME=FOLDER",
                        help="a sign-off folder whose ir/ holds NET.current.csv and NET.log")
    parser.add_argument("--sources", required=True, help="TOML file with [power] sources.NET")
    parser.add_argument("--spef", required=True, help="parasitics for the clock nets")
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--clocks", help="limits TOML whose [[timing.clock]] entries of --mode give the periods")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=PERIOD_NS", help="overrides --clocks")
    parser.add_argument("--volts", type=float, default=1.2)
    args = parser.parse_args()

    problems = Problems()
    for path in [args.def_path, args.tech_lef, args.sources, *args.lef, *args.liberty, *([args.clocks] if args.clocks else [])]:
        if not os.path.isfile(path):
            problems.add(f"missing file {path}")
    if problems:
        finish(problems)

    tech = read_tech_lef(args.tech_lef, problems)
    routing = routing_layers(tech)
    layout = read_def(args.def_path, problems)
    units = layout["units"]
    macros = read_macro_lefs(args.lef)
    shapes = supply_shapes(layout, macros, problems)
    vias, via_bins = via_index(layout, tech, problems)
    nets = sorted(layout["special"])
    sources = tomllib.load(open(args.sources, "rb")).get("power", {}).get("sources", {})
    print(f"check-em: {args.def_path}, supply nets {' '.join(nets)}")
    print("limits from the technology LEF (DCCURRENTDENSITY AVERAGE): "
          + ", ".join(f"{name} {tech['layers'][name]['limit']:g} mA/{'um' if name in routing else 'cut'}"
                      for name in tech["order"] if tech["layers"][name]["limit"] is not None))

    # SUPPLY GRID
    results = {}
    feeds = {}
    sections = layout_sections(args.def_path)
    for entry in args.run:
        run, _, folder = entry.partition("=")
        same_layout(run, folder, args.def_path, sections, problems)
        for net in nets:
            path = os.path.join(folder, "ir", f"{net}.current.csv")
            segments = read_currents(path, tech, units, problems)
            if segments is None:
                continue
            expected = resistor_count(os.path.join(folder, "ir", f"{net}.log"), problems)
            if expected is not None and expected != len(segments):
                problems.add(f"{path}: {len(segments)} segments read, the analysis log states {expected}")
            worst, unbalanced = judge_grid(run, net, segments, shapes, vias, via_bins, tech, units, problems)
            results[(run, net)] = (len(segments), worst, unbalanced)
            if net not in sources:
                problems.add(f"{args.sources}: no sources.{net}")
            else:
                feeds[(run, net)] = judge_feeds(net, segments, sources[net], shapes, tech, units, problems)

    rail_loads = {}
    for entry in args.run:
        run, _, folder = entry.partition("=")
        for net, worst in judge_rail_loads(run, folder, nets, shapes, vias, tech, units, args.volts, problems).items():
            rail_loads[(run, net)] = worst

    runs = [entry.partition("=")[0] for entry in args.run]
    print()
    print("SUPPLY GRID: worst current over the limit, per layer and net (wires mA/um of width, vias mA per cut)")
    header = f"{'layer':10} {'net':4}" + "".join(f" {run:>9} {'mA':>8} {'width':>6} {'at x, y (um)':>20}  {'shape':<24}" for run in runs)
    print(header)
    for net in nets:
        for layer in tech["order"]:
            row = f"{layer:10} {net:4}"
            seen = False
            for run in runs:
                entry = results.get((run, net), (0, {}, {}))[1].get(layer)
                if entry:
                    seen = True
                    ratio, x, y, kind, milliamps, width = entry
                    width = f"{width:.2f}" if width else "-"
                    row += f" {ratio:9.4f} {milliamps:8.4f} {width:>6} {um(x, units):>9}, {um(y, units):>9}  {kind:<24}"
                    if ratio > 1.0:
                        problems.add(f"{run} {net} {layer}: {ratio:.3f} of the limit at ({um(x, units)}, {um(y, units)}), {kind}")
                else:
                    row += f" {'-':>9} {'':8} {'':6} {'':20}  {'':24}"
            if seen:
                print(row)
    for run in runs:
        for net in nets:
            if (run, net) in results:
                count, _, unbalanced = results[(run, net)]
                print(f"segments read: {run} {net} {count}; current that enters or leaves at nodes, at least: "
                      + ", ".join(f"{layer} {milliamps:.2f} mA" for layer, milliamps in unbalanced.items() if milliamps >= 0.005))

    print()
    print(f"RAIL LOADS: bound on the {routing_layers(tech)[0]} rail current from the power of the cells between two via stacks")
    for (run, net), worst in sorted(rail_loads.items()):
        if worst is None:
            problems.add(f"{run} {net}: no cell found on any rail")
            continue
        ratio, milliamps, low, high, middle, stops, axis = worst
        place = f"y {um(middle, units)}, x {um(low, units)} to {um(high, units)}" if axis == 0 \
            else f"x {um(middle, units)}, y {um(low, units)} to {um(high, units)}"
        print(f"{run} {net}: worst {ratio:.4f} of the limit, {milliamps:.4f} mA of cells on the rail at {place}")
        if ratio > 1.0:
            problems.add(f"{run} {net} rail loads: {ratio:.3f} of the limit at {place}")

    print()
    print("FEEDS: bound on the current through each feed point, from what leaves the strap between its neighbours")
    for (run, net), (bound, count) in sorted(feeds.items()):
        if not bound:
            problems.add(f"{run} {net}: no current found at any feed point")
            continue
        point, milliamps = max(bound.items(), key=lambda item: item[1])
        total = sum(bound.values()) * 1e3
        print(f"{run} {net}: {count} feed points, worst at most {milliamps * 1e3:.4f} mA at "
              f"({um(point[0], units)}, {um(point[1], units)}), all feed bounds together {total:.3f} mA")

    # CLOCK NETS
    print()
    spef = read_spef(args.spef, problems)
    periods = {}
    if args.clocks:
        for clock in tomllib.load(open(args.clocks, "rb")).get("timing", {}).get("clock", []):
            if args.mode in clock.get("modes", [args.mode]):
                periods[clock["name"]] = float(clock["period_ns"])
    for entry in args.clock:
        port, _, period = entry.partition("=")
        periods[port] = float(period)
    clocks = sorted(periods.items())
    if not clocks:
        problems.add("no clock given, so no clock net is bounded")
    if spef is not None and clocks:
        cells = read_liberty(args.liberty)
        print(f"CLOCK NETS: bound I = C V f over the narrowest routed wire or fewest cuts, C from {args.spef} "
              f"(x{spef['scale']:g} pF) plus Liberty pin capacitance, V = {args.volts:g} V. "
              "A bound on the average current in one direction, not a signal EM analysis.")
        print("The tree of each clock is traced from its port through buffers, inverters and clock gates.")
        for port, period_ns, frequency, tree, sinks in judge_clocks(clocks, spef, cells, layout, tech, args.volts, problems):
            print(f"{port}: {frequency:.1f} MHz, {len(tree)} nets; sinks: "
                  + ", ".join(f"{count} {cell}/{pin}" for (cell, pin), count in sorted(sinks.items(), key=lambda item: -item[1])))
            for ratio, name, total, milliamps, loads, narrowest in tree[:3]:
                print(f"  {ratio:8.4f}  {name}: {total * 1e3:.1f} fF, {loads} loads, {milliamps * 1e3:.2f} uA, "
                      f"narrowest {narrowest}")
            for ratio, name, *_ in tree:
                if ratio > 1.0:
                    problems.add(f"clock {port} net {name}: bound {ratio:.3f} of the limit")
            if not tree:
                problems.add(f"clock {port}: no net judged")

    print()
    print("NOT CHECKED")
    print("- the SRAMs' own grids below their Metal4 pins, which their LEF abstracts do not show")
    print("- RMS and peak current, for which the technology LEF gives no limit")
    if tech["temperature"] is None:
        print("- the temperature of the limits, which the technology LEF does not state")
    print("- signal nets other than the clock trees, and the clock nets beyond the bound above")
    print("- the chip's TopVia2 and TopMetal2 at the feed points, which are outside the analysis")
    finish(problems)


def finish(problems):
    print()
    for text in problems.items:
        print(f"FAIL: {text}")
    if problems:
        print(f"check-em: FAIL, {len(problems.items)} problems")
        sys.exit(1)
    print("check-em: PASS")
    sys.exit(0)


if __name__ == "__main__":
    main()
