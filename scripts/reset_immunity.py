#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path


class RunError(Exception):
    pass


# CORNERS
# Name, section of cornerMOSlv.lib, supply in volts, temperature in C.
CORNERS = [
    ("slow", "mos_ss", 1.08, 125),
    ("typical", "mos_tt", 1.20, 25),
    ("fast", "mos_ff", 1.32, -40),
]

DC_WIDTH = 20.0
WIDTHS = [0.05, 0.1, 0.2, 0.5, 1.0, 2.0, DC_WIDTH]
CELLS = ["sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"]
PINS = ["RESET_B", "SCE"]
NETS = {"Q": "q", "CLK": "clk", "D": "d", "RESET_B": "reset_b", "SCD": "scd", "SCE": "sce", "VDD": "vdd", "VSS": "0"}

CLOCK_RAMP = 0.05  # ns
Q_LOAD = "5f"
SETTLE = 2.0  # ns

# Q counts as a clean level only within 10 % of a rail. A Q still between
# them after settling counts as upset, so a metastable flop fails the depth.
LEVEL_MARGIN = 0.1


# KIT FILES
def read_ports(stdcell, cell):
    pattern = re.compile(rf"^\.subckt\s+{re.escape(cell)}\s+(.*)$", re.I | re.M)
    match = pattern.search(stdcell.read_text())
    if not match:
        raise RunError(f"cell {cell} is not defined in {stdcell}")
    ports = match.group(1).split()
    missing = sorted(set(NETS) - set(ports))
    if missing:
        raise RunError(f"cell {cell} in {stdcell} lacks pins {' '.join(missing)}")
    return ports


def check_sections(corner_lib):
    if not corner_lib.is_file():
        raise RunError(f"MOS corner library {corner_lib} not found")
    sections = {name.lower() for name in re.findall(r"^\.lib\s+(\S+)", corner_lib.read_text(), re.I | re.M)}
    for corner, section, _, _ in CORNERS:
        if section not in sections:
            raise RunError(f"{corner_lib} has no section {section} for the {corner} corner")


# STIMULI
def pwl(points):
    return "pwl(" + " ".join(f"{time:.4f}n {volts:.5f}" for time, volts in points) + ")"


def glitch(start, width, ramp, base, peak):
    flat = width - ramp
    return [(start, base), (start + ramp, peak), (start + ramp + flat, peak), (start + 2 * ramp + flat, base)]


def clock(edges, vdd):
    points = [(0.0, 0.0)]
    level = 0.0
    for edge in edges:
        points.append((edge - CLOCK_RAMP / 2, level))
        level = vdd - level
        points.append((edge + CLOCK_RAMP / 2, level))
    return points


