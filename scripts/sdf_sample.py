#!/usr/bin/env python3
import argparse
import bisect
import hashlib
import json
import math
import os
import random
import re
import sys

DESIGN = "osier_apg"
STUCK_FORMAT = "osier-apg-patterns 2"
TRANSITION_FORMAT = "osier-apg-transition-patterns 1"
CLOCKS = ["clk_pg", "clk_ref", "clk_ring"]
AT_SPEED_NS = {"clk_pg": 7.5, "clk_ref": 20.0, "clk_ring": 40.0}
TIMING = {"period_ns": 40, "input_ns": 0, "strobe_ns": 10, "clock_rise_ns": 20, "clock_fall_ns": 30}
CONSTANTS = {"scan_mode": 1, "rst_pg_n": 1, "rst_ref_n": 1, "rst_ring_n": 1}
ROOT_GATE = "u_clock_control.u_root_gate.u_cell"
PROBE_LIMIT_NS = 5.0
PROBE_TOLERANCE_NS = 0.002
REPORT_LIMIT = 20
TESTER_NS = 40.0
LAUNCH_NS = 20.0
ANNOTATION_KEYS = ("cells", "cells_matched", "iopaths", "iopaths_applied", "interconnects",
                   "interconnects_applied", "unresolved", "checks", "checks_applied", "parse_errors",
                   "instances", "instances_full", "instances_partial", "instances_bare")


def bus(name, width):
    return ["%s[%d]" % (name, bit) for bit in range(width)]


# The bench's free inputs and observed outputs, bit 0 first
BENCH_INPUTS = ["fmt_fail", "fmt_ready"] + bus("ring_in_data", 8) + ["ring_in_frame", "sync_in"]
BENCH_OUTPUTS = (bus("fmt_cmd", 4) + ["fmt_cmp"] + bus("fmt_col", 12) + bus("fmt_expect", 64)
                 + bus("fmt_mask", 8) + bus("fmt_row", 18) + ["fmt_valid"] + bus("fmt_wdata", 64)
                 + bus("ring_out_data", 8) + ["ring_out_frame"])
CHAINS = 8


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# PATTERN FILE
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

    kind = {STUCK_FORMAT: "stuck-at", TRANSITION_FORMAT: "transition"}.get(design.get("format"))
    need(kind is not None, "format %r" % design.get("format"))
    need(design.get("design") == DESIGN, "design %r" % design.get("design"))
    with open(netlist, "rb") as source:
        md5 = hashlib.md5(source.read()).hexdigest()
    need(design.get("netlist_md5") == md5, "netlist_md5 %s, the netlist %s has %s" % (
        design.get("netlist_md5"), netlist, md5))
    for key, value in TIMING.items():
        need(design.get(key) == value, "%s is %r, the protocol has %d" % (key, design.get(key), value))
    need(design.get("constants") == CONSTANTS, "constants %r" % design.get("constants"))
    need(design.get("scan_enable") == "scan_en", "scan_enable %r" % design.get("scan_enable"))
    need(design.get("clocks") == CLOCKS, "clocks %r" % design.get("clocks"))
    need(sorted(design.get("inputs", [])) == sorted(BENCH_INPUTS), "inputs %r" % design.get("inputs"))
    need(sorted(design.get("outputs", [])) == sorted(BENCH_OUTPUTS), "outputs are not the %d measured bits"
         % len(BENCH_OUTPUTS))
    chains = design.get("chains", [])
    need(len(chains) == CHAINS, "%d chains" % len(chains))
    for index, chain in enumerate(chains):
        length = chain.get("length", -1)
        need(chain.get("index") == index and len(chain.get("cells", [])) == length,
             "chain %d cells and length" % index)
        for key in ("invert_in", "invert_out"):
            need(re.fullmatch("[01]{%d}" % length, chain.get(key, "")), "chain %d %s" % (index, key))
    need(design.get("shift_cycles") == max((c.get("length", 0) for c in chains), default=0),
         "shift_cycles %r" % design.get("shift_cycles"))
    if kind == "transition":
        periods = design.get("at_speed_period_ns")
        need(periods == AT_SPEED_NS, "at_speed_period_ns %r, the protocol has %r" % (periods, AT_SPEED_NS))
        need(design.get("dead_cycles") == 1, "dead_cycles %r, the bench has one on each side"
             % design.get("dead_cycles"))
        need(isinstance(design.get("masked_cells"), list), "no masked_cells list")
    if problems:
        fail("pattern file %s: %s" % (path, "; ".join(problems[:6])))

    lengths = [chain["length"] for chain in chains]
    for number, pattern in enumerate(design.get("patterns", [])):
        where = "pattern %d" % number
        need(pattern.get("index") == number, where + " index %r" % pattern.get("index"))
        need(pattern.get("capture") in CLOCKS, where + " capture %r" % pattern.get("capture"))
        need(re.fullmatch("[01]{%d}" % len(BENCH_INPUTS), pattern.get("inputs", "")), where + " inputs")
        need(re.fullmatch("[01]{%d}" % CHAINS, pattern.get("scan_in", "")), where + " scan_in")
        if kind == "stuck-at":
            need(re.fullmatch("[01X]{%d}" % len(BENCH_OUTPUTS), pattern.get("outputs", "")), where + " outputs")
        for key, digits in (("load", "01"), ("unload", "01X")):
            strings = pattern.get(key, [])
            need(len(strings) == CHAINS and all(re.fullmatch("[%s]{%d}" % (digits, n), s)
                                                for s, n in zip(strings, lengths)), where + " " + key)
        if len(problems) > 6:
            break
    need(len(design.get("patterns", [])) > 0, "no patterns")
    if problems:
        fail("pattern file %s: %s" % (path, "; ".join(problems[:6])))
    design["kind"] = kind
    return design


