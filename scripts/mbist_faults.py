#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))

import apg_model as m

SEED = 1303
BENCH_FILES = os.path.join("tests", "mbist", "files.f")
COMPARE_MEMORY = "u_pat_exp"
PROBE_INCLUDE = "mbist_design_probes.svh"
SELFTEST_CASE = "u_pat_wr.stuck0"

# The collar's compare of one bit: the RTL signal, and for a netlist the read data
# register that the collar of COMPARE_MEMORY compares, whose XOR cell is forced.
COMPARE_SIGNAL = "u_collar.difference"
COMPARE_WORD = "u_expect.e4_pattern"
COMPARE_FAIL = COMPARE_MEMORY + ".u_collar.fail"
BUSY_SIGNAL = "u_mbist.busy"
GATE_SIGNAL = "u_clock_control.gate_enable"
CELL_OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK")
FORWARD_DEPTH = 12

# A read issued in cycle t of a run shows in MBIST_STATUS from gated edge t + 6. A halt
# must fall further than HALT_MARGIN cycles from every failing read to be judged, and
# the halt request leaves the bench about HALT_LATENCY cycles ahead of the stop.
RESULT_LAG = 6
HALT_MARGIN = 24
HALT_LATENCY = {"ring": 100, "fail": 60}
HALT_SOURCES = {"ring": "CTRL.halt", "fail": "fmt_fail"}


class Case:
    def __init__(self, name, faults=(), compare_test=False, switched_off=False, expects_fault=None,
                 halt=None, halted=True, collar=m.COMPLEMENT_COLLAR):
        self.name = name
        self.faults = tuple(faults)
        self.compare_test = compare_test
        self.switched_off = switched_off
        self.expects_fault = not switched_off if expects_fault is None else expects_fault
        self.halt = halt                      # (source, cycles after the start) or None
        self.halted = halted
        self.collar = collar
        self.expected = m.mbist_run(compare_test=compare_test, faults=self.faults, collar=collar)

    def variant(self, suffix, **changes):
        settings = dict(faults=self.faults, compare_test=self.compare_test, halt=self.halt,
                        collar=self.collar)
        settings.update(changes)
        return Case(self.name + suffix, **settings)

    @property
    def macro_fault(self):
        macro = [f for f in self.faults if f.kind != m.COMPARE]
        return macro[0] if macro else None

    @property
    def compare_fault(self):
        forced = [f for f in self.faults if f.kind == m.COMPARE]
        return forced[0] if forced else None

    def describe(self):
        parts = [fault.describe() for fault in self.faults] or ["no fault"]
        if self.compare_test:
            parts.append("compare test")
        if self.halt is not None:
            parts.append("halted by %s after %d cycles%s" % (
                HALT_SOURCES.get(self.halt[0], self.halt[0]), self.halt[1],
                "" if self.halted else " (halt left out)"))
        if self.switched_off:
            parts.append("fault switched off in the macro model")
        if self.collar != m.COMPLEMENT_COLLAR:
            parts.append("%s-word collar" % self.collar)
        return ", ".join(parts)

    def plusargs(self):
        words = []
        fault = self.macro_fault
        if fault is not None:
            words += ["+fault_mem=" + fault.name, "+fault_kind=" + fault.kind,
                      "+fault_address=%d" % fault.address, "+fault_bit=%d" % fault.bit,
                      "+fault_value=%d" % fault.value]
            if fault.kind == m.COUPLING:
                words += ["+fault_victim_address=%d" % fault.victim_address,
                          "+fault_victim_bit=%d" % fault.victim_bit,
                          "+fault_victim_value=%d" % fault.victim_value]
            if fault.kind == m.PIN:
                words.append("+fault_pin=" + fault.pin)
        if self.compare_fault is not None:
            words.append("+stuck_compare")
        if self.compare_test:
            words.append("+compare_test")
        if self.switched_off:
            words.append("+fault_off")
        if self.halt is not None and self.halted:
            words += ["+halt_by=" + self.halt[0], "+halt_after=%d" % self.halt[1]]
        words += ["+expect_status=%08x" % self.expected["status"],
                  "+expect_fail=%08x" % self.expected["fail"]]
        return " ".join(words)


