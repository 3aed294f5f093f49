#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# The distance work is elementwise and needs no BLAS threads.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
import numpy as np

PREFIX = "sg13g2_"
TIES = ("tiehi", "tielo")
SPARE_NAME = re.compile(r"spare_i(0|[1-9][0-9]*)_(.+)_(0|[1-9][0-9]*)")
TIE_NAME = re.compile(r"spare_i(0|[1-9][0-9]*)_(tiehi|tielo)_(0|[1-9][0-9]*)")
TIE_FANOUT = 8  # the kit's fanout limit
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap)_.*|sg13g2_antennanp")
PLACED = ("PLACED", "FIXED")
ORIENTS = {"N": False, "S": False, "FN": False, "FS": False, "E": True, "W": True, "FE": True, "FW": True}
COMPONENT_KEYS = ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "GENERATE", "HALO", "ROUTEHALO", "PROPERTY", "MASKSHIFT")
STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA", "ROW",
              "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE")
SKIPPED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "REGIONS",
                    "GROUPS", "SCANCHAINS", "STYLES", "PROPERTYDEFINITIONS")
CHUNK = 4096


class Unreadable(Exception):
    pass


# LEF
def read_lef(path, macros):
    macro = None
    pin = None
    definitions = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            key = fields[0]
            if definitions or key == "PROPERTYDEFINITIONS":
                definitions = fields != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if key == "MACRO":
                    if len(fields) != 2:
                        raise Unreadable(f"{path}:{number}: not read: {line.strip()}")
                    macro = {"name": fields[1], "class": None, "size": None, "pins": {}}
                continue

            if pin is not None:
                if key == "DIRECTION":
                    pin["direction"] = fields[1]
                elif key == "USE":
                    pin["use"] = fields[1]
                elif key == "END" and fields[1:2] == [pin["name"]]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                continue

            if key == "CLASS":
                macro["class"] = fields[1]
            elif key == "SIZE":
                if len(fields) < 4 or fields[2] != "BY":
                    raise Unreadable(f"{path}:{number}: size not read: {line.strip()}")
                try:
                    macro["size"] = (float(fields[1]), float(fields[3].rstrip(";")))
                except ValueError:
                    raise Unreadable(f"{path}:{number}: size not read: {line.strip()}")
            elif key == "PIN":
                pin = {"name": fields[1], "direction": None, "use": "SIGNAL"}
            elif key == "END" and fields[1:2] == [macro["name"]]:
                if macro["size"] is None:
                    raise Unreadable(f"{path}:{number}: macro {macro['name']} has no SIZE")
                macros[macro["name"]] = macro
                macro = None
    if macro is not None:
        raise Unreadable(f"{path}: macro {macro['name']} is not closed")


# LIBERTY
def read_leakage(path):
    unit = None
    leakage = {}
    cell = None
    cell_line = re.compile(r'\s*cell\s*\(\s*"?([^"\s)]+)"?\s*\)')
    unit_line = re.compile(r'\s*leakage_power_unit\s*:\s*"?\s*([0-9.]+)\s*([munpf]?W)\s*"?\s*;')
    value_line = re.compile(r"\s*cell_leakage_power\s*:\s*([-+0-9.eE]+)\s*;")
    with open(path) as liberty:
        for line in liberty:
            if "cell" not in line and "leakage_power_unit" not in line:
                continue
            match = cell_line.match(line)
            if match:
                cell = match[1]
                continue
            match = value_line.match(line)
            if match and cell is not None and cell not in leakage:
                leakage[cell] = float(match[1])
                continue
            match = unit_line.match(line)
            if match:
                unit = (float(match[1]), match[2])
    if unit is None:
        raise Unreadable(f"{path}: no leakage_power_unit")
    return leakage, unit


