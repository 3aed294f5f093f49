#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import heapq
import math
import multiprocessing
import re
import sys
from collections import defaultdict


class CheckFailure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


# LIBERTY
LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|\\[ \t]*\r?\n|\n'
    r'|(?:[^\s(){}\[\]:;,"\\]+|\[[^\]\n]*\])+|[(){}:;,]', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    text = open(path).read()
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        skipped = text[position:match.start()].strip()
        if skipped:
            line = text.count("\n", 0, position) + 1
            if skipped.startswith('"'):
                raise CheckFailure(f"{path}:{line}: string is not closed (truncated file?)")
            raise CheckFailure(f"{path}:{line}: cannot read '{skipped[:30]}'")
        position = match.end()
        token = match.group()
        if token.startswith(("/*", "//", "\\")):
            continue
        tokens.append(token)
    if text[position:].strip():
        raise CheckFailure(f"{path}: cannot read the end of the file")
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path)
    count = len(tokens)
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < count:
        token = tokens[index]
        if token in ("\n", ";"):
            index += 1
            continue
        if token == "}":
            if len(stack) == 1:
                raise CheckFailure(f"{path}: unbalanced '}}'")
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            index += 2
            value = []
            while index < count and tokens[index] not in (";", "\n", "}"):
                value.append(tokens[index].strip('"'))
                index += 1
            stack[-1].attributes[token] = " ".join(value)
        elif following == "(":
            index += 2
            args = []
            while index < count and tokens[index] != ")":
                if tokens[index] not in (",", "\n"):
                    args.append(tokens[index].strip('"'))
                index += 1
            if index == count:
                raise CheckFailure(f"{path}: no ')' closes '{token} ('")
            index += 1
            while index < count and tokens[index] == "\n":
                index += 1
            if index < count and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[token] = args
        else:
            raise CheckFailure(f"{path}: unexpected '{token}' in {stack[-1].kind} {' '.join(stack[-1].args)}")
    if len(stack) != 1:
        raise CheckFailure(f"{path}: {len(stack) - 1} groups are not closed (truncated file?)")
    return root


def unit_scale(text, units, what, path):
    match = re.fullmatch(r"\s*([0-9.eE+-]+)\s*([A-Za-z]+)\s*", text or "")
    if not match or match.group(2).lower() not in units:
        raise CheckFailure(f"{path}: cannot read the {what} unit '{text}'")
    return float(match.group(1)) * units[match.group(2).lower()]


TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
CAPACITANCE_UNITS = {"f": 1.0, "mf": 1e-3, "uf": 1e-6, "nf": 1e-9, "pf": 1e-12, "ff": 1e-15}
SLEW_VARIABLES = ("input_net_transition", "input_transition_time")
LOAD_VARIABLES = ("total_output_net_capacitance",)
ARC_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


class Pin:
    def __init__(self, cell, name, attributes, timings, library):
        self.cell = cell
        self.name = name
        self.direction = attributes.get("direction", "").strip('"')
        self.function = attributes.get("function", "").replace(" ", "")
        self.library = library
        capacitance = attributes.get("capacitance")
        if capacitance is None and ("rise_capacitance" in attributes or "fall_capacitance" in attributes):
            capacitance = max(float(attributes.get(key, 0)) for key in ("rise_capacitance", "fall_capacitance"))
        if capacitance is None and self.direction == "input":
            capacitance = library.default_input_capacitance
        self.capacitance = None if capacitance is None else float(capacitance) * library.capacitance
        self.arcs = []
        for timing in timings:
            arc = {}
            for table in timing.groups:
                if table.kind in ARC_TABLES:
                    arc[table.kind] = library.smallest_slew_row(table, name)
            if arc:
                self.arcs.append(arc)


class Cell:
    def __init__(self, name, pins):
        self.name = name
        self.pins = pins

    def single(self, direction):
        found = [pin for pin in self.pins.values() if pin.direction == direction]
        return found[0] if len(found) == 1 else None

    def follows(self):
        # Buffers, inverters and delay cells pass the quiet level on.
        source = self.single("input")
        target = self.single("output")
        if not source or not target:
            return None
        function = strip_parentheses(target.function)
        if function == source.name:
            return source.name, target.name, False
        if function.startswith("!") and strip_parentheses(function[1:]) == source.name:
            return source.name, target.name, True
        if function.endswith("'") and strip_parentheses(function[:-1]) == source.name:
            return source.name, target.name, True
        return None


def strip_parentheses(text):
    while text.startswith("(") and text.endswith(")"):
        depth = 0
        for position, character in enumerate(text):
            depth += {"(": 1, ")": -1}.get(character, 0)
            if depth == 0 and position < len(text) - 1:
                return text
        text = text[1:-1]
    return text