def select_patterns(design, count, seed, chosen=None):
    patterns = design["patterns"]
    if chosen:
        for index in chosen:
            if not 0 <= index < len(patterns):
                fail("pattern %d is not in a file of %d" % (index, len(patterns)))
        return list(chosen)
    if count < 1:
        fail("a sample of %d patterns" % count)
    draw = random.Random(seed)
    by_clock = {clock: [p["index"] for p in patterns if p["capture"] == clock] for clock in CLOCKS}
    # One pattern of every capture clock first, the rest drawn from the whole file
    picked = [draw.choice(indices) for clock, indices in by_clock.items() if indices]
    rest = [p["index"] for p in patterns if p["index"] not in picked]
    picked += draw.sample(rest, max(0, min(count - len(picked), len(rest))))
    return sorted(picked)


# VECTORS
def invert(bit, parity):
    if bit in "xX":
        return "x"
    return "1" if (bit == "1") != (parity == "1") else "0"


def by_bench_order(names, values, order):
    position = {name: k for k, name in enumerate(names)}
    return "".join(values[position[name]] for name in order)


def cycle_kind(first, at_speed, shift, pulse):
    if at_speed:
        return "launch and capture"
    if shift:
        return "shift" if pulse else "test setup" if first else "release"
    return "capture" if pulse else "set"