def fail(message):
    sys.exit("mbist_faults: " + message)


# FAULT LIST
# Functional pin faults of the six memories that the BIST reaches through their
# functional pins. A_BM is stuck at 1 only: a mask bit stuck at 0 leaves its bit
# unwritten, and the result of a run would rest on the power-up content.
PIN_FAULTS = (("u_scr_row", "A_ADDR"), ("u_scr_col", "A_DIN"), ("u_pat_wr", "A_BM"),
              ("u_pat_exp", "A_ADDR"), ("u_log0", "B_ADDR"), ("u_log1", "A_DIN"))


# Enable pins of the six memories, each stuck at both values. The wrappers drive
# A_MEN as the OR of A_WEN and A_REN on a single-port macro, both A_MEN and A_WEN
# from the write on the two-port port A, and both B_MEN and B_REN from the read on
# port B, with B_WEN tied low. A stuck value is detected when it takes away a write
# or a read, because the r0 and r1 of elements 1 and 2 then see one word and
# expect its two complements. The values below change nothing that a read returns.
ENABLE_FAULTS = {False: ("A_WEN", "A_MEN"), True: ("A_WEN", "A_MEN", "B_MEN", "B_REN", "B_WEN")}
TIED_VALUES = {("B_WEN", 0)}
NOT_DETECTABLE = {
    (False, "A_MEN", 1): "A_MEN is driven as the OR of A_WEN and A_REN, and with both low "
                         "the macro does nothing",
    (True, "A_WEN", 1): "A_MEN carries the same write enable and A_REN is tied low, so "
                        "A_WEN only acts in a write",
    (True, "A_MEN", 1): "A_WEN carries the same write enable and A_REN is tied low, so "
                        "A_MEN only acts in a write",
    (True, "B_MEN", 1): "B_REN carries the same read enable and B_WEN is tied low, so "
                        "B_MEN only acts in a read",
    (True, "B_REN", 1): "B_MEN carries the same read enable and B_WEN is tied low, so "
                        "B_REN only acts in a read",
    (True, "B_WEN", 1): "B_BM is tied low, so a read that becomes a write-through writes "
                        "no bit and returns the stored word",
}

# Release 1.5's collar drives the expected word on A_DIN in a read. The complement
# collar of release 1.6 finds these faults.
ESCAPES = {
    m.EXPECTED_COLLAR: {
        (False, "A_WEN", 1): "a read becomes a write-through of the word the collar drives on "
                             "A_DIN and A_BM, which is the word the read expects",
    },
}


def enable_faults():
    for memory in m.MBIST_MEMORIES:
        if memory.own_bist_pins:
            continue
        for pin in ENABLE_FAULTS[memory.two_port]:
            for value in (0, 1):
                if (pin, value) not in TIED_VALUES:
                    yield memory, pin, value


def not_detectable(fault, collar):
    if fault is None or fault.kind != m.PIN or fault.pin not in m.ENABLE_PINS:
        return None
    key = (m.MBIST_MEMORIES[fault.memory].two_port, fault.pin, fault.value)
    return NOT_DETECTABLE.get(key) or ESCAPES.get(collar, {}).get(key)


def escapes(fault):
    """Whether the expected-word collar misses the fault and the complement collar finds it."""
    return bool(not_detectable(fault, m.EXPECTED_COLLAR)) and not not_detectable(fault, m.COMPLEMENT_COLLAR)


def other_collar(collar):
    return m.EXPECTED_COLLAR if collar == m.COMPLEMENT_COLLAR else m.COMPLEMENT_COLLAR


