#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_compare.py : slack of two timing sessions, port by port
# ----------------------------------------------------------------------------
# usage: python3 flow/scripts/handoff_compare.py [--tolerance PS] [--pessimism PS]
#        [--skip GLOB]... [--ports-only] REFERENCE CANDIDATE
# Reads the result files of two flow/scripts/handoff_timing.tcl sessions.
# Exit status 1 where a figure or a port differs by more than the tolerance,
# or a file is missing or unread. With --pessimism, a port's slack may be
# that much lower in the candidate, and only the tolerance higher. With
# --relative, each bound grows by that share of the slack, for the timer's
# single-precision times on long shift-mode paths.
import argparse
import fnmatch
import re
import sys

HEAD = re.compile(r"^(\S+) (\S+) (\S+) setup (\S+) (\S+) hold (\S+) (\S+)$")


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL {path}: {error.strerror}")
    if not lines or not HEAD.match(lines[0]):
        raise SystemExit(f"FAIL {path}: {lines[0] if lines else 'empty'}")
    head = HEAD.match(lines[0])
    figures = dict(zip(("setup", "setup_tns", "hold", "hold_tns"), map(float, head.groups()[3:])))
    ports = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != 4 or words[0] != "port":
            raise SystemExit(f"FAIL {path}: unread line '{line}'")
        ports[words[1]] = tuple(float("inf") if word == "INF" else float(word) for word in words[2:])
    return " ".join(head.groups()[:3]), figures, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--pessimism", type=float, default=None)
    parser.add_argument("--relative", type=float, default=0.0)
    parser.add_argument("--skip", action="append", default=[])
    parser.add_argument("--ports-only", action="store_true")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    options = parser.parse_args()

    name, reference, reference_ports = read(options.reference)
    _, candidate, candidate_ports = read(options.candidate)
    problems = []

    # Session figures
    if not options.ports_only:
        for key, value in reference.items():
            if abs(candidate[key] - value) > options.tolerance + options.relative * abs(value):
                problems.append(f"{key} {value:+.3f} against {candidate[key]:+.3f}")

    # Ports
    # A name without * or ? is a port name, brackets and all
    def skipped(port):
        return any(fnmatch.fnmatchcase(port, glob) if "*" in glob or "?" in glob else port == glob
                   for glob in options.skip)

    kept = [port for port in reference_ports if not skipped(port)]
    if set(reference_ports) != set(candidate_ports):
        missing = sorted(set(reference_ports) ^ set(candidate_ports))
        problems.append(f"{len(missing)} ports in one session only, first {missing[0]}")
    pessimism = options.tolerance if options.pessimism is None else options.pessimism
    worst = (0.0, "", "")
    over = (0.0, "", "")
    for port in kept:
        if port not in candidate_ports:
            continue
        for side, old, new in zip(("max", "min"), reference_ports[port], candidate_ports[port]):
            if old == new:
                continue
            gap = abs(new - old)
            if gap > worst[0]:
                worst = (gap, port, side)
            bound = (options.tolerance if new > old else pessimism) + options.relative * abs(old)
            excess = gap - bound
            if excess > over[0]:
                over = (excess, port, side)
    compared = f"{len(kept)} ports"
    if over[0] > 0:
        _, port, side = over
        old = reference_ports[port][side == "min"]
        new = candidate_ports[port][side == "min"]
        problems.append(f"port slack differs by up to {worst[0]:.3f} ps, past its bound at {port} {side}: "
                        f"{old:+.3f} against {new:+.3f}")

    figures = f"setup {reference['setup']:+.3f}/{candidate['setup']:+.3f} hold {reference['hold']:+.3f}/{candidate['hold']:+.3f} ps"
    if problems:
        print(f"{name}: FAIL {'; '.join(problems)}; {figures}, {compared}")
        return 1
    bounds = f"{options.tolerance} ps" if pessimism == options.tolerance else \
        f"+{options.tolerance}/-{pessimism} ps"
    if options.relative:
        bounds += f" and {options.relative:g} of the slack"
    print(f"{name}: PASS {figures}, {compared} within {bounds}, worst {worst[0]:.3f} ps ({worst[1]} {worst[2]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
