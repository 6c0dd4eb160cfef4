#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# derate_view.py : on-chip derates applied to a block view's checks
# ----------------------------------------------------------------------------
# usage: python3 flow/scripts/derate_view.py IDEAL.lib PROPAGATED.lib OUT.lib
#        python3 flow/scripts/derate_view.py IDEAL.lib - OUT.lib
#
# The model writer ignores set_timing_derate, so a view's setup and hold
# values are underated. A check written with the clock ideal holds only the
# internal data path (and the register's own check), and the difference to
# the same check written with the clock propagated is the internal clock
# path. Setup takes the late factor on the data and the early one on the
# clock, hold the other way round. Without a propagated view the clock path
# is zero, as in a view for a top placed with an ideal clock. The late cell
# factor stands for the wires too, which errs late. Delay arcs are left to
# shift_view.py.
import re
import sys

from liberty_text import HEADING, INDEX, PIN, TIMING, VALUES, interpolate, numbers

DERATES = re.compile(r"SDC derates not carried: mode (\S+), early cell ([\d.]+) net ([\d.]+), late cell ([\d.]+) net ([\d.]+)")
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?;')
CONSTRAINT = re.compile(r"^\s*(rise_constraint|fall_constraint)\((\w+)\)\s*\{")

LATE_CHECKS = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
EARLY_CHECKS = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")


def read_view(path):
    """Heading, lines and each check table's position and contents"""
    with open(path) as handle:
        lines = handle.read().split("\n")
    heading = HEADING.match(lines[0])
    if not heading:
        sys.exit("%s: no heading line" % path)
    tables = {}
    pin = related = kind = group = None
    index = {}
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            continue
        if TIMING.match(line):
            related = kind = group = None
            continue
        match = ATTRIBUTE.match(line)
        if match:
            if match.group(1) == "related_pin":
                related = match.group(2).strip()
            else:
                kind = match.group(2).strip()
            continue
        match = CONSTRAINT.match(line)
        if match:
            group = match.group(1)
            index = {}
            continue
        if group is None:
            continue
        match = INDEX.match(line)
        if match:
            index[match.group(1)] = numbers(match.group(2))
            continue
        match = VALUES.match(line)
        if match:
            if not line.rstrip().endswith(");"):
                sys.exit("%s:%d: values spread over several lines are not read" % (path, number + 1))
            key = (pin, related, kind, group)
            if key in tables:
                sys.exit("%s:%d: %s given twice" % (path, number + 1, "/".join(map(str, key))))
            tables[key] = (number, dict(index), numbers(match.group(2)))
            group = None
    return heading.group(1), lines, tables


def resample(index, values, target):
    """Table values at another table's index points"""
    if index == target:
        return values
    first = index.get("index_1", [0.0])
    second = index.get("index_2", [0.0])
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    result = []
    for point_1 in target.get("index_1", [0.0]):
        for point_2 in target.get("index_2", [0.0]):
            column = [interpolate(second, row, point_2) for row in rows]
            result.append(interpolate(first, column, point_1))
    return result


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: derate_view.py IDEAL.lib PROPAGATED.lib|- OUT.lib")
    ideal_path, propagated_path, out_path = sys.argv[1:]
    ideal_heading, ideal_lines, ideal = read_view(ideal_path)
    derates = DERATES.search(ideal_heading)
    if not derates:
        sys.exit("%s: heading names no SDC derates" % ideal_path)
    mode = derates.group(1)
    early_cell, early_net, late_cell, late_net = map(float, derates.groups()[1:])
    if early_cell != early_net:
        sys.exit("%s: early cell and net derates differ, which one factor cannot carry" % ideal_path)

    if propagated_path == "-":
        heading, lines, propagated = ideal_heading, ideal_lines, ideal
    else:
        heading, lines, propagated = read_view(propagated_path)
        written = DERATES.search(heading)
        if not written or written.groups() != derates.groups():
            sys.exit("%s and %s: written with different derates" % (ideal_path, propagated_path))
        if heading.split(",")[0] != ideal_heading.split(",")[0]:
            sys.exit("%s and %s: not the same corner and stage" % (ideal_path, propagated_path))
        missing = sorted(set(propagated) ^ set(ideal))
        if missing:
            sys.exit("%s and %s: checks in one view only, first %s" % (ideal_path, propagated_path, "/".join(map(str, missing[0]))))

    clock_parts = []
    for key, (number, index, values) in propagated.items():
        kind = key[2]
        _, ideal_index, ideal_values = ideal[key]
        for table_index, table_values, path in ((index, values, propagated_path), (ideal_index, ideal_values, ideal_path)):
            size = len(table_index.get("index_1", [0.0])) * len(table_index.get("index_2", [0.0]))
            if len(table_values) != size:
                sys.exit("%s: %s has %d values for %d index points" % (path, "/".join(key), len(table_values), size))
        data = resample(ideal_index, ideal_values, index)
        if kind in LATE_CHECKS:
            clock = [value_ideal - value for value_ideal, value in zip(data, values)]
            derated = [late_cell * value_ideal - early_cell * part for value_ideal, part in zip(data, clock)]
        elif kind in EARLY_CHECKS:
            clock = [value - value_ideal for value_ideal, value in zip(data, values)]
            derated = [late_cell * part + early_cell * value_ideal for value_ideal, part in zip(data, clock)]
        else:
            sys.exit("%s: check type %s of %s is not derated" % (out_path, kind, key[0]))
        clock_parts.extend(clock)
        indent = VALUES.match(lines[number]).group(1)
        width = len(index.get("index_2", derated))
        rows = [derated[start:start + width] for start in range(0, len(derated), width)]
        text = ", ".join('"%s"' % ",".join("%.5f" % value for value in row) for row in rows)
        lines[number] = "%svalues(%s);" % (indent, text)

    if not propagated:
        sys.exit("%s: no setup or hold checks found" % ideal_path)
    paths = "internal data path" if propagated_path == "-" else "internal data and clock paths"
    carried = ("setup and hold carry the %s derates, late %.4f and early %.4f on the %s; "
               "delay arcs take the top's own" % (mode, late_cell, early_cell, paths))
    base = DERATES.sub("", heading).rstrip("; ")
    lines[0] = "/* %s; %s; derated by flow/scripts/derate_view.py */" % (base, carried)
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))
    print("%s: %d checks derated, internal clock path %.1f to %.1f ps, late %.3f, early %.3f"
          % (out_path, len(propagated), min(clock_parts), max(clock_parts), late_cell, early_cell))


main()