def failing_reads(case):
    """(cycle, memory index, operation) of every failing read, cycles counted from the start edge."""
    if case.compare_test or case.compare_fault is not None:
        fail("%s: the cycle of a read is not worked out under a compare test" % case.name)
    reads = []
    start = 0
    for group in (0, 1):
        arrays = [m.MbistArray(memory, case.faults, case.collar) for memory in m.MBIST_MEMORIES
                  if memory.group == group]
        cycle = start + m.MBIST_GROUP_LEAD
        for operation in m.mbist_operations():
            for array in arrays:
                output = array.access(operation)
                if operation.read and output != operation.expected(array.width):
                    reads.append((cycle, array.memory.index, operation))
            cycle += 1
        start = cycle + m.MBIST_GROUP_TRAIL
    return reads


def shown_result(reads, edges):
    """MBIST_STATUS and MBIST_FAIL after `edges` gated edges of a run that is still busy."""
    shown = [read for read in reads if read[0] + RESULT_LAG <= edges]
    bits = 0
    for cycle, index, operation in shown:
        bits |= 1 << index
    first = 0
    if shown:
        cycle, index, operation = shown[0]
        first = index | operation.element << 3 | operation.background << 6 | operation.address << 8
    return len(shown) << 16 | bits << 8 | 0x1, first


def halt_point(case, source):
    """Cycles from the start to the halt request, for a stop halfway between the two
    failing reads furthest apart."""
    cycles = [read[0] + RESULT_LAG for read in failing_reads(case)]
    gaps = [(later - earlier, earlier, later) for earlier, later in zip(cycles, cycles[1:])]
    if not gaps:
        fail("%s: fewer than two failing reads to halt between" % case.name)
    gap, earlier, later = max(gaps)
    return (earlier + later) // 2 - HALT_LATENCY[source]


def draw_cases(seed):
    rng = random.Random(seed)
    cases = [Case("clean"), Case("compare_test", compare_test=True)]

    for memory in m.MBIST_MEMORIES:
        width = memory.width

        def cell():
            return rng.randrange(m.MBIST_WORDS), rng.randrange(width)

        address, bit = cell()
        cases.append(Case(memory.name + ".stuck0", [m.MbistFault(memory.index, m.STUCK, address, bit, 0)]))
        address, bit = cell()
        cases.append(Case(memory.name + ".stuck1", [m.MbistFault(memory.index, m.STUCK, address, bit, 1)]))
        address, bit = cell()
        cases.append(Case(memory.name + ".transition", [m.MbistFault(
            memory.index, m.TRANSITION, address, bit, rng.randrange(2))]))
        address, bit = cell()
        victim = rng.choice([a for a in range(m.MBIST_WORDS) if a != address])
        cases.append(Case(memory.name + ".coupling", [m.MbistFault(
            memory.index, m.COUPLING, address, bit, rng.randrange(2), victim_address=victim,
            victim_bit=rng.randrange(width), victim_value=rng.randrange(2))]))

        # The mask element masks bit j at address a where D_1(a) has j clear
        address = rng.randrange(m.MBIST_WORDS)
        masked = [j for j in range(width) if not m.mbist_background(1, address, width) >> j & 1]
        cases.append(Case(memory.name + ".mask", [m.MbistFault(
            memory.index, m.MASK_WRITE, address, rng.choice(masked))]))

    for name, pin in PIN_FAULTS:
        width = 8 if pin.endswith("ADDR") else m.MBIST_MEMORIES[m.MBIST_MEMORY_INDEX[name]].width
        value = 1 if pin == "A_BM" else rng.randrange(2)
        cases.append(Case("%s.%s" % (name, pin), [m.MbistFault(
            name, m.PIN, bit=rng.randrange(width), value=value, pin=pin)]))

    # The microcode memories are tested through their own BIST pins, so a stuck
    # functional pin of theirs is not found
    cases.append(Case("u_mc0.A_ADDR", [m.MbistFault("u_mc0", m.PIN, bit=rng.randrange(8),
                                                    value=rng.randrange(2), pin="A_ADDR")]))

    compare_bit = rng.randrange(64)
    stuck = m.MbistFault(COMPARE_MEMORY, m.COMPARE, bit=compare_bit, value=0)
    column_cell = m.MbistFault(COMPARE_MEMORY, m.STUCK, rng.randrange(m.MBIST_WORDS), compare_bit, 1)
    cases.append(Case(COMPARE_MEMORY + ".compare", [stuck]))
    cases.append(Case(COMPARE_MEMORY + ".compare_hides", [stuck, column_cell]))
    cases.append(Case(COMPARE_MEMORY + ".compare_test", [stuck], compare_test=True))

    for memory, pin, value in enable_faults():
        cases.append(Case("%s.%s%d" % (memory.name, pin, value), [m.MbistFault(
            memory.index, m.PIN, value=value, pin=pin)]))

    # A stuck cell in each group, with the run halted between its failing reads
    for name, source in (("u_log1", "ring"), ("u_scr_col", "fail")):
        memory = m.MBIST_MEMORIES[m.MBIST_MEMORY_INDEX[name]]
        fault = m.MbistFault(memory.index, m.STUCK, rng.randrange(m.MBIST_WORDS),
                             rng.randrange(memory.width), rng.randrange(2))
        case = Case("%s.halt_%s" % (name, source), [fault])
        case.halt = (source, halt_point(case, source))
        cases.append(case)
    return cases, compare_bit


