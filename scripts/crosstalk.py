#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

MODES = ("func", "shift", "atspeed")
CORNERS = ("slow", "fast")
CLASSES = ("register", "microcode_loop", "sram_read_data", "sram_input", "port", "reset", "test", "crossing")
CLOCKS = ("clk_pg", "clk_ref", "clk_ring")
CONSTANT = "constant"


class CheckError(Exception):
    pass


def stop(message):
    raise CheckError(message)


# SPEF
def read_pin_nets(path):
    """Net of every pin node that the SPEF's connection sections list, by mapped name."""
    names = {}
    pins = {}
    section = None
    net = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text == "*NAME_MAP":
                section = "map"
            elif text.startswith("*D_NET"):
                net = text.split()[1]
                section = None
            elif text == "*CONN":
                section = "conn"
            elif text.startswith("*CAP") or text.startswith("*RES") or text == "*END":
                section = None
            elif section == "map":
                fields = text.split(None, 1)
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                elif text:
                    section = None
            elif section == "conn" and (text.startswith("*I") or text.startswith("*P")):
                pins[text.split()[1]] = net
    return {node: plain(names.get(owner, owner)) for node, owner in pins.items()}, names


def node_net(node, pins, names):
    if node in pins:
        return pins[node]
    owner = node.split(":")[0]
    return plain(names.get(owner, owner))


def read_spef(path):
    """Per net: total, ground and coupled capacitance in pF, and the coupled pF to each other net."""
    if not os.path.isfile(path):
        stop("no SPEF %s" % path)
    names = {}
    nets = {}
    unit = None
    section = None
    net = None
    pins, _ = read_pin_nets(path)
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("*C_UNIT"):
                fields = text.split()
                scale = {"PF": 1.0, "FF": 1e-3}.get(fields[2].upper())
                if scale is None:
                    stop("%s:%d: unknown capacitance unit %s" % (path, number, fields[2]))
                unit = float(fields[1]) * scale
                continue
            if text == "*NAME_MAP":
                section = "map"
                continue
            if text.startswith("*D_NET"):
                fields = text.split()
                if len(fields) != 3:
                    stop("%s:%d: cannot parse %s" % (path, number, text))
                net = plain(names.get(fields[1], fields[1]))
                nets[net] = {"total": float(fields[2]) * unit, "ground": 0.0, "coupled": 0.0,
                             "aggressors": collections.Counter()}
                section = None
                continue
            if text in ("*CONN", "*RES"):
                section = None
                continue
            if text == "*CAP":
                section = "cap"
                continue
            if text == "*END":
                net = None
                section = None
                continue
            if section == "map":
                fields = text.split(None, 1)
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                    continue
                section = None
            if section == "cap":
                fields = text.split()
                try:
                    if len(fields) == 3:
                        nets[net]["ground"] += float(fields[2]) * unit
                    elif len(fields) == 4:
                        value = float(fields[3]) * unit
                        first, other = (node_net(node, pins, names) for node in fields[1:3])
                        if other == net:
                            other = first
                        nets[net]["coupled"] += value
                        nets[net]["aggressors"][other] += value
                    else:
                        stop("%s:%d: cannot parse %s" % (path, number, text))
                except (ValueError, KeyError, TypeError):
                    stop("%s:%d: cannot parse %s" % (path, number, text))
    if unit is None:
        stop("%s: no C_UNIT" % path)
    if not nets:
        stop("%s: no nets" % path)
    return nets


def read_clock_nets(path):
    """Clock nets of the DEF, each with its non-default rule or None."""
    if not os.path.isfile(path):
        stop("no DEF %s" % path)
    clocks = {}
    inside = False
    statement = []
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
                continue
            if text.startswith("END NETS"):
                break
            if not inside:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            if "+ USE CLOCK" not in joined:
                continue
            name = joined.split()[1]
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", joined)
            clocks[name] = rule.group(1) if rule else None
    if not clocks:
        stop("%s: no clock nets" % path)
    return clocks


def plain(name):
    return name.replace("\\", "")


