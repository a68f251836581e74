#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
DESIGN = "osier_apg"
FORMAT = "osier-apg-patterns 2"
TRANSITION_FORMAT = "osier-apg-transition-patterns 1"
TOP = "pattern_check_tb"
TIMING = {"period_ns": 40, "input_ns": 0, "strobe_ns": 10, "clock_rise_ns": 20, "clock_fall_ns": 30}
CONSTANTS = {"scan_mode": 1, "rst_pg_n": 1, "rst_ref_n": 1, "rst_ring_n": 1}
CLOCKS = ["clk_pg", "clk_ref", "clk_ring"]
FREE_INPUTS = {"fmt_fail", "fmt_ready", "ring_in_frame", "sync_in"} | {"ring_in_data[%d]" % i for i in range(8)}
SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
UNTESTABLE = ("unused", "tied", "blocked", "redundant")
FAULT_COLUMNS = ["fault", "cell", "pin", "cell_type", "stuck", "class", "pattern", "representative"]
AT_SPEED_NS = {"clk_pg": 7.5, "clk_ref": 20.0, "clk_ring": 40.0}
MASKED_CELLS = re.compile(r"u_\w+\.u_test\.observed")
TRANSITION_UNTESTABLE = ("unused", "tied", "blocked", "redundant")
TRANSITION_COLUMNS = ["fault", "cell", "pin", "cell_type", "transition", "class", "pattern", "representative"]
MAX_REPORTS = 20
CELL_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+"
                   r"|//[^\n]*|/\*.*?\*/|\S", re.S)


class Instance:
    def __init__(self, cell_type, name):
        self.type = cell_type
        self.name = name
        self.pins = {}          # pin -> (net, start, end) of the connection text
        self.close = None       # offset of the closing parenthesis


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as source:
            self.text = source.read()
        self.md5 = hashlib.md5(self.text.encode()).hexdigest()
        self.ports = {}         # name -> (direction, msb, lsb)
        self.instances = {}
        self.assigns = []       # (left, right) of each one-bit assignment
        self.header_end = None
        self.module_end = None
        self.parse()

    def parse(self):
        tokens = [(m.group(), m.start(), m.end()) for m in TOKEN.finditer(self.text)
                  if not m.group().startswith(("//", "/*"))]
        count = len(tokens)
        position = 0
        modules = 0
        while position < count:
            word = tokens[position][0]
            if word == "module":
                modules += 1
                name = tokens[position + 1][0]
                if name != DESIGN or modules > 1:
                    fail("netlist %s: module %s, expected the single module %s" % (self.path, name, DESIGN))
                while tokens[position][0] != ";":
                    position += 1
                self.header_end = tokens[position][2]
                position += 1
            elif word == "endmodule":
                self.module_end = tokens[position][1]
                position += 1
            elif word in ("input", "output", "inout", "wire", "supply0", "supply1"):
                statement = []
                position += 1
                while tokens[position][0] != ";":
                    statement.append(tokens[position][0])
                    position += 1
                position += 1
                if word in ("input", "output"):
                    msb = lsb = None
                    if statement[0] == "[":
                        msb, lsb = int(statement[1]), int(statement[3])
                        statement = statement[5:]
                    for name in statement:
                        if name != ",":
                            self.ports[name] = (word, msb, lsb)
            elif word == "assign":
                position = self.parse_assign(tokens, position)
            elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", word):
                position = self.parse_instance(tokens, position)
            else:
                fail("netlist %s: unexpected '%s' at offset %d" % (self.path, word, tokens[position][1]))
        if self.header_end is None or self.module_end is None:
            fail("netlist %s: no module %s" % (self.path, DESIGN))

    # The stitched netlist drives scan_out by continuous assignments of one bit
    def parse_assign(self, tokens, position):
        equal = position + 1
        while tokens[equal][0] not in ("=", ";"):
            equal += 1
        end = equal
        while tokens[end][0] != ";":
            end += 1
        if tokens[equal][0] != "=" or end == equal + 1:
            fail("netlist %s: assign at offset %d not understood" % (self.path, tokens[position][1]))

        def join(words):
            return "".join(t[0] + " " if t[0].startswith("\\") else t[0] for t in words)

        left, right = join(tokens[position + 1:equal]), join(tokens[equal + 1:end])
        if any(t[0] in ("{", "}", "?", "&", "|", "^", "~", "(") for t in tokens[position + 1:end]):
            fail("netlist %s: assign %s is not a single bit" % (self.path, left))
        self.assigns.append((left, right))
        return end + 1

    def parse_instance(self, tokens, position):
        cell_type = tokens[position][0]
        position += 1
        if tokens[position][0] == "#":
            depth = 0
            while True:
                position += 1
                depth += {"(": 1, ")": -1}.get(tokens[position][0], 0)
                if depth == 0:
                    break
            position += 1
        name = tokens[position][0].lstrip("\\")
        instance = Instance(cell_type, name)
        if tokens[position + 1][0] != "(":
            fail("netlist %s: instance %s has no connection list" % (self.path, name))
        position += 2
        while tokens[position][0] != ")":
            if tokens[position][0] == ",":
                position += 1
                continue
            if tokens[position][0] != ".":
                fail("netlist %s: instance %s connects by order" % (self.path, name))
            pin = tokens[position + 1][0]
            position += 3
            depth = 1
            first = position
            while True:
                word = tokens[position][0]
                depth += {"(": 1, ")": -1}.get(word, 0)
                if depth == 0:
                    break
                position += 1
            if position > first:
                # An escaped name keeps the space that ends it
                net = "".join(t[0] + " " if t[0].startswith("\\") else t[0] for t in tokens[first:position])
                instance.pins[pin] = (net, tokens[first][1], tokens[position - 1][2])
            position += 1
        instance.close = tokens[position][1]
        if tokens[position + 1][0] != ";":
            fail("netlist %s: instance %s not closed" % (self.path, name))
        if name in self.instances:
            fail("netlist %s: instance %s twice" % (self.path, name))
        self.instances[name] = instance
        return position + 2

    def port_bits(self, direction):
        bits = []
        for name in sorted(self.ports):
            kind, msb, lsb = self.ports[name]
            if kind != direction:
                continue
            if msb is None:
                bits.append(name)
            else:
                bits += ["%s[%d]" % (name, i) for i in range(min(msb, lsb), max(msb, lsb) + 1)]
        return bits


def cell_directions(path=CELL_MODELS):
    directions = {}
    with open(path) as source:
        text = source.read()
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)endmodule", text, re.S | re.M):
        pins = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(2), re.M):
            for name in names.split(","):
                pins[name.strip()] = kind
        directions[match.group(1)] = pins
    if not directions:
        fail("no cell models in %s" % path)
    return directions


# CHAIN TRACE
def trace_chains(netlist, directions):
    loads = defaultdict(list)
    assigned = defaultdict(list)
    for left, right in netlist.assigns:
        assigned[right].append(left)
    for instance in netlist.instances.values():
        pins = directions.get(instance.type)
        if pins is None:
            continue
        for pin, (net, _, _) in instance.pins.items():
            if pins.get(pin) == "input":
                loads[net].append((instance, pin))

    def successors(net):
        found = []
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append((net, parity))
            for left in assigned[net]:
                frontier.append((left, parity))
            for instance, pin in loads[net]:
                if instance.type in SCAN_FLOPS and pin == "SCD":
                    found.append((instance.name, parity))
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", instance.type):
                    frontier.append((instance.pins["X"][0], parity))
                elif pin == "A" and instance.type.startswith("sg13g2_inv_"):
                    frontier.append((instance.pins["Y"][0], parity ^ 1))
        return found

    chains = []
    for index in range(8):
        cells, invert_in, segments = [], [], []
        parity_in = 0
        net = "scan_in[%d]" % index
        while True:
            found = successors(net)
            if len(found) != 1:
                fail("chain %d: %s reaches %d scan inputs through buffers (%s)" % (
                    index, net, len(found), ", ".join(name for name, _ in found[:4])))
            name, parity = found[0]
            if name.startswith("scan_out["):
                if name != "scan_out[%d]" % index:
                    fail("chain %d ends at %s" % (index, name))
                segments.append(parity)
                break
            if name in cells or len(cells) > 4096:
                fail("chain %d loops at %s" % (index, name))
            if cells:
                segments.append(parity)
            parity_in ^= parity
            cells.append(name)
            invert_in.append(str(parity_in))
            net = netlist.instances[name].pins["Q"][0]
        invert_out = []
        parity_out = 0
        for segment in reversed(segments):
            parity_out ^= segment
            invert_out.append(str(parity_out))
        chains.append({"index": index, "cells": cells, "invert_in": "".join(invert_in),
                       "invert_out": "".join(reversed(invert_out))})
    return chains


def compare_chains(design, traced):
    problems = []
    for chain, mine in zip(design["chains"], traced):
        index = chain["index"]
        if chain["cells"] != mine["cells"]:
            for k, (theirs, ours) in enumerate(zip(chain["cells"], mine["cells"])):
                if theirs != ours:
                    problems.append("chain %d cell %d is %s in the pattern file, %s in the netlist" % (
                        index, k, theirs, ours))
                    break
            if len(chain["cells"]) != len(mine["cells"]):
                problems.append("chain %d has %d cells in the pattern file, %d in the netlist" % (
                    index, len(chain["cells"]), len(mine["cells"])))
            continue
        for key in ("invert_in", "invert_out"):
            if chain[key] != mine[key]:
                k = next(k for k, (a, b) in enumerate(zip(chain[key], mine[key])) if a != b)
                problems.append("chain %d %s differs from the netlist from cell %d (%s)" % (
                    index, key, k, chain["cells"][k]))
    return problems


# PATTERN FILE
def transition(design):
    return design.get("format") == TRANSITION_FORMAT