def check_list(cases):
    """Every memory fault that the run reaches sets exactly its memory's fail bit, and
    a halted run read by read ends at the model's result."""
    results = {collar: m.mbist_run(collar=collar) for collar in m.MBIST_COLLARS}
    for case in cases:
        fault = case.macro_fault
        if fault is None or case.compare_fault is not None:
            continue
        clean = results[case.collar]
        bits = case.expected["status"] >> 8 & 0xFF
        if fault.kind == m.PIN and m.MBIST_MEMORIES[fault.memory].own_bist_pins:
            if case.expected != clean:
                fail("%s: the model finds a pin that the run does not use" % case.name)
        elif not_detectable(fault, case.collar):
            if case.expected != clean:
                fail("%s: the model finds %s, listed as not detectable" % (case.name, fault.describe()))
        elif bits != 1 << fault.memory or case.expected == clean:
            fail("%s: the model gives fail bits %02x for %s" % (case.name, bits, fault.describe()))
        if case.halt is not None:
            status, first = shown_result(failing_reads(case), case.expected["cycles"])
            if (status ^ 0x3, first) != (case.expected["status"], case.expected["fail"]):
                fail("%s: the reads one by one give %08x %08x" % (case.name, status ^ 0x3, first))


# DESIGN PROBES
def read_cells(path):
    """{instance: (cell, {pin: net})} of a flat netlist's standard cells."""
    with open(path) as source:
        text = source.read()
    cells = {}
    statement = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(text):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        cells[match.group(2)] = (match.group(1), pins)
    return cells


def compare_cell(netlist, bit):
    """The net that carries the XOR of bit `bit`, the value that hides a difference, and a description."""
    cells = read_cells(netlist)
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in CELL_OUTPUTS:
                loads.setdefault(net, []).append(name)

    # The register bit, through any buffers the layout added
    nets = ["\\%s[%d]" % (COMPARE_WORD, bit)]
    if nets[0] not in loads:
        fail("%s: no loads on %s" % (netlist, nets[0]))
    for net in nets:
        for name in loads.get(net, []):
            cell, pins = cells[name]
            if re.match(r"sg13g2_(buf|dlygate)", cell):
                nets += [pins[p] for p in CELL_OUTPUTS if p in pins]
    candidates = []
    for net in nets:
        for name in loads.get(net, []):
            cell, pins = cells[name]
            if re.match(r"sg13g2_xn?or2_", cell):
                candidates.append(name)

    # The one whose output reaches the collar's fail register. The value that hides
    # a difference comes from the inversions on the way, because synthesis may fold
    # an inversion of the expected bit into an XNOR.
    found = []
    for name in candidates:
        cell, pins = cells[name]
        output = pins["Y"] if "Y" in pins else pins["X"]
        parities = fail_paths(cells, loads, output)
        if parities:
            found.append((name, cell, output, parities))
    if len(found) != 1:
        fail("%s: %d XOR cells of bit %d reach %s: %s" % (netlist, len(found), bit, COMPARE_FAIL, found))
    name, cell, output, parities = found[0]
    if len(parities) != 1 or None in parities:
        fail("%s: %s reaches %s with no single polarity" % (netlist, output, COMPARE_FAIL))
    hidden = parities.pop()
    return output, hidden, "%s (%s %s, bit %d of %s, %d hides a difference)" % (
        output, cell, name, bit, COMPARE_MEMORY, hidden)


