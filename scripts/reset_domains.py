#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from collections import defaultdict


class Unresolved(Exception):
    pass


# LIBERTY
LIB_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[A-Za-z0-9_.!\'+*^&|\-\[\]]+|[(){}:;,]', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = [token for token in LIB_TOKEN.findall(open(path).read())
              if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = []
            position += 2
            while tokens[position] != ";" and tokens[position + 1] != ":":
                value.append(tokens[position])
                position += 1
                if tokens[position] in "}":
                    break
            stack[-1].attrs[token] = " ".join(value).strip('"')
            continue
        if following == "(":
            end = tokens.index(")", position)
            args = [arg.strip('"') for arg in tokens[position + 2:end] if arg != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            continue
        raise Unresolved(f"{path}: unexpected '{token}' in the Liberty file")
    if len(stack) != 1:
        raise Unresolved(f"{path}: unbalanced braces")
    return root


# BOOLEAN FUNCTIONS
# Liberty expressions, evaluated on 0, 1 and None (unknown).
EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()^&*|+])")


def tokenize_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPR_TOKEN.match(text, position)
        if not match:
            raise Unresolved(f"cannot read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def parse_expression(text):
    tokens = tokenize_expression(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise Unresolved(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise Unresolved(f"cannot read the function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")", "^")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, conjunction())
        return node

    node = disjunction()
    if position != len(tokens):
        raise Unresolved(f"cannot read the function '{text}'")
    return node


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(part) for part in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values.get(node[1])
    if kind == "const":
        return node[1]
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else None
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else None
    return None if left is None or right is None else left ^ right


def relevant(node, constants):
    """Variables that can change the value while the constant ones hold."""
    free = sorted(variables(node) - set(constants))
    found = set()
    for name in free:
        others = [other for other in free if other != name]
        for bits in itertools.product((0, 1), repeat=len(others)):
            values = dict(constants, **dict(zip(others, bits)))
            if evaluate(node, dict(values, **{name: 0})) != evaluate(node, dict(values, **{name: 1})):
                found.add(name)
                break
    return found


# CELL KINDS
class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = {}        # output pin -> function
        self.clocks = set()
        self.resets = None       # function that is 1 while the flop is forced
        self.data = None         # next state function
        self.enables = set()     # clock gate enable pins


def read_cells(path):
    cells = {}
    for group in parse_liberty(path).groups:
        for cell_group in group.children("cell"):
            cell = Cell(cell_group.args[0])
            pins = cell_group.children("pin")
            storage = cell_group.children("ff") + cell_group.children("latch")
            for pin in pins:
                direction = pin.attrs.get("direction", "").strip('"')
                if direction == "input":
                    cell.inputs.append(pin.args[0])
                elif direction == "output":
                    cell.outputs[pin.args[0]] = pin.attrs.get("function")
            if "clock_gating_integrated_cell" in cell_group.attrs:
                cell.kind = "gate"
                for pin in pins:
                    if pin.attrs.get("clock_gate_clock_pin", "").strip('"') == "true":
                        cell.clocks.add(pin.args[0])
                    if pin.attrs.get("clock_gate_enable_pin", "").strip('"') == "true":
                        cell.enables.add(pin.args[0])
                if len(cell.clocks) != 1 or not cell.enables or len(cell.outputs) != 1:
                    raise Unresolved(f"clock gate {cell.name}: clock, enable or output pin not found")
            elif storage:
                if len(storage) != 1:
                    raise Unresolved(f"cell {cell.name}: more than one storage group")
                store = storage[0]
                cell.kind = "flop"
                clock = store.attrs.get("clocked_on") or store.attrs.get("enable")
                data = store.attrs.get("next_state") or store.attrs.get("data_in")
                if not clock or not data:
                    raise Unresolved(f"cell {cell.name}: storage without clock or data")
                cell.clocks = variables(parse_expression(clock))
                cell.data = parse_expression(data)
                forced = [store.attrs[key] for key in ("clear", "preset") if key in store.attrs]
                cell.resets = parse_expression(" + ".join(f"({text})" for text in forced)) if forced else ("const", 0)
            elif cell_group.children("statetable"):
                raise Unresolved(f"cell {cell.name}: state table outside a clock gate")
            else:
                for pin, function in cell.outputs.items():
                    if function is None:
                        raise Unresolved(f"cell {cell.name}: output {pin} without a function")
                    cell.outputs[pin] = parse_expression(function)
            cells[cell.name] = cell
    if not cells:
        raise Unresolved(f"{path}: no cells")
    return cells


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|[^\s]", re.S)


class Instance:
    def __init__(self, name, cell_name):
        self.name = name
        self.cell_name = cell_name
        self.pins = {}


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise Unresolved(f"constant {token} has unknown bits")
    number = int(digits, base)
    return [f"<{(number >> bit) & 1}>" for bit in reversed(range(int(width)))]


def parse_netlist(path, top):
    tokens = [token for token in VERILOG_TOKEN.findall(open(path).read()) if not token.startswith(("/*", "//"))]
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        start = position
        while position < len(tokens) and tokens[position] != "endmodule":
            position += 1
        if position == len(tokens):
            raise Unresolved(f"{path}: module {tokens[start + 1]} has no endmodule")
        modules[tokens[start + 1].lstrip("\\")] = tokens[start:position]
    if top is None:
        if len(modules) != 1:
            raise Unresolved(f"{path}: {len(modules)} modules, name the top one")
        top = next(iter(modules))
    if top not in modules:
        raise Unresolved(f"{path}: no module {top}")
    body = modules[top]

    ranges = {}
    ports = {}
    instances = []
    assigns = []
    statement = []
    end = body.index(";")
    for token in body[end + 1:]:
        statement.append(token)
        if token != ";":
            continue
        words, statement = statement[:-1], []
        if not words:
            continue
        head = words[0]
        if head in ("input", "output", "inout", "wire"):
            bounds = None
            names = words[1:]
            if names and names[0] == "[":
                close = names.index("]")
                msb, lsb = int(names[1]), int(names[3])
                bounds = (msb, lsb)
                names = names[close + 1:]
            for name in names:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if bounds is not None:
                    ranges[name] = bounds
                if head != "wire":
                    ports[name] = head
        elif head == "assign":
            equal = words.index("=")
            assigns.append((words[1:equal], words[equal + 1:]))
        elif head in modules:
            raise Unresolved(f"{path}: hierarchical instance of {head}, flatten the netlist first")
        else:
            instances.append(words)

    def bits(expression):
        if not expression:
            return []
        if expression[0] == "{":
            parts, depth, current = [], 0, []
            for token in expression[1:-1]:
                if token == "," and depth == 0:
                    parts.append(current)
                    current = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                current.append(token)
            parts.append(current)
            return [bit for part in parts for bit in bits(part)]
        name = expression[0]
        if "'" in name:
            return constant_bits(name)
        name = name.lstrip("\\")
        if len(expression) == 1:
            if name in ranges:
                msb, lsb = ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        if expression[1] == "[" and expression[-1] == "]":
            inner = expression[2:-1]
            if len(inner) == 1:
                return [f"{name}[{inner[0]}]"]
            if len(inner) == 3 and inner[1] == ":":
                msb, lsb = int(inner[0]), int(inner[2])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        raise Unresolved(f"{path}: cannot read the connection {' '.join(expression)}")

    netlist = []
    for words in instances:
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise Unresolved(f"{path}: cannot read the statement {' '.join(words[:6])} ...")
        instance = Instance(words[1].lstrip("\\"), words[0].lstrip("\\"))
        position = 3
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise Unresolved(f"{path}: instance {instance.name}: connections by order are not read")
            pin = words[position + 1]
            depth = 0
            close = position + 2
            while True:
                depth += words[close] == "("
                depth -= words[close] == ")"
                if depth == 0:
                    break
                close += 1
            instance.pins[pin] = bits(words[position + 3:close])
            position = close + 1
        netlist.append(instance)
    for number, (left, right) in enumerate(assigns):
        targets, sources = bits(left), bits(right)
        if len(targets) != len(sources):
            raise Unresolved(f"{path}: assign of {len(sources)} bits to {len(targets)}")
        for target, source in zip(targets, sources):
            instance = Instance(f"assign {number} {target}", "assign")
            instance.pins = {"A": [source], "Y": [target]}
            netlist.append(instance)

    port_bits = {}
    for name, direction in ports.items():
        for bit in bits([name]):
            port_bits[bit] = direction
    return top, port_bits, netlist


# DESIGN GRAPH
class Design:
    def __init__(self, netlist_path, liberty_path, top, ties, macro_prefix):
        self.cells = read_cells(liberty_path)
        assign = Cell("assign")
        assign.inputs = ["A"]
        assign.outputs = {"Y": ("var", "A")}
        self.cells["assign"] = assign
        self.top, self.ports, self.instances = parse_netlist(netlist_path, top)
        self.macros = []
        self.driver = {}
        self.loads = defaultdict(list)
        for bit, direction in self.ports.items():
            if direction in ("input", "inout"):
                self.driver[bit] = ("port", bit)
        for tie in ties:
            if tie not in self.ports or self.ports[tie] != "input":
                raise Unresolved(f"tied port {tie} is not an input of {self.top}")
        self.constant = {tie: value for tie, value in ties.items()}
        self.constant.update({"<0>": 0, "<1>": 1})

        for instance in self.instances:
            cell = self.cells.get(instance.cell_name)
            if cell is None:
                if instance.cell_name.startswith(macro_prefix):
                    self.macros.append(instance)
                    continue
                raise Unresolved(f"cell {instance.cell_name} of {instance.name} is in no library read")
            instance.cell = cell
            for pin, nets in instance.pins.items():
                if len(nets) > 1:
                    raise Unresolved(f"{instance.name}: {len(nets)} bits on pin {pin}")
                if not nets:
                    continue
                net = nets[0]
                if pin in cell.outputs:
                    if net in self.driver:
                        raise Unresolved(f"net {net} has two drivers, {self.describe(self.driver[net])} and {instance.name}")
                    self.driver[net] = (instance, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((instance, pin))
                else:
                    raise Unresolved(f"{instance.name}: pin {pin} is not on cell {cell.name}")
        for macro in self.macros:
            for nets in macro.pins.values():
                for net in nets:
                    self.driver.setdefault(net, ("macro", macro.name))
        self.instances = [instance for instance in self.instances if hasattr(instance, "cell")]
        undriven = sorted(net for net in self.loads if net not in self.driver and net not in self.constant)
        if undriven:
            raise Unresolved(f"{len(undriven)} nets read but not driven, e.g. {', '.join(undriven[:3])}")
        self.propagate_constants()

    @staticmethod
    def describe(source):
        return source[1] if isinstance(source, tuple) and isinstance(source[0], str) else source[0].name

    def net(self, instance, pin):
        nets = instance.pins.get(pin)
        return nets[0] if nets else None

    def pin_constants(self, instance, pins):
        values = {}
        for pin in pins:
            net = self.net(instance, pin)
            if net is None:
                raise Unresolved(f"{instance.name}: input {pin} unconnected")
            if net in self.constant:
                values[pin] = self.constant[net]
        return values

    # CONSTANTS
    # Tied ports, literal bits and tie cells, through the combinational cells.
    def propagate_constants(self):
        work = list(self.constant)
        for instance in self.instances:
            if instance.cell.kind == "comb" and not instance.cell.inputs:
                work.extend(self.settle(instance))
        while work:
            net = work.pop()
            for instance, _ in self.loads.get(net, []):
                if instance.cell.kind == "comb":
                    work.extend(self.settle(instance))

    def settle(self, instance):
        values = self.pin_constants(instance, instance.cell.inputs)
        settled = []
        for pin, function in instance.cell.outputs.items():
            net = self.net(instance, pin)
            value = evaluate(function, values)
            if net is not None and value is not None and net not in self.constant:
                self.constant[net] = value
                settled.append(net)
        return settled

    def live_pins(self, instance, function):
        """Input pins that can change the function in functional mode."""
        constants = self.pin_constants(instance, variables(function) & set(instance.cell.inputs))
        return relevant(function, constants)

    # ASSERTION SOURCES
    # A reset net is traced through combinational cells and through the
    # reset pins of flops (reset synchronizers) to the input ports.
    def reset_sources(self, net, seen=None):
        if net in self.constant:
            return frozenset()
        if net in self.reset_memo:
            return self.reset_memo[net]
        seen = set() if seen is None else seen
        if net in seen:
            raise Unresolved(f"reset net {net} lies on a loop")
        seen.add(net)
        source = self.driver[net]
        if source[0] == "port":
            found = frozenset([net])
        elif source[0] == "macro":
            raise Unresolved(f"reset net {net} is driven by macro {source[1]}")
        else:
            instance, pin = source
            cell = instance.cell
            if cell.kind == "comb":
                pins = self.live_pins(instance, cell.outputs[pin])
            elif cell.kind == "flop":
                pins = self.live_pins(instance, cell.resets)
                if not pins:
                    raise Unresolved(f"reset net {net} comes from flop {instance.name}, which has no asynchronous reset")
            else:
                raise Unresolved(f"reset net {net} comes from clock gate {instance.name}")
            found = frozenset().union(*(self.reset_sources(self.net(instance, name), seen) for name in pins))
        seen.discard(net)
        self.reset_memo[net] = found
        return found

    def flop_resets(self, instance):
        pins = self.live_pins(instance, instance.cell.resets)
        found = frozenset().union(*(self.reset_sources(self.net(instance, name)) for name in pins))
        if pins and not found:
            raise Unresolved(f"flop {instance.name}: reset {', '.join(sorted(pins))} reaches no input port")
        return found

    # CLOCKED LOADS
    # Flops behind a clock gate, through buffers and further gates.
    def gated_flops(self, gate):
        found = []
        work = [self.net(gate, next(iter(gate.cell.outputs)))]
        seen = set()
        while work:
            net = work.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                cell = instance.cell
                if cell.kind == "flop" and pin in cell.clocks:
                    found.append(instance)
                elif cell.kind == "gate" and pin in cell.clocks:
                    work.append(self.net(instance, next(iter(cell.outputs))))
                elif cell.kind == "comb":
                    for output, function in cell.outputs.items():
                        if pin in self.live_pins(instance, function):
                            work.append(self.net(instance, output))
        return found


def register_name(name):
    return name.split("$")[0].strip()


def group_name(name):
    return re.sub(r"\[\d+\]", "", register_name(name))


def format_set(ports):
    return "{" + ", ".join(sorted(ports)) + "}"


def check(design, first_stage):
    design.reset_memo = {}
    flops = [instance for instance in design.instances if instance.cell.kind == "flop"]
    gates = [instance for instance in design.instances if instance.cell.kind == "gate"]
    resets = {instance.name: design.flop_resets(instance) for instance in flops}
    first = {instance.name for instance in flops if first_stage.search(register_name(instance.name))}

    # CLOCK GATE DOMAINS
    # A gate is reset whenever all its reset flops are. Flops without a reset
    # pass their gate's enable on, as they pass their data.
    gate_resets = {}
    held_enables = defaultdict(list)
    for gate in gates:
        clocked = design.gated_flops(gate)
        domains = [resets[flop.name] for flop in clocked if resets[flop.name]]
        gate_resets[gate.name] = frozenset.intersection(*domains) if domains else None
        enables = [design.net(gate, pin) for pin in gate.cell.enables]
        for flop in clocked:
            if not resets[flop.name]:
                held_enables[flop.name].extend(enables)

    # SOURCE DOMAINS
    # Each net collects the reset sets of the flops that reach it, with one
    # example flop for each set. A flop with a reset stops the search. A flop
    # without one is not judged but passes its sources on, because a value it
    # caught during another reset reaches the flops behind it.
    successors = defaultdict(list)
    found = defaultdict(dict)
    work = []
    for instance in design.instances:
        cell = instance.cell
        if cell.kind == "comb":
            for pin, function in cell.outputs.items():
                target = design.net(instance, pin)
                for name in design.live_pins(instance, function):
                    successors[design.net(instance, name)].append(target)
        elif cell.kind == "flop":
            targets = [design.net(instance, pin) for pin in cell.outputs]
            if resets[instance.name]:
                for target in targets:
                    if target is not None:
                        found[target][resets[instance.name]] = instance.name
                        work.append(target)
                continue
            inputs = [design.net(instance, name) for name in design.live_pins(instance, cell.data)]
            for net in inputs + held_enables[instance.name]:
                successors[net].extend(target for target in targets if target is not None)
    while work:
        net = work.pop()
        for target in successors.get(net, []):
            grown = False
            for domain, example in found[net].items():
                if domain not in found[target]:
                    found[target][domain] = example
                    grown = True
            if grown:
                work.append(target)

    # DESTINATIONS
    offenders = defaultdict(list)
    judged = 0
    for instance in flops:
        domain = resets[instance.name]
        if not domain or instance.name in first:
            continue
        judged += 1
        for name in design.live_pins(instance, instance.cell.data):
            for source, example in found.get(design.net(instance, name), {}).items():
                if not source <= domain:
                    offenders[group_name(instance.name)].append((instance.name, "flop", example, source, domain))
                    break
    for gate in gates:
        domain = gate_resets[gate.name]
        if domain is None:
            continue
        judged += 1
        for pin in gate.cell.enables:
            for source, example in found.get(design.net(gate, pin), {}).items():
                if not source <= domain:
                    offenders[group_name(gate.name)].append((gate.name, "clock gate", example, source, domain))
                    break

    # FIRST STAGES
    # An excluded flop must feed only the data of flops, as a synchronizer's
    # first stage does.
    for instance in flops:
        if instance.name not in first:
            continue
        for pin in instance.cell.outputs:
            for load, load_pin in design.loads.get(design.net(instance, pin), []):
                if load.cell.kind != "flop" or load_pin in load.cell.clocks or load_pin in variables(load.cell.resets):
                    raise Unresolved(f"first stage {register_name(instance.name)} drives {load.name} pin {load_pin}, "
                                     "not the data of a flop")
    return flops, gates, first, judged, offenders


def main():
    parser = argparse.ArgumentParser(
        description="Find flops and clock gates fed from a flop that another asynchronous reset can clear.")
    parser.add_argument("netlist", help="structural Verilog netlist")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty file")
    parser.add_argument("--top", help="top module, when the netlist holds several")
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=VALUE",
                        help="input held in functional mode (default scan_mode=0 and scan_en=0)")
    parser.add_argument("--first-stage", default=r"(^|\.)[^.]*sync[^.]*\.first$",
                        help="pattern of synchronizer first stages, which are not judged")
    parser.add_argument("--macro-prefix", default="RM_IHPSG13_")
    args = parser.parse_args()

    ties = {}
    for tie in args.tie or ["scan_mode=0", "scan_en=0"]:
        port, _, value = tie.partition("=")
        if value not in ("0", "1"):
            parser.error(f"--tie {tie}: value must be 0 or 1")
        ties[port] = int(value)

    sys.setrecursionlimit(100000)
    try:
        design = Design(args.netlist, args.liberty, args.top, ties, args.macro_prefix)
        flops, gates, first, judged, offenders = check(design, re.compile(args.first_stage))
    except (Unresolved, OSError) as error:
        print(f"RESET DOMAINS FAIL cannot check: {error}")
        return 2
    except Exception as error:
        print(f"RESET DOMAINS FAIL cannot check: {type(error).__name__} {error}")
        return 2
    if not flops or not first:
        print(f"RESET DOMAINS FAIL cannot check: {len(flops)} flops, {len(first)} synchronizer first stages found")
        return 2

    domains = defaultdict(int)
    for instance in flops:
        domains[format_set(design.flop_resets(instance))] += 1
    for domain, count in sorted(domains.items()):
        print(f"info reset {domain}: {count} flops")
    print(f"info {len(flops)} flops, {len(gates)} clock gates, {len(first)} first stages not judged, "
          f"{judged} destinations judged")
    total = 0
    for group in sorted(offenders):
        entries = offenders[group]
        total += len(entries)
        name, kind, example, source, domain = entries[0]
        print(f"offender {group}: {len(entries)} {kind}{'s' if len(entries) > 1 else ''}, e.g. "
              f"{register_name(name)} fed from {register_name(example)}, source reset {format_set(source)}, "
              f"destination reset {format_set(domain)}")
    if offenders:
        print(f"RESET DOMAINS FAIL {len(offenders)} groups, {total} destinations fed from another reset")
        return 1
    print(f"RESET DOMAINS PASS {judged} destinations, none fed from another reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
