#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_netlist.py    Scan-stitched test netlists and chain files
# ---------------------------------------------------------------------------
"""Flat scan-stitched netlist of rpe for the scan shift bench."""

import argparse
import random
import sys
from pathlib import Path

CHAINS = 8
FLAVOURS = ("L", "R", "SL")

# Combinational cells: name, input pins
GATES = (
    ("INVx1", ("A",)),
    ("BUFx2", ("A",)),
    ("NAND2xp5", ("A", "B")),
    ("NOR2xp33", ("A", "B")),
    ("AND2x2", ("A", "B")),
    ("OR2x2", ("A", "B")),
    ("XOR2xp5", ("A", "B")),
    ("XNOR2xp5", ("A", "B")),
    ("NAND3xp33", ("A", "B", "C")),
    ("MAJIxp5", ("A", "B", "C")),
    ("AOI21xp5", ("A1", "A2", "B")),
    ("OAI21xp5", ("A1", "A2", "B")),
    ("AO22x1", ("A1", "A2", "B1", "B2")),
)

MACROS = (
    ("fakeram_256x64", 8, 64),
    ("fakeram_256x128", 8, 128),
    ("fakeram7_64x256", 6, 256),
    ("fakeram7_64x28", 6, 28),
)

FUNCTIONAL_INPUTS = (("slot_start", 1), ("ring_in_valid", 1), ("ring_in_data", 16))
FUNCTIONAL_OUTPUTS = (("over_limit", 1), ("ring_out_data", 16))


def escaped(name):
    """Verilog form of a name, escaped when it is not a plain identifier."""
    plain = name.replace("_", "a").replace("$", "a")
    if plain.isalnum() and not name[0].isdigit() and name[0] != "$":
        return name
    return "\\" + name + " "


