"""Draws the routed tree of one clock from a DEF as a PNG: its nets and buffers over the outline and macros, with the root gate and the macros' clock pins marked."""
import argparse
import re
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
parser.add_argument("--clock", default="clk_pg")
parser.add_argument("--root-gate", default="u_clock_control.u_root_gate.u_cell")
parser.add_argument("--trunk-rule", default="clock_trunk", help="non-default rule of the trunks")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# Pins through which a clock passes, and the pin that carries it on.
THROUGH = {"A": "X", "CLK": "GCLK"}
PASSING = re.compile(r"sg13g2_(buf|inv|slgcp)_")
MACRO_CLOCK_PINS = ("A_CLK", "A_BIST_CLK", "B_CLK")

# MACROS
sizes = {}
clock_pins = {}
for path in args.lef:
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "RECT" and pin in MACRO_CLOCK_PINS and (macro, pin) not in clock_pins:
                clock_pins[(macro, pin)] = tuple(float(word) for word in words[1:5])

# DEF
with open(args.def_file) as source:
    text = source.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

components = {}
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section):
    name, master, x, y, orient = match.groups()
    components[name] = (master, float(x) / units, float(y) / units, orient)

nets = {}
pin_nets = {}
section = text[text.index("\nNETS"):text.index("END NETS")]
for statement in section.split(";"):
    statement = statement.strip()
    if not statement.startswith("- "):
        continue
    name = statement.split()[1]
    head = statement.split("+ ROUTED")[0]
    pins = re.findall(r"\( (\S+) (\S+) \)", head)
    routing = statement.split("+ ROUTED", 1)[1] if "+ ROUTED" in statement else ""
    nets[name] = (pins, routing, re.search(rf"NONDEFAULTRULE {args.trunk_rule}\b", head) is not None)
    for inst, pin in pins:
        pin_nets[(inst, pin)] = name

# TREE
# From the clock port through buffers, inverters and clock gates.
tree = []
buffers = []
sinks = []
pending = [args.clock]
while pending:
    net = pending.pop()
    tree.append(net)
    for inst, pin in nets[net][0]:
        master = components.get(inst, ("",))[0]
        if PASSING.match(master) and pin in THROUGH:
            buffers.append(inst)
            output = pin_nets.get((inst, THROUGH[pin]))
            if output:
                pending.append(output)
        elif pin in MACRO_CLOCK_PINS and master in sizes:
            sinks.append((inst, pin))


def segments(routing):
    """Wire segments of a routed net, in um, with the layer of each."""
    found = []
    for part in routing.split("NEW"):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "RECT":
                index += 7
                continue
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
                index = words.index(")", index) + 1
                continue
            index += 1
        found.extend((layer, start, end) for start, end in zip(points, points[1:]))
    return found


# PICTURE
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
names = ["outline", "macros", "trunk", "tree", "buffers", "gate", "pins"]
layers = {name: layout.layer(index, 0) for index, name in enumerate(names, start=1)}
corners = [db.DPoint(0, 0), db.DPoint(die[2], 0), db.DPoint(die[2], die[3]), db.DPoint(0, die[3]), db.DPoint(0, 0)]
top.shapes(layers["outline"]).insert(db.DPath(corners, 2.0))

for name, (master, x, y, orient) in components.items():
    if master not in sizes:
        continue
    width, height = sizes[master]
    top.shapes(layers["macros"]).insert(db.DBox(x, y, x + width, y + height))

for net in tree:
    kind = "trunk" if nets[net][2] else "tree"
    for layer, start, end in segments(nets[net][1]):
        width = 3.0 if kind == "trunk" else 1.5
        top.shapes(layers[kind]).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], width))

for inst in buffers:
    master, x, y, orient = components[inst]
    layer = "gate" if inst == args.root_gate else "buffers"
    size = 14.0 if layer == "gate" else 4.0
    top.shapes(layers[layer]).insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))

for inst, pin in sinks:
    master, x, y, orient = components[inst]
    x1, y1, x2, y2 = clock_pins[(master, pin)]
    height = sizes[master][1]
    if orient == "FS":
        y1, y2 = height - y2, height - y1
    centre = (x + (x1 + x2) / 2, y + (y1 + y2) / 2)
    top.shapes(layers["pins"]).insert(db.DBox(centre[0] - 8, centre[1] - 8, centre[0] + 8, centre[1] + 8))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
with tempfile.TemporaryDirectory() as folder:
    layout.write(f"{folder}/clock_tree.gds")
    view.load_layout(f"{folder}/clock_tree.gds", False)
colours = {"outline": 0x606060, "macros": 0xc8c8c8, "trunk": 0xd01010, "tree": 0x1060c0,
           "buffers": 0x103060, "gate": 0xe08000, "pins": 0xa000a0}
for name, colour in colours.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{names.index(name) + 1}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
height = int(args.width * die[3] / die[2])
view.save_image(args.out, args.width, height)
print(f"{args.clock}: {len(tree)} nets, {len(buffers)} buffers and gates, {len(sinks)} macro clock pins drawn")
