#!/usr/bin/env python3
"""Registers, memory writes and clock gates of ldpc_tile that a reset reaches combinationally."""

import argparse
import collections
import json
import re
import sys

FLOP_TYPES = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
    "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr",
}
BITWISE_TYPES = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$bwmux"}
MACRO_TYPES = {"fakeram7_64x256", "fakeram_256x64"}
GATE_TYPE = "ICGx1_ASAP7_75t_R"


def load(path):
    with open(path) as handle:
        design = json.load(handle)
    return design["modules"]["ldpc_tile"]


def net_bits(module, name):
    return [b for b in module["netnames"][name]["bits"] if isinstance(b, int)]


def bit_names(module):
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[0].startswith("$"), item[0].count("$"), len(item[0]))):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = f"{name}[{index}]" if len(net["bits"]) > 1 else name
    return names


def is_sequential(cell):
    kind = cell["type"]
    if kind in FLOP_TYPES or kind in MACRO_TYPES or kind == GATE_TYPE:
        return True
    if kind in ("$memwr_v2", "$meminit_v2", "$mem_v2"):
        return True
    if kind == "$memrd_v2":
        return int(cell["parameters"]["CLK_ENABLE"], 2) != 0
    return False


def forward_edges(cell):
    """Yield (input bit, output bit) pairs of a combinational cell."""
    kind = cell["type"]
    conn = cell["connections"]
    outputs = [p for p, d in cell["port_directions"].items() if d == "output"]
    inputs = [p for p, d in cell["port_directions"].items() if d == "input"]
    if kind == "$memrd_v2":
        # async read: the stored words are state, only the address and enable are logic
        inputs = ["ADDR", "EN"]
    y = conn.get("Y", [])
    if kind in BITWISE_TYPES and all(len(conn[p]) == len(y) for p in inputs if p != "S"):
        for port in inputs:
            for index, bit in enumerate(conn[port]):
                if port == "S":
                    for out in y:
                        yield bit, out
                else:
                    yield bit, y[index]
        return
    if kind == "$mux" and len(conn["A"]) == len(y) == len(conn["B"]):
        for index, out in enumerate(y):
            yield conn["A"][index], out
            yield conn["B"][index], out
            yield conn["S"][0], out
        return
    if kind == "$pmux":
        width = len(y)
        for index, out in enumerate(y):
            yield conn["A"][index], out
            for case in range(len(conn["S"])):
                yield conn["B"][case * width + index], out
                yield conn["S"][case], out
        return
    for port in inputs:
        for bit in conn[port]:
            for out_port in outputs:
                for out in conn[out_port]:
                    yield bit, out


def tainted_bits(module, sources):
    fanout = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        if is_sequential(cell):
            continue
        for bit, out in forward_edges(cell):
            if isinstance(bit, int) and isinstance(out, int):
                fanout[bit].append((out, name))
    parent = {bit: None for bit in sources}
    queue = collections.deque(sources)
    while queue:
        bit = queue.popleft()
        for out, name in fanout[bit]:
            if out not in parent:
                parent[out] = (bit, name)
                queue.append(out)
    return parent


def const(bit):
    return bit if bit in ("0", "1") else "x"


def extend(bits, width, signed):
    bits = list(bits)[:width]
    pad = bits[-1] if signed and bits else "0"
    return bits + [pad] * (width - len(bits))


