"""Writes the sign-off feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pitch", type=float, default=100.0, help="chip TopMetal2 strap pitch of one net, um")
parser.add_argument("--layer", default="TopMetal1")
args = parser.parse_args()

text = open(args.def_file).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
if not special:
    sys.exit("power_sources: no SPECIALNETS section in " + args.def_file)

# STRAPS BY NET
straps = {}
for block in re.split(r"\n\s*- ", special.group(1)):
    net = block.split()[0] if block.split() else ""
    if net not in ("VDD", "VSS"):
        continue
    pattern = r"%s (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % re.escape(args.layer)
    for width, x1, y1, x2, y2 in re.findall(pattern, block):
        if x1 != x2:
            continue
        straps.setdefault(net, []).append((int(x1) / units, int(y1) / units, int(y2) / units))

# FEED POINTS
# The chip's VDD and VSS straps alternate, each net at the given pitch, the first
# VDD strap half a pitch above the bottom of the block's straps.
offsets = {"VDD": 0.5 * args.pitch, "VSS": args.pitch}
lines = ["# Made by scripts/power_sources.py from the final DEF; do not edit.", "[power]"]
for net in ("VDD", "VSS"):
    if not straps.get(net):
        sys.exit("power_sources: no %s straps on %s in %s" % (net, args.layer, args.def_file))
    points = []
    for x, bottom, top in sorted(straps[net]):
        y = bottom + offsets[net]
        while y < top:
            points.append('["%s", %.2f, %.2f]' % (args.layer, x, y))
            y += args.pitch
    lines.append("sources.%s = [%s]" % (net, ", ".join(points)))
    print("%s: %d straps, %d feed points" % (net, len(straps[net]), len(points)))

with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