# COUPLING REPORT
def command_coupling(args):
    nets = read_spef(args.spef)
    reference = read_spef(args.reference)
    clocks = {plain(name): rule for name, rule in read_clock_nets(args.def_file).items()}
    lines = []
    failures = []

    # Totals against sign-off's extraction, coupling grounded at a factor of 1
    missing = sorted(set(reference) ^ set(nets))
    if missing:
        failures.append("%d nets are in one extraction only, such as %s" % (len(missing), missing[0]))
    deviations = []
    for name in set(reference) & set(nets):
        ours = nets[name]["ground"] + nets[name]["coupled"]
        theirs = reference[name]["total"]
        if abs(ours - nets[name]["total"]) > max(1e-6, 1e-3 * nets[name]["total"]):
            failures.append("%s: the parts add up to %.6f pF, the net's total is %.6f pF" %
                            (name, ours, nets[name]["total"]))
        deviations.append((abs(ours - theirs) / theirs if theirs > 0 else (0.0 if ours == 0 else 1.0),
                           name, ours, theirs))
    deviations.sort(reverse=True)
    lines.append("TOTAL CAPACITANCE AGAINST SIGN-OFF'S EXTRACTION")
    lines.append("nets compared %d, over %.0f%%: %d" % (len(deviations), 100 * args.tolerance,
                                                      sum(1 for d in deviations if d[0] > args.tolerance)))
    lines.append("%-60s %10s %10s %8s" % ("worst nets", "ours fF", "sign-off", "change"))
    for share, name, ours, theirs in deviations[:5]:
        lines.append("%-60s %10.3f %10.3f %7.2f%%" % (name, 1e3 * ours, 1e3 * theirs, 100 * share))
    # A net may also differ by up to floor_ff, which the smallest nets reach: a
    # few hundredths of a fF move no delay by 0.5 ps even at the weakest driver.
    within_floor = 0
    for share, name, ours, theirs in deviations:
        if share > args.tolerance:
            if abs(ours - theirs) <= args.floor_ff * 1e-3:
                within_floor += 1
                continue
            failures.append("%s: total %.4f fF against sign-off's %.4f fF" % (name, 1e3 * ours, 1e3 * theirs))
    lines.append("nets beyond %.0f%% but within %.2f fF: %d" % (100 * args.tolerance, args.floor_ff, within_floor))
    lines.append("")

    # Coupling share
    def shares(selection):
        bins = [0] * 10
        for name in selection:
            total = nets[name]["total"]
            share = nets[name]["coupled"] / total if total > 0 else 0.0
            bins[min(9, int(share * 10))] += 1
        return bins

    groups = (("signal nets", [n for n in nets if plain(n) not in clocks]),
              ("clock nets with a non-default rule", [n for n in nets if clocks.get(plain(n))]),
              ("clock nets without one", [n for n in nets if plain(n) in clocks and not clocks[plain(n)]]))
    lines.append("COUPLED SHARE OF EACH NET'S CAPACITANCE")
    lines.append("%-36s %6s %7s %s" % ("nets", "count", "mean", "  ".join("%2d-%d%%" % (10 * i, 10 * i + 10)
                                                                            for i in range(10))))
    for label, selection in groups:
        if not selection:
            failures.append("no %s" % label)
            continue
        mean = sum(nets[n]["coupled"] / nets[n]["total"] for n in selection if nets[n]["total"] > 0) / len(selection)
        lines.append("%-36s %6d %6.1f%% %s" % (label, len(selection), 100 * mean,
                                               "  ".join("%6d" % count for count in shares(selection))))
    for name, rule in clocks.items():
        if rule and name in nets and nets[name]["total"] > args.trunk and nets[name]["coupled"] <= 0:
            failures.append("clock net %s under rule %s carries no coupling in %.1f fF" % (
                name, rule, 1e3 * nets[name]["total"]))
    total = sum(net["total"] for net in nets.values())
    coupled = sum(net["coupled"] for net in nets.values())
    lines.append("design: %.1f pF of %.1f pF coupled (%.1f%%)" % (coupled, total, 100 * coupled / total))
    lines.append("")

    for label, selection in groups:
        lines.append("LARGEST COUPLED CAPACITANCE, %s" % label.upper())
        lines.append("%-50s %9s %9s %6s  %s" % ("net", "total fF", "coupled", "share", "largest aggressors (fF)"))
        for name in sorted(selection, key=lambda n: -nets[n]["coupled"])[:args.top]:
            net = nets[name]
            aggressors = ", ".join("%s %.2f" % (other, 1e3 * value)
                                   for other, value in net["aggressors"].most_common(3))
            lines.append("%-50s %9.2f %9.2f %5.1f%%  %s" % (name, 1e3 * net["total"], 1e3 * net["coupled"],
                                                           100 * net["coupled"] / net["total"], aggressors))
        lines.append("")

    for failure in failures[:50]:
        lines.append("FAIL: %s" % failure)
    lines.append("COUPLING %s" % ("FAIL" if failures else "PASS"))
    print("\n".join(lines))
    return 1 if failures else 0