def inverting(cell, pin):
    """Whether a cell's output falls as the input pin rises, None where it depends on the others."""
    base = re.sub(r"^sg13g2_|_\d+$", "", cell)
    if re.match(r"(xn?or|mux)", base):
        return None
    negative = bool(re.match(r"(inv|nand|nor)", base) or re.search(r"(oi|ai)$", base))
    return negative != pin.endswith("_N")


def fail_paths(cells, loads, net):
    """Inversion parities of the paths from a net to the D pin of the collar's fail register,
    None for a path through a cell whose polarity depends on its other inputs."""
    parities = set()
    stack = [(net, 0, 0)]
    while stack:
        net, parity, depth = stack.pop()
        for load in loads.get(net, []):
            cell, pins = cells[load]
            for pin, pin_net in pins.items():
                if pin_net != net or pin in CELL_OUTPUTS:
                    continue
                if pins.get("Q") == "\\%s" % COMPARE_FAIL:
                    if pin == "D":
                        parities.add(parity)
                    continue
                if re.match(r"sg13g2_(s?df|dl|slgcp)", cell) or depth >= FORWARD_DEPTH:
                    continue
                flips = inverting(cell, pin)
                following = None if flips is None or parity is None else parity ^ flips
                for output in CELL_OUTPUTS:
                    if output in pins:
                        stack.append((pins[output], following, depth + 1))
    return parities


def design_probes(design, netlist, bit):
    """(busy net, gate enable net, compare net, forced value, description) under the design."""
    if design == "rtl":
        signal = "%s.%s[%d]" % (COMPARE_MEMORY, COMPARE_SIGNAL, bit)
        return BUSY_SIGNAL, GATE_SIGNAL, signal, 0, signal
    with open(netlist) as source:
        text = source.read()
    for name in (BUSY_SIGNAL, GATE_SIGNAL):
        if not re.search(r"(?m)^\s*wire\s+\\%s\s*;" % re.escape(name), text):
            fail("%s holds no net %s" % (netlist, name))
    return ("\\" + BUSY_SIGNAL, "\\" + GATE_SIGNAL) + compare_cell(netlist, bit)


def write_probes(path, probes):
    busy, gate, net, value, description = probes
    busy, gate, net = (name + " " if name.startswith("\\") else name for name in (busy, gate, net))
    with open(path, "w") as out:
        out.write('string compare_force_name = "%s";\n' % description.replace("\\", "\\\\"))
        out.write("wire probe_busy = dut.%s;\n" % busy)
        out.write("wire probe_gate = dut.%s;\n\n" % gate)
        out.write("task automatic force_compare();\n")
        out.write("  force dut.%s = 1'b%d;\n" % (net, value))
        out.write("endtask\n")


# RESULTS
def parse_log(path):
    found = {"status": [], "fail": [], "window": [], "busy": [], "stopped": [], "halt_cycles": [],
             "halt_status": [], "halt_fail": [], "armed": [], "held": [], "forced": [],
             "errors": [], "verdict": None}
    words = {"MBIST_STATUS": "status", "MBIST_FAIL": "fail", "MBIST_BUSY_CYCLES": "busy",
             "MBIST_STOPPED_CYCLES": "stopped", "MBIST_HALT_CYCLES": "halt_cycles",
             "MBIST_HALT_STATUS": "halt_status", "MBIST_HALT_FAIL": "halt_fail"}
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            first = line.split(" ", 1)[0]
            if first in words:
                found[words[first]].append(line[len(first):].strip())
            elif line.startswith("MBIST_CYCLES_WINDOW "):
                found["window"].append(line.split()[1:])
            elif line.startswith("FAULT ARMED "):
                found["armed"].append(line[len("FAULT ARMED "):])
            elif line.startswith("FAULT HELD "):
                found["held"].append(line[len("FAULT HELD "):])
            elif line.startswith("COMPARE FORCED "):
                found["forced"].append(line[len("COMPARE FORCED "):])
            elif line.startswith("ERROR") or line.startswith("FATAL"):
                found["errors"].append(line)
            elif line in ("MBIST RUN PASS", "MBIST RUN FAIL"):
                found["verdict"] = line
    return found