class Plan:
    """The rows of the bench, with the place of every compared bit for the report."""

    def __init__(self, design, selection, gaps, flip=False):
        self.design = design
        self.selection = selection
        self.gaps = gaps
        self.rows = []
        self.places = {}        # (row, "scan_out", chain) -> (pattern, chain, cell)
        self.compared = 0
        self.flipped = None
        self.windows = []       # (pattern, launch ns, capture ns)
        self.cycles = []        # (start ns, kind)
        self.current = None
        self.time = 0.0
        self.build(flip)

    def row(self, at_speed, shift, pulse, scan_in, free, expect_scan, expect_out):
        clocks = "".join("1" if clock in pulse else "0" for clock in reversed(CLOCKS))
        text = ("1" if at_speed else "0") + ("1" if shift else "0") + clocks + scan_in[::-1] + free[::-1] \
            + expect_scan[::-1] + expect_out[::-1]
        self.rows.append(text)
        self.cycles.append((self.time, cycle_kind(len(self.rows) == 1, at_speed, shift, pulse)))
        if at_speed:
            gap = max(self.gaps[clock] for clock in pulse)
            self.windows.append((self.current, self.time + LAUNCH_NS, self.time + LAUNCH_NS + gap))
            self.time += TESTER_NS * math.ceil((LAUNCH_NS + 1.5 * gap) / TESTER_NS)
        else:
            self.time += TESTER_NS
        return len(self.rows) - 1

    def build(self, flip):
        design = self.design
        chains = design["chains"]
        shifts = design["shift_cycles"]
        patterns = design["patterns"]
        transition = design["kind"] == "transition"
        zero_in = "0" * len(BENCH_INPUTS)
        none_out = "x" * len(BENCH_OUTPUTS)
        none_scan = "x" * CHAINS
        self.row(False, True, [], "0" * CHAINS, zero_in, none_scan, none_out)

        unloads = {}
        if flip:
            # The first known bit of the first sampled pattern's unload, nearest to scan_out
            first = patterns[self.selection[0]]
            for c, chain in enumerate(chains):
                known = [k for k, bit in enumerate(first["unload"][c]) if bit != "X"]
                if known:
                    k = known[-1]
                    text = first["unload"][c]
                    unloads[first["index"]] = [u if n != c else text[:k] + ("1" if text[k] == "0" else "0")
                                               + text[k + 1:] for n, u in enumerate(first["unload"])]
                    self.flipped = (first["index"], c, k, chain["cells"][k])
                    break
            if self.flipped is None:
                fail("pattern %d has no known unload bit to invert" % first["index"])

        previous = None
        for load in range(len(self.selection) + 1):
            pattern = patterns[self.selection[load]] if load < len(self.selection) else None
            self.current = pattern["index"] if pattern is not None else None
            applied = []
            expected = []
            for c, chain in enumerate(chains):
                length = chain["length"]
                bits = ["0"] * shifts
                if pattern is not None:
                    for k in range(length):
                        bits[shifts - 1 - k] = invert(pattern["load"][c][k], chain["invert_in"][k])
                seen = [("x", None)] * shifts
                if previous is not None:
                    unload = unloads.get(previous["index"], previous["unload"])
                    for k in range(length):
                        seen[length - 1 - k] = (invert(unload[c][k], chain["invert_out"][k]), k)
                applied.append(bits)
                expected.append(seen)
            # The free inputs take the pattern's values in the last shift cycle. The last shift
            # still needs scan_in for the first cell of each chain, so scan_in takes the
            # pattern's value from the dead cycle on. It reaches nothing but that cell's SCD.
            if transition and pattern is not None:
                held_in = by_bench_order(design["inputs"], pattern["inputs"], BENCH_INPUTS)
            for t in range(shifts):
                scan_in = "".join(applied[c][t] for c in range(CHAINS))
                scan_out = "".join(expected[c][t][0] for c in range(CHAINS))
                free = held_in if transition and pattern is not None and t == shifts - 1 else zero_in
                number = self.row(False, True, CLOCKS, scan_in, free, scan_out, none_out)
                for c in range(CHAINS):
                    bit, k = expected[c][t]
                    if bit != "x":
                        self.places[(number, "scan_out", c)] = (previous["index"], c, k)
                        self.compared += 1
            if pattern is None:
                break
            if transition:
                self.row(False, False, [], pattern["scan_in"], held_in, none_scan, none_out)
                self.row(True, False, [pattern["capture"]], pattern["scan_in"], held_in, none_scan, none_out)
                self.row(False, True, [], pattern["scan_in"], held_in, none_scan, none_out)
            else:
                free = by_bench_order(design["inputs"], pattern["inputs"], BENCH_INPUTS)
                outputs = by_bench_order(design["outputs"], pattern["outputs"], BENCH_OUTPUTS).replace("X", "x")
                number = self.row(False, False, [pattern["capture"]], pattern["scan_in"], free, none_scan, outputs)
                for j, bit in enumerate(outputs):
                    if bit != "x":
                        self.places[(number, "output", j)] = (pattern["index"], None, BENCH_OUTPUTS[j])
                        self.compared += 1
            previous = pattern

    def write(self, path):
        with open(path, "w") as out:
            out.write("\n".join(self.rows) + "\n")
            out.write("1" * len(self.rows[0]) + "\n")

    def plusargs(self, path):
        return "+vectors=%s +rows=%d +expect_bits=%d +gap_pg_ns=%g +gap_ref_ns=%g +gap_ring_ns=%g" % (
            path, len(self.rows), self.compared, self.gaps["clk_pg"], self.gaps["clk_ref"], self.gaps["clk_ring"])


