"""Clock wires of the stepping against the base's: every clock net keeps its wire.

Usage: BEFORE=base.odb AFTER=stepping.odb openroad -python -no_splash -exit scripts/clock_wires.py
"""
import hashlib
import os
import sys

import odb


def fail(message):
    print(f"clock_wires: FAIL: {message}")
    sys.exit(1)


def load(path):
    if not path or not os.path.isfile(path):
        fail(f"no database {path!r}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return chip.getBlock()


def elements(net):
    """The wire's encoding, opcode and datum of each entry: equal exactly when the wires are."""
    wire = net.getWire() if net is not None else None
    if wire is None:
        return None
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def clock_nets(block):
    return {net.getName(): net for net in block.getNets() if net.getSigType() == "CLOCK"}


before = load(os.environ.get("BEFORE"))
after = load(os.environ.get("AFTER"))
old_clocks = clock_nets(before)
new_clocks = clock_nets(after)
routed = sum(1 for net in old_clocks.values() if net.getWire() is not None)
if routed == 0:
    fail("the first database holds no routed clock net")

changed = []
digest = hashlib.sha1()
for name in sorted(old_clocks):
    old = elements(old_clocks[name])
    new = elements(after.findNet(name))
    digest.update(f"{name} {old}\n".encode())
    if name not in new_clocks:
        changed.append(f"{name}: not a clock net in the second database")
    elif old != new:
        old_length = sum(1 for item in old or [])
        new_length = sum(1 for item in new or [])
        changed.append(f"{name}: wire differs ({old_length} entries against {new_length})")
for name in sorted(set(new_clocks) - set(old_clocks)):
    changed.append(f"{name}: clock net not in the first database")

for line in changed[:50]:
    print(f"clock_wires: {line}")
print(f"clock_wires: {len(old_clocks)} clock nets ({routed} routed), wires hash {digest.hexdigest()[:16]}")
if changed:
    fail(f"{len(changed)} clock nets differ from the first database")
print("clock_wires: PASS: every clock net keeps its wire")