# A RESET_B case without an offset has the clock stopped low.
class Case:
    def __init__(self, pin, cell, corner, width, ramp, offset=None, data=1):
        self.pin = pin
        self.cell = cell
        self.corner, self.section, self.vdd, self.temperature = corner
        self.width = width
        self.ramp = ramp
        self.offset = offset
        self.data = data
        self.steps = 0
        self.settled = True

    @property
    def clocked(self):
        return self.offset is not None

    @property
    def bench(self):
        return (self.clocked, self.data)

    @property
    def name(self):
        name = f"{self.pin}_{self.cell}_{self.corner}_w{self.width:g}"
        if self.pin == "SCE":
            name += f"_d{self.data}"
        if self.clocked:
            name += f"_o{self.offset:+g}"
        return name

    @property
    def label(self):
        if self.pin == "SCE":
            return f"D={self.data} SCD={1 - self.data}, ends {self.offset:+.3f} ns from edge"
        if self.clocked:
            return f"Q=1 D=1, ends {self.offset:+.3f} ns from edge"
        return "Q=1, CLK low"

    # Glitch against the edge under test
    # The offset places the glitch's trailing half-depth crossing against the
    # second rising clock edge. The edge moves out with the width, so that
    # every glitch starts after Q is checked at 2.9 ns.
    def aligned(self):
        edge = 4.0 + self.width + self.ramp
        start = edge + self.offset - self.width - self.ramp / 2
        return edge, start, start + self.width + self.ramp

    # RESET_B glitch on a flop holding 1
    # D=1 is loaded at the first edge and RESET_B dips once, with the clock
    # either stopped low or rising again into D=1 near the glitch. Q must
    # still be 1 once the glitch has settled. With the clock running, Q is
    # also checked at the edge, because a reset that lands before the edge is
    # sampled there by the next stage and then hidden by the flop's own
    # capture of D=1.
    def reset_stimuli(self, depth):
        vdd = self.vdd
        checks = {"q_before": (2.9, 1)}
        if self.clocked:
            edge, start, end = self.aligned()
            edges = [1.0, 2.0, edge, edge + 1.0]
            checks["q_edge"] = (edge, 1)
            checks["q_after"] = (max(end, edge + 1.0) + SETTLE, 1)
        else:
            start = 3.0
            end = start + self.width + self.ramp
            edges = [1.0, 2.0]
            checks["q_after"] = (end + SETTLE, 1)
        stimuli = {
            "clk": pwl(clock(edges, vdd)),
            "d": f"{vdd}",
            "scd": "0",
            "sce": "0",
            "reset_b": pwl([(0.0, vdd)] + glitch(start, self.width, self.ramp, vdd, vdd * (1 - depth))),
        }
        return stimuli, checks

    # SCE glitch at a capturing edge
    # The first edge loads the opposite of D, so that the edge under test
    # must change Q. D and SCD then differ, and SCE pulses before the second
    # edge. The mux and master delay make the worst glitch one that ends
    # shortly before the edge, whatever its width.
    def scan_stimuli(self, depth):
        vdd = self.vdd
        data = self.data * vdd
        other = vdd - data
        edge, start, end = self.aligned()
        stimuli = {
            "clk": pwl(clock([1.0, 2.0, edge, edge + 1.0], vdd)),
            "d": pwl([(0.0, other), (2.5, other), (2.5 + CLOCK_RAMP, data)]),
            "scd": f"{other}",
            "sce": pwl([(0.0, 0.0)] + glitch(start, self.width, self.ramp, 0.0, vdd * depth)),
            "reset_b": f"{vdd}",
        }
        return stimuli, {"q_before": (2.9, 1 - self.data), "q_after": (max(end, edge + 1.0) + SETTLE, self.data)}

    def deck(self, depth, paths, ports):
        if self.pin == "RESET_B":
            stimuli, checks = self.reset_stimuli(depth)
        else:
            stimuli, checks = self.scan_stimuli(depth)
        lines = [
            f"{self.pin} glitch of {depth:.5f} VDD, {self.width:g} ns on {self.cell}, {self.corner} corner",
            f".lib {paths['corner_lib']} {self.section}",
            f".include {paths['stdcell']}",
            f".temp {self.temperature}",
            f"vvdd vdd 0 {self.vdd}",
        ]
        for net, value in stimuli.items():
            lines.append(f"v{net} {net} 0 {value}")
        lines += [
            "xdut " + " ".join(NETS[port] for port in ports) + f" {self.cell}",
            f"cq q 0 {Q_LOAD}",
            f".tran 5p {checks['q_after'][0] + 0.1:.4f}n 0 20p",
        ]
        lines += [f".meas tran {name} find v(q) at={moment:.4f}n" for name, (moment, _) in checks.items()]
        lines.append(".end")
        return "\n".join(lines) + "\n", {name: expected for name, (_, expected) in checks.items()}


# SIMULATION
def level(volts, vdd):
    if volts > (1 - LEVEL_MARGIN) * vdd:
        return 1
    if volts < LEVEL_MARGIN * vdd:
        return 0
    return None


def measure(output, name, log):
    match = re.search(rf"^{name}\s*=\s*(\S+)", output, re.M)
    if not match:
        raise RunError(f"{log}: measurement {name} missing")
    try:
        return float(match.group(1))
    except ValueError:
        raise RunError(f"{log}: measurement {name} unparsed: {match.group(0).strip()}")