# TIMING REPORT
def read_table(path, clocks):
    if not os.path.isfile(path):
        stop("no timing table %s" % path)
    slacks = collections.defaultdict(list)
    sinks = collections.defaultdict(dict)
    ends = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "slack" and len(fields) == 9:
                    variant, side, role, kind = fields[1:5]
                    if kind not in CLASSES:
                        stop("%s:%d: unknown class %s" % (path, number, kind))
                    slacks[variant].append({"side": side, "role": role, "class": kind, "slack": float(fields[5]),
                                            "crpr": float(fields[6]), "end": fields[7], "start": fields[8]})
                elif fields[0] == "sink" and len(fields) == 6:
                    sinks[(fields[1], fields[3])][fields[4]] = float(fields[5])
                elif fields[0] == "ends" and len(fields) == 4:
                    ends[(fields[1], fields[2])] = int(fields[3])
                else:
                    stop("%s:%d: cannot parse the line" % (path, number))
            except ValueError:
                stop("%s:%d: cannot parse the line" % (path, number))
    for variant in ("base", "bound"):
        for side in ("max", "min"):
            if (variant, side) not in ends:
                stop("%s: the %s %s endpoints were not written to the end" % (path, variant, side))
            found = sum(1 for row in slacks[variant] if row["side"] == side)
            if found != ends[(variant, side)]:
                stop("%s: %d %s %s endpoints read, %d written" % (path, found, variant, side, ends[(variant, side)]))
    for variant in ("base", "bound", "quiet"):
        for clock in clocks:
            if not sinks.get((variant, clock)):
                stop("%s: no %s clock sinks of %s" % (path, variant, clock))
    return slacks, sinks


SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def read_signoff(path):
    """Sign-off's slack at each endpoint, by side."""
    if not os.path.isfile(path):
        stop("no sign-off timing table %s" % path)
    slacks = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                stop("%s:%d: cannot parse the line" % (path, number))
            try:
                key = (fields[1], fields[5])
                slacks[key] = min(float(fields[4]), slacks.get(key, float("inf")))
            except ValueError:
                stop("%s:%d: cannot parse the line" % (path, number))
    if not slacks:
        stop("%s: no slack rows" % path)
    return slacks


def check_name(role):
    return {"setup": "setup", "hold": "hold", "recovery": "recovery", "removal": "removal",
            "clock gating setup": "gating setup", "clock gating hold": "gating hold",
            "output setup": "setup", "output hold": "hold"}.get(role, role)


