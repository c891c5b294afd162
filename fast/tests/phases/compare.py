#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare.py    Phase lengths and streams of two monitored bench builds
# ---------------------------------------------------------------------------
"""Compares the monitored bench runs of 1.2 and 3.0 (run.sh).

Each run must print BENCH PASS in both builds and report no SRAM conflict.
The streams that carry the function, the gain writes, the excitation writes
and the result beats, must be equal. The other streams (capture and weight
SRAM accesses, unit reads, DPD read data) are printed when they differ: the
bench draws its stimulus from one random sequence shared by processes that
wait on wt_ready, dpd_gnt and the result port, and ends some runs at a fixed
point, so a shifted internal cycle may change that stimulus. Phase lengths
are measured per accepted slot and paired in order, and the changes of the
correct, correlate and track phases must be those that the 3.0 patches
give (EXPECTED). Exits 1 on a failure and 2 when a log cannot be judged.
"""

import re
import sys
from collections import defaultdict

STREAMS = ["capture 0", "capture 1", "capture 2", "capture 3", "capture 4", "capture 5", "capture 6",
           "capture 7", "weight 0", "weight 1", "gain", "excitation 0", "excitation 1", "results",
           "DPD read data"]
FUNCTION = {10, 11, 12, 13}


def parse(path):
    events = []
    digests = {}
    conflicts = None
    verdict = None
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("BENCH PASS") and verdict is None:
                verdict = "PASS"
            elif line.startswith("BENCH FAIL"):
                verdict = "FAIL"
            match = re.match(r"MON (\d+) (\w+)(?: (\d))?$", line)
            if match:
                events.append((int(match.group(1)), match.group(2), match.group(3)))
                continue
            match = re.match(r"MON DIGEST (\d+) writes (\d+) (\w+) reads (\d+) (\w+)$", line)
            if match:
                digests[int(match.group(1))] = match.groups()[1:]
                continue
            match = re.match(r"MON CONFLICTS (\d+)$", line)
            if match:
                conflicts = int(match.group(1))
            elif line.startswith("MON CONFLICT"):
                print("  " + line)
    return events, digests, conflicts, verdict


def slots(events):
    """Events of each accepted slot, up to the next accept or reset."""
    current = None
    for edge, name, lane in events:
        if name in ("accept", "reset"):
            if current is not None:
                yield current
            current = {"accept": edge} if name == "accept" else None
            continue
        if current is None:
            continue
        key = name if lane is None else f"{name} {lane}"
        current.setdefault(key, edge)
    if current is not None:
        yield current


def phases(events):
    lengths = defaultdict(list)
    for slot in slots(events):
        accept = slot["accept"]
        if "correct_start" in slot and "correct_done" in slot:
            lengths["correct phase: correct_start to correct_done"].append(
                slot["correct_done"] - slot["correct_start"])
        for lane in "01":
            if f"capture_complete {lane}" in slot and f"correlate_done {lane}" in slot:
                lengths[f"correlate phase, lane {lane}: capture_complete to correlate_done"].append(
                    slot[f"correlate_done {lane}"] - slot[f"capture_complete {lane}"])
        resolved = [slot.get(f"correlate_done {lane}", slot.get(f"timeout {lane}")) for lane in "01"]
        if "observe_end" in slot and "correct_done" in slot and None not in resolved:
            lengths["track: last of both paths and correct_done to observe_end"].append(
                slot["observe_end"] - max(resolved + [slot["correct_done"]]))
        if "observe_end" in slot:
            lengths["slot: accept to observe_end"].append(slot["observe_end"] - accept)
        if "pass_start" in slot:
            lengths["slot: accept to pass_start"].append(slot["pass_start"] - accept)
        if "memory_free" in slot:
            lengths["slot: accept to capture memory free"].append(slot["memory_free"] - accept)
        if "pass_end" in slot:
            lengths["slot: accept to pass end (result port as the run drives it)"].append(
                slot["pass_end"] - accept)
    return lengths


# Change of each phase from 1.2 to 3.0 that the 3.0 patches give: one cycle
# more for the correlator's and the corrector's third fam stage, and none
# for the tracker. A slot whose correct phase is skipped starts its pass
# at once in both.
EXPECTED = {
    "correct phase: correct_start to correct_done": {1},
    "correlate phase, lane 0: capture_complete to correlate_done": {1},
    "correlate phase, lane 1: capture_complete to correlate_done": {1},
    "track: last of both paths and correct_done to observe_end": {0},
    "slot: accept to pass_start": {0, 1},
}


def main():
    old_dir, new_dir, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
    names = sys.argv[4:4 + count]
    failed = 0
    unjudged = 0
    all_old = defaultdict(list)
    all_new = defaultdict(list)
    for index, name in enumerate(names, start=1):
        old = parse(f"{old_dir}/run_{index}.log")
        new = parse(f"{new_dir}/run_{index}.log")
        status = []
        notes = []
        for release, (events, digests, conflicts, verdict) in (("1.2", old), ("3.0", new)):
            if verdict is None or conflicts is None or len(digests) != len(STREAMS):
                status.append(f"{release} not judged")
                unjudged = 1
                continue
            if verdict != "PASS":
                status.append(f"{release} bench {verdict}")
                failed = 1
            if conflicts:
                status.append(f"{release} {conflicts} SRAM conflicts")
                failed = 1
        if len(old[1]) == len(STREAMS) and len(new[1]) == len(STREAMS):
            for s in range(len(STREAMS)):
                ow, ohw, orr, ohr = old[1][s]
                nw, nhw, nr, nhr = new[1][s]
                if (ow, ohw) != (nw, nhw):
                    kind = "beats" if s in (13, 14) else "writes"
                    text = f"{STREAMS[s]} {kind} differ ({ow} and {nw} {kind})"
                    if s in FUNCTION:
                        status.append(text)
                        failed = 1
                    else:
                        notes.append(text)
                if (orr, ohr) != (nr, nhr):
                    notes.append(f"{STREAMS[s]} reads differ ({orr} and {nr} reads)")
        old_lengths = phases(old[0])
        new_lengths = phases(new[0])
        for key in set(old_lengths) | set(new_lengths):
            if len(old_lengths[key]) != len(new_lengths[key]):
                status.append(f"{key}: {len(old_lengths[key])} in 1.2, {len(new_lengths[key])} in 3.0")
                failed = 1
                continue
            all_old[key] += old_lengths[key]
            all_new[key] += new_lengths[key]
        verdict = "; ".join(status) if status else "pass, function streams equal, no SRAM conflict"
        print(f"{name:28s} {verdict}")
        for note in notes:
            print(f"{'':28s}   note: {note}")
    print()
    print(f"{'cycles':66s} {'1.2':>15s} {'3.0':>15s}  3.0 - 1.2")
    for key in sorted(all_old):
        old, new = all_old[key], all_new[key]
        if not old:
            continue
        change = sorted({b - a for a, b in zip(old, new)})
        mark = ""
        if key in EXPECTED and not set(change) <= EXPECTED[key]:
            mark = "  not as the patches give"
            failed = 1
        print(f"{key:66s} {min(old):>7d}-{max(old):<7d} {min(new):>7d}-{max(new):<7d}  "
              f"{','.join(f'{c:+d}' for c in change)} ({len(old)} slots){mark}")
    if unjudged:
        print("PHASES FAIL a run could not be judged")
        return 2
    if failed:
        print("PHASES FAIL")
        return 1
    print("PHASES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
