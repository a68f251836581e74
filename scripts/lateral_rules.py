#!/usr/bin/env python3
import argparse
import re
import sys

# The kit's rules give coupling only at the minimum spacing. At every wider
# spacing the neighbour's share is folded into the fringe to ground, which grows
# from its isolated value as the neighbour comes closer. This copy moves that
# growth, the fringe less its value at the table's widest spacing, to coupling,
# so that each wire's total stays as it was.
TABLE = re.compile(r"^Metal \d+ (OVER|UNDER|DIAGUNDER|OVER \d+ UNDER)\b")
ROW = re.compile(r"^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s*$")


def convert(lines):
    out = []
    moved = 0
    table = []
    inside = False

    def flush():
        nonlocal moved
        if not table:
            return
        widest = max(table, key=lambda row: row[0])
        floor = widest[2]
        for distance, coupling, fringe, resistance in table:
            if inside and distance > 0 and coupling == 0 and fringe > floor:
                coupling, fringe = fringe - floor, floor
                moved += 1
            out.append("%g %g %g %g" % (distance, coupling, fringe, resistance))
        table.clear()

    for line in lines:
        match = ROW.match(line)
        if match and inside is not None:
            table.append(tuple(float(value) for value in match.groups()))
            continue
        flush()
        if line.startswith("Metal "):
            inside = bool(TABLE.match(line))
        out.append(line.rstrip("\n"))
    flush()
    return out, moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = open(args.rules).read().split("\n")
    out, moved = convert(lines)
    if moved == 0:
        print("lateral-rules: FAIL: no fringe moved to coupling in %s" % args.rules)
        return 1
    with open(args.out, "w") as sink:
        sink.write("\n".join(out))
    print("lateral-rules: %d table rows carry coupling at spacings over the minimum" % moved)
    return 0


if __name__ == "__main__":
    sys.exit(main())