def command_timing(args):
    base_label = "sign-off" if args.signoff else "this timer"
    lines = []
    failures = []
    summary = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            folder = os.path.join(args.tables, "%s_%s" % (mode, corner))
            slacks, sinks = read_table(os.path.join(folder, "timing.tsv"), args.clocks.split())

            # An endpoint that ends paths of two groups keeps the worse of them.
            for variant in list(slacks):
                worst_rows = {}
                for row in slacks[variant]:
                    key = (row["side"], row["end"])
                    if key not in worst_rows or row["slack"] < worst_rows[key]["slack"]:
                        worst_rows[key] = row
                slacks[variant] = list(worst_rows.values())

            # The setup check's clock reconvergence credit may not grow from coupling,
            # since launch and capture are different edges.
            base_crpr = {(row["end"], row["start"]): row["crpr"] for row in slacks["base"] if row["side"] == "max"}
            base_end_crpr = {}
            for row in slacks["base"]:
                if row["side"] == "max":
                    base_end_crpr[row["end"]] = min(row["crpr"], base_end_crpr.get(row["end"], row["crpr"]))
            for row in slacks["bound"]:
                row["charged"] = row["slack"]
                if row["side"] == "max":
                    credit = base_crpr.get((row["end"], row["start"]), base_end_crpr.get(row["end"], 0.0))
                    row["charged"] = row["slack"] - max(0.0, row["crpr"] - credit)
            for row in slacks["base"]:
                row["charged"] = row["slack"]

            # Sign-off's own slack stands for the base, and the bound adds this
            # timer's change at each endpoint to it.
            if args.signoff:
                signoff = read_signoff(os.path.join(args.signoff, mode, SIGNOFF_CORNERS[corner], "sta.tsv"))
                base_own = {(row["side"], row["end"]): row["slack"] for row in slacks["base"]}
                if set(base_own) != set(signoff):
                    extra = sorted(set(base_own) ^ set(signoff))
                    stop("%s %s: %d endpoints are timed on one side only, such as %s" % (
                        mode, corner, len(extra), " ".join(extra[0])))
                differences = sorted((abs(base_own[key] - signoff[key]), key) for key in signoff)
                apart = sum(1 for difference, _ in differences if difference > args.apart)
                lines.append("%s %s: %d endpoints, this timer and sign-off's apart by %.3f ns at most "
                             "(%s), %d by more than %.3f ns" % (mode, corner, len(differences), differences[-1][0],
                                                               differences[-1][1][1], apart, args.apart))
                for row in slacks["base"]:
                    row["charged"] = signoff[(row["side"], row["end"])]
                for row in slacks["bound"]:
                    row["charged"] = signoff[(row["side"], row["end"])] + row["charged"] - base_own[(row["side"], row["end"])]

            lines.append("MODE %s, CORNER %s" % (mode, corner))
            lines.append("%-15s %-16s %7s %10s %10s %9s  %s" % ("check", "class", "ends", base_label, "bound",
                                                                "change", "worst endpoint under the bound"))
            worst = {}
            for variant in ("base", "bound"):
                for row in slacks[variant]:
                    key = (variant, check_name(row["role"]), row["class"])
                    if key not in worst or row["charged"] < worst[key]["charged"]:
                        worst[key] = row
            counts = collections.Counter((check_name(row["role"]), row["class"]) for row in slacks["bound"])
            checks = sorted({key[1] for key in worst}, key=lambda c: ("setup", "hold", "recovery", "removal",
                                                                     "gating setup", "gating hold").index(c)
                            if c in ("setup", "hold", "recovery", "removal", "gating setup", "gating hold") else 9)
            for check in checks:
                for kind in CLASSES:
                    if ("bound", check, kind) not in worst:
                        continue
                    bound = worst[("bound", check, kind)]
                    base = worst.get(("base", check, kind))
                    lines.append("%-15s %-16s %7d %10.3f %10.3f %9.3f  %s" % (
                        check, kind, counts[(check, kind)], base["charged"] if base else float("nan"),
                        bound["charged"], bound["charged"] - base["charged"] if base else float("nan"), bound["end"]))
                    if bound["charged"] < 0:
                        failing = sum(1 for row in slacks["bound"]
                                      if check_name(row["role"]) == check and row["class"] == kind
                                      and row["charged"] < 0)
                        failures.append("%s %s %s %s: %d endpoints under 0, worst %.3f ns at %s" % (
                            mode, corner, check, kind, failing, bound["charged"], bound["end"]))
                all_base = min((worst[k]["charged"] for k in worst if k[0] == "base" and k[1] == check),
                               default=float("nan"))
                all_bound = min((worst[k]["charged"] for k in worst if k[0] == "bound" and k[1] == check),
                                default=float("nan"))
                summary.append((mode, corner, check, all_base, all_bound))

            # Clock bars
            lines.append("%-9s %6s %10s %10s %10s %10s" % ("clock", "sinks", "insertion", "bound", "skew", "bound"))
            for clock in args.clocks.split():
                base = sinks[("base", clock)]
                bound = sinks[("bound", clock)]
                quiet = sinks[("quiet", clock)]
                if set(base) != set(bound) or set(base) != set(quiet):
                    stop("%s %s: the clock sinks of %s differ between the analyses" % (mode, corner, clock))
                insertion = max(base.values())
                insertion_bound = max(bound.values())
                skew = max(base.values()) - min(base.values())
                skew_bound = max(bound.values()) - min(quiet.values())
                lines.append("%-9s %6d %10.3f %10.3f %10.3f %10.3f" % (clock, len(base), insertion, insertion_bound,
                                                                      skew, skew_bound))
                if mode == "func":
                    if clock == args.clocks.split()[0] and insertion_bound > args.insertion:
                        failures.append("%s %s: %s insertion %.3f ns under the bound exceeds %.2f ns" % (
                            mode, corner, clock, insertion_bound, args.insertion))
                    if skew_bound > args.skew:
                        failures.append("%s %s: %s skew %.3f ns under the bound exceeds %.2f ns" % (
                            mode, corner, clock, skew_bound, args.skew))
            lines.append("")

    lines.insert(0, "")
    for mode, corner, check, base, bound in reversed(summary):
        lines.insert(0, "%-8s %-5s %-13s %10.3f %10.3f %9.3f" % (mode, corner, check, base, bound, bound - base))
    lines.insert(0, "%-8s %-5s %-13s %10s %10s %9s" % ("mode", "corner", "check", base_label, "bound", "change"))
    lines.insert(0, "WORST SLACK BY MODE, CORNER AND CHECK (ns)")
    for failure in failures:
        lines.append("FAIL: %s" % failure)
    lines.append("CROSSTALK BOUND %s" % ("FAIL" if failures else "PASS"))
    print("\n".join(lines))
    return 1 if failures else 0


