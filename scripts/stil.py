#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import time

WFT = "_default_WFT_"
BURST = "_burst"
PATTERN = "_pattern"
PATTERN_FORMAT = "osier-apg-patterns 2"
TRANSITION_FORMAT = "osier-apg-transition-patterns 1"
AT_SPEED_NS = {"clk_pg": 7.5, "clk_ref": 20.0, "clk_ring": 40.0}
EXPECT = {"0": "L", "1": "H", "X": "X"}
REPORT_LIMIT = 5


class StilError(Exception):
    pass


# PATTERN FILE

def read_patterns(path):
    with open(path) as handle:
        data = json.load(handle)
    if data.get("format") not in (PATTERN_FORMAT, TRANSITION_FORMAT):
        raise StilError(f"{path}: format is {data.get('format')!r}, not {PATTERN_FORMAT!r} "
                        f"or {TRANSITION_FORMAT!r}")
    for key in ("design", "constants", "scan_enable", "clocks", "inputs", "outputs", "shift_cycles",
                "chains", "chain_test", "patterns", "period_ns", "input_ns", "strobe_ns", "clock_rise_ns",
                "clock_fall_ns"):
        if key not in data:
            raise StilError(f"{path}: no '{key}'")
    if transition(data):
        return read_transition(path, data)
    shift = data["shift_cycles"]
    for chain in data["chains"]:
        length = chain["length"]
        if len(chain["cells"]) != length or len(chain["invert_in"]) != length \
                or len(chain["invert_out"]) != length:
            raise StilError(f"{path}: chain {chain['index']} lists do not match its length {length}")
        if length > shift:
            raise StilError(f"{path}: chain {chain['index']} is longer than {shift} shift cycles")
    if [chain["index"] for chain in data["chains"]] != list(range(len(data["chains"]))):
        raise StilError(f"{path}: chain indices are not 0..{len(data['chains']) - 1} in order")
    lengths = [chain["length"] for chain in data["chains"]]
    loads = data["chain_test"].get("loads") if isinstance(data["chain_test"], dict) else None
    if not loads:
        raise StilError(f"{path}: the chain test has no loads")
    for number, load in enumerate(loads):
        if [len(bits) for bits in load] != lengths or set("".join(load)) - set("01"):
            raise StilError(f"{path}: chain test load {number} does not hold 0/1 for every cell")
    for number, pattern in enumerate(data["patterns"]):
        if pattern["index"] != number:
            raise StilError(f"{path}: pattern {number} has index {pattern['index']}")
        if pattern["capture"] not in data["clocks"]:
            raise StilError(f"{path}: pattern {number} captures on unknown clock {pattern['capture']}")
        if [len(bits) for bits in pattern["load"]] != lengths \
                or [len(bits) for bits in pattern["unload"]] != lengths:
            raise StilError(f"{path}: pattern {number} load/unload lengths differ from the chains")
        if len(pattern["inputs"]) != len(data["inputs"]) or len(pattern["outputs"]) != len(data["outputs"]) \
                or len(pattern["scan_in"]) != len(lengths):
            raise StilError(f"{path}: pattern {number} inputs/scan_in/outputs lengths differ from the port lists")
        if set("".join(pattern["load"]) + pattern["inputs"] + pattern["scan_in"]) - set("01") \
                or set("".join(pattern["unload"]) + pattern["outputs"]) - set("01X"):
            raise StilError(f"{path}: pattern {number} holds characters other than 0/1/X")
    return data


def transition(data):
    return data.get("format") == TRANSITION_FORMAT


def read_transition(path, data):
    for key in ("fault_model", "launch", "at_speed_period_ns", "dead_cycles", "masked_cells"):
        if key not in data:
            raise StilError(f"{path}: no '{key}'")
    if data["fault_model"] != "transition" or data["launch"] != "capture" or data["dead_cycles"] != 1:
        raise StilError(f"{path}: fault_model {data['fault_model']!r}, launch {data['launch']!r} and dead_cycles "
                        f"{data['dead_cycles']!r} are not a launch-on-capture transition set with one dead cycle")
    if data["at_speed_period_ns"] != {clock: AT_SPEED_NS.get(clock) for clock in data["clocks"]}:
        raise StilError(f"{path}: at_speed_period_ns {data['at_speed_period_ns']} is not the protocol's "
                        f"{AT_SPEED_NS}")
    if data["chain_test"] is not None:
        raise StilError(f"{path}: a transition set carries no chain test")
    shift = data["shift_cycles"]
    lengths = [chain["length"] for chain in data["chains"]]
    for chain in data["chains"]:
        if len(chain["cells"]) != chain["length"] or len(chain["invert_in"]) != chain["length"] \
                or len(chain["invert_out"]) != chain["length"] or chain["length"] > shift:
            raise StilError(f"{path}: chain {chain['index']} lists do not match its length {chain['length']}")
    if [chain["index"] for chain in data["chains"]] != list(range(len(data["chains"]))):
        raise StilError(f"{path}: chain indices are not 0..{len(data['chains']) - 1} in order")
    for number, pattern in enumerate(data["patterns"]):
        if pattern["index"] != number or pattern["capture"] not in data["clocks"] or "outputs" in pattern:
            raise StilError(f"{path}: pattern {number}: index {pattern['index']}, capture {pattern['capture']}, "
                            f"or strobed outputs")
        if [len(bits) for bits in pattern["load"]] != lengths \
                or [len(bits) for bits in pattern["unload"]] != lengths:
            raise StilError(f"{path}: pattern {number} load/unload lengths differ from the chains")
        if len(pattern["inputs"]) != len(data["inputs"]) or len(pattern["scan_in"]) != len(lengths):
            raise StilError(f"{path}: pattern {number} inputs/scan_in lengths differ from the port lists")
        if set("".join(pattern["load"]) + pattern["inputs"] + pattern["scan_in"]) - set("01") \
                or set("".join(pattern["unload"])) - set("01X"):
            raise StilError(f"{path}: pattern {number} holds characters other than 0/1/X")
    return data


def port_layout(data):
    # Fixed order of the input group, so the procedures can spell out every position
    constants = list(data["constants"])
    scan_in = [chain["scan_in"] for chain in data["chains"]]
    scan_out = [chain["scan_out"] for chain in data["chains"]]
    inputs = list(data["clocks"]) + constants + [data["scan_enable"]] + scan_in + list(data["inputs"])
    outputs = list(data["outputs"]) + scan_out
    return inputs, outputs


def input_vector(data, clock_state, scan_enable, free, scan_in=None):
    vector = "".join(clock_state)
    vector += "".join(str(data["constants"][name]) for name in data["constants"])
    vector += str(scan_enable)
    vector += "0" * len(data["chains"]) if scan_in is None else scan_in
    return vector + free


def chain_test_steps(data):
    """The chain test as unloaded pseudo-patterns: without a capture, each load is its own unload."""
    return [{"load": load, "unload": load} for load in data["chain_test"]["loads"]]


def scan_in_data(bits, invert):
    # Pin values in shift order: the first character goes in first and ends in the last cell
    return "".join("1" if bits[k] != invert[k] else "0" for k in range(len(bits) - 1, -1, -1))


def scan_out_data(bits, invert):
    out = []
    for k in range(len(bits) - 1, -1, -1):
        bit = bits[k]
        if bit != "X" and invert[k] == "1":
            bit = "1" if bit == "0" else "0"
        out.append(EXPECT[bit])
    return "".join(out)


def quote(name):
    return f'"{name}"'


def group(names):
    return "'" + " + ".join(quote(name) for name in names) + "'"


# WRITER

CONVENTION = [
    "// Scan data convention: the first character of a chain's ScanIn data is shifted in first and",
    "// ends in the last cell (nearest scan_out); the first character of its ScanOut data is the",
    "// first strobe and shows the last cell. Data are pin values, so inverting cells (!) are already",
    "// applied. A chain shorter than the load is padded by the tester: ScanIn data at the start",
    "// (the chain takes its bits in the last cycles of the load), ScanOut data at the end with X.",
]


def declarations(data, title, emit):
    """Header, Signals, SignalGroups and ScanStructures, shared by both pattern sets."""
    inputs, outputs = port_layout(data)
    chains = data["chains"]
    clocks = data["clocks"]
    free = data["inputs"]
    measured = data["outputs"]
    non_clock = [name for name in inputs if name not in clocks]
    emit("Header {")
    emit(f'   Title "{data["design"]} {title}";')
    emit(f'   Source "{os.path.basename(str(data.get("netlist", "")))} md5 {data.get("netlist_md5", "")}";')
    emit("}")
    emit("")

    # SIGNALS
    scan_length = {}
    for chain in chains:
        scan_length[chain["scan_in"]] = ("ScanIn", chain["length"])
        scan_length[chain["scan_out"]] = ("ScanOut", chain["length"])
    emit("Signals {")
    for direction, names in (("In", inputs), ("Out", outputs)):
        for name in names:
            if name in scan_length:
                kind, length = scan_length[name]
                emit(f"   {quote(name)} {direction} {{ {kind} {length}; }}")
            else:
                emit(f"   {quote(name)} {direction};")
    emit("}")
    emit("")

    # SIGNAL GROUPS
    emit("SignalGroups {")
    emit(f'   "_pi" = {group(inputs)};')
    emit(f'   "_po" = {group(measured)};')
    emit(f'   "_si" = {group([chain["scan_in"] for chain in chains])};')
    emit(f'   "_so" = {group([chain["scan_out"] for chain in chains])};')
    emit(f'   "_data_in" = {group(non_clock)};')
    emit(f'   "clocks" = {group(clocks)};')
    emit(f'   "free_inputs" = {group(free)};')
    for chain in chains:
        index, length = chain["index"], chain["length"]
        emit(f'   "chain{index}_si" = {group([chain["scan_in"]])} {{ ScanIn {length}; }}')
        emit(f'   "chain{index}_so" = {group([chain["scan_out"]])} {{ ScanOut {length}; }}')
    emit("}")
    emit("")

    # SCAN STRUCTURES
    emit("ScanStructures {")
    for chain in chains:
        emit(f'   ScanChain "chain{chain["index"]}" {{')
        emit(f'      ScanLength {chain["length"]};')
        emit(f'      ScanIn {quote(chain["scan_in"])};')
        emit(f'      ScanOut {quote(chain["scan_out"])};')
        emit(f'      ScanEnable {quote(data["scan_enable"])};')
        emit(f'      ScanMasterClock {quote(chain["clock"])};')
        emit("      ScanCells")
        previous = "0"
        for cell, parity in zip(chain["cells"], chain["invert_in"]):
            mark = "! " if parity != previous else ""
            previous = parity
            emit(f"         {mark}{quote(cell)}")
        # Inversion between the last cell and scan_out is marked by a trailing '!'
        tail = " !" if chain["invert_out"][-1] == "1" else ""
        emit(f"      {tail.strip()};" if tail else "      ;")
        emit("   }")
    emit("}")
    emit("")



