#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


# SETTINGS

def tcl_words(text):
    """Split Tcl text into words, keeping braced words whole."""
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
        elif char == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_settings(path):
    settings = {}
    lines = [line for line in open(path) if not line.lstrip().startswith("#")]
    words = tcl_words("".join(lines))
    index = 0
    while index < len(words):
        if words[index] == "set" and index + 2 < len(words):
            settings[words[index + 1]] = words[index + 2]
            index += 3
        else:
            index += 1
    return settings


def number(settings, name):
    return float(settings[name])


def rows_of(text, width):
    words = tcl_words(text)
    return [words[index:index + width] for index in range(0, len(words), width)]


# LEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INPUT",
                             use.group(1) if use else "SIGNAL")
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


# DEF

def section(text, name):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", item)
        components[words[1]] = {
            "master": words[2],
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / units for value in halo.groups()] if halo else None,
        }
    design["components"] = components

    pins = {}
    for item in statements(section(text, "PINS")):
        name = item.split()[1]
        net = re.search(r"\+ NET (\S+)", item)
        use = re.search(r"\+ USE (\w+)", item)
        port_direction = re.search(r"\+ DIRECTION (\w+)", item)
        layers = re.findall(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", item)
        pins[name] = {
            "net": net.group(1) if net else name,
            "use": use.group(1) if use else "SIGNAL",
            "direction": port_direction.group(1) if port_direction else "INPUT",
            "layers": layers,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
        }
    design["pins"] = pins

    nets = {}
    net_layers = {}
    for item in statements(section(text, "NETS")):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        net_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
    design["nets"] = nets
    design["net_layers"] = net_layers

    special_layers = set()
    for item in statements(section(text, "SPECIALNETS")):
        special_layers |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (\S+)", item))
        special_layers |= set(re.findall(r"\+ LAYER (\S+)", item))
    design["special_layers"] = special_layers

    blockages = []
    for item in section(text, "BLOCKAGES").split(";"):
        if "PLACEMENT" in item:
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                blockages.append([int(value) / units for value in box])
    design["blockages"] = blockages
    return design


# GEOMETRY

def overlaps(first, second):
    return (first[0] < second[2] and second[0] < first[2] and
            first[1] < second[3] and second[1] < first[3])


def cell_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


# CHECKS

class Checker:
    def __init__(self):
        self.failures = []
        self.warnings = []

    def fail(self, text):
        self.failures.append(text)

    def warn(self, text):
        self.warnings.append(text)


def check_outline(check, settings, design, masters):
    die = design["die"]
    planned = [0.0, 0.0, number(settings, "die_width"), number(settings, "die_height")]
    if any(abs(a - b) > 0.001 for a, b in zip(die, planned)):
        check.fail("die is %s, planned %s" % (die, planned))

    core = [number(settings, "core_x"), number(settings, "core_y")]
    core += [core[0] + number(settings, "core_width"), core[1] + number(settings, "core_height")]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    cell_area = 0.0
    macro_area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            check.fail("no LEF view of %s (%s)" % (component["master"], name))
            continue
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    utilization = (cell_area + macro_area) / core_area
    low, high = [float(value) for value in tcl_words(settings["utilization_band"])]
    print("utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%%, band %.0f%% to %.0f%%"
          % (100 * utilization, cell_area, macro_area, core_area, 100 * number(settings, "utilization_target"),
             100 * low, 100 * high))
    if not low <= utilization <= high:
        text = "utilization %.1f%% lies outside %.0f%% to %.0f%%" % (100 * utilization, 100 * low, 100 * high)
        if settings.get("outline_frozen", "0") == "1":
            check.fail(text)
        else:
            check.warn(text + " (outline not frozen yet)")
    return core


def check_macros(check, settings, design, masters, core):
    halo = number(settings, "macro_halo")
    bands = {row[0]: (float(row[1]), float(row[2])) for row in rows_of(settings["bands"], 3)}
    keep_out = []
    placed = set()
    for key, master_name, orient, x, y, band in rows_of(settings["macros"], 6):
        found = [name for name, component in design["components"].items()
                 if component["master"] == master_name and (name == key or name.startswith(key + "."))]
        if len(found) != 1:
            check.fail("macro %s (%s): found %d instances" % (key, master_name, len(found)))
            continue
        name = found[0]
        placed.add(name)
        component = design["components"][name]
        if component["x"] is None:
            check.fail("macro %s is not placed" % name)
            continue
        box = cell_box(component, masters[master_name])
        if component["orient"] != DEF_ORIENT[orient]:
            check.fail("macro %s is %s, planned %s" % (name, component["orient"], DEF_ORIENT[orient]))
        if box[0] < core[0] - 0.001 or box[2] > core[2] + 0.001 or box[1] < core[1] - 0.001 or box[3] > core[3] + 0.001:
            check.fail("macro %s lies outside the core" % name)
        bottom, top = bands[band]
        if box[1] < core[1] + bottom - 0.001 or box[3] > core[1] + top + 0.001:
            check.fail("macro %s (y %.2f to %.2f) lies outside the %s band" % (name, box[1], box[3], band))
        if component["halo"] is None or min(component["halo"]) < halo - 0.001:
            check.fail("macro %s has no halo of %.0f um" % (name, halo))
        keep_out.append(("halo of " + name, [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]))

    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master and master["class"] == "BLOCK" and name not in placed:
            check.fail("macro %s has no planned place" % name)

    for x1, y1, x2, y2 in rows_of(settings["blockages"], 4):
        box = [core[0] + float(x1), core[1] + float(y1), core[0] + float(x2), core[1] + float(y2)]
        keep_out.append(("blockage %s" % " ".join((x1, y1, x2, y2)), box))
        if not any(all(abs(a - b) < 0.01 for a, b in zip(box, other)) for other in design["blockages"]):
            check.fail("planned blockage %s is missing from the DEF" % box)

    intruders = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["x"] is None:
            continue
        box = cell_box(component, master)
        for label, area in keep_out:
            if overlaps(box, area):
                intruders.setdefault(label, []).append(name)
    for label, names in sorted(intruders.items()):
        check.fail("%d cells in the %s, such as %s" % (len(names), label, names[0]))


def check_pins(check, settings, design, core):
    die = design["die"]
    tolerance = 0.5

    def side(pin):
        if pin["x"] is None:
            return None
        if abs(pin["x"] - die[0]) < tolerance:
            return "west"
        if abs(pin["x"] - die[2]) < tolerance:
            return "east"
        if abs(pin["y"] - die[1]) < tolerance:
            return "south"
        if abs(pin["y"] - die[3]) < tolerance:
            return "north"
        return "inside"

    plan = {settings["clock_pin"]: ("clock", "west", None, None)}
    for group, edge, patterns, start, end in rows_of(settings["pin_groups"], 5):
        for name in design["pins"]:
            if name in plan:
                continue
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in tcl_words(patterns)):
                plan[name] = (group, edge, float(start), float(end))

    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in plan:
            check.fail("pin %s belongs to no pin group" % name)
            continue
        group, edge, start, end = plan[name]
        actual = side(pin)
        if actual != edge:
            check.fail("pin %s (%s) is on the %s side, planned %s" % (name, group, actual, edge))
            continue
        if start is not None:
            along = pin["y"] - core[1] if edge in ("west", "east") else pin["x"] - core[0]
            if not start - tolerance <= along <= end + tolerance:
                check.fail("pin %s lies at %.1f um, outside its span %.0f to %.0f" % (name, along, start, end))


