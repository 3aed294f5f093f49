import argparse
import sys


def read_report(path):
    slacks = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or fields[3] not in ("clocked", "bounded"):
                sys.exit(f"{path}:{number}: expected port, setup and hold slack, kind: {line.strip()}")
            port, setup, hold, kind = fields
            slacks[port] = {
                "setup": None if setup == "none" else float(setup),
                "hold": None if hold == "none" else float(hold),
                "bounded": kind == "bounded",
            }
    return slacks


def main():
    parser = argparse.ArgumentParser(description=(
        "Compare two port slack reports (port, setup slack, hold slack, kind). A port or a "
        "timed side that only one report has is a mismatch, as is a report without any slack."))
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--above", type=float, required=True, help="ns the candidate may be better")
    parser.add_argument("--below", type=float, required=True, help="ns the candidate may be worse")
    parser.add_argument("--below-from", help="arrival figures whose credit spread widens --below")
    parser.add_argument("--skip-bounded", action="store_true")
    parser.add_argument("--label", default="slacks")
    args = parser.parse_args()

    # Outputs against a reference pin get back a credit that differs by
    # launching register; the figures hold the least credit, so a candidate
    # can be worse by up to the spread of that credit.
    below = args.below
    if args.below_from:
        with open(args.below_from) as figures:
            spreads = [float(line.split()[6]) for line in figures if line.strip()]
        if not spreads:
            sys.exit(f"{args.below_from} holds no arrival figures")
        below += max(spreads)

    reference = read_report(args.reference)
    candidate = read_report(args.candidate)
    problems = []
    for port in sorted(set(reference) - set(candidate)):
        problems.append(f"{port}: missing from {args.candidate}")
    for port in sorted(set(candidate) - set(reference)):
        problems.append(f"{port}: missing from {args.reference}")

    compared = 0
    skipped = []
    worst = {"above": (0.0, "-"), "below": (0.0, "-")}
    for port in sorted(set(reference) & set(candidate)):
        if args.skip_bounded and reference[port]["bounded"]:
            skipped.append(port)
            continue
        for side in ("setup", "hold"):
            expected = reference[port][side]
            found = candidate[port][side]
            if expected is None and found is None:
                continue
            if expected is None or found is None:
                problems.append(f"{port} {side}: {expected} against {found}")
                continue
            compared += 1
            delta = found - expected
            if delta > worst["above"][0]:
                worst["above"] = (delta, f"{port} {side}")
            if -delta > worst["below"][0]:
                worst["below"] = (-delta, f"{port} {side}")
            if delta > args.above or -delta > below:
                problems.append(f"{port} {side}: {expected:.4f} against {found:.4f} ns ({delta:+.4f})")

    if compared == 0:
        problems.append("no slack to compare")
    print(f"{args.label}: {compared} slacks compared, candidate at most "
          f"{worst['above'][0]:.4f} ns better ({worst['above'][1]}) and "
          f"{worst['below'][0]:.4f} ns worse ({worst['below'][1]}); "
          f"allowed {args.above:.4f} better, {below:.4f} worse")
    if skipped:
        print(f"{args.label}: {len(skipped)} ports bounded by path delays left out, "
              f"such as {', '.join(skipped[:4])}")
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    print(f"{'FAIL' if problems else 'ok  '} {args.label}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