def number(values, name, problems):
    if len(values) != 1 or not values[0].isdigit():
        problems.append("%s unparsed: %s" % (name, values))
        return None
    return int(values[0])


def word(values, name, problems):
    if len(values) != 1 or not re.fullmatch(r"0x[0-9a-fA-F]{8}", values[0]):
        problems.append("%s unparsed: %s" % (name, values))
        return None
    return int(values[0], 16)


def judge_halt(case, found, stopped):
    """The halted run's results at the stop, against the model's reads before it."""
    if not (found["halt_cycles"] or found["halt_status"] or found["halt_fail"]):
        return ["no halt: the run gave no results at a stop"]
    problems = []
    if stopped == 0:
        problems.append("no halt: the gate did not stop in the run")
    edges = number(found["halt_cycles"], "MBIST_HALT_CYCLES", problems)
    status = word(found["halt_status"], "MBIST_HALT_STATUS", problems)
    first = word(found["halt_fail"], "MBIST_HALT_FAIL", problems)
    if None in (edges, status, first):
        return problems
    reads = failing_reads(case)
    near = [read for read in reads if abs(read[0] + RESULT_LAG - edges) < HALT_MARGIN]
    if near:
        problems.append("the stop after %d edges is within %d cycles of the failing read of "
                        "cycle %d, so the result at the stop is not decided" % (
                            edges, HALT_MARGIN, near[0][0]))
        return problems
    want_status, want_first = shown_result(reads, edges)
    if status != want_status:
        problems.append("MBIST_HALT_STATUS 0x%08x after %d edges, expected 0x%08x" % (
            status, edges, want_status))
    if first != want_first:
        problems.append("MBIST_HALT_FAIL 0x%08x after %d edges, expected 0x%08x" % (
            first, edges, want_first))
    if not 0 < want_status >> 16 < case.expected["count"]:
        problems.append("the stop after %d edges has %d of the %d failing reads ahead of it" % (
            edges, want_status >> 16, case.expected["count"]))
    return problems