def check_chains(check, settings, design, masters):
    twins = set(tcl_words(settings["scan_twins"])[1::2])
    nets = design["nets"]
    components = design["components"]
    pin_net = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net

    def direction(owner, pin):
        if owner == "PIN":
            # An input port drives its net, an output port is driven.
            return "OUTPUT" if design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        master = masters.get(components[owner]["master"], {"pins": {}})
        return master["pins"].get(pin, ("INPUT", "SIGNAL"))[0]

    def signal_pins(owner, wanted):
        master = masters.get(components[owner]["master"], {"pins": {}})
        return [pin for pin, (kind, use) in master["pins"].items() if kind == wanted and use == "SIGNAL"]

    def is_repeater(owner):
        master = masters.get(components[owner]["master"])
        if master is None or master["class"] == "BLOCK" or components[owner]["master"] in twins:
            return False
        return len(signal_pins(owner, "INPUT")) == 1 and len(signal_pins(owner, "OUTPUT")) == 1

    def clock_source(net):
        for _ in range(64):
            drivers = [(owner, pin) for owner, pin in nets.get(net, []) if direction(owner, pin) == "OUTPUT"]
            ports = [pin for owner, pin in nets.get(net, []) if owner == "PIN"]
            if ports and not drivers:
                return ports[0]
            if not drivers:
                return None
            owner, pin = drivers[0]
            if owner == "PIN":
                return pin
            if is_repeater(owner):
                net = pin_net.get((owner, signal_pins(owner, "INPUT")[0]))
            elif pin == "GCLK":
                net = pin_net.get((owner, "CLK"))
            else:
                return None
        return None

    def next_scan_inputs(net, seen):
        found = []
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                continue
            if pin == "SCD" and components[owner]["master"] in twins:
                found.append(owner)
            elif is_repeater(owner) and direction(owner, pin) == "INPUT" and owner not in seen:
                seen.add(owner)
                output = pin_net.get((owner, signal_pins(owner, "OUTPUT")[0]))
                if output:
                    found += next_scan_inputs(output, seen)
        return found

    def reaches_port(net, port, seen):
        if any(owner == "PIN" and pin == port for owner, pin in nets.get(net, [])):
            return True
        for owner, pin in nets.get(net, []):
            if owner != "PIN" and is_repeater(owner) and direction(owner, pin) == "INPUT" and owner not in seen:
                seen.add(owner)
                output = pin_net.get((owner, signal_pins(owner, "OUTPUT")[0]))
                if output and reaches_port(output, port, seen):
                    return True
        return False

    chained = {}
    for chain, clock in rows_of(settings["scan_chains"], 2):
        port_in = "%s[%s]" % (settings["scan_input"], chain)
        port_out = "%s[%s]" % (settings["scan_output"], chain)
        if port_in not in design["pins"] or port_out not in design["pins"]:
            check.fail("chain %s has no ports %s and %s" % (chain, port_in, port_out))
            continue
        net = design["pins"][port_in]["net"]
        members = []
        while True:
            if reaches_port(net, port_out, set()):
                break
            following = next_scan_inputs(net, set())
            if len(following) != 1:
                check.fail("chain %s breaks after %d flops (%d scan inputs follow)"
                           % (chain, len(members), len(following)))
                members = None
                break
            flop = following[0]
            if flop in chained or flop in members:
                check.fail("chain %s loops or joins another at %s" % (chain, flop))
                members = None
                break
            members.append(flop)
            net = pin_net.get((flop, "Q"))
            if net is None:
                check.fail("chain %s ends at %s, whose Q is open" % (chain, flop))
                members = None
                break
        if members is None:
            continue
        if not members:
            check.fail("chain %s holds no flop" % chain)
            continue
        clocks = {}
        for flop in members:
            chained[flop] = chain
            source = clock_source(pin_net.get((flop, "CLK")))
            clocks[source] = clocks.get(source, 0) + 1
        if set(clocks) != {clock}:
            check.fail("chain %s is planned on %s, but its flops are clocked by %s" % (chain, clock, clocks))
        print("chain %s: %d flops on %s" % (chain, len(members), ", ".join(sorted(str(key) for key in clocks))))

    loose = [name for name, component in components.items()
             if component["master"] in twins and name not in chained]
    if loose:
        check.fail("%d scan flops are in no chain, such as %s" % (len(loose), loose[0]))


