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
    "wrong_input.tsv": (source.replace("A=q9 B=q10 Y=none910", "A=q9 B=q11 Y=none910"), "wrong for"),
    "fanout.tsv": (source.replace("A0=q2 A1=tie1 S=over_e X=held2", "A0=q2 A1=tie1 S=over_s X=held2")
                   .replace("A=inv9 B=over_e Y=held9", "A=inv9 B=over_s Y=held9"), "drives 9 inputs"),
    "island_overuse.tsv": (source.replace("held1\t3\t", "held1\t1\t"), "uses 2 sg13g2_a21oi_1"),
    "no_driver.tsv": (source.replace("A=inv6 B=nover9 Y=held6", "A=inv6 B=nover8 Y=held6"), "which nothing drives"),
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
