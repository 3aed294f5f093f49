#!/usr/bin/env python3
"""Read a final DEF back as sign-off reads it and check that the extraction
joins every pin of every net; reorder the routing paths of a net that it
leaves apart.

The database reader joins the paths of a net by where they start, and the
order that the router writes, even after scripts/def_order_paths.py, can
leave a branch apart from the rest of its net: the extraction then has no
resistor between the branch and the driver, and sign-off reads the net as
open. The metal is right; only the order of its paths is not. Each net left
apart is tried again alone, in other orders of the same paths, and the
first order whose extraction joins all its pins replaces it. A net that no
order joins, or an extraction that cannot be run or read, fails the check.

The reader and extraction are those that sign-off uses, not the router's
own reader, which joins paths that sign-off's leaves apart: --runner names
the batch command of that program, which is given flow/def_extract.tcl with
CHECK_DEF and CHECK_SPEF set.
"""
import argparse
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_order_paths as order_paths  # noqa: E402


class CheckError(Exception):
    pass


# EXTRACTION
def extract(runner, script, def_path, spef_path, log_path):
    env = dict(os.environ, CHECK_DEF=def_path, CHECK_SPEF=spef_path)
    if os.path.exists(spef_path):
        os.remove(spef_path)
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(runner) + [script], env=env, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(spef_path):
        raise CheckError(f"the extraction of {def_path} failed (exit {result.returncode}, see {log_path})")


