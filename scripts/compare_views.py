#!/usr/bin/env python3
"""Holds an ECO's hand-off views to those of the frozen block, or a new
release's views to those of the release before.

Usage: compare_views.py FROZEN_VIEWS ECO_VIEWS DESIGN [--tolerance NS] [--release | --configuration]

The tolerance, 0.020 ns unless given, is the one within which each timing
view must match its own routed block in make views-check.

The abstracts must have the same outline and the same pins, each with its
direction, use and shapes. The timing views must have the same pins and
arcs, with every table value of a port arc within the tolerance and every
pin capacitance within 1 %. A clock's minimum period follows the paths inside
the block, which the ECO changes, so it is printed and left to sign-off's
slack check. The hand-off constraints of each mode must have the same lines;
their numbers are the clock arrivals at the register nearest the mean
arrival, which can change when another register becomes the nearest, so
their differences are printed and not judged. Any other difference fails
the run.

With --release the block was laid out again, so the wiring behind each pin
and every path inside differ. The abstracts must still have the same
outline and pins with the same direction, use and shapes, and their
antenna figures are printed. The timing views must have the same pins and
arcs, and their values are printed by port group. The hand-off constraints
must have the same lines, and each port budget at the pins, computed from
the clock arrivals at each corner, is printed against the release before.
Given the port slacks of the new routed block under the release before's
hand-off constraints (--met, reports of scripts/port_slacks.tcl), every
slack must be met, so that a chip timed with the old budgets stays closed.

With --configuration the block is another configuration of the design on
an outline of its own, so the outline and the places of the pins are
printed, not judged. Each pin must still have the same direction, use and
layer, and the timing views, constraints and budgets are held as with
--release.

A new release may add arcs that its specification gives (--new-arc
PIN,CLOCK,CHECK,CONSTRAINT, one for each arc and corner-independent). Each
must be in the new views and not in the old, and no other arc may be added
or lost.
"""

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+\.\d+|-?\d+")
ANTENNA = re.compile(r"ANTENNA")


def lef_abstract(path):
    """Outline and pins of a LEF macro, obstructions left out."""
    size = None
    pins = {}
    pin = None
    in_obstruction = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = " ".join(words[1:])
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif pin and not in_obstruction:
            pins[pin].append(" ".join(words))
    if size is None or not pins:
        sys.exit(f"{path}: no outline or no pins")
    return size, pins


def pin_kind(line):
    """Direction, use and layer lines of a pin, without places and sizes."""
    words = line.rstrip(" ;").split()
    if words[0] in ("DIRECTION", "USE", "LAYER"):
        return " ".join(words)
    return None


