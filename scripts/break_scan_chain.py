#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def read_report(path):
    chains = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 5 and fields[0].isdigit():
                first, last = (name.replace("\\", "") for name in fields[3:5])
                chains[int(fields[0])] = (first, last)
    return chains


def find_flops(text):
    flops = {}
    for match in FLOP.finditer(text):
        name = match.group(1).lstrip("\\")
        flops[name] = match
    return flops


def pin_net(match, pin):
    found = re.search(r"\." + pin + r"\(\s*([^()]*?)\s*\)", match.group(2))
    if not found:
        sys.exit(f"flop {match.group(1)} has no pin {pin}")
    return found.group(1)


# The space ends an escaped name such as \u_link.port_full
def rewire(text, match, pin, net):
    body = re.sub(r"(\." + pin + r"\()\s*[^()]*?\s*(\))",
                  lambda m: m.group(1) + net + " " + m.group(2), match.group(2), count=1)
    return text[:match.start(2)] + body + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--mode", choices=["tie", "cross", "short"], required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--other", type=int, default=None)
    args = parser.parse_args()

    chains = read_report(args.report)
    if args.chain not in chains:
        sys.exit(f"chain {args.chain} is not in {args.report}")
    text = open(args.netlist).read()
    flops = find_flops(text)
    first, last = chains[args.chain]
    for name in (first, last):
        if name not in flops:
            sys.exit(f"flop {name} of chain {args.chain} is not in {args.netlist}")

    # TIE: the last flop's scan input is held low, which breaks the chain before it
    if args.mode == "tie":
        target, net = last, "1'b0"

    # CROSS: the first flop takes the first flop of another chain
    elif args.mode == "cross":
        if args.other not in chains or chains[args.other][0] not in flops:
            sys.exit(f"no first flop for chain {args.other}")
        target, net = first, pin_net(flops[chains[args.other][0]], "Q")

    # SHORT: the last flop takes the first, which leaves two flops in the chain
    else:
        target, net = last, pin_net(flops[first], "Q")

    before = pin_net(flops[target], "SCD")
    text = rewire(text, flops[target], "SCD", net)
    with open(args.output, "w") as output:
        output.write(text)
    print(f"{args.mode}: {target} SCD {before} -> {net}")


if __name__ == "__main__":
    main()
