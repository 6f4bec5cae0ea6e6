#!/usr/bin/env python3
"""Markers of a KLayout antenna report by rule, and those beside an SRAM.

Usage: antenna_summary.py REPORT.lyrdb FINAL.def

A marker counts as beside an SRAM when its box comes within 5 um of a macro's outline, which
holds the macro's pins. Fails when the report or the DEF cannot be read.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree

MACRO_SIZES = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34),
    "RM_IHPSG13_1P_64x64_c2_bm_bist": (784.48, 64.36),
}


def macro_boxes(def_path):
    boxes = []
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match and match.group(2) in MACRO_SIZES:
                width, height = MACRO_SIZES[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                boxes.append((match.group(1), x, y, x + width, y + height))
    if units is None or not boxes:
        sys.exit(f"antenna_summary: no units or no SRAM in {def_path}")
    return boxes


def marker_box(text):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
    if len(numbers) < 4:
        return None
    xs = numbers[0::2]
    ys = numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna_summary: cannot read {sys.argv[1]}: {error}")
    macros = macro_boxes(sys.argv[2])
    by_rule = {}
    beside = {}
    items = root.find("items")
    if items is None:
        sys.exit("antenna_summary: no items section in the report")
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        by_rule[rule] = by_rule.get(rule, 0) + 1
        for value in item.iter("value"):
            box = marker_box(value.text or "")
            if box is None:
                continue
            for name, x1, y1, x2, y2 in macros:
                if box[0] <= x2 + 5 and x1 - 5 <= box[2] and box[1] <= y2 + 5 and y1 - 5 <= box[3]:
                    beside.setdefault(rule, []).append((name, box))
                    break
            break
    print(f"antenna markers: {sum(by_rule.values())}")
    for rule in sorted(by_rule):
        print(f"  {rule}: {by_rule[rule]}, of which {len(beside.get(rule, []))} beside an SRAM")
    for rule in sorted(beside):
        for name, box in beside[rule][:20]:
            print(f"  {rule} at ({box[0]:.2f}, {box[1]:.2f}) beside {name}")


if __name__ == "__main__":
    main()