class Library:
    def __init__(self, path):
        self.path = path
        libraries = parse_liberty(path).find("library")
        if len(libraries) != 1:
            raise CheckFailure(f"{path}: expected one library group, found {len(libraries)}")
        library = libraries[0]
        attributes = library.attributes
        self.time = unit_scale(attributes.get("time_unit", "").strip('"'), TIME_UNITS, "time", path)
        load_unit = attributes.get("capacitive_load_unit")
        if not isinstance(load_unit, list) or len(load_unit) != 2:
            raise CheckFailure(f"{path}: no capacitive_load_unit")
        self.capacitance = unit_scale(" ".join(load_unit), CAPACITANCE_UNITS, "capacitance", path)
        self.voltage = float(attributes["nom_voltage"]) if "nom_voltage" in attributes else None
        default = attributes.get("default_input_pin_cap")
        self.default_input_capacitance = float(default) if default is not None else None

        # Full 0-100 % ramp per table value. The table is measured between the
        # slew thresholds and scaled by the derate to give that time.
        derate = float(attributes.get("slew_derate_from_library", 1.0))
        self.ramp = {}
        for edge in ("rise", "fall"):
            try:
                lower = float(attributes[f"slew_lower_threshold_pct_{edge}"])
                upper = float(attributes[f"slew_upper_threshold_pct_{edge}"])
            except KeyError as missing:
                raise CheckFailure(f"{path}: no {missing.args[0]}")
            self.ramp[edge] = derate * 100.0 / (upper - lower)

        self.templates = {group.args[0]: group for group in library.groups
                          if group.kind.endswith("_template") and group.args}
        types = {group.args[0]: group for group in library.find("type")}
        self.cells = {}
        for cell in library.find("cell"):
            cell_types = dict(types)
            cell_types.update({group.args[0]: group for group in cell.find("type")})
            self.cells[cell.args[0]] = Cell(cell.args[0], self.read_pins(cell, cell_types))

    def read_pins(self, cell, types):
        pins = {}
        for group in cell.groups:
            if group.kind == "pin":
                for name in group.args:
                    pins[name] = Pin(cell.args[0], name, group.attributes, group.find("timing"), self)
            elif group.kind == "bus":
                name = group.args[0]
                bus_type = types.get(group.attributes.get("bus_type", ""))
                if bus_type is None:
                    raise CheckFailure(f"{self.path}: bus {name} of {cell.args[0]} has no known bus_type")
                first, last = int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])
                for bit in range(min(first, last), max(first, last) + 1):
                    attributes = dict(group.attributes)
                    timings = group.find("timing")
                    for member in group.find("pin"):
                        if any(bit in bus_bits(arg, name) for arg in member.args):
                            attributes.update(member.attributes)
                            timings = timings + member.find("timing")
                    pins[f"{name}[{bit}]"] = Pin(cell.args[0], f"{name}[{bit}]", attributes, timings, self)
        return pins

    def smallest_slew_row(self, table, pin):
        where = f"{self.path}: {table.kind} of pin {pin}"
        variables = []
        indexes = []
        template = table.args[0] if table.args else "scalar"
        if template != "scalar":
            if template not in self.templates:
                raise CheckFailure(f"{where}: unknown template {template}")
            for number in (1, 2, 3):
                variable = self.templates[template].attributes.get(f"variable_{number}")
                if variable:
                    variables.append(variable)
                    indexes.append(self.templates[template].attributes.get(f"index_{number}"))
        for number in range(len(variables)):
            if f"index_{number + 1}" in table.attributes:
                indexes[number] = table.attributes[f"index_{number + 1}"]
        axes = [numbers(index[0]) if index else None for index in indexes]
        rows = [numbers(row) for row in table.attributes.get("values", [])]
        if not rows or any(axis is None for axis in axes):
            raise CheckFailure(f"{where}: table without values or index")

        if not variables:
            return None, [rows[0][0] * self.time]
        if len(variables) == 1:
            row = [value for part in rows for value in part]
            if len(row) != len(axes[0]):
                raise CheckFailure(f"{where}: {len(row)} values for {len(axes[0])} indexes")
            if variables[0] in LOAD_VARIABLES:
                return [load * self.capacitance for load in axes[0]], [value * self.time for value in row]
            if variables[0] in SLEW_VARIABLES:
                return None, [row[axes[0].index(min(axes[0]))] * self.time]
        if len(variables) == 2:
            if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
                raise CheckFailure(f"{where}: values do not fit the {len(axes[0])}x{len(axes[1])} index")
            if variables[0] in SLEW_VARIABLES and variables[1] in LOAD_VARIABLES:
                row = rows[axes[0].index(min(axes[0]))]
                return [load * self.capacitance for load in axes[1]], [value * self.time for value in row]
            if variables[0] in LOAD_VARIABLES and variables[1] in SLEW_VARIABLES:
                column = axes[1].index(min(axes[1]))
                return [load * self.capacitance for load in axes[0]], [row[column] * self.time for row in rows]
        raise CheckFailure(f"{where}: unsupported table variables {', '.join(variables)}")