def judge(case, results, index):
    """The faults found in one case's run; an empty list passes."""
    log = os.path.join(results, "%d.log" % index)
    ending = os.path.join(results, "%d.exit" % index)
    if not os.path.isfile(ending) or not os.path.isfile(log):
        return ["no result from the simulator"]
    with open(ending) as source:
        status = source.read().strip()
    problems = []
    if status != "0":
        problems.append("simulator ended with %s" % (status or "nothing"))
    found = parse_log(log)
    problems += found["errors"][:5]
    if found["verdict"] != "MBIST RUN PASS":
        problems.append("verdict %s" % (found["verdict"] or "missing"))
    for key in ("status", "fail"):
        values = found[key]
        if len(values) != 1 or not re.fullmatch(r"0x[0-9a-fA-F]{8}", values[0]):
            problems.append("MBIST_%s unparsed: %s" % (key.upper(), values))
        elif int(values[0], 16) != case.expected[key]:
            problems.append("MBIST_%s %s, expected 0x%08x" % (key.upper(), values[0], case.expected[key]))

    # A stop of the gate adds its cycles to the run's length in clk_pg cycles
    stopped = number(found["stopped"], "stopped cycles", problems) or 0
    length = case.expected["cycles"] + stopped
    if len(found["window"]) != 1 or not all(v.isdigit() for v in found["window"][0]):
        problems.append("cycle window unparsed: %s" % found["window"])
    else:
        low, high = (int(v) for v in found["window"][0])
        if not low <= length <= high:
            problems.append("run of %d cycles outside the window %d to %d" % (length, low, high))
    busy = number(found["busy"], "busy cycles", problems)
    if busy is not None and busy != length:
        problems.append("busy for %d cycles, expected %d and %d stopped" % (
            busy, case.expected["cycles"], stopped))
    if case.halt is not None:
        problems += judge_halt(case, found, stopped)
    elif stopped or found["halt_cycles"]:
        problems.append("the gate stopped for %d cycles in a run with no halt" % stopped)

    fault = case.macro_fault
    if fault is None or not case.expects_fault:
        if found["armed"]:
            problems.append("a fault was armed: %s" % found["armed"])
        if found["held"]:
            problems.append("a stuck enable was held: %s" % found["held"])
    elif len(found["armed"]) != 1:
        problems.append("%d faults armed, expected one in %s" % (len(found["armed"]), fault.name))
    elif not re.search(r"(^|[.\\])%s[. ]" % re.escape(fault.name), found["armed"][0]):
        problems.append("fault armed in the wrong instance: %s" % found["armed"][0])
    elif fault.kind == m.PIN and fault.pin in m.ENABLE_PINS:
        held = [re.fullmatch(r".*: (\d+) edges", line) for line in found["held"]]
        if len(held) != 1 or held[0] is None or int(held[0].group(1)) == 0:
            problems.append("the stuck %s never held its pin against the drive: %s" % (
                fault.pin, found["held"]))
    if (case.compare_fault is not None) != bool(found["forced"]):
        problems.append("compare force %s" % ("missing" if case.compare_fault else "unexpected"))
    return problems


# SELF-TEST
STATUS_WRONG = r"^MBIST_STATUS 0x[0-9a-f]{8}, expected"
UNFINISHED = r"^(no result|simulator ended|verdict missing)|unparsed"


def selftest_cases(cases):
    """The fault-free case, and each case on a bad input with the check its run must fail."""
    drawn = {case.name: case for case in cases}
    checks = [(drawn["clean"], None),
              (drawn[SELFTEST_CASE].variant(".off", switched_off=True), STATUS_WRONG)]
    for case in cases:
        fault = case.macro_fault
        if case.halt is not None:
            checks.append((case.variant(".off", switched_off=True), STATUS_WRONG))
            checks.append((case.variant(".no_halt", halted=False), r"^no halt"))
        elif fault is not None and fault.kind == m.PIN and fault.pin in m.ENABLE_PINS:
            if not_detectable(fault, case.collar):
                # Its result is that of good memories either way, so the run is judged
                # as one that arms the fault
                checks.append((case.variant(".off", switched_off=True, expects_fault=True),
                               r"^0 faults armed"))
            else:
                checks.append((case.variant(".off", switched_off=True), STATUS_WRONG))

    # The faults that only one collar finds, each judged by the model of the other
    for case in cases:
        if escapes(case.macro_fault):
            collar = other_collar(case.collar)
            checks.append((case.variant("." + collar, collar=collar), STATUS_WRONG))
    return checks


def print_not_detectable(cases):
    listed = [(case.name, not_detectable(case.macro_fault, case.collar)) for case in cases]
    listed = [(name, reason) for name, reason in listed if reason]
    if listed:
        print("Not detectable by the algorithm, run to show a result as on good memories:")
    for name, reason in listed:
        print("  %-22s %s" % (name, reason))


