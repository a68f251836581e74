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
CELL_OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK")
FORWARD_DEPTH = 12


class Case:
    def __init__(self, name, faults=(), compare_test=False, switched_off=False):
        self.name = name
        self.faults = tuple(faults)
        self.compare_test = compare_test
        self.switched_off = switched_off
        self.expected = m.mbist_run(compare_test=compare_test, faults=self.faults)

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
        if self.switched_off:
            parts.append("fault switched off in the macro model")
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
    return cases, compare_bit


def check_list(cases):
    """Every memory fault that the run reaches sets exactly its memory's fail bit."""
    clean = m.mbist_run()
    for case in cases:
        fault = case.macro_fault
        if fault is None or case.compare_fault is not None:
            continue
        bits = case.expected["status"] >> 8 & 0xFF
        if fault.kind == m.PIN and m.MBIST_MEMORIES[fault.memory].own_bist_pins:
            if case.expected != clean:
                fail("%s: the model finds a pin that the run does not use" % case.name)
        elif bits != 1 << fault.memory or case.expected == clean:
            fail("%s: the model gives fail bits %02x for %s" % (case.name, bits, fault.describe()))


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
    """(busy net, compare net, forced value, description) under the design."""
    if design == "rtl":
        signal = "%s.%s[%d]" % (COMPARE_MEMORY, COMPARE_SIGNAL, bit)
        return BUSY_SIGNAL, signal, 0, signal
    with open(netlist) as source:
        if not re.search(r"(?m)^\s*wire\s+\\%s\s*;" % re.escape(BUSY_SIGNAL), source.read()):
            fail("%s holds no net %s" % (netlist, BUSY_SIGNAL))
    return ("\\" + BUSY_SIGNAL,) + compare_cell(netlist, bit)


def write_probes(path, probes):
    busy, net, value, description = probes
    busy, net = (name + " " if name.startswith("\\") else name for name in (busy, net))
    with open(path, "w") as out:
        out.write('string compare_force_name = "%s";\n' % description.replace("\\", "\\\\"))
        out.write("wire probe_busy = dut.%s;\n\n" % busy)
        out.write("task automatic force_compare();\n")
        out.write("  force dut.%s = 1'b%d;\n" % (net, value))
        out.write("endtask\n")


# RESULTS
def parse_log(path):
    found = {"status": [], "fail": [], "window": [], "busy": [], "armed": [], "forced": [],
             "errors": [], "verdict": None}
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("MBIST_STATUS "):
                found["status"].append(line.split()[1])
            elif line.startswith("MBIST_FAIL "):
                found["fail"].append(line.split()[1])
            elif line.startswith("MBIST_CYCLES_WINDOW "):
                found["window"].append(line.split()[1:])
            elif line.startswith("MBIST_BUSY_CYCLES "):
                found["busy"].append(line.split()[1])
            elif line.startswith("FAULT ARMED "):
                found["armed"].append(line[len("FAULT ARMED "):])
            elif line.startswith("COMPARE FORCED "):
                found["forced"].append(line[len("COMPARE FORCED "):])
            elif line.startswith("ERROR") or line.startswith("FATAL"):
                found["errors"].append(line)
            elif line in ("MBIST RUN PASS", "MBIST RUN FAIL"):
                found["verdict"] = line
    return found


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
    if len(found["window"]) != 1 or not all(v.isdigit() for v in found["window"][0]):
        problems.append("cycle window unparsed: %s" % found["window"])
    else:
        low, high = (int(v) for v in found["window"][0])
        if not low <= case.expected["cycles"] <= high:
            problems.append("run of %d cycles outside the window %d to %d" % (
                case.expected["cycles"], low, high))
    if len(found["busy"]) != 1 or not found["busy"][0].isdigit():
        problems.append("busy cycles unparsed: %s" % found["busy"])
    elif int(found["busy"][0]) != case.expected["cycles"]:
        problems.append("busy for %s cycles, expected %d" % (found["busy"][0], case.expected["cycles"]))
    fault = case.macro_fault
    if fault is None or case.switched_off:
        if found["armed"]:
            problems.append("a fault was armed: %s" % found["armed"])
    elif len(found["armed"]) != 1:
        problems.append("%d faults armed, expected one in %s" % (len(found["armed"]), fault.name))
    elif not re.search(r"(^|[.\\])%s[. ]" % re.escape(fault.name), found["armed"][0]):
        problems.append("fault armed in the wrong instance: %s" % found["armed"][0])
    if (case.compare_fault is not None) != bool(found["forced"]):
        problems.append("compare force %s" % ("missing" if case.compare_fault else "unexpected"))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Fault injection runs of the memory BIST")
    parser.add_argument("--design", choices=("rtl", "netlist"), required=True)
    parser.add_argument("--sources", required=True, help="file list of the design and cell models")
    parser.add_argument("--netlist", help="the netlist, to find the compare net in")
    parser.add_argument("--work", required=True)
    parser.add_argument("--batch", required=True,
                        help="shell script that runs each row of $ROWS on $SOURCES into $RESULTS")
    parser.add_argument("--selftest", action="store_true",
                        help="a fault-free case and %s with the fault switched off" % SELFTEST_CASE)
    parser.add_argument("--list", action="store_true", help="print the cases and stop")
    args = parser.parse_args()

    cases, compare_bit = draw_cases(SEED)
    check_list(cases)
    if args.selftest:
        drawn = {case.name: case for case in cases}
        cases = [drawn["clean"], Case(SELFTEST_CASE + ".off", drawn[SELFTEST_CASE].faults,
                                      switched_off=True)]
    if args.list:
        for case in cases:
            print("%-24s %-70s %08x %08x" % (case.name, case.describe(), case.expected["status"],
                                             case.expected["fail"]))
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

    print("%d cases on the %s, compare forced at %s bit %d" % (
        len(cases), args.design, COMPARE_MEMORY, compare_bit))
    start = time.time()
    environment = dict(os.environ, SOURCES=sources, ROWS=rows, RESULTS=results)
    batch = subprocess.run(["bash", os.path.abspath(args.batch)], cwd=ROOT, env=environment)
    elapsed = time.time() - start
    failed = 0
    for index, case in enumerate(cases):
        problems = judge(case, results, index)
        failed += bool(problems)
        print("%s: %-24s %-72s MBIST_STATUS %08x MBIST_FAIL %08x" % (
            "FAIL" if problems else "PASS", case.name, case.describe(), case.expected["status"],
            case.expected["fail"]))
        for problem in problems:
            print("    " + problem)
    print("%d cases in %.1f s, %d passed, %d failed" % (len(cases), elapsed, len(cases) - failed, failed))
    if batch.returncode != 0:
        print("the batch ended with exit %d" % batch.returncode)
        failed += 1
    print("MBIST FAULTS %s" % ("PASS" if failed == 0 else "FAIL"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
