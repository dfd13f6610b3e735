# Changed-net routing in place, after a stopped route: the detailed router
# can stop with DRT-1231 ("Pin INST/PIN does not have access point"), a pin
# without an access point, on a net that the
# ECO did not touch, whose held wires block the pin's access. Each such pin's
# net is added to the unwire list, so that the next attempt removes its
# wires too and routes it with the changed nets. Any other stop, or a
# DRT-1231 line that names no pin of the block, fails.
#
# Argument: the stopped route's log. Environment: ROUTE_IN_DB (the edited
# block), ROUTE_UNWIRE (the list, extended in place).
import os
import re
import sys

import odb

log_path = sys.argv[1]
with open(log_path) as log:
    lines = [line.rstrip("\n") for line in log if "DRT-1231" in line]
if not lines:
    sys.exit("route_access: %s stopped without DRT-1231, so another attempt cannot help" % log_path)

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ROUTE_IN_DB"])
block = database.getChip().getBlock()

listed = []
if os.path.isfile(os.environ["ROUTE_UNWIRE"]):
    with open(os.environ["ROUTE_UNWIRE"]) as names:
        listed = [line.strip() for line in names if line.strip()]
new = []
for line in lines:
    found = None
    for token in re.findall(r"[^\s()]+/[^\s()/]+", line):
        inst_name, pin = token.rsplit("/", 1)
        # The message writes the name as the database holds it, escapes
        # included; a name without them is tried as well.
        inst = block.findInst(inst_name) or block.findInst(inst_name.replace("\\", ""))
        if inst is None:
            continue
        iterm = inst.findITerm(pin.rstrip(".,:"))
        if iterm is not None and iterm.getNet() is not None:
            found = iterm.getNet()
            break
    if found is None:
        sys.exit("route_access: no pin of the block in: %s" % line)
    name = found.getName()
    if found.getWire() is None:
        sys.exit("route_access: %s has no held wires, so unwiring it cannot help: %s" % (name, line))
    if name in listed:
        sys.exit("route_access: %s was unwired already and still stops the route: %s" % (name, line))
    if name not in new:
        new.append(name)
with open(os.environ["ROUTE_UNWIRE"], "w") as out:
    out.write("\n".join(listed + new) + "\n")
print("route_access: %d nets to unwire for the next attempt: %s" % (len(new), " ".join(new)))