# MIX
def read_mix(path, macros):
    mix = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["cell", "count", "use"]:
        raise Unreadable(f"{path}:1: header must be cell, count, use")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not fields[1].isdigit() or int(fields[1]) < 1:
            raise Unreadable(f"{path}:{number}: expected cell, count and use: {line}")
        cell = fields[0]
        if not cell.startswith(PREFIX) or cell[len(PREFIX):] in TIES:
            raise Unreadable(f"{path}:{number}: {cell} cannot be a spare type")
        if cell in mix:
            raise Unreadable(f"{path}:{number}: {cell} is listed twice")
        if cell not in macros:
            raise Unreadable(f"{path}:{number}: {cell} is not in the LEF")
        mix[cell] = int(fields[1])
    if not mix:
        raise Unreadable(f"{path}: no spare types")
    return mix


# DEF
def parse_component(tokens, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Unreadable(f"{where}: component not read")
    name, master = tokens[1], tokens[2]
    status = orient = None
    x = y = 0
    position = 3
    try:
        while position < len(tokens):
            if tokens[position] != "+":
                raise Unreadable(f"{where}: unexpected '{tokens[position]}' in component {name}")
            key = tokens[position + 1]
            if key in PLACED or key == "COVER":
                if tokens[position + 2] != "(" or tokens[position + 5] != ")" or tokens[position + 6] not in ORIENTS:
                    raise Unreadable(f"{where}: placement of {name} not read")
                x, y = int(tokens[position + 3]), int(tokens[position + 4])
                status, orient = key, tokens[position + 6]
                position += 7
            elif key == "UNPLACED":
                status = key
                position += 2
            elif key in COMPONENT_KEYS:
                position += 2
                while position < len(tokens) and tokens[position] != "+":
                    position += 1
            else:
                raise Unreadable(f"{where}: unknown component attribute '{key}' of {name}")
    except (IndexError, ValueError):
        raise Unreadable(f"{where}: component {name} not read")
    return name, (master, status, x, y, orient)


def parse_connections(tokens, start, connections, where):
    """Read ( COMP PIN ) groups from tokens[start:]; True once the list has ended."""
    position = start
    while position < len(tokens):
        token = tokens[position]
        if token in ("+", ";"):
            return True
        if token != "(":
            raise Unreadable(f"{where}: unexpected '{token}' in a connection list")
        end = position + 3
        if end < len(tokens) and tokens[end] == "+":
            if tokens[end + 1:end + 2] != ["SYNTHESIZED"]:
                raise Unreadable(f"{where}: connection not read")
            end += 2
        if end >= len(tokens) or tokens[end] != ")":
            raise Unreadable(f"{where}: connection not read")
        connections.append((tokens[position + 1], tokens[position + 2]))
        position = end + 1
    return False


def read_def(path, keep):
    units = None
    components = {}
    nets = {}
    special = []
    declared = {}
    counted = defaultdict(int)
    seen = set()
    section = None
    statement = []
    net = None
    listing = False
    open_statement = False
    ended = False
    with open(path) as design:
        for number, line in enumerate(design, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue

            # connection lists of the nets
            if section in ("NETS", "SPECIALNETS"):
                if net is None:
                    if text == "END " + section:
                        section = None
                        continue
                    if not text.startswith("- "):
                        raise Unreadable(f"{path}:{number}: expected a net: {text[:80]}")
                    tokens = text.split()
                    if len(tokens) < 2:
                        raise Unreadable(f"{path}:{number}: net without a name")
                    counted[section] += 1
                    net = (tokens[1], [])
                    listing = not parse_connections(tokens, 2, net[1], f"{path}:{number}")
                elif listing:
                    listing = not parse_connections(text.split(), 0, net[1], f"{path}:{number}")
                if text.endswith(";"):
                    if any(component.startswith(keep) for component, _ in net[1]):
                        if section == "NETS":
                            if net[0] in nets:
                                raise Unreadable(f"{path}:{number}: net {net[0]} given twice")
                            nets[net[0]] = net[1]
                        else:
                            special.append(net)
                    net = None
                    listing = False
                continue

            if section == "COMPONENTS":
                if not statement:
                    if text == "END COMPONENTS":
                        section = None
                        continue
                    if not text.startswith("- "):
                        raise Unreadable(f"{path}:{number}: expected a component: {text[:80]}")
                    start = number
                statement.append(text)
                if text.endswith(";"):
                    where = f"{path}:{start}"
                    name, component = parse_component(" ".join(statement)[:-1].split(), where)
                    if name in components:
                        raise Unreadable(f"{where}: component {name} given twice")
                    components[name] = component
                    statement = []
                continue

            if section is not None:
                if text == "END " + section:
                    section = None
                continue

            # top-level statements
            fields = text.split()
            if open_statement:
                open_statement = not text.endswith(";")
                continue
            if fields[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                if len(fields) != 3 or not fields[1].isdigit() or fields[2] != ";":
                    raise Unreadable(f"{path}:{number}: section header not read: {text}")
                if fields[0] in seen:
                    raise Unreadable(f"{path}:{number}: second {fields[0]} section")
                section = fields[0]
                seen.add(section)
                declared[section] = int(fields[1])
            elif fields[0] in SKIPPED_SECTIONS:
                section = fields[0]
            elif text == "END DESIGN":
                ended = True
            elif fields[0] not in STATEMENTS or ended:
                raise Unreadable(f"{path}:{number}: not read: {text[:80]}")
            else:
                if fields[0] == "UNITS":
                    if fields[1:3] != ["DISTANCE", "MICRONS"] or len(fields) < 4 or not fields[3].isdigit():
                        raise Unreadable(f"{path}:{number}: units not read: {text}")
                    units = int(fields[3])
                open_statement = not text.endswith(";")

    if section is not None or statement or net is not None or open_statement or not ended:
        raise Unreadable(f"{path}: ends before END DESIGN")
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "NETS"):
        if name not in seen:
            raise Unreadable(f"{path}: no {name} section")
    if len(components) != declared["COMPONENTS"]:
        raise Unreadable(f"{path}: COMPONENTS declares {declared['COMPONENTS']}, holds {len(components)}")
    for name in ("NETS", "SPECIALNETS"):
        if name in seen and counted[name] != declared[name]:
            raise Unreadable(f"{path}: {name} declares {declared[name]}, holds {counted[name]}")
    return units, components, nets, special


def centre(component, macros, units):
    master, _, x, y, orient = component
    width, height = macros[master]["size"]
    if ORIENTS[orient]:
        width, height = height, width
    return x + width * units / 2, y + height * units / 2


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell islands of a placed or routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF file, repeatable")
    parser.add_argument("--mix", required=True, help="spare types of one island (cell, count, use)")
    parser.add_argument("--islands", type=int, required=True, help="planned island count")
    parser.add_argument("--reach", type=float, default=150.0, help="um from any logic cell to each spare type")
    parser.add_argument("--liberty", required=True, help="typical-corner liberty for the spares' leakage")
    parser.add_argument("--table", help="TSV of the islands to write")
    parser.add_argument("--share", default="1,2.5", help="least and greatest spare share of the cell area, percent")
    parser.add_argument("--allow-used", action="store_true",
                        help="after a metal-only change: list spares whose output is loaded as used, "
                             "leave them out of the tie and reach checks, and do not fail on them")
    parser.add_argument("--report-used-reach", action="store_true",
                        help="with --allow-used: print the reach of the spares left, beyond the limit "
                             "included, without failing on it")
    args = parser.parse_args()

    try:
        if args.islands < 1:
            raise Unreadable(f"--islands {args.islands}: at least one island must be planned")
        macros = {}
        for path in args.lef:
            read_lef(path, macros)
        mix = read_mix(args.mix, macros)
        for tie in TIES:
            if PREFIX + tie not in macros:
                raise Unreadable(f"{PREFIX}{tie} is not in the LEF")
        leakage, leakage_unit = read_leakage(args.liberty)
        units, components, nets, special = read_def(args.def_file, "spare_")
        missing = sorted({master for master, *_ in components.values()
                          if master.startswith(PREFIX) and master not in macros})
        if missing:
            raise Unreadable(f"cells missing from the LEF: {' '.join(missing)}")
    except (OSError, Unreadable) as error:
        print(error)
        print("spare-reach: FAIL cannot run")
        return 1
    failures = defaultdict(list)

    # COUNT AND MIX
    mix_short = {cell[len(PREFIX):]: cell for cell in mix}
    members = defaultdict(dict)
    beyond_plan = defaultdict(list)
    spare_names = set()
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        spare_names.add(name)
        master, status = component[0], component[1]
        match = TIE_NAME.fullmatch(name)
        if match:
            island, cell, index = int(match[1]), PREFIX + match[2], None
        else:
            match = SPARE_NAME.fullmatch(name)
            if not match or match[2] not in mix_short:
                failures["count and mix"].append(f"{name} ({master}) does not follow spare_i<island>_<cell>_<k>")
                continue
            island, cell, index = int(match[1]), mix_short[match[2]], int(match[3])
            if index >= mix[cell]:
                failures["count and mix"].append(f"{name}: island {island} holds more than {mix[cell]} {cell}")
                continue
        if master != cell:
            failures["count and mix"].append(f"{name} is a {master}, expected {cell}")
            continue
        if island >= args.islands:
            beyond_plan[island].append(name)
            continue
        if status not in PLACED:
            failures["count and mix"].append(f"{name} is not placed ({status or 'no status'})")
        members[island][name] = (cell, index)

    for island, names in sorted(beyond_plan.items()):
        failures["count and mix"].append(f"island {island} is beyond the planned {args.islands} "
                                         f"({len(names)} instances such as {names[0]})")

    expected = {}
    for island in range(args.islands):
        names = {f"spare_i{island}_{cell[len(PREFIX):]}_{index}": cell
                 for cell, count in mix.items() for index in range(count)}
        expected[island] = names
        if not members[island]:
            failures["count and mix"].append(f"island {island} is missing")
            continue
        if not any(index is None for _, index in members[island].values()):
            failures["count and mix"].append(f"island {island} has no tie cell")
        for name, cell in names.items():
            if name not in members[island]:
                failures["count and mix"].append(f"island {island} lacks {name} ({cell})")

    # PIN DIRECTIONS AND NETS
    def pin_kind(master, pin):
        record = macros.get(master, {"pins": {}})["pins"].get(pin)
        if record is None:
            return None
        if record["use"] in ("POWER", "GROUND"):
            return "supply"
        return record["direction"]

    pin_net = {}
    for net, connections in nets.items():
        for component, pin in connections:
            if component.startswith("spare_"):
                if component not in components:
                    failures["ties"].append(f"net {net} names {component}, which is not a component")
                    continue
                if pin_kind(components[component][0], pin) is None:
                    failures["ties"].append(f"net {net} names {component} pin {pin}, which its cell lacks")
                    continue
                if (component, pin) in pin_net:
                    failures["ties"].append(f"{component} pin {pin} is on nets {pin_net[(component, pin)]} and {net}")
                pin_net[(component, pin)] = net
    for net, connections in special:
        for component, pin in connections:
            if component in components and pin_kind(components[component][0], pin) not in ("supply", None):
                failures["ties"].append(f"{component} pin {pin} is on special net {net}")

    tie_pins = {}
    for island in members:
        for name, (tie, index) in sorted(members[island].items()):
            if index is not None:
                continue
            outputs = [pin for pin in macros[tie]["pins"] if pin_kind(tie, pin) == "OUTPUT"]
            tie_pins[island, name] = (name, outputs[0]) if len(outputs) == 1 else None
            if len(outputs) != 1:
                failures["ties"].append(f"{tie} has {len(outputs)} outputs in the LEF, expected one")

    # USED SPARES
    used = set()
    for island in members:
        for name, (cell, index) in members[island].items():
            if index is None:
                continue
            for pin in macros[cell]["pins"]:
                if pin_kind(cell, pin) == "OUTPUT" and (name, pin) in pin_net and \
                        any((component, other) != (name, pin) for component, other in nets[pin_net[(name, pin)]]):
                    used.add(name)
    if not args.allow_used:
        used = set()

    # TIES
    drivers = {}
    for (island, tie), pin in tie_pins.items():
        if pin and pin in pin_net:
            drivers.setdefault(pin_net[pin], []).append((island, tie))
    for island in sorted(members):
        for name, (cell, index) in sorted(members[island].items()):
            if index is None or name in used:
                continue
            for pin in macros[cell]["pins"]:
                kind = pin_kind(cell, pin)
                if kind == "INOUT":
                    failures["ties"].append(f"{name} pin {pin} is INOUT, which this check cannot judge")
                if kind != "INPUT":
                    continue
                net = pin_net.get((name, pin))
                if net is None:
                    failures["ties"].append(f"{name} input {pin} is not connected")
                    continue
                sources = drivers.get(net, [])
                if not any(source == island for source, _ in sources):
                    driven = ", ".join(tie for _, tie in sources) or "no tie"
                    failures["ties"].append(f"{name} input {pin} is on net {net}, driven by {driven}")

    # OUTPUTS
    for island in sorted(members):
        for name, (cell, index) in sorted(members[island].items()):
            if index is None or name in used:
                continue
            for pin in macros[cell]["pins"]:
                if pin_kind(cell, pin) != "OUTPUT" or (name, pin) not in pin_net:
                    continue
                net = pin_net[(name, pin)]
                loads = [f"{component} {other}" for component, other in nets[net] if (component, other) != (name, pin)]
                if loads:
                    shown = ", ".join(loads[:4]) + (f" and {len(loads) - 4} more" if len(loads) > 4 else "")
                    failures["outputs"].append(f"{name} output {pin} drives net {net}: {shown}")

    # TIE SHARING
    for (island, tie), pin in sorted(tie_pins.items()):
        if not pin or pin not in pin_net:
            if pin:
                failures["ties"].append(f"{tie} drives nothing")
            continue
        net = pin_net[pin]
        loads = len(nets[net]) - 1
        if loads < 1 or loads > TIE_FANOUT:
            failures["ties"].append(f"{tie} net {net} has {loads} loads, expected 1 to {TIE_FANOUT}")
        for component, other in nets[net]:
            if (component, other) == pin:
                continue
            member = members.get(island, {}).get(component)
            if member and member[1] is not None and pin_kind(member[0], other) == "INPUT":
                continue
            failures["tie sharing"].append(f"{pin[0]} net {net} also reaches {component} {other}")

    # REACH
    logic = []
    for name, component in components.items():
        master, status = component[0], component[1]
        if name in spare_names or master not in macros or NOT_LOGIC.fullmatch(master):
            continue
        if macros[master]["class"] != "CORE":
            continue
        if status not in PLACED:
            failures["reach"].append(f"logic cell {name} ({master}) is not placed")
            continue
        logic.append(name)
    if not logic:
        failures["reach"].append("no placed logic cell found")
    logic_xy = np.array([centre(components[name], macros, units) for name in logic], dtype=float).reshape(-1, 2)

    reach_lines = []
    used_holes = []
    worst_overall = 0.0
    for cell in mix:
        spares = [name for island in members for name, (member, index) in members[island].items()
                  if name not in used
                  if member == cell and components[name][1] in PLACED]
        if not spares:
            failures["reach"].append(f"{cell}: no placed spare")
            continue
        if not logic:
            continue
        spare_xy = np.array([centre(components[name], macros, units) for name in spares], dtype=float)
        nearest = np.empty(len(logic))
        which = np.empty(len(logic), dtype=int)
        for start in range(0, len(logic), CHUNK):
            block = logic_xy[start:start + CHUNK]
            distance = (np.abs(block[:, None, 0] - spare_xy[None, :, 0])
                        + np.abs(block[:, None, 1] - spare_xy[None, :, 1]))
            which[start:start + CHUNK] = distance.argmin(axis=1)
            nearest[start:start + CHUNK] = distance[np.arange(len(block)), which[start:start + CHUNK]]
        nearest /= units
        worst = int(nearest.argmax())
        beyond = int((nearest > args.reach).sum())
        worst_overall = max(worst_overall, nearest[worst])
        reach_lines.append(f"  {cell:<22} {nearest[worst]:8.1f} um  {logic[worst]} ({components[logic[worst]][0]})"
                           f", nearest {spares[which[worst]]}")
        if beyond:
            holes = used_holes if args.allow_used and args.report_used_reach else failures["reach"]
            holes.append(f"{cell}: {beyond} logic cell{'s' * (beyond > 1)} beyond {args.reach:g} um, "
                                     f"worst {nearest[worst]:.1f} um at {logic[worst]}")

    # AREA AND LEAKAGE
    def area(master):
        width, height = macros[master]["size"]
        return width * height

    present = [name for island in members for name in members[island]]
    ties = sum(1 for island in members for _, index in members[island].values() if index is None)
    spare_area = sum(area(components[name][0]) for name in present)
    logic_area = sum(area(components[name][0]) for name in logic)
    share = 100.0 * spare_area / (spare_area + logic_area) if spare_area + logic_area else 0.0
    try:
        share_low, share_high = (float(value) for value in args.share.split(","))
    except ValueError:
        print(f"--share {args.share}: give LOW,HIGH in percent")
        print("spare-reach: FAIL cannot run")
        return 1
    if present and not share_low <= share <= share_high:
        failures["share"].append(f"spares take {share:.3f} % of logic and spares, outside {share_low:g} to "
                                 f"{share_high:g} %")
    total_leakage = 0.0
    for name in present:
        master = components[name][0]
        if master not in leakage:
            failures["leakage"].append(f"{master} has no cell_leakage_power in {args.liberty}")
            continue
        total_leakage += leakage[master]
    scale, unit = leakage_unit

    # TABLE
    if args.table:
        Path(args.table).parent.mkdir(parents=True, exist_ok=True)
        with open(args.table, "w") as table:
            table.write("island\tx_um\ty_um\tcells\texpected\tmissing\n")
            for island in sorted(set(range(args.islands)) | set(members)):
                names = members.get(island, {})
                lacking = sorted(set(expected.get(island, {})) - set(names))
                placed = [name for name in names if components[name][1] in PLACED]
                if placed:
                    xy = np.array([centre(components[name], macros, units) for name in placed]).mean(axis=0) / units
                    x, y = f"{xy[0]:.2f}", f"{xy[1]:.2f}"
                else:
                    x = y = "-"
                table.write(f"{island}\t{x}\t{y}\t{len(names)}\t{len(expected.get(island, {}))}\t"
                            f"{','.join(lacking) or '-'}\n")

    # REPORT
    islands_found = len([island for island in members if members[island]])
    print(f"islands: {args.islands} planned, {islands_found} found")
    print(f"logic cells: {len(logic)}, {logic_area:.1f} um2")
    for check in ("count and mix", "ties", "outputs", "tie sharing", "reach", "share", "leakage"):
        state = "FAIL" if failures[check] else "pass"
        print(f"{check}: {state}")
        for line in failures[check]:
            print(f"  {line}")
    if used_holes:
        print(f"reach of the spares left after use (reported, not judged): {len(used_holes)} types beyond "
              f"{args.reach:g} um")
        for line in used_holes:
            print(f"  {line}")
    if args.allow_used:
        print(f"used spares: {len(used)}" + (f" ({', '.join(sorted(used)[:8])}"
                                              f"{' and more' if len(used) > 8 else ''})" if used else ""))
    print(f"worst reach per spare type (limit {args.reach:g} um):")
    for line in reach_lines:
        print(line)
    print(f"spares: {len(present) - ties} cells and {ties} ties, {spare_area:.1f} um2, "
          f"{share:.3f} % of logic and spares")
    print(f"spare leakage: {total_leakage * scale:.1f} {unit} at {Path(args.liberty).stem} "
          f"(cell_leakage_power, leakage_power_unit {scale:g}{unit})")

    failed = [check for check in failures if failures[check]]
    if failed:
        count = sum(len(failures[check]) for check in failed)
        print(f"spare-reach: FAIL {count} findings in {', '.join(failed)}")
        return 1
    if used_holes:
        print(f"spare-reach: PASS {islands_found} islands, {len(present)} spares, worst reach of the spares "
              f"left {worst_overall:.1f} um, {len(used_holes)} types beyond {args.reach:g} um "
              f"(reported, not judged)")
    else:
        print(f"spare-reach: PASS {islands_found} islands, {len(present)} spares, "
              f"worst reach {worst_overall:.1f} um within {args.reach:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
