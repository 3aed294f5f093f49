#!/usr/bin/env python3
"""Lists the masks on which two routed DEFs of one placement differ.

Usage: def_mask_diff.py START.def FINAL.def --lef TECH.lef [--table OUT.tsv]

Each net's wiring in the NETS section is read as a set of wire segments, patch
rectangles and vias, each on its layers (a via covers its bottom metal, its
cut and its top metal, from the technology LEF). A layer is changed when some
net has an element on it in one DEF and not in the other. Special nets, the
components and the pins are not compared here. The table lists, for each
layer, the nets whose wiring differs on it.
"""

import argparse
import re
import sys
from collections import defaultdict

ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def via_layers(lef_path):
    layers = {}
    current = None
    for line in open(lef_path):
        fields = line.split()
        if len(fields) >= 2 and fields[0].upper() == "VIA":
            current = fields[1]
            layers[current] = []
        elif current and len(fields) >= 2 and fields[0].upper() == "LAYER":
            layers[current].append(fields[1])
        elif current and [field.upper() for field in fields[:1]] == ["END"] and fields[1:2] == [current]:
            current = None
    return layers


def wiring(path):
    """Maps each net to the set of its (layer, element) pairs."""
    nets = {}
    in_nets = False
    name = None
    elements = None
    text = []
    for line in open(path):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            text = []
        text.append(stripped)
        if stripped.endswith(";"):
            nets[name] = parse(" ".join(text))
    return nets


TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\(\s*[-\d\s]+\)|[A-Za-z_][\w\[\]\\.$]*")


def parse(statement):
    elements = set()
    for part in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", statement)[1:]:
        part = part.split(" + ")[0].rstrip(" ;")
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        rest = " ".join(t for t in tokens[1:] if t != "TAPER")
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", rest)
        x = y = None
        resolved = []
        for px, py in points:
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            resolved.append((x, y))
        after = re.sub(r"\([^)]*\)", " ", rest).split()
        rect = re.search(r"RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)", rest)
        if rect:
            elements.add((layer, "rect", resolved[0], tuple(int(v) for v in rect.groups())))
            continue
        vias = [token for token in after if token not in ("RECT", "VIRTUAL", "MASK") and not token.isdigit()]
        if len(resolved) >= 2:
            elements.add((layer, "wire", tuple(sorted(resolved[:2]))))
        if vias:
            elements.add((vias[-1], "via", resolved[-1]))
    return elements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--table")
    args = parser.parse_args()
    vias = via_layers(args.lef)
    start = wiring(args.start)
    final = wiring(args.final)
    if not start or not final:
        sys.exit("a DEF has no routed nets")
    changed = defaultdict(set)
    rerouted = 0
    for name in set(start) | set(final):
        old, new = start.get(name, set()), final.get(name, set())
        if old == new:
            continue
        rerouted += 1
        for element in old ^ new:
            if element[1] == "via":
                if element[0] not in vias:
                    sys.exit(f"via {element[0]} of net {name} is not in {args.lef}")
                for layer in vias[element[0]]:
                    changed[layer].add(name)
            else:
                changed[element[0]].add(name)
    unknown = sorted(set(changed) - set(ORDER))
    if unknown:
        sys.exit(f"layers outside the stack: {unknown}")
    print(f"nets with other wiring: {rerouted}")
    for layer in ORDER:
        state = f"changed, {len(changed[layer])} nets" if changed[layer] else "unchanged"
        print(f"{layer:10s} {state}")
    print("changed masks: " + (", ".join(layer for layer in ORDER if changed[layer]) or "none"))
    print("unchanged masks: " + (", ".join(layer for layer in ORDER if not changed[layer]) or "none"))
    if args.table:
        with open(args.table, "w") as table:
            table.write("layer\tnets\n")
            for layer in ORDER:
                table.write(f"{layer}\t{' '.join(sorted(changed[layer]))}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
