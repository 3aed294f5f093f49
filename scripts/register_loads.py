import argparse
import re
import sys
from collections import defaultdict

# REGISTER GROUPS
# Each line names registers by a pattern on the flop's hierarchical name, with
# the scope whose signals its load condition reads. The instance of a group is
# that scope, and within it the array entry (group "entry") or the bit
# ("bit") divided by the bits of one instance. A condition is a Python
# expression over the scope's signals that gives a mask of the instances
# loaded in a cycle, and ALL stands for every instance in every cycle.
# Registers that sit in a generate block of several instances (group
# "block") count stride instances per block. The enable of a gated line names
# the signal on the clock gate's enable, relative to the scope and filled in
# from the pattern's groups.
EVERY = ("every cycle", "ALL")


class Line:
    def __init__(self, registers, pattern, when=EVERY, per=1, derived=None, stride=0, enable=None):
        self.registers = registers
        self.pattern = re.compile(pattern)
        self.per = per
        self.when = when
        self.derived = derived
        self.stride = stride
        self.enable = enable


CARRIER = r"(?P<scope>scoreboard\.g_carrier\[\d+\]\.u_carrier)\."
MARK = "(a_mark_slot if a_mark else 0) | (b_mark_slot if b_mark else 0)"
MARK_TEXT = "a_mark & a_mark_slot[s] | b_mark & b_mark_slot[s]"
STATE_DERIVED = ("clear | skip | (advance | orphan_free) & head_slot[s] | mark_hit[s] | reserve_hit[s]",
                 "(ALL if clear or skip else 0) | (head_slot if advance or orphan_free else 0)"
                 " | mark_hit | reserve_hit")
AHEAD_ENABLE = ("ahead_enable", "ahead_enable")
INGRESS = r"(?P<scope>ingress_[ab])\."
FIFO = r"(?P<scope>unit_fifo_[ab])\."
MOVER = r"(?P<scope>mover_[ab])\."
BANKS = r"(?P<scope>bank_array)\."
SLICE = r"bank_slice\[(?P<entry>\d+)\]\."
READER = r"(?P<scope>release_unit\.u_reader)\."
ALIGNER = r"(?P<scope>release_unit\.u_aligner)\."
SKID = r"(?P<scope>release_unit\.u_skid)\."
INDEX = r"(\[\d+\])?$"