def load_patterns(path, netlist):
    try:
        with open(path) as source:
            design = json.load(source)
    except (OSError, ValueError) as error:
        fail("pattern file %s: %s" % (path, error))
    problems = []

    def need(condition, message):
        if not condition:
            problems.append(message)

    need(design.get("format") in (FORMAT, TRANSITION_FORMAT), "format %r" % design.get("format"))
    need(design.get("design") == DESIGN, "design %r" % design.get("design"))
    for key, value in TIMING.items():
        need(design.get(key) == value, "%s is %r, the protocol has %d" % (key, design.get(key), value))
    need(design.get("constants") == CONSTANTS, "constants %r" % design.get("constants"))
    need(design.get("scan_enable") == "scan_en", "scan_enable %r" % design.get("scan_enable"))
    need(design.get("clocks") == CLOCKS, "clocks %r" % design.get("clocks"))
    need(design.get("netlist_md5") == netlist.md5, "netlist_md5 %s, the netlist %s has %s" % (
        design.get("netlist_md5"), netlist.path, netlist.md5))
    inputs = design.get("inputs", [])
    outputs = design.get("outputs", [])
    need(sorted(inputs) == sorted(FREE_INPUTS), "inputs %r" % inputs)
    measured = [bit for bit in netlist.port_bits("output") if not bit.startswith("scan_out")]
    need(sorted(outputs) == sorted(measured) and len(set(outputs)) == len(outputs),
         "outputs are not the %d measured output bits" % len(measured))
    chains = design.get("chains", [])
    need(len(chains) == 8, "%d chains" % len(chains))
    longest = max((c.get("length", 0) for c in chains), default=0)
    need(design.get("shift_cycles") == longest, "shift_cycles %r, longest chain %d" % (
        design.get("shift_cycles"), longest))
    for index, chain in enumerate(chains):
        length = chain.get("length")
        need(chain.get("index") == index and chain.get("scan_in") == "scan_in[%d]" % index
             and chain.get("scan_out") == "scan_out[%d]" % index, "chain %d ports" % index)
        need(chain.get("clock") in CLOCKS, "chain %d clock %r" % (index, chain.get("clock")))
        need(len(chain.get("cells", [])) == length, "chain %d: %d cells, length %r" % (
            index, len(chain.get("cells", [])), length))
        for key in ("invert_in", "invert_out"):
            need(re.fullmatch("[01]{%d}" % length, chain.get(key, "")), "chain %d %s" % (index, key))
    if problems:
        fail("pattern file %s: %s" % (path, "; ".join(problems[:6])))

    lengths = [chain["length"] for chain in chains]
    masked = {}
    if transition(design):
        need(design.get("fault_model") == "transition", "fault_model %r" % design.get("fault_model"))
        need(design.get("launch") == "capture", "launch %r" % design.get("launch"))
        need(design.get("at_speed_period_ns") == AT_SPEED_NS, "at_speed_period_ns %r, the protocol has %r" % (
            design.get("at_speed_period_ns"), AT_SPEED_NS))
        need(design.get("dead_cycles") == 1, "dead_cycles %r" % design.get("dead_cycles"))
        need(design.get("chain_test") is None, "a transition file carries no chain test")
        # Only SRAM observation flops of the chains are masked at the capture pulse
        # (make check-atspeed-masks shows that they cover the at-speed exceptions)
        place = {name: (chain["index"], k) for chain in chains for k, name in enumerate(chain["cells"])}
        listed = design.get("masked_cells")
        need(isinstance(listed, list) and len(set(listed)) == len(listed) and all(
            isinstance(name, str) and name in place and MASKED_CELLS.match(name) for name in listed),
             "masked_cells are not distinct SRAM observation flops of the chains")
        masked = {name: place[name] for name in sorted(listed or []) if name in place}
    else:
        chain_test = design.get("chain_test")
        loads = chain_test.get("loads") if isinstance(chain_test, dict) else None
        need(isinstance(loads, list) and len(loads) > 0, "no chain test loads")
        for number, load in enumerate(loads or []):
            need(isinstance(load, list) and len(load) == 8 and all(
                isinstance(s, str) and re.fullmatch("[01]{%d}" % n, s) for s, n in zip(load, lengths)),
                "chain test load %d" % number)
    for pattern_number, pattern in enumerate(design.get("patterns", [])):
        where = "pattern %d" % pattern_number
        need(pattern.get("index") == pattern_number, where + " index %r" % pattern.get("index"))
        need(pattern.get("capture") in CLOCKS, where + " capture %r" % pattern.get("capture"))
        need(re.fullmatch("[01]{%d}" % len(inputs), pattern.get("inputs", "")), where + " inputs")
        need(re.fullmatch("[01]{%d}" % len(chains), pattern.get("scan_in", "")), where + " scan_in")
        if transition(design):
            need("outputs" not in pattern, where + " strobes outputs")
        else:
            need(re.fullmatch("[01X]{%d}" % len(outputs), pattern.get("outputs", "")), where + " outputs")
        for key, digits in (("load", "01"), ("unload", "01X")):
            strings = pattern.get(key, [])
            need(len(strings) == 8 and all(re.fullmatch("[%s]{%d}" % (digits, n), s)
                                           for s, n in zip(strings, lengths)), where + " " + key)
        if masked and not problems:
            known = [name for name, (c, k) in masked.items()
                     if chains[c]["clock"] == pattern["capture"] and pattern["unload"][c][k] != "X"]
            need(not known, where + " expects a known value from masked cell %s" % (known[:1] or [""])[0])
        if len(problems) > 6:
            break
    need(len(design.get("patterns", [])) > 0, "no patterns")
    if problems:
        fail("pattern file %s: %s" % (path, "; ".join(problems[:6])))
    for chain in chains:
        for name in chain["cells"]:
            instance = netlist.instances.get(name)
            if instance is None or instance.type not in SCAN_FLOPS:
                fail("pattern file %s: chain %d cell %s is no scan flop of the netlist" % (
                    path, chain["index"], name))
    return design


def select_patterns(count, share=None, seed=1, first=None, number=None):
    if first is not None or number is not None:
        first = first or 0
        number = count - first if number is None else number
        if first < 0 or number < 1 or first + number > count:
            fail("patterns %d to %d are not in a file of %d" % (first, first + number - 1, count))
        return list(range(first, first + number))
    if share is not None:
        if not 0 < share <= 1:
            fail("share %g is not in (0, 1]" % share)
        drawn = max(1, round(count * share))
        return sorted(random.Random(seed).sample(range(count), drawn))
    return list(range(count))


# TESTBENCH
def invert(bit, parity):
    if bit in "xX":
        return "x"
    return "1" if (bit == "1") != (parity == "1") else "0"


def vector_rows(design, selection, chain_test=False):
    """One row a cycle: clocks, scan_in, free inputs, expected scan_out, expected outputs (MSB first).

    With chain_test, the chain test's loads come first; without a capture each is its own unload.
    """
    chains = design["chains"]
    shifts = design["shift_cycles"]
    patterns = design["patterns"]
    at_speed = transition(design)
    loads = [{"load": load, "unload": load} for load in design["chain_test"]["loads"]] if chain_test else []
    width_in = len(design["inputs"])
    width_out = len(design["outputs"])
    zero_in = "0" * width_in
    none_out = "x" * width_out
    none_scan = "x" * len(chains)
    shift_clocks = "1" * len(CLOCKS)
    rows = ["0" * len(CLOCKS) + "0" * len(chains) + zero_in + none_scan + none_out]
    compared = 0
    previous = None
    for load in range(len(loads) + len(selection) + 1):
        if load < len(loads):
            pattern = loads[load]
        elif load < len(loads) + len(selection):
            pattern = patterns[selection[load - len(loads)]]
        else:
            pattern = None
        applied = []
        expected = []
        for c, chain in enumerate(chains):
            length = chain["length"]
            bits = ["0"] * shifts
            if pattern is not None:
                for k in range(length):
                    bits[shifts - 1 - k] = invert(pattern["load"][c][k], chain["invert_in"][k])
            seen = ["x"] * shifts
            if previous is not None:
                for k in range(length):
                    seen[length - 1 - k] = invert(previous["unload"][c][k], chain["invert_out"][k])
                compared += sum(bit != "x" for bit in seen)
            applied.append(bits)
            expected.append(seen)
        # The at-speed protocol sets the free inputs in the last shift cycle already
        held = pattern["inputs"][::-1] if at_speed and pattern is not None else zero_in
        for t in range(shifts):
            scan_in = "".join(applied[c][t] for c in reversed(range(len(chains))))
            scan_out = "".join(expected[c][t] for c in reversed(range(len(chains))))
            rows.append(shift_clocks + scan_in + (held if t == shifts - 1 else zero_in) + scan_out + none_out)
        if pattern is not None and "capture" in pattern:
            clocks = "".join("1" if name == pattern["capture"] else "0" for name in reversed(CLOCKS))
            outputs = none_out if at_speed else pattern["outputs"][::-1].replace("X", "x")
            compared += width_out - outputs.count("x")
            rows.append(clocks + pattern["scan_in"][::-1] + pattern["inputs"][::-1] + none_scan + outputs)
        previous = pattern
    return rows, compared


def write_vectors(design, selection, prefix, chain_test=False):
    rows, compared = vector_rows(design, selection, chain_test)
    rows.append("1" * len(rows[0]))
    with open(prefix + ".vec", "w") as out:
        out.write("\n".join(rows) + "\n")
    with open(prefix + ".sel", "w") as out:
        out.write("".join("%x\n" % index for index in selection) or "0\n")
    loads = len(design["chain_test"]["loads"]) if chain_test else 0
    if transition(design) and chain_test:
        fail("a transition pattern file has no chain test")
    return ("+vectors=%s.vec +selected=%s.sel +patterns=%d +chain_loads=%d +expect_bits=%d" % (
        prefix, prefix, len(selection), loads, compared), compared)


