#!/usr/bin/env python3
import argparse
import importlib.util
import json
import multiprocessing
import os
import random
import re
import sys
import time

import numpy

# The shift power step's VCD header reader, Liberty access energies, macro
# finder, feed points and tool log reader are used as they are.
spec = importlib.util.spec_from_file_location(
    "shift_power", os.path.join(os.path.dirname(os.path.abspath(__file__)), "shift_power.py"))
shift = importlib.util.module_from_spec(spec)
spec.loader.exec_module(shift)
check = None

TOP = "capture_power_tb"
CLOCKS = ("clk_pg", "clk_ref", "clk_ring")
# Dumping starts this far ahead of the launch cycle, in the dead cycle after
# scan_en has fallen, and stops as far into the dead cycle after the capture.
MARGIN_NS = 5
# The ranking estimate reads the internal energy tables at this input slew.
NOMINAL_SLEW_NS = 0.1
TOP_CASES = 5


class PowerError(Exception):
    pass


def stop(message):
    raise PowerError(message)


def load_checker(path):
    global check
    spec = importlib.util.spec_from_file_location("pattern_check", path)
    check = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(check)
    shift.check = check


# BENCH
def command_bench(args):
    netlist = check.Netlist(args.netlist)
    design = check.load_patterns(args.patterns, netlist)
    if not check.transition(design):
        stop("%s holds no transition patterns" % args.patterns)
    count = len(design["patterns"])
    if args.sample and args.sample < count:
        selection = sorted(random.Random(args.seed).sample(range(count), args.sample))
    else:
        selection = list(range(count))
    folder = os.path.abspath(args.work)
    bench = check.write_bench(design, netlist, folder)

    # The simulator gains nothing from threads on this netlist, so the selection
    # is cut into as many runs of one thread as there are threads to use.
    shards = max(1, min(args.shards, len(selection)))
    size = (len(selection) + shards - 1) // shards
    parts = [selection[k:k + size] for k in range(0, len(selection), size)]
    windows = []
    expect_bits = 0
    for number, part in enumerate(parts):
        shard = os.path.join(folder, "shard%d" % number)
        os.makedirs(shard, exist_ok=True)
        plusargs, bits = check.write_vectors(design, part, os.path.join(shard, "patterns"))
        expect_bits += bits
        with open(os.path.join(shard, "plusargs"), "w") as out:
            out.write(plusargs + "\n")

        # Times of the bench in ps: a 40 ns set-up cycle, then for each pattern its
        # load, the dead cycle, launch and capture at the clock's period and the
        # dead cycle with scan_en rising.
        tester = int(round(design["period_ns"] * 1000))
        load = design["shift_cycles"] * tester
        now = tester
        steps = []
        previous = 0
        margin = MARGIN_NS * 1000
        for index in part:
            clock = design["patterns"][index]["capture"]
            period = int(round(check.AT_SPEED_NS[clock] * 1000))
            now += load
            start = now + tester
            windows.append({"pattern": index, "clock": clock, "period_ns": period / 1000, "shard": number,
                            "start_ps": start, "end_ps": start + 2 * period})
            now = start + 2 * period + tester
            on, off = start - margin, start + 2 * period + margin
            steps.append("    #(%.3f) $dumpon;\n    #(%.3f) $dumpoff;\n" % ((on - previous) / 1000, (off - on) / 1000))
            previous = off
        wrapper = os.path.join(shard, TOP + ".sv")
        with open(wrapper, "w") as out:
            out.write(f"""`timescale 1ns/1ps

module {TOP};

  {check.TOP} bench ();

  initial begin
    string dump;
    if (!$value$plusargs("dump=%s", dump)) $fatal(1, "+dump is needed");
    $dumpfile(dump);
    $dumpvars(1, bench.dut);
    $dumpoff;
{"".join(steps)}  end

endmodule
""")
        with open(os.path.join(shard, "files.f"), "w") as out:
            out.write("".join(path + "\n" for path in [os.path.abspath(args.netlist), bench, wrapper]))
    with open(os.path.join(folder, "shards.txt"), "w") as out:
        out.write("".join(os.path.join(folder, "shard%d" % k) + "\n" for k in range(len(parts))))
    summary = {"netlist": os.path.abspath(args.netlist), "patterns": args.patterns, "pattern_count": count,
               "seed": args.seed if len(selection) < count else None, "selection": selection,
               "shards": len(parts), "expect_bits": expect_bits, "windows": windows}
    with open(os.path.join(folder, "windows.json"), "w") as out:
        json.dump(summary, out, indent=1)
    drawn = {clock: sum(w["clock"] == clock for w in windows) for clock in CLOCKS}
    print("bench: %d of %d patterns%s (%s) in %d runs of the simulator, %d bits to compare" % (
        len(selection), count, " drawn at seed %d" % args.seed if len(selection) < count else "",
        ", ".join("%d %s" % (drawn[c], c) for c in CLOCKS), len(parts), expect_bits))
    return 0


