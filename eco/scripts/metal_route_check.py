# ---------------------------------------------------------------------------
# metal_route_check.py    Nets whose wiring differs from the released layout
# ---------------------------------------------------------------------------

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_wires import comparable, wire_items  # noqa: E402

# Arguments come through the environment, since openroad -python takes no
# script arguments
start_path = os.environ["CHECK_START"]
final_path = os.environ["CHECK_FINAL"]
touched_path = os.environ["CHECK_TOUCHED"]
report_path = os.environ["REPORT"]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


lines = []
verdict = False
try:
    with open(touched_path) as f:
        touched = {line.strip() for line in f if line.strip()}
    if not touched:
        raise RuntimeError("the touched-net list is empty")
    start = load(start_path)
    final = load(final_path)

    start_nets = {net.getName(): net for net in start.getNets()}
    final_nets = {net.getName(): net for net in final.getNets()}
    rerouted = []
    for name, net in final_nets.items():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        before = start_nets.get(name)
        old = comparable(wire_items(before.getWire())) if before is not None else None
        new = comparable(wire_items(net.getWire()))
        if old != new:
            rerouted.append(name)
    removed = sorted(name for name in start_nets if name not in final_nets)
    untouched = sorted(name for name in rerouted if name not in touched)

    lines.append(f"{'nets':<24} {len(final_nets)}")
    lines.append(f"{'touched':<24} {len(touched)}")
    lines.append(f"{'rerouted or new':<24} {len(rerouted)}")
    lines.append(f"{'rerouted, not touched':<24} {len(untouched)}")
    lines.append(f"{'removed':<24} {len(removed)}")
    for name in untouched[:50]:
        lines.append(f"  not touched: {name}")
    for name in removed[:50]:
        lines.append(f"  removed: {name}")
    verdict = not untouched and not removed and len(rerouted) <= len(touched)
    summary = f"rerouted={len(rerouted)} touched={len(touched)} untouched_rerouted={len(untouched)}"
except Exception as error:  # a check that can't run fails
    summary = f"error: {error}"

lines.append(f"{'PASS' if verdict else 'FAIL'} metal_route {summary}")
with open(report_path, "w") as f:
    f.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if verdict else 1)