# DELAY PROBES
def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_sdf(path, names):
    """IOPATH rise and fall delays (max) of the named instances by condition, and the macros' timing checks."""
    wanted = {sdf_name(name): name for name in names}
    found = {}
    instance = None
    condition = None
    macro = False
    macros = 0
    macro_checks = 0
    port_wires = [0, 0.0]
    with open(path) as source:
        for line in source:
            text = line.strip()
            match = re.match(r'\(CELLTYPE "(.*)"\)$', text)
            if match:
                macro = not match.group(1).startswith(("sg13g2_", DESIGN))
                macros += macro
                continue
            match = re.match(r"\(INSTANCE (.*)\)$", text)
            if match:
                instance = wanted.get(match.group(1))
                condition = None
                continue
            match = re.match(r"\(INTERCONNECT \S+ ([^\s/]+) \(([^)]*)\)", text)
            if match:
                port_wires[0] += 1
                port_wires[1] = max(port_wires[1], float(match.group(2).split(":")[-1] or 0.0))
                continue
            if macro and re.match(r"\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW) ", text):
                macro_checks += 1
            if instance is None:
                continue
            match = re.match(r"\(COND (.*)$", text)
            if match:
                condition = match.group(1).strip()
                continue
            match = re.match(r"\(IOPATH (\S+) (\S+) \(([^)]*)\) \(([^)]*)\)\)+$", text)
            if match:
                rise, fall = (float(value.split(":")[-1]) if value else None for value in match.group(3, 4))
                key = (match.group(1), match.group(2), condition)
                found.setdefault(instance, {})[key] = (rise, fall)
                condition = None
    missing = [name for name in names if name not in found]
    if missing:
        fail("delay file %s holds no cell delays for %s" % (path, ", ".join(missing)))
    return found, (macros, macro_checks), port_wires


def probe_text(flops):
    """A module of hierarchical monitors: each prints the delay from its cell's clock edge to an output change.

    The root gate follows both clock edges, a flop only the rising one. Only changes
    between 0 and 1 are printed, as an X on either side has no delay of its own.
    """
    lines = ["`timescale 1ns/1ps", "", "module sdf_sample_probe;", ""]
    cells = [(ROOT_GATE, "CLK", "GCLK", None)] + [(name, "CLK", "Q", "SCE") for name in flops]
    for number, (name, clock, output, enable) in enumerate(cells):
        path = "sdf_sample_tb.dut.\\%s " % name
        event = "%s.%s" % (path, clock) if enable is None else "posedge %s.%s" % (path, clock)
        lines += [
            "  real  edge_%d = -1.0;" % number,
            "  logic enable_%d;" % number,
            "  logic last_%d;" % number,
            "  always @(%s) begin" % event,
            "    edge_%d = $realtime;" % number,
            "    enable_%d = %s;" % (number, "%s.%s" % (path, enable) if enable else "1'bx"),
            "  end",
            "  always @(%s.%s) begin" % (path, output),
            "    if (edge_%d >= 0.0 && $realtime - edge_%d < %.1f && !$isunknown({last_%d, %s.%s}))" % (
                number, number, PROBE_LIMIT_NS, number, path, output),
            '      $display("PROBE %d %%b %%b %%0.4f", %s.%s, enable_%d, $realtime - edge_%d);' % (
                number, path, output, number, number),
            "    last_%d = %s.%s;" % (number, path, output),
            "  end",
            ""]
    lines.append("endmodule")
    return "\n".join(lines) + "\n", cells