GROUPS = [
    # SCOREBOARD CARRIERS
    # Release 1.2 moves the slot registers into gated generate blocks, a slot
    # each for the payload and eight slots each for the states.
    ("carrier", "slot state", [
        Line("state_q", CARRIER + r"state_q\[(?P<bit>\d+)\]$", per=2, derived=STATE_DERIVED),
        Line("g_slice[k].state_slice_q", CARRIER + r"g_slice\[(?P<block>\d+)\]\.state_slice_q\[(?P<bit>\d+)\]$",
             per=2, stride=8, derived=STATE_DERIVED,
             enable=("g_slice[k].state_enable", "g_slice[{block}].state_enable")),
    ]),
    ("carrier", "slot length", [
        Line("length_q", CARRIER + r"length_q\[(?P<bit>\d+)\]$", per=7, when=(MARK_TEXT, MARK)),
        Line("g_slot[s].length_slot_q", CARRIER + r"g_slot\[(?P<entry>\d+)\]\.length_slot_q\[\d+\]$",
             when=(MARK_TEXT, MARK), enable=("mark_hit[s]", "mark_hit[{entry}]")),
    ]),
    ("carrier", "slot flags", [
        Line("start_q, end_q", CARRIER + r"(start_q|end_q)\[(?P<entry>\d+)\]$", when=(MARK_TEXT, MARK)),
        Line("g_slot[s].start_slot_q, end_slot_q", CARRIER + r"g_slot\[(?P<entry>\d+)\]\.(start_slot_q|end_slot_q)$",
             when=(MARK_TEXT, MARK), enable=("mark_hit[s]", "mark_hit[{entry}]")),
    ]),
    ("carrier", "head", [
        Line("head_q, head_valid_q", CARRIER + r"(head_q\[\d+\]|head_valid_q)$",
             derived=("clear | skip | advance | orphan_free | a_head_load | b_head_load",
                      "clear or skip or advance or orphan_free or a_head_load or b_head_load")),
    ]),
    ("carrier", "ahead counter", [
        Line("ahead_q", CARRIER + r"ahead_q\[\d+\]$",
             when=("~clear & ~skip & ahead_load", "not clear and not skip and ahead_load"), enable=AHEAD_ENABLE),
        Line("ahead_valid_q", CARRIER + r"ahead_valid_q$",
             when=("clear | skip | ahead_load | (advance | orphan_free) & ahead_at_edge",
                   "clear or skip or ahead_load or ((advance or orphan_free) and ahead_at_edge)"),
             enable=AHEAD_ENABLE),
    ]),
    ("carrier", "gap timer", [
        Line("timer_q", CARRIER + r"timer_q\[\d+\]$",
             when=("head_moved | missing_moved_q | ~running_q | tick & (timer_q != 0)",
                   "head_moved or missing_moved_q or not running_q or (tick and timer_q != 0)")),
        Line("running_q, first_missing_q, missing_moved_q",
             CARRIER + r"(running_q|first_missing_q\[\d+\]|missing_moved_q)$"),
    ]),

    # SCOREBOARD
    ("scoreboard", "gap_timeout_q", [
        Line("gap_timeout_q", r"(?P<scope>scoreboard)\.gap_timeout_q\[\d+\]$",
             when=("cfg_valid & (cfg_addr == ADDRESS_GAP_TIMEOUT)", "cfg_valid and cfg_addr == 1")),
    ]),
    ("scoreboard", "{name}", [
        Line("{name}", r"(?P<scope>scoreboard)\.(?P<name>\w+_q)" + INDEX),
    ]),

    # INGRESS
    ("ingress", "parser state", [
        Line("in_frame, word_index, overrun", INGRESS + r"(in_frame|word_index\[\d+\]|overrun)$",
             when=("start | follow | path_reset", "start or follow or path_reset")),
        Line("config_frame, carrier, counter", INGRESS + r"(config_frame|carrier\[\d+\]|counter\[\d+\])$",
             when=("start | path_reset", "start or path_reset")),
        Line("header_s, header_e, label_type, gse_length",
             INGRESS + r"(header_s|header_e|label_type\[\d+\]|gse_length\[\d+\])$",
             when=("follow & (word_index == 0) | path_reset", "follow and word_index == 0 or path_reset")),
    ]),
    ("ingress", "port flops", [
        Line("port_data, port_valid, port_sop, port_eop, port_empty",
             INGRESS + r"port_(data|valid|sop|eop|empty)" + INDEX),
    ]),
    ("ingress", "realign", [
        Line("held_word", INGRESS + r"held_word\[\d+\]$", when=("start | follow", "start or follow")),
        Line("flush", INGRESS + r"flush$"),
    ]),
    ("ingress", "buffer write port", [
        Line("buf_wr_addr, buf_wr_data", INGRESS + r"buf_wr_(addr|data)\[\d+\]$", when=("write", "write")),
        Line("buf_wr_enable", INGRESS + r"buf_wr_enable$"),
    ]),
    ("ingress", "unit grant", [
        Line("age", INGRESS + r"age\[\d+\]$",
             when=("start | (age != 3) | path_reset", "start or age != 3 or path_reset")),
        Line("accept_held", INGRESS + r"accept_held$", when=("(age == 2) | path_reset", "age == 2 or path_reset")),
    ]),
    ("ingress", "frame check", [
        Line("end_empty", INGRESS + r"end_empty\[\d+\]$", when=("finish | path_reset", "finish or path_reset")),
        Line("frame_end", INGRESS + r"frame_end$"),
    ]),
    ("ingress", "descriptor", [
        Line("unit_descriptor", INGRESS + r"unit_descriptor\[\d+\]$",
             when=("good | path_reset", "good or path_reset")),
        Line("unit_push", INGRESS + r"unit_push$"),
    ]),

    # UNIT FIFOS
    ("unit FIFO", "descriptor entries", [
        Line("descriptors[u]", FIFO + r"descriptors\[(?P<entry>\d+)\]\[\d+\]$",
             when=("push & (wr_binary[4:0] == u)", "(1 << (wr_binary & 31)) if push else 0"),
             enable=("g_entry[u].entry_gate.enable", "g_entry[{entry}].entry_gate.enable")),
    ]),
    ("unit FIFO", "write pointer", [
        Line("wr_binary, wr_gray, full", FIFO + r"(wr_binary|wr_gray|full)" + INDEX),
    ]),
    ("unit FIFO", "read and look pointers", [
        Line("rd_binary, rd_gray, empty, queued, look_binary, look_empty",
             FIFO + r"(rd_binary|rd_gray|empty|queued|look_binary|look_empty)" + INDEX),
    ]),
    ("unit FIFO", "write pointer synchronizer", [
        Line("g_sync[i].wr_pointer_sync", FIFO + r"g_sync\[\d+\]\.wr_pointer_sync\.(first|q)$"),
    ]),
    ("unit FIFO", "read pointer synchronizer", [
        Line("g_sync[i].rd_pointer_sync", FIFO + r"g_sync\[\d+\]\.rd_pointer_sync\.(first|q)$"),
    ]),

    # MOVERS
    ("mover", "descriptor stage", [
        Line("descriptor_unit, _config, _carrier, _counter, _s, _e, _length",
             MOVER + r"descriptor_(unit|config|carrier|counter|s|e|length)" + INDEX,
             when=("descriptor_load", "descriptor_load")),
        Line("descriptor_valid, descriptor_accepted", MOVER + r"descriptor_(valid|accepted)$"),
    ]),
    ("mover", "read engine", [
        Line("job_unit, job_last, job_config, job_bank, job_base",
             MOVER + r"job_(unit|last|config|bank|base)" + INDEX, when=("read_free", "read_free")),
        Line("job_index", MOVER + r"job_index\[\d+\]$", when=("read_free | issue", "read_free or issue")),
        Line("read_active, buf_rd_enable, buf_rd_addr", MOVER + r"(read_active|buf_rd_enable|buf_rd_addr\[\d+\])$"),
    ]),
    ("mover", "read pipeline tags", [
        Line("request_*, macro_*, arrival_*",
             MOVER + r"(request|macro|arrival)_(valid|config|odd|final|bank|row)" + INDEX),
    ]),
    ("mover", "buffer word", [
        Line("buffer_word", MOVER + r"buffer_word\[\d+\]$"),
    ]),
    ("mover", "write queue entries", [
        Line("queue_data[e], queue_bank[e], queue_row[e], queue_final[e]",
             MOVER + r"queue_(data|bank|row|final)\[(?P<entry>\d+)\]" + INDEX,
             when=("queue_write & (queue_write_pointer[1:0] == e)",
                   "(1 << (queue_write_pointer & 3)) if queue_write else 0")),
    ]),
    ("mover", "write queue control", [
        Line("queue_write_pointer, queue_read_pointer, queue_partial, head_valid, wr_bank",
             MOVER + r"(queue_write_pointer|queue_read_pointer|queue_partial|head_valid|wr_bank)" + INDEX),
    ]),
    ("mover", "reservation entries", [
        Line("reserve_carrier[e], _slot[e], _length[e], _s[e], _e[e]",
             MOVER + r"reserve_(carrier|slot|length|s|e)\[(?P<entry>\d+)\]" + INDEX,
             when=("tst_valid & (reserve_write_pointer[1:0] == e)",
                   "(1 << (reserve_write_pointer & 3)) if tst_valid else 0")),
    ]),
    ("mover", "reservation pointers", [
        Line("reserve_write_pointer, reserve_read_pointer", MOVER + r"reserve_(write|read)_pointer\[\d+\]$"),
    ]),
    ("mover", "mark port", [
        Line("mrk_carrier, mrk_slot, mrk_length, mrk_s, mrk_e, mrk_valid, mrk_drop",
             MOVER + r"mrk_(carrier|slot|length|s|e|valid|drop)" + INDEX),
    ]),
    ("mover", "unit free counters", [
        Line("units_owed, units_behind, dropped", MOVER + r"(units_owed|units_behind|dropped)" + INDEX),
    ]),
    ("mover", "abort and urgency", [
        Line("flush, urgent", MOVER + r"(flush|urgent)$"),
    ]),

    # BANK ARRAY
    ("bank array", "write data", [
        Line("bank_slice[b].write_data", BANKS + SLICE + r"write_data\[\d+\]$",
             when=("a_request[b] | b_request[b]", "a_request | b_request")),
    ]),
    ("bank array", "address", [
        Line("bank_slice[b].address", BANKS + SLICE + r"address\[\d+\]$"),
    ]),
    ("bank array", "read data", [
        Line("bank_slice[b].read_data", r"(?P<scope>bank_array\.bank_slice\[\d+\])\.read_data\[\d+\]$",
             when=("read_flag (gate enable of read_gate)", "read_flag"), enable=("read_flag", "read_flag")),
    ]),
    ("bank array", "access flags and turns", [
        Line("access, write, read_flag, read_valid[b]",
             BANKS + r"(" + SLICE + r"(access|write|read_flag)|read_valid\[(?P<bit>\d+)\])$"),
        Line("b_turn[b]", BANKS + r"b_turn\[(?P<entry>\d+)\]$", when=("tie[b]", "tie")),
    ]),

    # RELEASE
    ("release", "scheduler", [
        Line("q_carrier", r"(?P<scope>release_unit\.u_scheduler)\.q_carrier\[\d+\]$",
             when=("retarget & pick_valid", "retarget and pick_valid")),
        Line("pointer", r"(?P<scope>release_unit\.u_scheduler)\.pointer\[\d+\]$", when=("opened", "opened")),
    ]),
    ("release", "reader PDU state", [
        Line("pdu_carrier, deferred_carrier, deferred_end, deferred_continue, checked",
             READER + r"(pdu_carrier|deferred_carrier|deferred_end|deferred_continue|checked)" + INDEX,
             when=("opening", "opening")),
        Line("open_pdu, waiting, want, terminate, head, word, last_word, tail, slot_end",
             READER + r"(open_pdu|waiting|want|terminate|head|word|last_word|tail|slot_end)" + INDEX,
             when=("term_push | opening | abort_hit | wait_end | wait_resume | advancing | read_grant",
                   "term_push or opening or abort_hit or wait_end or wait_resume or advancing or read_grant")),
        Line("deferred", READER + r"deferred$"),
    ]),
    ("release", "reader credits", [
        Line("committed, room_one, room_two", READER + r"(committed|room_one|room_two)" + INDEX),
    ]),
    ("release", "read tags", [
        Line("tag_*[stage]", READER + r"tag_(valid|pair|odd|eop|more|error|crc)\[(?P<entry>\d+)\]$"),
        Line("tag_bytes[stage]", READER + r"tag_bytes\[(?P<entry>\d+)\]\[\d+\]$"),
    ]),
    ("release", "aligner queue entries", [
        Line("queue[e]", ALIGNER + r"queue\[(?P<entry>\d+)\]\[\d+\]$",
             when=("write_first & (write_pointer == e) | write_second & (step(write_pointer, write_first) == e)",
                   "((1 << write_pointer) if write_first else 0)"
                   " | ((1 << ((write_pointer + write_first) % 6)) if write_second else 0)")),
    ]),
    ("release", "aligner state", [
        Line("held_count, held_data, held_eop", ALIGNER + r"held_(count|data|eop)" + INDEX,
             when=("go & (flush | emit & emit_eop | keep_rest | take_first)",
                   "go and (flush or (emit and emit_eop) or keep_rest or take_first)")),
        Line("held_more, held_error, held_crc", ALIGNER + r"held_(more|error|crc)$",
             when=("go & take_first", "go and take_first")),
        Line("start_pending", ALIGNER + r"start_pending$", when=("go & emit", "go and emit")),
    ]),
    ("release", "aligner queue pointers", [
        Line("read_pointer, write_pointer, queue_count", ALIGNER + r"(read_pointer|write_pointer|queue_count)" + INDEX),
    ]),
    ("release", "aligner output stage", [
        Line("stage_valid", ALIGNER + r"stage_valid$", when=("go", "go")),
        Line("stage_data, stage_bytes, stage_sop, stage_eop, stage_error, stage_crc",
             ALIGNER + r"stage_(data|bytes|sop|eop|error|crc)" + INDEX, when=("go & emit", "go and emit")),
    ]),
    ("release", "CRC state", [
        Line("crc_state", ALIGNER + r"crc_state\[\d+\]$",
             when=("stage_valid & out_ready", "stage_valid and out_ready")),
    ]),
    ("release", "skid spare entry", [
        Line("spare_data, spare_sop, spare_eop, spare_empty, spare_error",
             SKID + r"spare_(data|sop|eop|empty|error)" + INDEX, when=("~spare_valid", "not spare_valid")),
        Line("spare_valid", SKID + r"spare_valid$"),
    ]),
    ("release", "skid output entry", [
        Line("eg_valid, eg_data, eg_sop, eg_eop, eg_empty, eg_error",
             SKID + r"eg_(valid|data|sop|eop|empty|error)" + INDEX, when=("advance", "advance")),
    ]),

    # SYNCHRONIZERS OF THE TOP
    ("top", "reset synchronizers", [
        Line("first, synced", r"(?P<scope>\w+_reset_sync)\.(first|synced)$"),
    ]),
    ("top", "path reset request synchronizers", [
        Line("first, q", r"(?P<scope>rx_[ab]_path_request_sync)\.(first|q)$"),
    ]),
    ("top", "abort synchronizers", [
        Line("first, q", r"(?P<scope>abort_[ab]_sync)\.(first|q)$"),
    ]),
]

