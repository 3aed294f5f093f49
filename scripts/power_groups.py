import argparse
import csv
import fnmatch
import re
import sys
from collections import defaultdict

from register_loads import FLOP_CELL, classify, register_name, table

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["register", "clock tree", "clock gate", "combinational", "macro", "filler/tap/antenna", "other"]
CLOCK_TREE = ["clkbuf_*", "clknet*", "clkload*", "*_delay*", "*_clock_mux.mux_cell"]
TREE_CELL = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_\d+|mux2_\d+)$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)\w*$")
GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
TOP = "(top level)"
OTHER_RANK = 10 ** 6


def cell_class(instance, cell):
    if FLOP_CELL.match(cell):
        return "register"
    if GATE.match(cell):
        return "clock gate"
    if cell.startswith("RM_"):
        return "macro"
    if PHYSICAL.match(cell):
        return "filler/tap/antenna"
    if not cell.startswith("sg13g2_"):
        return "other"
    # The clock multiplexers of the top sit on the clock path ahead of the tree.
    if any(fnmatch.fnmatchcase(instance, pattern) for pattern in CLOCK_TREE):
        return "clock tree"
    return "combinational"


def read_power(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            sys.exit(f"{path}: header {header}, expected {COLUMNS}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS):
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                power = [float(value) for value in fields[2:]]
            except ValueError:
                sys.exit(f"{path}:{number}: power that is no number: {fields[2:]}")
            rows.append((fields[0], fields[1], power))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def milliwatts(value):
    # Antenna cells report a slightly negative internal power.
    text = f"{value * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def main():
    parser = argparse.ArgumentParser(description=(
        "Sum a per-instance power report by unit and cell class, and the registers by the groups of "
        "register_loads.py."))
    parser.add_argument("report", help="instances.tsv of the sign-off power step")
    args = parser.parse_args()

    rows = read_power(args.report)
    if not any(FLOP_CELL.match(cell) for _, cell, _ in rows):
        sys.exit(f"{args.report}: no register cells")
    by_unit = defaultdict(lambda: defaultdict(float))
    by_class = defaultdict(float)
    counts = defaultdict(int)
    groups = {}
    gates = {}
    strays = []
    total = 0.0
    for instance, cell, power in rows:
        kind = cell_class(instance, cell)
        unit = instance.split(".")[0] if "." in instance else TOP
        by_unit[unit][kind] += power[3]
        by_class[kind] += power[3]
        counts[kind] += 1
        total += power[3]
        if kind == "clock tree" and not TREE_CELL.match(cell):
            strays.append(f"{instance} ({cell})")
        if kind == "clock gate":
            # The gate's own name, such as payload_gate, names its kind.
            parts = instance.split(".")
            name = parts[-2] if len(parts) > 1 and parts[-1] == "gate_cell" else parts[-1]
            if unit not in gates:
                gates[unit] = {"cells": 0, "kinds": defaultdict(int), "power": [0.0] * 4}
            gates[unit]["cells"] += 1
            gates[unit]["kinds"][re.sub(r"\[\d+\]", "", name)] += 1
            for index in range(4):
                gates[unit]["power"][index] += power[index]
        if kind != "register":
            continue
        group_unit, group, _, line_number, _, _ = classify(register_name(instance))
        key = (group_unit, group)
        if key not in groups:
            groups[key] = {"bits": 0, "power": [0.0] * 4, "rank": OTHER_RANK}
        record = groups[key]
        record["bits"] += 1
        if line_number is not None:
            record["rank"] = min(record["rank"], line_number)
        for index in range(4):
            record["power"][index] += power[index]

    print("Power by unit and class")
    print("=======================")
    print()
    print(f"{len(rows)} instances of {args.report}, total {total * 1e3:.3f} mW. Power in mW. Cells that "
          f"synthesis flattened have no unit and count to the {TOP}.")
    print()
    header = ["unit"] + CLASSES + ["total"]
    lines = []
    for unit in sorted(by_unit, key=lambda name: (-sum(by_unit[name].values()), name)):
        lines.append([unit] + [milliwatts(by_unit[unit][kind]) if by_unit[unit][kind] else "" for kind in CLASSES]
                     + [milliwatts(sum(by_unit[unit].values()))])
    lines.append(["all"] + [milliwatts(by_class[kind]) for kind in CLASSES] + [milliwatts(total)])
    lines.append(["cells"] + [str(counts[kind]) for kind in CLASSES] + [str(len(rows))])
    print(table(header, lines, "l" + "r" * (len(CLASSES) + 1)))
    print()

    print("Clock gates by unit")
    print("-------------------")
    print()
    print(f"Gates without a hierarchical name count to the {TOP}.")
    print()
    lines = []
    for unit in sorted(gates, key=lambda name: (-gates[name]["power"][3], name)):
        record = gates[unit]
        kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(record["kinds"].items()))
        internal, switching, leakage, power = record["power"]
        lines.append([unit, record["cells"], kinds, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                      milliwatts(power), f"{power * 1e6 / record['cells']:.2f}"])
    sums = [sum(record["power"][index] for record in gates.values()) for index in range(4)]
    cells = sum(record["cells"] for record in gates.values())
    lines.append(["all", cells, ""] + [milliwatts(value) for value in sums]
                 + [f"{sums[3] * 1e6 / cells:.2f}" if cells else ""])
    header = ["unit", "gates", "kinds", "internal", "switching", "leakage", "total", "uW per gate"]
    print(table(header, lines, "lrlrrrrr"))
    print()

    print("Registers by group")
    print("------------------")
    print()
    register_total = by_class["register"]
    lines = []
    for key in sorted(groups, key=lambda name: (groups[name]["rank"], name)):
        record = groups[key]
        internal, switching, leakage, power = record["power"]
        share = 100.0 * power / register_total if register_total else 0.0
        lines.append([key[0], key[1], record["bits"], milliwatts(internal), milliwatts(switching),
                      milliwatts(leakage), milliwatts(power), f"{share:.1f}", f"{power * 1e6 / record['bits']:.2f}"])
    bits = sum(record["bits"] for record in groups.values())
    sums = [sum(record["power"][index] for record in groups.values()) for index in range(4)]
    lines.append(["all", "", bits] + [milliwatts(value) for value in sums] + ["100.0", f"{sums[3] * 1e6 / bits:.2f}"])
    header = ["unit", "group", "bits", "internal", "switching", "leakage", "total", "share %", "uW per bit"]
    print(table(header, lines, "llrrrrrrr"))

    if strays:
        shown = "\n  ".join(strays[:20])
        print()
        print(f"FAIL {len(strays)} cells named as clock tree are no buffer, inverter, delay cell or multiplexer, "
              f"such as\n  {shown}")
        sys.exit(1)


if __name__ == "__main__":
    main()