def judge_probes(log_text, cells, delays):
    """Every probed cell must show its delay file value, for each edge seen."""
    problems = []
    seen = {}
    for number, level, enable, delay in re.findall(r"^PROBE (\d+) ([01xz]) ([01xz]) ([\d.]+)$", log_text, re.M):
        name, clock, output, pin = cells[int(number)]
        if level not in "01":
            continue
        condition = None if pin is None or enable not in "01" else "%s == 1'b%s" % (pin, enable)
        table = delays[name]
        key = (clock, output, condition)
        if key not in table:
            key = (clock, output, None)
        rise, fall = table[key]
        wanted = rise if level == "1" else fall
        edge = "rise" if level == "1" else "fall"
        record = seen.setdefault((name, edge), [wanted, 0, 0.0])
        record[1] += 1
        record[2] = max(record[2], abs(float(delay) - wanted))
    for name, _, _, _ in cells:
        for edge in ("rise", "fall"):
            if (name, edge) not in seen:
                problems.append("%s: no %s of its output was seen" % (name, edge))
    for (name, edge), (wanted, count, worst) in sorted(seen.items()):
        if worst > PROBE_TOLERANCE_NS:
            problems.append("%s %s: %d edges, up to %.4f ns off the delay file's %.4f ns" % (
                name, edge, count, worst, wanted))
    return seen, problems


# ANNOTATION AND TIMING CHECKS
def judge_annotation(work, macro_counts, port_wires):
    values = {}
    path = os.path.join(work, "annotation.txt")
    if os.path.isfile(path):
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[1].isdigit():
                values[words[0]] = int(words[1])
    missing = [key for key in ANNOTATION_KEYS if key not in values]
    if missing:
        return values, ["no annotation summary (%s missing)" % ", ".join(missing)]
    problems = []
    for whole, applied, what in (("cells", "cells_matched", "cells matched"),
                                 ("iopaths", "iopaths_applied", "cell delays applied")):
        if values[applied] != values[whole]:
            problems.append("%d of %d %s" % (values[applied], values[whole], what))
    # Wires into output ports may be left out. Only the stuck-at outputs' strobe, 10 ns
    # after the inputs change, could see them.
    count, largest = port_wires
    if values["interconnects"] - values["interconnects_applied"] > count:
        problems.append("%d of %d wire delays applied, and only %d end at output ports" % (
            values["interconnects_applied"], values["interconnects"], count))
    if values["unresolved"] or values["parse_errors"]:
        problems.append("%d wires unresolved, %d parse errors" % (values["unresolved"], values["parse_errors"]))
    # Every cell with timing in its model must take the delay file, the macros at
    # least in part. Their models condition the checks on the access enables, which
    # the delay file's checks do not name, so those alone may stay at the model's limits.
    macros, macro_checks = macro_counts
    if values["instances_bare"] or values["instances_partial"] > macros:
        problems.append("%d cells with timing took no delays, %d only some (the macros are %d)" % (
            values["instances_bare"], values["instances_partial"], macros))
    if values["checks"] - values["checks_applied"] > macro_checks:
        problems.append("%d timing checks not applied, more than the %d of the macros" % (
            values["checks"] - values["checks_applied"], macro_checks))
    return values, problems


def check_pins(path, entries):
    """The pin and edge of each reported check, found by its limit among the instance's checks in the delay file."""
    wanted = {sdf_name(entry[1]): entry[1] for entry in entries}
    limits = {}
    instance = None
    if wanted:
        with open(path) as source:
            for line in source:
                text = line.strip()
                match = re.match(r"\(INSTANCE (.*)\)$", text)
                if match:
                    instance = wanted.get(match.group(1))
                    continue
                match = re.match(r"\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH) \(((?:posedge|negedge) )?([^\s()]+)\)"
                                 r".*\(([^()]*)\)\)$", text)
                if instance is not None and match:
                    value = round(float(match.group(4).split(":")[-1]), 3)
                    key = (instance, match.group(1).lower(), value)
                    limits.setdefault(key, []).append("%s%s" % (match.group(2) or "", match.group(3)))
    return {(entry[1], entry[3], entry[4]): " or ".join(limits[(entry[1], entry[3], entry[4])])
            for entry in entries if (entry[1], entry[3], entry[4]) in limits}