def evaluate(cell, value):
    """Three-valued output bits of a combinational cell, or None if not modelled."""
    kind = cell["type"]
    conn = cell["connections"]
    params = cell["parameters"]
    get = lambda port: [value.get(b, "x") if isinstance(b, int) else const(b) for b in conn[port]]
    y_width = len(conn.get("Y", []))
    signed = lambda port: int(params.get(port + "_SIGNED", "0"), 2) == 1
    reduce_or = lambda bits: "1" if "1" in bits else ("0" if all(b == "0" for b in bits) else "x")
    reduce_and = lambda bits: "0" if "0" in bits else ("1" if all(b == "1" for b in bits) else "x")
    invert = {"0": "1", "1": "0", "x": "x"}
    if kind in ("$not", "$pos"):
        a = extend(get("A"), y_width, signed("A"))
        return [invert[b] for b in a] if kind == "$not" else a
    if kind in ("$and", "$or", "$xor", "$xnor"):
        a = extend(get("A"), y_width, signed("A"))
        b = extend(get("B"), y_width, signed("B"))
        out = []
        for p, q in zip(a, b):
            if kind == "$and":
                out.append(reduce_and([p, q]))
            elif kind == "$or":
                out.append(reduce_or([p, q]))
            elif "x" in (p, q):
                out.append("x")
            else:
                bit = "1" if p != q else "0"
                out.append(bit if kind == "$xor" else invert[bit])
        return out
    if kind == "$mux":
        a, b, sel = get("A"), get("B"), get("S")[0]
        if sel == "0":
            return a
        if sel == "1":
            return b
        return [p if p == q else "x" for p, q in zip(a, b)]
    if kind == "$pmux":
        a, b, sel = get("A"), get("B"), get("S")
        if all(s == "0" for s in sel):
            return a
        if sel.count("1") == 1 and "x" not in sel:
            index = sel.index("1")
            return b[index * y_width:(index + 1) * y_width]
        return ["x"] * y_width
    rest = ["0"] * (y_width - 1)
    if kind in ("$reduce_or", "$reduce_bool"):
        return [reduce_or(get("A"))] + rest
    if kind == "$reduce_and":
        return [reduce_and(get("A"))] + rest
    if kind == "$logic_not":
        return [invert[reduce_or(get("A"))]] + rest
    if kind in ("$logic_and", "$logic_or"):
        a, b = reduce_or(get("A")), reduce_or(get("B"))
        return [reduce_and([a, b]) if kind == "$logic_and" else reduce_or([a, b])] + rest
    if kind in ("$eq", "$ne"):
        width = max(len(conn["A"]), len(conn["B"]))
        a = extend(get("A"), width, signed("A"))
        b = extend(get("B"), width, signed("B"))
        if any("x" not in (p, q) and p != q for p, q in zip(a, b)):
            equal = "0"
        elif all("x" not in (p, q) for p, q in zip(a, b)):
            equal = "1"
        else:
            equal = "x"
        return [equal if kind == "$eq" else invert[equal]] + rest
    return None


def reset_values(module, parent, seeds):
    """Values in the reset cone with rst high and every other input unknown."""
    value = dict(seeds)
    cells = module["cells"]
    drivers = {}
    for name, cell in cells.items():
        if is_sequential(cell):
            continue
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if bit in parent and bit not in seeds:
                        drivers.setdefault(name, []).append(bit)
    changed = True
    while changed:
        changed = False
        for name in drivers:
            cell = cells[name]
            out = evaluate(cell, value)
            if out is None:
                continue
            port = next(p for p, d in cell["port_directions"].items() if d == "output")
            for bit, new in zip(cell["connections"][port], out):
                if isinstance(bit, int) and new != "x" and value.get(bit, "x") != new:
                    value[bit] = new
                    changed = True
    return value


def show(bits, value):
    text = "".join(value.get(b, "x") if isinstance(b, int) else const(b) for b in reversed(bits))
    return text if len(set(text)) > 1 or len(text) == 1 else f"{len(text)}x{text[0]}"


def path_to(parent, bit, names, cells):
    steps = []
    while parent.get(bit) is not None:
        bit, name = parent[bit]
        src = cells[name]["attributes"].get("src", "")
        steps.append(f"{names.get(bit, bit)} ({src})" if src else names.get(bit, str(bit)))
    return list(reversed(steps))


def hits(cell, ports, parent):
    found = {}
    for port in ports:
        bits = [b for b in cell["connections"].get(port, []) if isinstance(b, int) and b in parent]
        if bits:
            found[port] = bits
    return found


def cell_label(name, cell):
    kind = cell["type"]
    if kind.startswith("$mem"):
        return cell["parameters"]["MEMID"].lstrip("\\")
    return name


def q_name(cell, names):
    bits = [b for b in cell["connections"].get("Q", []) if isinstance(b, int)]
    if not bits:
        return ""
    return re.sub(r"\[\d+\]$", "", names.get(bits[0], str(bits[0])))