# LIBERTY
GROUP = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;'
                   r'|(\w+)\s*\(((?:[^()";]|"[^"]*")*)\)\s*;')


def parse_groups(path):
    """Liberty file as nested groups: {type, name, attributes, complex, groups}."""
    text = open(path).read().replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    root = {"type": "", "name": "", "attributes": {}, "complex": {}, "groups": []}
    stack = [root]
    for match in GROUP.finditer(text):
        if match.group(1):
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {},
                     "complex": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            if len(stack) == 1:
                stop("%s: unbalanced braces" % path)
            stack.pop()
        elif match.group(3):
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1]["complex"][match.group(5)] = match.group(6)
    if len(stack) != 1:
        stop("%s: unbalanced braces" % path)
    return root


def numbers(text):
    return [float(v) for v in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    point = min(max(point, axis[0]), axis[-1])
    k = max(1, min(len(axis) - 1, next((i for i, a in enumerate(axis) if a >= point), len(axis) - 1)))
    low, high = axis[k - 1], axis[k]
    share = 0.0 if high == low else (point - low) / (high - low)
    return values[k - 1] + share * (values[k] - values[k - 1])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group["name"], {})
        names = [template.get("variable_%d" % i) for i in (1, 2)]
        axes = [numbers(group["complex"].get("index_%d" % i, template.get("index_%d" % i, "")))
                for i in (1, 2)]
        self.values = numbers(group["complex"].get("values", ""))
        if not self.values:
            stop("a power table of %s has no values" % group["name"])
        self.rows = axes[0] if axes[0] else [0.0]
        self.columns = axes[1] if axes[1] else [0.0]
        if len(self.rows) * len(self.columns) != len(self.values):
            if len(self.values) == 1:
                self.rows, self.columns = [0.0], [0.0]
            else:
                stop("a power table of %s does not match its index" % group["name"])
        self.order = names

    def at(self, slew, load):
        points = {"input_transition_time": slew, "total_output_net_capacitance": load}
        first = points.get(self.order[0], 0.0)
        second = points.get(self.order[1], 0.0)
        width = len(self.columns)
        rows = [interpolate(self.columns, self.values[i * width:(i + 1) * width], second)
                for i in range(len(self.rows))]
        return interpolate(self.rows, rows, first)


def bus_bits(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    msb, lsb = int(match.group(2)), int(match.group(3))
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (match.group(1), i) for i in range(msb, lsb + step, step)]


def read_cells(paths):
    """Per cell: leakage in mW and per pin direction, capacitance in pF and internal energy groups."""
    cells = {}
    for path in paths:
        root = parse_groups(path)
        libraries = [g for g in root["groups"] if g["type"] == "library"]
        if not libraries:
            stop("%s holds no library" % path)
        library = libraries[0]
        leakage_unit = library["attributes"].get("leakage_power_unit", "1nW")
        match = re.fullmatch(r"1\s*(pW|nW|uW|mW)", leakage_unit.replace('"', ""))
        if not match:
            stop("%s: leakage unit %s not understood" % (path, leakage_unit))
        leakage_mw = {"pW": 1e-9, "nW": 1e-6, "uW": 1e-3, "mW": 1.0}[match.group(1)]
        templates = {}
        for group in library["groups"]:
            if group["type"] in ("power_lut_template", "lu_table_template"):
                templates[group["name"]] = dict(group["attributes"], **group["complex"])
        for cell in library["groups"]:
            if cell["type"] != "cell":
                continue
            pins = {}

            def add_pin(group, inherited):
                attributes = dict(inherited, **group["attributes"])
                energy = []
                for power in group["groups"]:
                    if power["type"] != "internal_power":
                        continue
                    tables = [Table(t, templates) for t in power["groups"]
                              if t["type"] in ("rise_power", "fall_power", "power")]
                    if tables:
                        energy.append((power["attributes"].get("when"), tables))
                entry = {"direction": attributes.get("direction", ""),
                         "capacitance": float(attributes.get("capacitance", 0) or 0), "energy": energy}
                for bit in bus_bits(group["name"]):
                    pins[bit] = entry

            for group in cell["groups"]:
                if group["type"] == "pin":
                    add_pin(group, {})
                elif group["type"] == "bus":
                    inherited = {key: value for key, value in group["attributes"].items()
                                 if key in ("direction", "capacitance")}
                    members = [g for g in group["groups"] if g["type"] == "pin"]
                    for member in members:
                        add_pin(member, inherited)
                    if not members:
                        add_pin(group, {})
            leakage = float(cell["attributes"].get("cell_leakage_power", 0) or 0) * leakage_mw
            cells[cell["name"]] = {"pins": pins, "leakage_mw": leakage}
    return cells


WHEN_WORDS = re.compile(r"[A-Za-z_]\w*(?:\[\d+\])?")
compiled_when = {}