def port_declarations(netlist):
    lines = []
    for name in sorted(netlist.ports):
        kind, msb, lsb = netlist.ports[name]
        vector = "" if msb is None else "[%d:%d] " % (msb, lsb)
        if kind == "input":
            lines.append("  logic %s%s = '0;" % (vector, name))
        else:
            lines.append("  wire  %s%s;" % (vector, name))
    return "\n".join(lines)


def bench_text(design, netlist, injected=False):
    chains = design["chains"]
    shifts = design["shift_cycles"]
    inputs = design["inputs"]
    outputs = design["outputs"]
    at_speed = transition(design)
    chain_loads = 0 if at_speed else len(design["chain_test"]["loads"])
    cycles_max = 1 + chain_loads * shifts + len(design["patterns"]) * (shifts + 1) + shifts
    connections = ",\n".join("    .%s(%s)" % (name, name) for name in sorted(netlist.ports))
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    free = "\n".join("    %s = free[%d];" % (name, i) for i, name in enumerate(inputs))
    pulses = "\n".join("    %s = level & pulse[%d];" % (name, i) for i, name in enumerate(CLOCKS))
    constants = "\n".join("    %s = 1'b%d;" % (name, value) for name, value in sorted(CONSTANTS.items()))
    observed = ",\n    ".join(reversed(outputs))
    cell_names = "\n".join('    cell_name[%d][%d] = "%s";' % (c, k, name)
                           for c, chain in enumerate(chains) for k, name in enumerate(chain["cells"]))
    output_names = "\n".join('    output_name[%d] = "%s";' % (j, name) for j, name in enumerate(outputs))
    capture_call = "at_speed(label);" if at_speed else "cycle(1'b0, label, -1);"
    at_speed_task = at_speed_text(free, injected) if at_speed else ""
    return f"""`timescale 1ns/1ps

module {TOP};

  localparam int  CHAINS = {len(chains)};
  localparam int  SHIFTS = {shifts};
  localparam int  INPUTS = {len(inputs)};
  localparam int  OUTPUTS = {len(outputs)};
  localparam int  CLOCK_COUNT = {len(CLOCKS)};
  localparam int  MAX_PATTERNS = {len(design["patterns"])};
  localparam int  CHAIN_LOADS = {chain_loads};
  localparam int  MAX_ROWS = {cycles_max};
  localparam int  WIDTH = CLOCK_COUNT + 2 * CHAINS + INPUTS + OUTPUTS;
  localparam int  MAX_REPORTS = {MAX_REPORTS};
  localparam real PERIOD_NS = {design["period_ns"]:.1f};
  localparam real INPUT_NS = {design["input_ns"]:.1f};
  localparam real STROBE_NS = {design["strobe_ns"]:.1f};
  localparam real RISE_NS = {design["clock_rise_ns"]:.1f};
  localparam real FALL_NS = {design["clock_fall_ns"]:.1f};
  localparam int  LENGTH [CHAINS] = '{{{lengths}}};

  // PORTS
{port_declarations(netlist)}

  {DESIGN} dut (
{connections});

  wire [OUTPUTS-1:0] observed = {{
    {observed}}};

  // VECTORS
  // The row after the last cycle is all ones, so a file that was cut short is seen.
  logic [WIDTH-1:0] vectors [0:MAX_ROWS];
  logic [31:0]      selected [0:MAX_PATTERNS-1];
  string            cell_name [CHAINS][SHIFTS];
  string            output_name [OUTPUTS];
  int               row = 0;
  int               compared = 0;
  int               errors = 0;
  int               unknowns = 0;
  bit               record = 0;

  initial begin
{cell_names}
{output_names}
  end

  // Only a known wrong value is a mismatch. An unknown where a value is expected
  // is counted apart, and fails a fault-free run as well.
  function automatic void mismatch(input string text);
    errors++;
    if (errors <= MAX_REPORTS) $display("MISMATCH %s", text);
  endfunction

  function automatic void unknown(input string text);
    unknowns++;
    if (unknowns <= MAX_REPORTS) $display("UNKNOWN %s", text);
  endfunction

  task automatic set_clocks(input logic [CLOCK_COUNT-1:0] pulse, input logic level);
{pulses}
  endtask

  // One tester cycle: row applied at INPUT_NS, strobe, clock pulse. A shift cycle
  // compares scan_out against the unload of the pattern before; a capture cycle
  // compares the measured outputs.
  task automatic cycle(input logic shift, input string label, input int step);
    logic [CLOCK_COUNT-1:0] pulse;
    logic [CHAINS-1:0]      expect_scan;
    logic [OUTPUTS-1:0]     expect_out;
    logic [INPUTS-1:0]      free;
    int                     position;
    string                  text;

    #(INPUT_NS);
    {{pulse, scan_in, free, expect_scan, expect_out}} = vectors[row];
    row++;
    scan_en = shift;
{free}
    #(STROBE_NS - INPUT_NS);
    if (record) $display("RECORD %b %b", scan_out, observed);
    for (int c = 0; c < CHAINS; c++) begin
      if (expect_scan[c] === 1'bx) continue;
      compared++;
      position = LENGTH[c] - 1 - step;
      if (scan_out[c] === expect_scan[c]) continue;
      text = $sformatf("%s chain %0d cell %0d %s: expected %b, seen %b (scan_out[%0d], shift %0d, %0.1f ns)",
                       label, c, position, cell_name[c][position], expect_scan[c], scan_out[c], c, step, $realtime);
      if ($isunknown(scan_out[c])) unknown(text);
      else mismatch(text);
    end
    for (int j = 0; j < OUTPUTS; j++) begin
      if (expect_out[j] === 1'bx) continue;
      compared++;
      if (observed[j] === expect_out[j]) continue;
      text = $sformatf("%s output %s: expected %b, seen %b (capture, %0.1f ns)",
                       label, output_name[j], expect_out[j], observed[j], $realtime);
      if ($isunknown(observed[j])) unknown(text);
      else mismatch(text);
    end
    #(RISE_NS - STROBE_NS);
    set_clocks(pulse, 1'b1);
    #(FALL_NS - RISE_NS);
    set_clocks(pulse, 1'b0);
    #(PERIOD_NS - FALL_NS);
  endtask

{at_speed_task}  // SEQUENCE
  initial begin
    string vector_file;
    string selected_file;
    int    patterns;
    int    loads;
    int    expect_bits;
    int    rows;
    string label;

    if (!$value$plusargs("vectors=%s", vector_file) || !$value$plusargs("selected=%s", selected_file)
        || !$value$plusargs("patterns=%d", patterns) || !$value$plusargs("chain_loads=%d", loads)
        || !$value$plusargs("expect_bits=%d", expect_bits)) begin
      $display("PATTERN CHECK FAIL: +vectors, +selected, +patterns, +chain_loads and +expect_bits are needed");
      $fatal(1, "missing plusargs");
    end
    rows = 1 + loads * SHIFTS + patterns * (SHIFTS + 1) + SHIFTS;
    if (patterns < 0 || patterns > MAX_PATTERNS || (loads != 0 && loads != CHAIN_LOADS) || patterns + loads < 1) begin
      $display("PATTERN CHECK FAIL: %0d patterns and %0d chain test loads asked, the bench holds up to %0d and %0d",
               patterns, loads, MAX_PATTERNS, CHAIN_LOADS);
      $fatal(1, "pattern count");
    end
    $readmemb(vector_file, vectors, 0, rows);
    $readmemh(selected_file, selected, 0, patterns > 0 ? patterns - 1 : 0);
    if (vectors[rows] !== '1 || (patterns > 0 && $isunknown(selected[patterns - 1]))) begin
      $display("PATTERN CHECK FAIL: %s or %s does not hold %0d cycles of %0d patterns", vector_file,
               selected_file, rows, patterns);
      $fatal(1, "vector file");
    end
    record = $test$plusargs("record");
    $display("%0d chain test loads, %0d patterns, %0d cycles from %s", loads, patterns, rows, vector_file);

{constants}
    cycle(1'b1, "test_setup", -1);
    label = "power-up state";
    for (int load = 0; load < loads; load++) begin
      for (int step = 0; step < SHIFTS; step++)
        cycle(1'b1, label, step);
      label = $sformatf("chain test load %0d", load);
    end
    for (int load = 0; load <= patterns; load++) begin
      for (int step = 0; step < SHIFTS; step++)
        cycle(1'b1, label, step);
      if (load < patterns) begin
        label = $sformatf("pattern %0d", selected[load]);
        {capture_call}
      end
    end

    if (record) begin
      $display("PATTERN RECORD DONE: %0d cycles", row);
    end else if (errors == 0 && unknowns == 0 && compared == expect_bits && compared > 0) begin
      $display("PATTERN CHECK PASS: %0d patterns, %0d bits compared", patterns, compared);
    end else begin
      $display("PATTERN CHECK FAIL: %0d mismatches, %0d unknown, %0d bits compared, %0d in the vectors",
               errors, unknowns, compared, expect_bits);
      $error("pattern check failed");
    end
    $finish;
  end

endmodule
"""