def bus_bits(text, bus):
    match = re.fullmatch(re.escape(bus) + r"\[(\d+)(?::(\d+))?\]", text)
    if not match:
        return range(0)
    first = int(match.group(1))
    last = int(match.group(2)) if match.group(2) else first
    return range(min(first, last), max(first, last) + 1)


def load_libraries(paths):
    cells = {}
    origin = {}
    voltage = None
    for path in paths:
        library = Library(path)
        for name, cell in library.cells.items():
            if name in cells:
                raise CheckFailure(f"cell {name} is in {origin[name]} and in {path}")
            cells[name] = cell
            origin[name] = path
        if voltage is None:
            voltage = library.voltage
    return cells, voltage


def interpolate(loads, values, load):
    if loads is None or len(loads) == 1:
        return values[0]
    points = sorted(zip(loads, values))
    position = 1
    while position < len(points) - 1 and points[position][0] < load:
        position += 1
    (x0, y0), (x1, y1) = points[position - 1], points[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def holding_resistance(pin, level):
    # The driver restores the quiet level with the edge that drives towards it.
    kind = "cell_rise" if level else "cell_fall"
    slopes = []
    for arc in pin.arcs:
        loads, values = arc.get(kind, (None, None))
        if loads and len(loads) >= 2:
            (x0, y0), (x1, y1) = sorted(zip(loads, values))[-2:]
            slopes.append((y1 - y0) / (x1 - x0))
    if not slopes:
        return None
    return max(slopes) / math.log(2)


def fastest_ramp(pin, edge, load):
    times = [interpolate(*arc[f"{edge}_transition"], load) for arc in pin.arcs if f"{edge}_transition" in arc]
    if not times:
        return None
    return min(times) * pin.library.ramp[edge]


# SPEF
SPEF_UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
              "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class Net:
    __slots__ = ("token", "total", "offset", "drivers", "loads")

    def __init__(self, token, total, offset):
        self.token = token
        self.total = total
        self.offset = offset
        self.drivers = []
        self.loads = []


class Parasitics:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.ports = {}
        self.nets = {}
        self.instances = {}
        self.pin_net = {}
        self.port_net = {}
        self.delimiter = ":"
        self.read_index()
        for key in ("*C_UNIT", "*R_UNIT"):
            if key not in self.header:
                raise CheckFailure(f"{path}: no {key} in the header")
        self.capacitance = self.unit("*C_UNIT")
        self.resistance = self.unit("*R_UNIT")
        if not self.nets:
            raise CheckFailure(f"{path}: no *D_NET")

    def unit(self, key):
        fields = self.header[key].split()
        if len(fields) != 2 or fields[1].upper() not in SPEF_UNITS:
            raise CheckFailure(f"{self.path}: cannot read {key} {self.header[key]}")
        return float(fields[0]) * SPEF_UNITS[fields[1].upper()]

    def name(self, token):
        return unescape(self.names.get(token, token))

    def split(self, node):
        instance, _, pin = node.rpartition(self.delimiter)
        return instance, pin

    # Pass 1 keeps the name map, the ports, every net's total and connections
    # and where its section starts. Capacitors and resistors are skipped here.
    def read_index(self):
        section = "header"
        net = None
        offset = 0
        with open(self.path, "rb") as stream:
            for number, raw in enumerate(stream, 1):
                start = offset
                offset += len(raw)
                if section in ("cap", "res") and raw[:1] != b"*":
                    continue
                line = raw.decode("ascii", "replace").strip()
                if not line or line.startswith("//"):
                    continue
                fields = line.split()
                keyword = fields[0]
                if keyword == "*D_NET":
                    if net is not None:
                        raise CheckFailure(f"{self.path}:{number}: *D_NET before the *END of {self.name(net.token)}")
                    if len(fields) != 3:
                        raise CheckFailure(f"{self.path}:{number}: cannot read '{line[:80]}'")
                    net = Net(fields[1], float(fields[2]), start)
                    self.nets[net.token] = net
                    section = "net"
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    if net is None:
                        raise CheckFailure(f"{self.path}:{number}: {keyword} outside a net")
                    section = keyword[1:].lower()
                elif keyword == "*END":
                    if net is None:
                        raise CheckFailure(f"{self.path}:{number}: *END outside a net")
                    net = None
                    section = "nets"
                elif section == "conn" and keyword in ("*P", "*I") and len(fields) >= 3:
                    self.connect(net, fields, number)
                elif keyword == "*NAME_MAP":
                    section = "map"
                elif keyword == "*PORTS":
                    section = "ports"
                elif keyword in ("*R_NET", "*D_PNET", "*R_PNET"):
                    raise CheckFailure(f"{self.path}:{number}: {keyword} is not supported")
                elif section == "map" and len(fields) == 2 and keyword.startswith("*"):
                    self.names[keyword] = fields[1]
                elif section == "ports" and len(fields) >= 2 and not keyword.startswith("*"):
                    self.ports[keyword] = fields[1]
                elif section == "header" and keyword.startswith("*"):
                    self.header[keyword] = line[len(keyword):].strip().strip('"')
                    if keyword == "*DELIMITER":
                        self.delimiter = self.header[keyword]
                else:
                    raise CheckFailure(f"{self.path}:{number}: cannot read '{line[:80]}'")
        if net is not None:
            raise CheckFailure(f"{self.path}: ends inside net {self.name(net.token)} (truncated file?)")

    def connect(self, net, fields, number):
        node, direction = fields[1], fields[2]
        if direction not in ("I", "O", "B"):
            raise CheckFailure(f"{self.path}:{number}: unknown direction {direction}")
        if fields[0] == "*P":
            self.port_net[node] = net.token
            entry = (node, None, None)
        else:
            if "*D" not in fields[3:-1]:
                raise CheckFailure(f"{self.path}:{number}: instance pin {node} without *D cell")
            cell = fields[fields.index("*D", 3) + 1]
            instance, pin = self.split(node)
            if self.instances.setdefault(instance, cell) != cell:
                raise CheckFailure(f"{self.path}:{number}: {self.name(instance)} is given two cells")
            self.pin_net[(instance, pin)] = net.token
            entry = (node, instance, pin)
        # An input port drives its net, an output port loads it.
        drives = direction in ("B", "O") if entry[1] else direction in ("B", "I")
        if drives:
            net.drivers.append(entry)
        if direction == "B" or not drives:
            net.loads.append(entry)

    # Pass 2 reads the capacitors and resistors of the nets asked for.
    def read_bodies(self, tokens):
        bodies = {}
        with open(self.path, "rb") as stream:
            for token in sorted(tokens, key=lambda token: self.nets[token].offset):
                stream.seek(self.nets[token].offset)
                grounds, couplings, resistors = [], [], []
                section = None
                for raw in stream:
                    fields = raw.decode("ascii", "replace").split()
                    if not fields:
                        continue
                    keyword = fields[0]
                    if keyword in ("*D_NET", "*CONN", "*CAP", "*RES"):
                        section = keyword
                        continue
                    if keyword == "*END":
                        break
                    if section == "*CAP" and len(fields) == 3:
                        grounds.append((fields[1], float(fields[2]) * self.capacitance))
                    elif section == "*CAP" and len(fields) == 4:
                        couplings.append((fields[1], fields[2], float(fields[3]) * self.capacitance))
                    elif section == "*RES" and len(fields) == 4:
                        resistors.append((fields[1], fields[2], float(fields[3]) * self.resistance))
                    elif section != "*CONN":
                        raise CheckFailure(f"{self.path}: cannot read '{' '.join(fields)}' in net {self.name(token)}")
                else:
                    raise CheckFailure(f"{self.path}: ends inside net {self.name(token)}")
                bodies[token] = grounds, couplings, resistors
        return bodies

    def node_net(self, node):
        instance, pin = self.split(node)
        if not instance:
            return self.port_net.get(node) or (node if node in self.nets else None)
        if instance in self.nets:
            return instance
        return self.pin_net.get((instance, pin))


def shortest_resistance(resistors, source):
    graph = defaultdict(list)
    for first, second, value in resistors:
        graph[first].append((second, value))
        graph[second].append((first, value))
    distance = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        reached, node = heapq.heappop(queue)
        if reached > distance[node]:
            continue
        for neighbour, value in graph[node]:
            if reached + value < distance.get(neighbour, math.inf):
                distance[neighbour] = reached + value
                heapq.heappush(queue, (reached + value, neighbour))
    return distance


# ONE CORNER
def resolve_root(spef, spec):
    kind, _, target = spec.partition(":")
    if kind == "pin":
        instance_name, _, pin_name = unescape(target).rpartition("/")
        for (instance, pin), token in spef.pin_net.items():
            if (pin == pin_name or unescape(pin) == pin_name) and spef.name(instance) == instance_name:
                if (spef.nets[token].drivers and
                        any(driver[1] == instance and driver[2] == pin for driver in spef.nets[token].drivers)):
                    return token
                raise CheckFailure(f"{spef.path}: {target} does not drive its net")
        raise CheckFailure(f"{spef.path}: no pin {target}")
    if kind == "load":
        instance_name, _, pin_name = unescape(target).rpartition("/")
        for (instance, pin), token in spef.pin_net.items():
            if (pin == pin_name or unescape(pin) == pin_name) and spef.name(instance) == instance_name:
                if any(driver[1] == instance and driver[2] == pin for driver in spef.nets[token].drivers):
                    raise CheckFailure(f"{spef.path}: {target} drives its net, give it as pin:")
                return token
        raise CheckFailure(f"{spef.path}: no pin {target}")
    if kind == "port":
        name = unescape(target)
        for port, token in spef.port_net.items():
            if unescape(port) == name:
                if spef.ports.get(port) not in ("I", "B"):
                    raise CheckFailure(f"{spef.path}: port {target} is not an input")
                return token
        raise CheckFailure(f"{spef.path}: no port {target}")
    raise CheckFailure(f"root {spec}: give pin:INST/PIN (the net it drives), load:INST/PIN (the net it reads) "
                       f"or port:NAME")


def victim_tree(spef, cells, root_token, level):
    victims = {}
    queue = [(root_token, level)]
    while queue:
        token, held = queue.pop(0)
        if token in victims:
            if victims[token] != held:
                raise CheckFailure(f"{spef.path}: net {spef.name(token)} is reached held both high and low")
            continue
        victims[token] = held
        for node, instance, pin in spef.nets[token].loads:
            if instance is None:
                continue
            follows = cells[spef.instances[instance]].follows()
            if follows and follows[0] == pin:
                if (instance, follows[1]) not in spef.pin_net:
                    raise CheckFailure(f"{spef.path}: the net that {spef.name(instance)}/{follows[1]} drives, "
                                       f"on the tree of {spef.name(token)}, is not in the parasitics")
                queue.append((spef.pin_net[(instance, follows[1])], held ^ follows[2]))
    return victims


def driver_pin(spef, cells, entry, port_driver):
    node, instance, pin = entry
    if instance is None:
        return port_driver
    return cells[spef.instances[instance]].pins.get(pin)


def pin_capacitance(spef, cells, entry):
    node, instance, pin = entry
    if instance is None:
        return 0.0
    cell = spef.instances[instance]
    found = cells[cell].pins.get(pin)
    if found is None:
        raise CheckFailure(f"{spef.path}: pin {pin} of {spef.name(instance)} is not in the Liberty of {cell}")
    if found.capacitance is None:
        raise CheckFailure(f"Liberty of {cell}: pin {pin} has no capacitance")
    return found.capacitance


def net_slews(spef, cells, port_driver):
    slews = {}
    for token, net in spef.nets.items():
        load = net.total * spef.capacitance + sum(pin_capacitance(spef, cells, entry) for entry in net.loads)
        pins = [driver_pin(spef, cells, entry, port_driver) for entry in net.drivers]
        name = spef.name(token)
        if not pins:
            slews[name] = "undriven"
        elif None in pins:
            slews[name] = "driver pin not in Liberty"
        elif all(pin.function in ("0", "1") and not pin.arcs for pin in pins):
            slews[name] = "tied"
        else:
            ramps = {}
            for edge in ("rise", "fall"):
                times = [fastest_ramp(pin, edge, load) for pin in pins]
                times = [time for time in times if time is not None]
                ramps[edge] = min(times) if times else None
            slews[name] = ramps if None not in ramps.values() else "driver without transition table"
    return slews


def analyse_corner(job):
    corner, spef_path, liberty_paths, roots, port_driver_name = job
    try:
        cells, voltage = load_libraries(liberty_paths)
        spef = Parasitics(spef_path)
        unknown = sorted(set(spef.instances.values()) - set(cells))
        if unknown:
            raise CheckFailure(f"{corner}: cells not in the Liberty: {', '.join(unknown)}")
        port_cell, _, port_pin = port_driver_name.partition("/")
        if port_cell not in cells:
            raise CheckFailure(f"{corner}: port driver {port_cell} is not in the Liberty")
        port_driver = cells[port_cell].pins.get(port_pin) if port_pin else cells[port_cell].single("output")
        if port_driver is None:
            raise CheckFailure(f"{corner}: port driver {port_driver_name} has no single output pin")

        trees = {}
        for name, (spec, level) in roots.items():
            trees[name] = victim_tree(spef, cells, resolve_root(spef, spec), level)
        every_victim = set().union(*(tree.keys() for tree in trees.values()))
        bodies = spef.read_bodies(every_victim)
        slews = net_slews(spef, cells, port_driver)

        victims = []
        for root, tree in trees.items():
            for token, level in tree.items():
                victims.append(analyse_victim(spef, cells, port_driver, root, tree, token, level, bodies[token]))
        spine = sorted(spef.name(token) for token in spef.nets if fnmatch.fnmatch(spef.name(token), "reset_spine_*"))
        return {"corner": corner, "voltage": voltage, "victims": victims, "slews": slews, "spine": spine,
                "c_unit": spef.header["*C_UNIT"], "r_unit": spef.header["*R_UNIT"]}
    except CheckFailure as failure:
        return {"corner": corner, "failure": str(failure)}
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        return {"corner": corner, "failure": f"{type(error).__name__} {error}"}


def analyse_victim(spef, cells, port_driver, root, tree, token, level, body):
    name = spef.name(token)
    net = spef.nets[token]
    if len(net.drivers) != 1:
        raise CheckFailure(f"{spef.path}: victim net {name} has {len(net.drivers)} drivers")
    driver = net.drivers[0]
    holding = driver_pin(spef, cells, driver, port_driver)
    if holding is None:
        raise CheckFailure(f"{spef.path}: driver {driver[0]} of {name} is not in the Liberty")
    if driver[1] is None:
        driver_name, driver_cell = f"port {spef.name(driver[0])}", holding.cell
    else:
        driver_name, driver_cell = spef.name(driver[1]), spef.instances[driver[1]]
    resistance = holding_resistance(holding, level)
    if resistance is None:
        raise CheckFailure(f"{driver_cell}: no {'cell_rise' if level else 'cell_fall'} table against load")

    grounds, couplings, resistors = body
    total = net.total * spef.capacitance
    listed = sum(value for _, value in grounds) + sum(value for _, _, value in couplings)
    if abs(listed - total) > 0.01 * total + 1e-18:
        raise CheckFailure(f"{spef.path}: net {name} lists {listed * 1e15:.3f} fF against a total of "
                           f"{total * 1e15:.3f} fF")
    loads = net.loads
    load_capacitance = sum(pin_capacitance(spef, cells, entry) for entry in loads)
    ctot = total + load_capacitance + (holding.capacitance or 0.0)

    distance = shortest_resistance(resistors, driver[0])
    wire = []
    for node, instance, pin in loads:
        if node not in distance:
            raise CheckFailure(f"{spef.path}: load {node} of net {name} is not reached through its resistors")
        wire.append((distance[node], spef.name(instance) + "/" + pin if instance else spef.name(node)))
    worst_wire, worst_pin = max(wire) if wire else (0.0, "-")

    aggressors = defaultdict(float)
    own = 0.0
    for first, second, value in couplings:
        owners = spef.node_net(first), spef.node_net(second)
        if None in owners:
            raise CheckFailure(f"{spef.path}: net {name} couples to a node that belongs to no net "
                               f"({first if owners[0] is None else second})")
        if token not in owners:
            raise CheckFailure(f"{spef.path}: coupling {first} {second} listed under {name} does not touch it")
        other = owners[1] if owners[0] == token else owners[0]
        # Nets of the same tree are held with the victim and cannot switch.
        if other in tree:
            own += value
        else:
            aggressors[spef.name(other)] += value
    return {"root": root, "net": name, "level": level, "driver": driver_name, "cell": driver_cell,
            "pins": len(loads), "worst_pin": worst_pin, "total": total, "ctot": ctot,
            "hold": resistance, "wire": worst_wire, "own": own, "aggressors": dict(aggressors)}


# GLITCH
def glitch(victim, slews, label):
    edge = "fall" if victim["level"] else "rise"
    ctot = victim["ctot"]
    tau = (victim["hold"] + victim["wire"]) * ctot
    parts = []
    quiet = 0.0
    for aggressor, coupling in victim["aggressors"].items():
        slew = slews.get(aggressor)
        if slew == "tied":
            quiet += coupling
            continue
        if not isinstance(slew, dict):
            raise CheckFailure(f"{label}: aggressor {aggressor} of {victim['net']}: "
                               f"{slew or 'not in the parasitics'}")
        ramp = slew[edge]
        if ramp <= 0:
            raise CheckFailure(f"{label}: aggressor {aggressor} has a ramp of {ramp}")
        parts.append((coupling / ctot * tau / ramp * (1.0 - math.exp(-ramp / tau)), aggressor, coupling))
    parts.sort(reverse=True)
    value = sum(part[0] for part in parts)
    switching = sum(part[2] for part in parts)
    return {"glitch": value, "tau": tau, "ratio": switching / ctot, "switching": switching, "quiet": quiet,
            "aggressor": parts[0][1] if parts else "-", "share": parts[0][0] / value if value else 0.0}


# REPORT
def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(width) if isinstance(value, str) else str(value).rjust(width)
                 for value, width in zip(row, widths)]
        lines.append("  " + "  ".join(cells).rstrip())
    return "\n".join(lines)


