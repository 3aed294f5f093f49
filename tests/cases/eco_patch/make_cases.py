#!/usr/bin/env python3
"""Writes the faulty spare patches that make eco-patch-check-cases runs.

Usage: make_cases.py PATCH.tsv FOLDER

Each case is the patch of eco/eco2 with one fault, and expected.tsv gives the
line that the check must print for it.
"""

import sys
from pathlib import Path

patch, folder = Path(sys.argv[1]), Path(sys.argv[2])
source = patch.read_text()
cases = {
    "wrong_input.tsv": (source.replace("A=q1 B=q2 Y=t12", "A=q1 B=q3 Y=t12"), "wrong for"),
    "fanout.tsv": (source.replace("A1=inv2 A2=tie1 B1=over_e Y=held2", "A1=inv2 A2=tie1 B1=over_s Y=held2"),
                   "drives 9 inputs"),
    "island_overuse.tsv": (source.replace("held3\t3\t", "held3\t1\t"), "uses 2 sg13g2_a21oi_1"),
    "no_driver.tsv": (source.replace("A=pos8 B=some7 Y=nwith8", "A=pos8 B=some8 Y=nwith8"), "which nothing drives"),
    "missing_bit.tsv": ("\n".join(line for line in source.split("\n") if not line.startswith("held10")),
                        "bit 10 has no held output"),
}
rows = []
for name, (text, expected) in cases.items():
    if text == source:
        sys.exit(f"{name}: the fault does not apply to {patch}")
    (folder / name).write_text(text)
    rows.append(f"{name}\t{expected}")
(folder / "expected.tsv").write_text("# case\tline the check must print\n" + "\n".join(rows) + "\n")