def when_probability(when, duty):
    """Probability of a Liberty condition with its pins independent at their duties."""
    if when not in compiled_when:
        names = sorted(set(WHEN_WORDS.findall(when)))
        expression = when
        for name in sorted(names, key=len, reverse=True):
            expression = re.sub(r"(?<![\w\[])%s(?![\w\[])" % re.escape(name), "v[%d]" % names.index(name),
                                expression)
        expression = re.sub(r"!\s*", " not ", expression)
        expression = expression.replace("&", " and ").replace("*", " and ").replace("|", " or ").replace("+", " or ")
        compiled_when[when] = (names, compile(expression.strip(), when, "eval"))
    names, code = compiled_when[when]
    if len(names) > 10:
        stop("condition %s has too many pins" % when)
    total = 0.0
    for state in range(1 << len(names)):
        values = [(state >> k) & 1 == 1 for k in range(len(names))]
        weight = 1.0
        for name, level in zip(names, values):
            p = duty.get(name, 0.5)
            weight *= p if level else 1.0 - p
        if weight > 0 and eval(code, {"__builtins__": {}}, {"v": values}):
            total += weight
    return total


def pin_energy(entry, load, duty):
    """Internal energy in pJ of one toggle at a pin: an output's groups are averaged over their
    related inputs, an input's conditional groups are weighted by the chance of their condition."""
    def mean(tables):
        return sum(t.at(NOMINAL_SLEW_NS, load) for t in tables) / len(tables)
    if not entry["energy"]:
        return 0.0
    if entry["direction"] == "output":
        return sum(mean(tables) for _, tables in entry["energy"]) / len(entry["energy"])
    return sum(mean(tables) * (when_probability(when, duty) if when else 1.0) for when, tables in entry["energy"])


# PARASITICS AND NET WEIGHTS
def read_wire_caps(path):
    """Wire capacitance in pF of every net of a SPEF file."""
    names = {}
    caps = {}
    unit = None
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[scale.upper()]
            elif line.startswith("*D_NET"):
                if unit is None:
                    stop("%s: nets ahead of the capacitance unit" % path)
                words = line.split()
                name = names.get(words[1], words[1])
                caps[shift.net_key(name)] = float(words[2]) * unit
            elif line.startswith("*") and line[1:2].isdigit():
                words = line.split(None, 1)
                if len(words) == 2:
                    names[words[0]] = words[1].strip()
    if unit is None or not caps:
        stop("%s: no capacitance unit or no nets" % path)
    return caps


def connections(text):
    text = text.strip()
    if text.startswith("{"):
        return [shift.constant_or_key(part) for part in re.split(r",", text.strip("{} "))]
    return [shift.constant_or_key(text)]


def net_energies(netlist, cells, wire, volts, net_duty):
    """Energy in pJ of one toggle of each net, its own switching and the internal energy of its pins,
    and the leakage of the cells in mW. Conditions of the pins' energies are weighed at the nets'
    duties over all windows."""
    loads = {}
    pins = {}
    leakage = 0.0
    unknown = set()
    for instance in netlist.instances.values():
        cell = cells.get(instance.type)
        if cell is None:
            unknown.add(instance.type)
            continue
        leakage += cell["leakage_mw"]
        wiring = []
        duty = {}
        for pin, connection in instance.pins.items():
            nets = connections(connection[0])
            bits = [pin] if len(nets) == 1 else bus_bits("%s[%d:0]" % (pin, len(nets) - 1))
            for bit, net in zip(bits, nets):
                duty[bit] = float(net) if net in ("0", "1") else net_duty.get(net, 0.5)
                entry = cell["pins"].get(bit)
                if entry is None or net in ("0", "1"):
                    continue
                wiring.append((net, entry))
                if entry["direction"] == "input":
                    loads[net] = loads.get(net, 0.0) + entry["capacitance"]
        for net, entry in wiring:
            pins.setdefault(net, []).append((entry, duty))
    # Fill, tap and antenna cells have no Liberty view of their own
    unknown = {t for t in unknown if not re.match(r"sg13g2_(fill|decap|antennanp|tiehi|tielo)", t)}
    if unknown:
        stop("no Liberty cell for %s" % ", ".join(sorted(unknown)[:5]))
    energies = {}
    for net in set(pins) | set(wire):
        load = wire.get(net, 0.0) + loads.get(net, 0.0)
        energies[net] = 0.5 * load * volts * volts + sum(pin_energy(entry, load, duty)
                                                         for entry, duty in pins.get(net, []))
    return energies, leakage