def has_reset(cell):
    return any(p in cell["connections"] for p in ("SRST", "ARST", "SET", "CLR", "AD"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--reset-net", action="append",
                        help="seed net, repeatable (default: rst and u_rst_sync.stable)")
    parser.add_argument("--paths", action="store_true")
    args = parser.parse_args()

    module = load(args.netlist)
    names = bit_names(module)
    cells = module["cells"]
    # Optimization folds the inverter into its loads, which then read the
    # synchronizer flop itself, so both nets seed the walk.
    seeds = args.reset_net or ["rst", "u_rst_sync.stable"]
    seeds = [seed for seed in seeds if seed in module["netnames"]]
    if not seeds:
        sys.exit("no reset net found")
    sources = []
    for seed in seeds:
        sources += net_bits(module, seed)
    parent = tainted_bits(module, sources)
    seed_values = {}
    for seed in seeds:
        level = "0" if seed.endswith("stable") else "1"
        for bit in net_bits(module, seed):
            seed_values[bit] = level
    value = reset_values(module, parent, seed_values)

    # Clock gates and what they clock
    gclk_owner = {}
    for name, cell in cells.items():
        if cell["type"] == GATE_TYPE:
            for bit in cell["connections"]["GCLK"]:
                gclk_owner[bit] = name
    clocked = collections.defaultdict(list)
    for name, cell in cells.items():
        clk = cell["connections"].get("CLK", [])
        if cell["type"] != GATE_TYPE and clk and clk[0] in gclk_owner:
            clocked[gclk_owner[clk[0]]].append(name)

    counts = collections.Counter()
    report = collections.defaultdict(list)

    for name, cell in sorted(cells.items()):
        kind = cell["type"]
        src = cell["attributes"].get("src", "")
        if kind in FLOP_TYPES:
            counts["flops"] += 1
            found = hits(cell, ("D", "EN"), parent)
            reset_hit = hits(cell, ("SRST", "ARST"), parent)
            if not has_reset(cell):
                counts["flops without reset"] += 1
                if found:
                    report["flop"].append((q_name(cell, names), kind, len(cell["connections"]["Q"]), sorted(found), src, name, found))
            elif found and not reset_hit:
                report["flop, reset not from rst"].append((q_name(cell, names), kind, len(cell["connections"]["Q"]), sorted(found), src, name, found))
            elif kind == "$sdffce" and found:
                report["flop, reset gated by enable"].append((q_name(cell, names), kind, len(cell["connections"]["Q"]), sorted(found), src, name, found))
        elif kind == "$memwr_v2":
            counts["array write ports"] += 1
            found = hits(cell, ("EN", "ADDR", "DATA"), parent)
            if found:
                report["array write"].append((cell_label(name, cell), kind, int(cell["parameters"]["WIDTH"], 2), sorted(found), src, name, found))
        elif kind == "$memrd_v2" and int(cell["parameters"]["CLK_ENABLE"], 2):
            counts["clocked array read ports"] += 1
            found = hits(cell, ("EN", "ADDR"), parent)
            if found:
                report["array read"].append((cell_label(name, cell), kind, int(cell["parameters"]["WIDTH"], 2), sorted(found), src, name, found))
        elif kind in MACRO_TYPES:
            counts["macros"] += 1
            found = hits(cell, ("ce_in", "we_in", "addr_in", "wd_in"), parent)
            if found:
                report["macro"].append((name, kind, 0, sorted(found), src, name, found))
        elif kind == GATE_TYPE:
            counts["clock gates"] += 1
            found = hits(cell, ("ENA", "SE"), parent)
            if found:
                report["clock gate"].append((name, kind, 0, sorted(found), src, name, found))

    print(f"reset nets {' '.join(seeds)}: {len(sources)} bit, combinational fanout {len(parent)} bits")
    for key, count in sorted(counts.items()):
        print(f"{key}: {count}")
    print()

    for group in ("flop", "flop, reset not from rst", "flop, reset gated by enable", "array write", "array read", "macro", "clock gate"):
        items = report.get(group, [])
        print(f"== {group}: {len(items)}")
        for label, kind, width, ports, src, name, found in items:
            under = " ".join(f"{p}={show(cells[name]['connections'][p], value)}" for p in ports)
            print(f"  {label}  {kind} w={width} ports={','.join(ports)}  in reset: {under}  {src}")
            if args.paths:
                port = ports[0]
                for step in path_to(parent, found[port][0], names, cells):
                    print(f"      <- {step}")
            if group == "clock gate":
                loads = clocked.get(name, [])
                bare = [n for n in loads if not has_reset(cells[n])]
                print(f"      clocks {len(loads)} state cells, {len(bare)} without reset:")
                for item in sorted(bare):
                    target = cells[item]
                    print(f"        {q_name(target, names) or cell_label(item, target)}  {target['type']} "
                          f"{target['attributes'].get('src', '')}")
        print()

    # summary with generate indices folded
    fold = lambda text: re.sub(r"\[\d+\]", "[*]", text)
    print("== summary, generate indices folded")
    for group in ("flop", "flop, reset not from rst", "array write", "array read", "macro"):
        tally = collections.Counter(
            f"{fold(item[0])}  {item[1]}  "
            + " ".join(f"{p}={show(cells[item[5]]['connections'][p], value)}" for p in item[3])
            + f"  {item[4]}" for item in report.get(group, []))
        for line, count in sorted(tally.items()):
            print(f"  {group}: {count} x {line}")
    tally = collections.Counter()
    for label, kind, width, ports, src, name, found in report.get("clock gate", []):
        bare = [n for n in clocked.get(name, []) if not has_reset(cells[n])]
        loads = sorted(set(fold(q_name(cells[n], names) or cell_label(n, cells[n])) for n in bare))
        enable = show(cells[name]["connections"]["ENA"], value)
        tally[(fold(label) + f" ENA={enable}", " ".join(loads) or "-")] += 1
    for (label, loads), count in sorted(tally.items()):
        print(f"  clock gate: {count} x {label} -> {loads}")


if __name__ == "__main__":
    main()