def at_speed_text(free, injected):
    periods = " : ".join("pulse[%d] ? %.3f" % (k, AT_SPEED_NS[name]) for k, name in enumerate(CLOCKS)) + " : 0.0"
    launch = "    dut.fault_launch = 1'b1;\n" if injected else ""
    window = "    dut.fault_window = 1'b1;\n" if injected else ""
    release = "    dut.fault_window = 1'b0;\n    dut.fault_launch = 1'b0;\n" if injected else ""
    # A sampled fault holds its site from the launch pulse's fall to the end of the
    # capture cycle, while the pulsing clock is low, so no edge races the release.
    return f"""  // AT-SPEED SEQUENCE
  // Dead cycle with scan_en falling, launch and capture pulses of the pattern's
  // clock at its functional period, dead cycle with scan_en rising. The inputs
  // hold from the last shift cycle and nothing is strobed.
  task automatic at_speed(input string label);
    logic [CLOCK_COUNT-1:0] pulse;
    logic [CHAINS-1:0]      expect_scan;
    logic [OUTPUTS-1:0]     expect_out;
    logic [INPUTS-1:0]      free;
    real                    period;

    #(INPUT_NS);
    {{pulse, scan_in, free, expect_scan, expect_out}} = vectors[row];
    row++;
    scan_en = 1'b0;
{free}
    if ($isunknown(pulse) || $countones(pulse) != 1) begin
      $display("PATTERN CHECK FAIL: %s pulses %b, not one clock", label, pulse);
      $fatal(1, "capture clock");
    end
    period = {periods};
    #(PERIOD_NS - INPUT_NS);

{launch}    #(period / 4.0);
    set_clocks(pulse, 1'b1);
    #(period / 2.0);
    set_clocks(pulse, 1'b0);
    #(period / 4.0);

{window}    #(period / 4.0);
    set_clocks(pulse, 1'b1);
    #(period / 2.0);
    set_clocks(pulse, 1'b0);
    #(period / 4.0);

{release}    scan_en = 1'b1;
    #(PERIOD_NS);
  endtask

"""


# SIMULATOR RUNS
class Batch:
    """Runs rows of plusargs on one build through the batch script of the make include."""

    def __init__(self, script, design_list, work):
        self.script = os.path.abspath(script)
        self.design_list = os.path.abspath(design_list)
        self.work = work
        for path in (self.script, self.design_list):
            if not os.path.isfile(path):
                fail("no file " + path)

    def run(self, name, sources, rows, jobs, threads, lane_timeout, power_up=None):
        folder = os.path.join(self.work, name)
        results = os.path.join(folder, "results")
        os.makedirs(results, exist_ok=True)
        for entry in os.listdir(results):
            if entry.endswith((".log", ".exit")):
                os.remove(os.path.join(results, entry))
        file_list = os.path.join(folder, "files.f")
        with open(file_list, "w") as out:
            out.write("-f %s\n" % self.design_list)
            out.write("".join(path + "\n" for path in sources))
        row_file = os.path.join(folder, "rows.txt")
        with open(row_file, "w") as out:
            out.write("".join(row + "\n" for row in rows))
        limit = 600 + lane_timeout * ((len(rows) + jobs - 1) // jobs)
        environment = dict(os.environ, SOURCES=file_list, ROWS=row_file, RESULTS=results,
                           JOBS=str(jobs), THREADS=str(threads), LANE_TIMEOUT=str(lane_timeout),
                           BATCH_TIMEOUT=str(limit))
        environment.pop("POWER_UP", None)
        if power_up is not None:
            environment["POWER_UP"] = str(power_up)
        start = time.time()
        status = subprocess.run(["bash", self.script], cwd=ROOT, env=environment).returncode
        elapsed = time.time() - start
        outcomes = []
        for index in range(len(rows)):
            log = os.path.join(results, "%d.log" % index)
            ending = os.path.join(results, "%d.exit" % index)
            text = open(log, errors="replace").read() if os.path.isfile(log) else None
            exit_text = open(ending).read().strip() if os.path.isfile(ending) else None
            outcomes.append(Outcome(index, log, text, exit_text))
        return outcomes, status, elapsed


class Outcome:
    VERDICT = re.compile(r"^PATTERN CHECK (PASS|FAIL): (.*)$", re.M)

    def __init__(self, index, log, text, exit_text):
        self.index = index
        self.log = log
        self.text = text
        self.exit = exit_text
        verdicts = self.VERDICT.findall(text or "")
        self.verdict = verdicts[-1][0] if verdicts else None
        self.detail = verdicts[-1][1] if verdicts else ""
        self.mismatches = re.findall(r"^MISMATCH (.*)$", text or "", re.M)
        self.unknown_lines = re.findall(r"^UNKNOWN (.*)$", text or "", re.M)
        numbers = re.fullmatch(r"(\d+) mismatches, (\d+) unknown, (\d+) bits compared, (\d+) in the vectors",
                               self.detail)
        self.errors = int(numbers.group(1)) if numbers else None
        self.unknowns = int(numbers.group(2)) if numbers else None
        self.compared = int(numbers.group(3)) if numbers else None
        if self.verdict == "PASS":
            numbers = re.fullmatch(r"\d+ patterns, (\d+) bits compared", self.detail)
            self.errors = 0
            self.unknowns = 0
            self.compared = int(numbers.group(1)) if numbers else None

    def passed(self, expect_bits):
        return (self.exit == "0" and self.verdict == "PASS" and self.compared == expect_bits
                and expect_bits > 0)

    def ended(self, expect_bits):
        return (self.exit in ("0", "1") and self.verdict == "FAIL" and self.errors is not None
                and self.unknowns is not None and self.compared == expect_bits)

    def failed_cleanly(self, expect_bits):
        """A run that ended on its own with a FAIL verdict from known wrong values."""
        return self.ended(expect_bits) and self.errors > 0

    def unknown_only(self, expect_bits):
        """Possibly detected: the run ended on its own, and every difference is an unknown."""
        return self.ended(expect_bits) and self.errors == 0 and self.unknowns > 0

    def describe(self):
        if self.text is None:
            return "no log (exit %s)" % self.exit
        if self.verdict is None:
            lines = [line for line in self.text.splitlines() if "warning" not in line.lower()]
            return "exit %s, no verdict; last line: %s" % (self.exit, lines[-1] if lines else "none")
        return "exit %s, %s: %s" % (self.exit, self.verdict, self.detail)


def write_bench(design, netlist, folder, injected=False):
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, TOP + ".sv")
    with open(path, "w") as out:
        out.write(bench_text(design, netlist, injected))
    return path