def net_row(victim):
    worst = victim["figures"]["worst"]
    return [victim["net"], victim["root"], victim["cell"], victim["pins"],
            f"{victim['ctot'] * 1e15:.1f}", f"{worst['ratio']:.3f}",
            f"{victim['hold'] + victim['wire']:.0f}",
            f"{worst['aggressor']} ({100 * worst['share']:.0f}%)",
            f"{victim['figures']['slow']['glitch']:.3f}", f"{victim['figures']['fast']['glitch']:.3f}",
            f"{worst['glitch']:.3f}"]


NET_HEADER = ["net", "root", "driver", "pins", "Ctot fF", "Cc/Ctot", "R ohm", "worst aggressor (share)",
              "slow", "fast", "worst"]


def write_table(path, victims, corners):
    columns = ["root", "net", "held", "driver", "driver_cell", "pins", "worst_pin"]
    for corner in corners:
        columns += [f"{corner}_{key}" for key in ("ctot_ff", "coupling_ff", "cc_ctot", "r_hold_ohm", "r_wire_ohm",
                                                  "tau_ps", "glitch")]
    columns += ["worst_glitch", "worst_aggressor", "aggressor_share", "own_tree_ff", "tied_ff", "aggressors"]
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(columns)
        for victim in victims:
            row = [victim["root"], victim["net"], "high" if victim["level"] else "low", victim["driver"],
                   victim["cell"], victim["pins"], victim["worst_pin"]]
            for corner in corners:
                data = victim["corners"][corner]
                figures = victim["figures"][corner]
                row += [f"{data['ctot'] * 1e15:.3f}", f"{figures['switching'] * 1e15:.3f}",
                        f"{figures['ratio']:.4f}", f"{data['hold']:.1f}", f"{data['wire']:.1f}",
                        f"{figures['tau'] * 1e12:.2f}", f"{figures['glitch']:.4f}"]
            worst = victim["figures"]["worst"]
            row += [f"{worst['glitch']:.4f}", worst["aggressor"], f"{worst['share']:.3f}",
                    f"{victim['own'] * 1e15:.3f}", f"{worst['quiet'] * 1e15:.3f}", len(victim["aggressors"])]
            writer.writerow(row)


