# Threshold swaps applied to the final database

# The swaps are made on the database alone, with no timer or router
# attached, so that each cell's wires stay in place. The count of routed
# nets without wires must not change.
import os
import sys

import odb
from openroad import Tech


def fail(message):
    print(f"eco_final_apply: FAIL {message}")
    sys.exit(1)


def unrouted_nets(block):
    count = 0
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        if len(net.getITerms()) + len(net.getBTerms()) >= 2 and net.getWire() is None:
            count += 1
    return count


results = os.environ["RESULTS_DIR"]
database = f"{results}/6_final.odb"
swap_list = f"{results}/6_eco_final_swaps.txt"

# read the database and the swap list
tech = Tech()
db = tech.getDB()
odb.read_db(db, database)
block = db.getChip().getBlock()
if not os.path.exists(swap_list):
    fail(f"no swap list {swap_list}")
with open(swap_list) as lines:
    swaps = [line.split() for line in lines if line.strip()]
before = unrouted_nets(block)
print(f"eco_final_apply: {len(swaps)} swaps listed, {before} routed nets without wires")

# swap each cell to a master of the same size
for fields in swaps:
    if len(fields) != 2:
        fail(f"unparsed line in {swap_list}: {' '.join(fields)}")
    name, master_name = fields
    inst = block.findInst(name)
    master = db.findMaster(master_name)
    if inst is None or master is None:
        fail(f"{name} or {master_name} not found")
    old = inst.getMaster()
    if (old.getWidth(), old.getHeight()) != (master.getWidth(), master.getHeight()):
        fail(f"{name}: {old.getName()} and {master_name} differ in size")
    if not inst.swapMaster(master):
        fail(f"{name}: swap to {master_name} refused")

# check the wires and write the database
after = unrouted_nets(block)
print(f"eco_final_apply: {after} routed nets without wires after the swaps")
if after != before:
    fail("the swaps changed the routing")
odb.write_db(db, database)
print(f"eco_final_apply: {database} written")
