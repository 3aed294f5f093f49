#!/usr/bin/env python3
"""Checks the spare-cell patch of a metal-only ECO before it is laid out.

Usage: eco_patch_check.py PATCH.tsv SPARES.tsv --limit N --bits B [--max-fanout F]

Every register value of B bits is driven through the patch's gates, and each
output heldI (heldIn for a register stored inverted) must be bit I of
min(value, N), inverted where named so. Each island may use no more cells of
a kind than the island mix of SPARES.tsv holds, every signal has one driver,
every gate input is driven, and no signal of the patch drives more than F
gate inputs (8, the library's limit, unless given).
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

FUNCTIONS = {
    "sg13g2_nor2_1": (("A", "B"), lambda p: not (p["A"] or p["B"])),
    "sg13g2_nand2_1": (("A", "B"), lambda p: not (p["A"] and p["B"])),
    "sg13g2_a21oi_1": (("A1", "A2", "B1"), lambda p: not ((p["A1"] and p["A2"]) or p["B1"])),
    "sg13g2_mux2_1": (("A0", "A1", "S"), lambda p: p["A1"] if p["S"] else p["A0"]),
    "sg13g2_xnor2_1": (("A", "B"), lambda p: p["A"] == p["B"]),
    "sg13g2_inv_2": (("A",), lambda p: not p["A"]),
    "sg13g2_buf_4": (("A",), lambda p: p["A"]),
    "sg13g2_dlygate4sd3_1": (("A",), lambda p: p["A"]),
}
OUTPUTS = ("X", "Y")


def read_patch(path):
    gates = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"{path}:{number}: expected four tab-separated fields")
        name, island, cell, pins = fields
        if cell not in FUNCTIONS:
            sys.exit(f"{path}:{number}: no function for {cell}")
        connections = dict(pin.split("=", 1) for pin in pins.split())
        inputs, _ = FUNCTIONS[cell]
        if sorted(p for p in connections if p not in OUTPUTS) != sorted(inputs):
            sys.exit(f"{path}:{number}: {cell} needs inputs {inputs}, has {sorted(connections)}")
        outputs = [p for p in connections if p in OUTPUTS]
        if len(outputs) != 1:
            sys.exit(f"{path}:{number}: {name} drives no output or more than one")
        gates.append((name, int(island), cell, connections, connections[outputs[0]]))
    return gates


def read_mix(path):
    mix = {}
    lines = open(path).read().split("\n")
    for line in lines[1:]:
        if line:
            cell, count = line.split("\t")[:2]
            mix[cell] = int(count)
    return mix


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("spares")
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--bits", type=int, required=True)
    parser.add_argument("--max-fanout", type=int, default=8)
    args = parser.parse_args()
    gates = read_patch(args.patch)
    mix = read_mix(args.spares)
    failures = []

    # ISLAND MIX
    use = defaultdict(Counter)
    for name, island, cell, connections, output in gates:
        use[island][cell] += 1
    for island in sorted(use):
        for cell, count in sorted(use[island].items()):
            if count > mix.get(cell, 0):
                failures.append(f"island rank {island} uses {count} {cell}, the mix holds {mix.get(cell, 0)}")

    # DRIVERS
    register = re.compile(r"q(\d+)n?$")
    drivers = Counter(output for *_, output in gates)
    for signal, count in drivers.items():
        if count > 1:
            failures.append(f"{signal} has {count} drivers")
        if register.match(signal) or signal in ("tie0", "tie1"):
            failures.append(f"{signal} is a register or tie signal and is driven by the patch")
    for name, island, cell, connections, output in gates:
        for pin, signal in connections.items():
            if pin in OUTPUTS:
                continue
            if signal not in drivers and not register.match(signal) and signal not in ("tie0", "tie1"):
                failures.append(f"{name}/{pin} reads {signal}, which nothing drives")
    loads = Counter(signal for *_, connections, output in gates for pin, signal in connections.items()
                    if pin not in OUTPUTS and signal in drivers)
    for signal, count in sorted(loads.items()):
        if count > args.max_fanout:
            failures.append(f"{signal} drives {count} inputs, more than {args.max_fanout}")
    if failures:
        print("\n".join(f"FAIL {line}" for line in failures))
        print(f"PATCH FAIL {len(failures)} faults")
        return 1

    # FUNCTION
    order = []
    ready = set()
    pending = list(gates)
    while pending:
        progress = False
        for gate in list(pending):
            name, island, cell, connections, output = gate
            sources = [s for p, s in connections.items() if p not in OUTPUTS]
            if all(s in ready or register.match(s) or s in ("tie0", "tie1") for s in sources):
                order.append(gate)
                ready.add(output)
                pending.remove(gate)
                progress = True
        if not progress:
            print(f"PATCH FAIL a loop through {sorted(g[0] for g in pending)}")
            return 1
    outputs = sorted(s for s in ready if s.startswith("held"))
    wrong = Counter()
    for value in range(1 << args.bits):
        held = min(value, args.limit)
        signals = {"tie0": False, "tie1": True}
        for bit in range(args.bits):
            signals[f"q{bit}"] = bool(value >> bit & 1)
            signals[f"q{bit}n"] = not signals[f"q{bit}"]
        for name, island, cell, connections, output in order:
            inputs = {p: signals[s] for p, s in connections.items() if p not in OUTPUTS}
            signals[output] = FUNCTIONS[cell][1](inputs)
        for output in outputs:
            match = re.match(r"held(\d+)(n?)$", output)
            if not match:
                continue
            bit, inverted = int(match.group(1)), match.group(2) == "n"
            expected = bool(held >> bit & 1) != inverted
            if signals[output] != expected:
                wrong[output] += 1
    held_bits = {int(re.match(r"held(\d+)", s).group(1)) for s in outputs if re.match(r"held\d+n?$", s)}
    top = args.limit.bit_length() - 1
    missing = [bit for bit in range(args.bits) if bit not in held_bits and bit != top]
    for output, count in sorted(wrong.items()):
        print(f"FAIL {output} wrong for {count} of {1 << args.bits} values")
    for bit in missing:
        print(f"FAIL bit {bit} has no held output")
    islands = ", ".join(f"rank {island}: {sum(use[island].values())} cells" for island in sorted(use))
    print(f"patch: {len(gates)} cells on {len(use)} islands ({islands}), outputs {', '.join(outputs)}")
    if wrong or missing:
        print(f"PATCH FAIL {len(wrong) + len(missing)} faults")
        return 1
    print(f"PATCH PASS min(value, {args.limit}) on all {1 << args.bits} values")
    return 0


if __name__ == "__main__":
    sys.exit(main())
