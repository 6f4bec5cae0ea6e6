"""Two databases of the clock tree case whose clock net is routed, in the second one 2 um longer.

Usage: CASE_DATABASE=placed.odb CASE_OUT=folder openroad -python -no_splash -exit build_databases.py
"""
import os

import odb


def routed(length):
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["CASE_DATABASE"])
    block = db.getChip().getBlock()
    net = block.findNet("clk")
    net.setSigType("CLOCK")
    units = block.getDbUnitsPerMicron()
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    encoder.newPath(db.getTech().findLayer("Metal2"), "ROUTED")
    encoder.addPoint(20 * units, 30 * units)
    encoder.addPoint((20 + length) * units, 30 * units)
    encoder.end()
    return db


odb.write_db(routed(40), os.path.join(os.environ["CASE_OUT"], "clock_wires_base.odb"))
odb.write_db(routed(42), os.path.join(os.environ["CASE_OUT"], "clock_wires_moved.odb"))