def pairs(values, option, choices=None):
    found = {}
    for value in values:
        key, equals, setting = value.partition("=")
        if not equals or not key or not setting:
            raise CheckFailure(f"{option} {value}: give NAME=VALUE")
        if choices and setting not in choices:
            raise CheckFailure(f"{option} {value}: value must be one of {', '.join(choices)}")
        found.setdefault(key, []).append(setting)
    return found


# ROUTED DATABASE
# Nets that carry the routing rule in the final DEF, read from the NETS
# section only.
def ruled_nets(path, rule):
    found = set()
    current = None
    section = False
    ended = False
    with open(path) as design:
        for line in design:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "NETS":
                section = True
                continue
            if not section:
                continue
            if fields[0] == "END" and fields[1:2] == ["NETS"]:
                ended = True
                break
            if fields[0] == "-":
                current = unescape(fields[1])
            if "NONDEFAULTRULE" in fields:
                where = fields.index("NONDEFAULTRULE")
                if where + 1 >= len(fields) or current is None:
                    raise CheckFailure(f"{path}: cannot read '{line.strip()[:80]}'")
                if fields[where + 1] == rule:
                    found.add(current)
    if not section or not ended:
        raise CheckFailure(f"{path}: no complete NETS section")
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Estimate the crosstalk glitch on held reset and scan-enable nets from extracted parasitics.")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE", required=True,
                        help="may be given several times per corner (cells, then macros)")
    parser.add_argument("--root", action="append", default=[], metavar="NAME=pin:INST/PIN|load:INST/PIN|port:NAME", required=True)
    parser.add_argument("--held", action="append", default=[], metavar="NAME=high|low")
    parser.add_argument("--port-driver", required=True, metavar="CELL[/PIN]")
    parser.add_argument("--limit", type=float, required=True, metavar="FRACTION")
    parser.add_argument("--table", metavar="FILE")
    parser.add_argument("--def", dest="def_file", metavar="FILE",
                        help="routed DEF whose victim nets must all carry --rule, and hold no other net with it")
    parser.add_argument("--rule", metavar="NAME")
    parser.add_argument("--show", type=int, default=20, metavar="N")
    args = parser.parse_args()

    try:
        spefs = pairs(args.spef, "--spef")
        libraries = pairs(args.liberty, "--liberty")
        if sorted(spefs) != ["fast", "slow"] or any(len(files) != 1 for files in spefs.values()):
            raise CheckFailure("give --spef slow=FILE and --spef fast=FILE once each")
        if sorted(libraries) != ["fast", "slow"]:
            raise CheckFailure("give --liberty for the slow and the fast corner")
        specs = pairs(args.root, "--root")
        if any(len(value) != 1 for value in specs.values()):
            raise CheckFailure("a root name is given twice")
        held = pairs(args.held, "--held", ("high", "low"))
        stray = sorted(set(held) - set(specs))
        if stray:
            raise CheckFailure(f"--held names no root: {', '.join(stray)}")
        roots = {name: (spec[0], held.get(name, ["high"])[-1] == "high") for name, spec in specs.items()}
        if not 0 < args.limit < 1:
            raise CheckFailure(f"--limit {args.limit} is not a fraction of VDD")

        corners = ["slow", "fast"]
        jobs = [(corner, spefs[corner][0], libraries[corner], roots, args.port_driver) for corner in corners]
        with multiprocessing.get_context("fork").Pool(len(jobs)) as pool:
            results = {result["corner"]: result for result in pool.map(analyse_corner, jobs)}
        failures = [result["failure"] for result in results.values() if "failure" in result]
        if failures:
            raise CheckFailure("; ".join(failures))

        slow, fast = results["slow"], results["fast"]
        fast_victims = {(victim["root"], victim["net"]): victim for victim in fast["victims"]}
        victims = []
        for victim in slow["victims"]:
            key = (victim["root"], victim["net"])
            if key not in fast_victims:
                raise CheckFailure(f"victim net {victim['net']} of {victim['root']} is missing at the fast corner")
            other = fast_victims.pop(key)
            merged = dict(victim)
            merged["corners"] = {"slow": victim, "fast": other}
            merged["figures"] = {"slow": glitch(victim, slow["slews"], "slow"),
                                 "fast": glitch(other, fast["slews"], "fast"),
                                 # Weakest holding driver with the strongest aggressors.
                                 "worst": glitch(victim, fast["slews"], "worst")}
            victims.append(merged)
        if fast_victims:
            raise CheckFailure(f"victim nets only at the fast corner: {', '.join(net for _, net in fast_victims)}")
        if bool(args.def_file) != bool(args.rule):
            raise CheckFailure("give --def and --rule together")
        rule_findings = []
        if args.def_file:
            ruled = ruled_nets(args.def_file, args.rule)
            names = {unescape(victim["net"]) for victim in victims}
            for net in sorted(names - ruled):
                rule_findings.append(f"victim net {net} is routed without {args.rule}")
            for net in sorted(ruled - names):
                rule_findings.append(f"net {net} has {args.rule} but the parasitics hold no such victim net")
    except CheckFailure as failure:
        print(f"reset-noise: FAIL cannot check: {failure}")
        return 1

    victims.sort(key=lambda victim: -victim["figures"]["worst"]["glitch"])
    print(f"reset-noise: glitch as a fraction of VDD (slow {slow['voltage']} V, fast {fast['voltage']} V), "
          f"limit {args.limit:.2f}")
    print(f"  slow {spefs['slow'][0]} (C_UNIT {slow['c_unit']}, R_UNIT {slow['r_unit']})")
    print(f"  fast {spefs['fast'][0]} (C_UNIT {fast['c_unit']}, R_UNIT {fast['r_unit']})")
    print("  Ctot, Cc/Ctot and R are slow figures. worst = slow holding driver and Ctot with fast aggressor slews.")

    print("\nROOTS")
    rows = []
    for name, (spec, level) in roots.items():
        own = [victim for victim in victims if victim["root"] == name]
        top = own[0]
        rows.append([name, spec, "high" if level else "low", len(own), sum(victim["pins"] for victim in own),
                     top["net"], f"{top['ctot'] * 1e15:.1f}", f"{top['figures']['worst']['ratio']:.3f}",
                     f"{top['figures']['slow']['glitch']:.3f}", f"{top['figures']['fast']['glitch']:.3f}",
                     f"{top['figures']['worst']['glitch']:.3f}"])
    print(table(rows, ["root", "source", "held", "nets", "pins", "worst net", "Ctot fF", "Cc/Ctot",
                       "slow", "fast", "worst"]))

    print(f"\nWORST {min(args.show, len(victims))} NETS")
    print(table([net_row(victim) for victim in victims[:args.show]], NET_HEADER))

    print("\nRESET SPINE")
    spine_failures = []
    rows = []
    for net in slow["spine"]:
        found = [victim for victim in victims if victim["net"] == net]
        if not found:
            spine_failures.append(net)
            rows.append([net, "not reached from any root"] + [""] * (len(NET_HEADER) - 2))
        rows += [net_row(victim) for victim in found]
    print(table(rows, NET_HEADER) if rows else "  no net named reset_spine_*")

    if args.table:
        write_table(args.table, victims, ["slow", "fast"])

    over = [victim for victim in victims if victim["figures"]["worst"]["glitch"] > args.limit]
    top = victims[0]
    summary = (f"{len(victims)} victim nets of {len(roots)} roots, worst {top['figures']['worst']['glitch']:.3f} "
               f"of VDD on {top['net']} ({top['root']}), limit {args.limit:.2f}")
    if args.def_file:
        print(f"\nROUTING RULE {args.rule} in {args.def_file}")
        for line in rule_findings[:20]:
            print(f"  {line}")
        if len(rule_findings) > 20:
            print(f"  and {len(rule_findings) - 20} more")
        print(f"  {len(rule_findings)} findings, {len(victims)} victim nets")
    if over or spine_failures or rule_findings:
        reasons = []
        if rule_findings:
            reasons.append(f"{len(rule_findings)} routing-rule findings")
        if over:
            reasons.append(f"{len(over)} nets over the limit")
        if spine_failures:
            reasons.append(f"spine nets not checked: {', '.join(spine_failures)}")
        print(f"\nreset-noise: FAIL {'; '.join(reasons)}; {summary}")
        return 1
    print(f"\nreset-noise: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
