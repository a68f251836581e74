#!/usr/bin/env python3
import argparse
import os
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER = re.compile(r"^sg13g2_(s?df|dlh|dll)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
CLOCK_PIN = re.compile(r"^([A-Z]_)?(BIST_)?CLK$")
TREE_NAME = re.compile(r"^(clkbuf_|clock_)")
IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"


def fail(message):
    sys.exit("power_breakdown: " + message)


def read_power(folder):
    path = os.path.join(folder, "instances.tsv")
    if not os.path.isfile(path):
        fail("no file " + path)
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail("%s: no column %s" % (path, ", ".join(missing)))
        at = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("%s:%d: %d fields, %d expected" % (path, number, len(fields), len(header)))
            name, cell, *figures = [fields[i] for i in at]
            try:
                internal, switching, leakage, total = [float(figure) for figure in figures]
            except ValueError:
                fail("%s:%d: not a number in %s" % (path, number, " ".join(figures)))
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail("%s:%d: total is not the sum of its parts" % (path, number))
            rows[name] = (cell, internal, switching, leakage)
    if not rows:
        fail(path + " holds no instance")
    return rows


def read_netlist(path):
    if not os.path.isfile(path):
        fail("no file " + path)
    text = open(path).read()
    body = re.search(r"^\s*module\s.*?;(.*?)^\s*endmodule", text, re.M | re.S)
    if not body:
        fail(path + ": no module")
    cells = {}
    pins = {}
    statement = re.compile(r"^\s*(\w+)\s+(%s)\s*\((.*?)\);\s*$" % IDENTIFIER, re.M | re.S)
    for cell, name, connections in statement.findall(body.group(1)):
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", connections, re.S):
            pins[name, pin] = net.lstrip("\\").strip()
    if not cells:
        fail(path + ": no cell instance")
    return cells, pins


def clock_network(cells, pins):
    drivers = {}
    for (name, pin), net in pins.items():
        if pin in ("X", "Y", "GCLK"):
            drivers[net] = name

    # SINKS
    pending = []
    for (name, pin), net in pins.items():
        sequential = REGISTER.match(cells[name]) or not cells[name].startswith("sg13g2_")
        if CLOCK_PIN.match(pin) and (sequential or CLOCK_GATE.match(cells[name])):
            pending.append(net)

    # TRACE TO THE ROOTS
    seen = set()
    network = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        name = drivers.get(net)
        if name is None:
            continue
        if BUFFER.match(cells[name]):
            network.add(name)
            pending.append(pins.get((name, "A"), ""))
        elif CLOCK_GATE.match(cells[name]):
            network.add(name)
            pending.append(pins.get((name, "CLK"), ""))
    return network


def group_of(name, cell, network):
    if not cell.startswith("sg13g2_"):
        return "sram"
    if name in network:
        return "clock"
    if REGISTER.match(cell):
        return "registers"
    return "combinational"


def unit_of(name, group):
    if name.startswith("u_"):
        return name.split(".")[0]
    if group == "clock":
        return "(clock tree)"
    return "(top level)"


def mw(value):
    return "%10.3f" % (value * 1e3)


def print_table(title, rows):
    print()
    print(title)
    print("%-52s %7s %10s %10s %10s %10s" % ("", "cells", "internal", "switching", "leakage", "total"))
    for label, count, internal, switching, leakage in rows:
        total = internal + switching + leakage
        print("%-52s %7d %s %s %s %s" % (label, count, mw(internal), mw(switching), mw(leakage), mw(total)))


def add(table, key, figures):
    count, internal, switching, leakage = table.get(key, (0, 0.0, 0.0, 0.0))
    table[key] = (count + 1, internal + figures[0], switching + figures[1], leakage + figures[2])


parser = argparse.ArgumentParser()
parser.add_argument("power", help="sign-off power folder with instances.tsv")
parser.add_argument("netlist", help="routed Verilog netlist")
args = parser.parse_args()

rows = read_power(args.power)
cells, pins = read_netlist(args.netlist)
network = clock_network(cells, pins)

# CHECK AGAINST THE NETLIST
for name, (cell, *figures) in rows.items():
    if name not in cells and not PHYSICAL.match(cell):
        fail("%s (%s) is in the power table but not in %s" % (name, cell, args.netlist))
    if name in cells and cells[name] != cell:
        fail("%s is %s in the power table and %s in %s" % (name, cell, cells[name], args.netlist))

# SUM BY GROUP AND UNIT
groups = {}
units = {}
srams = {}
for name, (cell, *figures) in rows.items():
    group = group_of(name, cell, network)
    add(groups, group, figures)
    unit = unit_of(name, group)
    add(units, (unit, group), figures)
    add(units, (unit, "all"), figures)
    if group == "sram":
        add(srams, "%s (%s)" % (name, cell), figures)

# REPORT
print_table("SRAM instances, mW", [(key, *srams[key]) for key in sorted(srams)])
order = ["clock", "registers", "combinational", "sram"]
total = [sum(groups[key][i] for key in groups) for i in range(4)]
print_table("Groups, mW", [(key, *groups[key]) for key in order if key in groups] + [("total", *total)])
print()
print("leakage, total %s mW" % mw(total[3]).strip())

tree = [name for name in network if BUFFER.match(cells[name])]
gates = len(network) - len(tree)
unnamed = [name for name in tree if not TREE_NAME.match(name)]
print("clock network: %d tree buffers, %d clock gates, %d buffers on clock nets not named as the tree's"
      % (len(tree), gates, len(unnamed)))
for name in sorted(unnamed):
    print("  " + name)
strays = [name for name, cell in cells.items() if TREE_NAME.match(name) and BUFFER.match(cell) and name not in network]
print("tree-named buffers off the clock nets: %d" % len(strays))

print()
print("Units, mW")
print("%-20s %7s %7s %10s %10s %10s %10s %10s" % ("", "cells", "flops", "clock", "registers", "logic", "sram", "total"))
empty = (0, 0.0, 0.0, 0.0)
names = sorted({unit for unit, group in units}, key=lambda unit: -sum(units[unit, "all"][1:]))
for unit in names:
    power = {group: sum(units.get((unit, group), empty)[1:]) for group in order + ["all"]}
    print("%-20s %7d %7d %s %s %s %s %s" % (unit, units[unit, "all"][0], units.get((unit, "registers"), empty)[0],
          *[mw(power[group]) for group in order + ["all"]]))
