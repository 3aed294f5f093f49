#!/usr/bin/env python3
"""Group the failing ends written by scripts/path_classes.tcl by unit and path class."""
import argparse
import collections
import csv
import sys


def unit_of(name):
    name = name.replace("\\", "")
    if "." in name:
        return name.split(".")[0]
    return "port " + name.split("[")[0]


def path_class(row):
    start_master = row["start_master"]
    end_pin = row["end_pin"].replace("\\", "")
    if row["role"] in ("recovery", "removal"):
        return "reset recovery"
    if start_master.startswith("RM_IHPSG13"):
        return "macro read"
    if end_pin.endswith("/GATE"):
        return "gate enable"
    if "bank_macro" in end_pin or "macro/" in end_pin:
        return "macro input"
    if start_master == "port" or unit_of(row["end"]).startswith("port"):
        return "port"
    return "register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--worst", type=int, default=0, help="also list the N worst ends")
    args = parser.parse_args()
    with open(args.table, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    needed = {"slack", "role", "start", "start_master", "end", "end_pin", "levels", "cell_ns", "net_ns", "launch_ns", "capture_ns"}
    if not rows or not needed <= set(rows[0]):
        if rows:
            sys.exit(f"{args.table}: columns missing: {sorted(needed - set(rows[0]))}")
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(unit_of(row["start"]), unit_of(row["end"]), path_class(row))].append(row)
    print(f"{'from':<16} {'to':<16} {'class':<15} {'ends':>5} {'worst':>7} {'levels':>6} {'cell':>6} {'net':>5} {'launch':>6} {'capture':>7}")
    for key, members in sorted(groups.items(), key=lambda item: min(float(r["slack"]) for r in item[1])):
        worst = min(members, key=lambda r: float(r["slack"]))
        print(f"{key[0]:<16} {key[1]:<16} {key[2]:<15} {len(members):>5} {float(worst['slack']):>7.3f} {worst['levels']:>6} "
              f"{float(worst['cell_ns']):>6.2f} {float(worst['net_ns']):>5.2f} {float(worst['launch_ns']):>6.2f} {float(worst['capture_ns']):>7.2f}")
    failing = [r for r in rows if float(r["slack"]) < 0]
    total = sum(float(r["slack"]) for r in failing)
    print(f"{len(failing)} failing ends, TNS {total:.2f} ns, {len(rows)} ends listed")
    for row in sorted(rows, key=lambda r: float(r["slack"]))[:args.worst]:
        print(f"{float(row['slack']):7.3f} {row['start']} -> {row['end_pin']}")


if __name__ == "__main__":
    main()
