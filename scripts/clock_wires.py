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


def name_of(obj):
    return obj.getName() if obj is not None else "-"


def elements(net):
    wire = net.getWire() if net is not None else None
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    items = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            items.append(f"{op} {name_of(decoder.getLayer())} {decoder.getWireType()}")
        elif op == odb.dbWireDecoder.POINT:
            items.append(f"{op} {decoder.getPoint()}")
        elif op == odb.dbWireDecoder.POINT_EXT:
            items.append(f"{op} {decoder.getPoint_ext()}")
        elif op == odb.dbWireDecoder.VIA:
            items.append(f"{op} {name_of(decoder.getVia())}")
        elif op == odb.dbWireDecoder.TECH_VIA:
            items.append(f"{op} {name_of(decoder.getTechVia())}")
        elif op == odb.dbWireDecoder.RECT:
            items.append(f"{op} {decoder.getRect()}")
        elif op == odb.dbWireDecoder.ITERM:
            term = decoder.getITerm()
            items.append(f"{op} {name_of(term.getInst())}/{name_of(term.getMTerm())}")
        elif op == odb.dbWireDecoder.BTERM:
            items.append(f"{op} {name_of(decoder.getBTerm())}")
        elif op == odb.dbWireDecoder.RULE:
            items.append(f"{op} {name_of(decoder.getRule())}")
        else:
            fail(f"net {net.getName()}: wire element of unknown kind {op}")
    return items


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
        changed.append(f"{name}: wire differs ({old_length} elements against {new_length})")
for name in sorted(set(new_clocks) - set(old_clocks)):
    changed.append(f"{name}: clock net not in the first database")

for line in changed[:50]:
    print(f"clock_wires: {line}")
print(f"clock_wires: {len(old_clocks)} clock nets ({routed} routed), wires hash {digest.hexdigest()[:16]}")
if changed:
    fail(f"{len(changed)} clock nets differ from the first database")
print("clock_wires: PASS: every clock net keeps its wire")
