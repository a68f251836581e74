"""Draws a metal-only ECO from the DEF of its base and its own: the nets whose wiring changed over the outline and macros, the spares that the patch took and the free ones."""
import argparse
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="DEF of the base layout")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the ECO layout")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# MACROS
sizes = {}
for path in args.lef:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words and words[0] == "MACRO":
                macro = words[1]
            elif words and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", section):
        name, master, x, y = match.groups()
        components[name] = (master, float(x) / units, float(y) / units)
    nets = {}
    start = text.index("\nNETS")
    section = text[start:text.index("END NETS", start)]
    for statement in section.split(";"):
        statement = statement.strip()
        if statement.startswith("- "):
            nets[statement.split()[1]] = statement
    return units, die, components, nets


def segments(statement, units):
    """Wire segments of a routed net in um."""
    found = []
    routing = statement.split("+ ROUTED", 1)[1] if "+ ROUTED" in statement else ""
    for part in routing.split("NEW"):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        points = []
        index = 1
        while index < len(words):
            if words[index] == "RECT":
                index += 7
            elif words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
                index = words.index(")", index) + 1
            else:
                index += 1
        found.extend(zip(points, points[1:]))
    return found


units, die, components, nets = read_def(args.def_file)
base_units, base_die, base_components, base_nets = read_def(args.base)
if die != base_die:
    sys.exit("eco_picture: the two layouts have different outlines")

# CHANGES
# A net that the patch made or whose pins changed is drawn apart from a net
# that kept its pins but was routed again.
new_nets = []
rerouted = []
for name, statement in nets.items():
    before = base_nets.get(name)
    if before == statement:
        continue
    pins = statement.split("+ ROUTED")[0]
    if before is None or before.split("+ ROUTED")[0] != pins:
        new_nets.append(name)
    else:
        rerouted.append(name)
used = set()
for name in new_nets:
    pins = set(re.findall(r"\( (spare_g\S+ \S+) \)", nets[name].split("+ ROUTED")[0]))
    if name in base_nets:
        pins -= set(re.findall(r"\( (spare_g\S+ \S+) \)", base_nets[name].split("+ ROUTED")[0]))
    used.update(pin.split()[0] for pin in pins)

# PICTURE
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
names = ["outline", "macros", "spares", "rerouted", "patched", "used"]
layers = {name: layout.layer(index, 0) for index, name in enumerate(names, start=1)}
corners = [db.DPoint(0, 0), db.DPoint(die[2], 0), db.DPoint(die[2], die[3]), db.DPoint(0, die[3]), db.DPoint(0, 0)]
top.shapes(layers["outline"]).insert(db.DPath(corners, 2.0))
for name, (master, x, y) in components.items():
    if master in sizes:
        width, height = sizes[master]
        top.shapes(layers["macros"]).insert(db.DBox(x, y, x + width, y + height))
    elif name.startswith("spare_g"):
        kind = "used" if name in used else "spares"
        size = 16.0 if kind == "used" else 5.0
        top.shapes(layers[kind]).insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
for kind, group in (("rerouted", rerouted), ("patched", new_nets)):
    for name in group:
        for start, end in segments(nets[name], units):
            top.shapes(layers[kind]).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], 4.0))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
with tempfile.TemporaryDirectory() as folder:
    layout.write(f"{folder}/eco.gds")
    view.load_layout(f"{folder}/eco.gds", False)
colours = {"outline": 0x606060, "macros": 0xc8c8c8, "spares": 0x909090, "rerouted": 0xe08000,
           "patched": 0xd01010, "used": 0x1060c0}
for name, colour in colours.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{names.index(name) + 1}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(args.out, args.width, int(args.width * die[3] / die[2]))
print(f"eco: {len(new_nets)} nets patched, {len(rerouted)} routed again, {len(used)} spares used")
