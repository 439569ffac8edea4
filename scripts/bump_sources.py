#!/usr/bin/env python3
"""Bump array of the tile as power.sources for the sign-off IR analysis.

    scripts/bump_sources.py build/layout/ldpc_tile_final.def -o build/layout/bump_sources.toml

The bumps of each rail stand on every sixth M9 strap of their net, every
--pitch microns along it, and the VSS array is shifted by half a pitch in
both directions. A bump is modelled as feed points every --step microns
along the strap under its pad, since the pad, not one point, contacts the
strap. The script takes the strap pitch from the DEF and puts a bump on
every strap that the bump pitch reaches: with the default pitch of
43.2 um and straps every 7.2 um, every sixth strap, so that every bump lands
on a strap of its own net and neighbouring VDD and VSS bumps stand about
29 um apart.
"""

import argparse
import sys

LAYER = "M9"
NETS = ("VDD", "VSS")


class InputError(Exception):
    pass


def read_def(path):
    """Die box and the M9 stripes {net: [(x0, y0, x1, y1)]} in microns."""
    units = None
    die = None
    stripes = {net: [] for net in NETS}
    section = False
    net = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise InputError(f"{path}: cannot read '{line.strip()}'")
                die = numbers
            elif words[:1] == ["SPECIALNETS"]:
                section = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif section:
                statement.extend(words)
                if statement and statement[-1] == ";":
                    if statement[0] != "-" or len(statement) < 2:
                        raise InputError(f"{path}: cannot read special net '{' '.join(statement[:8])}'")
                    net = statement[1]
                    if net in stripes:
                        stripes[net].extend(net_stripes(statement, path))
                    statement = []
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if not section:
        raise InputError(f"{path}: no SPECIALNETS")
    scaled = {}
    for name, boxes in stripes.items():
        if not boxes:
            raise InputError(f"{path}: no {LAYER} stripes on {name}")
        scaled[name] = [tuple(value / units for value in box) for box in boxes]
    return [value / units for value in die], scaled


def net_stripes(words, path):
    """Straight M9 wires of one special net: ROUTED/NEW LAYER WIDTH ... ( x y ) ( x y )."""
    boxes = []
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words) \
                and words[index + 1] == LAYER:
            width = float(words[index + 2])
            points = []
            cursor = index + 3
            while cursor < len(words) and words[cursor] not in ("NEW", ";"):
                if words[cursor] == "(":
                    x, y = words[cursor + 1], words[cursor + 2]
                    if words[cursor + 3] != ")":
                        raise InputError(f"{path}: cannot read a point of a {LAYER} wire")
                    last = points[-1] if points else (None, None)
                    points.append((float(last[0] if x == "*" else x), float(last[1] if y == "*" else y)))
                    cursor += 4
                else:
                    cursor += 1
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                half = width / 2
                if x0 == x1:
                    boxes.append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
                elif y0 == y1:
                    boxes.append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
            index = cursor
        else:
            index += 1
    return boxes


def bumps(stripes, pitch, shift):
    """Centres of one rail's bumps: stripes upright (x, y0, y1) sorted by x."""
    columns = sorted(((x0 + x1) / 2, y0, y1) for x0, y0, x1, y1 in stripes)
    strap_pitch = columns[1][0] - columns[0][0] if len(columns) > 1 else pitch
    every = max(1, round(pitch / strap_pitch))
    first = every // 2 if shift else 0
    centres = []
    for x, y0, y1 in columns[first::every]:
        y = y0 + (pitch if shift else pitch / 2)
        while y <= y1 - pitch / 4:
            centres.append((x, y, y0, y1))
            y += pitch
    return centres, strap_pitch, every


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=43.2, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size, um")
    parser.add_argument("--step", type=float, default=2.0, help="feed point spacing under a pad, um")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    try:
        die, stripes = read_def(args.def_file)
        for net, boxes in stripes.items():
            if any(x1 - x0 > y1 - y0 for x0, y0, x1, y1 in boxes):
                raise InputError(f"{net} has {LAYER} stripes that do not run upright")
    except (InputError, OSError, ValueError) as error:
        print(f"bump_sources: FAIL: {error}", file=sys.stderr)
        return 2

    lines = [
        f"# Generated by scripts/bump_sources.py from {args.def_file}:",
        f"# {LAYER} bumps of {args.pad:g} um, {args.pitch:g} um apart on each rail, "
        f"feed points every {args.step:g} um under each pad",
        "[power]",
    ]
    for shift, net in enumerate(NETS):
        centres, strap_pitch, every = bumps(stripes[net], args.pitch, shift)
        points = []
        for x, y, y0, y1 in centres:
            offset = -args.pad / 2
            while offset <= args.pad / 2 + 1e-9:
                if y0 <= y + offset <= y1:
                    points.append(f'["{LAYER}", {x:.3f}, {y + offset:.3f}]')
                offset += args.step
        print(f"bump_sources: {net}: {len(centres)} bumps on every {every} of its "
              f"{strap_pitch:g} um straps, {len(points)} feed points", file=sys.stderr)
        lines.append(f"sources.{net} = [")
        lines.extend(f"  {point}," for point in points)
        lines.append("]")

    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