LINES = [(unit, group, line) for unit, group, lines in GROUPS for line in lines]


def classify(name):
    """Group of a register bit: (unit, group, registers, line index, scope, instance index)."""
    for number, (unit, group, line) in enumerate(LINES):
        found = line.pattern.match(name)
        if not found:
            continue
        fields = found.groupdict()
        label = fields.get("name") or ""
        if fields.get("entry") is not None:
            index = int(fields["entry"])
        elif fields.get("bit") is not None:
            index = int(fields["bit"]) // line.per
        else:
            index = 0
        if fields.get("block") is not None:
            index += int(fields["block"]) * line.stride
        return (unit, group.format(name=label), line.registers.format(name=label), number, fields["scope"], index)
    unit = name.split(".")[0]
    return (unit, "other", re.sub(r"\[\d+\]$", "", name), None, None, 0)


def register_name(instance):
    """Flop instance name as the RTL gives it, without the cell suffix of synthesis."""
    return instance.lstrip("\\").split("$")[0].strip()


# NETLIST
FLOP_CELL = re.compile(r"sg13g2_s?(df|dl[hl])\w*$")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path):
    """Register bits of a flat netlist, each with the clock port it is fed from and its clock gate."""
    with open(path) as handle:
        text = handle.read()
    ports = set()
    for _, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        ports.update(name.strip() for name in names.split(","))
    cells = {}
    driver = {}
    for cell, instance, body in CELL.findall(text):
        if cell in ("module", "wire", "input", "output", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        name = net_name(instance)
        cells[name] = (cell, pins)
        for pin in ("X", "Y", "GCLK", "Q", "Q_N"):
            if pin in pins:
                driver[pins[pin]] = name
    if not cells:
        sys.exit(f"{path}: no cell instances")

    def root_clock(net, register):
        gate = None
        for _ in range(100):
            if net.split("[")[0] in ports:
                return net, gate
            if net not in driver:
                sys.exit(f"{path}: clock net {net} of {register} has no driver and is no port")
            cell, pins = cells[driver[net]]
            if "GCLK" in pins and pins["GCLK"] == net:
                if "CLK" not in pins:
                    sys.exit(f"{path}: clock gate {driver[net]} of {register} has no CLK pin")
                gate = gate or driver[net]
                net = pins["CLK"]
            elif "A0" in pins:
                # The functional input of a clock multiplexer, since scan_mode is low in the run.
                net = pins["A0"]
            elif "A" in pins and len(pins) <= 3:
                net = pins["A"]
            else:
                sys.exit(f"{path}: clock of {register} passes {cell} {driver[net]}, which is no buffer, gate or mux")
        sys.exit(f"{path}: clock of {register} does not reach a port")

    registers = []
    for name, (cell, pins) in cells.items():
        if not FLOP_CELL.match(cell):
            continue
        clock_pin = pins.get("CLK") or pins.get("GATE") or pins.get("GATE_N")
        if clock_pin is None:
            sys.exit(f"{path}: register {name} ({cell}) has no clock pin")
        clock, gate = root_clock(clock_pin, name)
        registers.append((register_name(name), clock, gate))
    if not registers:
        sys.exit(f"{path}: no registers")
    return registers


# DUMP
class Dump:
    """Header of a VCD file: scopes, their variables and the time unit."""

    def __init__(self, path):
        self.path = path
        self.handle = open(path)
        self.scopes = defaultdict(dict)
        self.widths = {}
        self.unit_ps = None
        stack = []
        for line in self.handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4]
                msb, lsb = width - 1, 0
                if len(words) > 6 and words[5].startswith("["):
                    bounds = words[5].strip("[]").split(":")
                    msb = int(bounds[0])
                    lsb = int(bounds[-1])
                self.scopes[".".join(stack)][name] = (code, width, msb, lsb)
                self.widths[code] = width
            elif words[0] == "$timescale":
                scale = " ".join(words[1:]) if len(words) > 1 else next(self.handle)
                self.unit_ps = self.timescale(scale.replace("$end", "").strip())
            elif words[0] == "$enddefinitions":
                break
        if self.unit_ps is None:
            sys.exit(f"{path}: no $timescale in the header")
        if not self.widths:
            sys.exit(f"{path}: no variables in the header")

    def timescale(self, text):
        found = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)$", text)
        if not found:
            sys.exit(f"{self.path}: timescale {text} not understood")
        factor = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[found.group(2)]
        return int(found.group(1)) * factor

    def locate(self, scope, name):
        """Variable code and string position of one register bit, or None."""
        variables = self.scopes.get(scope, {})
        found = re.match(r"^(\w+)((?:\[\d+\])*)$", name)
        if not found:
            return None
        base, indices = found.group(1), [int(index) for index in re.findall(r"\d+", found.group(2))]
        for taken in range(len(indices), -1, -1):
            key = base + "".join(f"[{index}]" for index in indices[:taken])
            rest = indices[taken:]
            if key not in variables or len(rest) > 1:
                continue
            code, width, msb, lsb = variables[key]
            if not rest:
                if width == 1:
                    return code, 0
                continue
            index = rest[0]
            if msb >= lsb and lsb <= index <= msb:
                return code, msb - index
            if msb < lsb and msb <= index <= lsb:
                return code, index - msb
        return None

    def changes(self):
        """Blocks of value changes: (time in ps, {code: value})."""
        time = 0
        block = {}
        number = 0
        for number, line in enumerate(self.handle, 1):
            if not line.endswith("\n"):
                sys.exit(f"{self.path}: the dump ends inside a line, at time {time * 1e-3:.3f} ns")
            line = line.strip()
            if not line:
                continue
            first = line[0]
            if first == "#":
                if block:
                    yield time, block
                    block = {}
                time = int(line[1:]) * self.unit_ps
            elif first in "01xXzZ":
                block[self.known(line[1:])] = first.lower()
            elif first in "bB":
                value, code = line[1:].split()
                block[self.known(code)] = value.lower()
            elif first in "rR":
                continue
            elif first == "$":
                continue
            else:
                sys.exit(f"{self.path}: value change not understood after time {time * 1e-3:.3f} ns: {line}")
        if block:
            yield time, block

    def known(self, code):
        if code not in self.widths:
            sys.exit(f"{self.path}: value change for an identifier that the header lacks ({code})")
        return code