# FAULT LIST AND INJECTION
def read_faults(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail("fault list: %s" % error)
    header = lines[0].split("\t") if lines else []
    if header not in (FAULT_COLUMNS, TRANSITION_COLUMNS):
        fail("fault list %s: header is neither %s nor %s" % (path, " ".join(FAULT_COLUMNS),
                                                              " ".join(TRANSITION_COLUMNS)))
    faults = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail("fault list %s line %d: %d columns" % (path, number, len(fields)))
        row = dict(zip(header, fields))
        kind = row.get("stuck", row.get("transition"))
        if not row["fault"].isdigit() or kind not in ("0", "1", "rise", "fall") or \
                ("stuck" in row) != (kind in ("0", "1")):
            fail("fault list %s line %d: unparsed: %s" % (path, number, line))
        if (row["class"] == "detected") != row["pattern"].isdigit():
            fail("fault list %s line %d: class %s with pattern %s" % (path, number, row["class"], row["pattern"]))
        faults.append(row)
    return faults


def fault_kind(fault):
    if "transition" in fault:
        return {"rise": "slow-to-rise", "fall": "slow-to-fall", "x": "unknown in frame 2"}[fault["transition"]]
    return "stuck-at-%s" % fault["stuck"]


def fault_columns(faults):
    return TRANSITION_COLUMNS if faults and "transition" in faults[0] else FAULT_COLUMNS


def write_faults(faults, path):
    columns = fault_columns(faults)
    with open(path, "w") as out:
        out.write("\t".join(columns) + "\n")
        out.write("".join("\t".join(f[c] for c in columns) + "\n" for f in faults))


def scan_enable_cells(netlist, directions):
    """Instances on the scan-enable path: buffers and inverters that drive a scan flop's SCE, back to the port."""
    drivers = {}
    for instance in netlist.instances.values():
        for pin, (net, _, _) in instance.pins.items():
            if directions.get(instance.type, {}).get(pin) == "output":
                drivers[net] = instance
    for left, right in netlist.assigns:
        if right in drivers:
            drivers[left] = drivers[right]
    found = set()
    work = [instance.pins["SCE"][0] for instance in netlist.instances.values()
            if instance.type in SCAN_FLOPS and "SCE" in instance.pins]
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        instance = drivers.get(net)
        if instance is None or not re.match(r"sg13g2_(buf|inv|dlygate)", instance.type):
            continue
        found.add(instance.name)
        if "A" in instance.pins:
            work.append(instance.pins["A"][0])
    return found


def untestable_classes(faults):
    return TRANSITION_UNTESTABLE if fault_columns(faults) == TRANSITION_COLUMNS else UNTESTABLE


def draw_faults(faults, detected, untestable, seed, force=(), chain=0, places=None):
    """Detected, untestable and chain-class samples. places: (chain of each scan cell, scan-enable cells,
    pattern of the test-logic instances)."""
    generator = random.Random(seed)
    classes = untestable_classes(faults)
    pool = [f for f in faults if f["class"] == "detected"]
    if len(pool) < detected:
        fail("%d detected faults in the list, %d to draw" % (len(pool), detected))
    sample = generator.sample(pool, detected)
    by_class = {name: [f for f in faults if f["class"] == name] for name in classes}
    available = sum(len(rows) for rows in by_class.values())
    if available < untestable:
        fail("%d proven untestable faults in the list, %d to draw" % (available, untestable))
    # Every class present gets its share before the rest is drawn from all of them
    share = untestable // len(classes)
    drawn = []
    for name in classes:
        drawn += generator.sample(by_class[name], min(share, len(by_class[name])))
    chosen = {f["fault"] for f in drawn}
    rest = [f for name in classes for f in by_class[name] if f["fault"] not in chosen]
    drawn += generator.sample(rest, untestable - len(drawn))

    # Chain faults: a share on the cells of every chain, a share on the scan-enable path, a share on the
    # test logic where the netlist has it, the rest from the whole class
    flush = []
    if chain:
        cell_chain, enable_cells, focus = places
        pool = [f for f in faults if f["class"] == "chain"]
        if len(pool) < chain:
            fail("%d chain faults in the list, %d to draw" % (len(pool), chain))
        taken = set()

        def take(rows, count, what):
            rows = [f for f in rows if f["fault"] not in taken]
            if count and not rows:
                fail("no chain fault on %s in the list" % what)
            for fault in generator.sample(rows, min(count, len(rows))):
                taken.add(fault["fault"])
                flush.append(fault)

        per_chain = max(1, chain // 16)
        for index in sorted(set(cell_chain.values())):
            take([f for f in pool if cell_chain.get(f["cell"]) == index], per_chain, "chain %d" % index)
        take([f for f in pool if f["cell"] in enable_cells or (f["cell"] in cell_chain and f["pin"] == "SCE")],
             max(1, chain // 4), "the scan-enable path")
        logic = [f for f in pool if re.search(focus, f["cell"])]
        if logic:
            take(logic, max(1, chain // 8), "the test logic")
        take(pool, max(0, chain - len(flush)), "the chain class")
    chosen = {f["fault"] for f in sample + drawn + flush}
    for fault in faults:
        if fault["fault"] in force and fault["fault"] not in chosen:
            if fault["class"] in classes:
                drawn.append(fault)
            elif fault["class"] == "chain":
                flush.append(fault)
            else:
                sample.append(fault)
    return sample, drawn, flush


def forcing(number, fault, point):
    """The condition and value that select fault number at its injection point."""
    if "transition" not in fault:
        return "(fault_select == %d) ? 1'b%s : " % (number, fault["stuck"])
    if fault["transition"] == "x":
        return "(fault_window && fault_select == %d) ? 1'bx : " % number
    # The site keeps its frame 1 value through frame 2 where that value is the
    # transition's initial one, which holds a late rise (or fall) past the capture pulse
    held = "0" if fault["transition"] == "rise" else "1"
    return "(fault_window && fault_select == %d && fault_old[%d] === 1'b%s) ? 1'b%s : " % (
        number, point, held, held)


def inject(netlist, directions, faults, path):
    """Writes a copy of the netlist with fault K selected by fault_select == K (1-based)."""
    points = defaultdict(list)
    for number, fault in enumerate(faults, 1):
        instance = netlist.instances.get(fault["cell"])
        if instance is None:
            fail("fault %s: no instance %s in the netlist" % (fault["fault"], fault["cell"]))
        if instance.type != fault["cell_type"]:
            fail("fault %s: %s is a %s, the list says %s" % (fault["fault"], fault["cell"], instance.type,
                                                           fault["cell_type"]))
        direction = directions.get(instance.type, {}).get(fault["pin"])
        if direction is None:
            fail("fault %s: %s has no pin %s in the cell models" % (fault["fault"], instance.type, fault["pin"]))
        points[(fault["cell"], fault["pin"])].append((number, fault))

    edits = []
    wires = []
    assigns = []
    samples = []
    for point, (key, selections) in enumerate(sorted(points.items())):
        instance = netlist.instances[key[0]]
        pin = key[1]
        wire = "fault_point_%d" % point
        wires.append(" wire %s;" % wire)
        choice = "".join(forcing(number, fault, point) for number, fault in selections)
        connection = instance.pins.get(pin)
        if directions[instance.type][pin] == "input":
            original = connection[0] if connection else "1'bz"
            assigns.append(" assign %s = %s%s;" % (wire, choice, original))
            samples.append("  fault_old[%d] = %s;" % (point, original))
        else:
            if connection:
                assigns.append(" assign %s = %s%s;" % (connection[0], choice, wire))
            samples.append("  fault_old[%d] = %s;" % (point, wire))
        if connection:
            if connection[0].startswith("{"):
                fail("fault on bus pin %s.%s" % key)
            edits.append((connection[1], connection[2], wire))
        else:
            # An unconnected pin gets the wire in a new connection
            edits.append((instance.close, instance.close, "%s.%s(%s)" % (", " if instance.pins else "", pin, wire)))
    text = netlist.text
    head = [" int fault_select = 0;"]
    tail = list(assigns)
    if any("transition" in fault for fault in faults):
        # The testbench raises fault_launch at the start of the launch cycle and
        # fault_window from the launch pulse to the end of the capture cycle
        head += [" bit fault_launch = 1'b0;", " bit fault_window = 1'b0;",
                 " logic [%d:0] fault_old;" % (len(points) - 1)]
        tail += [" always @(posedge fault_launch) begin"] + samples + [" end"]
    head = "\n".join(head + wires) + "\n"
    tail = "\n".join(tail + [
        " initial begin",
        '  if (!$value$plusargs("fault_select=%d", fault_select)) fault_select = 0;',
        '  $display("fault_select %0d", fault_select);',
        " end"]) + "\n"
    edits.append((netlist.header_end, netlist.header_end, "\n" + head))
    edits.append((netlist.module_end, netlist.module_end, tail))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(path, "w") as out:
        out.write(text)
    return len(points)


# COMMANDS
def prepare(args):
    netlist = Netlist(args.netlist)
    directions = cell_directions()
    design = load_patterns(args.patterns, netlist)
    return netlist, directions, design


def chain_problems(netlist, directions, design):
    traced = trace_chains(netlist, directions)
    problems = compare_chains(design, traced)
    if problems:
        for problem in problems:
            print("chain description: " + problem)
    else:
        print("chain description: the %d chains of the pattern file match the netlist trace (cells and "
              "inversions)" % len(traced))
    return problems


def summary_time(elapsed, count, what):
    print("%s: %d patterns in %.1f s, %.3f s a pattern (build included)" % (what, count, elapsed,
                                                                              elapsed / max(count, 1)))


def command_check(args):
    netlist, directions, design = prepare(args)
    problems = chain_problems(netlist, directions, design)
    selection = select_patterns(len(design["patterns"]), args.share, args.seed, args.patterns_from, args.count)
    folder = os.path.join(args.work, "check")
    bench = write_bench(design, netlist, folder)
    at_speed = transition(design)
    plusargs, expect_bits = write_vectors(design, selection, os.path.join(folder, "patterns"),
                                          chain_test=not at_speed)
    if at_speed:
        captures = defaultdict(int)
        for index in selection:
            captures[design["patterns"][index]["capture"]] += 1
        # The last shift cycle must shift the first cell's bit in, so a pattern whose
        # scan_in differs from that bit gets it at the start of the dead cycle
        late = sum(1 for index in selection if design["patterns"][index]["scan_in"] != "".join(
            invert(design["patterns"][index]["load"][c][0], chain["invert_in"][0])
            for c, chain in enumerate(design["chains"])))
        print("scan_in: %d of %d patterns set it apart from the first cells' scan-in bits, so it changes at the "
              "start of the dead cycle instead of the last shift cycle" % (late, len(selection)))
        print("transition pattern check on %s: %d of %d patterns (%s), launch and capture at %s, %d bits to "
              "compare" % (netlist.path, len(selection), len(design["patterns"]),
                           ", ".join("%d %s" % (captures[name], name) for name in CLOCKS),
                           ", ".join("%g ns" % AT_SPEED_NS[name] for name in CLOCKS), expect_bits))
    else:
        print("pattern check on %s: the chain test (%d loads) and %d of %d patterns, %d bits to compare" % (
            netlist.path, len(design["chain_test"]["loads"]), len(selection), len(design["patterns"]),
            expect_bits))
    batch = Batch(args.batch, args.design_list, args.work)
    outcomes, status, elapsed = batch.run("check", [os.path.abspath(netlist.path), bench], [plusargs],
                                          jobs=1, threads=args.threads, lane_timeout=args.timeout)
    outcome = outcomes[0]
    for line in outcome.mismatches:
        print("MISMATCH " + line)
    for line in outcome.unknown_lines:
        print("UNKNOWN " + line)
    summary_time(elapsed, len(selection), "run time")
    print("log: %s" % outcome.log)
    if status != 0:
        problems.append("the simulator batch ended with %d" % status)
    if not outcome.passed(expect_bits):
        problems.append(outcome.describe())
    if problems:
        print("PATTERN CHECK FAIL: %s" % "; ".join(problems[:4]))
        return 1
    print("PATTERN CHECK PASS: %d patterns, %d bits compared" % (len(selection), expect_bits))
    return 0


def fault_places(netlist, directions, design, args):
    cell_chain = {name: chain["index"] for chain in design["chains"] for name in chain["cells"]}
    return cell_chain, scan_enable_cells(netlist, directions), args.chain_focus


def fault_check(args, netlist, directions, design, faults, folder, force=(), label=None):
    """Runs the sample; returns the faults that disagree with their class (an empty list passes)."""
    at_speed = transition(design)
    if at_speed != (fault_columns(faults) == TRANSITION_COLUMNS):
        fail("fault list %s does not go with the %s pattern file" % (args.faults, design["format"]))
    chain = args.chain if args.chain is not None else 0 if at_speed else 50
    if at_speed and chain:
        fail("a transition pattern file has no chain test for %d chain faults" % chain)
    classes = untestable_classes(faults)
    detected, untestable, flush = draw_faults(faults, args.detected, args.untestable, args.seed, force,
                                              chain, fault_places(netlist, directions, design, args))
    # The long runs go first, so the batch ends with the short ones
    sample = untestable + flush + detected
    os.makedirs(folder, exist_ok=True)
    injected = os.path.join(folder, "injected.v")
    points = inject(netlist, directions, sample, injected)
    counts = defaultdict(int)
    for fault in untestable:
        counts[fault["class"]] += 1
    print("%s%d detected, %d proven untestable (%s) and %d chain faults drawn from all rows of %s with seed %d, "
          "%d injection points" % (label or "", len(detected), len(untestable),
                                   ", ".join("%d %s" % (counts[n], n) for n in classes), len(flush),
                                   args.faults, args.seed, points))
    if flush:
        cell_chain, enable_cells, focus = fault_places(netlist, directions, design, args)
        spread = defaultdict(int)
        for fault in flush:
            spread["chain %d" % cell_chain[fault["cell"]] if fault["cell"] in cell_chain else "other cells"] += 1
        print("chain faults: %s; %d on the scan-enable path, %d on the test logic (%s)" % (
            ", ".join("%d on %s" % (spread[key], key) for key in sorted(spread)),
            sum(1 for f in flush if f["cell"] in enable_cells or (f["cell"] in cell_chain and f["pin"] == "SCE")),
            sum(1 for f in flush if re.search(focus, f["cell"])), focus))
    bench = write_bench(design, netlist, folder, injected=at_speed)
    count = len(design["patterns"])
    full = select_patterns(count, args.share, args.seed)
    full_args, full_bits = write_vectors(design, full, os.path.join(folder, "share"), chain_test=not at_speed)
    rows = [full_args + " +fault_select=0"]
    expects = [full_bits]
    if flush:
        chain_args, chain_bits = write_vectors(design, [], os.path.join(folder, "chain_test"), chain_test=True)
    single = {}
    for number, fault in enumerate(sample, 1):
        if fault["class"] == "detected":
            index = int(fault["pattern"])
            if index >= count:
                fail("fault %s: pattern %d is not in the file" % (fault["fault"], index))
            if index not in single:
                single[index] = write_vectors(design, [index], os.path.join(folder, "pattern_%d" % index))
            rows.append(single[index][0] + " +fault_select=%d" % number)
            expects.append(single[index][1])
        elif fault["class"] == "chain":
            rows.append(chain_args + " +fault_select=%d" % number)
            expects.append(chain_bits)
        else:
            rows.append(full_args + " +fault_select=%d" % number)
            expects.append(full_bits)
    shared = "" if len(full) == count else " (share %g, seed %d)" % (args.share, args.seed)
    if at_speed:
        print("untestable faults and the fault-free run each take %d of %d patterns%s; detected faults their "
              "pattern alone" % (len(full), count, shared))
    else:
        print("untestable faults and the fault-free run each take the chain test and %d of %d patterns%s; "
              "chain faults the chain test alone" % (len(full), count, shared))
    batch = Batch(args.batch, args.design_list, args.work)
    outcomes, status, elapsed = batch.run(os.path.relpath(folder, args.work), [injected, bench], rows,
                                          jobs=args.jobs, threads=1, lane_timeout=args.timeout)
    print("%d runs in %.1f s on %d processes" % (len(rows), elapsed, args.jobs))

    # A fault seen only as an unknown from the unknown power-up state is run again from an
    # all-0 and from an all-1 start of every flop, and counts as seen only where both starts
    # show a known wrong value.
    unknown = [number for number, fault in enumerate(sample, 1)
               if fault["class"] in ("detected", "chain") and outcomes[number].unknown_only(expects[number])
               and "fault_select %d" % number in (outcomes[number].text or "")]
    starts = {}
    if unknown:
        again = [0] + unknown
        for power_up in (0, 1):
            rerun, rerun_status, rerun_elapsed = batch.run(
                os.path.relpath(folder, args.work) + "_start%d" % power_up, [injected, bench],
                [rows[number] for number in again], jobs=args.jobs, threads=1, lane_timeout=args.timeout,
                power_up=power_up)
            starts[power_up] = dict(zip(again, rerun))
            print("%d faults seen only as unknowns run again from an all-%d start: %d runs in %.1f s" % (
                len(unknown), power_up, len(again), rerun_elapsed))
            if rerun_status != 0 and any(outcome.exit is None or outcome.text is None for outcome in rerun):
                fail("the simulator batch from an all-%d start ended with %d before every run had ended" % (
                    power_up, rerun_status))

    def known_from_both(number, kind):
        for power_up in (0, 1):
            outcome = starts[power_up][number]
            if not outcome.failed_cleanly(expects[number]) or "fault_select %d" % number not in (outcome.text or ""):
                return False
            if kind == "chain" and not any("(scan_out[" in line for line in outcome.mismatches):
                return False
        return True

    wrong = []
    for power_up, outcomes_from in starts.items():
        clean_start = outcomes_from[0]
        if not clean_start.passed(expects[0]):
            wrong.append("fault-free run from an all-%d start did not pass: %s" % (power_up, clean_start.describe()))
    clean = outcomes[0]
    if not clean.passed(expects[0]) or "fault_select 0" not in (clean.text or ""):
        wrong.append("fault-free run (fault_select=0) did not pass: %s" % clean.describe())
        for line in (clean.mismatches + clean.unknown_lines)[:5]:
            wrong.append("  MISMATCH " + line)
    else:
        print("fault-free run on the injected copy: %s" % clean.detail)
    seen = defaultdict(int)
    split = defaultdict(int)
    possible = defaultdict(list)
    for number, fault in enumerate(sample, 1):
        outcome = outcomes[number]
        kind = "chain" if fault["class"] == "chain" else "detected" if fault["class"] == "detected" else "untestable"
        name = "fault %s %s/%s %s (%s%s)" % (fault["fault"], fault["cell"], fault["pin"], fault_kind(fault),
                                             fault["class"], ", pattern " + fault["pattern"]
                                             if fault["class"] == "detected" else "")
        known = outcome.failed_cleanly(expects[number])
        if kind == "chain":
            known = known and any("(scan_out[" in line for line in outcome.mismatches)
        if "fault_select %d" % number not in (outcome.text or ""):
            wrong.append("%s: the run did not select the fault: %s" % (name, outcome.describe()))
            continue
        if outcome.unknown_only(expects[number]) and kind != "untestable" and known_from_both(number, kind):
            seen[kind] += 1
            split[kind] += 1
            continue
        if outcome.unknown_only(expects[number]):
            possible[kind].append(fault)
        if kind == "untestable":
            if outcome.passed(expects[number]) or outcome.unknown_only(expects[number]):
                seen[kind] += 1
            else:
                wrong.append("%s: seen by the patterns: %s" % (name, outcome.describe()))
                for line in outcome.mismatches[:3]:
                    wrong.append("  MISMATCH " + line)
        elif known:
            seen[kind] += 1
        elif outcome.unknown_only(expects[number]):
            wrong.append("%s: seen only as an unknown by %s, possibly detected: %s" % (
                name, "its pattern" if kind == "detected" else "the chain test", outcome.describe()))
            for line in outcome.unknown_lines[:2]:
                wrong.append("  UNKNOWN " + line)
        else:
            wrong.append("%s: not seen by %s: %s" % (
                name, "its pattern" if kind == "detected" else "the chain test", outcome.describe()))
    # The batch exits 1 when any run does, as every detected fault's run must
    if status != 0 and any(outcome.exit is None or outcome.text is None for outcome in outcomes):
        wrong.append("the simulator batch ended with %d before every run had ended" % status)
    for line in wrong:
        print(line)
    print("unknown rule: a fault counts as seen only by a known wrong value; seen only as an unknown (possibly "
          "detected): %d of %d detected, %d of %d chain, %d of %d untestable" % (
              len(possible["detected"]), len(detected), len(possible["chain"]), len(flush),
              len(possible["untestable"]), len(untestable)))
    if unknown:
        print("seen only as an unknown from the unknown start, and with a known wrong value from both the all-0 "
              "and the all-1 start: %d of %d detected, %d of %d chain" % (
                  split["detected"], len(detected), split["chain"], len(flush)))
    for fault in possible["untestable"]:
        print("  possibly detected, not counted: fault %s %s/%s %s (%s)" % (
            fault["fault"], fault["cell"], fault["pin"], fault_kind(fault), fault["class"]))
    chain_part = "" if at_speed else ", %d of %d chain faults seen by the chain test" % (seen["chain"], len(flush))
    if wrong:
        print("FAULT SAMPLE FAIL: %d of %d detected faults seen%s, %d of %d untestable faults never seen, "
              "%d disagreements" % (seen["detected"], len(detected), chain_part, seen["untestable"],
                                    len(untestable), len([w for w in wrong if not w.startswith("  ")])))
    else:
        chain_part = "" if at_speed else ", %d chain faults all seen by the chain test" % seen["chain"]
        print("FAULT SAMPLE PASS: %d detected faults all seen%s, %d untestable faults never seen" % (
            seen["detected"], chain_part, seen["untestable"]))
    return wrong


def command_faults(args):
    netlist, directions, design = prepare(args)
    faults = read_faults(args.faults)
    wrong = fault_check(args, netlist, directions, design, faults, os.path.join(args.work, "faults"))
    return 1 if wrong else 0


def command_selftest(args):
    netlist, directions, design = prepare(args)
    faults = read_faults(args.faults)
    if transition(design):
        return selftest_transition(args, netlist, directions, design, faults)
    generator = random.Random(args.seed)
    folder = os.path.join(args.work, "selftest")
    os.makedirs(folder, exist_ok=True)
    bench = write_bench(design, netlist, folder)
    verdicts = []

    # Chain description and netlist
    traced = trace_chains(netlist, directions)
    bad = json.loads(json.dumps(design))
    cells = bad["chains"][0]["cells"]
    cells[10], cells[11] = cells[11], cells[10]
    found = compare_chains(bad, traced)
    print("two cells of chain 0 swapped: %s" % (found[0] if found else "NOT SEEN"))
    verdicts.append(len(found) == 1 and "chain 0 cell 10 " in found[0])
    bad = json.loads(json.dumps(design))
    bad["chains"][7]["invert_out"] = "".join("1" if b == "0" else "0" for b in bad["chains"][7]["invert_out"])
    found = compare_chains(bad, traced)
    print("chain 7 output inversions complemented: %s" % (found[0] if found else "NOT SEEN"))
    verdicts.append(len(found) == 1 and "chain 7 invert_out" in found[0])
    bad = json.loads(json.dumps(design))
    bad["netlist_md5"] = "0" * 32
    bad_file = os.path.join(folder, "patterns_md5.json")
    with open(bad_file, "w") as out:
        json.dump(bad, out)
    try:
        load_patterns(bad_file, netlist)
        print("pattern file for another netlist: NOT REFUSED")
        verdicts.append(False)
    except CheckError as error:
        print("pattern file for another netlist: refused (%s)" % str(error)[-90:])
        verdicts.append("netlist_md5" in str(error))

    # Inverted expected bits
    count = len(design["patterns"])
    index = generator.randrange(count)
    pattern = design["patterns"][index]
    known = [(c, k) for c, bits in enumerate(pattern["unload"]) for k, bit in enumerate(bits) if bit != "X"]
    chain, cell = generator.choice(known)
    outputs = [j for j, bit in enumerate(pattern["outputs"]) if bit != "X"]
    selection = list(range(max(0, index - 1), min(count, index + 2)))
    cases = [("clean", None)]
    bad = json.loads(json.dumps(design))
    bits = list(bad["patterns"][index]["unload"][chain])
    bits[cell] = "1" if bits[cell] == "0" else "0"
    bad["patterns"][index]["unload"][chain] = "".join(bits)
    cases.append(("unload", (bad, "pattern %d chain %d cell %d %s: expected %s" % (
        index, chain, cell, design["chains"][chain]["cells"][cell], bits[cell]))))
    if outputs:
        output = generator.choice(outputs)
        bad = json.loads(json.dumps(design))
        flipped = "1" if pattern["outputs"][output] == "0" else "0"
        text = bad["patterns"][index]["outputs"]
        bad["patterns"][index]["outputs"] = text[:output] + flipped + text[output + 1:]
        cases.append(("output", (bad, "pattern %d output %s: expected %s" % (
            index, design["outputs"][output], flipped))))
    rows = []
    expects = []
    for name, case in cases:
        source = design if case is None else case[0]
        if case is not None:
            with open(os.path.join(folder, "patterns_%s.json" % name), "w") as out:
                json.dump(case[0], out)
        plusargs, expect_bits = write_vectors(source, selection, os.path.join(folder, name))
        rows.append(plusargs)
        expects.append(expect_bits)
    batch = Batch(args.batch, args.design_list, args.work)
    outcomes, status, _ = batch.run("selftest", [os.path.abspath(netlist.path), bench], rows,
                                    jobs=args.jobs, threads=1, lane_timeout=args.timeout)
    for (name, case), outcome, expect_bits in zip(cases, outcomes, expects):
        if case is None:
            good = outcome.passed(expect_bits)
            print("patterns %d to %d as written: %s (%s)" % (selection[0], selection[-1],
                                                             "passes as it must" if good else "DID NOT PASS",
                                                             outcome.describe()))
        else:
            good = (outcome.failed_cleanly(expect_bits) and outcome.errors == 1
                    and outcome.mismatches and outcome.mismatches[0].startswith(case[1]))
            print("one %s bit inverted (%s): %s (%s)" % (name, case[1], "fails as it must" if good
                                                        else "DID NOT FAIL ON THAT BIT ALONE",
                                                        outcome.describe()))
            for line in outcome.mismatches[:3]:
                print("    MISMATCH " + line)
        verdicts.append(good)
    verdicts.append(all(outcome.exit is not None and outcome.text is not None for outcome in outcomes))

    # A detected fault relabelled redundant, a fault that the chain test cannot see (a scan flop's
    # functional data pin) relabelled chain, and a detected fault forced to an unknown instead of its value
    detected, _, _ = draw_faults(faults, args.detected, args.untestable, args.seed)
    shared = set(select_patterns(count, args.share, args.seed))
    chosen = next((f for f in detected if int(f["pattern"]) in shared), None)
    data_pins = [f for f in faults if f["class"] == "detected" and f["cell_type"] in SCAN_FLOPS and f["pin"] == "D"
                 and chosen is not None and f["fault"] != chosen["fault"]]
    hidden = generator.choice(data_pins) if data_pins else None
    blurred = next((f for f in detected if chosen is not None and hidden is not None
                    and f["fault"] not in (chosen["fault"], hidden["fault"])), None)
    if chosen is None or hidden is None or blurred is None:
        print("no drawn detected fault has its pattern in the share, or no scan flop data pin fault is detected")
        verdicts.append(False)
    else:
        relabelled = [dict(f) for f in faults]
        for fault in relabelled:
            if fault["fault"] == chosen["fault"]:
                fault["class"] = "redundant"
                fault["pattern"] = "-"
            elif fault["fault"] == hidden["fault"]:
                fault["class"] = "chain"
                fault["pattern"] = "-"
            elif fault["fault"] == blurred["fault"]:
                fault["stuck"] = "x"
        bad_list = os.path.join(folder, "faults_relabelled.tsv")
        write_faults(relabelled, bad_list)
        print("fault %s (%s/%s stuck-at-%s, first detected by pattern %s) relabelled redundant" % (
            chosen["fault"], chosen["cell"], chosen["pin"], chosen["stuck"], chosen["pattern"]))
        print("fault %s (%s/%s stuck-at-%s, first detected by pattern %s) relabelled chain" % (
            hidden["fault"], hidden["cell"], hidden["pin"], hidden["stuck"], hidden["pattern"]))
        print("fault %s (%s/%s stuck-at-%s, first detected by pattern %s) forced to x instead" % (
            blurred["fault"], blurred["cell"], blurred["pin"], blurred["stuck"], blurred["pattern"]))
        local = argparse.Namespace(**vars(args))
        local.faults = bad_list
        wrong = fault_check(local, netlist, directions, design, relabelled, os.path.join(folder, "faults"),
                            force={chosen["fault"], hidden["fault"], blurred["fault"]}, label="relabelled list: ")
        flagged = [line for line in wrong if line.startswith(("fault %s " % chosen["fault"],
                                                              "fault %s " % hidden["fault"],
                                                              "fault %s " % blurred["fault"]))]
        good = (len(flagged) == 3
                and any("(chain" in line and "not seen by the chain test" in line for line in flagged)
                and any("(redundant" in line and "seen by the patterns" in line for line in flagged)
                and any(line.startswith("fault %s " % blurred["fault"]) and "possibly detected" in line
                        for line in flagged))
        print("relabelled faults %s and %s, fault %s as x: %s" % (
            chosen["fault"], hidden["fault"], blurred["fault"],
            "the sample check fails on each for its reason as it must" if good else "NOT AS IT MUST"))
        verdicts.append(good)
        verdicts.append(others_quiet(wrong, flagged))
    print("PATTERN CHECK SELFTEST %s" % ("PASS" if all(verdicts) else "FAIL"))
    return 0 if all(verdicts) else 1


def others_quiet(wrong, flagged):
    """The rest of the relabelled sample must agree with its classes, or the self-test proves nothing."""
    others = [line for line in wrong if line not in flagged and not line.startswith("  ")]
    if others:
        print("%d other faults of the sample disagree with their class as well, so the sample does not fail on "
              "the relabelled faults alone:" % len(others))
        for line in others:
            print("    " + line[:160])
    else:
        print("no other fault of the sample disagrees with its class")
    return not others


def selftest_transition(args, netlist, directions, design, faults):
    generator = random.Random(args.seed)
    folder = os.path.join(args.work, "selftest_transition")
    os.makedirs(folder, exist_ok=True)
    verdicts = []

    # Pattern file refusals
    place = {name: (chain["index"], k) for chain in design["chains"] for k, name in enumerate(chain["cells"])}
    clock_of = {chain["index"]: chain["clock"] for chain in design["chains"]}
    bad = json.loads(json.dumps(design))
    target = next(((p, name) for p in bad["patterns"] for name in bad["masked_cells"]
                   if clock_of[place[name][0]] == p["capture"]), None)
    refusals = []
    if target is not None:
        pattern, name = target
        c, k = place[name]
        pattern["unload"][c] = pattern["unload"][c][:k] + "0" + pattern["unload"][c][k + 1:]
        refusals.append(("masked cell %s given a known value" % name, bad, "from masked cell"))
    else:
        print("no pattern captures on the clock of a masked cell")
        verdicts.append(False)
    bad = json.loads(json.dumps(design))
    bad["at_speed_period_ns"] = dict(AT_SPEED_NS, clk_pg=10.0)
    refusals.append(("clk_pg launch and capture at 10 ns", bad, "at_speed_period_ns"))
    for text, bad, token in refusals:
        bad_file = os.path.join(folder, "patterns_refused.json")
        with open(bad_file, "w") as out:
            json.dump(bad, out)
        try:
            load_patterns(bad_file, netlist)
            print("%s: NOT REFUSED" % text)
            verdicts.append(False)
        except CheckError as error:
            print("%s: refused (...%s)" % (text, str(error)[-90:]))
            verdicts.append(token in str(error))

    # Inverted expected bit
    count = len(design["patterns"])
    shared = select_patterns(count, args.share, args.seed)
    index = generator.choice(shared)
    pattern = design["patterns"][index]
    known = [(c, k) for c, bits in enumerate(pattern["unload"]) for k, bit in enumerate(bits) if bit != "X"]
    chain, cell = generator.choice(known)
    selection = list(range(max(0, index - 1), min(count, index + 2)))
    bad = json.loads(json.dumps(design))
    bits = list(bad["patterns"][index]["unload"][chain])
    bits[cell] = "1" if bits[cell] == "0" else "0"
    bad["patterns"][index]["unload"][chain] = "".join(bits)
    marker = "pattern %d chain %d cell %d %s: expected %s" % (index, chain, cell,
                                                              design["chains"][chain]["cells"][cell], bits[cell])
    with open(os.path.join(folder, "patterns_unload.json"), "w") as out:
        json.dump(bad, out)
    bench = write_bench(design, netlist, folder)
    rows = []
    expects = []
    for name, source in (("clean", design), ("unload", bad)):
        plusargs, expect_bits = write_vectors(source, selection, os.path.join(folder, name))
        rows.append(plusargs)
        expects.append(expect_bits)
    batch = Batch(args.batch, args.design_list, args.work)
    outcomes, status, _ = batch.run("selftest_transition", [os.path.abspath(netlist.path), bench], rows,
                                    jobs=args.jobs, threads=1, lane_timeout=args.timeout)
    good = outcomes[0].passed(expects[0])
    print("patterns %d to %d as written: %s (%s)" % (selection[0], selection[-1], "passes as it must" if good
                                                     else "DID NOT PASS", outcomes[0].describe()))
    verdicts.append(good)
    outcome = outcomes[1]
    good = (outcome.failed_cleanly(expects[1]) and outcome.errors == 1 and outcome.unknowns == 0
            and outcome.mismatches[0].startswith(marker))
    print("one unload bit inverted (%s): %s (%s)" % (marker, "fails as it must" if good
                                                     else "DID NOT FAIL ON THAT BIT ALONE", outcome.describe()))
    for line in outcome.mismatches[:3]:
        print("    MISMATCH " + line)
    verdicts.append(good)

    # A detected fault relabelled redundant, an untestable one relabelled detected by a pattern,
    # and a detected fault forced to an unknown in frame 2 instead of its late transition
    detected, untestable, _ = draw_faults(faults, args.detected, args.untestable, args.seed)
    in_share = set(shared)
    chosen = next((f for f in detected if int(f["pattern"]) in in_share), None)
    proven = [f for f in untestable if f["class"] == "redundant"] or untestable
    claimed = proven[0] if proven else None
    blurred = next((f for f in detected if chosen is not None and f["fault"] != chosen["fault"]), None)
    if chosen is None or claimed is None or blurred is None:
        print("no drawn detected fault has its pattern in the share, or no untestable fault was drawn")
        verdicts.append(False)
    else:
        relabelled = [dict(f) for f in faults]
        for fault in relabelled:
            if fault["fault"] == chosen["fault"]:
                fault["class"] = "redundant"
                fault["pattern"] = "-"
            elif fault["fault"] == claimed["fault"]:
                fault["class"] = "detected"
                fault["pattern"] = chosen["pattern"]
            elif fault["fault"] == blurred["fault"]:
                fault["transition"] = "x"
        bad_list = os.path.join(folder, "faults_relabelled.tsv")
        write_faults(relabelled, bad_list)
        print("fault %s (%s/%s %s, detected by pattern %s) relabelled redundant" % (
            chosen["fault"], chosen["cell"], chosen["pin"], fault_kind(chosen), chosen["pattern"]))
        print("fault %s (%s/%s %s, %s) relabelled detected by pattern %s" % (
            claimed["fault"], claimed["cell"], claimed["pin"], fault_kind(claimed), claimed["class"],
            chosen["pattern"]))
        print("fault %s (%s/%s %s, detected by pattern %s) forced to x in frame 2 instead" % (
            blurred["fault"], blurred["cell"], blurred["pin"], fault_kind(blurred), blurred["pattern"]))
        local = argparse.Namespace(**vars(args))
        local.faults = bad_list
        names = ("fault %s " % chosen["fault"], "fault %s " % claimed["fault"], "fault %s " % blurred["fault"])
        wrong = fault_check(local, netlist, directions, design, relabelled, os.path.join(folder, "faults"),
                            force={chosen["fault"], claimed["fault"], blurred["fault"]}, label="relabelled list: ")
        flagged = [line for line in wrong if line.startswith(names)]
        good = (len(flagged) == 3
                and any(line.startswith(names[0]) and "seen by the patterns" in line for line in flagged)
                and any(line.startswith(names[1]) and "not seen by its pattern" in line for line in flagged)
                and any(line.startswith(names[2]) and "possibly detected" in line for line in flagged))
        print("relabelled faults %s and %s, fault %s as x: %s" % (
            chosen["fault"], claimed["fault"], blurred["fault"],
            "the sample check fails on each for its reason as it must" if good else "NOT AS IT MUST"))
        verdicts.append(good)
        verdicts.append(others_quiet(wrong, flagged))
    print("PATTERN CHECK SELFTEST %s" % ("PASS" if all(verdicts) else "FAIL"))
    return 0 if all(verdicts) else 1


# STAND-IN PATTERNS
def command_standin(args):
    """Random loads and inputs, with the expected bits recorded from one run of the bench."""
    netlist = Netlist(args.netlist)
    directions = cell_directions()
    traced = trace_chains(netlist, directions)
    generator = random.Random(args.seed)
    chain_clock = {6: "clk_ref", 7: "clk_ring"}
    inputs = sorted(FREE_INPUTS)
    outputs = [bit for bit in netlist.port_bits("output") if not bit.startswith("scan_out")]
    chains = []
    for chain in traced:
        index = chain["index"]
        chains.append({"index": index, "scan_in": "scan_in[%d]" % index, "scan_out": "scan_out[%d]" % index,
                       "clock": chain_clock.get(index, "clk_pg"), "length": len(chain["cells"]),
                       "cells": chain["cells"], "invert_in": chain["invert_in"],
                       "invert_out": chain["invert_out"]})
    design = dict(format=FORMAT, design=DESIGN, netlist=args.netlist, netlist_md5=netlist.md5, **TIMING,
                  constants=CONSTANTS, scan_enable="scan_en", clocks=CLOCKS, inputs=inputs,
                  outputs=outputs, shift_cycles=max(c["length"] for c in chains), chains=chains,
                  chain_test={"loads": [["".join(generator.choice("01") for _ in range(c["length"])) for c in chains]
                                        for _ in range(2)]}, patterns=[])
    for index in range(args.count):
        design["patterns"].append({
            "index": index, "capture": generator.choice(CLOCKS[:1] * 6 + CLOCKS[1:]),
            "load": ["".join(generator.choice("01") for _ in range(c["length"])) for c in chains],
            "inputs": "".join(generator.choice("01") for _ in inputs),
            "scan_in": "".join(generator.choice("01") for _ in chains),
            "outputs": "X" * len(outputs), "unload": ["X" * c["length"] for c in chains]})
    folder = os.path.join(args.work, "standin")
    bench = write_bench(design, netlist, folder)
    selection = list(range(args.count))
    plusargs, _ = write_vectors(design, selection, os.path.join(folder, "record"))
    batch = Batch(args.batch, args.design_list, args.work)
    outcomes, status, elapsed = batch.run("standin", [os.path.abspath(args.netlist), bench],
                                          [plusargs + " +record"], jobs=1, threads=args.threads,
                                          lane_timeout=args.timeout)
    if status != 0 or "PATTERN RECORD DONE" not in (outcomes[0].text or ""):
        fail("the recording run failed: %s" % outcomes[0].describe())
    lines = [line[7:] for line in outcomes[0].text.splitlines() if line.startswith("RECORD ")]
    shifts = design["shift_cycles"]
    if len(lines) != 1 + args.count * (shifts + 1) + shifts:
        fail("the recording run gave %d cycles" % len(lines))
    row = 1
    for load in range(args.count + 1):
        for t in range(shifts):
            scan_out = lines[row].split()[0][::-1]
            row += 1
            if load == 0:
                continue
            pattern = design["patterns"][load - 1]
            for c, chain in enumerate(chains):
                k = chain["length"] - 1 - t
                if k >= 0:
                    bits = pattern["unload"][c]
                    seen = invert(scan_out[c], chain["invert_out"][k]).replace("x", "X").replace("z", "X")
                    pattern["unload"][c] = bits[:k] + seen + bits[k + 1:]
        if load < args.count:
            observed = lines[row].split()[1][::-1]
            row += 1
            design["patterns"][load]["outputs"] = re.sub("[xz]", "X", observed)
    with open(args.out, "w") as out:
        json.dump(design, out, indent=1)
    print("stand-in patterns: %d written to %s (recorded in %.1f s)" % (args.count, args.out, elapsed))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Serial scan pattern check on a netlist")
    parser.add_argument("command", choices=("check", "faults", "selftest", "standin"))
    parser.add_argument("--patterns", help="pattern file (JSON)")
    parser.add_argument("--faults", help="fault list (TSV)")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--batch", required=True, help="shell script that runs $ROWS on $SOURCES into $RESULTS")
    parser.add_argument("--design-list", required=True, help="file list of the cell and SRAM models")
    parser.add_argument("--share", type=float, help="share of the patterns drawn for a short run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns-from", type=int)
    parser.add_argument("--count", type=int)
    parser.add_argument("--detected", type=int, default=200)
    parser.add_argument("--untestable", type=int, default=50)
    parser.add_argument("--chain", type=int, help="chain-class faults to draw (50, none for transition patterns)")
    parser.add_argument("--chain-focus", default=r"\.u_test\.", help="instances of the test logic (regex)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    parser.add_argument("--out", help="stand-in pattern file to write")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    if args.share is not None and not args.share:
        args.share = None
    try:
        if args.command != "standin" and not args.patterns:
            fail("--patterns is needed")
        if args.command in ("faults", "selftest") and not args.faults:
            fail("--faults is needed")
        if args.command == "standin" and (not args.out or not args.count):
            fail("--out and --count are needed")
        os.makedirs(args.work, exist_ok=True)
        return {"check": command_check, "faults": command_faults, "selftest": command_selftest,
                "standin": command_standin}[args.command](args)
    except CheckError as error:
        label = {"check": "PATTERN CHECK", "faults": "FAULT SAMPLE", "selftest": "PATTERN CHECK SELFTEST",
                 "standin": "STAND-IN"}[args.command]
        print("%s FAIL: %s" % (label, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