def judge_violations(work, windows, masked):
    """Violations in a launch and capture window are failures unless the cell is masked there."""
    path = os.path.join(work, "violations.tsv")
    if not os.path.isfile(path):
        return [], [], ["no timing check report"]
    masked = set(masked)
    outside, inside, problems = [], [], []
    for number, line in enumerate(open(path)):
        words = line.rstrip("\n").split("\t")
        if len(words) != 6:
            return [], [], ["timing check report line %d not understood" % (number + 1)]
        time, instance, cell, check, limit, short = words
        time = float(time)
        window = next((w for w in windows if w[1] <= time < w[2] + (w[2] - w[1]) + 5.0), None)
        entry = (time, instance, cell, check, float(limit), float(short), window[0] if window else None)
        if window is None:
            outside.append(entry)
        else:
            inside.append(entry)
            if instance not in masked:
                problems.append("pattern %d: %s %s at %.3f ns, short by %.3f ns" % (
                    window[0], check, instance, time, float(short)))
    return outside, inside, problems


# COMMANDS
def prepare(args):
    design = load_patterns(args.patterns, args.netlist)
    gaps = dict(AT_SPEED_NS)
    if args.gap_pg is not None:
        gaps["clk_pg"] = args.gap_pg
    selection = select_patterns(design, args.count, args.seed, args.select)
    plan = Plan(design, selection, gaps, flip=args.invert_bit)
    os.makedirs(args.work, exist_ok=True)
    vectors = os.path.join(args.work, "vectors.vec")
    plan.write(vectors)

    flops = [chain["cells"][0] for chain in design["chains"]]
    probe, cells = probe_text(flops)
    with open(os.path.join(args.work, "sdf_sample_probe.sv"), "w") as out:
        out.write(probe)
    delays, macro_counts, port_wires = read_sdf(args.sdf, [cell[0] for cell in cells])

    with open(os.path.join(args.work, "plusargs.txt"), "w") as out:
        out.write(plan.plusargs(vectors) + "\n")
    record = {
        "patterns": os.path.abspath(args.patterns), "kind": design["kind"], "selection": selection,
        "captures": [design["patterns"][index]["capture"] for index in selection], "gaps": gaps,
        "rows": len(plan.rows), "compared": plan.compared, "flipped": plan.flipped, "cells": cells,
        "delays": {name: [[list(key), value] for key, value in table.items()] for name, table in delays.items()},
        "places": [[list(key), value] for key, value in plan.places.items()],
        "chain_cells": [chain["cells"] for chain in design["chains"]],
        "windows": plan.windows, "cycles": plan.cycles, "sdf": os.path.abspath(args.sdf),
        "masked": design.get("masked_cells", []), "macros": macro_counts, "port_wires": port_wires,
    }
    with open(os.path.join(args.work, "plan.json"), "w") as out:
        json.dump(record, out)
    clocks = ", ".join("%s %d" % (clock, record["captures"].count(clock)) for clock in CLOCKS)
    print("%s patterns %s (%s), %d rows, %d bits to compare, clk_pg pulses %g ns apart" % (
        design["kind"], " ".join(str(index) for index in selection), clocks, len(plan.rows), plan.compared,
        gaps["clk_pg"]))
    if plan.flipped:
        print("inverted: pattern %d chain %d cell %d (%s)" % plan.flipped)
    return 0


