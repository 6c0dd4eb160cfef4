# ----------------------------------------------------------------------------
# liberty_text.py : line patterns and tables of written block views
# ----------------------------------------------------------------------------
import re

HEADING = re.compile(r"^/\* (.*?) \*/$")
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
INDEX = re.compile(r'^\s*(index_[12])\("([^"]+)"\);')
VALUES = re.compile(r"^(\s*)values\((.*)\);\s*$")


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").replace(",", " ").split()]


def interpolate(axis, values, point):
    """Linear in one axis, extrapolated past its ends as the timer does"""
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and point > axis[upper]:
        upper += 1
    lower = upper - 1
    weight = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + weight * (values[upper] - values[lower])