class Netlist:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.wires = []
        self.cells = []
        self.count = 0

    def net(self, name=None):
        if name is None:
            name = f"_{self.count:06d}_"
            self.count += 1
        self.wires.append(name)
        return escaped(name)

    def cell(self, master, name, pins):
        self.cells.append((master, escaped(name), pins))

    def flavour(self):
        return self.random.choice(FLAVOURS)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def build(args):
    design = Netlist(args.seed)
    pick = design.random

    # Clock, reset and scan ports
    ports = [("clk", "input", 1), ("rst_n", "input", 1), ("ring_clk", "input", 1),
             ("ring_rst_n", "input", 1), ("scan_mode", "input", 1), ("scan_en", "input", 1),
             ("scan_in", "input", 8), ("scan_out", "output", 8)]
    ports += [(name, "input", width) for name, width in FUNCTIONAL_INPUTS]
    ports += [(name, "output", width) for name, width in FUNCTIONAL_OUTPUTS]

    sources = []
    for name, width in FUNCTIONAL_INPUTS:
        sources += [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]

    # Clock trees
    core_leaf = design.net("clknet_leaf_clk")
    design.cell("BUFx4_ASAP7_75t_R", "clkbuf_0_clk", {"A": "clk", "Y": core_leaf})
    ring_leaf = design.net("clknet_leaf_ring_clk")
    design.cell("BUFx4_ASAP7_75t_R", "clkbuf_0_ring_clk", {"A": "ring_clk", "Y": ring_leaf})
    scan_enable = design.net("net_scan_en")
    design.cell("BUFx2_ASAP7_75t_R", "input_scan_en", {"A": "scan_en", "Y": scan_enable})

    # Reset synchronizers, bypassed in scan mode
    for domain, clock, reset in (("core", core_leaf, "rst_n"), ("ring", ring_leaf, "ring_rst_n")):
        stage1 = design.net()
        stage2 = design.net()
        high = design.net()
        design.cell("TIEHIx1_ASAP7_75t_R", f"u_{domain}_reset_sync.tie", {"H": high})
        design.cell(f"DFFHQNx1_ASAP7_75t_{design.flavour()}", f"u_{domain}_reset_sync.sync_stage1",
                    {"CLK": clock, "D": high, "QN": stage1})
        design.cell(f"DFFHQNx1_ASAP7_75t_{design.flavour()}", f"u_{domain}_reset_sync.sync_stage2",
                    {"CLK": clock, "D": stage1, "QN": stage2})
        bypass = design.net()
        design.cell("OR2x2_ASAP7_75t_R", f"u_{domain}_reset_sync.bypass",
                    {"A": stage2, "B": "scan_mode", "Y": bypass})
        reset_out = design.net()
        design.cell("AND2x2_ASAP7_75t_R", f"u_{domain}_reset_sync.gate",
                    {"A": bypass, "B": reset, "Y": reset_out})
        sources.append(reset_out)

    # Clock gate with SE from scan_en
    enable = design.net()
    design.cell("AND2x2_ASAP7_75t_R", "u_gate.enable",
                {"A": sources[0], "B": sources[1], "Y": enable})
    gated = design.net("u_gate.gclk")
    design.cell("ICGx1_ASAP7_75t_L", "u_gate.u_icg",
                {"CLK": core_leaf, "ENA": enable, "SE": scan_enable, "GCLK": gated})
    gated_leaf = design.net("clknet_leaf_gclk")
    design.cell("BUFx2_ASAP7_75t_R", "clkbuf_0_gclk", {"A": gated, "Y": gated_leaf})

    # Scan flops
    flops = []
    for index in range(args.flops):
        ring = index >= args.flops - args.ring_flops
        if ring:
            clock = ring_leaf
            name = f"u_ring.node_q[{index}]$_DFF_P_"
        elif index < args.gated_flops:
            clock = gated_leaf
            name = f"u_gate.hold_q[{index}]$_SDFFE_PP0P_"
        else:
            clock = core_leaf
            name = f"u_core.state_q[{index}]$_DFF_P_"
        qn = design.net(f"u_core.q_n[{index}]" if index % 3 == 0 else None)
        flops.append({"name": name, "clock": clock, "ring": ring, "qn": qn,
                      "cell": f"SDFHx{pick.randint(1, 4)}_ASAP7_75t_{design.flavour()}"})
    sources += [flop["qn"] for flop in flops]

    # Logic cone, a cell may only read nets made before it
    for index in range(args.gates):
        master, inputs = pick.choice(GATES)
        window = sources[-4000:]
        pins = {pin: pick.choice(window) for pin in inputs}
        pins["Y"] = design.net()
        design.cell(f"{master}_ASAP7_75t_{design.flavour()}", f"_{index}_", pins)
        sources.append(pins["Y"])

    # SRAM macros
    def bus(nets):
        return "{" + ", ".join(reversed(nets)) + "}"

    for number in range(args.macros):
        macro, address_bits, width = MACROS[number % len(MACROS)]
        read_data = [design.net(f"u_sram{number}.rd[{bit}]") for bit in range(width)]
        sources += read_data
        design.cell(macro, f"u_sram{number}.u_macro", {
            "rd_out": bus(read_data),
            "addr_in": bus([pick.choice(sources) for _ in range(address_bits)]),
            "we_in": pick.choice(sources),
            "wd_in": bus([pick.choice(sources) for _ in range(width)]),
            "clk": core_leaf,
            "ce_in": pick.choice(sources),
        })

    for flop in flops:
        flop["d"] = pick.choice(sources[-4000:])

    for name, width in FUNCTIONAL_OUTPUTS:
        for bit in range(width):
            port = name if width == 1 else f"{name}[{bit}]"
            design.cell(f"BUFx2_ASAP7_75t_{design.flavour()}", f"output_{name}_{bit}",
                        {"A": pick.choice(sources), "Y": port})

    # Chain lengths differ by one at most, ring flops close one chain
    total = len(flops)
    lengths = [total // CHAINS + (1 if chain < total % CHAINS else 0) for chain in range(CHAINS)]
    core = [flop for flop in flops if not flop["ring"]]
    ring = [flop for flop in flops if flop["ring"]]
    ring_chain = 5
    chains = []
    for chain in range(CHAINS):
        count = lengths[chain] - (len(ring) if chain == ring_chain else 0)
        chains.append(core[:count] + (ring if chain == ring_chain else []))
        core = core[count:]

    # Stitching
    lockups = 0
    for chain, order in enumerate(chains):
        previous = design.net(f"scan_chain{chain}_in")
        design.cell("BUFx2_ASAP7_75t_R", f"scan_in_buffer_{chain}",
                    {"A": f"scan_in[{chain}]", "Y": previous})
        previous_flop = None
        scan_inputs = []
        for flop in order:
            if previous_flop is not None and flop["ring"] != previous_flop["ring"]:
                latch = design.net(f"scan_chain{chain}_lockup")
                design.cell("DLLx1_ASAP7_75t_L", f"scan_lockup_{chain}",
                            {"D": previous, "CLK": previous_flop["clock"], "Q": latch})
                previous = latch
                lockups += 1
            scan_inputs.append(previous)
            previous = flop["qn"]
            previous_flop = flop
        if args.fault == "si" and chain == 3:
            scan_inputs[2] = order[0]["qn"]
        for flop, scan_input in zip(order, scan_inputs):
            flop["si"] = scan_input
        design.cell("BUFx2_ASAP7_75t_R", f"scan_out_buffer_{chain}",
                    {"A": previous, "Y": f"scan_out[{chain}]"})

    for flop in flops:
        pins = {"CLK": flop["clock"], "D": flop["d"], "QN": flop["qn"], "SE": scan_enable,
                "SI": flop["si"]}
        design.cell(flop["cell"], flop["name"], pins)

    # Physical cells
    for row in range(args.rows):
        design.cell("TAPCELL_ASAP7_75t_R", f"TAP_TAPCELL_ROW_{row}_Left_{row}", {})
        design.cell("DECAPx4_ASAP7_75t_R", f"DECAP_{row}", {})
        design.cell("FILLERxp5_ASAP7_75t_R", f"FILLER_{row}_0", {})

    return ports, design, chains, lockups


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def write_netlist(path, ports, design):
    with open(path, "w") as out:
        out.write("module rpe (" + ",\n    ".join(name for name, _, _ in ports) + ");\n")
        for name, direction, width in ports:
            vector = f"[{width - 1}:0] " if width > 1 else ""
            out.write(f" {direction} {vector}{name};\n")
        out.write("\n")
        for wire in design.wires:
            out.write(f" wire {escaped(wire)};\n")
        out.write("\n")
        for master, name, pins in design.cells:
            connections = ",\n    ".join(f".{pin}({net})" for pin, net in sorted(pins.items()))
            out.write(f" {master} {name} ({connections});\n")
        out.write("endmodule\n")


def write_chains(path, chains, fault):
    lines = ["# chain length first_flop last_flop"]
    lengths = [len(order) for order in chains]
    if fault == "length":
        # One chain lengthened and one shortened, so the sum and the spread
        # still agree with the netlist.
        longest = lengths.index(max(lengths))
        shortest = lengths.index(min(lengths))
        lengths[longest] -= 1
        lengths[shortest] += 1
    for chain, order in enumerate(chains):
        lines.append(f"chain {chain} {lengths[chain]} {order[0]['name']} {order[-1]['name']}")
    if fault == "count":
        lines.pop()
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--flops", type=int, default=39)
    parser.add_argument("--ring-flops", type=int, default=3)
    parser.add_argument("--gated-flops", type=int, default=6)
    parser.add_argument("--gates", type=int, default=60)
    parser.add_argument("--macros", type=int, default=2)
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--fault", choices=("none", "si", "length", "count"), default="none")
    args = parser.parse_args()

    if args.flops < 3 * CHAINS or not 0 < args.ring_flops < args.flops // CHAINS:
        sys.exit("need at least 24 flops and fewer ring flops than one chain holds")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ports, design, chains, lockups = build(args)
    write_netlist(out / "rpe.v", ports, design)
    write_chains(out / "scan_chains.txt", chains, args.fault)
    print(f"{out / 'rpe.v'}: {len(design.cells)} cells, {args.flops} scan flops, "
          f"chains of {sorted({len(order) for order in chains})}, {lockups} lockup latch, "
          f"fault {args.fault}")


if __name__ == "__main__":
    main()
