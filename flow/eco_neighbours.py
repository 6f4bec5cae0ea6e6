#!/usr/bin/env python3
"""Nets whose routed wires pass through any of a list of boxes.

Usage: eco_neighbours.py DEF BOXES > NETS

BOXES holds one box a line, x1 y1 x2 y2 in database units, and optionally the routing layers
that count there, separated by commas (all layers without). The ECO on the routed database
(flow/route_eco.tcl) routes these nets again beside its own, since a kept wire over a new cell's
pins or through a violation cannot be moved by the detailed router.
"""
import re
import sys


def read_boxes(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) in (4, 5):
                layers = set(fields[4].split(",")) if len(fields) == 5 else None
                boxes.append(tuple(int(float(value)) for value in fields[:4]) + (layers,))
            elif fields:
                sys.exit(f"eco_neighbours: unparsed box line: {line.strip()}")
    return boxes


def hits(box, boxes):
    layer, x1, y1, x2, y2 = box
    for bx1, by1, bx2, by2, layers in boxes:
        if layers is not None and layer not in layers:
            continue
        if x1 <= bx2 and bx1 <= x2 and y1 <= by2 and by1 <= y2:
            return True
    return False


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def wire_boxes(text):
    """Layer and box of every segment and via point of one net's routing statements."""
    for statement in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b|\+\s*COVER\b", text)[1:]:
        words = statement.split()
        layer = words[0] if words else ""
        x = y = None
        previous = None
        for match in POINT.finditer(statement):
            px, py = match.group(1), match.group(2)
            if px == "*" and py == "*" and x is None:
                continue
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if nx is None or ny is None:
                continue
            if previous is not None:
                yield (layer, min(previous[0], nx), min(previous[1], ny), max(previous[0], nx), max(previous[1], ny))
            else:
                yield (layer, nx, ny, nx, ny)
            previous = (nx, ny)
            x, y = nx, ny


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    boxes = read_boxes(sys.argv[2])
    if not boxes:
        return
    in_nets = False
    name = None
    body = []
    found = 0
    with open(sys.argv[1]) as handle:
        for line in handle:
            if not in_nets:
                if re.match(r"^NETS\s+\d+", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                body = [stripped]
            else:
                body.append(stripped)
            if stripped.endswith(";") and name is not None:
                text = " ".join(body)
                if any(hits(box, boxes) for box in wire_boxes(text)):
                    print(name)
                    found += 1
                name = None
                body = []
    if not in_nets:
        sys.exit("eco_neighbours: no NETS section in the DEF")


if __name__ == "__main__":
    main()
