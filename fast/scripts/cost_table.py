#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cost_table.py    Failing endpoints at SS by unit and path class
# ---------------------------------------------------------------------------
# Reads the endpoint lists that cost_paths.tcl writes and prints, for each,
# a table of the endpoints under the margin by unit and path class, with
# count, worst slack and logic depth. An unreadable line or an empty list
# stops the script (exit status 2).

import argparse
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Units and classes
# ---------------------------------------------------------------------------

UNITS = [
    (r"^u_correlator\.", "correlator"),
    (r"^u_tracker\.", "tracker"),
    (r"^u_corrector\.", "corrector"),
    (r"^u_evaluator\.g_lane\[\d+\]\.u_lane\.", "evaluator lane"),
    (r"^u_evaluator\.u_power_unit\.", "power unit"),
    (r"^u_evaluator\.", "evaluator"),
    (r"^u_capture\.", "capture"),
    (r"^u_table_port\.", "table port"),
    (r"^u_dpd_port\.", "DPD port"),
    (r"^u_sequencer\.", "sequencer"),
    (r"^u_regs\.", "registers"),
    (r"^u_ring_node\.", "ring node"),
    (r"^u_\w+_sram_\d+|^u_(accum|gain)_sram", "SRAM"),
]

FAM_STAGE1 = re.compile(r"\.(u_k[123]|u_square_re|u_square_im|u_product_re|u_product_im)\.(sum_q|carry_q)\[")
FAM_STAGE2 = re.compile(r"\.(u_k[123]|u_square_re|u_square_im|u_product_re|u_product_im)\.z\[")
ACCUMULATE = re.compile(r"\.(accumulator_re|accumulator_im|sum_re|sum_im|sum_power|total)\[")
SRAM       = re.compile(r"^u_\w*sram\w*$|^u_\w*sram_\d+\.")
PORT       = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$")
FANOUT_MIN = 16


def unit_of(name):
    for pattern, unit in UNITS:
        if re.search(pattern, name):
            return unit
    return "top"


def fam_owner(name):
    """Return which multiplier a fam register belongs to."""
    if ".u_square_" in name:
        return "squares"
    if ".u_product_" in name or ".u_product." in name or ".u_cmul." in name:
        return "products"
    return "products"


def bus(name):
    return re.sub(r"\[\d+\]", "", name)


def classify(start, end, fanout):
    end_reg = end.split("/")[0]
    start_port = bool(PORT.match(start))
    end_port = "/" not in end and bool(PORT.match(end))
    if start == "res_ready":
        return unit_of(end_reg), "res_ready load enable"
    if FAM_STAGE1.search(end_reg):
        return unit_of(end_reg), f"fam first stage ({fam_owner(end_reg)})"
    if FAM_STAGE2.search(end_reg):
        return unit_of(end_reg), f"fam adder stage ({fam_owner(end_reg)})"
    if ACCUMULATE.search(end_reg):
        return unit_of(end_reg), "accumulate"
    if SRAM.match(start):
        if end.startswith("dpd_rdata") or "u_dpd_port" in end:
            return "DPD port", "SRAM read, DPD read select"
        if "steer_sram" in start:
            return unit_of(end_reg), "SRAM read, steering select"
        return unit_of(end_reg), "SRAM read, other"
    if start_port:
        return unit_of(end_reg), f"input port ({bus(start)})"
    if end_port:
        return unit_of(start), f"output port ({bus(end)})"
    if fanout >= FANOUT_MIN:
        return unit_of(end_reg), "control fanout"
    return unit_of(end_reg), "register to register"


# ---------------------------------------------------------------------------
# Input and table
# ---------------------------------------------------------------------------

def read_paths(name):
    rows = []
    with open(name, encoding="utf-8") as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{name}:{number}: {len(fields)} fields, expected 6")
            slack, depth, fanout, start, end, _ = fields
            rows.append((float(slack), int(depth), int(fanout), start, end))
    return rows


def short(name):
    return re.sub(r"\$_\w+", "", name.split("/")[0])


def table(rows, margin):
    groups = defaultdict(list)
    for slack, depth, fanout, start, end in rows:
        if slack < margin:
            groups[classify(start, end, fanout)].append((slack, depth, fanout, start, end))
    lines = []
    header = ["Unit", "Path class", "Endpoints", "Worst slack (ps)", "Depth", "Worst path"]
    body = []
    for key, items in sorted(groups.items(), key=lambda item: min(i[0] for i in item[1])):
        items.sort()
        worst = items[0]
        depths = [i[1] for i in items]
        body.append([key[0], key[1], str(len(items)), f"{worst[0]:.1f}",
                     f"{min(depths)}-{max(depths)}" if min(depths) != max(depths) else str(depths[0]),
                     f"{short(worst[3])} to {short(worst[4])}"])
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines.append(rule)
    lines.append("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in body:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    total = sum(len(items) for items in groups.values())
    return lines, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", nargs="+", help="endpoint lists of cost_paths.tcl")
    parser.add_argument("--margin", type=float, default=0.0, help="slack under which an endpoint counts (ps)")
    arguments = parser.parse_args()
    status = 0
    for name in arguments.paths:
        try:
            rows = read_paths(name)
        except (OSError, ValueError) as error:
            print(f"error: {error}")
            return 2
        if not rows:
            print(f"error: {name} lists no endpoint")
            return 2
        lines, total = table(rows, arguments.margin)
        print(f"{name}: {total} endpoints under {arguments.margin:g} ps, worst {min(r[0] for r in rows):.1f} ps")
        print()
        print("\n".join(lines))
        print()
    return status


if __name__ == "__main__":
    sys.exit(main())
