"""Clock nets whose wires differ between two routed databases.

Run inside OpenROAD's Python (openroad -python -exit scripts/clock_wires.py) with BEFORE and
AFTER set to the two .odb files, for example the base's final database and the stepping's. It
lists every net of signal type CLOCK whose routed length differs, or that is missing from the
second database, and exits non-zero when a database cannot be read or holds no clock net.
"""
import os
import sys

import odb


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"clock_wires: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"clock_wires: {path} holds no design")
    return chip.getBlock()


def length(net):
    wire = net.getWire() if net is not None else None
    return wire.getLength() if wire is not None else None


def main():
    try:
        before = load(os.environ["BEFORE"])
        after = load(os.environ["AFTER"])
    except KeyError as missing:
        sys.exit(f"clock_wires: set {missing}")
    units = before.getDbUnitsPerMicron()
    clocks = changed = 0
    for net in before.getNets():
        if net.getSigType() != "CLOCK":
            continue
        clocks += 1
        old = length(net)
        new = length(after.findNet(net.getName()))
        if old != new:
            changed += 1
            show = lambda value: "none" if value is None else f"{value / units:.3f} um"
            print(f"changed {net.getName()}: {show(old)} -> {show(new)}")
    if clocks == 0:
        sys.exit("clock_wires: no clock net in the first database")
    print(f"clock_wires: {changed} of {clocks} clock nets have a different routed length")


main()
