#!/usr/bin/env python3
"""Area share of hold repair cells (named hold*, or delay cells HB*) in a DEF.

    scripts/check_hold_buffers.py build/layout/ldpc_tile_final.def [--lef CELLS.lef ...] [--max-percent 7]

Areas come from the cells' LEF, by default the kit's. Fill, decap, taps and
memories are left out of the cell area.
"""

import argparse
import os
import re
import sys
from pathlib import Path

from def_components import InputError, def_components

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^fakeram")
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_CELL = re.compile(r"^HB\d")


def lef_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    if len(words) != 5 or words[2] != "BY":
                        raise InputError(f"{path}: cannot read '{line.strip()}' of {name}")
                    areas[name] = float(words[1]) * float(words[3])
                elif name and words == ["END", name]:
                    name = None
    if not areas:
        raise InputError("no cell sizes in " + ", ".join(map(str, paths)))
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", type=Path)
    parser.add_argument("--max-percent", type=float, default=7.0)
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
        lefs = [lef_dir / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]

    try:
        areas = lef_areas(lefs)
        components = def_components(args.def_file)
        total = 0.0
        named = 0.0
        delay = 0.0
        counts = {"named": 0, "delay": 0}
        for instance, master in components:
            if MACRO.match(master) or PHYSICAL.match(master):
                continue
            if master not in areas:
                raise InputError(f"{master} of {instance} is in no LEF given")
            area = areas[master]
            total += area
            if DELAY_CELL.match(master):
                delay += area
                counts["delay"] += 1
            elif HOLD_NAME.match(instance):
                named += area
                counts["named"] += 1
        if total == 0.0:
            raise InputError(f"{args.def_file}: no standard cells")
    except (InputError, OSError, ValueError) as error:
        print(f"check_hold_buffers: FAIL: {error}")
        return 2

    share = 100.0 * (named + delay) / total
    passed = share < args.max_percent
    print(f"check_hold_buffers: {counts['named']} hold buffers, {named:.1f} um2")
    print(f"check_hold_buffers: {counts['delay']} delay cells, {delay:.1f} um2")
    print(f"check_hold_buffers: {share:.2f}% of {total:.1f} um2 cell area, limit under "
          f"{args.max_percent:g}%: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