def write_stil(data, out_path):
    if transition(data):
        return write_transition_stil(data, out_path)
    inputs, outputs = port_layout(data)
    chains = data["chains"]
    clocks = data["clocks"]
    free = data["inputs"]
    measured = data["outputs"]
    period, input_ns, strobe_ns = data["period_ns"], data["input_ns"], data["strobe_ns"]
    rise, fall = data["clock_rise_ns"], data["clock_fall_ns"]
    lines = []
    emit = lines.append

    emit("STIL 1.0;")
    emit("")
    lines += CONVENTION
    emit("// The chain test comes first: loads without capture, each unloaded by the next load. A capture")
    emit("// call sets the scan inputs, then the free inputs, for its one cycle.")
    emit("")
    declarations(data, "scan patterns", emit)

    # TIMING
    emit("Timing {")
    emit(f'   WaveformTable "{WFT}" {{')
    emit(f"      Period '{period}ns';")
    emit("      Waveforms {")
    emit(f"         \"_data_in\" {{ 01 {{ '{input_ns}ns' D/U; }} }}")
    emit(f"         \"clocks\" {{ 0P {{ '{input_ns}ns' D; '{rise}ns' D/U; '{fall}ns' D; }} }}")
    emit(f"         \"_po\" {{ LHX {{ '{input_ns}ns' X; '{strobe_ns}ns' L/H/X; }} }}")
    emit(f"         \"_so\" {{ LHX {{ '{input_ns}ns' X; '{strobe_ns}ns' L/H/X; }} }}")
    emit("      }")
    emit("   }")
    emit("}")
    emit("")

    emit(f'PatternBurst "{BURST}" {{')
    emit(f'   PatList {{ "{PATTERN}"; }}')
    emit("}")
    emit("")
    emit("PatternExec {")
    emit(f'   PatternBurst "{BURST}";')
    emit("}")
    emit("")

    # PROCEDURES
    held = "0" * len(free)
    emit("Procedures {")
    emit('   "load_unload" {')
    emit(f'      W "{WFT}";')
    emit(f'      C {{ "_pi"={input_vector(data, "0" * len(clocks), 1, held)}; "_po"=\\r{len(measured)} X; }}')
    emit("      Shift {")
    emit("         V {")
    for chain in chains:
        emit(f'            "chain{chain["index"]}_si"=#;')
    for chain in chains:
        emit(f'            "chain{chain["index"]}_so"=#;')
    emit(f'            "clocks"={"P" * len(clocks)};')
    emit("         }")
    emit("      }")
    emit("   }")
    for clock in clocks:
        state = ["P" if name == clock else "0" for name in clocks]
        emit(f'   "capture_{clock}" {{')
        emit(f'      W "{WFT}";')
        emit(f'      C {{ "_so"=\\r{len(chains)} X; }}')
        fixed = input_vector(data, state, 0, "", "")
        emit(f'      V {{ "_pi"={fixed} \\r{len(chains) + len(free)} #; "_po"=\\r{len(measured)} #; }}')
        emit("   }")
    emit("}")
    emit("")
    emit("MacroDefs {")
    emit('   "test_setup" {')
    emit(f'      W "{WFT}";')
    emit(f'      V {{ "_pi"={input_vector(data, "0" * len(clocks), 1, held)}; '
         f'"_po"=\\r{len(measured)} X; "_so"=\\r{len(chains)} X; }}')
    emit("   }")
    emit("}")
    emit("")

    # PATTERNS
    emit(f'Pattern "{PATTERN}" {{')
    emit(f'   W "{WFT}";')
    emit('   Macro "test_setup";')
    previous = None
    chain_test = chain_test_steps(data)
    for number, pattern in enumerate(chain_test + data["patterns"] + [None]):
        if pattern is None:
            emit("   Ann {* final unload *}")
        elif number < len(chain_test):
            emit(f"   Ann {{* chain test load {number} *}}")
        else:
            emit(f'   Ann {{* pattern {pattern["index"]} capture {pattern["capture"]} *}}')
        emit('   Call "load_unload" {')
        for number, chain in enumerate(chains):
            length = chain["length"]
            if pattern is None:
                bits = f"\\r{length} 0"
            else:
                bits = scan_in_data(pattern["load"][number], chain["invert_in"])
            emit(f'      "chain{chain["index"]}_si"={bits};')
        for number, chain in enumerate(chains):
            length = chain["length"]
            if previous is None:
                bits = f"\\r{length} X"
            else:
                bits = scan_out_data(previous["unload"][number], chain["invert_out"])
            emit(f'      "chain{chain["index"]}_so"={bits};')
        emit("   }")
        if pattern is not None and "capture" in pattern:
            expected = "".join(EXPECT[bit] for bit in pattern["outputs"])
            emit(f'   Call "capture_{pattern["capture"]}" {{ "_pi"={pattern["scan_in"]}{pattern["inputs"]}; '
                 f'"_po"={expected}; }}')
        previous = pattern
    emit("}")

    text = "\n".join(lines) + "\n"
    with open(out_path, "w") as handle:
        handle.write(text)
    return len(text)


def at_speed_table(clock):
    return f"_at_speed_{clock}_WFT_"


def nanoseconds(value):
    return f"{value:g}ns"


def at_speed_edges(clock):
    """Launch and capture pulses: high for half the functional period, centred in the cycle."""
    period = AT_SPEED_NS[clock]
    return nanoseconds(period), nanoseconds(period / 4), nanoseconds(period * 3 / 4)


def free_input_data(data, pattern):
    # One vector of the free inputs a shift cycle: 0 until the last one, which carries the pattern's
    width = len(data["inputs"])
    shift = data["shift_cycles"]
    if pattern is None:
        return f"\\r{shift} {'0' * width}"
    return f"\\r{shift - 1} {'0' * width} {pattern['inputs']}"


def write_transition_stil(data, out_path):
    chains = data["chains"]
    clocks = data["clocks"]
    free = data["inputs"]
    measured = data["outputs"]
    input_ns, strobe_ns = data["input_ns"], data["strobe_ns"]
    rise, fall = data["clock_rise_ns"], data["clock_fall_ns"]
    lines = []
    emit = lines.append

    emit("STIL 1.0;")
    emit("")
    lines += CONVENTION
    emit("// Transition patterns, launch on capture. Each load shifts at the tester period and sets the")
    emit("// free inputs in its last cycle. The launch_capture procedure of the pattern's clock follows:")
    emit("// a dead cycle with scan_en low, the launch and capture pulses at the clock's functional")
    emit("// period, and a dead cycle with scan_en high. The inputs hold from the last shift cycle to the")
    emit("// capture pulse, and no output is strobed outside the shift.")
    emit("")
    declarations(data, "transition patterns", emit)

    # TIMING
    emit("Timing {")
    emit(f'   WaveformTable "{WFT}" {{')
    emit(f"      Period '{data['period_ns']}ns';")
    emit("      Waveforms {")
    emit(f"         \"_data_in\" {{ 01 {{ '{input_ns}ns' D/U; }} }}")
    emit(f"         \"clocks\" {{ 0P {{ '{input_ns}ns' D; '{rise}ns' D/U; '{fall}ns' D; }} }}")
    emit(f"         \"_po\" {{ X {{ '{input_ns}ns' X; }} }}")
    emit(f"         \"_so\" {{ LHX {{ '{input_ns}ns' X; '{strobe_ns}ns' L/H/X; }} }}")
    emit("      }")
    emit("   }")
    for clock in clocks:
        period, up, down = at_speed_edges(clock)
        emit(f'   WaveformTable "{at_speed_table(clock)}" {{')
        emit(f"      Period '{period}';")
        emit("      Waveforms {")
        emit(f"         \"_data_in\" {{ 01 {{ '0ns' D/U; }} }}")
        emit(f"         \"clocks\" {{ 0P {{ '0ns' D; '{up}' D/U; '{down}' D; }} }}")
        emit(f"         \"_po\" {{ X {{ '0ns' X; }} }}")
        emit(f"         \"_so\" {{ X {{ '0ns' X; }} }}")
        emit("      }")
        emit("   }")
    emit("}")
    emit("")

    emit(f'PatternBurst "{BURST}" {{')
    emit(f'   PatList {{ "{PATTERN}"; }}')
    emit("}")
    emit("")
    emit("PatternExec {")
    emit(f'   PatternBurst "{BURST}";')
    emit("}")
    emit("")

    # PROCEDURES
    held = "0" * len(free)
    emit("Procedures {")
    emit('   "load_unload" {')
    emit(f'      W "{WFT}";')
    emit(f'      C {{ "_pi"={input_vector(data, "0" * len(clocks), 1, held)}; "_po"=\\r{len(measured)} X; }}')
    emit("      Shift {")
    emit("         V {")
    for chain in chains:
        emit(f'            "chain{chain["index"]}_si"=#;')
    for chain in chains:
        emit(f'            "chain{chain["index"]}_so"=#;')
    emit('            "free_inputs"=#;')
    emit(f'            "clocks"={"P" * len(clocks)};')
    emit("         }")
    emit("      }")
    emit("   }")
    for clock in clocks:
        pulse = "".join("P" if name == clock else "0" for name in clocks)
        emit(f'   "launch_capture_{clock}" {{')
        emit(f'      W "{WFT}";')
        emit(f'      C {{ "_po"=\\r{len(measured)} X; "_so"=\\r{len(chains)} X; }}')
        fixed = input_vector(data, "0" * len(clocks), 0, "", "")
        emit(f'      V {{ "_pi"={fixed} \\r{len(chains) + len(free)} #; }}')
        emit(f'      W "{at_speed_table(clock)}";')
        emit(f'      V {{ "clocks"={pulse}; }}')
        emit(f'      V {{ "clocks"={pulse}; }}')
        emit(f'      W "{WFT}";')
        emit(f'      V {{ "clocks"={"0" * len(clocks)}; {quote(data["scan_enable"])}=1; }}')
        emit("   }")
    emit("}")
    emit("")
    emit("MacroDefs {")
    emit('   "test_setup" {')
    emit(f'      W "{WFT}";')
    emit(f'      V {{ "_pi"={input_vector(data, "0" * len(clocks), 1, held)}; '
         f'"_po"=\\r{len(measured)} X; "_so"=\\r{len(chains)} X; }}')
    emit("   }")
    emit("}")
    emit("")

    # PATTERNS
    emit(f'Pattern "{PATTERN}" {{')
    emit(f'   W "{WFT}";')
    emit('   Macro "test_setup";')
    previous = None
    for pattern in data["patterns"] + [None]:
        if pattern is None:
            emit("   Ann {* final unload *}")
        else:
            emit(f'   Ann {{* pattern {pattern["index"]} launch and capture {pattern["capture"]} *}}')
        emit('   Call "load_unload" {')
        for number, chain in enumerate(chains):
            if pattern is None:
                bits = f"\\r{chain['length']} 0"
            else:
                bits = scan_in_data(pattern["load"][number], chain["invert_in"])
            emit(f'      "chain{chain["index"]}_si"={bits};')
        for number, chain in enumerate(chains):
            if previous is None:
                bits = f"\\r{chain['length']} X"
            else:
                bits = scan_out_data(previous["unload"][number], chain["invert_out"])
            emit(f'      "chain{chain["index"]}_so"={bits};')
        emit(f'      "free_inputs"={free_input_data(data, pattern)};')
        emit("   }")
        if pattern is not None:
            emit(f'   Call "launch_capture_{pattern["capture"]}" {{ "_pi"={pattern["scan_in"]}{pattern["inputs"]}; }}')
        previous = pattern
    emit("}")

    text = "\n".join(lines) + "\n"
    with open(out_path, "w") as handle:
        handle.write(text)
    return len(text)


