#!/usr/bin/env python3
"""Deck markers of one hardened master by rule, in cells and in the top
cell, and the top cell's markers by distance from the nearest pin."""
import re
import sys
import xml.etree.ElementTree as ET

NEAR_UM = 5.0


def pins_of(def_file):
    """Pin points of a DEF, in um."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit(f"{def_file}: no PINS section")
    points = []
    for match in re.finditer(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", section.group(1)):
        points.append((int(match.group(1)) / units, int(match.group(2)) / units))
    if not points:
        sys.exit(f"{def_file}: no placed pin")
    return points


def rule_of(name, description):
    """Rule of a deck category. One category has a blank name, and its rule
    stands first in the description (M1.S.2); another has its rule twice
    and then its description in the name."""
    rule = (name.strip() or description).split(" :")[0].strip()
    half = rule[:len(rule) // 2]
    return half if half and half * 2 == rule else rule


def markers(lyrdb):
    """(rule, cell, first point) of every item."""
    root = ET.parse(lyrdb).getroot()
    top = root.findtext("top-cell")
    names = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            names[name] = rule_of(name, category.findtext("description") or "")
    result = []
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        rule = names.get(rule, rule) or "unnamed"
        cell = item.findtext("cell")
        value = item.findtext("values/value") or ""
        point = re.search(r"(-?[\d.]+),(-?[\d.]+)", value)
        if not point:
            sys.exit(f"{lyrdb}: item of {rule} without a point: {value}")
        result.append((rule, cell == top, (float(point.group(1)), float(point.group(2)))))
    return result


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: deck_markers.py MASTER.def REPORT.lyrdb...")
    pins = pins_of(sys.argv[1])
    rows = {}
    for lyrdb in sys.argv[2:]:
        for rule, at_top, (x, y) in markers(lyrdb):
            row = rows.setdefault(rule, [0, 0, 0])
            if not at_top:
                row[0] += 1
            elif min(abs(x - px) + abs(y - py) for px, py in pins) <= NEAR_UM:
                row[1] += 1
            else:
                row[2] += 1
    print(f"{'rule':<22} {'in cells':>8} {'near pins':>9} {'elsewhere':>9}   (near: within {NEAR_UM:g} um of a pin)")
    total = [0, 0, 0]
    for rule in sorted(rows, key=lambda r: -sum(rows[r])):
        row = rows[rule]
        total = [a + b for a, b in zip(total, row)]
        print(f"{rule:<22} {row[0]:>8} {row[1]:>9} {row[2]:>9}")
    print(f"{'all':<22} {total[0]:>8} {total[1]:>9} {total[2]:>9}")


if __name__ == "__main__":
    main()
