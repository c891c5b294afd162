# ---------------------------------------------------------------------------
# metal_wires.py    Net entries of a DEF, for wire comparison
# ---------------------------------------------------------------------------

# The wire decoder's patch rectangles can't be read from Python, so wires
# are compared as the DEF writer prints them, patches included


def def_nets(path):
    """Each regular net's entry in the NETS section, keyed by its DEF name."""
    nets = {}
    name = None
    lines = []
    in_nets = False
    with open(path) as f:
        for line in f:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- ") and name is None:
                name = stripped.split()[1]
                lines = []
            lines.append(stripped)
            if stripped.endswith(";"):
                nets[name] = " ".join(lines)
                name = None
    if not in_nets:
        raise RuntimeError(f"{path} has no NETS section")
    return nets


def wiring(entry):
    """The routing part of a net entry, after its connections."""
    start = entry.find(" + ROUTED ")
    return entry[start:] if start >= 0 else ""
