# Changed-net routing in place, after the route: which nets the router gave
# new metal. It compares, net by net, the metal that each wire draws
# (wire_copy.geometry) in the edited block and in the routed one, and writes
# rerouted.txt beside changed_nets.txt: the changed nets and every net whose
# metal the router moved. keep_wires.py gives every other net its frozen
# wires again, so a net that the router moved and that were left out here
# would get back metal that the new wires may now touch.
#
# Environment: ROUTE_IN_DB (the edited block), ROUTE_SCRATCH (routed.odb and
# changed_nets.txt from route_in_place.tcl).
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wire_copy  # noqa: E402


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


scratch = os.environ["ROUTE_SCRATCH"]
before = load(os.environ["ROUTE_IN_DB"])
after = load(os.path.join(scratch, "routed.odb"))
with open(os.path.join(scratch, "changed_nets.txt")) as names:
    changed = {line.strip() for line in names if line.strip()}
if not changed:
    sys.exit("route_moved: changed_nets.txt lists no net")

moved = set()
unrouted = []
compared = 0
for net in after.getNets():
    name = net.getName()
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            unrouted.append(name)
        continue
    if name in changed:
        continue
    old = before.findNet(name)
    if old is None or old.getWire() is None:
        sys.exit("route_moved: %s is routed but was neither changed nor routed before" % name)
    compared += 1
    if wire_copy.geometry(wire, name) != wire_copy.geometry(old.getWire(), name):
        moved.add(name)
if unrouted:
    sys.exit("route_moved: %d nets are left without wires, such as %s" % (len(unrouted), unrouted[0]))
with open(os.path.join(scratch, "rerouted.txt"), "w") as out:
    out.write("\n".join(sorted(changed | moved)) + "\n")
print("route_moved: %d changed nets; of %d other routed nets the router moved %d" %
      (len(changed), compared, len(moved)))
for name in sorted(moved)[:50]:
    print("moved %s" % name)