def judge(args):
    try:
        with open(os.path.join(args.work, "plan.json")) as source:
            record = json.load(source)
    except (OSError, ValueError) as error:
        fail("no plan in %s: %s" % (args.work, error))
    log_path = os.path.join(args.work, "sim.log")
    exit_path = os.path.join(args.work, "sim.exit")
    if not os.path.isfile(log_path) or not os.path.isfile(exit_path):
        fail("the simulation left no log or no exit status in %s" % args.work)
    text = open(log_path, errors="replace").read()
    status = open(exit_path).read().strip()
    cells = [tuple(cell) for cell in record["cells"]]
    delays = {name: {tuple(key): tuple(value) for key, value in table} for name, table in record["delays"].items()}
    places = {tuple(key): value for key, value in record["places"]}
    if "cycles" not in record or "sdf" not in record:
        fail("the plan in %s has no cycle list or delay file, prepare it again" % args.work)

    verdicts = re.findall(r"^SDF SAMPLE (PASS|FAIL): (.*)$", text, re.M)
    verdict, detail = verdicts[-1] if verdicts else (None, "")
    numbers = re.match(r"(\d+) bits compared", detail) if verdict == "PASS" else \
        re.match(r"(\d+) mismatches, (\d+) bits compared", detail)
    compared = int(numbers.group(1 if verdict == "PASS" else 2)) if numbers else None
    counted = 0 if verdict == "PASS" else int(numbers.group(1)) if numbers else None

    mismatches = []
    for row, what, index, wanted, seen in re.findall(
            r"^MISMATCH row (\d+) (scan_out|output) (\d+) expected ([01]) seen ([01xz])", text, re.M):
        place = places.get((int(row), what, int(index)))
        if place is None:
            fail("mismatch at row %s %s %s, which the plan does not compare" % (row, what, index))
        pattern, chain, cell = place
        name = record["chain_cells"][chain][cell] if chain is not None else cell
        mismatches.append((pattern, chain, cell, name, wanted, seen))

    annotation, annotation_problems = judge_annotation(args.work, record["macros"], record["port_wires"])
    if not annotation_problems:
        print("annotation: %d cells (%d of the %d timed instances in full), %d cell delays, %d of %d wire delays (the rest into output ports, at most"
              " %.4f ns each), %d of %d timing checks (the rest the macros')" % (
                  annotation["cells"], annotation["instances_full"], annotation["instances"], annotation["iopaths"],
                  annotation["interconnects_applied"],
                  annotation["interconnects"], record["port_wires"][1], annotation["checks_applied"],
                  annotation["checks"]))
    for problem in annotation_problems:
        print("ANNOTATION " + problem)

    probes, probe_problems = judge_probes(text, cells, delays)
    for (name, edge), (wanted, count, worst) in sorted(probes.items()):
        print("delay %-60s %s %.4f ns in the delay file, %d edges, worst %.4f ns off" % (
            name, edge, wanted, count, worst))
    for problem in probe_problems:
        print("DELAY " + problem)
    probe_problems += annotation_problems

    outside, inside, window_problems = judge_violations(args.work, record["windows"], record["masked"])
    starts = [start for start, _ in record["cycles"]]
    kinds = [record["cycles"][bisect.bisect_right(starts, entry[0]) - 1][1] for entry in outside]
    pins = check_pins(record["sdf"], outside)
    counts = ", ".join("%d in %s cycles" % (kinds.count(kind), kind) for kind in sorted(set(kinds)))
    print("timing checks: %d violations outside the launch and capture windows%s, %d in the windows"
          " (%d on masked cells)" % (len(outside), " (%s)" % counts if counts else "", len(inside),
                                     len(inside) - len(window_problems)))
    shown = {}
    other_problems = []
    for (time, instance, cell, check, limit, short, _), kind in zip(outside, kinds):
        pin = pins.get((instance, check, limit), "unknown pin")
        shown.setdefault((kind, check, pin, instance), []).append(time)
        # In shift a scan flop takes SCD, but the kit's model checks D whatever SCE is
        if kind == "shift" and cell.startswith("sg13g2_sdf") and check in ("setup", "hold") \
                and all(name.split()[-1] == "D" for name in pin.split(" or ")):
            continue
        other_problems.append("%s of %s at %s at %.3f ns in a %s cycle, short by %.3f ns" % (
            check, pin, instance, time, kind, short))
    for (kind, check, pin, instance), times in sorted(shown.items())[:REPORT_LIMIT]:
        print("  %s cycles: %s of %s at %s, %d times from %.3f ns" % (kind, check, pin, instance, len(times), times[0]))
    for problem in (window_problems + other_problems)[:REPORT_LIMIT]:
        print("TIMING " + problem)
    for pattern, chain, cell, name, wanted, seen in mismatches[:REPORT_LIMIT]:
        where = "chain %d cell %d %s" % (chain, cell, name) if chain is not None else "output %s" % name
        print("MISMATCH pattern %d %s: expected %s, seen %s" % (pattern, where, wanted, seen))
    if counted and counted > min(len(mismatches), REPORT_LIMIT):
        print("%d more mismatches" % (counted - min(len(mismatches), REPORT_LIMIT)))

    ended = status in ("0", "1") and verdict is not None and compared == record["compared"] \
        and counted is not None and counted >= len(mismatches)
    passed = ended and status == "0" and verdict == "PASS" and not mismatches and not probe_problems \
        and not window_problems and not other_problems
    unknown = sum(1 for m in mismatches if m[5] not in "01")
    split = " (%d of the %d listed unknown)" % (unknown, len(mismatches)) if mismatches else ""
    summary = "%d patterns (%s), %d bits compared of %d, %d mismatches%s, %d window violations, " \
        "%d other violations, %d probed edges, %d delay file problems" % (
            len(record["selection"]), " ".join(record["captures"]), compared or 0, record["compared"],
            counted or 0, split, len(window_problems), len(other_problems),
            sum(count for _, count, _ in probes.values()), len(probe_problems))

    if args.expect == "pass":
        if passed:
            print("SDF SAMPLE PASS: " + summary)
            return 0
        if not ended:
            print("SDF SAMPLE FAIL: the run did not end with a verdict (exit %s, %s)" % (status, verdict))
        else:
            print("SDF SAMPLE FAIL: " + summary)
        return 1

    # A self-test case must end on its own, with the delays applied, and fail for its own reason
    if not ended or probe_problems:
        print("SDF SAMPLE SELFTEST FAIL: the %s case did not end cleanly (exit %s, verdict %s, %d delay problems)"
              % (args.expect, status, verdict, len(probe_problems)))
        return 1
    if args.expect == "bit":
        flipped = tuple(record["flipped"] or ())
        hits = [m for m in mismatches if (m[0], m[1], m[2], m[3]) == flipped]
        if verdict == "FAIL" and counted == 1 and hits and not window_problems:
            print("the inverted bit fails as it must: pattern %d chain %d cell %d %s" % flipped)
            return 0
        print("SDF SAMPLE SELFTEST FAIL: the inverted bit gave %s with %s mismatches" % (verdict, counted))
        return 1
    # Unknowns alone may come from the models, so a known wrong value is needed
    if verdict == "FAIL" and any(m[5] in "01" for m in mismatches):
        print("the early capture fails as it must: %s" % summary)
        return 0
    print("SDF SAMPLE SELFTEST FAIL: the capture %g ns after the launch passed (%s)" % (
        record["gaps"]["clk_pg"], summary))
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("prepare")
    make.add_argument("--patterns", required=True)
    make.add_argument("--netlist", required=True)
    make.add_argument("--sdf", required=True)
    make.add_argument("--work", required=True)
    make.add_argument("--count", type=int, default=8)
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--select", type=int, nargs="*")
    make.add_argument("--gap-pg", type=float)
    make.add_argument("--invert-bit", action="store_true")
    check = commands.add_parser("judge")
    check.add_argument("--work", required=True)
    check.add_argument("--expect", choices=("pass", "bit", "early"), default="pass")
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else judge(args)
    except CheckError as error:
        print("SDF SAMPLE FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
