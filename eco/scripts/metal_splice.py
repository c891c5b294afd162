# ---------------------------------------------------------------------------
# metal_splice.py    Routed touched nets back into the patched database
# ---------------------------------------------------------------------------

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_wires import comparable, wire_items, write_wire  # noqa: E402

results = os.environ["RESULTS_DIR"]

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(results, "5_eco12_patched.odb"))
block = design.getBlock()

scratch = odb.dbDatabase.create()
odb.read_db(scratch, os.path.join(results, "5_eco12_scratch.odb"))
scratch_block = scratch.getChip().getBlock()

with open(os.path.join(results, "eco12_touched_nets.txt")) as f:
    touched = sorted(line.strip() for line in f if line.strip())

# ---------------------------------------------------------------------------
# Wires of the touched nets
# ---------------------------------------------------------------------------

for name in touched:
    net = block.findNet(name)
    source = scratch_block.findNet(name)
    if net is None or source is None:
        sys.exit(f"metal_splice: net {name} missing from a database")
    if net.getWire() is not None:
        sys.exit(f"metal_splice: touched net {name} kept a released wire")
    items = wire_items(source.getWire())
    write_wire(net, items)
    if comparable(wire_items(net.getWire())) != comparable(items):
        sys.exit(f"metal_splice: wire of {name} differs from its scratch routing after the copy")
    print(f"metal_splice: {name:32s} {len(items):5d} wire items")

# ---------------------------------------------------------------------------
# Every other wire as released
# ---------------------------------------------------------------------------

start = odb.dbDatabase.create()
odb.read_db(start, os.path.join(results, "5_eco12_start.odb"))
start_block = start.getChip().getBlock()
changed = []
for start_net in start_block.getNets():
    if start_net.isSpecial() or start_net.getName() in touched:
        continue
    net = block.findNet(start_net.getName())
    if net is None or comparable(wire_items(net.getWire())) != comparable(wire_items(start_net.getWire())):
        changed.append(start_net.getName())
if changed:
    sys.exit(f"metal_splice: {len(changed)} untouched nets changed: {' '.join(changed[:20])}")
print(f"metal_splice: {len(touched)} touched nets spliced, every other wire as released")

design.writeDb(os.path.join(results, "6_1_fill.odb"))