def liberty_arcs(path):
    """Pin capacitances and timing tables of a timing view, by pin and arc."""
    values = {}
    pin = None
    arc = None
    table = None
    text = Path(path).read_text()
    for line in text.replace("\\\n", " ").splitlines():
        line = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            arc = None
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?', line)
        if match and pin:
            arc = [match.group(1)]
            continue
        match = re.match(r'timing_type\s*:\s*(\w+)', line)
        if match and arc is not None:
            arc.append(match.group(1))
            continue
        match = re.match(r'(\w+)\s*\(\s*\w*\s*\)\s*\{', line)
        if match and arc is not None:
            table = match.group(1)
            continue
        match = re.match(r'values\s*\((.*)\)\s*;', line)
        if match and pin and arc is not None and table:
            numbers = [float(x) for x in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", match.group(1))]
            key = (pin, tuple(arc), table)
            while key in values:
                key = key + ("again",)
            values[key] = numbers
            continue
        match = re.match(r'capacitance\s*:\s*([-\d.]+)', line)
        if match and pin:
            values[(pin, "capacitance")] = [float(match.group(1))]
    if not values:
        sys.exit(f"{path}: no pins or arcs")
    return values


def sdc_lines(path):
    """Lines of a hand-off SDC without comments. The arrivals of a typical
    corner, which a configuration's views add, are left out, so that the
    slow and fast lines compare with those of a release without them."""
    lines = []
    skip = 0
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if skip:
            skip -= 1
            continue
        if line == '} elseif {$::view_corner eq "typical"} {':
            skip = 3
            continue
        line = line.replace("{slow typical fast}", "{slow fast}").replace("slow, typical or fast", "slow or fast")
        if line and not line.startswith("#"):
            lines.append(line)
    if not lines:
        sys.exit(f"{path}: empty")
    return lines


def port_budgets(path):
    """Each input and output delay of a hand-off SDC, by corner, with the
    clock arrivals of that corner put in. The arrivals are set twice, first
    for the slow corner and then for the fast one."""
    arrivals = {"slow": {}, "fast": {}}
    budgets = {}
    for line in sdc_lines(path):
        match = re.match(r"set (\w+_clk_\w+) (-?[\d.]+)$", line)
        if match:
            corner = "slow" if match.group(1) not in arrivals["slow"] else "fast"
            arrivals[corner][match.group(1)] = float(match.group(2))
            continue
        match = re.match(r"(set_(?:input|output)_delay) -clock (\S+) (-max|-min) \[expr \{(.*)\}\] (.*)$", line)
        if not match:
            continue
        for corner in ("slow", "fast"):
            text = match.group(4)
            for name, value in arrivals[corner].items():
                text = text.replace(f"${name}", repr(value))
            if not re.fullmatch(r"[-+ .\d()]+", text):
                sys.exit(f"{path}: can't evaluate '{match.group(4)}' at the {corner} corner")
            key = (corner, match.group(1), match.group(2), match.group(3), match.group(5))
            while key in budgets:
                key = key + ("again",)
            budgets[key] = eval(text)
    if not budgets:
        sys.exit(f"{path}: no port budget with a clock arrival")
    return budgets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("design")
    parser.add_argument("--tolerance", type=float, default=0.020)
    parser.add_argument("--release", action="store_true", help="a release laid out again, not an ECO")
    parser.add_argument("--configuration", action="store_true",
                        help="another configuration on its own outline: pins by direction, use and layer")
    parser.add_argument("--met", nargs="*", default=[], help="port slack reports that must have no negative slack")
    parser.add_argument("--new-arc", action="append", default=[],
                        help="PIN,CLOCK,CHECK,CONSTRAINT: an arc that the new release adds")
    args = parser.parse_args()
    if args.configuration:
        args.release = True
    failures = 0

    # ABSTRACT
    frozen_size, frozen_pins = lef_abstract(Path(args.frozen) / f"{args.design}.lef")
    eco_size, eco_pins = lef_abstract(Path(args.eco) / f"{args.design}.lef")
    if args.configuration:
        print(f"info  outline {eco_size}, the release before {frozen_size}")
        for pins in (frozen_pins, eco_pins):
            for name in pins:
                pins[name] = [pin_kind(line) for line in pins[name] if pin_kind(line)]
    elif frozen_size != eco_size:
        print(f"FAIL  outline {eco_size}, frozen {frozen_size}")
        failures += 1
    else:
        print(f"ok    outline {eco_size}")
    if args.release:
        antenna = sorted(name for name in set(frozen_pins) & set(eco_pins) if frozen_pins[name] != eco_pins[name])
        for pins in (frozen_pins, eco_pins):
            for name in pins:
                pins[name] = [line for line in pins[name] if not ANTENNA.match(line)]
        antenna = [name for name in antenna if frozen_pins[name] == eco_pins[name]]
        print(f"info  antenna figures differ at {len(antenna)} pins, which are wired anew")
    changed = sorted(name for name in set(frozen_pins) | set(eco_pins) if frozen_pins.get(name) != eco_pins.get(name))
    for name in changed[:20]:
        print(f"FAIL  pin {name} differs")
    failures += len(changed)
    if not changed:
        print(f"ok    {len(eco_pins)} pins with the same direction, use and "
              + ("layers" if args.configuration else "shapes"))

    # TIMING VIEWS
    for corner in ("slow", "fast"):
        frozen = liberty_arcs(Path(args.frozen) / f"{args.design}_{corner}.lib")
        eco = liberty_arcs(Path(args.eco) / f"{args.design}_{corner}.lib")
        expected = set()
        for entry in args.new_arc:
            fields = entry.split(",")
            if len(fields) != 4:
                parser.error(f"--new-arc {entry}: want PIN,CLOCK,CHECK,CONSTRAINT")
            expected.add((fields[0], (fields[1], fields[2]), fields[3]))
        added = set(eco) - set(frozen)
        lost = set(frozen) - set(eco)
        if lost or added != expected:
            differ = sorted(lost | (added ^ expected), key=str)[:5]
            print(f"FAIL  {corner} timing view: arcs differ, such as {differ}")
            failures += 1
            continue
        for key in sorted(added, key=str):
            print(f"info  {corner} timing view: new arc {key}, values {eco[key][0]} .. {eco[key][-1]} ns")
        largest = (0.0, ())
        capacitance = (0.0, "")
        groups = {}
        resized = 0
        for key in frozen:
            if len(frozen[key]) != len(eco[key]):
                if args.release:
                    resized += 1
                    continue
                print(f"FAIL  {corner} timing view: table {key} changed size")
                failures += 1
                continue
            if args.release and key[1] != "capacitance" and key[1][-1] != "minimum_period":
                group = re.sub(r"\[\d+\]$", "", key[0])
                step = max(abs(new - old) for old, new in zip(frozen[key], eco[key]))
                groups[group] = max(groups.get(group, 0.0), step)
            if key[1] != "capacitance" and key[1][-1] == "minimum_period":
                print(f"info  {corner} timing view: minimum period of {key[0]} {frozen[key][0]} -> {eco[key][0]} ns")
                continue
            for old, new in zip(frozen[key], eco[key]):
                if key[1] == "capacitance":
                    share = abs(new - old) / max(abs(old), 1e-9)
                    capacitance = max(capacitance, (share, key[0]))
                else:
                    largest = max(largest, (abs(new - old), key))
        tables = sum(1 for key in frozen if key[1] != "capacitance" and key[1][-1] != "minimum_period")
        if args.release:
            print(f"ok    {corner} timing view: the same {tables} tables of the same pins and arcs; "
                  f"{resized} with other index points")
            for group, step in sorted(groups.items(), key=lambda item: -item[1]):
                print(f"info  {corner} timing view: {group} arcs differ by up to {step:.4f} ns")
            print(f"info  {corner} timing view: pin capacitance differs by up to {100 * capacitance[0]:.0f} % "
                  f"({capacitance[1]})")
            continue
        verdict = "ok  " if largest[0] <= args.tolerance and capacitance[0] <= 0.01 else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"{verdict}  {corner} timing view: {tables} tables alike within {largest[0]:.4f} ns (allowed "
              f"{args.tolerance}, largest at {largest[1]}), pin capacitance within {100 * capacitance[0]:.2f} %")

    # CONSTRAINTS
    for mode in ("func", "shift"):
        frozen = sdc_lines(Path(args.frozen) / f"{args.design}_{mode}.sdc")
        eco = sdc_lines(Path(args.eco) / f"{args.design}_{mode}.sdc")
        if len(frozen) != len(eco):
            print(f"FAIL  {mode} constraints: {len(eco)} lines, frozen {len(frozen)}")
            failures += 1
            continue
        largest = 0.0
        differing = 0
        for old, new in zip(frozen, eco):
            if NUMBER.sub("#", old) != NUMBER.sub("#", new):
                print(f"FAIL  {mode} constraints: '{new}' for '{old}'")
                failures += 1
                continue
            for old_value, new_value in zip(NUMBER.findall(old), NUMBER.findall(new)):
                step = abs(float(old_value) - float(new_value))
                if step > 0:
                    differing += 1
                    print(f"info  {mode} constraints: {new.split()[1] if new.startswith('set ') else new} "
                          f"{old_value} -> {new_value}")
                largest = max(largest, step)
        print(f"ok    {mode} constraints: {len(eco)} lines alike; {differing} clock arrival figures differ, "
              f"by at most {largest:.4f} ns (not judged)")
        if args.release:
            frozen_budgets = port_budgets(Path(args.frozen) / f"{args.design}_{mode}.sdc")
            eco_budgets = port_budgets(Path(args.eco) / f"{args.design}_{mode}.sdc")
            if set(frozen_budgets) != set(eco_budgets):
                print(f"FAIL  {mode} port budgets: not the same set")
                failures += 1
                continue
            for key in sorted(frozen_budgets):
                step = eco_budgets[key] - frozen_budgets[key]
                print(f"info  {mode} port budget {key[0]} {key[1]} {key[3]} {key[4]}: "
                      f"{frozen_budgets[key]:.4f} -> {eco_budgets[key]:.4f} ns ({step:+.4f})")

    # THE BUDGETS OF THE RELEASE BEFORE
    for report in args.met:
        worst = None
        count = 0
        for line in Path(report).read_text().splitlines():
            words = line.split()
            if len(words) != 4:
                sys.exit(f"{report}: unparsed line '{line}'")
            for side, value in zip(("setup", "hold"), words[1:3]):
                if value == "none":
                    continue
                count += 1
                if worst is None or float(value) < worst[0]:
                    worst = (float(value), words[0], side)
        if worst is None:
            sys.exit(f"{report}: no slack")
        verdict = "ok  " if worst[0] >= 0 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  {Path(report).stem}: {count} port slacks under the release before's hand-off "
              f"constraints, worst {worst[0]:+.4f} ns ({worst[1]} {worst[2]})")

    kept = "pins and budgets" if args.configuration else "pins, outline and budgets"
    print("views-compare: " + ("FAIL" if failures else f"{kept} as "
                               + ("in the release before" if args.release else "frozen")))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
