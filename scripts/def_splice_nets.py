#!/usr/bin/env python3
"""Puts the routed wiring of some nets into a DEF whose other wires stay.

Usage: def_splice_nets.py BASE.def ROUTED.def NETS.txt OUTPUT.def [--drop-rule NAME]

Each net named in NETS.txt (one a line) takes its whole statement of the
NETS section, connections and wiring, from ROUTED.def; every other line of
BASE.def is copied unchanged. A named net missing from either file, or
routed with no wiring, stops the script. With --drop-rule, a spliced net
routed under that non-default rule is written without it: its wires have the
default widths and only kept a wider spacing.
"""

import argparse
import sys


def net_statements(path):
    """Yields (name, lines, start, end) for each statement of the NETS section."""
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    statements = {}
    index = start + 1
    while index < end:
        first = index
        name = lines[index].split()[1]
        while not lines[index].rstrip().endswith(";"):
            index += 1
        statements[name] = (first, index + 1)
        index += 1
    return lines, statements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    parser.add_argument("--drop-rule")
    args = parser.parse_args()
    base_path, routed_path, nets_path, output_path = args.base, args.routed, args.nets, args.output
    names = [line.strip() for line in open(nets_path) if line.strip()]
    base, base_statements = net_statements(base_path)
    routed, routed_statements = net_statements(routed_path)
    replacements = {}
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in base_statements else name
        if key not in base_statements:
            sys.exit(f"net {name} is not in {base_path}")
        if key not in routed_statements:
            sys.exit(f"net {name} is not in {routed_path}")
        first, last = routed_statements[key]
        statement = routed[first:last]
        if not any("ROUTED" in line for line in statement):
            sys.exit(f"net {name} has no wiring in {routed_path}")
        if args.drop_rule:
            rule = f" + NONDEFAULTRULE {args.drop_rule}"
            statement = [line.replace(rule, "").replace(" TAPER ", " ") for line in statement]
        replacements[base_statements[key][0]] = (base_statements[key][1], statement)
    output = []
    index = 0
    while index < len(base):
        if index in replacements:
            end, statement = replacements[index]
            output.extend(statement)
            index = end
        else:
            output.append(base[index])
            index += 1
    open(output_path, "w").write("\n".join(output))
    print(f"spliced {len(replacements)} nets from {routed_path}")


if __name__ == "__main__":
    main()
