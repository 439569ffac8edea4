#!/usr/bin/env python3
"""Share of SLVT cells in a DEF or flat netlist, fill, decap, taps and memories aside.

    scripts/check_vt_share.py build/layout/ldpc_tile_final.def [--max-percent 25]
"""

import argparse
import re
import sys
from collections import Counter

from def_components import InputError, def_components

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^fakeram")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def def_masters(path):
    """Masters of a DEF's COMPONENTS."""
    return [master for _, master in def_components(path)]


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def verilog_masters(path):
    masters = []
    modules = 0
    with open(path) as handle:
        for line in handle:
            if re.match(r"^\s*module\b", line):
                modules += 1
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.append(match.group(1))
    if modules != 1:
        raise InputError(f"{path}: expected one flat module, found {modules}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="DEF or flat Verilog netlist")
    parser.add_argument("--max-percent", type=float, default=25.0)
    args = parser.parse_args()

    try:
        if args.layout.endswith(".def"):
            masters = def_masters(args.layout)
        elif args.layout.endswith(".v"):
            masters = verilog_masters(args.layout)
        else:
            raise InputError(f"{args.layout}: neither .def nor .v")
        counts = Counter()
        for master in masters:
            if MACRO.match(master):
                continue
            match = KIT_CELL.match(master)
            if not match:
                raise InputError(f"{args.layout}: {master} is neither a kit cell nor a memory")
            if PHYSICAL.match(match.group(1)):
                continue
            counts[FLAVOURS[match.group(2)]] += 1
        total = sum(counts.values())
        if total == 0:
            raise InputError(f"{args.layout}: no standard cells")
    except (InputError, OSError) as error:
        print(f"check_vt_share: FAIL: {error}")
        return 2

    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"check_vt_share: {flavour:5s} {counts[flavour]:7d}  {100.0 * counts[flavour] / total:5.1f}%")
    share = 100.0 * counts["SLVT"] / total
    passed = share <= args.max_percent
    print(f"check_vt_share: SLVT {share:.1f}% of {total} cells, limit {args.max_percent:g}%: "
          f"{'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
