#!/usr/bin/env python3
"""Job file of eqcheck for the tile: the netlist in/netlist.v against the reference in/ref.v."""

import argparse
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--findings", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # An x of the reference (a read past the end of a vector, an undriven
    # net) may be any value in the netlist, so the findings decide golden_x.
    kinds = set()
    with open(args.findings) as handle:
        for line in handle:
            fields = line.split()
            if fields and not line.startswith("#"):
                kinds.add(fields[0])
    if "stop" in kinds:
        raise SystemExit("the reference was not written: " + args.findings)
    open_values = kinds & {"x", "undriven", "full_case", "parallel_case", "z"}
    golden_x = "dont_care" if open_values else "free"

    libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'ldpc_tile'",
        "verilog_design2_top: 'ldpc_tile'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['clk', 'ring_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
    ]
    with open(args.output, "w") as handle:
        handle.write(f"# findings: {' '.join(sorted(kinds)) or 'none'}\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
