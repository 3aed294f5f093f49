#!/usr/bin/env python3
"""Finds the nets of a netlist that carry given functions of its registers.

Usage: eco_points.py NETLIST POINTS.py LIBERTY LEF... --output POINTS.tsv

POINTS.py names the registers that the functions read, with the chance of a
one for each, and a function that computes every point from one random
state. The netlist is simulated from many random register states (ports and
macro outputs random too), and each point is the net whose values equal the
point's in every state, or their complement. Of a chain of buffers and
inverters only the first net, the root, is kept: patching the root patches
its copies. Synthesis may compute a point more than once, so a point can
have several roots, each to be patched. A point found nowhere fails the run. The
match rests on the simulated states; the equivalence proof of the patched
netlist decides.
"""

import argparse
import importlib.util
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import eco_cones  # noqa: E402


def read_functions(liberty):
    functions = {}
    cell = pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
        if match and cell and match.group(1) not in ("IQ", "IQN"):
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b([A-Z]\w*)\b", lambda m: f"v['{m.group(1)}']", text)
            functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("points")
    parser.add_argument("liberty")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--output", required=True)
    parser.add_argument("--states", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    spec = importlib.util.spec_from_file_location("points", args.points)
    points = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(points)

    functions = read_functions(args.liberty)
    outputs = eco_cones.read_directions(args.lef)
    netlist = eco_cones.Netlist(args.netlist, outputs)
    count = args.states
    ones = (1 << count) - 1
    generator = random.Random(args.seed)

    def random_word(chance):
        word = 0
        for state in range(count):
            if generator.random() < chance:
                word |= 1 << state
        return word

    # RANDOM STATES
    register_of = {}
    for name, (cell, pins) in netlist.instances.items():
        register_of[name.split("$")[0]] = name
    values = {"<const0>": 0, "<const1>": ones}
    read = {}
    for pattern, chance in points.REGISTERS:
        names = [n for n in register_of if re.fullmatch(pattern, n)]
        if not names:
            sys.exit(f"no register matches {pattern}")
        for name in names:
            read[name] = random_word(chance)
    for net, (inst, pin) in netlist.driver.items():
        if inst == "<port>":
            values[net] = generator.getrandbits(count)
            continue
        cell = netlist.instances[inst][0]
        if cell in eco_cones.TIE:
            values[net] = ones if eco_cones.TIE[cell] == "1" else 0
        elif eco_cones.SEQUENTIAL.match(cell):
            base = inst.split("$")[0]
            values[net] = read[base] if base in read else generator.getrandbits(count)

    # SIMULATION
    for start in list(netlist.driver):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            inst, pin = netlist.driver[net]
            cell, pins = netlist.instances[inst]
            inputs = {p: n for p, n in pins.items() if not eco_cones.is_output(outputs, cell, p)}
            pending = [n for n in inputs.values() if n not in values]
            if pending:
                stack.extend(n if n in netlist.driver or n.startswith("<const") else sys.exit(f"undriven {n}") for n in pending)
                continue
            v = {p: values[n] for p, n in inputs.items()}
            values[net] = eval(functions[(cell, pin)]) & ones
            stack.pop()

    # POINTS
    expected = defaultdict(int)
    for state in range(count):
        registers = {name: (word >> state) & 1 for name, word in read.items()}
        for name, bit in points.compute(registers).items():
            expected[name] |= bit << state

    by_value = defaultdict(list)
    for net, word in values.items():
        if not net.startswith("<"):
            by_value[word].append(net)
    rows = []
    failed = 0
    for name in points.POINTS:
        word = expected[name]
        if word in (0, ones):
            sys.exit(f"point {name} is constant over the random states: change the chances")
        members = [(net, "+") for net in by_value.get(word, [])] + [(net, "-") for net in by_value.get(ones ^ word, [])]
        member_nets = {net for net, _ in members}
        roots = []
        for net, polarity in members:
            inst, pin = netlist.driver[net]
            cell, pins = netlist.instances[inst]
            sources = [n for p, n in pins.items() if not eco_cones.is_output(outputs, cell, p)]
            if len(sources) == 1 and sources[0] in member_nets:
                continue
            roots.append((net, polarity, inst))
        if not roots:
            print(f"FAIL point {name}: no net carries it")
            failed += 1
            continue
        for net, polarity, inst in roots:
            rows.append(f"{name}\t{polarity}\t{net}\t{inst}\t{len(members)}")
    with open(args.output, "w") as handle:
        handle.write("# point\tpolarity\troot net\tdriver\tnets in its chain\n")
        handle.write("\n".join(rows) + "\n")
    print(f"{len(points.POINTS) - failed} of {len(points.POINTS)} points found, {len(rows)} roots, {count} random states")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