def widen(value, width):
    if len(value) >= width:
        return value[len(value) - width:]
    fill = value[0] if value[0] in "xz" else "0"
    return fill * (width - len(value)) + value


def number(value):
    return int(value.replace("x", "0").replace("z", "0"), 2)


# FIGURES
def figure_ns(value, log):
    try:
        return float(value)
    except ValueError:
        pass
    if log is None:
        sys.exit(f"the window names the figure {value}, so the bench log must be given (--log)")
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE" and words[1] == value:
                return float(words[2])
    sys.exit(f"{log}: no line FIGURE {value}")


# COUNT
class Condition:
    def __init__(self, scope, text, expression, clock):
        self.scope = scope
        self.text = text
        self.code = compile(expression, expression, "eval")
        self.clock = clock
        self.mask = 0


class Enable:
    """Enable of a clock gate, sampled at the rising edges of the gate's clock."""

    def __init__(self, code, position, clock):
        self.code = code
        self.position = position
        self.clock = clock
        self.high = 0
        self.open = None


class Instance:
    """One group instance, or the share of it that one pattern line covers."""

    def __init__(self, key, clock, group=None, registers=None, gate=None):
        self.key = key
        self.clock = clock
        self.group = group
        self.registers = registers
        self.gate = gate
        self.enable = None
        self.closed = 0
        self.loads = 0
        self.last = None
        self.conditions = []
        self.held = []
        self.edges = 0
        self.edge_last = None
        self.unheld = []
        self.off_edge = 0


