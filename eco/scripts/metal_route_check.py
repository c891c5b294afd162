# ---------------------------------------------------------------------------
# metal_route_check.py    Nets whose wiring differs from the released layout
# ---------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_wires import def_nets, wiring  # noqa: E402

# Arguments come through the environment, like the other own checks
start_path = os.environ["CHECK_START"]
final_path = os.environ["CHECK_FINAL"]
touched_path = os.environ["CHECK_TOUCHED"]
report_path = os.environ["REPORT"]

lines = []
verdict = False
try:
    with open(touched_path) as f:
        touched = {line.strip() for line in f if line.strip()}
    if not touched:
        raise RuntimeError("the touched-net list is empty")
    start = def_nets(start_path)
    final = def_nets(final_path)

    rerouted = sorted(name for name, entry in final.items()
                      if name not in start or wiring(entry) != wiring(start[name]))
    reconnected = sorted(name for name, entry in final.items()
                         if name in start and entry.split(" + ")[0] != start[name].split(" + ")[0])
    removed = sorted(name for name in start if name not in final)
    untouched = sorted(name for name in set(rerouted) | set(reconnected) if name not in touched)

    lines.append(f"{'nets':<26} {len(final)}")
    lines.append(f"{'touched by the change':<26} {len(touched)}")
    lines.append(f"{'wiring new or changed':<26} {len(rerouted)}")
    lines.append(f"{'pins changed':<26} {len(reconnected)}")
    lines.append(f"{'changed, not touched':<26} {len(untouched)}")
    lines.append(f"{'removed':<26} {len(removed)}")
    for name in untouched[:50]:
        lines.append(f"  not touched: {name}")
    for name in removed[:50]:
        lines.append(f"  removed: {name}")
    verdict = not untouched and not removed and len(rerouted) <= len(touched)
    summary = f"rerouted={len(rerouted)} touched={len(touched)} untouched_changed={len(untouched)}"
except Exception as error:  # a check that can't run fails
    summary = f"error: {error}"

lines.append(f"{'PASS' if verdict else 'FAIL'} metal_route {summary}")
with open(report_path, "w") as f:
    f.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if verdict else 1)