# SWITCHING WINDOWS
def read_windows(path):
    if not os.path.isfile(path):
        stop("no window table %s" % path)
    periods = {}
    windows = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "clock" and len(fields) == 3:
                    periods[fields[1]] = float(fields[2])
                elif fields[0] == "net" and len(fields) == 5 and fields[2] == "constant" and fields[3:] == ["-", "-"]:
                    windows[fields[1]] = CONSTANT
                elif fields[0] == "net" and len(fields) == 5:
                    windows[fields[1]] = None if fields[2] == "-" else (fields[2], float(fields[3]), float(fields[4]))
                else:
                    stop("%s:%d: cannot parse the line" % (path, number))
            except ValueError:
                stop("%s:%d: cannot parse the line" % (path, number))
    for window in windows.values():
        if window and window != CONSTANT and window[0] not in periods:
            stop("%s: window in unknown clock %s" % (path, window[0]))
    if not windows:
        stop("%s: no nets" % path)
    return periods, windows


def overlap(first, second, periods):
    """Whether two nets can switch at once: never where one is held constant in the mode, always unless both lie in one clock and their windows, repeated every period, never meet."""
    if first == CONSTANT or second == CONSTANT:
        return False
    if first is None or second is None or first[0] != second[0]:
        return True
    period = periods[first[0]]
    if first[2] - first[1] >= period or second[2] - second[1] >= period:
        return True
    shift = math.floor((first[1] - second[1]) / period)
    for k in (shift - 1, shift, shift + 1, shift + 2):
        if second[1] + k * period <= first[2] and first[1] <= second[2] + k * period:
            return True
    return False


def command_windows(args):
    periods, windows = read_windows(args.windows)
    pins, names = read_pin_nets(args.spef)
    current = None
    section = None
    counts = collections.Counter()
    with open(args.spef) as source, open(args.late, "w") as late, open(args.early, "w") as early:
        for number, line in enumerate(source, 1):
            text = line.strip()
            late_line = early_line = line
            if text == "*NAME_MAP":
                section = "map"
            elif text.startswith("*D_NET"):
                current = text.split()[1]
                current = plain(names.get(current, current))
                if current not in windows:
                    stop("%s:%d: net %s has no row in the window table" % (args.spef, number, current))
                section = None
            elif text == "*CAP":
                section = "cap"
            elif text in ("*CONN", "*RES", "*END"):
                section = None
            elif section == "cap":
                fields = text.split()
                if len(fields) == 4:
                    nodes = [node_net(node, pins, names) for node in fields[1:3]]
                    other = nodes[1] if nodes[0] == current else nodes[0]
                    if other not in windows:
                        stop("%s:%d: net %s has no row in the window table" % (args.spef, number, other))
                    value = float(fields[3])
                    if overlap(windows[current], windows[other], periods):
                        factors = (2.0, 0.0)
                        counts["switching"] += value
                    else:
                        factors = (1.0, 1.0)
                        counts["quiet"] += value
                        if CONSTANT in (windows[current], windows[other]):
                            counts["constant"] += value
                    late_line = " ".join(fields[:3] + ["%.6g" % (value * factors[0])]) + "\n"
                    early_line = " ".join(fields[:3] + ["%.6g" % (value * factors[1])]) + "\n"
            late.write(late_line)
            early.write(early_line)
    total = counts["switching"] + counts["quiet"]
    if total <= 0:
        stop("%s: no coupling capacitance" % args.spef)
    print("windows: %.1f%% of the coupled capacitance can switch with its victim, %.1f%% cannot "
          "(%.1f%% beside a net held constant in the mode)" % (
              100 * counts["switching"] / total, 100 * counts["quiet"] / total, 100 * counts["constant"] / total))
    return 0


