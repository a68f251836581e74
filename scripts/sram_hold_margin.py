#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

MACROS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
          "RM_IHPSG13_2P_256x32_c2_bm_bist")
VIEWS = {"fast": ("fast_1p32V_m55C", -55.0), "typ": ("typ_1p20V_25C", 25.0),
         "slow": ("slow_1p08V_125C", 125.0)}
CELL_FAST_TEMPERATURE = -40.0


def hold_tables(path):
    """Every hold_rising table of each input pin: {pin: [values, ...]}."""
    text = open(path).read()
    tables = {}
    starts = list(re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z_0-9:\[\]]+)"?\s*\)\s*\{', text))
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        for timing in re.finditer(r'timing_type\s*:\s*hold_rising\s*;', body):
            rest = body[timing.end():]
            following = rest.find("timing()")
            if following >= 0:
                rest = rest[:following]
            for kind in ("rise_constraint", "fall_constraint"):
                match = re.search(kind + r'\([^)]*\)\s*\{.*?values\s*\((.*?)\)\s*;', rest, re.S)
                if not match:
                    raise SystemExit(f"{path}: {start.group(1)} has a hold_rising arc without {kind}")
                values = [float(v) for v in re.findall(r'-?\d+\.\d+', match.group(1))]
                if len(values) != 49:
                    raise SystemExit(f"{path}: {start.group(1)} {kind} has {len(values)} values, not 7 x 7")
                tables.setdefault(start.group(1), []).append(values)
    if not tables:
        raise SystemExit(f"{path}: no hold_rising table found")
    return tables


def main():
    parser = argparse.ArgumentParser(description="Hold margin of the SRAM inputs for the fast view's temperature")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    args = parser.parse_args()

    share = (CELL_FAST_TEMPERATURE - VIEWS["fast"][1]) / (VIEWS["typ"][1] - VIEWS["fast"][1])
    print(f"{'macro':34} {'pin':18} {'fast':>7} {'typ':>7} {'slow':>7} {'growth':>7} {'share':>7}")
    largest = 0.0
    for macro in MACROS:
        views = {name: hold_tables(os.path.join(args.lib_dir, f"{macro}_{suffix}.lib"))
                 for name, (suffix, _) in VIEWS.items()}
        for pin in sorted(views["fast"]):
            if any(pin not in views[name] or len(views[name][pin]) != len(views["fast"][pin]) for name in views):
                raise SystemExit(f"{macro}: {pin} has different hold arcs in its views")
            growth = max(typ - fast for fast_table, typ_table in zip(views["fast"][pin], views["typ"][pin])
                         for fast, typ in zip(fast_table, typ_table))
            worst = {name: max(max(table) for table in views[name][pin]) for name in views}
            largest = max(largest, growth * share)
            print(f"{macro:34} {pin:18} {worst['fast']:7.3f} {worst['typ']:7.3f} {worst['slow']:7.3f} "
                  f"{growth:7.3f} {growth * share:7.3f}")
    margin = math.ceil(largest * 100 - 1e-9) / 100
    print(f"largest growth over {CELL_FAST_TEMPERATURE - VIEWS['fast'][1]:.0f} C of the "
          f"{VIEWS['typ'][1] - VIEWS['fast'][1]:.0f} C from the fast to the typical view: {largest:.3f} ns")
    print(f"SRAM hold margin: {margin:.2f} ns")


if __name__ == "__main__":
    sys.exit(main())