def main():
    parser = argparse.ArgumentParser(description="Fault injection runs of the memory BIST")
    parser.add_argument("--design", choices=("rtl", "netlist"), required=True)
    parser.add_argument("--sources", required=True, help="file list of the design and cell models")
    parser.add_argument("--netlist", help="the netlist, to find the compare net in")
    parser.add_argument("--work", required=True)
    parser.add_argument("--batch", required=True,
                        help="shell script that runs each row of $ROWS on $SOURCES into $RESULTS")
    parser.add_argument("--selftest", action="store_true",
                        help="a fault-free case and each case on a bad input, which must fail")
    parser.add_argument("--collar", choices=m.MBIST_COLLARS, default=m.COMPLEMENT_COLLAR,
                        help="word the design's collar drives on the data pins in a read")
    parser.add_argument("--escapes", action="store_true",
                        help="only the faults that the expected-word collar misses and the "
                             "complement collar finds")
    parser.add_argument("--list", action="store_true", help="print the cases and stop")
    args = parser.parse_args()

    cases, compare_bit = draw_cases(SEED)
    if args.escapes:
        cases = [case for case in cases if escapes(case.macro_fault)]
        if not cases:
            fail("no case that only the complement collar finds")
    if args.collar != m.COMPLEMENT_COLLAR:
        cases = [case.variant("", collar=args.collar) for case in cases]
    check_list(cases)
    musts = {}
    if args.selftest:
        checks = selftest_cases(cases)
        cases = [case for case, must in checks]
        musts = {case.name: must for case, must in checks}
    if args.list:
        for case in cases:
            print("%-24s %-70s %08x %08x" % (case.name, case.describe(), case.expected["status"],
                                             case.expected["fail"]))
        if not args.selftest:
            print_not_detectable(cases)
        return 0

    if args.design == "netlist" and not args.netlist:
        fail("--netlist is needed for a netlist")
    for path in (args.sources, args.batch, os.path.join(ROOT, BENCH_FILES)):
        if not os.path.isfile(path):
            fail("no file " + path)
    work = os.path.abspath(args.work)
    results = os.path.join(work, "results")
    shutil.rmtree(results, ignore_errors=True)
    os.makedirs(results)

    write_probes(os.path.join(work, PROBE_INCLUDE), design_probes(args.design, args.netlist, compare_bit))
    sources = os.path.join(work, "files.f")
    with open(sources, "w") as out:
        out.write("-f %s\n-f %s\n+incdir+%s\n" % (os.path.abspath(args.sources),
                                                 os.path.join(ROOT, BENCH_FILES), work))
    rows = os.path.join(work, "rows.txt")
    with open(rows, "w") as out:
        for case in cases:
            out.write(case.plusargs() + "\n")

    print("%d cases on the %s with the %s-word collar, compare forced at %s bit %d" % (
        len(cases), args.design, args.collar, COMPARE_MEMORY, compare_bit))
    start = time.time()
    environment = dict(os.environ, SOURCES=sources, ROWS=rows, RESULTS=results)
    batch = subprocess.run(["bash", os.path.abspath(args.batch)], cwd=ROOT, env=environment)
    elapsed = time.time() - start
    failed = 0
    wrong = 0
    for index, case in enumerate(cases):
        problems = judge(case, results, index)
        failed += bool(problems)
        print("%s: %-24s %-72s MBIST_STATUS %08x MBIST_FAIL %08x" % (
            "FAIL" if problems else "PASS", case.name, case.describe(), case.expected["status"],
            case.expected["fail"]))
        for problem in problems:
            print("    " + problem)
        if args.selftest:
            must = musts[case.name]
            if must is None and problems:
                print("    NOT AS IT MUST: the case must pass")
                wrong += 1
            elif must is not None and any(re.search(UNFINISHED, problem) for problem in problems):
                print("    NOT AS IT MUST: the run must end with results")
                wrong += 1
            elif must is not None and not any(re.search(must, problem) for problem in problems):
                print("    NOT AS IT MUST: the case must fail on '%s'" % must)
                wrong += 1
    print("%d cases in %.1f s, %d passed, %d failed" % (len(cases), elapsed, len(cases) - failed, failed))
    if batch.returncode != 0:
        print("the batch ended with exit %d" % batch.returncode)
        failed += 1
    if args.selftest:
        print("%d of %d cases ended as they must" % (len(cases) - wrong, len(cases)))
        verdict = wrong == 0 and batch.returncode == 0
        print("MBIST FAULTS SELFTEST %s" % ("PASS" if verdict else "FAIL"))
        return 0 if verdict else 1
    print_not_detectable(cases)
    print("MBIST FAULTS %s" % ("PASS" if failed == 0 else "FAIL"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