def count(args):
    start_ns = figure_ns(args.from_ns, args.log)
    end_ns = figure_ns(args.to_ns, args.log)
    if end_ns <= start_ns:
        sys.exit(f"window {start_ns} to {end_ns} ns is empty")
    start_ps, end_ps = start_ns * 1e3, end_ns * 1e3

    registers = read_netlist(args.netlist)
    dump = Dump(args.vcd)
    top = dump.scopes.get(args.dut)
    if top is None:
        sys.exit(f"{args.vcd}: no scope {args.dut}")
    clocks = {}
    for clock in sorted({clock for _, clock, _ in registers} | {args.clock}):
        if clock not in top or top[clock][1] != 1:
            sys.exit(f"{args.vcd}: clock {clock} is not a one-bit variable of {args.dut}")
        clocks[top[clock][0]] = clock

    # REGISTER BITS
    groups = {}
    group_order = []
    shares = {}
    watched = defaultdict(list)
    conditions = {}
    missing = []
    enables = {}
    for name, clock, gate in registers:
        unit, group, label, line_number, scope, index = classify(name)
        key = (unit, group)
        if key not in groups:
            groups[key] = {"bits": 0, "changes": 0, "loads": 0, "last": None, "clocks": set(), "instances": {}}
            group_order.append(key)
        record = groups[key]
        record["rank"] = min(record.get("rank", len(LINES)), len(LINES) if line_number is None else line_number)
        record["bits"] += 1
        record["clocks"].add(clock + (" gated" if gate else ""))
        instance_key = (scope or label, index)
        instance = record["instances"].get(instance_key)
        if instance is None:
            instance = record["instances"][instance_key] = Instance(instance_key, clock, gate=gate)
        elif instance.clock != clock:
            sys.exit(f"{name}: clock {clock}, while its instance {instance_key} runs on {instance.clock}")
        elif instance.gate != gate:
            sys.exit(f"{name}: clock gate {gate or '(none)'}, while its instance {instance_key} "
                     f"passes {instance.gate or '(none)'}")

        share = None
        if line_number is not None:
            line = LINES[line_number][2]
            # A gate's enable that the dump lacks leaves the instance without one.
            if gate and line.enable and instance.enable is None:
                fields = line.pattern.match(name).groupdict()
                enable_path = line.enable[1].format(**fields).rsplit(".", 1)
                enable_scope = f"{args.dut}.{scope}" + ("." + enable_path[0] if len(enable_path) == 2 else "")
                place = dump.locate(enable_scope, enable_path[-1])
                if place is not None:
                    if (*place, clock) not in enables:
                        enables[(*place, clock)] = Enable(*place, clock)
                    instance.enable = enables[(*place, clock)]
            share_key = (line_number, label, scope, index)
            share = shares.get(share_key)
            if share is None:
                share = shares[share_key] = Instance(share_key, clock, key, label, gate)
                share.enable = instance.enable
                for text, expression in [line.when] + ([line.derived] if line.derived else []):
                    condition_key = (f"{args.dut}.{scope}", expression, clock)
                    if condition_key not in conditions:
                        conditions[condition_key] = Condition(f"{args.dut}.{scope}", text, expression, clock)
                    share.conditions.append(conditions[condition_key])
                    share.held.append(0)
                    share.unheld.append(0)
        path = name.rsplit(".", 1)
        scope_path = args.dut + ("." + path[0] if len(path) == 2 else "")
        place = dump.locate(scope_path, path[-1])
        if place is None:
            missing.append(name)
            continue
        code, position = place
        watched[code].append((position, record, instance, share))
    group_order.sort(key=lambda key: (groups[key]["rank"], key))
    if missing:
        shown = "\n  ".join(missing[:20])
        sys.exit(f"{args.vcd}: {len(missing)} register bits of the netlist are not in the dump, such as\n  {shown}")

    # CONDITION SIGNALS
    helpers = {"ALL": -1}
    namespaces = defaultdict(dict)
    signals = defaultdict(list)
    for condition in conditions.values():
        variables = dump.scopes.get(condition.scope)
        if variables is None:
            sys.exit(f"{args.vcd}: no scope {condition.scope} for the condition {condition.text}")
        for name in condition.code.co_names:
            if name in helpers:
                continue
            if name not in variables:
                sys.exit(f"{args.vcd}: the condition {condition.text} reads {name}, which {condition.scope} lacks")
            code = variables[name][0]
            if (condition.scope, name) not in {(scope, signal) for scope, signal in signals[code]}:
                signals[code].append((condition.scope, name))
                namespaces[condition.scope][name] = 0
    by_clock = defaultdict(list)
    for condition in conditions.values():
        by_clock[condition.clock].append(condition)
    by_clock_shares = defaultdict(list)
    for share in shares.values():
        by_clock_shares[share.clock].append(share)
    by_clock_enables = defaultdict(list)
    for enable in enables.values():
        by_clock_enables[enable.clock].append(enable)
    edges = defaultdict(int)

    # VALUE CHANGES
    state = {}
    cycles = 0
    cycle = -1
    last_time = 0
    main_clock = top[args.clock][0]
    # The dump is read to its end after the window, so that a cut file fails.
    for time, block in dump.changes():
        last_time = time
        if time >= end_ps:
            continue
        inside = time >= start_ps
        risen = [clocks[code] for code in clocks if code in block and state.get(code) == "0" and block[code] == "1"]
        if inside:
            for clock in risen:
                edges[clock] += 1
                if clock == args.clock:
                    cycles += 1
                    cycle += 1
                for enable in by_clock_enables[clock]:
                    value = state.get(enable.code)
                    level = value[enable.position] if value else "x"
                    enable.open = {"1": True, "0": False}.get(level)
                    if enable.open:
                        enable.high += 1
                for condition in by_clock[clock]:
                    condition.mask = eval(condition.code, helpers, namespaces[condition.scope])
                for share in by_clock_shares[clock]:
                    index = share.key[3]
                    for which, condition in enumerate(share.conditions):
                        if condition.mask >> index & 1:
                            share.held[which] += 1
        for code, value in block.items():
            old = state.get(code)
            width = dump.widths[code]
            value = widen(value, width)
            state[code] = value
            if code in signals:
                level = number(value)
                for scope, name in signals[code]:
                    namespaces[scope][name] = level
            if old is None or old == value or not inside or cycle < 0 or code not in watched:
                continue
            for position, record, instance, share in watched[code]:
                before, after = old[position], value[position]
                if before == after or before not in "01" or after not in "01":
                    continue
                record["changes"] += 1
                if record["last"] != cycle:
                    record["last"] = cycle
                    record["loads"] += 1
                if instance.last != cycle:
                    instance.last = cycle
                    instance.loads += 1
                if share is None:
                    continue
                if share.clock not in risen:
                    share.off_edge += 1
                    continue
                if share.edge_last != time:
                    share.edge_last = time
                    share.edges += 1
                    if share.enable is not None and share.enable.open is False:
                        share.closed += 1
                    index = share.key[3]
                    for which, condition in enumerate(share.conditions):
                        if not condition.mask >> index & 1:
                            share.unheld[which] += 1
    if main_clock not in state:
        sys.exit(f"{args.vcd}: no values of {args.clock}")
    if last_time < end_ps:
        sys.exit(f"{args.vcd}: the dump ends at {last_time * 1e-3:.3f} ns, before the window ends at {end_ns:.3f} ns")
    if cycles == 0:
        sys.exit(f"{args.vcd}: no rising edge of {args.clock} in the window")
    return start_ns, end_ns, cycles, edges, registers, groups, group_order, shares


