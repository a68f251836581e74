#!/usr/bin/env python3
"""Check that every endpoint of an at-speed timing exception is masked in the transition patterns."""
import argparse
import copy
import json
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl)")
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")


class CheckError(Exception):
    pass


def sdc_commands(path):
    text = open(path).read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def object_patterns(argument):
    """Names inside [get_cells {a b}] or [get_cells a]; None for another kind of object."""
    match = re.fullmatch(r"\[(get_cells|get_clocks|get_ports|get_pins|get_nets)\s+(?:\{([^}]*)\}|(\S+))\]", argument)
    if not match:
        raise CheckError(f"unparsed object {argument}")
    return match.group(1), (match.group(2) or match.group(3)).split()


def split_options(line):
    """Command, flags and the objects after -from, -through and -to."""
    tokens = re.findall(r"\[[^\]]*\]|\{[^}]*\}|\S+", line)
    command, flags, objects = tokens[0], [], {}
    position = 1
    while position < len(tokens):
        token = tokens[position]
        if token in ("-from", "-through", "-to"):
            if position + 1 >= len(tokens):
                raise CheckError(f"{token} without an object")
            objects.setdefault(token[1:], []).append(object_patterns(tokens[position + 1]))
            position += 2
        else:
            flags.append(token)
            position += 1
    return command, flags, objects


def exception_endpoints(sdc):
    """Cell patterns that an exception inside one clock covers; crossings and hold-only lines aside."""
    covered = []
    for number, line in sdc_commands(sdc):
        command = line.split()[0]
        if command not in EXCEPTIONS:
            continue
        try:
            command, flags, objects = split_options(line)
        except CheckError as error:
            raise CheckError(f"{sdc}:{number}: {error}")
        if "-hold" in flags and command == "set_false_path":
            continue
        start, end = objects.get("from", []), objects.get("to", [])
        if len(start) == 1 and len(end) == 1 and start[0][0] == "get_clocks" and end[0][0] == "get_clocks":
            if set(start[0][1]).isdisjoint(end[0][1]):
                continue
        if objects.get("through") or len(end) != 1 or end[0][0] != "get_cells":
            raise CheckError(f"{sdc}:{number}: an exception inside a clock must end at [get_cells ...]: {line}")
        covered.append((number, end[0][1]))
    return covered


def sdc_pattern(pattern):
    """A get_cells pattern as a regular expression: * and ? are wildcards, a backslash makes the next
    character literal (as in observed\\[2\\]), and every other character, brackets among them, stands for itself."""
    parts, position = [], 0
    while position < len(pattern):
        char = pattern[position]
        if char == "\\" and position + 1 < len(pattern):
            parts.append(re.escape(pattern[position + 1]))
            position += 2
            continue
        parts.append(".*" if char == "*" else "." if char == "?" else re.escape(char))
        position += 1
    return re.compile("".join(parts) + r"\Z")


def covered_cells(sdc, names):
    """The cells among names that an exception inside one clock ends at, and the lines that match none."""
    cells, empty = set(), []
    for number, cell_patterns in exception_endpoints(sdc):
        compiled = [sdc_pattern(item) for item in cell_patterns]
        matched = {name for name in names if any(item.match(name) for item in compiled)}
        if not matched:
            empty.append((number, cell_patterns))
        cells |= matched
    return cells, empty


def netlist_instances(path):
    """Names of the flops and latches, the only cells where a timing path can end."""
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and SEQUENTIAL.match(match.group(1)):
            name = match.group(2)
            names.add(name[1:] if name.startswith("\\") else name)
    if not names:
        raise CheckError(f"{path}: no flop read")
    return names


def check(sdc, netlist, patterns):
    problems = []
    masked = set(patterns.get("masked_cells") or [])
    position = {}
    for chain, entry in enumerate(patterns["chains"]):
        for index, cell in enumerate(entry["cells"]):
            position[cell] = (chain, index, entry["clock"])
    instances = netlist_instances(netlist)
    if not exception_endpoints(sdc):
        problems.append(f"{sdc}: no exception inside a clock, so nothing is checked")
    endpoints, empty = covered_cells(sdc, instances)
    for number, cell_patterns in empty:
        problems.append(f"{sdc}:{number}: {' '.join(cell_patterns)} matches no instance")
    for cell in sorted(endpoints - masked):
        problems.append(f"{cell}: an at-speed exception ends here, but the patterns do not mask it")
    unmasked_bits = 0
    for cell in sorted(endpoints & masked):
        if cell not in position:
            problems.append(f"{cell}: masked, but on no scan chain of the pattern file")
            continue
        chain, index, clock = position[cell]
        for pattern in patterns["patterns"]:
            if pattern["capture"] == clock and pattern["unload"][chain][index] not in "xX":
                unmasked_bits += 1
                if unmasked_bits <= 10:
                    problems.append(f"{cell}: pattern {pattern['index']} compares its unload bit")
    if unmasked_bits > 10:
        problems.append(f"{unmasked_bits - 10} more compared bits of masked cells")
    return endpoints, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--selftest", action="store_true",
                        help="drop one masked endpoint and compare one of its bits; both must be refused")
    args = parser.parse_args()
    try:
        patterns = json.load(open(args.patterns))
        if patterns.get("fault_model") != "transition":
            raise CheckError(f"{args.patterns}: not a transition pattern file")
        endpoints, problems = check(args.sdc, args.netlist, patterns)
        if args.selftest:
            if problems or not endpoints:
                raise CheckError("the undamaged patterns did not pass: " + "; ".join(problems[:5]))
            victim = sorted(endpoints)[0]
            dropped = copy.deepcopy(patterns)
            dropped["masked_cells"] = [cell for cell in dropped["masked_cells"] if cell != victim]
            _, found = check(args.sdc, args.netlist, dropped)
            if not any(victim in problem and "do not mask" in problem for problem in found):
                raise CheckError(f"dropping {victim} from the masked cells was not refused")
            print(f"check-atspeed-masks-selftest: dropping {victim} from the masked cells was refused")
            compared = copy.deepcopy(patterns)
            for chain, entry in enumerate(compared["chains"]):
                if victim in entry["cells"]:
                    index = entry["cells"].index(victim)
                    for pattern in compared["patterns"]:
                        if pattern["capture"] == entry["clock"]:
                            row = pattern["unload"][chain]
                            pattern["unload"][chain] = row[:index] + "0" + row[index + 1:]
                            break
            _, found = check(args.sdc, args.netlist, compared)
            if not any(victim in problem and "compares" in problem for problem in found):
                raise CheckError(f"a compared unload bit of {victim} was not refused")
            print(f"check-atspeed-masks-selftest: a compared unload bit of {victim} was refused")
            print("CHECK ATSPEED MASKS SELFTEST PASS")
            return 0
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"CHECK ATSPEED MASKS FAIL: {error}")
        return 1
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"CHECK ATSPEED MASKS FAIL: {len(problems)} problems")
        return 1
    print(f"CHECK ATSPEED MASKS PASS: {len(endpoints)} endpoints of at-speed exceptions, each masked at the capture pulse")
    return 0


if __name__ == "__main__":
    sys.exit(main())
