#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# shift_view.py : block view's clock-to-output arcs on flat timing
# ----------------------------------------------------------------------------
# usage: python3 flow/scripts/shift_view.py VIEW.lib SHIFTS OUT.lib MIN.lib
#
# write_timing_model gives every clock-to-output arc its latest path,
# underated. SHIFTS, written by block_views.tcl, holds for each output its
# load, and for rise and fall the latest and the earliest flat clock-to-output
# over the top's late and early cell derate. OUT takes the view with each arc
# moved so that it gives the first at that load (with the pin's own
# capacitance), and MIN, read after it with read_liberty -min, the second,
# so that the top's derates on them give flat timing's arrivals. An output
# with no path timed in the view's mode (scan outputs outside shift) keeps
# the model's arc. Checks and every other line stay as in the view.
import re
import sys

from liberty_text import INDEX, PIN, TIMING, VALUES, interpolate

CAPACITANCE = re.compile(r"^\s*capacitance\s*:\s*([\d.eE+-]+)\s*;")
TYPE = re.compile(r'^\s*timing_type\s*:\s*"?([^";]+)"?;')
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\(\w+\)\s*\{")
LIBRARY = re.compile(r"^library\s*\(\s*(\w+)\s*\)\s*\{")


def read_shifts(path):
    shifts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit("%s:%d: expected port, load, then latest and earliest for rise and fall" % (path, number))
            values = [None if value == "none" else float(value) for value in fields[2:]]
            shifts[fields[0]] = {"load": float(fields[1]), "cell_rise": values[0:2], "cell_fall": values[2:4]}
            for late, early in (values[0:2], values[2:4]):
                if late is not None and early > late:
                    sys.exit("%s:%d: earliest arrival later than the latest" % (path, number))
    return shifts


def shifted(lines, shifts, which, path):
    """The view's lines with each clock-to-output table moved, and the range of moves"""
    lines = list(lines)
    pin = kind = table = capacitance = None
    index = None
    moved = set()
    missing = set()
    unshifted = set()
    low, high = 1e9, -1e9
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            capacitance = None
            continue
        match = CAPACITANCE.match(line)
        if match and pin is not None:
            capacitance = float(match.group(1))
            continue
        if TIMING.match(line):
            kind = table = None
            continue
        match = TYPE.match(line)
        if match:
            kind = match.group(1).strip()
            continue
        match = TABLE.match(line)
        if match:
            table = match.group(1)
            index = {}
            continue
        match = INDEX.match(line)
        if match and table is not None:
            index[match.group(1)[-1]] = [float(value) for value in match.group(2).split(",")]
            continue
        match = VALUES.match(line)
        if not match or table is None:
            continue
        if kind not in ("rising_edge", "falling_edge"):
            if kind == "combinational":
                sys.exit("%s:%d: combinational arc into %s, which the shifts do not cover" % (path, number + 1, pin))
            table = None
            continue
        if pin not in shifts:
            missing.add(pin)
            table = None
            continue
        target = shifts[pin][table][which]
        if target is None:
            unshifted.add(pin)
            table = None
            continue
        rows = re.findall(r'"([^"]*)"', match.group(2))
        if set(index) != {"1"} or len(rows) != 1 or capacitance is None:
            sys.exit("%s:%d: %s of %s is not a table of the load alone" % (path, number + 1, table, pin))
        values = [float(value) for value in rows[0].split(",")]
        if len(values) != len(index["1"]):
            sys.exit("%s:%d: %d values for %d loads" % (path, number + 1, len(values), len(index["1"])))
        shift = target - interpolate(index["1"], values, shifts[pin]["load"] + capacitance)
        text = '"%s"' % ",".join("%.5f" % (value + shift) for value in values)
        lines[number] = "%svalues(%s);" % (match.group(1), text)
        moved.add(pin)
        low, high = min(low, shift), max(high, shift)
        table = None
    if missing:
        sys.exit("%s: %d outputs not in the shifts, first %s" % (path, len(missing), sorted(missing)[0]))
    if not moved:
        sys.exit("%s: no clock-to-output arc moved" % path)
    return lines, len(moved), len(unshifted - moved), low, high


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: shift_view.py VIEW.lib SHIFTS OUT.lib MIN.lib")
    view_path, shift_path, out_path, min_path = sys.argv[1:]
    shifts = read_shifts(shift_path)
    with open(view_path) as handle:
        lines = handle.read().split("\n")
    heading = lines[0]
    if not heading.startswith("/* ") or not heading.endswith(" */"):
        sys.exit("%s: no heading line" % view_path)
    heading = heading[3:-3]

    late, count, untimed, low, high = shifted(lines, shifts, 0, view_path)
    late[0] = "/* %s; clock-to-output arcs hold the latest flat arrival over the top's late cell derate " \
              "(moved %+.1f to %+.1f ps); shifted by flow/scripts/shift_view.py */" % (heading, low, high)
    early, _, _, low_min, high_min = shifted(lines, shifts, 1, view_path)
    early[0] = "/* %s; min companion for read_liberty -min: clock-to-output arcs hold the earliest flat arrival " \
               "over the top's early cell derate (moved %+.1f to %+.1f ps); shifted by flow/scripts/shift_view.py */" \
               % (heading, low_min, high_min)
    for number, line in enumerate(early):
        match = LIBRARY.match(line)
        if match:
            early[number] = line.replace(match.group(1), match.group(1) + "_min", 1)
            break
    else:
        sys.exit("%s: no library line" % view_path)
    for path, text in ((out_path, late), (min_path, early)):
        with open(path, "w") as handle:
            handle.write("\n".join(text))
    print("%s: %d outputs, arcs moved %+.1f to %+.1f ps, min companion %+.1f to %+.1f ps; "
          "%d outputs with no path timed in the view's mode keep the model's arcs"
          % (out_path, count, low, high, low_min, high_min, untimed))


main()