# REPORT
def table(header, rows, aligns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def format_row(row):
        cells = []
        for cell, width, align in zip(row, widths, aligns):
            cells.append(str(cell).rjust(width) if align == "r" else str(cell).ljust(width))
        return "  ".join(cells).rstrip()

    lines = [rule, format_row(header), rule]
    lines += [format_row(row) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def duties(instances, edges):
    """Share of its clock's edges at which each instance's gate enable is high, in percent, or None."""
    if any(instance.enable is None or not edges[instance.clock] for instance in instances):
        return None
    return [100.0 * instance.enable.high / edges[instance.clock] for instance in instances]


def duty(instances, edges):
    gated = [instance for instance in instances if instance.gate]
    if not gated:
        return ""
    values = duties(gated, edges)
    return "-" if values is None else f"{sum(values) / len(values):.2f}"


def report(args, start_ns, end_ns, cycles, edges, registers, groups, group_order, shares):
    per = 1000.0 / cycles
    by_clock = defaultdict(int)
    for _, clock, _ in registers:
        by_clock[clock] += 1
    clock_text = ", ".join(f"{bits} on {clock}" for clock, bits in sorted(by_clock.items()))
    print("Register loads")
    print("==============")
    print()
    print(f"Window {start_ns:.0f} ns to {end_ns:.0f} ns, {cycles} rising edges of {args.clock}. "
          f"{len(registers)} register bits ({clock_text}). A load is a cycle of {args.clock} in which at "
          f"least one bit of the instance takes a new known value. Rates are per 1,000 cycles of {args.clock}.")
    print()
    rows = []
    for key in group_order:
        record = groups[key]
        loads = [instance.loads * per for instance in record["instances"].values()]
        rows.append([
            key[0], key[1], record["bits"], len(loads),
            f"{sum(loads) / len(loads):.2f}", f"{max(loads):.2f}",
            f"{100.0 * record['loads'] / cycles:.2f}", f"{record['changes'] * per:.1f}",
            duty(record["instances"].values(), edges), ", ".join(sorted(record["clocks"])),
        ])
    header = ["unit", "group", "bits", "instances", "loads mean", "loads max", "group share %",
              "bit changes", "enable duty %", "clock"]
    print(table(header, rows, "llrrrrrrrl"))
    print()

    print("Load conditions")
    print("---------------")
    print()
    print("Cycles in which the RTL's load condition holds, against the cycles in which the registers "
          "of the line take a new value, both per instance and per 1,000 cycles of "
          f"{args.clock}. Each is sampled at the registers' own clock. A derived condition covers a "
          "register that the RTL writes every cycle.")
    print()
    rows = []
    faults = []
    lines = defaultdict(list)
    for share in shares.values():
        lines[share.key[:2]].append(share)
    for line_number in sorted(lines):
        members = lines[line_number]
        first = members[0]
        loads = sum(share.edges for share in members) * per / len(members)
        for which, condition in enumerate(first.conditions):
            held = sum(share.held[which] for share in members) * per / len(members)
            unheld = sum(share.unheld[which] for share in members)
            ratio = f"{held / loads:.1f}" if loads > 0 else "-"
            text = condition.text if which == 0 else "derived: " + condition.text
            rows.append([first.group[1], first.registers, text, f"{held:.2f}", f"{loads:.2f}", ratio, unheld])
            if unheld:
                faults.append(f"{first.group[1]} ({first.registers}): {unheld} loads while '{condition.text}' was false")
        off_edge = sum(share.off_edge for share in members)
        if off_edge:
            faults.append(f"{first.group[1]} ({first.registers}): {off_edge} bit changes away from an edge of its clock")
    header = ["group", "registers", "load condition", "condition", "loads", "ratio", "loads while false"]
    print(table(header, rows, "lllrrrr"))
    print()

    print("Clock gates")
    print("-----------")
    print()
    print("Lines of gated registers, with the signal on their gate's enable, sampled at each rising edge of "
          "the gate's clock. The duty is the share of these edges at which the enable is high, per instance. "
          "A load while closed is a load at an edge at which the enable was low. A dash marks an enable "
          "that the dump lacks.")
    print()
    rows = []
    for line_number in sorted(lines):
        members = [share for share in lines[line_number] if share.gate]
        if not members:
            continue
        first = members[0]
        text = LINES[line_number[0]][2].enable[0] if LINES[line_number[0]][2].enable else "(none)"
        values = duties(members, edges)
        if values is None:
            mean = highest = closed = "-"
        else:
            mean, highest = f"{sum(values) / len(values):.2f}", f"{max(values):.2f}"
            closed = sum(share.closed for share in members)
            if closed:
                faults.append(f"{first.group[1]} ({first.registers}): {closed} loads while the gate's enable "
                              f"{text} was low")
        clocks = ", ".join(sorted({share.clock for share in members}))
        rows.append([first.group[1], first.registers, text, len({share.gate for share in members}), len(members),
                     mean, highest, closed, clocks])
    header = ["group", "registers", "enable", "gates", "instances", "duty mean %", "duty max %",
              "loads while closed", "clock"]
    print(table(header, rows, "lllrrrrrl"))
    return faults


def main():
    parser = argparse.ArgumentParser(description=(
        "Count, from a value dump of the workload run, how often each register group takes a new value, "
        "per 1,000 cycles of the core clock, with the registers and their clocks taken from the netlist."))
    parser.add_argument("--netlist", required=True, help="flat netlist whose flops are the registers")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--dut", default="gse_dedup_tb.dut", help="scope of the design in the dump")
    parser.add_argument("--clock", default="core_clk", help="clock port whose rising edges are the cycles")
    parser.add_argument("--from-ns", default="0", help="window start: a time or the name of a bench FIGURE")
    parser.add_argument("--to-ns", default="power_end_ns", help="window end: a time or the name of a bench FIGURE")
    parser.add_argument("--log", help="bench log with the FIGURE lines")
    args = parser.parse_args()

    results = count(args)
    faults = report(args, *results)
    if faults:
        print()
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(1)


if __name__ == "__main__":
    main()
