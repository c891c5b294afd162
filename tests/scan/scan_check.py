#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_check.py    Scan shift bench preparation and result check
# ---------------------------------------------------------------------------
"""Scan shift bench of a gate-level netlist: preparation and check."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)", re.IGNORECASE)
REQUIRED_PORTS = {
    "clk": ("input", 1), "ring_clk": ("input", 1), "rst_n": ("input", 1),
    "ring_rst_n": ("input", 1), "scan_mode": ("input", 1), "scan_en": ("input", 1),
    "scan_in": ("input", 8), "scan_out": ("output", 8),
}

# Clock-to-output delay put on the flop and latch models, in the 1 ns unit of
# the platform files. The models have zero delay, so without it a flop on a
# deeper clock branch samples the new value of its neighbour in the same time
# step, and the chain appears one flop shorter.
CLOCK_TO_OUTPUT = "0.02"
OUTPUT_BUFFER = re.compile(r"^(\s*)buf\s*\(\s*(QN?)\s*,\s*(int_fwire_IQN?)\s*\)\s*;", re.M)
CELL_MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", re.M | re.S)


class CheckError(Exception):
    """Input that cannot be read or modelled (exit status 2)."""


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\"[^\"]*\"|\S")
SKIPPED = {"wire", "reg", "tri", "wand", "wor", "supply0", "supply1", "logic", "assign",
           "parameter", "localparam", "defparam", "genvar", "timeunit", "timeprecision"}


def plain(name):
    """Name without the escape, as the database writes it."""
    return name[1:] if name.startswith("\\") else name


def joined(tokens):
    return "".join(token + " " if token.startswith("\\") else token for token in tokens)


def read_netlist(path):
    """Return {module: {"ports": {...}, "order": [...], "cells": [...]}}."""
    text = COMMENT.sub(" ", Path(path).read_text(errors="replace"))
    tokens = TOKEN.findall(text)
    modules = {}
    index = 0
    count = len(tokens)

    def statement_end(start):
        depth = 0
        for position in range(start, count):
            token = tokens[position]
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            elif token == ";" and depth == 0:
                return position
        raise CheckError(f"{path}: statement at token {start} has no ';'")

    def declare(module, start, end):
        direction = tokens[start]
        position = start + 1
        width = 1
        while position < end and tokens[position] in ("wire", "reg", "logic", "signed"):
            position += 1
        if tokens[position] == "[":
            close = tokens.index("]", position)
            bounds = "".join(tokens[position + 1:close]).split(":")
            try:
                width = abs(int(bounds[0]) - int(bounds[1])) + 1
            except (ValueError, IndexError):
                raise CheckError(f"{path}: port range [{':'.join(bounds)}] not understood")
            position = close + 1
        for token in tokens[position:end]:
            if token not in (",", ")", "(") and token not in ("input", "output", "inout"):
                name = plain(token)
                module["ports"][name] = (direction, width)
                if name not in module["order"]:
                    module["order"].append(name)

    while index < count:
        if tokens[index] not in ("module", "macromodule"):
            index += 1
            continue
        name = plain(tokens[index + 1])
        module = {"ports": {}, "order": [], "cells": []}
        modules[name] = module
        end = statement_end(index + 2)
        header = tokens[index + 2:end]
        if header and header[0] == "#":
            raise CheckError(f"{path}: parameterized module {name} not supported")
        # Port list, in either declaration style
        position = 1
        while position < len(header) - 1:
            token = header[position]
            if token in ("input", "output", "inout"):
                stop = position + 1
                while stop < len(header) - 1 and header[stop] not in ("input", "output", "inout"):
                    stop += 1
                declare(module, index + 2 + position, index + 2 + stop)
                position = stop
                continue
            if token not in (",", "(", ")"):
                module["order"].append(plain(token))
            position += 1
        index = end + 1

        # Body
        while index < count and tokens[index] != "endmodule":
            token = tokens[index]
            if token in ("input", "output", "inout"):
                end = statement_end(index)
                declare(module, index, end)
                index = end + 1
            elif token in SKIPPED:
                index = statement_end(index) + 1
            elif token == ";":
                index += 1
            else:
                index = read_instances(path, tokens, index, statement_end(index), module)
        index += 1
    return modules


def read_instances(path, tokens, start, end, module):
    master = plain(tokens[start])
    position = start + 1
    if tokens[position] == "#":
        depth = 0
        position += 1
        while True:
            depth += tokens[position] == "("
            depth -= tokens[position] == ")"
            position += 1
            if depth == 0:
                break
    while position < end:
        name = plain(tokens[position])
        if tokens[position + 1] != "(":
            raise CheckError(f"{path}: instance {name} of {master} not understood")
        position += 2
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise CheckError(f"{path}: instance {name} of {master} has positional connections")
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise CheckError(f"{path}: pin {pin} of {name} not understood")
            depth = 1
            stop = position + 3
            while depth:
                depth += tokens[stop] in "({"
                depth -= tokens[stop] in ")}"
                stop += 1
            pins[pin] = joined(tokens[position + 3:stop - 1])
            position = stop
        module["cells"].append((master, name, pins))
        position += 1
        if tokens[position] == ",":
            position += 1
    return end + 1


def leaf_counts(modules, top):
    """Instance count of every leaf cell type below top."""
    totals = {}

    def visit(name, weight, path):
        if name in path:
            raise CheckError(f"module {name} instantiates itself")
        for master, _, _ in modules[name]["cells"]:
            if master in modules:
                visit(master, weight, path | {name})
            else:
                totals[master] = totals.get(master, 0) + weight

    visit(top, 1, frozenset())
    return totals


# ---------------------------------------------------------------------------
# Chain file
# ---------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 5 or fields[0] != "chain" or not fields[1].isdigit() \
                or not fields[2].isdigit():
            raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
        chain = int(fields[1])
        if chain in chains:
            raise CheckError(f"{path}:{number}: chain {chain} given twice")
        chains[chain] = {"length": int(fields[2]), "first": fields[3], "last": fields[4]}
    return chains


# ---------------------------------------------------------------------------
# Cell library
# ---------------------------------------------------------------------------

def platform_library(cell_folder):
    """Platform models by file, with the clock-to-output delay added, and
    the names of the cells they hold without the flavour suffix."""
    files = sorted(Path(cell_folder).glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise CheckError(f"no cell models asap7sc7p5t_*_RVT_*.v in {cell_folder}")
    texts = {}
    cells = set()
    for source in files:
        text = source.read_text(errors="replace")
        text = OUTPUT_BUFFER.sub(rf"\1buf #({CLOCK_TO_OUTPUT}) (\2, \3);", text)
        for match in CELL_MODULE.finditer(text):
            cell, body = match.groups()
            storage = re.search(r"\baltos_(dff|latch)", body) and not cell.startswith("ICG")
            if storage and f"#({CLOCK_TO_OUTPUT})" not in body:
                raise CheckError(f"{source.name}: no output delay could be put on {cell}")
            cells.add(cell)
        texts[source.name] = text
    return texts, cells


def write_library(build, counts, texts, cells, macro_folder, modules):
    """Model files for the cell types of the netlist."""
    macros = {}
    for source in sorted(Path(macro_folder).glob("*.sv")):
        for name in re.findall(r"^\s*module\s+(\w+)", source.read_text(), re.M):
            macros[name] = source
    flavours = set()
    used_macros = set()
    stubs = {}
    missing = []
    for master in sorted(counts):
        match = STANDARD_CELL.match(master)
        if match and match.group(1) in cells:
            flavours.add(match.group(2))
        elif master in macros:
            used_macros.add(macros[master])
        elif PHYSICAL_CELL.match(master):
            stubs[master] = set()
        else:
            missing.append(master)
    if missing:
        raise CheckError("no model for cell types: " + " ".join(missing))

    # Physical cells get empty modules with the pins they are given
    for name in modules:
        for master, _, pins in modules[name]["cells"]:
            if master in stubs:
                stubs[master].update(pins)

    files = []
    for flavour in sorted(flavours):
        for source, text in sorted(texts.items()):
            target = build / f"{Path(source).stem}_{flavour}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(target)
    if stubs:
        target = build / "physical_cells.v"
        lines = []
        for master, pins in sorted(stubs.items()):
            ports = ", ".join(f"input {pin}" for pin in sorted(pins))
            lines.append(f"module {master} ({ports});\nendmodule\n")
        target.write_text("\n".join(lines))
        files.append(target)
    files += sorted(used_macros)
    return files, sorted(flavours), sorted(stubs), sorted(used_macros)


# ---------------------------------------------------------------------------
# Prepare
# ---------------------------------------------------------------------------

def prepare(args):
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            raise CheckError(f"{path}: no such file")

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise CheckError(f"{args.netlist}: no module {args.top}")
    top = modules[args.top]
    counts = leaf_counts(modules, args.top)
    scan_flops = sum(count for master, count in counts.items() if SCAN_FLOP.match(master))
    cells = sum(counts.values())
    chains = read_chains(args.chains)

    # Ports
    for port, (direction, width) in REQUIRED_PORTS.items():
        if top["ports"].get(port) != (direction, width):
            raise CheckError(f"{args.top}: port {port} is {top['ports'].get(port)}, "
                             f"expected {direction} of {width} bit")
    undeclared = [port for port in top["order"] if port not in top["ports"]]
    if undeclared:
        raise CheckError(f"{args.top}: ports without direction: {' '.join(undeclared)}")

    # Cross-check of chain file and netlist
    faults = []
    blocking = []
    if sorted(chains) != list(range(CHAINS)):
        blocking.append(f"chain file lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    lengths = [entry["length"] for entry in chains.values()]
    if sum(lengths) != scan_flops:
        faults.append(f"chain lengths sum to {sum(lengths)}, netlist holds {scan_flops} scan flops")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 1")
    if lengths and min(lengths) < 1:
        blocking.append("chain of length 0")

    instances = {name.replace("\\", ""): (master, pins)
                 for master, name, pins in top["cells"]}
    probes = {}
    for chain, entry in sorted(chains.items()):
        for end in ("first", "last"):
            name = entry[end].replace("\\", "")
            master, pins = instances.get(name, (None, {}))
            if master is None:
                blocking.append(f"chain {chain}: {end} flop {entry[end]} not in {args.top}")
            elif not SCAN_FLOP.match(master):
                blocking.append(f"chain {chain}: {end} flop {entry[end]} is a {master}")
            elif not re.fullmatch(r"\\\S+ |[A-Za-z_][\w$]*(\[\d+\])?", pins.get("QN", "")):
                blocking.append(f"chain {chain}: QN of {entry[end]} is '{pins.get('QN', '')}'")
            else:
                probes[(chain, end)] = pins["QN"]

    print(f"netlist    {args.netlist}")
    print(f"cells      {cells} in {args.top}, {scan_flops} scan flops")
    print(f"chain file {args.chains}")
    for fault in blocking + faults:
        print(f"cross-check failed: {fault}")
    if blocking:
        return 1

    # Library, DUT include and stimulus
    texts, library = platform_library(args.cells)
    files, flavours, stubs, macros = write_library(build, counts, texts, library, args.macros,
                                                   modules)
    print(f"models     flavours {' '.join(flavours)}, {len(stubs)} physical stubs, "
          f"{len(macros)} SRAM models")

    connections = []
    for port in top["order"]:
        if port in REQUIRED_PORTS:
            connections.append(f".{port}({port})")
        elif top["ports"][port][0] == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    longest = max(lengths)
    cycles = longest + args.margin
    lines = [f"  localparam int CYCLES = {cycles};", "",
             f"  {args.top} dut (", "    " + ",\n    ".join(connections), "  );", ""]
    for chain in range(CHAINS):
        lines.append(f"  assign first_qn[{chain}] = dut.{probes[(chain, 'first')]};")
        lines.append(f"  assign last_qn[{chain}]  = dut.{probes[(chain, 'last')]};")
    (build / "scan_dut.svh").write_text("\n".join(lines) + "\n")

    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    (build / "stimulus.mem").write_text("".join(f"{word:08b}\n" for word in pattern))

    expectation = {"cycles": cycles, "faults": faults,
                   "lengths": [chains[chain]["length"] for chain in range(CHAINS)]}
    (build / "expect.json").write_text(json.dumps(expectation, indent=1))
    (build / "files.f").write_text("".join(f"{path}\n" for path in files))
    print(f"stimulus   {cycles} shift cycles")
    return 0


# ---------------------------------------------------------------------------
# Compare
# ---------------------------------------------------------------------------

def compare(args):
    build = Path(args.build)
    expectation = json.loads((build / "expect.json").read_text())
    cycles = expectation["cycles"]
    pattern = [int(line, 2) for line in (build / "stimulus.mem").read_text().split()]
    response = (build / "response.txt").read_text().splitlines()
    if len(response) != cycles + 1 or response[-1] != "end":
        raise CheckError(f"response holds {len(response)} lines, expected {cycles} and 'end'")
    samples = []
    for line in response[:-1]:
        fields = line.split()
        if len(fields) != 3 or any(not re.fullmatch(r"[01xzXZ]{8}", field) for field in fields):
            raise CheckError(f"response line not understood: {line}")
        samples.append(fields)

    def bit(field, chain):
        """Bit of a chain in a recorded word, None when unknown."""
        value = field[CHAINS - 1 - chain]
        return int(value) if value in "01" else None

    # The sample of cycle n is taken before the shift edge of cycle n, so
    # scan_out holds the bit of cycle n - length, inverted once per flop.
    print()
    print(f"{'chain':>5}  {'length':>6}  {'compared':>8}  {'mismatches':>10}  "
          f"{'first flop':>10}  {'last flop':>9}")
    failed = bool(expectation["faults"])
    for chain, length in enumerate(expectation["lengths"]):
        invert = length % 2
        compared = mismatches = first_misses = last_misses = 0
        for cycle in range(length, cycles):
            scan_out, first_qn, last_qn = (bit(field, chain) for field in samples[cycle])
            compared += 1
            mismatches += scan_out != (pattern[cycle - length] >> chain & 1) ^ invert
            first_misses += first_qn != 1 - (pattern[cycle - 1] >> chain & 1)
            last_misses += last_qn is None or last_qn != scan_out
        first = "ok" if first_misses == 0 else f"{first_misses} miss"
        last = "ok" if last_misses == 0 else f"{last_misses} miss"
        print(f"{chain:>5}  {length:>6}  {compared:>8}  {mismatches:>10}  {first:>10}  {last:>9}")
        failed |= mismatches > 0 or first_misses > 0 or last_misses > 0 or compared == 0
    print()
    for fault in expectation["faults"]:
        print(f"cross-check failed: {fault}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--build", required=True)
    step.add_argument("--cells", required=True, help="folder of the platform cell models")
    step.add_argument("--macros", required=True, help="folder of the SRAM models")
    step.add_argument("--top", default="rpe")
    step.add_argument("--margin", type=int, default=128)
    step.add_argument("--seed", type=int, default=1)
    step = steps.add_parser("compare")
    step.add_argument("--build", required=True)
    args = parser.parse_args()
    try:
        sys.exit(prepare(args) if args.step == "prepare" else compare(args))
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