class Runner:
    def __init__(self, run_dir, paths, env):
        self.run_dir = run_dir
        self.paths = paths
        self.env = env
        self.ports = {}
        self.stop = threading.Event()
        self.count = 0
        self.lock = threading.Lock()

    def upset(self, case, depth):
        if self.stop.is_set():
            raise RunError("stopped after an earlier failure")
        text, expected = case.deck(depth, self.paths, self.ports[case.cell])
        folder = self.run_dir / "decks" / case.name
        folder.mkdir(parents=True, exist_ok=True)
        deck = folder / f"{case.steps:02d}.sp"
        case.steps += 1
        log = deck.with_suffix(".log")
        deck.write_text(text)
        try:
            result = subprocess.run(["ngspice", "-b", str(deck.relative_to(self.run_dir))], cwd=self.run_dir,
                                    env=self.env, capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            raise RunError(f"{deck}: ngspice still running after 600 s")
        output = result.stdout + result.stderr
        log.write_text(output)
        with self.lock:
            self.count += 1
        errors = [line.strip() for line in output.splitlines() if re.match(r"\s*(error|fatal)", line, re.I)]
        if result.returncode or errors:
            detail = "; ".join(errors[:3]) or " ".join(output.strip().splitlines()[-1:])
            raise RunError(f"{deck}: ngspice failed (exit {result.returncode}): {detail}")
        values = {name: measure(output, name, log) for name in expected}
        if level(values["q_before"], case.vdd) != expected["q_before"]:
            raise RunError(f"{deck}: Q is {values['q_before']:.3f} V before the glitch, "
                           f"expected {expected['q_before']}")
        case.settled = level(values["q_after"], case.vdd) is not None
        return any(level(values[name], case.vdd) != expected[name] for name in expected if name != "q_before")

    # Lowest threshold of a point
    # Depth 0 must keep Q, else the bench is broken. Each case is first tried
    # at the lowest passing depth found so far and is bisected only when it
    # fails there, so the bisection runs once for most points. A case that
    # rides out a full-depth glitch has no threshold, but at the longest width
    # a full-depth glitch must leave Q cleanly at the wrong level.
    def point(self, cases, resolution, longest):
        checked = set()
        best = None
        for case in cases:
            if case.bench not in checked:
                if self.upset(case, 0.0):
                    raise RunError(f"{case.name}: Q is wrong even without a glitch (depth 0), "
                                   f"see {self.run_dir / 'decks' / case.name}")
                checked.add(case.bench)
            if best is None:
                if not self.upset(case, 1.0):
                    continue
                if case.width == longest and not case.settled:
                    raise RunError(f"{case.name}: a full-depth {longest:g} ns glitch leaves Q between the rails, "
                                   f"see {self.run_dir / 'decks' / case.name}")
                low, high = 0.0, 1.0
            else:
                if not self.upset(case, best[0]):
                    continue
                low, high = 0.0, best[0]
            while high - low > resolution:
                middle = (low + high) / 2
                if self.upset(case, middle):
                    high = middle
                else:
                    low = middle
            best = (low, high, case)
        if best is None and cases[0].width == longest:
            raise RunError(f"{cases[0].name}: a full-depth {longest:g} ns glitch leaves Q unchanged in every case, "
                           f"so the bisection does not bracket, see {self.run_dir / 'decks'}")
        return best


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Glitch depths on RESET_B and SCE that the kit's scan flops ride out.")
    parser.add_argument("run_dir", type=Path)
    parser.add_argument("--pdk-root", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")))
    parser.add_argument("--pdk", default="ihp-sg13g2")
    parser.add_argument("--cells", nargs="+", default=CELLS)
    parser.add_argument("--pins", nargs="+", default=PINS, choices=PINS)
    parser.add_argument("--widths", nargs="+", type=float, default=WIDTHS, help="full width at half depth, ns")
    parser.add_argument("--ramp", type=float, default=0.02, help="glitch ramp, ns")
    parser.add_argument("--offsets", nargs="+", type=float, default=[round(-0.2 + 0.025 * step, 3) for step in range(11)],
                        help="SCE glitch end against the clock edge, ns")
    parser.add_argument("--reset-offsets", nargs="+", type=float,
                        default=[-0.1, -0.05, -0.025, 0.0, 0.025, 0.05, 0.1, 0.2, 0.5],
                        help="RESET_B glitch end against the clock edge, ns")
    parser.add_argument("--resolution", type=float, default=0.01, help="bisection stop, fraction of VDD")
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    started = time.monotonic()
    if not 1 <= args.jobs <= 8:
        raise RunError("--jobs must be 1 to 8")
    if min(args.widths) < args.ramp:
        raise RunError(f"width {min(args.widths):g} ns is below the ramp of {args.ramp:g} ns")
    for option, values in [("--offsets", args.offsets), ("--reset-offsets", args.reset_offsets)]:
        if not all(-1.0 <= offset <= 1.0 for offset in values):
            raise RunError(f"{option} must lie within 1 ns of the clock edge")
    if shutil.which("ngspice") is None:
        raise RunError("ngspice not found on PATH")

    kit = args.pdk_root / args.pdk
    paths = {
        "corner_lib": kit / "libs.tech/ngspice/models/cornerMOSlv.lib",
        "stdcell": kit / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice",
    }
    spiceinit = kit / "libs.tech/ngspice/.spiceinit"
    for path in [paths["stdcell"], spiceinit]:
        if not path.is_file():
            raise RunError(f"{path} not found")
    check_sections(paths["corner_lib"])

    # The kit's .spiceinit finds the OSDI models through PDK_ROOT and PDK.
    # Its copy pins ngspice to one thread, as up to eight run side by side.
    args.run_dir.mkdir(parents=True, exist_ok=True)
    run_dir = args.run_dir.resolve()
    shutil.rmtree(run_dir / "decks", ignore_errors=True)
    (run_dir / ".spiceinit").write_text(spiceinit.read_text() + "\nset num_threads=1\n")
    env = dict(os.environ, PDK_ROOT=str(args.pdk_root), PDK=args.pdk, OMP_NUM_THREADS="1")
    runner = Runner(run_dir, paths, env)
    for cell in args.cells:
        runner.ports[cell] = read_ports(paths["stdcell"], cell)

    # Cases of each point
    # Offsets are tried from the middle of the list outwards, so that the
    # first bisection of a point lands near its worst alignment. RESET_B has
    # a point with the clock stopped and one with it running.
    def outwards(values):
        middle = sorted(values)[len(values) // 2]
        return sorted(values, key=lambda offset: (abs(offset - middle), offset))

    points = []
    for pin in args.pins:
        for cell in args.cells:
            for corner in CORNERS:
                for width in args.widths:
                    if pin == "RESET_B":
                        points.append([Case(pin, cell, corner, width, args.ramp)])
                        points.append([Case(pin, cell, corner, width, args.ramp, offset)
                                       for offset in outwards(args.reset_offsets)])
                    else:
                        points.append([Case(pin, cell, corner, width, args.ramp, offset, data)
                                       for offset in outwards(args.offsets) for data in (1, 0)])

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as executor:
        futures = [executor.submit(runner.point, cases, args.resolution, max(args.widths)) for cases in points]
        concurrent.futures.wait(futures, return_when=concurrent.futures.FIRST_EXCEPTION)
        failed = [future for future in futures if future.done() and future.exception()]
        if failed:
            runner.stop.set()
            executor.shutdown(wait=True, cancel_futures=True)
            raise failed[0].exception()
        results = [future.result() for future in futures]

    # A point whose every case rides out a full-depth glitch is shown as
    # immune and takes no part in the limit.
    rows = []
    for cases, best in zip(points, results):
        case = cases[0]
        clock_state = "running" if case.clocked else "stopped"
        if best is None:
            rows.append((case.cell, case.pin, clock_state, case.corner, case.width, None, None, None,
                         "no upset at full depth"))
            continue
        fraction, upset, worst = best
        rows.append((case.cell, case.pin, clock_state, case.corner, case.width, fraction, fraction * case.vdd, upset,
                     worst.label))

    def figure(value, width=0):
        return "immune".rjust(width) if value is None else f"{value:{width}.3f}"

    header = ("cell", "pin", "clock", "corner", "width_ns", "threshold_vdd", "threshold_v", "upset_vdd", "worst_case")
    table = run_dir / "reset_immunity.tsv"
    with table.open("w") as handle:
        handle.write("\t".join(header) + "\n")
        for cell, pin, clock_state, corner, width, fraction, volts, upset, label in rows:
            handle.write("\t".join([cell, pin, clock_state, corner, f"{width:g}", figure(fraction), figure(volts),
                                    figure(upset), label]) + "\n")

    print(f"{'cell':<18} {'pin':<8} {'clock':<8} {'corner':<8} {'width ns':>9} {'of VDD':>7} {'volts':>7} {'upset':>7}"
          f"  worst case")
    for cell, pin, clock_state, corner, width, fraction, volts, upset, label in rows:
        shown = f"{width:g} dc" if width == DC_WIDTH else f"{width:g}"
        print(f"{cell:<18} {pin:<8} {clock_state:<8} {corner:<8} {shown:>9} {figure(fraction, 7)} {figure(volts, 7)}"
              f" {figure(upset, 7)}  {label}")

    # Limit of each pin
    # The lowest threshold over every case of the pin, clock stopped or running.
    limits = run_dir / "reset_immunity_limits.tsv"
    with limits.open("w") as handle:
        handle.write("pin\tlimit_vdd\tcell\tclock\tcorner\twidth_ns\tworst_case\n")
        print()
        for pin in args.pins:
            cell, _, clock_state, corner, width, fraction, _, _, label = min(
                (row for row in rows if row[1] == pin and row[5] is not None), key=lambda row: row[5])
            handle.write(f"{pin}\t{fraction:.4f}\t{cell}\t{clock_state}\t{corner}\t{width:g}\t{label}\n")
            print(f"{pin} limit {fraction:.3f} of VDD ({cell}, clock {clock_state}, {corner}, {width:g} ns, {label})")

    print(f"\n{runner.count} simulations of {len(points)} points in {time.monotonic() - started:.0f} s, "
          f"bisection to {args.resolution:g} of VDD, glitch ramps {args.ramp:g} ns")
    print(f"table {table}")


if __name__ == "__main__":
    try:
        main()
    except RunError as error:
        print(f"reset_immunity: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
