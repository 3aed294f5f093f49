#!/usr/bin/env python3
"""Write the join check's cases from a final DEF and one of its nets.

Each case is a DEF of the source's header (without rows and tracks), the
net's components and the net:
  apart.def   the net as the source has it;
  whole.def   its paths with stacked vias from the lowest layer up;
  open.def    its paths without the one Metal3 wire named by --cut;
  no_nets.def the header and components with no NETS section.
The cases of this folder were written from the final DEF of the 32-carrier
trial layout C3 (sha256 c27a310baf70...), net spare_i40_tielo_1_net, cut
'Metal3 ( 275040 2432220 ) ( 268800 2432220 )'.
"""
import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import def_join_check as check  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("source")
    parser.add_argument("net")
    parser.add_argument("--cut", required=True)
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    args = parser.parse_args()
    digest = hashlib.sha256(open(args.source, "rb").read()).hexdigest()[:12]
    design = check.Def(args.source)
    start = design.index["COMPONENTS"]
    design.lines = [line for line in design.lines[:start]
                    if not re.match(r"(ROW|TRACKS|GCELLGRID)\b", line)] + design.lines[start:]
    design.index = {}
    for number, line in enumerate(design.lines):
        for keyword in ("COMPONENTS ", "END COMPONENTS", "PINS ", "END PINS", "NETS ", "END NETS"):
            if line.startswith(keyword):
                design.index.setdefault(keyword.strip(), number)
    span = design.net_spans()[args.net]
    lines = design.lines[span[0]:span[1] + 1]
    paths = check.net_paths(lines)
    cut = [path for path in paths if path.text != args.cut]
    if len(cut) != len(paths) - 1:
        sys.exit(f"--cut names {len(paths) - len(cut)} paths")
    note = f"# Written by make_cases.py from a final DEF (sha256 {digest}...), net {args.net}: "
    cases = {
        "apart": lines,
        "whole": check.net_text(lines, check.reorder(list(paths), "stack-up", 0)),
        "open": check.net_text(lines, cut),
    }
    for name, net in cases.items():
        with open(os.path.join(args.out, f"{name}.def"), "w") as target:
            target.write(note + name + "\n" + design.single(span, net))
    text = design.single(span, lines)
    text = text[:text.index("NETS 1 ;")] + "END DESIGN\n"
    with open(os.path.join(args.out, "no_nets.def"), "w") as target:
        target.write(note + "no_nets\n" + text)


if __name__ == "__main__":
    main()
