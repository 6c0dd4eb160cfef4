#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_gate_view.py : kit clock gates that pass the clock in shift
# ----------------------------------------------------------------------------
# usage: python3 flow/scripts/clock_gate_view.py KIT.lib OUT.lib
#
# In each clock gate of the kit's sequential library, the clock-to-gated-clock
# arc without a condition carries the rise and the fall, and conditional arcs
# beside it carry the fall alone. OpenSTA disables the unconditional arc as
# soon as a condition is held true, so with the test pin held at 1 the gated
# clock has no rising edge and the registers behind it go untimed. OUT is the
# library with those conditional arcs removed. Each one whose condition holds
# whenever the test pin is 1 must carry the unconditional arc's own tables, so
# that the gated clock keeps the cell's delays in the shift modes; a condition
# that the test pin does not decide stops the script.
import gzip
import re
import sys

ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
HEADER = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*$")


class Group:
    def __init__(self, header, first, parent):
        match = HEADER.match(header)
        self.kind = match.group(1) if match else header.strip()
        self.name = match.group(2).strip() if match else ""
        self.first = first
        self.last = None
        self.parent = parent
        self.children = []
        self.lines = []

    def attribute(self, name):
        for line in self.lines:
            match = ATTRIBUTE.match(line)
            if match and match.group(1) == name:
                return match.group(2).strip('"')
        return None

    def child_groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_groups(lines, path):
    """Group tree of the library, by line; braces in quotes and comments do not count"""
    root = Group("root ()", 0, None)
    group = root
    quoted = comment = False
    for number, line in enumerate(lines):
        text = ""
        position = 0
        while position < len(line):
            character = line[position]
            if comment:
                if line.startswith("*/", position):
                    comment = False
                    position += 1
            elif quoted:
                if character == '"':
                    quoted = False
            elif line.startswith("/*", position):
                comment = True
                position += 1
            elif character == '"':
                quoted = True
            elif character == "{":
                child = Group(text, number, group)
                group.children.append(child)
                group = child
                text = ""
                position += 1
                continue
            elif character == "}":
                if group is root:
                    sys.exit("%s:%d: unbalanced brace" % (path, number + 1))
                group.last = number
                group = group.parent
                text = ""
                position += 1
                continue
            text += character
            position += 1
        if not comment and group is not root and text.strip() and group.first != number:
            group.lines.append(text)
    if group is not root or quoted or comment:
        sys.exit("%s: ends inside a group, string or comment" % path)
    return root


def evaluate(expression, values):
    """Liberty Boolean expression with the pins' values; None if a pin has none"""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        sys.exit("unparsed condition '%s'" % expression)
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
            return not primary()
        if token == "(":
            value = either()
            if take() != ")":
                sys.exit("unbalanced condition '%s'" % expression)
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = values[token]
        else:
            raise KeyError(token)
        while peek() == "'":
            take()
            value = not value
        return value

    def both():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            right = primary()
            value = value and right
        return value

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            operator = take()
            right = both()
            value = (value != right) if operator == "^" else (value or right)
        return value

    try:
        value = either()
    except KeyError:
        return None
    if position != len(tokens):
        sys.exit("unparsed condition '%s'" % expression)
    return value


def tables(arc, lines):
    """The arc's delay and transition tables, as text without blanks"""
    found = {}
    for child in arc.children:
        text = "".join(lines[child.first:child.last + 1])
        found[child.kind] = re.sub(r"\s+", "", text.split("{", 1)[1])
    return found


def rewrite(cell, lines, path):
    """Line ranges to remove from one clock gate, and their count"""
    roles = {}
    for pin in cell.child_groups("pin"):
        for role in ("clock", "enable", "test", "out"):
            if pin.attribute("clock_gate_%s_pin" % role) == "true":
                roles.setdefault(role, []).append(pin.name)
    for role in ("clock", "test", "out"):
        if len(roles.get(role, [])) != 1:
            sys.exit("%s: %s has %d clock gate %s pins" % (path, cell.name, len(roles.get(role, [])), role))
    clock, test, out = roles["clock"][0], roles["test"][0], roles["out"][0]
    enables = roles.get("enable", [])

    pin = next(pin for pin in cell.child_groups("pin") if pin.name == out)
    arcs = [arc for arc in pin.child_groups("timing") if arc.attribute("related_pin") == clock]
    plain = [arc for arc in arcs if arc.attribute("when") is None]
    if len(plain) != 1:
        sys.exit("%s: %s has %d unconditional arcs from %s to %s" % (path, cell.name, len(plain), clock, out))
    plain_tables = tables(plain[0], lines)
    if "cell_rise" not in plain_tables:
        sys.exit("%s: %s has no rising %s to %s delay" % (path, cell.name, clock, out))

    removed = []
    for arc in arcs:
        condition = arc.attribute("when")
        if condition is None:
            continue
        outcomes = set()
        for combination in range(1 << len(enables)):
            values = {name: bool(combination >> bit & 1) for bit, name in enumerate(enables)}
            values[test] = True
            outcomes.add(evaluate(condition, values))
        if None in outcomes or len(outcomes) != 1:
            sys.exit("%s: %s arc when '%s' is not decided by %s held at 1" % (path, cell.name, condition, test))
        if outcomes == {True}:
            for name, text in tables(arc, lines).items():
                if plain_tables.get(name) != text:
                    sys.exit("%s: %s arc when '%s' has a %s unlike the unconditional arc's"
                             % (path, cell.name, condition, name))
        if lines[arc.first].strip().rstrip("{").strip() != "timing ()" or lines[arc.last].strip() != "}":
            sys.exit("%s:%d: %s arc does not stand on lines of its own" % (path, arc.first + 1, cell.name))
        removed.append((arc.first, arc.last))
    return removed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_gate_view.py KIT.lib OUT.lib")
    kit_path, out_path = sys.argv[1:]
    opener = gzip.open if kit_path.endswith(".gz") else open
    with opener(kit_path, "rt") as handle:
        lines = handle.read().split("\n")
    root = read_groups(lines, kit_path)
    libraries = root.child_groups("library")
    if len(libraries) != 1:
        sys.exit("%s: %d library groups" % (kit_path, len(libraries)))

    gates = []
    removed = []
    for cell in libraries[0].child_groups("cell"):
        if cell.attribute("clock_gating_integrated_cell") is None:
            continue
        ranges = rewrite(cell, lines, kit_path)
        if not ranges:
            sys.exit("%s: %s has no conditional clock arc" % (kit_path, cell.name))
        gates.append(cell.name)
        removed.extend(ranges)
    if not gates:
        sys.exit("%s: no clock gate cell" % kit_path)

    drop = set()
    for first, last in removed:
        drop.update(range(first, last + 1))
    kept = [line for number, line in enumerate(lines) if number not in drop]
    heading = "/* %s with the conditional clock arcs of %d clock gates removed, for the shift modes; " \
              "written by flow/scripts/clock_gate_view.py */" % (kit_path.rsplit("/", 1)[-1], len(gates))
    with open(out_path, "w") as handle:
        handle.write("\n".join([heading] + kept))
    print("%s: %d clock gates, %d conditional clock arcs removed: %s"
          % (out_path, len(gates), len(removed), " ".join(gates)))


main()
