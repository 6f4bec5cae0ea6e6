#!/usr/bin/env python3
"""Clock-to-output delays of the slow, typical and fast Liberty views, each its own corner's.

Usage: views_clock_to_output.py SLOW.lib TYP.lib FAST.lib
"""

import re
import sys

CORNERS = ("slow", "typ", "fast")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|[{}();:,]|\S')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[word] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes[word] = args
                position = end + 1
        else:
            raise ValueError(f"unexpected '{word}' after token {position}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind in ("bus", "cell"):
            yield from pins(child)


def clock_to_output(path):
    """Arcs (pin, clock, edge) with their rise and fall delays at the lightest and heaviest load."""
    with open(path) as handle:
        root = parse(handle.read())
    cells = [group for library in root.groups for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"expected one cell, found {len(cells)}")
    arcs = {}
    tree = {}
    for pin in pins(cells[0]):
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type", "")
            tables = {group.kind: group for group in timing.groups}
            if kind in ("max_clock_tree_path", "min_clock_tree_path"):
                tree[(pin.args[0], kind)] = float(tables["cell_rise"].attributes["values"][0].split(",")[0])
                continue
            if kind not in ("rising_edge", "falling_edge"):
                continue
            delays = []
            for table in ("cell_rise", "cell_fall"):
                values = [float(value) for row in tables[table].attributes["values"] for value in row.split(",")]
                delays += [values[0], values[-1]]
            arcs[(pin.args[0], timing.attributes["related_pin"], kind)] = delays
    if not arcs:
        raise ValueError("no clock-to-output arc")
    return arcs, tree


def main(paths):
    if len(paths) != 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    views = {}
    for corner, path in zip(CORNERS, paths):
        try:
            views[corner] = clock_to_output(path)
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"ERROR: {path}: {error}")
            return 2

    arcs = {corner: views[corner][0] for corner in CORNERS}
    if not arcs["slow"].keys() == arcs["typ"].keys() == arcs["fast"].keys():
        print("FAIL: the three views have different clock-to-output arcs")
        return 1

    # Rise and fall, at the lightest and the heaviest load
    failed = 0
    for key in sorted(arcs["slow"]):
        pin, clock, _ = key
        slow, typ, fast = (arcs[corner][key] for corner in CORNERS)
        if not all(s > t > f for s, t, f in zip(slow, typ, fast)):
            print(f"FAIL: {pin} from {clock}: slow {slow[0]:.3f}, typ {typ[0]:.3f}, fast {fast[0]:.3f} ns "
                  "at the lightest load (rise)")
            failed += 1

    # Summary for the integration notes
    for corner, path in zip(CORNERS, paths):
        delays = [delay[0] for delay in arcs[corner].values()]
        tree = views[corner][1]
        insertion = ", ".join(f"{clock} {tree[(clock, 'min_clock_tree_path')]:.3f} to "
                              f"{tree[(clock, 'max_clock_tree_path')]:.3f}"
                              for clock in sorted({name for name, _ in tree}))
        print(f"{corner}: {len(delays)} arcs, clock to output {min(delays):.3f} to {max(delays):.3f} ns; "
              f"clock tree {insertion} ns ({path})")
    if failed:
        print(f"FAIL: {failed} of {len(arcs['slow'])} clock-to-output arcs are not ordered slow > typ > fast")
        return 1
    print(f"PASS: all {len(arcs['slow'])} clock-to-output arcs are ordered slow > typ > fast")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