# Nets of a SPEF whose connection points the resistors do not all join.
def nets_apart(spef_path):
    names = {}
    apart = []
    nets = 0
    section = None
    net = None
    conns = []
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    with open(spef_path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "map"
            elif section == "map" and len(fields) == 2 and re.fullmatch(r"\*\d+", key):
                names[key] = fields[1]
            elif key == "*D_NET":
                if section not in (None, "map", "end"):
                    raise CheckError(f"{spef_path}: net {net} has no *END")
                section, net, conns, parent = "net", fields[1], [], {}
                nets += 1
            elif key in ("*CONN", "*CAP", "*RES"):
                if section is None or section == "map":
                    raise CheckError(f"{spef_path}: {key} outside a net")
                section = key
            elif key == "*END":
                if len(conns) > 1 and len({find(node) for node in conns}) > 1:
                    apart.append(names.get(net, net))
                section = "end"
            elif section == "*CONN" and key in ("*I", "*P"):
                conns.append(fields[1])
            elif section == "*RES":
                if len(fields) < 4:
                    raise CheckError(f"{spef_path}: cannot read the resistor '{line.strip()}'")
                parent[find(fields[1])] = find(fields[2])
    if nets == 0:
        raise CheckError(f"{spef_path}: no net")
    if section not in ("end", "map"):
        raise CheckError(f"{spef_path}: the last net has no *END")
    return nets, apart


# DEF
class Def:
    def __init__(self, path):
        with open(path) as source:
            self.lines = source.read().split("\n")
        self.index = {}
        for number, line in enumerate(self.lines):
            for keyword in ("COMPONENTS ", "END COMPONENTS", "PINS ", "END PINS", "NETS ", "END NETS"):
                if line.startswith(keyword):
                    self.index.setdefault(keyword.strip(), number)
        for keyword in ("COMPONENTS", "END COMPONENTS", "NETS", "END NETS"):
            if keyword not in self.index:
                raise CheckError(f"{path}: no {keyword} line")

    # The entries of a section: each starts with '- ' and ends with ';'.
    def entries(self, first, last):
        entry = None
        for number in range(first + 1, last):
            line = self.lines[number]
            if entry is None:
                if not line.strip():
                    continue
                if not line.lstrip().startswith("- "):
                    raise CheckError(f"cannot read '{line.strip()[:80]}'")
                entry = [number, number]
            entry[1] = number
            if line.rstrip().endswith(";"):
                yield entry[0], entry[1]
                entry = None
        if entry is not None:
            raise CheckError("a section ends inside an entry")

    def net_spans(self):
        return {self.lines[first].split()[1]: (first, last)
                for first, last in self.entries(self.index["NETS"], self.index["END NETS"])}

    # A DEF of the header, the net's components and pins, and the net.
    def single(self, span, net_lines):
        text = " ".join(self.lines[span[0]:span[1] + 1]).split("+")[0]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
        instances = {inst for inst, _ in members if inst != "PIN"}
        pins = {pin for inst, pin in members if inst == "PIN"}
        components = []
        for first, last in self.entries(self.index["COMPONENTS"], self.index["END COMPONENTS"]):
            if self.lines[first].split()[1] in instances:
                components.append("\n".join(self.lines[first:last + 1]))
        if len(components) != len(instances):
            raise CheckError(f"net {self.lines[span[0]].split()[1]}: {len(instances) - len(components)} components not found")
        pin_entries = []
        if pins:
            if "PINS" not in self.index:
                raise CheckError("the net has pins and the DEF no PINS section")
            for first, last in self.entries(self.index["PINS"], self.index["END PINS"]):
                if self.lines[first].split()[1] in pins:
                    pin_entries.append("\n".join(self.lines[first:last + 1]))
        head = "\n".join(self.lines[:self.index["COMPONENTS"]])
        return (f"{head}\nCOMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
                + f"PINS {len(pin_entries)} ;\n" + "\n".join(pin_entries) + "\nEND PINS\n"
                + "NETS 1 ;\n" + "\n".join(net_lines) + "\nEND NETS\nEND DESIGN\n")


# ORDERS
# The paths of one net in another order: each path after the first starts
# where an earlier one reaches (as scripts/def_order_paths.py), the choice
# among those made by the strategy: vias stacked on one point from the lowest
# layer up or from the highest down, or a seeded random choice.
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def is_via(path):
    fields = order_paths.POINT.sub(" ", path.text).split()
    return len(path.points) == 1 and len(fields) == 2 and fields[1] not in ("RECT", "TAPER", "MASK", "VIRTUAL")


def rank(path):
    name = order_paths.layer(path)
    return LAYERS.index(name) if name in LAYERS else len(LAYERS)


def reorder(paths, strategy, seed):
    generator = random.Random(seed)
    done = [paths[0]]
    known = set(paths[0].points)
    rest = paths[1:]
    while rest:
        starts = [index for index, path in enumerate(rest) if path.points[0] in known]
        if not starts:
            ends = [index for index, path in enumerate(rest) if path.reversible() and path.points[-1] in known]
            if ends:
                rest[ends[0]] = rest[ends[0]].reversed()
                starts = [ends[0]]
            else:
                starts = [0]
        if strategy == "random":
            pick = generator.choice(starts)
        else:
            pick = starts[0]
            if is_via(rest[pick]):
                point = rest[pick].points[0]
                stacked = [index for index in starts if is_via(rest[index]) and rest[index].points[0] == point]
                sign = 1 if strategy == "stack-up" else -1
                pick = min(stacked, key=lambda index: (sign * rank(rest[index]), index))
        path = rest.pop(pick)
        done.append(path)
        known.update(path.points)
    return done


def net_text(lines, paths):
    text = "\n".join(lines) + "\n"
    head, keyword, body = text.partition("+ ROUTED")
    body = body.rstrip()[:-1]
    tail = ""
    option = re.search(r"\n\s*\+\s*(?!ROUTED)[A-Z]", body)
    if option:
        tail = body[option.start():]
    out = [head + keyword + " " + paths[0].text] + [f"      NEW {path.text}" for path in paths[1:]]
    return ("\n".join(out) + tail + " ;").split("\n")


def net_paths(lines):
    text = "\n".join(lines)
    head, keyword, body = text.partition("+ ROUTED")
    if not keyword:
        raise CheckError(f"net {lines[0].split()[1]} has no routing")
    body = body.rstrip()
    if not body.endswith(";"):
        raise CheckError(f"net {lines[0].split()[1]} does not end with ';'")
    body = body[:-1]
    option = re.search(r"\n\s*\+\s*(?!ROUTED)[A-Z]", body)
    if option:
        body = body[:option.start()]
    return [order_paths.Path(part) for part in re.split(r"\bNEW\b", body)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("def_path")
    parser.add_argument("--runner", required=True, help="batch command of the router, given the script last")
    parser.add_argument("--script", default="flow/def_extract.tcl")
    parser.add_argument("--work", required=True, help="folder for the extractions")
    parser.add_argument("--tries", type=int, default=24, help="orders tried per net")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    try:
        whole = os.path.join(args.work, "whole")
        extract(args.runner, args.script, args.def_path, whole + ".spef", whole + ".log")
        nets, apart = nets_apart(whole + ".spef")
        print(f"def_join_check: {nets} extracted nets, {len(apart)} with pins apart: {' '.join(apart)}")
        if not apart:
            return 0
        design = Def(args.def_path)
        spans = design.net_spans()
        replaced = {}
        for name in apart:
            if name not in spans:
                raise CheckError(f"net {name} is not in the DEF's NETS section")
            lines = design.lines[spans[name][0]:spans[name][1] + 1]
            paths = net_paths(lines)
            strategies = [("stack-up", 0), ("stack-down", 0)] + [("random", seed) for seed in range(1, args.tries - 1)]
            for number, (strategy, seed) in enumerate(strategies[:args.tries]):
                candidate = net_text(lines, reorder(list(paths), strategy, seed))
                single = os.path.join(args.work, f"net_{len(replaced)}_{number}")
                with open(single + ".def", "w") as target:
                    target.write(design.single(spans[name], candidate))
                extract(args.runner, args.script, single + ".def", single + ".spef", single + ".log")
                if not nets_apart(single + ".spef")[1]:
                    print(f"def_join_check: {name} joined with its paths in order {strategy} {seed} (try {number + 1})")
                    replaced[name] = candidate
                    break
            else:
                raise CheckError(f"no order of {len(paths)} paths joins net {name} in {args.tries} tries")
        lines = list(design.lines)
        for name, (first, last) in sorted(spans.items(), key=lambda item: -item[1][0]):
            if name in replaced:
                lines[first:last + 1] = replaced[name]
        with open(args.def_path + ".part", "w") as target:
            target.write("\n".join(lines))
        again = os.path.join(args.work, "again")
        extract(args.runner, args.script, args.def_path + ".part", again + ".spef", again + ".log")
        nets_again, apart_again = nets_apart(again + ".spef")
        if apart_again or nets_again != nets:
            raise CheckError(f"after reordering, {len(apart_again)} nets with pins apart of {nets_again}: {' '.join(apart_again)}")
        os.replace(args.def_path + ".part", args.def_path)
        print(f"def_join_check: {len(replaced)} nets reordered, every pin of all {nets} nets joined")
        return 0
    except (OSError, CheckError, order_paths.Unreadable) as error:
        print(f"def_join_check: FAIL: {error}")
        if os.path.exists(args.def_path + ".part"):
            os.remove(args.def_path + ".part")
        return 1


if __name__ == "__main__":
    sys.exit(main())