# STIL READER

TOKEN = re.compile(r"""
  (?P<space>\s+)
| (?P<comment>//[^\n]*|/\*.*?\*/)
| (?P<ann>Ann\s*\{\*.*?\*\})
| (?P<string>"[^"\n]*")
| (?P<expr>'[^'\n]*')
| (?P<punct>[{};=])
| (?P<word>(?:[^\s{};="'/]|/(?![/*]))+)
| (?P<bad>.)
""", re.S | re.X)


class Statement:
    def __init__(self, tokens, line):
        self.tokens = tokens
        self.line = line


class Block:
    def __init__(self, head, line):
        self.head = head
        self.children = []
        self.line = line


class Annotation:
    def __init__(self, text, line):
        self.text = text
        self.line = line


def parse_stil(text):
    root = []
    stack = [root]
    openers = []
    head = []
    head_line = None
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        start_line = line
        line += value.count("\n")
        position = match.end()
        if kind in ("space", "comment"):
            continue
        if kind == "bad":
            raise StilError(f"line {start_line}: cannot tokenize {value!r} (unterminated string or stray character)")
        if kind == "ann":
            if head:
                raise StilError(f"line {start_line}: annotation inside a statement")
            stack[-1].append(Annotation(value[3:].strip()[2:-2].strip(), start_line))
        elif kind == "punct" and value == ";":
            if not head:
                raise StilError(f"line {start_line}: empty statement")
            stack[-1].append(Statement(head, head_line))
            head = []
        elif kind == "punct" and value == "{":
            block = Block(head, head_line if head else start_line)
            stack[-1].append(block)
            stack.append(block.children)
            openers.append(block)
            head = []
        elif kind == "punct" and value == "}":
            if head:
                raise StilError(f"line {head_line}: statement without ';' before '}}'")
            if len(stack) == 1:
                raise StilError(f"line {start_line}: unbalanced '}}'")
            stack.pop()
            openers.pop()
        else:
            if not head:
                head_line = start_line
            if kind == "string":
                head.append(("name", value[1:-1]))
            elif kind == "expr":
                head.append(("expr", value[1:-1]))
            elif kind == "punct":
                head.append(("=", value))
            else:
                head.append(("word", value))
    if head:
        raise StilError(f"line {head_line}: file ends inside a statement")
    if openers:
        raise StilError(f"file ends inside the block opened at line {openers[-1].line} "
                        f"({describe(openers[-1].head)})")
    if position != len(text):
        raise StilError("tokenizer stopped early")
    return root


def describe(tokens):
    return " ".join(value if kind != "name" else f'"{value}"' for kind, value in tokens)[:80]


def expect_tokens(node, pattern):
    # pattern: list of (kind, value or None)
    tokens = node.tokens if isinstance(node, Statement) else node.head
    if len(tokens) != len(pattern) or any(
            kind != want_kind or (want is not None and value != want)
            for (kind, value), (want_kind, want) in zip(tokens, pattern)):
        raise StilError(f"line {node.line}: cannot parse '{describe(tokens)}'")
    return [value for kind, value in tokens]


VECTOR_CHARACTERS = set("01PLHX#")


def vector_data(tokens, line):
    out = []
    repeat = None
    for kind, value in tokens:
        if kind != "word":
            raise StilError(f"line {line}: bad vector data '{value}'")
        if repeat is not None:
            if set(value) - VECTOR_CHARACTERS:
                raise StilError(f"line {line}: bad vector data '{value[:40]}'")
            out.append(value * repeat)
            repeat = None
        elif value.startswith("\\r"):
            if not value[2:].isdigit():
                raise StilError(f"line {line}: bad repeat '{value}'")
            repeat = int(value[2:])
        elif set(value) - VECTOR_CHARACTERS:
            raise StilError(f"line {line}: bad vector data '{value[:40]}'")
        else:
            out.append(value)
    if repeat is not None:
        raise StilError(f"line {line}: repeat without data")
    return "".join(out)


def assignments(children, line, allow_blocks=False):
    values = {}
    order = []
    for node in children:
        if not isinstance(node, Statement):
            raise StilError(f"line {node.line}: unexpected {type(node).__name__.lower()} in an assignment list")
        tokens = node.tokens
        if len(tokens) < 3 or tokens[0][0] != "name" or tokens[1][0] != "=":
            raise StilError(f"line {node.line}: cannot parse assignment '{describe(tokens)}'")
        name = tokens[0][1]
        if name in values:
            raise StilError(f"line {node.line}: '{name}' assigned twice")
        values[name] = vector_data(tokens[2:], node.line)
        order.append(name)
    return values, order


def split_expr(expr, line):
    names = []
    parts = [part.strip() for part in expr.split("+")]
    for part in parts:
        if len(part) < 2 or part[0] != '"' or part[-1] != '"' or '"' in part[1:-1]:
            raise StilError(f"line {line}: cannot parse signal expression part {part!r}")
        names.append(part[1:-1])
    return names


def read_stil(text):
    tree = parse_stil(text)
    stil = {"blocks": [], "signals": [], "groups": {}, "group_attrs": {}, "chains": {}, "waveforms": {},
            "procedures": {}, "macros": {}, "pattern": None, "burst": None, "exec": None}
    if not tree or not isinstance(tree[0], Statement):
        raise StilError("no STIL statement at the start")
    version = expect_tokens(tree[0], [("word", "STIL"), ("word", None)])
    stil["version"] = version[1]
    for node in tree[1:]:
        if not isinstance(node, Block) or not node.head or node.head[0][0] != "word":
            raise StilError(f"line {node.line}: unexpected top-level statement")
        keyword = node.head[0][1]
        stil["blocks"].append(keyword)
        reader = TOP_BLOCKS.get(keyword)
        if reader is None:
            raise StilError(f"line {node.line}: unknown block '{keyword}'")
        reader(node, stil)
    return stil


def read_header(node, stil):
    expect_tokens(node, [("word", "Header")])
    header = {}
    for child in node.children:
        if isinstance(child, Annotation):
            continue
        field = expect_tokens(child, [("word", None), ("name", None)])
        if field[0] not in ("Title", "Source", "Date"):
            raise StilError(f"line {child.line}: unknown Header field '{field[0]}'")
        header[field[0]] = field[1]
    stil["header"] = header


def read_signals(node, stil):
    expect_tokens(node, [("word", "Signals")])
    for child in node.children:
        if isinstance(child, Statement):
            name, direction = expect_tokens(child, [("name", None), ("word", None)])
            attrs = {}
        elif isinstance(child, Block):
            name, direction = expect_tokens(child, [("name", None), ("word", None)])
            attrs = {}
            for attr in child.children:
                kind, length = expect_tokens(attr, [("word", None), ("word", None)])
                if kind not in ("ScanIn", "ScanOut") or not length.isdigit():
                    raise StilError(f"line {attr.line}: cannot parse signal attribute '{describe(attr.tokens)}'")
                attrs[kind] = int(length)
        else:
            raise StilError(f"line {child.line}: annotation in Signals")
        if direction not in ("In", "Out"):
            raise StilError(f"line {child.line}: signal '{name}' direction '{direction}'")
        stil["signals"].append((name, direction, attrs))


def read_groups(node, stil):
    expect_tokens(node, [("word", "SignalGroups")])
    for child in node.children:
        if isinstance(child, Annotation):
            raise StilError(f"line {child.line}: annotation in SignalGroups")
        name, _, expr = expect_tokens(child, [("name", None), ("=", "="), ("expr", None)])
        stil["groups"][name] = split_expr(expr, child.line)
        if isinstance(child, Block):
            attrs = {}
            for attr in child.children:
                kind, length = expect_tokens(attr, [("word", None), ("word", None)])
                if kind not in ("ScanIn", "ScanOut") or not length.isdigit():
                    raise StilError(f"line {attr.line}: cannot parse group attribute '{describe(attr.tokens)}'")
                attrs[kind] = int(length)
            stil["group_attrs"][name] = attrs