# VCD
def read_windows(job):
    """Toggles and high and unknown times of every dumped net in each window, and the macro
    access energy counted edge by edge in each window."""
    path, windows, macros, energies_by_cell = job
    with open(path) as source:
        bits, scale = shift.read_header(source, "%s.bench.dut" % TOP)
        nets = sorted({net for names in bits.values() for net in names})
        index = {net: i for i, net in enumerate(nets)}
        targets = {code: [index[net] for net in names] for code, names in bits.items()}
        count = len(nets)
        toggles = numpy.zeros((len(windows), count), dtype=numpy.float32)
        high = numpy.zeros((len(windows), count), dtype=numpy.float32)
        unknown = numpy.zeros((len(windows), count), dtype=numpy.float32)
        macro_energy = numpy.zeros(len(windows))
        unknown_edges = numpy.zeros(len(windows), dtype=int)
        value = [2] * count
        code_of = {"0": 0, "1": 1}

        # Macro clock pins and the enables seen at each rising edge
        watch = {}
        for macro in macros:
            for port in macro["ports"]:
                for kind, net in (("functional", port["clock_net"]), ("bist", port["bist_clock_net"])):
                    if net not in index:
                        stop("macro %s: clock net %s is not in the dump" % (macro["name"], net))
                    watch.setdefault(index[net], []).append((macro, port, kind))

        def level(net):
            if net in ("0", "1"):
                return net
            return "01x"[value[index[net]]] if net in index else "x"

        def edge_energy(macro, port, kind):
            bist = level(port["bist_select"])
            if (kind == "bist") != (bist == "1"):
                return 0.0
            source_key = "bist_enables" if kind == "bist" else "enables"
            state = {name: level(port[source_key][name]) for name in shift.MACRO_ENABLES}
            if bist not in "01" or any(v not in "01" for v in state.values()):
                return None
            rows = energies_by_cell[macro["type"]][port["port"] + "_CLK"]
            return shift.access_energy(rows, port["port"] + "_CLK", {k: v == "1" for k, v in state.items()})

        window = {"index": None, "next": 0, "start": 0, "end": 0}
        rows = {}
        pending = {}
        now = 0

        def settle(stamp):
            current = window["index"]
            counting = current is not None and window["start"] <= stamp < window["end"]
            if counting:
                offset = (stamp - window["start"]) / scale
                for i, new in pending.items():
                    if i in watch and value[i] == 0 and new == 1:
                        for macro, port, kind in watch[i]:
                            energy = edge_energy(macro, port, kind)
                            if energy is None:
                                unknown_edges[current] += 1
                            else:
                                macro_energy[current] += energy
            for i, new in pending.items():
                old = value[i]
                if old == new:
                    continue
                if counting:
                    rows["toggles"][i] += 1.0 if old != 2 and new != 2 else 0.5
                    if old == 1:
                        rows["high"][i] += offset
                    elif old == 2:
                        rows["unknown"][i] += offset
                    if new == 1:
                        rows["high"][i] -= offset
                    elif new == 2:
                        rows["unknown"][i] -= offset
                value[i] = new
            pending.clear()

        def advance(stamp):
            # A window closes with the values it ends on, before any change at its end
            current = window["index"]
            if current is not None and stamp >= window["end"]:
                length = (window["end"] - window["start"]) / scale
                final = numpy.array(value, dtype=numpy.int8)
                toggles[current] = rows["toggles"]
                high[current] = numpy.array(rows["high"]) + length * (final == 1)
                unknown[current] = numpy.array(rows["unknown"]) + length * (final == 2)
                window["index"] = None
            following = window["next"]
            if window["index"] is None and following < len(windows) \
                    and stamp >= windows[following]["start_ps"] * scale // 1000:
                window.update(index=following, next=following + 1,
                              start=windows[following]["start_ps"] * scale // 1000,
                              end=windows[following]["end_ps"] * scale // 1000)
                rows.update(toggles=[0.0] * count, high=[0.0] * count, unknown=[0.0] * count)

        def record(line):
            head = line[0]
            if head == "b":
                digits, code = line[1:].split()
                names = targets.get(code, ())
                digits = digits.lower().rjust(len(names), digits[0] if digits[0] in "xz" else "0")
                for i, digit in zip(names, digits[-len(names):]):
                    pending[i] = code_of.get(digit, 2)
            elif head in "01xzXZ":
                for i in targets.get(line[1:].rstrip("\n"), ()):
                    pending[i] = code_of.get(head, 2)
            elif line.strip():
                stop("VCD: line not understood at time %d: %s" % (now, line.strip()[:40]))

        for line in source:
            head = line[0]
            if head == "#":
                if pending:
                    settle(now)
                now = int(line[1:])
                advance(now)
            elif head == "$":
                word = line.split()[0]
                # Values listed at $dumpoff are unknowns of the dump, not of the design
                if word == "$dumpoff":
                    if pending:
                        settle(now)
                    for line in source:
                        if line.startswith("$end"):
                            break
                elif word in ("$dumpon", "$dumpvars"):
                    for line in source:
                        if line.startswith("$end"):
                            break
                        record(line)
            else:
                record(line)
        if pending:
            settle(now)
        if window["index"] is not None:
            stop("the dump ends inside window %d of %d (pattern %d)" % (
                window["index"] + 1, len(windows), windows[window["index"]]["pattern"]))
        if window["next"] < len(windows):
            stop("the dump ends after %d of %d windows" % (window["next"], len(windows)))
    return nets, toggles, high, unknown, macro_energy, int(unknown_edges.sum())


# ACTIVITY, RANKING AND CASES
def write_case(folder, name, nets, toggles, high, length):
    lines = ["dict set net_activity {%s} {%.6g %.6g}" % (net, t / length, min(h / length, 1.0))
             for net, t, h in zip(nets, toggles, high)]
    with open(os.path.join(folder, "activity_%s.tcl" % name), "w") as out:
        out.write("\n".join(lines) + "\n")


def command_activity(args):
    started = time.time()
    folder = os.path.abspath(args.work)
    with open(os.path.join(folder, "windows.json")) as source:
        summary = json.load(source)
    windows = summary["windows"]
    netlist = check.Netlist(summary["netlist"])
    macros = shift.find_macros(netlist)
    sram_energies = {}
    for liberty in args.liberty:
        for cell in shift.MACRO_TYPES:
            if os.path.basename(liberty).startswith(cell + "_"):
                sram_energies[cell] = shift.clock_energies(liberty, cell)
    missing = [cell for cell in shift.MACRO_TYPES if cell not in sram_energies]
    if missing:
        stop("no Liberty given for %s" % ", ".join(missing))
    cells = read_cells(args.liberty)
    wire = read_wire_caps(args.spef)

    shards = list(range(summary["shards"])) if args.only_shard is None else [args.only_shard]
    if len(args.vcd) != len(shards):
        stop("%d dumps given for %d runs of the simulator" % (len(args.vcd), len(shards)))
    windows = [w for w in windows if w["shard"] in shards]
    jobs = [(path, [w for w in windows if w["shard"] == shard], macros, sram_energies)
            for path, shard in zip(args.vcd, shards)]
    with multiprocessing.Pool(min(len(jobs), args.jobs)) as pool:
        parts = pool.map(read_windows, jobs)
    nets = parts[0][0]
    if any(part[0] != nets for part in parts):
        stop("the dumps of the simulator runs hold different nets")
    toggles, high, unknown = (numpy.concatenate([part[k] for part in parts]) for k in (1, 2, 3))
    macro_energy = numpy.concatenate([part[4] for part in parts])
    unknown_edges = sum(part[5] for part in parts)
    read_at = time.time()
    lengths = numpy.array([2 * w["period_ns"] for w in windows])
    duty = dict(zip(nets, (high.sum(axis=0) / lengths.sum()).tolist()))
    energies, leakage = net_energies(netlist, cells, wire, args.volts, duty)
    missing = [net for net in nets if net not in energies and net not in netlist.ports]
    weight = numpy.array([energies.get(net, 0.0) for net in nets])

    # Each window must pulse its own clock twice and no other, with scan_en held low
    problems = []
    column = {net: i for i, net in enumerate(nets)}
    for name in CLOCKS + ("scan_en",):
        if name not in column:
            stop("%s is not in the dump" % name)
    for k, window in enumerate(windows):
        for name in CLOCKS:
            expected = 4 if name == window["clock"] else 0
            if toggles[k, column[name]] != expected:
                problems.append("pattern %d: %s toggles %g times, %d expected" % (
                    window["pattern"], name, toggles[k, column[name]], expected))
        if toggles[k, column["scan_en"]] != 0 or high[k, column["scan_en"]] != 0:
            problems.append("pattern %d: scan_en is not held low" % window["pattern"])
    if problems:
        stop("; ".join(problems[:4]) + (" (%d problems)" % len(problems) if len(problems) > 4 else ""))

    estimate = (toggles @ weight + macro_energy) / lengths + leakage
    unknown_share = float(unknown.sum() / (lengths.sum() * len(nets)))

    # Cases for the layout tool: per clock the highest estimates, the median and the
    # lowest pattern, and the mean activity over the clock's patterns
    cases = []
    for clock in CLOCKS:
        rows = [k for k, w in enumerate(windows) if w["clock"] == clock]
        if not rows:
            stop("no pattern of %s in the selection" % clock)
        ranked = sorted(rows, key=lambda k: -estimate[k])
        chosen = ranked[:TOP_CASES] + [ranked[len(ranked) // 2], ranked[-1]]
        roles = ["rank %d" % (n + 1) for n in range(TOP_CASES)] + ["median", "lowest"]
        seen = set()
        for k, role in zip(chosen, roles):
            if k in seen:
                continue
            seen.add(k)
            name = "p%d" % windows[k]["pattern"]
            write_case(folder, name, nets, toggles[k], high[k], lengths[k])
            cases.append({"name": name, "clock": clock, "role": role, "patterns": [windows[k]["pattern"]],
                          "length_ns": float(lengths[k]), "estimate_mw": float(estimate[k]),
                          "macro_access_mw": float(macro_energy[k] / lengths[k]),
                          "toggles": float(toggles[k].sum())})
        total = float(lengths[rows].sum())
        name = "mean_%s" % clock
        write_case(folder, name, nets, toggles[rows].sum(axis=0), high[rows].sum(axis=0), total)
        cases.append({"name": name, "clock": clock, "role": "mean", "patterns": [windows[k]["pattern"] for k in rows],
                      "length_ns": total, "estimate_mw": float(estimate[rows].mean()),
                      "macro_access_mw": float(macro_energy[rows].sum() / total),
                      "toggles": float(toggles[rows].sum() / len(rows))})
    with open(os.path.join(folder, "runs.txt"), "w") as out:
        for clock in CLOCKS:
            period = next(w["period_ns"] for w in windows if w["clock"] == clock)
            out.write("%s %g %s\n" % (clock, period, " ".join(c["name"] for c in cases if c["clock"] == clock)))
    result = {"windows": len(windows), "nets": len(nets), "unknown_share": unknown_share,
              "unknown_macro_edges": unknown_edges,
              "leakage_mw": leakage, "nets_without_weight": len(missing), "cases": cases,
              "estimates": [{"pattern": w["pattern"], "clock": w["clock"], "estimate_mw": float(e),
                             "toggles": float(t)} for w, e, t in zip(windows, estimate, toggles.sum(axis=1))],
              "seconds": {"read": read_at - started, "total": time.time() - started}}
    with open(os.path.join(folder, "activity.json"), "w") as out:
        json.dump(result, out, indent=1)
    print("activity: %d windows, %d nets (%d without an energy weight), %.2f%% of net time unknown, read in %.0f s" % (
        len(windows), len(nets), len(missing), 100 * unknown_share, read_at - started))
    for clock in CLOCKS:
        values = [e for w, e in zip(windows, estimate) if w["clock"] == clock]
        print("  %-8s %5d patterns, estimate mean %.3f mW, highest %.3f mW" % (
            clock, len(values), sum(values) / len(values), max(values)))
    return 0


# MACRO POWERS FOR THE IR DROP
def tool_results(folder):
    results = {"power": {}, "activity": {}}
    for clock in CLOCKS:
        log = shift.read_tool_log(os.path.join(folder, "power_%s.log" % clock))
        results["power"].update(log["power"])
        results["activity"].update(log["activity"])
    return results


def counted(case, power):
    """Power in mW by group with the macros' access energy counted edge by edge on top of
    their power with the enables held, as the shift power step charges it."""
    held = power[case["name"] + "_held"]["groups"]
    tool = power[case["name"]]["groups"]
    macro = held["Macro"][3] * 1e3 + case["macro_access_mw"]
    return {"tool": tool["Total"][3] * 1e3, "macro": macro,
            "total": held["Total"][3] * 1e3 - held["Macro"][3] * 1e3 + macro,
            "groups": {name: tool[name][3] * 1e3 for name in ("Sequential", "Combinational", "Clock", "Macro")}}


def worst_case(cases, power):
    singles = [c for c in cases if c["role"] != "mean"]
    return max(singles, key=lambda c: counted(c, power)["total"])


def command_macros(args):
    folder = os.path.abspath(args.work)
    with open(os.path.join(folder, "activity.json")) as source:
        summary = json.load(source)
    power = tool_results(folder)["power"]
    case = worst_case(summary["cases"], power)
    held = power[case["name"] + "_held"]["macros"]
    lines = []
    # The pattern's access energy is spread over the macros by their held power;
    # with no access in scan mode it is the clock pins' idle edges.
    total_held = sum(values[3] for values in held.values())
    for name, values in sorted(held.items()):
        extra = case["macro_access_mw"] * 1e-3 * values[3] / total_held if total_held > 0 else 0.0
        lines.append("set_pdnsim_inst_power -inst {%s} -power %.6e" % (name, values[3] + extra))
    with open(os.path.join(folder, "macro_power_%s.tcl" % case["name"]), "w") as out:
        out.write("\n".join(lines) + "\n")
    period = 0.5 * case["length_ns"]
    with open(os.path.join(folder, "ir_case"), "w") as out:
        out.write("%s %g %s\n" % (case["clock"], period, case["name"]))
    print("IR drop case: pattern %d (%s), %.3f mW counted" % (case["patterns"][0], case["clock"],
                                                             counted(case, power)["total"]))
    return 0


# REPORT
def command_report(args):
    import tomllib
    folder = os.path.abspath(args.work)
    with open(os.path.join(folder, "activity.json")) as source:
        summary = json.load(source)
    with open(os.path.join(folder, "windows.json")) as source:
        bench = json.load(source)
    tool = tool_results(folder)
    power = tool["power"]
    cases = summary["cases"]
    for case in cases:
        for mode in (case["name"], case["name"] + "_held"):
            if mode not in power:
                stop("no power report of %s" % mode)
        annotated, missing = tool["activity"].get(case["name"], (0, -1))
        if missing != 0 or annotated == 0:
            stop("%s: %d pins annotated, %d without activity" % (case["name"], annotated, missing))
    ir_case = open(os.path.join(folder, "ir_case")).read().split()[2]
    ir_log = shift.read_tool_log(os.path.join(folder, "ir.log"))
    ir = ir_log["ir"]
    for net in ("VDD", "VSS"):
        if (ir_case, net) not in ir:
            stop("no IR report of %s %s" % (ir_case, net))
    annotated, missing = ir_log["activity"].get(ir_case, (0, -1))
    if missing != 0 or annotated == 0:
        stop("IR drop of %s: %d pins annotated, %d without activity" % (ir_case, annotated, missing))

    with open(args.limits, "rb") as source:
        limits = tomllib.load(source)
    power_limit = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "power_mw"]
    rail_limit = limits.get("limits", {}).get("ir_drop_pct")
    if len(power_limit) != 1 or rail_limit is None:
        stop("%s: no power_mw goal or ir_drop_pct limit" % args.limits)
    power_limit = power_limit[0] if args.limit_mw is None else args.limit_mw
    with open(args.signoff_report) as source:
        figures = json.load(source).get("figures", {})
    if "power_mw" not in figures or "ir_drop_pct" not in figures:
        stop("%s: no power_mw or ir_drop_pct figure" % args.signoff_report)

    windows = bench["windows"]
    drawn = len(windows)
    sample = ("all %d patterns" % drawn if drawn == bench["pattern_count"] else
              "%d of %d patterns drawn at seed %d" % (drawn, bench["pattern_count"], bench["seed"]))
    lines = ["Launch and capture power of %s" % bench["netlist"], "",
             "Patterns: %s of %s. Window: from the start of the launch cycle to the end of the capture "
             "cycle, two periods of the pattern's clock (15, 40 and 80 ns for clk_pg, clk_ref and clk_ring), "
             "holding both pulses; the dead cycles and the shift are outside." % (sample, bench["patterns"]),
             "Activity: %d nets, %.2f%% of net time unknown." % (summary["nets"], 100 * summary["unknown_share"]),
             "", "Power, typical corner, mW (estimate = the ranking estimate; tool = the layout tool's figure; "
             "counted = macro clock edges counted edge by edge):",
             "%-8s %-8s %-9s %9s %10s %8s %8s %8s %8s %8s %8s" % (
                 "clock", "case", "pattern", "estimate", "sequential", "comb", "clock", "macro", "tool",
                 "counted", "error")]
    errors = []
    by_clock = {}
    for case in cases:
        figure = counted(case, power)
        error = 100 * (case["estimate_mw"] - figure["total"]) / figure["total"]
        errors.append((case, error))
        groups = figure["groups"]
        lines.append("%-8s %-8s %-9s %9.3f %10.3f %8.3f %8.3f %8.3f %8.3f %8.3f %7.1f%%" % (
            case["clock"], case["role"].replace("rank ", "top"),
            case["patterns"][0] if case["role"] != "mean" else "all %d" % len(case["patterns"]),
            case["estimate_mw"], groups["Sequential"], groups["Combinational"], groups["Clock"], groups["Macro"],
            figure["tool"], figure["total"], error))
        entry = by_clock.setdefault(case["clock"], {"count": 0})
        if case["role"] == "mean":
            entry["mean"] = figure["total"]
            entry["count"] = len(case["patterns"])
        elif figure["total"] > entry.get("worst", (0, None))[0]:
            entry["worst"] = (figure["total"], case["patterns"][0])
    # The estimate's own highest must be among the patterns the tool ran
    for clock in CLOCKS:
        rows = [e for e in summary["estimates"] if e["clock"] == clock]
        top = max(rows, key=lambda e: e["estimate_mw"])
        if not any(top["pattern"] in c["patterns"] for c in cases if c["clock"] == clock and c["role"] == "rank 1"):
            stop("the highest estimate of %s was not run in the layout tool" % clock)

    singles = [(c, e) for c, e in errors if c["role"] != "mean"]
    worst_error = max(abs(e) for _, e in errors)
    order_kept = True
    for clock in CLOCKS:
        rows = sorted([c for c, _ in singles if c["clock"] == clock], key=lambda c: -c["estimate_mw"])
        figures_in_order = [counted(c, power)["total"] for c in rows]
        if figures_in_order[0] < max(figures_in_order) - 1e-9:
            order_kept = False
    lines += ["", "Ranking estimate against the tool on %d single patterns and %d means: largest error %.1f%%, "
              "mean absolute error %.1f%%; the estimate's highest pattern is the tool's highest of those run "
              "for %s." % (len(singles), len(errors) - len(singles), worst_error,
                           sum(abs(e) for _, e in errors) / len(errors),
                           "every clock" if order_kept else "not every clock"), "",
              "%-8s %8s %10s %14s %10s %12s" % ("clock", "patterns", "window ns", "worst mW", "pattern",
                                                 "mean mW")]
    lengths = {"clk_pg": 15, "clk_ref": 40, "clk_ring": 80}
    for clock in CLOCKS:
        entry = by_clock[clock]
        lines.append("%-8s %8d %10d %14.3f %10d %12.3f" % (clock, entry["count"], lengths[clock],
                                                           entry["worst"][0], entry["worst"][1], entry["mean"]))
    worst_clock = max(CLOCKS, key=lambda c: by_clock[c]["worst"][0])
    worst_power, worst_pattern = by_clock[worst_clock]["worst"]
    # Counting only: each clock's estimates scaled to the tool's figure of its mean case
    over = []
    for clock in CLOCKS:
        mean_case = next(c for c in cases if c["clock"] == clock and c["role"] == "mean")
        scale = by_clock[clock]["mean"] / mean_case["estimate_mw"]
        rows = [e for e in summary["estimates"] if e["clock"] == clock]
        over.append("%d of %d %s" % (sum(e["estimate_mw"] * scale > power_limit for e in rows), len(rows), clock))
    lines += ["", "Patterns above the limit by the estimate scaled to each clock's mean figure (approximate): %s."
              % ", ".join(over),
              "Macro clock edges with unknown enables, not charged: %d." % summary["unknown_macro_edges"]]

    lines += ["", "Static IR drop at pattern %d (%s) from the feed points (block share %.1f%% of %.1f%% per rail):"
              % (worst_pattern, worst_clock, args.share_pct, rail_limit),
              "%-5s %10s %9s %8s %10s  %s" % ("rail", "power mW", "worst mV", "worst %", "average mV", "worst node")]
    worst_pct = 0.0
    for net in ("VDD", "VSS"):
        result = ir[(ir_case, net)]
        node = shift.worst_node(os.path.join(folder, "ir_%s_%s.voltage.csv" % (ir_case, net)), net == "VSS")
        worst_pct = max(worst_pct, result["percent"])
        lines.append("%-5s %10.3f %9.3f %8.3f %10.4f  %s (%.1f, %.1f um)" % (
            net, result["total_w"] * 1e3, result["worst_v"] * 1e3, result["percent"], result["average_v"] * 1e3,
            node[0], node[1], node[2]))
    lines += ["", "Reference: the functional workload draws %.2f mW with a static drop of %.3f%% by the sign-off "
              "run; the power limit is %.1f mW. No dynamic drop is computed: the tools here solve the grid "
              "for average currents only." % (figures["power_mw"], figures["ir_drop_pct"], power_limit)]
    verdicts = [("worst pattern %d (%s) %.2f mW, limit %.1f mW" % (worst_pattern, worst_clock, worst_power,
                                                                 power_limit), worst_power <= power_limit),
                ("static drop %.3f%%, block share %.1f%%" % (worst_pct, args.share_pct), worst_pct <= args.share_pct)]
    failed = [text for text, good in verdicts if not good]
    lines.append("CAPTURE POWER %s: %s" % ("FAIL" if failed else "PASS", "; ".join(text for text, _ in verdicts)))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(folder, args.summary), "w") as out:
        out.write(text)
    print(text, end="")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Launch and capture power of the transition patterns")
    parser.add_argument("command", choices=("bench", "activity", "sources", "macros", "report"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--patterns")
    parser.add_argument("--sample", type=int, default=0, help="patterns drawn, 0 for all")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vcd", nargs="*", default=[], help="one dump for each run of the simulator")
    parser.add_argument("--only-shard", type=int, help="read only this run's windows")
    parser.add_argument("--shards", type=int, default=4, help="runs of the simulator")
    parser.add_argument("--jobs", type=int, default=4, help="dumps read at once")
    parser.add_argument("--spef")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--power-toml")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--source-size", type=float, default=5.0)
    parser.add_argument("--limits")
    parser.add_argument("--limit-mw", type=float, help="power limit in place of the limits file's")
    parser.add_argument("--signoff-report")
    parser.add_argument("--share-pct", type=float, default=1.0, help="the block's share of the static drop, %%")
    parser.add_argument("--summary", default="summary.txt")
    parser.add_argument("--checker", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "pattern_check.py"))
    args = parser.parse_args()
    load_checker(args.checker)
    try:
        if args.command == "sources":
            return shift.command_sources(args)
        return {"bench": command_bench, "activity": command_activity, "macros": command_macros,
                "report": command_report}[args.command](args)
    except (PowerError, shift.PowerError, check.CheckError, OSError, ValueError, KeyError) as error:
        print("CAPTURE POWER FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