def check_layers(check, settings, design):
    low, high = tcl_words(settings["signal_layer_range"])
    allowed = LAYER_ORDER[LAYER_ORDER.index(low):LAYER_ORDER.index(high) + 1]
    bottom, top = settings["signal_layers"].split("-")
    if bottom not in allowed or top not in allowed:
        check.fail("signal layers %s lie outside %s to %s" % (settings["signal_layers"], low, high))
    if top != high:
        check.fail("signal layers %s do not reach %s" % (settings["signal_layers"], high))

    reserved = set(tcl_words(settings["reserved_layers"]))
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if reserved & set(pin["layers"]):
                check.fail("supply pin %s lies on %s" % (name, ", ".join(reserved & set(pin["layers"]))))
        elif set(pin["layers"]) - set(allowed):
            check.fail("pin %s lies on %s" % (name, ", ".join(set(pin["layers"]) - set(allowed))))
    for name, layers in design["net_layers"].items():
        if layers - set(allowed):
            check.fail("net %s is routed on %s" % (name, ", ".join(sorted(layers - set(allowed)))))
    if reserved & design["special_layers"]:
        check.fail("supply wires lie on %s" % ", ".join(sorted(reserved & design["special_layers"])))


def check_spares(check, settings, design, spared, masters, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    for name, component in design["components"].items():
        other = spared["components"].get(name)
        if other is None:
            check.fail("spare stage removed %s" % name)
        elif (other["x"], other["y"], other["orient"], other["master"]) != \
                (component["x"], component["y"], component["orient"], component["master"]):
            check.fail("spare stage moved or changed %s" % name)

    groups = {}
    for name, component in spared["components"].items():
        if name in design["components"]:
            continue
        match = re.match(r"(spare_g\d+)_", name)
        if not match:
            check.fail("spare stage added %s, which is not a spare cell" % name)
            continue
        groups.setdefault(match.group(1), []).append(component["master"])

    wanted = {row[0]: int(row[1]) for row in rows_of(settings["spare_cells"], 2)}
    tie = tcl_words(settings["spare_tie"])[0]
    exclude = re.compile(tcl_words(settings["spare_logic_exclude"])[0])
    spare_cells = 0
    spare_area = 0.0
    for group, group_masters in sorted(groups.items()):
        for master, count in wanted.items():
            if group_masters.count(master) != count:
                check.fail("%s holds %d %s, %d wanted" % (group, group_masters.count(master), master, count))
        for master in group_masters:
            if master not in wanted and master != tie:
                check.fail("%s holds a %s" % (group, master))
            spare_area += masters[master]["width"] * masters[master]["height"]
            spare_cells += master != tie
    logic_cells = sum(1 for component in design["components"].values()
                      if masters.get(component["master"], {}).get("class") == "CORE"
                      and not exclude.search(component["master"]))
    share = 100.0 * spare_cells / logic_cells if logic_cells else 0.0
    low, high = [float(value) for value in tcl_words(settings["spare_share_band"])]
    print("spares: %d groups, %d spare cells (%.2f%% of %d logic cells), %.0f um2 with their ties, "
          "%.2f%% of the core" % (len(groups), spare_cells, share, logic_cells, spare_area,
                                   100 * spare_area / core_area))
    if not groups:
        check.fail("no spare cell groups")
    elif not low <= share <= high:
        check.fail("spare cells are %.2f%% of the logic cells, outside %.1f%% to %.1f%%" % (share, low, high))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan plan of the settings.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares-def", help="the same design with its spare cells added")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)

    check = Checker()
    core = check_outline(check, settings, design, masters)
    check_macros(check, settings, design, masters, core)
    check_pins(check, settings, design, core)
    check_chains(check, settings, design, masters)
    check_layers(check, settings, design)
    if args.spares_def:
        check_spares(check, settings, design, read_def(args.spares_def), masters, core)

    for text in check.warnings:
        print("WARNING: " + text)
    for text in check.failures:
        print("FAIL: " + text)
    if check.failures:
        print("check_floorplan: %d failures in %s" % (len(check.failures), args.def_file))
        return 1
    print("check_floorplan: %s meets the floorplan and scan plan" % args.def_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