def read_scan_structures(node, stil):
    expect_tokens(node, [("word", "ScanStructures")])
    for child in node.children:
        if not isinstance(child, Block):
            raise StilError(f"line {child.line}: ScanStructures holds something other than ScanChain")
        _, name = expect_tokens(child, [("word", "ScanChain"), ("name", None)])
        chain = {"line": child.line}
        for item in child.children:
            if not isinstance(item, Statement) or not item.tokens or item.tokens[0][0] != "word":
                raise StilError(f"line {item.line}: cannot parse ScanChain item")
            keyword = item.tokens[0][1]
            if keyword in chain:
                raise StilError(f"line {item.line}: {keyword} given twice in chain '{name}'")
            if keyword == "ScanLength":
                value = expect_tokens(item, [("word", "ScanLength"), ("word", None)])[1]
                if not value.isdigit():
                    raise StilError(f"line {item.line}: ScanLength '{value}'")
                chain[keyword] = int(value)
            elif keyword in ("ScanIn", "ScanOut", "ScanEnable", "ScanMasterClock"):
                chain[keyword] = expect_tokens(item, [("word", keyword), ("name", None)])[1]
            elif keyword == "ScanCells":
                cells = []
                marks = []
                inverted = False
                for kind, value in item.tokens[1:]:
                    if kind == "word" and value == "!":
                        if inverted:
                            raise StilError(f"line {item.line}: '!' twice in ScanCells")
                        inverted = True
                    elif kind == "name":
                        cells.append(value)
                        marks.append(inverted)
                        inverted = False
                    else:
                        raise StilError(f"line {item.line}: cannot parse ScanCells entry '{value}'")
                chain["ScanCells"] = cells
                chain["marks"] = marks
                chain["tail"] = inverted
            else:
                raise StilError(f"line {item.line}: unknown ScanChain statement '{keyword}'")
        stil["chains"][name] = chain


def read_timing(node, stil):
    expect_tokens(node, [("word", "Timing")])
    for table in node.children:
        if not isinstance(table, Block):
            raise StilError(f"line {table.line}: Timing holds something other than WaveformTable")
        _, name = expect_tokens(table, [("word", "WaveformTable"), ("name", None)])
        entry = {"period": None, "waveforms": {}}
        for item in table.children:
            if isinstance(item, Statement):
                _, period = expect_tokens(item, [("word", "Period"), ("expr", None)])
                entry["period"] = period
            elif isinstance(item, Block):
                expect_tokens(item, [("word", "Waveforms")])
                for signal in item.children:
                    if not isinstance(signal, Block):
                        raise StilError(f"line {signal.line}: cannot parse waveform entry")
                    group_name = expect_tokens(signal, [("name", None)])[0]
                    forms = {}
                    for form in signal.children:
                        if not isinstance(form, Block):
                            raise StilError(f"line {form.line}: cannot parse waveform")
                        characters = expect_tokens(form, [("word", None)])[0]
                        events = []
                        for event in form.children:
                            time_expr, edges = expect_tokens(event, [("expr", None), ("word", None)])
                            events.append((time_expr, edges))
                        forms[characters] = events
                    entry["waveforms"][group_name] = forms
            else:
                raise StilError(f"line {item.line}: annotation in WaveformTable")
        stil["waveforms"][name] = entry


def read_burst(node, stil):
    _, name = expect_tokens(node, [("word", "PatternBurst"), ("name", None)])
    patterns = []
    for child in node.children:
        if not isinstance(child, Block):
            raise StilError(f"line {child.line}: cannot parse PatternBurst entry")
        expect_tokens(child, [("word", "PatList")])
        for entry in child.children:
            patterns.append(expect_tokens(entry, [("name", None)])[0])
    stil["burst"] = (name, patterns)


def read_exec(node, stil):
    expect_tokens(node, [("word", "PatternExec")])
    bursts = []
    for child in node.children:
        bursts.append(expect_tokens(child, [("word", "PatternBurst"), ("name", None)])[1])
    stil["exec"] = bursts


def read_body(children):
    steps = []
    for node in children:
        if isinstance(node, Annotation):
            steps.append(("Ann", node.text, node.line))
            continue
        tokens = node.tokens if isinstance(node, Statement) else node.head
        if not tokens or tokens[0][0] != "word":
            raise StilError(f"line {node.line}: cannot parse '{describe(tokens)}'")
        keyword = tokens[0][1]
        if keyword == "W" and isinstance(node, Statement):
            steps.append(("W", expect_tokens(node, [("word", "W"), ("name", None)])[1], node.line))
        elif keyword == "Macro" and isinstance(node, Statement):
            steps.append(("Macro", expect_tokens(node, [("word", "Macro"), ("name", None)])[1], node.line))
        elif keyword in ("V", "C") and isinstance(node, Block):
            expect_tokens(node, [("word", keyword)])
            steps.append((keyword, assignments(node.children, node.line)[0], node.line))
        elif keyword == "Shift" and isinstance(node, Block):
            expect_tokens(node, [("word", "Shift")])
            steps.append(("Shift", read_body(node.children), node.line))
        elif keyword == "Call":
            name = expect_tokens(node, [("word", "Call"), ("name", None)])[1]
            values = assignments(node.children, node.line)[0] if isinstance(node, Block) else {}
            steps.append(("Call", (name, values), node.line))
        else:
            raise StilError(f"line {node.line}: cannot parse '{describe(tokens)}'")
    return steps


def read_procedures(node, stil, key="procedures", keyword="Procedures"):
    expect_tokens(node, [("word", keyword)])
    for child in node.children:
        if not isinstance(child, Block):
            raise StilError(f"line {child.line}: {keyword} holds something other than a definition")
        name = expect_tokens(child, [("name", None)])[0]
        stil[key][name] = read_body(child.children)


def read_macros(node, stil):
    read_procedures(node, stil, "macros", "MacroDefs")


def read_pattern(node, stil):
    _, name = expect_tokens(node, [("word", "Pattern"), ("name", None)])
    if stil["pattern"] is not None:
        raise StilError(f"line {node.line}: second Pattern block")
    stil["pattern"] = (name, read_body(node.children))


TOP_BLOCKS = {
    "Header": read_header, "Signals": read_signals, "SignalGroups": read_groups,
    "ScanStructures": read_scan_structures, "Timing": read_timing, "PatternBurst": read_burst,
    "PatternExec": read_exec, "Procedures": read_procedures, "MacroDefs": read_macros, "Pattern": read_pattern,
}
REQUIRED_BLOCKS = ["Header", "Signals", "SignalGroups", "ScanStructures", "Timing", "PatternBurst",
                   "PatternExec", "Procedures", "MacroDefs", "Pattern"]


# NETLIST

BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTERS = ("sg13g2_inv_",)
SCAN_FLOP = "sg13g2_sdfrbpq_"
CLOCK_GATE = "sg13g2_slgcp_"
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    md5 = hashlib.md5(text.encode()).hexdigest()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise StilError(f"{path}: module {top} not found")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise StilError(f"{path}: module {top} has no endmodule")
    body = text[header.end():end]
    if re.search(r"\bmodule\b", body):
        raise StilError(f"{path}: a second module starts inside {top}")
    port_order = [name.strip() for name in header.group(1).split(",")]
    directions = {}
    widths = {}
    for match in DECLARATION.finditer(body):
        kind, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            directions[name] = kind
            widths[name] = (int(msb), int(lsb)) if msb is not None else None
    ports = []
    for name in port_order:
        if name not in directions:
            raise StilError(f"{path}: port {name} has no direction declaration")
        direction = {"input": "In", "output": "Out"}.get(directions[name])
        if direction is None:
            raise StilError(f"{path}: port {name} is {directions[name]}")
        if widths[name] is None:
            ports.append((name, direction))
        else:
            msb, lsb = widths[name]
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                ports.append((f"{name}[{bit}]", direction))
    instances = {}
    assigns = []
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if not chunk:
            continue
        first = chunk.split(None, 1)[0]
        if first == "assign":
            match = re.fullmatch(r"assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)", chunk)
            if not match:
                raise StilError(f"{path}: cannot parse netlist statement '{chunk[:80]}'")
            assigns.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        if first in KEYWORDS:
            continue
        match = INSTANCE.match(chunk)
        if not match:
            raise StilError(f"{path}: cannot parse netlist statement '{chunk[:80]}'")
        cell, name, connections = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(connections)}
        instances[net_name(name)] = (cell, pins)
    return {"ports": ports, "instances": instances, "assigns": assigns, "md5": md5}


def output_pin(cell):
    if cell.startswith(BUFFERS):
        return "X"
    if cell.startswith(INVERTERS):
        return "Y"
    return None


