# Fingerprint of a stage's database, so that two builds can be compared stage by stage
# Usage: FINGERPRINT_DB=DB.odb [FINGERPRINT_STAGE=NAME] openroad -python -no_splash flow/fingerprint.py
# Prints one line ([INFO FLW-0931]): instances, standard cells, nets, routed wire length, the
# SHA-1 of the placement (each instance's name, cell, place, orientation and status, sorted by
# name) and the SHA-1 of the routing (each routed net's name, wire length and count of wire
# elements, sorted by name; "unrouted" where no net has a wire). The hashes do not depend
# on the order in which the database holds its objects, nor on the file's bytes. Exits 1 on a
# missing or empty database. (Python, since OpenROAD's Tcl returns a wire's length as a handle.)
import hashlib
import os
import sys

import odb


def fail(message):
    print(f"fingerprint: FAIL: {message}")
    sys.exit(1)


path = os.environ.get("FINGERPRINT_DB", "")
if not path or not os.path.isfile(path):
    fail("FINGERPRINT_DB is not set or not found")
stage = os.environ.get("FINGERPRINT_STAGE") or os.path.splitext(os.path.basename(path))[0]
db = odb.dbDatabase.create()
if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{path} holds no block")
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()

places = []
cells = 0
instances = 0
for inst in block.getInsts():
    instances += 1
    master = inst.getMaster()
    if not master.isBlock() and not master.isFiller() and master.getType() not in ("CORE_WELLTAP", "ENDCAP"):
        cells += 1
    x, y = inst.getLocation()
    places.append(f"{inst.getName()} {master.getName()} {x} {y} {inst.getOrient()} {inst.getPlacementStatus()}")

routes = []
length = 0
nets = 0
for net in block.getNets():
    nets += 1
    wire = net.getWire()
    if wire is None:
        continue
    net_length = wire.getLength()
    length += net_length
    routes.append(f"{net.getName()} {net_length} {wire.count()}")

placement = hashlib.sha1("\n".join(sorted(places)).encode()).hexdigest()
routing = hashlib.sha1("\n".join(sorted(routes)).encode()).hexdigest() if routes else "unrouted"
print(f"[INFO FLW-0931] fingerprint {stage}: {instances} instances, {cells} standard cells, {nets} nets, "
      f"{length / units:.0f} um routed, placement {placement[:16]}, routing {routing[:16]}")