# SELF-TEST
def command_pick(args):
    """A register endpoint that holds setup under the bound, and the net at its data pin."""
    slacks, _ = read_table(args.table, [])
    pins, names = read_pin_nets(args.spef)
    by_pin = {}
    for node, net in pins.items():
        owner, _, pin = node.rpartition(":")
        by_pin[plain(names.get(owner, owner)) + "/" + pin] = net
    rows = sorted((row for row in slacks["bound"] if row["side"] == "max" and row["role"] == "setup"
                   and row["class"] == "register" and args.low <= row["slack"] <= args.high),
                  key=lambda row: row["slack"])
    for row in rows:
        net = by_pin.get(row["end"])
        if net:
            print("endpoint %s" % row["end"])
            print("net %s" % net)
            print("slack %.3f" % row["slack"])
            return 0
    print("pick: no register endpoint with setup between %.2f and %.2f ns under the bound" % (args.low, args.high))
    return 1


def command_judge(args):
    slacks, _ = read_table(args.table, [])
    found = [row for row in slacks["bound"] if row["side"] == "max" and row["end"] == args.endpoint]
    if not found:
        print("judge: no setup row for %s" % args.endpoint)
        return 1
    slack = min(row["slack"] for row in found)
    print("judge: %s setup %.3f ns under the bound with the inflated coupling" % (args.endpoint, slack))
    return 0 if slack < 0 else 1


# SELF-TEST INPUT
def command_inflate(args):
    """Copies a SPEF with every coupling of the named net, in its own section and its neighbours', scaled."""
    pins, names = read_pin_nets(args.spef)
    current = None
    section = None
    changed = 0
    with open(args.spef) as source, open(args.out, "w") as sink:
        for line in source:
            text = line.strip()
            if text == "*NAME_MAP":
                section = "map"
            elif text.startswith("*D_NET"):
                current = text.split()[1]
                section = None
            elif text == "*CAP":
                section = "cap"
            elif text in ("*CONN", "*RES", "*END"):
                section = None
            elif section == "cap":
                fields = text.split()
                if len(fields) == 4:
                    if args.net in (node_net(node, pins, names) for node in fields[1:3]):
                        fields[3] = "%.6g" % (float(fields[3]) * args.factor)
                        line = " ".join(fields) + "\n"
                        changed += 1
            sink.write(line)
    if not changed:
        print("inflate: no coupling of %s in %s" % (args.net, args.spef))
        return 1
    print("inflate: %d couplings of %s scaled by %g" % (changed, args.net, args.factor))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    coupling = commands.add_parser("coupling")
    coupling.add_argument("--spef", required=True)
    coupling.add_argument("--reference", required=True)
    coupling.add_argument("--def", dest="def_file", required=True)
    coupling.add_argument("--tolerance", type=float, default=0.02)
    coupling.add_argument("--top", type=int, default=10)
    coupling.add_argument("--trunk", type=float, default=0.02)
    coupling.add_argument("--floor-ff", type=float, default=0.05)
    timing = commands.add_parser("timing")
    timing.add_argument("--tables", required=True)
    timing.add_argument("--insertion", type=float, default=2.7)
    timing.add_argument("--skew", type=float, default=0.6)
    timing.add_argument("--signoff", default="")
    timing.add_argument("--apart", type=float, default=0.005)
    timing.add_argument("--modes", default=" ".join(MODES))
    timing.add_argument("--corners", default=" ".join(CORNERS))
    timing.add_argument("--clocks", default=" ".join(CLOCKS))
    inflate = commands.add_parser("inflate")
    inflate.add_argument("--spef", required=True)
    inflate.add_argument("--out", required=True)
    inflate.add_argument("--net", required=True)
    inflate.add_argument("--factor", type=float, required=True)
    windows = commands.add_parser("windows")
    windows.add_argument("--spef", required=True)
    windows.add_argument("--windows", required=True)
    windows.add_argument("--late", required=True)
    windows.add_argument("--early", required=True)
    pick = commands.add_parser("pick")
    pick.add_argument("--table", required=True)
    pick.add_argument("--spef", required=True)
    pick.add_argument("--low", type=float, default=0.2)
    pick.add_argument("--high", type=float, default=1.5)
    judge = commands.add_parser("judge")
    judge.add_argument("--table", required=True)
    judge.add_argument("--endpoint", required=True)
    args = parser.parse_args()
    try:
        return {"coupling": command_coupling, "timing": command_timing, "inflate": command_inflate,
                "windows": command_windows, "pick": command_pick, "judge": command_judge}[args.command](args)
    except CheckError as error:
        print("FAIL: %s" % error)
        print("CROSSTALK %s FAIL" % args.command.upper())
        return 1


if __name__ == "__main__":
    sys.exit(main())