def trace_chains(netlist):
    instances = netlist["instances"]
    port_names = {name for name, _ in netlist["ports"]}
    sinks = {}
    drivers = {}
    flops = []
    assigned = {}
    for left, right in netlist["assigns"]:
        assigned.setdefault(right, []).append(left)
    for name, (cell, pins) in instances.items():
        if cell.startswith(SCAN_FLOP):
            flops.append(name)
            if "SCD" in pins:
                sinks.setdefault(pins["SCD"], []).append((name, "SCD"))
            if "Q" in pins:
                drivers[pins["Q"]] = (name, "Q")
        elif output_pin(cell):
            if "A" in pins:
                sinks.setdefault(pins["A"], []).append((name, "A"))
            if output_pin(cell) in pins:
                drivers[pins[output_pin(cell)]] = (name, output_pin(cell))
        elif cell.startswith(CLOCK_GATE) and "GCLK" in pins:
            drivers[pins["GCLK"]] = (name, "GCLK")

    def follow(net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and current in port_names:
                found.append(("port", current, parity))
            for left in assigned.get(current, []):
                stack.append((left, parity))
            for instance, pin in sinks.get(current, []):
                cell, pins = instances[instance]
                if pin == "SCD":
                    found.append(("cell", instance, parity))
                    continue
                out = pins.get(output_pin(cell))
                if out:
                    stack.append((out, parity ^ (1 if cell.startswith(INVERTERS) else 0)))
        return found

    def clock_root(flop):
        net = instances[flop][1].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            if net in port_names:
                return net
            driver = drivers.get(net)
            if driver is None:
                return None
            cell, pins = instances[driver[0]]
            net = pins.get("CLK") if cell.startswith(CLOCK_GATE) else pins.get("A")
        return None

    chains = []
    problems = []
    scan_inputs = sorted((name for name in port_names if name.startswith("scan_in[")),
                         key=lambda name: int(name[8:-1]))
    on_chain = set()
    for scan_in in scan_inputs:
        index = int(scan_in[8:-1])
        cells = []
        segments = []
        net = scan_in
        scan_out = None
        while True:
            found = follow(net)
            if len(found) != 1:
                what = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                problems.append(f"chain {index}: after {cells[-1] if cells else scan_in} the scan path "
                                f"reaches {what}")
                break
            kind, name, parity = found[0]
            segments.append(parity)
            if kind == "port":
                scan_out = name
                break
            if name in on_chain:
                problems.append(f"chain {index}: cell {name} is reached twice")
                break
            on_chain.add(name)
            cells.append(name)
            net = instances[name][1].get("Q")
            if net is None:
                problems.append(f"chain {index}: cell {name} has no Q connection")
                break
        if scan_out is None:
            continue
        invert_in = []
        parity = 0
        for segment in segments[:-1]:
            parity ^= segment
            invert_in.append(str(parity))
        invert_out = []
        parity = 0
        for segment in reversed(segments[1:]):
            parity ^= segment
            invert_out.append(str(parity))
        invert_out.reverse()
        roots = {clock_root(cell) for cell in cells}
        chains.append({"index": index, "scan_in": scan_in, "scan_out": scan_out, "cells": cells,
                       "invert_in": "".join(invert_in), "invert_out": "".join(invert_out),
                       "clocks": roots})
    off_chain = [name for name in flops if name not in on_chain]
    return chains, problems, off_chain


def read_chain_report(path):
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "flops", "first", "last"]:
        raise StilError(f"{path}: header is not 'chain clock flops first last'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise StilError(f"{path}:{number}: cannot parse '{line}'")
        chains[int(fields[0])] = {"clock": fields[1], "flops": int(fields[2]),
                                  "first": fields[3].replace("\\", ""), "last": fields[4].replace("\\", "")}
    if not chains:
        raise StilError(f"{path}: no chains")
    return chains


# CHECK

class Results:
    def __init__(self, out=sys.stdout):
        self.passed = 0
        self.failed = []
        self.out = out

    def check(self, ok, what, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS: stil: {what}", file=self.out)
        else:
            self.fail(f"{what}: {detail}" if detail else what)
        return ok

    def fail(self, what):
        self.failed.append(what)
        print(f"FAIL: stil: {what}", file=self.out)


def check_stil(stil_path, data, netlist, report, results):
    with open(stil_path) as handle:
        text = handle.read()
    try:
        stil = read_stil(text)
    except StilError as error:
        results.fail(f"parse: {error}")
        return
    results.check(True, f"{stil_path} parsed ({len(text)} characters)")
    results.check(stil["version"] == "1.0", "header 'STIL 1.0'", f"version {stil['version']}")
    missing = [block for block in REQUIRED_BLOCKS if block not in stil["blocks"]]
    results.check(not missing, "every block present", "missing " + ", ".join(missing))

    # Pattern file against the netlist
    inputs, outputs = port_layout(data)
    results.check(data.get("netlist_md5") == netlist["md5"], "pattern file netlist md5 matches the netlist",
                  f"{data.get('netlist_md5')} against {netlist['md5']}")
    netlist_in = [name for name, direction in netlist["ports"] if direction == "In"]
    netlist_out = [name for name, direction in netlist["ports"] if direction == "Out"]
    results.check(sorted(inputs) == sorted(netlist_in) and len(set(inputs)) == len(inputs),
                  "pattern file inputs, clocks, constants and scan inputs cover the netlist inputs",
                  f"differ by {sorted(set(inputs) ^ set(netlist_in))[:REPORT_LIMIT]}")
    results.check(sorted(outputs) == sorted(netlist_out) and len(set(outputs)) == len(outputs),
                  "pattern file outputs and scan outputs cover the netlist outputs",
                  f"differ by {sorted(set(outputs) ^ set(netlist_out))[:REPORT_LIMIT]}")

    # SIGNALS
    signals = {name: (direction, attrs) for name, direction, attrs in stil["signals"]}
    results.check(len(signals) == len(stil["signals"]), "no signal declared twice")
    wanted = dict(netlist["ports"])
    wrong = sorted(set(signals) ^ set(wanted))
    wrong += sorted(name for name in set(signals) & set(wanted) if signals[name][0] != wanted[name])
    results.check(not wrong, f"Signals are the {len(wanted)} netlist ports with their directions",
                  f"differ at {wrong[:REPORT_LIMIT]}")

    # SIGNAL GROUPS
    groups = stil["groups"]
    chains_json = data["chains"]
    group_wanted = {
        "_pi": inputs, "_po": data["outputs"],
        "_si": [chain["scan_in"] for chain in chains_json], "_so": [chain["scan_out"] for chain in chains_json],
        "_data_in": [name for name in inputs if name not in data["clocks"]],
        "clocks": data["clocks"], "free_inputs": data["inputs"],
    }
    for chain in chains_json:
        group_wanted[f"chain{chain['index']}_si"] = [chain["scan_in"]]
        group_wanted[f"chain{chain['index']}_so"] = [chain["scan_out"]]
    for name, members in group_wanted.items():
        results.check(groups.get(name) == members, f"SignalGroup {name} ({len(members)} signals)",
                      "missing" if name not in groups else "members or order differ")
    extra = sorted(set(groups) - set(group_wanted))
    results.check(not extra, "no unexpected signal groups", f"{extra}")
    for name, members in groups.items():
        unknown = [member for member in members if member not in signals]
        if unknown:
            results.fail(f"SignalGroup {name} names undeclared signals {unknown[:REPORT_LIMIT]}")

    # TIMING
    if transition(data):
        check_transition_timing(stil, data, results)
    else:
        check_timing(stil, data, results)

    # SCAN STRUCTURES
    traced, problems, off_chain = trace_chains(netlist)
    for problem in problems:
        results.fail(f"netlist trace: {problem}")
    results.check(not problems, f"netlist trace: {len(traced)} chains from scan_in to scan_out")
    spare_only = [name for name in off_chain if not name.startswith("spare_g")]
    results.check(not spare_only, f"netlist trace: the {len(off_chain)} scan flops off the chains are spares",
                  f"non-spare flops off the chains {spare_only[:REPORT_LIMIT]}")
    traced = {chain["index"]: chain for chain in traced}
    stil_chains = stil["chains"]
    results.check(sorted(stil_chains) == sorted(f"chain{index}" for index in traced)
                  and sorted(report) == sorted(traced) and len(chains_json) == len(traced),
                  f"{len(traced)} chains in the netlist, the chain report, the pattern file and ScanStructures",
                  f"netlist {sorted(traced)}, report {sorted(report)}, pattern file {len(chains_json)}, "
                  f"ScanStructures {sorted(stil_chains)}")
    for index in sorted(traced):
        check_chain(index, traced[index], report.get(index), stil_chains.get(f"chain{index}"),
                    chains_json[index] if index < len(chains_json) else None, data, signals, results)

    # PROCEDURES AND PATTERNS
    if transition(data):
        check_transition_procedures(stil, data, results)
        check_transition_patterns(stil, data, results)
    else:
        check_procedures(stil, data, results)
        check_patterns(stil, data, results)


def check_timing(stil, data, results):
    table = stil["waveforms"].get(WFT)
    if not results.check(table is not None, f"WaveformTable {WFT} present"):
        return
    period = f"{data['period_ns']}ns"
    results.check(table["period"] == period, f"Period {period}", f"found {table['period']}")
    input_at, strobe_at = f"{data['input_ns']}ns", f"{data['strobe_ns']}ns"
    rise_at, fall_at = f"{data['clock_rise_ns']}ns", f"{data['clock_fall_ns']}ns"
    wanted = {
        "_data_in": {"01": [(input_at, "D/U")]},
        "clocks": {"0P": [(input_at, "D"), (rise_at, "D/U"), (fall_at, "D")]},
        "_po": {"LHX": [(input_at, "X"), (strobe_at, "L/H/X")]},
        "_so": {"LHX": [(input_at, "X"), (strobe_at, "L/H/X")]},
    }
    results.check(table["waveforms"] == wanted,
                  f"waveforms: inputs at {input_at}, strobe at {strobe_at}, clocks {rise_at}/{fall_at}",
                  f"found {table['waveforms']}")


def check_chain(index, traced, report, chain, chain_json, data, signals, results):
    label = f"chain {index}"
    cells = traced["cells"]
    length = len(cells)
    if report is None or chain is None or chain_json is None:
        results.fail(f"{label}: missing from the chain report, ScanStructures or the pattern file")
        return
    results.check(report["flops"] == length and report["first"] == cells[0] and report["last"] == cells[-1],
                  f"{label}: chain report length {report['flops']}, first and last cell agree with the netlist",
                  f"report {report['flops']} {report['first']} .. {report['last']}, netlist {length} "
                  f"{cells[0]} .. {cells[-1]}")
    clocks = traced["clocks"]
    results.check(clocks == {report["clock"]}, f"{label}: every cell clocked from {report['clock']}",
                  f"netlist clock roots {sorted(str(clock) for clock in clocks)}")
    for key in ("ScanLength", "ScanIn", "ScanOut", "ScanEnable", "ScanMasterClock", "ScanCells"):
        if key not in chain:
            results.fail(f"{label}: ScanChain has no {key}")
            return
    results.check(chain["ScanLength"] == length,
                  f"{label}: ScanLength {chain['ScanLength']}",
                  f"differs from the netlist chain length {length}")
    results.check(len(chain["ScanCells"]) == chain["ScanLength"],
                  f"{label}: ScanCells count equals ScanLength",
                  f"{len(chain['ScanCells'])} cells against ScanLength {chain['ScanLength']}")
    position = next((k for k, (a, b) in enumerate(zip(chain["ScanCells"], cells)) if a != b), None)
    if position is None and len(chain["ScanCells"]) != length:
        position = min(len(chain["ScanCells"]), length)
    results.check(position is None, f"{label}: ScanCells order equals the netlist trace",
                  f"ScanCells differ from the netlist trace at position {position} "
                  f"({chain['ScanCells'][position] if position is not None and position < len(chain['ScanCells']) else '-'}"
                  f" against {cells[position] if position is not None and position < length else '-'})")
    previous = "0"
    marks = []
    for parity in traced["invert_in"]:
        marks.append(parity != previous)
        previous = parity
    tail = traced["invert_out"][-1] == "1" if length else False
    results.check(chain.get("marks") == marks and chain.get("tail") == tail,
                  f"{label}: inversion marks ({sum(marks) + tail}) equal the netlist parity")
    results.check(chain["ScanIn"] == traced["scan_in"] and chain["ScanOut"] == traced["scan_out"],
                  f"{label}: ScanIn {chain['ScanIn']} / ScanOut {chain['ScanOut']}",
                  f"netlist has {traced['scan_in']} / {traced['scan_out']}")
    results.check(chain["ScanMasterClock"] == report["clock"] == chain_json["clock"],
                  f"{label}: ScanMasterClock {chain['ScanMasterClock']}",
                  f"report {report['clock']}, pattern file {chain_json['clock']}")
    results.check(chain["ScanEnable"] == data["scan_enable"], f"{label}: ScanEnable {chain['ScanEnable']}")
    results.check(signals.get(traced["scan_in"], (None, {}))[1].get("ScanIn") == length
                  and signals.get(traced["scan_out"], (None, {}))[1].get("ScanOut") == length,
                  f"{label}: ScanIn/ScanOut signal attributes give length {length}")
    results.check(chain_json["cells"] == cells and chain_json["invert_in"] == traced["invert_in"]
                  and chain_json["invert_out"] == traced["invert_out"]
                  and chain_json["scan_in"] == traced["scan_in"] and chain_json["scan_out"] == traced["scan_out"],
                  f"{label}: pattern file cells and inversion parity equal the netlist trace")


def expect_steps(steps, shape, label, results):
    kinds = [step[0] for step in steps]
    return results.check(kinds == shape, f"{label} structure", f"statements {kinds}, expected {shape}")


def check_procedures(stil, data, results):
    clocks = data["clocks"]
    free = data["inputs"]
    measured = len(data["outputs"])
    chains = data["chains"]
    shift_state = input_vector(data, "0" * len(clocks), 1, "0" * len(free))
    procedures = stil["procedures"]
    wanted = {"load_unload"} | {f"capture_{clock}" for clock in clocks}
    results.check(set(procedures) == wanted, "procedures load_unload and one capture per clock",
                  f"found {sorted(procedures)}")

    steps = procedures.get("load_unload")
    if steps is not None and expect_steps(steps, ["W", "C", "Shift"], "load_unload", results):
        results.check(steps[1][1] == {"_pi": shift_state, "_po": "X" * measured},
                      "load_unload: scan_en=1, constants, free inputs 0, outputs not measured")
        shift = steps[2][1]
        vector = {}
        for chain in chains:
            vector[f"chain{chain['index']}_si"] = "#"
            vector[f"chain{chain['index']}_so"] = "#"
        vector["clocks"] = "P" * len(clocks)
        results.check(len(shift) == 1 and shift[0][0] == "V" and shift[0][1] == vector,
                      "load_unload: Shift vector takes every chain's data and pulses every clock")
        results.check(steps[0][1] == WFT, f"load_unload uses {WFT}")

    for clock in clocks:
        name = f"capture_{clock}"
        steps = procedures.get(name)
        if steps is None:
            continue
        if not expect_steps(steps, ["W", "C", "V"], name, results):
            continue
        state = ["P" if other == clock else "0" for other in clocks]
        pi = input_vector(data, state, 0, "#" * len(free), "#" * len(chains))
        results.check(steps[1][1] == {"_so": "X" * len(chains)} and steps[2][1] == {"_pi": pi, "_po": "#" * measured},
                      f"{name}: scan_en=0, constants, scan inputs, free inputs and outputs from the pattern, "
                      f"only {clock} pulses",
                      f"found {steps[1][1]} {steps[2][1]}")

    steps = stil["macros"].get("test_setup")
    if results.check(steps is not None, "MacroDefs test_setup present") \
            and expect_steps(steps, ["W", "V"], "test_setup", results):
        results.check(steps[1][1] == {"_pi": shift_state, "_po": "X" * measured, "_so": "X" * len(chains)},
                      "test_setup: constants applied, scan_en=1, clocks low, one cycle")
    results.check(stil["burst"] == (BURST, [PATTERN]) and stil["exec"] == [BURST],
                  f"PatternBurst {BURST} lists {PATTERN} and PatternExec runs it")


def decode_load(data_string, invert):
    length = len(invert)
    if len(data_string) != length or set(data_string) - set("01"):
        return None
    return "".join("1" if data_string[length - 1 - k] != invert[k] else "0" for k in range(length))


def decode_unload(data_string, invert):
    length = len(invert)
    if len(data_string) != length or set(data_string) - set("LHX"):
        return None
    out = []
    for k in range(length):
        bit = {"L": "0", "H": "1", "X": "X"}[data_string[length - 1 - k]]
        if bit != "X" and invert[k] == "1":
            bit = "1" if bit == "0" else "0"
        out.append(bit)
    return "".join(out)


def first_difference(found, wanted, names):
    for k, (a, b) in enumerate(zip(found, wanted)):
        if a != b:
            return f"{names[k]} is {a} in the STIL, {b} in the pattern file"
    return f"lengths {len(found)} and {len(wanted)}"


def check_patterns(stil, data, results):
    if stil["pattern"] is None:
        results.fail("no Pattern block")
        return
    name, steps = stil["pattern"]
    chains = data["chains"]
    patterns = data["patterns"]
    shift = data["shift_cycles"]
    outputs = data["outputs"]
    results.check(name == PATTERN, f"Pattern block {PATTERN}", f"named {name}")
    if not expect_steps(steps[:2], ["W", "Macro"], "Pattern start", results):
        return
    results.check(steps[0][1] == WFT and steps[1][1] == "test_setup", "Pattern starts with test_setup")

    errors = []
    position = 2
    cycles = 1
    previous = None
    chain_test = chain_test_steps(data)
    for number, pattern in enumerate(chain_test + patterns + [None]):
        captured = pattern is not None and number >= len(chain_test)
        if pattern is None:
            label = annotation = "final unload"
        elif not captured:
            label = annotation = f"chain test load {number}"
        else:
            label = f"pattern {pattern['index']}"
            annotation = f"pattern {pattern['index']} capture {pattern['capture']}"
        chunk = steps[position:position + (3 if captured else 2)]
        kinds = [step[0] for step in chunk]
        if kinds != (["Ann", "Call", "Call"] if captured else ["Ann", "Call"]):
            errors.append(f"{label}: statements {kinds} at line {chunk[0][2] if chunk else 'end'}")
            break
        position += len(chunk)
        if chunk[0][1] != annotation:
            errors.append(f"{label}: annotation '{chunk[0][1]}' at line {chunk[0][2]}")
        call_name, values = chunk[1][1]
        line = chunk[1][2]
        wanted_keys = {f"chain{chain['index']}_{side}" for chain in chains for side in ("si", "so")}
        if call_name != "load_unload" or set(values) != wanted_keys:
            errors.append(f"{label}: load_unload call at line {line} is '{call_name}' with {sorted(values)}")
            continue
        cycles += max(len(value) for value in values.values())
        for number, chain in enumerate(chains):
            scan_in = values[f"chain{chain['index']}_si"]
            scan_out = values[f"chain{chain['index']}_so"]
            if pattern is None:
                if scan_in != "0" * chain["length"]:
                    errors.append(f"{label}: chain {chain['index']} scan-in data is not {chain['length']} zeros")
            else:
                load = decode_load(scan_in, chain["invert_in"])
                if load != pattern["load"][number]:
                    detail = f"{len(scan_in)} characters, not {chain['length']} of 0/1" if load is None else \
                        first_difference(load, pattern["load"][number], chain["cells"])
                    errors.append(f"{label}: load of chain {chain['index']} differs ({detail}) at line {line}")
            if previous is None:
                if scan_out != "X" * chain["length"]:
                    errors.append(f"{label}: chain {chain['index']} unload before the first capture is not all X")
            else:
                unload = decode_unload(scan_out, chain["invert_out"])
                if unload != previous["unload"][number]:
                    detail = f"{len(scan_out)} characters, not {chain['length']} of L/H/X" if unload is None else \
                        first_difference(unload, previous["unload"][number], chain["cells"])
                    errors.append(f"{previous_label}: unload of chain {chain['index']} differs "
                                  f"({detail}) at line {line}")
        if captured:
            call_name, values = chunk[2][1]
            line = chunk[2][2]
            if call_name != f"capture_{pattern['capture']}":
                errors.append(f"{label}: capture procedure {call_name}, pattern file captures on "
                              f"{pattern['capture']} (line {line})")
            if set(values) != {"_pi", "_po"}:
                errors.append(f"{label}: capture call at line {line} passes {sorted(values)}")
            else:
                wanted = pattern["scan_in"] + pattern["inputs"]
                if values["_pi"] != wanted:
                    names = [chain["scan_in"] for chain in chains] + data["inputs"]
                    errors.append(f"{label}: inputs differ ("
                                  f"{first_difference(values['_pi'], wanted, names)}) at line {line}")
                expected = "".join({"L": "0", "H": "1", "X": "X"}.get(bit, "?") for bit in values["_po"])
                if expected != pattern["outputs"]:
                    errors.append(f"{label}: expected outputs differ ("
                                  f"{first_difference(expected, pattern['outputs'], outputs)}) at line {line}")
            cycles += 1
        previous = pattern
        previous_label = label
    if position != len(steps) and not any("statements" in error for error in errors):
        errors.append(f"{len(steps) - position} statements after the final unload (line {steps[position][2]})")
    for error in errors[:REPORT_LIMIT * 4]:
        results.fail(error)
    if len(errors) > REPORT_LIMIT * 4:
        results.fail(f"{len(errors) - REPORT_LIMIT * 4} more pattern differences")
    results.check(not errors, f"chain test of {len(chain_test)} loads and {len(patterns)} patterns: loads, "
                              f"unloads, inputs, expected outputs and capture clocks equal the pattern file")
    total = 1 + len(chain_test) * shift + len(patterns) * (shift + 1) + shift
    results.check(cycles == total and all(chain["length"] <= shift for chain in chains)
                  and max(chain["length"] for chain in chains) == shift,
                  f"{total} tester cycles (1 + {len(chain_test)} x {shift} + {len(patterns)} x ({shift} + 1) "
                  f"+ {shift})", f"the STIL gives {cycles}")


# TRANSITION CHECKS

def check_transition_timing(stil, data, results):
    clocks = data["clocks"]
    wanted_names = {WFT} | {at_speed_table(clock) for clock in clocks}
    results.check(set(stil["waveforms"]) == wanted_names,
                  f"WaveformTables {WFT} and one at-speed table per clock", f"found {sorted(stil['waveforms'])}")
    table = stil["waveforms"].get(WFT)
    if table is not None:
        input_at, strobe_at = f"{data['input_ns']}ns", f"{data['strobe_ns']}ns"
        rise_at, fall_at = f"{data['clock_rise_ns']}ns", f"{data['clock_fall_ns']}ns"
        wanted = {
            "_data_in": {"01": [(input_at, "D/U")]},
            "clocks": {"0P": [(input_at, "D"), (rise_at, "D/U"), (fall_at, "D")]},
            "_po": {"X": [(input_at, "X")]},
            "_so": {"LHX": [(input_at, "X"), (strobe_at, "L/H/X")]},
        }
        results.check(table["period"] == f"{data['period_ns']}ns" and table["waveforms"] == wanted,
                      f"{WFT}: period {data['period_ns']}ns, inputs at {input_at}, scan_out strobed at "
                      f"{strobe_at}, clocks {rise_at}/{fall_at}, outputs not strobed",
                      f"found {table['period']} {table['waveforms']}")
    for clock in clocks:
        table = stil["waveforms"].get(at_speed_table(clock))
        if table is None:
            continue
        period, up, down = at_speed_edges(clock)
        wanted = {
            "_data_in": {"01": [("0ns", "D/U")]},
            "clocks": {"0P": [("0ns", "D"), (up, "D/U"), (down, "D")]},
            "_po": {"X": [("0ns", "X")]},
            "_so": {"X": [("0ns", "X")]},
        }
        results.check(table["period"] == period and table["waveforms"] == wanted,
                      f"{at_speed_table(clock)}: period {period}, {clock} high from {up} to {down}, nothing strobed",
                      f"found {table['period']} {table['waveforms']}")


def check_transition_procedures(stil, data, results):
    clocks = data["clocks"]
    free = data["inputs"]
    measured = len(data["outputs"])
    chains = data["chains"]
    shift_state = input_vector(data, "0" * len(clocks), 1, "0" * len(free))
    procedures = stil["procedures"]
    wanted = {"load_unload"} | {f"launch_capture_{clock}" for clock in clocks}
    results.check(set(procedures) == wanted, "procedures load_unload and one launch_capture per clock",
                  f"found {sorted(procedures)}")

    steps = procedures.get("load_unload")
    if steps is not None and expect_steps(steps, ["W", "C", "Shift"], "load_unload", results):
        results.check(steps[0][1] == WFT and steps[1][1] == {"_pi": shift_state, "_po": "X" * measured},
                      f"load_unload: {WFT}, scan_en=1, constants, outputs not measured")
        vector = {f"chain{chain['index']}_{side}": "#" for chain in chains for side in ("si", "so")}
        vector["free_inputs"] = "#"
        vector["clocks"] = "P" * len(clocks)
        shift = steps[2][1]
        results.check(len(shift) == 1 and shift[0][0] == "V" and shift[0][1] == vector,
                      "load_unload: Shift vector takes every chain's data and the free inputs, and pulses "
                      "every clock")

    for clock in clocks:
        name = f"launch_capture_{clock}"
        steps = procedures.get(name)
        if steps is None or not expect_steps(steps, ["W", "C", "V", "W", "V", "V", "W", "V"], name, results):
            continue
        pulse = "".join("P" if other == clock else "0" for other in clocks)
        dead = input_vector(data, "0" * len(clocks), 0, "#" * len(free), "#" * len(chains))
        found = [step[1] for step in steps]
        wanted = [WFT, {"_po": "X" * measured, "_so": "X" * len(chains)}, {"_pi": dead},
                  at_speed_table(clock), {"clocks": pulse}, {"clocks": pulse},
                  WFT, {"clocks": "0" * len(clocks), data["scan_enable"]: "1"}]
        results.check(found == wanted,
                      f"{name}: dead cycle with scan_en=0 and the scan and free inputs of the call, launch and "
                      f"capture pulses of {clock} in {at_speed_table(clock)}, dead cycle with scan_en=1",
                      f"found {found}")

    steps = stil["macros"].get("test_setup")
    if results.check(steps is not None, "MacroDefs test_setup present") \
            and expect_steps(steps, ["W", "V"], "test_setup", results):
        results.check(steps[1][1] == {"_pi": shift_state, "_po": "X" * measured, "_so": "X" * len(chains)},
                      "test_setup: constants applied, scan_en=1, clocks low, one cycle")
    results.check(stil["burst"] == (BURST, [PATTERN]) and stil["exec"] == [BURST],
                  f"PatternBurst {BURST} lists {PATTERN} and PatternExec runs it")


def check_transition_patterns(stil, data, results):
    if stil["pattern"] is None:
        results.fail("no Pattern block")
        return
    name, steps = stil["pattern"]
    chains = data["chains"]
    patterns = data["patterns"]
    shift = data["shift_cycles"]
    width = len(data["inputs"])
    results.check(name == PATTERN, f"Pattern block {PATTERN}", f"named {name}")
    if not expect_steps(steps[:2], ["W", "Macro"], "Pattern start", results):
        return
    results.check(steps[0][1] == WFT and steps[1][1] == "test_setup", "Pattern starts with test_setup")

    errors = []
    position = 2
    vectors = 1
    previous = None
    previous_label = None
    for pattern in patterns + [None]:
        if pattern is None:
            label = annotation = "final unload"
        else:
            label = f"pattern {pattern['index']}"
            annotation = f"pattern {pattern['index']} launch and capture {pattern['capture']}"
        chunk = steps[position:position + (2 if pattern is None else 3)]
        kinds = [step[0] for step in chunk]
        if kinds != (["Ann", "Call"] if pattern is None else ["Ann", "Call", "Call"]):
            errors.append(f"{label}: statements {kinds} at line {chunk[0][2] if chunk else 'end'}")
            break
        position += len(chunk)
        if chunk[0][1] != annotation:
            errors.append(f"{label}: annotation '{chunk[0][1]}' at line {chunk[0][2]}")
        call_name, values = chunk[1][1]
        line = chunk[1][2]
        wanted_keys = {f"chain{chain['index']}_{side}" for chain in chains for side in ("si", "so")}
        wanted_keys.add("free_inputs")
        if call_name != "load_unload" or set(values) != wanted_keys:
            errors.append(f"{label}: load_unload call at line {line} is '{call_name}' with {sorted(values)}")
            continue
        vectors += shift
        for number, chain in enumerate(chains):
            scan_in = values[f"chain{chain['index']}_si"]
            scan_out = values[f"chain{chain['index']}_so"]
            if pattern is None:
                if scan_in != "0" * chain["length"]:
                    errors.append(f"{label}: chain {chain['index']} scan-in data is not {chain['length']} zeros")
            else:
                load = decode_load(scan_in, chain["invert_in"])
                if load != pattern["load"][number]:
                    detail = f"{len(scan_in)} characters, not {chain['length']} of 0/1" if load is None else \
                        first_difference(load, pattern["load"][number], chain["cells"])
                    errors.append(f"{label}: load of chain {chain['index']} differs ({detail}) at line {line}")
            if previous is None:
                if scan_out != "X" * chain["length"]:
                    errors.append(f"{label}: chain {chain['index']} unload before the first pattern is not all X")
            else:
                unload = decode_unload(scan_out, chain["invert_out"])
                if unload != previous["unload"][number]:
                    detail = f"{len(scan_out)} characters, not {chain['length']} of L/H/X" if unload is None else \
                        first_difference(unload, previous["unload"][number], chain["cells"])
                    errors.append(f"{previous_label}: unload of chain {chain['index']} differs "
                                  f"({detail}) at line {line}")
        held = pattern["inputs"] if pattern is not None else "0" * width
        wanted = "0" * (width * (shift - 1)) + held
        if values["free_inputs"] != wanted:
            found = values["free_inputs"]
            if len(found) != len(wanted):
                detail = f"{len(found)} characters, not {shift} vectors of {width}"
            else:
                k = next(k for k, (a, b) in enumerate(zip(found, wanted)) if a != b)
                detail = f"{data['inputs'][k % width]} in shift cycle {k // width} is {found[k]}, not {wanted[k]}"
            errors.append(f"{label}: free inputs of the load differ ({detail}) at line {line}")
        if pattern is not None:
            call_name, values = chunk[2][1]
            line = chunk[2][2]
            if call_name != f"launch_capture_{pattern['capture']}":
                errors.append(f"{label}: procedure {call_name}, the pattern file launches and captures on "
                              f"{pattern['capture']} (line {line})")
            if set(values) != {"_pi"}:
                errors.append(f"{label}: launch_capture call at line {line} passes {sorted(values)}")
            else:
                wanted = pattern["scan_in"] + pattern["inputs"]
                if values["_pi"] != wanted:
                    names = [chain["scan_in"] for chain in chains] + data["inputs"]
                    errors.append(f"{label}: held inputs differ ("
                                  f"{first_difference(values['_pi'], wanted, names)}) at line {line}")
            vectors += 4
        previous = pattern
        previous_label = label
    if position != len(steps) and not any("statements" in error for error in errors):
        errors.append(f"{len(steps) - position} statements after the final unload (line {steps[position][2]})")
    for error in errors[:REPORT_LIMIT * 4]:
        results.fail(error)
    if len(errors) > REPORT_LIMIT * 4:
        results.fail(f"{len(errors) - REPORT_LIMIT * 4} more pattern differences")
    results.check(not errors, f"{len(patterns)} transition patterns: loads, unloads, free inputs of the last shift "
                              f"cycle, held inputs and launch and capture clocks equal the pattern file")
    total = 1 + len(patterns) * (shift + 4) + shift
    slow = 1 + len(patterns) * (shift + 2) + shift
    time_ns = slow * data["period_ns"] + sum(2 * AT_SPEED_NS[pattern["capture"]] for pattern in patterns)
    results.check(vectors == total and max(chain["length"] for chain in chains) == shift,
                  f"{total} vectors (1 + {len(patterns)} x ({shift} + 4) + {shift}), "
                  f"{time_ns / 1000:.3f} us at the protocol's periods", f"the STIL gives {vectors}")


def run_check(args, netlist=None, out=sys.stdout):
    results = Results(out)
    try:
        data = read_patterns(args.patterns)
        if netlist is None:
            netlist = read_netlist(args.netlist, data["design"])
        report = read_chain_report(args.chains)
    except (StilError, OSError, ValueError, KeyError) as error:
        results.fail(f"inputs: {error}")
        return results
    try:
        check_stil(args.stil, data, netlist, report, results)
    except (StilError, OSError) as error:
        results.fail(f"check: {error}")
    except Exception as error:  # a crash on malformed input is reported as a failure, never skipped
        results.fail(f"check stopped by {type(error).__name__}: {error}")
    return results


# SELF-TEST

def damage_scan_length(text):
    match = re.search(r'ScanChain "chain(\d+)" \{\n\s*ScanLength (\d+);', text)
    if not match:
        return None, None
    start, end = match.span(2)
    length = int(match.group(2))
    return text[:start] + str(length - 1) + text[end:], f"chain {match.group(1)}: ScanLength"


def damage_swap_cells(text):
    for match in re.finditer(r'ScanChain "chain(\d+)" \{[^}]*?ScanCells\n([^;]*);', text):
        names = list(re.finditer(r'"[^"]*"', match.group(2)))
        if len(names) < 2:
            continue
        middle = len(names) // 2
        first, second = names[middle - 1], names[middle]
        base = match.start(2)
        body = (text[:base + first.start()] + second.group() + text[base + first.end():base + second.start()]
                + first.group() + text[base + second.end():])
        return body, f"chain {match.group(1)}: ScanCells order"
    return None, None


def damage_expected_bit(text):
    calls = [match for match in re.finditer(r'Call "capture_\w+" \{ "_pi"=\w+; "_po"=(\w+); \}', text)]
    for match in calls[len(calls) // 2:] + calls[:len(calls) // 2]:
        bits = match.group(1)
        offset = next((k for k, bit in enumerate(bits) if bit in "LH"), None)
        if offset is None:
            continue
        number = text.count("Ann {* pattern ", 0, match.start()) - 1
        where = match.start(1) + offset
        flipped = "H" if text[where] == "L" else "L"
        return text[:where] + flipped + text[where + 1:], f"pattern {number}: expected outputs differ"
    return None, None


def damage_chain_test(text):
    match = re.search(r'Ann \{\* chain test load 1 \*\}\n   Call "load_unload" \{\n      "chain0_si"=([01]+);', text)
    if not match:
        return None, None
    where = match.start(1) + len(match.group(1)) // 2
    flipped = "1" if text[where] == "0" else "0"
    return text[:where] + flipped + text[where + 1:], "chain test load 1: load of chain 0 differs"


def damage_capture_scan_in(text):
    match = re.search(r'Ann \{\* pattern (\d+) capture \w+ \*\}\n(?:.*\n)*?   Call "capture_\w+" \{ "_pi"=([01])', text)
    if not match:
        return None, None
    where = match.start(2)
    flipped = "1" if text[where] == "0" else "0"
    return text[:where] + flipped + text[where + 1:], f"pattern {match.group(1)}: inputs differ (scan_in[0]"


def damage_truncate(text):
    # Cut at a line end, so the tokenizer sees whole statements and only the structure is short
    cut = text.rfind("\n", 0, int(len(text) * 0.6)) + 1
    return text[:cut], "parse:"


def damage_unload_bit(text):
    calls = list(re.finditer(r'"chain(\d+)_so"=([LHX]+);', text))
    for match in calls[len(calls) // 2:]:
        offset = next((k for k, bit in enumerate(match.group(2)) if bit in "LH"), None)
        if offset is None:
            continue
        where = match.start(2) + offset
        flipped = "H" if text[where] == "L" else "L"
        return text[:where] + flipped + text[where + 1:], f"unload of chain {match.group(1)} differs"
    return None, None


def damage_at_speed_period(text):
    match = re.search(r"WaveformTable \"_at_speed_clk_pg_WFT_\" \{\n\s*Period '(7\.5ns)';", text)
    if not match:
        return None, None
    return text[:match.start(1)] + "8ns" + text[match.end(1):], "_at_speed_clk_pg_WFT_: period"


def damage_launch_pulse(text):
    match = re.search(r'"launch_capture_clk_pg" \{\n(?:.*\n)*?(      V \{ "clocks"=P00; \}\n)', text)
    if not match:
        return None, None
    return text[:match.start(1)] + text[match.end(1):], "launch_capture_clk_pg structure"


def damage_held_input(text):
    calls = list(re.finditer(r'Call "launch_capture_\w+" \{ "_pi"=([01]+); \}', text))
    if not calls:
        return None, None
    match = calls[len(calls) // 2]
    where = match.end(1) - 1
    flipped = "1" if text[where] == "0" else "0"
    return text[:where] + flipped + text[where + 1:], "held inputs differ (sync_in"


def damage_last_shift_input(text):
    calls = list(re.finditer(r'"free_inputs"=\\r\d+ 0+ ([01]+);', text))
    if not calls:
        return None, None
    match = calls[len(calls) // 3]
    where = match.start(1)
    flipped = "1" if text[where] == "0" else "0"
    return text[:where] + flipped + text[where + 1:], "free inputs of the load differ (fmt_fail in shift cycle"


def selftest(args):
    os.makedirs(args.work, exist_ok=True)
    with open(args.stil) as handle:
        text = handle.read()
    ok = True
    try:
        data = read_patterns(args.patterns)
        netlist = read_netlist(args.netlist, data["design"])
    except (StilError, OSError, ValueError, KeyError) as error:
        print(f"FAIL: stil: selftest inputs: {error}")
        print("STIL SELFTEST FAIL")
        return 1
    if transition(data):
        cases = [("undamaged", lambda body: (body, None)), ("scan_length", damage_scan_length),
                 ("swapped_cells", damage_swap_cells), ("unload_bit", damage_unload_bit),
                 ("at_speed_period", damage_at_speed_period), ("launch_pulse", damage_launch_pulse),
                 ("held_input", damage_held_input), ("last_shift_input", damage_last_shift_input),
                 ("truncated", damage_truncate)]
    else:
        cases = [("undamaged", lambda body: (body, None)), ("scan_length", damage_scan_length),
                 ("swapped_cells", damage_swap_cells), ("expected_bit", damage_expected_bit),
                 ("chain_test_bit", damage_chain_test), ("capture_scan_in", damage_capture_scan_in),
                 ("truncated", damage_truncate)]
    for name, damage in cases:
        body, marker = damage(text)
        if body is None:
            print(f"FAIL: stil: selftest {name}: the damage could not be applied")
            ok = False
            continue
        path = os.path.join(args.work, f"{name}.stil")
        with open(path, "w") as handle:
            handle.write(body)
        log_path = os.path.join(args.work, f"{name}.log")
        case_args = argparse.Namespace(stil=path, patterns=args.patterns, netlist=args.netlist, chains=args.chains)
        with open(log_path, "w") as log:
            results = run_check(case_args, netlist, log)
        if marker is None:
            good = not results.failed
            print(f"{'PASS' if good else 'FAIL'}: stil: selftest {name}: "
                  f"{results.passed} checks passed, {len(results.failed)} failed ({log_path})")
        else:
            hits = [failure for failure in results.failed if marker in failure]
            good = bool(hits)
            shown = hits[0] if hits else (results.failed[0] if results.failed else "no failure")
            print(f"{'PASS' if good else 'FAIL'}: stil: selftest {name}: refused with '{shown}'")
        ok = ok and good
    print("STIL SELFTEST PASS" if ok else "STIL SELFTEST FAIL")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description="STIL view of the scan patterns")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--patterns", required=True)
    write.add_argument("--out", required=True)
    for name in ("check", "selftest"):
        command = commands.add_parser(name)
        command.add_argument("--stil", required=True)
        command.add_argument("--patterns", required=True)
        command.add_argument("--netlist", required=True)
        command.add_argument("--chains", required=True)
        if name == "selftest":
            command.add_argument("--work", required=True)
    args = parser.parse_args()

    if args.command == "write":
        start = time.time()
        try:
            data = read_patterns(args.patterns)
            size = write_stil(data, args.out)
        except (StilError, OSError, ValueError, KeyError) as error:
            print(f"stil: {error}", file=sys.stderr)
            return 1
        print(f"stil: wrote {args.out}: {len(data['patterns'])} patterns, {len(data['chains'])} chains, "
              f"{size} characters, {time.time() - start:.1f} s")
        return 0
    if args.command == "check":
        results = run_check(args)
        if results.failed:
            print(f"check-stil: {len(results.failed)} checks failed, {results.passed} passed")
            return 1
        print(f"check-stil: {results.passed} checks passed")
        return 0
    return selftest(args)


if __name__ == "__main__":
    sys.exit(main())
