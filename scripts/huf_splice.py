#!/usr/bin/env python3
"""Incremental synthesis of the hit-under-fill stepping.

The patched RTL is synthesised whole, and then every module whose source file the RTL patch
leaves unchanged takes the base synthesis's netlist of that module, so that only the modules
that the patch changes are mapped anew. The technology mapping of an unchanged module is not
stable on its own: Yosys numbers its internal cells from one counter for the whole design, so a
change in one module reorders the logic that ABC is given in the next, and the mapping differs
although the RTL does not. The layout of the stepping keeps the base's cells in such a module,
and its equivalence with the stepping's synthesis is then a comparison of equal netlists rather
than a proof between two mappings (the queued-task count of the register file, a 32-input adder
tree, was left undecided by sign-off's equivalence check in that case).

    scripts/huf_splice.py --base BASE.v --patch PATCH --rtl RTL_DIR NETLIST.v

NETLIST.v is rewritten in place. The script fails if a module is missing from either netlist,
if an unchanged module's ports differ between them, or if no module was taken from the base.
"""

import argparse
import os
import re
import sys

MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\((.*?)\);.*?^endmodule\s*$", re.S | re.M)


def modules(text):
    """Module name -> (start, end, port list) of each module in a netlist."""
    found = {}
    for match in MODULE.finditer(text):
        name = match.group(1).lstrip("\\")
        ports = [port.strip() for port in match.group(2).split(",")]
        found[name] = (match.start(), match.end(), ports)
    return found


def source_modules(rtl_dir, files):
    """Names of the modules defined in the given source files."""
    names = set()
    for name in files:
        text = open(os.path.join(rtl_dir, name)).read()
        names.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base synthesis's netlist")
    parser.add_argument("--patch", required=True, help="the RTL patch (-p1, files under rtl/)")
    parser.add_argument("--rtl", required=True, help="the frozen RTL folder")
    parser.add_argument("netlist", help="the patched RTL's netlist, rewritten in place")
    args = parser.parse_args()

    changed_files = set()
    for line in open(args.patch):
        match = re.match(r"\+\+\+ b/rtl/(\S+)", line)
        if match:
            changed_files.add(match.group(1))
    if not changed_files:
        sys.exit("huf_splice: the patch names no file under rtl/")
    all_files = sorted(name for name in os.listdir(args.rtl) if name.endswith(".sv"))
    changed = source_modules(args.rtl, changed_files)
    unchanged = source_modules(args.rtl, [name for name in all_files if name not in changed_files])

    base_text = open(args.base).read()
    huf_text = open(args.netlist).read()
    base = modules(base_text)
    huf = modules(huf_text)
    if set(base) != set(huf):
        sys.exit("huf_splice: the netlists hold different modules: "
                 + ", ".join(sorted(set(base) ^ set(huf))))

    taken = []
    out = []
    position = 0
    for name, (start, end, ports) in sorted(huf.items(), key=lambda item: item[1][0]):
        source = name.split("$")[0]
        if source in changed:
            continue
        if source not in unchanged:
            sys.exit(f"huf_splice: module {name} comes from no source file in {args.rtl}")
        base_start, base_end, base_ports = base[name]
        if base_ports != ports:
            sys.exit(f"huf_splice: module {name} has other ports in the base netlist")
        out.append(huf_text[position:start])
        out.append(base_text[base_start:base_end])
        position = end
        taken.append(name)
    out.append(huf_text[position:])
    if not taken:
        sys.exit("huf_splice: no module was taken from the base netlist")

    with open(args.netlist + ".tmp", "w") as handle:
        handle.write("".join(out))
    os.replace(args.netlist + ".tmp", args.netlist)
    kept = sorted(name for name in huf if name.split("$")[0] in changed)
    print(f"huf_splice: {len(taken)} modules from the base netlist, {len(kept)} synthesised anew: "
          + ", ".join(kept))


if __name__ == "__main__":
    main()
