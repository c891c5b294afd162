# ---------------------------------------------------------------------------
# metal_wires.py    Wire decoding, copying and comparison
# ---------------------------------------------------------------------------

import odb

D = odb.dbWireDecoder


def wire_items(wire):
    """The wire as a list of tuples in names and coordinates, database-free."""
    items = []
    if wire is None:
        return items
    decoder = D()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == D.END_DECODE:
            return items
        if opcode == D.PATH:
            items.append(("path", decoder.getLayer().getName(), str(decoder.getWireType())))
        elif opcode == D.JUNCTION:
            items.append(("junction", decoder.getJunctionValue(), str(decoder.getWireType())))
        elif opcode == D.SHORT:
            items.append(("short", decoder.getJunctionValue(), decoder.getLayer().getName(),
                          str(decoder.getWireType())))
        elif opcode == D.VWIRE:
            items.append(("vwire", decoder.getJunctionValue(), decoder.getLayer().getName(),
                          str(decoder.getWireType())))
        elif opcode == D.POINT:
            items.append(("point", decoder.getJunctionId(), *decoder.getPoint()))
        elif opcode == D.POINT_EXT:
            items.append(("point_ext", decoder.getJunctionId(), *decoder.getPoint_ext()))
        elif opcode == D.TECH_VIA:
            items.append(("tech_via", decoder.getJunctionId(), decoder.getTechVia().getName()))
        elif opcode == D.VIA:
            items.append(("via", decoder.getJunctionId(), decoder.getVia().getName()))
        elif opcode == D.RECT:
            items.append(("rect", *decoder.getRect()))
        elif opcode == D.ITERM:
            iterm = decoder.getITerm()
            items.append(("iterm", iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif opcode == D.BTERM:
            items.append(("bterm", decoder.getBTerm().getName()))
        elif opcode == D.RULE:
            items.append(("rule", decoder.getRule().getName()))
        else:
            raise RuntimeError(f"unknown wire opcode {opcode}")


def write_wire(net, items):
    """Encodes items from wire_items as the net's new wire."""
    block = net.getBlock()
    tech = block.getDb().getTech()
    wire = net.getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}

    def layer(name):
        found = tech.findLayer(name)
        if found is None:
            raise RuntimeError(f"no layer {name}")
        return found

    for item in items:
        kind = item[0]
        if kind == "path":
            encoder.newPath(layer(item[1]), item[2])
        elif kind == "junction":
            encoder.newPath(junctions[item[1]], item[2])
        elif kind == "short":
            encoder.newPathShort(junctions[item[1]], layer(item[2]), item[3])
        elif kind == "vwire":
            encoder.newPathVirtualWire(junctions[item[1]], layer(item[2]), item[3])
        elif kind == "point":
            junctions[item[1]] = encoder.addPoint(item[2], item[3])
        elif kind == "point_ext":
            junctions[item[1]] = encoder.addPoint(item[2], item[3], item[4], 0)
        elif kind == "tech_via":
            via = tech.findVia(item[2])
            if via is None:
                raise RuntimeError(f"no technology via {item[2]}")
            junctions[item[1]] = encoder.addTechVia(via)
        elif kind == "via":
            via = block.findVia(item[2])
            if via is None:
                raise RuntimeError(f"no block via {item[2]}")
            junctions[item[1]] = encoder.addVia(via)
        elif kind == "rect":
            encoder.addRect(*item[1:5])
        elif kind == "iterm":
            encoder.addITerm(block.findInst(item[1]).findITerm(item[2]))
        elif kind == "bterm":
            encoder.addBTerm(block.findBTerm(item[1]))
        else:
            raise RuntimeError(f"cannot encode wire item {kind}")
    encoder.end()


def comparable(items):
    """Items with junctions given by place, since equal wires may number them apart."""
    places = {}
    place = None
    result = []
    for item in items:
        kind = item[0]
        if kind in ("point", "point_ext"):
            place = tuple(item[2:4])
            places[item[1]] = place
            result.append((kind, *item[2:]))
        elif kind in ("tech_via", "via"):
            places[item[1]] = place
            result.append((kind, *item[2:]))
        elif kind in ("junction", "short", "vwire"):
            result.append((kind, places.get(item[1]), *item[2:]))
        else:
            result.append(item)
    return result
