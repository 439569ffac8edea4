#!/usr/bin/env python3
"""Hold a placed DEF and the layout flow's settings to the floorplan targets."""

import argparse
import glob
import os
import re
import sys

START_UTILIZATION = 60.0
# Scan flops, taps and repair buffers come on top of the starting figure.
UTILIZATION_BAND = (57.0, 70.0)
KEEP_OUT_UM = 2.0
TOP_SIGNAL_LAYER = 7
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
MACRO_COUNT = 46


class CheckError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(
                r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if not size or not kind:
                raise CheckError(f"{path}: macro {name} has no SIZE or CLASS")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            classes[name] = kind.group(1)
    return sizes, classes


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;",
                    text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
            text, re.M):
        x, y, _, count_x, count_y, step_x, _ = match.groups()
        rows.append((int(x) / scale, int(y) / scale,
                     (int(x) + int(count_x) * int(step_x)) / scale))
    if not rows:
        raise CheckError(f"{path}: no ROW statements")

    count, body = section(text, "COMPONENTS")
    components = []
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(
            r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            entry, re.S)
        if not match:
            raise CheckError(f"{path}: unplaced or unparsed component: {entry[:80]}")
        name, master, _, x, y, orient = match.groups()
        components.append((name, master, int(x) / scale, int(y) / scale, orient))
    if len(components) != count:
        raise CheckError(f"{path}: COMPONENTS declares {count}, found {len(components)}")

    count, body = section(text, "PINS")
    pins = []
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not name:
            raise CheckError(f"{path}: unparsed pin: {entry[:80]}")
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        if not place:
            raise CheckError(f"{path}: pin {name.group(1)} is not placed")
        pins.append((name.group(1), int(place.group(2)) / scale, int(place.group(3)) / scale))

    blockages = []
    match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.M | re.S)
    if match:
        for entry in match.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if not rect:
                raise CheckError(f"{path}: unparsed placement blockage: {entry.strip()[:80]}")
            blockages.append([int(value) / scale for value in rect.groups()])
    return die, rows, components, pins, blockages


def footprint(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def check_layout(def_path, lef_paths, failures):
    sizes, classes = read_lef_sizes(lef_paths)
    die, rows, components, pins, blockages = read_def(def_path)

    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows))
    row_height = min(sizes[master][1] for master, kind in classes.items() if kind.startswith("CORE"))
    core = (core[0], core[1], core[2], core[3] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    used = 0.0
    macros = []
    for component in components:
        master = component[1]
        if master not in sizes:
            raise CheckError(f"{def_path}: {component[0]} is a {master}, which no LEF has")
        kind = classes[master]
        if kind.startswith("CORE SPACER") or master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
        if kind.startswith("BLOCK"):
            macros.append(component)

    utilization = 100.0 * used / core_area
    low, high = UTILIZATION_BAND
    print(f"utilization: {utilization:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core "
          f"(started at {START_UTILIZATION:.0f}%)")
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.1f}% outside {low:.0f} to {high:.0f}%")

    if len(macros) != MACRO_COUNT:
        failures.append(f"{len(macros)} macros placed, {MACRO_COUNT} expected")
    for macro in macros:
        if macro[4] not in MACRO_ORIENTATIONS:
            failures.append(f"macro {macro[0]} has orientation {macro[4]}, only R0 and MY are allowed")

    # Keep-outs: a placement blockage over every macro's pin channel, and no
    # row within the keep-out distance of a macro
    for macro in macros:
        left, bottom, right, top = footprint(macro, sizes)
        pin_x = right if macro[4] == "FN" else left
        covered = any(block[1] < top and block[3] > bottom
                      and (abs(block[0] - pin_x) < 0.01 or abs(block[2] - pin_x) < 0.01)
                      for block in blockages)
        if not covered:
            failures.append(f"macro {macro[0]} has no placement blockage along its pin edge")
        for row in rows:
            row_bottom, row_top = row[1], row[1] + row_height
            if (row[0] < right + KEEP_OUT_UM - 0.001 and row[2] > left - KEEP_OUT_UM + 0.001
                    and row_bottom < top + KEEP_OUT_UM - 0.001 and row_top > bottom - KEEP_OUT_UM + 0.001):
                failures.append(f"a row at y {row_bottom:.3f} comes within {KEEP_OUT_UM} um of {macro[0]}")
                break

    # Pin sides
    if not pins:
        raise CheckError(f"{def_path}: no signal pins")
    for name, x, y in pins:
        base = name.split("[")[0]
        if base.startswith("in_"):
            side, ok = "west", abs(x - die[0]) < 0.5
        elif base.startswith("out_"):
            side, ok = "east", abs(x - die[2]) < 0.5
        else:
            side, ok = "north", abs(y - die[3]) < 0.5
        if not ok:
            failures.append(f"pin {name} at ({x:.3f}, {y:.3f}) is not on the {side} edge")
    print(f"layout: {len(components)} components, {len(macros)} macros, {len(pins)} pins, "
          f"{len(blockages)} placement blockages")


def check_flow_layers(flow_dir, failures):
    scripts = sorted(glob.glob(os.path.join(flow_dir, "**", "*.tcl"), recursive=True))
    scripts += sorted(glob.glob(os.path.join(flow_dir, "..", "lib", "*.tcl")))
    if not scripts:
        raise CheckError(f"{flow_dir}: no flow scripts")
    variables = {}
    calls = []
    for path in scripts:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#")[0]
                match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
                if match:
                    variables[match.group(1)] = match.group(2)
                if "set_routing_layers" in line:
                    calls.append((path, number, line))
                for option in ("-max_routing_layer", "MAX_ROUTING_LAYER"):
                    if option in line:
                        calls.append((path, number, line))
    if not calls:
        raise CheckError(f"{flow_dir}: no set_routing_layers in the flow")
    for path, number, line in calls:
        ranges = re.findall(r"-(signal|clock)\s+(\S+)", line)
        if not ranges:
            raise CheckError(f"{path}:{number}: unparsed routing layer setting")
        for kind, value in ranges:
            reference = re.fullmatch(r"\$(?:::)?(\w+)", value)
            if reference:
                if reference.group(1) not in variables:
                    raise CheckError(f"{path}:{number}: {value} is never set")
                value = variables[reference.group(1)]
            layers = re.fullmatch(r"M(\d)-M(\d)", value)
            if not layers:
                raise CheckError(f"{path}:{number}: unparsed layer range {value}")
            if int(layers.group(2)) > TOP_SIGNAL_LAYER:
                failures.append(f"{path}:{number}: {kind} routing reaches M{layers.group(2)}, "
                                f"above M{TOP_SIGNAL_LAYER}")
            print(f"routing layers: {kind} {value} ({os.path.basename(path)}:{number})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--flow", required=True, help="the design's layout script folder")
    parser.add_argument("--lef", action="append",
                        help="LEF files; default the ASAP7 platform's cells and the fakeram macros")
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_[RL]*_1x_220121a.lef")))
        lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_SL_1x_220121a.lef")))
        lefs += [os.path.join(platform, "fakeram7_64x256.lef"), os.path.join(platform, "fakeram_256x64.lef")]
    failures = []
    try:
        for path in lefs + [arguments.def_path]:
            if not os.path.isfile(path):
                raise CheckError(f"{path}: missing")
        check_layout(arguments.def_path, lefs, failures)
        check_flow_layers(arguments.flow, failures)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"check_floorplan: ERROR {error}")
        return 2
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    if failures:
        print(f"check_floorplan: {len(failures)} misses")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
