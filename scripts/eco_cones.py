#!/usr/bin/env python3
"""Netlists of the kit's cells, and how much of one matches another by structure.

Usage: eco_cones.py OLD.v NEW.v CELL.lef [MACRO.lef ...] [--registers REGEX]

Gates of the new netlist are matched to gates of the old one by structure: a
gate matches when it has the same function and its inputs come from matched
nets, starting from ports, register and macro outputs (which keep their
names) and constants. Buffers are looked through. The run prints how many
gates of the new netlist have no match, and with --registers the size of the
changed registers' fan-in cones and how much of them matches. The netlist
reader serves scripts/eco_points.py too.
"""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(sg13g2_dfrbp|sg13g2_sdfrbp|sg13g2_slgcp|sg13g2_lgcp|sg13g2_dl|RM_)")
TIE = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
# Inputs that may be exchanged without changing the function.
SYMMETRIC = re.compile(r"^sg13g2_(nand|nor|and|or|xor|xnor)[234]_\d+$")
PAIRED = {
    "a21oi": [("A1", "A2")], "a21o": [("A1", "A2")], "o21ai": [("A1", "A2")],
    "a22oi": [("A1", "A2"), ("B1", "B2")], "a221oi": [("A1", "A2"), ("B1", "B2")],
}


def read_directions(lef_files):
    outputs = defaultdict(set)
    for name in lef_files:
        macro = pin = None
        with open(name) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1] in ("OUTPUT", "INOUT"):
                        outputs[macro].add(pin.split("[")[0])
    return outputs


def read_netlist(path):
    """Ports (name -> direction) and instances (name -> (cell, {pin: net}))."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = [int(x) for x in width[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    cell_pattern = re.compile(r"^\s*((?:sg13g2|RM)_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
    for cell, name, body in cell_pattern.findall(text):
        pins = {}
        for pin, expression in pin_pattern.findall(body):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                items = [item.strip() for item in expression.strip("{}").split(",")]
                for index, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - index}]"] = net_name(item)
            else:
                pins[pin] = net_name(expression)
        instances[name.lstrip("\\")] = (cell, pins)
    return ports, instances


def net_name(item):
    if re.fullmatch(r"1'b[01]", item):
        return "<const" + item[-1] + ">"
    return item.lstrip("\\").strip()


def is_output(outputs, cell, pin):
    return pin.split("[")[0] in outputs.get(cell, ())


def family(cell):
    return re.sub(r"_\d+$", "", cell)


class Netlist:
    def __init__(self, path, outputs):
        self.ports, self.instances = read_netlist(path)
        self.outputs = outputs
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if is_output(outputs, cell, pin):
                    if net in self.driver:
                        sys.exit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)

    def is_gate(self, name):
        cell = self.instances[name][0]
        return not SEQUENTIAL.match(cell) and cell not in TIE


class Classes:
    """Structural classes shared by both netlists."""

    def __init__(self):
        self.ids = {}

    def key_id(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.ids)
        return self.ids[key]

    def of_nets(self, netlist):
        cls = {}
        gate_key = {}
        sys.setrecursionlimit(100000)

        def net_class(net):
            if net in cls:
                return cls[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in cls:
                    stack.pop()
                    continue
                source = netlist.driver.get(current)
                if current.startswith("<const"):
                    cls[current] = self.key_id(("const", current[6]))
                    stack.pop()
                    continue
                if source is None:
                    cls[current] = self.key_id(("undriven", current))
                    stack.pop()
                    continue
                inst, pin = source
                if inst == "<port>":
                    cls[current] = self.key_id(("port", pin))
                    stack.pop()
                    continue
                cell, pins = netlist.instances[inst]
                if cell in TIE:
                    cls[current] = self.key_id(("const", TIE[cell]))
                    stack.pop()
                    continue
                if SEQUENTIAL.match(cell):
                    cls[current] = self.key_id(("cell", inst, pin))
                    stack.pop()
                    continue
                inputs = {p: n for p, n in pins.items() if not is_output(netlist.outputs, cell, p)}
                pending = [n for n in inputs.values() if n not in cls]
                if pending:
                    stack.extend(pending)
                    continue
                if BUFFER.match(cell):
                    cls[current] = cls[inputs["A"]]
                else:
                    key = gate_signature(cell, {p: cls[n] for p, n in inputs.items()})
                    cls[current] = self.key_id(("gate", key, pin))
                    gate_key[inst] = cls[current]
                stack.pop()
            return cls[net]

        for net in list(netlist.driver):
            net_class(net)
        return cls, gate_key


def gate_signature(cell, inputs):
    name = family(cell)
    short = name.replace("sg13g2_", "")
    if SYMMETRIC.match(cell):
        return (name, tuple(sorted(inputs.values())))
    if short in PAIRED:
        groups = []
        rest = dict(inputs)
        for pair in PAIRED[short]:
            groups.append(tuple(sorted(rest.pop(p) for p in pair)))
        paired = tuple(sorted(groups)) if short in ("a22oi",) else tuple(groups)
        return (name, paired, tuple(sorted(rest.items())))
    return (name, tuple(sorted(inputs.items())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--registers", default="", help="regular expression of the changed registers")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    classes = Classes()
    old_class, old_gate = classes.of_nets(old)
    new_class, new_gate = classes.of_nets(new)
    old_classes = set(old_gate.values())
    unmatched = [inst for inst, klass in new_gate.items() if klass not in old_classes]
    print(f"gates: old {len(old_gate)}, new {len(new_gate)}, new without a structural match {len(unmatched)}")

    # Fan-in cones of the changed registers in the new netlist.
    if args.registers:
        pattern = re.compile(args.registers)
        registers = [name for name in new.instances if pattern.search(name) and not new.is_gate(name)]
        seen = set()
        stack = [net for name in registers for pin, net in new.instances[name][1].items()
                 if pin == "D"]
        while stack:
            source = new.driver.get(stack.pop())
            if source is None or source[0] == "<port>":
                continue
            inst = source[0]
            cell, pins = new.instances[inst]
            if inst in seen or not new.is_gate(inst):
                continue
            seen.add(inst)
            stack.extend(net for pin, net in pins.items() if not is_output(outputs, cell, pin))
        matched = sum(1 for inst in seen if inst in new_gate and new_gate[inst] in old_classes)
        print(f"cones of {len(registers)} registers: {len(seen)} gates, {matched} with a structural match")


if __name__ == "__main__":
    main()
