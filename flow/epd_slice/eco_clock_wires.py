# Release 1.1's wires for the clock nets that the reset ECO's whole route lengthened
#
# Run by OpenROAD's Python (openroad -python). A trial of run r27, which no
# make target calls: the trial's calls from flow/epd_slice/eco_reset.mk and
# its hooks in flow/epd_slice/eco_reset_repair.tcl are in
# runs/r27_clock_wires.patch, and its results in runs/r27_clock_wires.rst.
#
# The reset ECO keeps release 1.1's clock tree (cells, places and sinks), but
# its route of every net draws the clock nets anew. That route took the
# clock's root net, from the port at the north edge to the tree's first
# buffers 900 um south, from 1,428 um (916 um straight down on TopMetal1) to
# 2,025 um on Metal3 and Metal4, and three repeater nets off TopMetal1; run
# r26's repair routed the root net again on Metal5 and TopMetal1, round by the
# east edge, and each slice's flops still spread 0.407 ns at the slow corner
# against release 1.1's 0.300 ns in flat timing, 0.08 to 0.42 ns later.
#
# For each clock net whose routed length grew by more than the bounds below,
# and whose pins and their cells are where release 1.1 had them, this
# destroys the net's wire and encodes release 1.1's wire in its place, opcode
# for opcode, and checks that the copy's code equals the original's. Every
# other net with a wire within spacing of a copied shape loses its wire: a
# clock net so found takes release 1.1's wire too where it can, and the search
# runs again; the rest are written to the list of nets that the repair stage
# routes again (flow/epd_slice/eco_reset_repair.tcl). A clock net whose
# copied Metal1 would touch a cell that release 1.1 did not have there (the
# cells have no other layer) keeps its own wire.
# On run r26's route it copies 132 clock nets and takes the wires of 1,235
# other nets (run r27).

import argparse
import collections
import sys

import odb

# A net is copied when its routed length grew by both bounds
GROWTH_UM = 50.0
GROWTH_RATIO = 0.10
GRID = 5000  # DBU of the spatial hash

OPS = {getattr(odb.dbWireDecoder, name): name for name in (
    "BTERM", "END_DECODE", "ITERM", "JUNCTION", "PATH", "POINT", "POINT_EXT", "RECT",
    "RULE", "SHORT", "TECH_VIA", "VIA", "VWIRE")}


def fail(text):
    print(f"eco_clock_wires: error: {text}", flush=True)
    sys.exit(1)


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    return database, database.getChip().getBlock()


def pin_set(net):
    pins = set()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        x, y = inst.getLocation()
        pins.add((inst.getName(), iterm.getMTerm().getName(), inst.getMaster().getName(), x, y,
                  inst.getOrient()))
    for bterm in net.getBTerms():
        pins.add(("PIN", bterm.getName()))
    return pins


def wire_shapes(net):
    """(layer name, xlo, ylo, xhi, yhi) of each wire and via shape"""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                layers = [via.getBottomLayer(), via.getTopLayer()]
            else:
                layers = [box.getTechLayer()]
            for layer in layers:
                shapes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def signature(net):
    """The wire's code, opcode by opcode, by names and coordinates"""
    items = []
    wire = net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = OPS.get(decoder.next())
        if op is None:
            fail(f"{net.getName()}: an opcode that this copy does not know")
        if op == "END_DECODE":
            return items
        if op in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            items.append((op, decoder.getLayer().getName(), decoder.getWireType()))
        elif op == "RULE":
            rule = decoder.getRule()
            items.append((op, rule.getNonDefaultRule().getName(), rule.getLayer().getName()))
        elif op == "POINT":
            items.append((op, *decoder.getPoint()))
        elif op == "POINT_EXT":
            items.append((op, *decoder.getPoint_ext()))
        elif op == "TECH_VIA":
            items.append((op, decoder.getTechVia().getName()))
        elif op == "VIA":
            items.append((op, decoder.getVia().getName()))
        elif op == "RECT":
            box = odb.dbShape()
            wire.getShape(decoder.getJunctionId(), box)
            items.append((op, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        elif op == "ITERM":
            iterm = decoder.getITerm()
            items.append((op, iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif op == "BTERM":
            items.append((op, decoder.getBTerm().getName()))


def rule_for(block, rule):
    """The same layer rule of the same non-default rule in another block"""
    if rule is None:
        return None
    ndr = rule.getNonDefaultRule()
    if ndr is None:
        fail("a wire rule without its non-default rule")
    other = block.findNonDefaultRule(ndr.getName())
    if other is None:
        fail(f"non-default rule {ndr.getName()} is not in the ECO database")
    layer_rule = other.getLayerRule(block.getTech().findLayer(rule.getLayer().getName()))
    if layer_rule is None:
        fail(f"non-default rule {ndr.getName()} has no rule on {rule.getLayer().getName()}")
    return layer_rule


def copy_wire(source, target, block):
    """Encode the source net's wire on the target net, opcode by opcode"""
    tech = block.getTech()
    decoder = odb.dbWireDecoder()
    decoder.begin(source.getWire())
    if target.getWire() is not None:
        odb.dbWire_destroy(target.getWire())
    wire = odb.dbWire_create(target)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    pending = None  # a path that waits for its rule
    last = None  # the last point, which a patch shape is coded against

    def start(kind, layer, wire_type, junction, rule):
        name = layer.getName()
        layer = tech.findLayer(name)
        if layer is None:
            fail(f"layer {name} is not in the ECO database")
        if kind == "PATH":
            if rule is None:
                encoder.newPath(layer, wire_type)
            else:
                encoder.newPath(layer, wire_type, rule)
        elif kind == "JUNCTION":
            if rule is None:
                encoder.newPath(junctions[junction], wire_type)
            else:
                encoder.newPath(junctions[junction], wire_type, rule)
        elif kind == "SHORT":
            if rule is None:
                encoder.newPathShort(junctions[junction], layer, wire_type)
            else:
                encoder.newPathShort(junctions[junction], layer, wire_type, rule)
        else:
            if rule is None:
                encoder.newPathVirtualWire(junctions[junction], layer, wire_type)
            else:
                encoder.newPathVirtualWire(junctions[junction], layer, wire_type, rule)

    while True:
        op = OPS.get(decoder.next())
        if op is None:
            fail(f"{source.getName()}: an opcode that this copy does not know")
        if op != "RULE" and pending is not None:
            start(*pending, None)
            pending = None
        if op == "END_DECODE":
            break
        if op in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            junction = decoder.getJunctionValue() if op != "PATH" else None
            pending = (op, decoder.getLayer(), decoder.getWireType(), junction)
        elif op == "RULE":
            if pending is None:
                fail(f"{source.getName()}: a rule outside a path's start")
            start(*pending, rule_for(block, decoder.getRule()))
            pending = None
        elif op == "POINT":
            x, y = decoder.getPoint()
            last = (x, y)
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == "POINT_EXT":
            x, y, ext = decoder.getPoint_ext()
            last = (x, y)
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif op == "TECH_VIA":
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                fail(f"via {decoder.getTechVia().getName()} is not in the ECO technology")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif op == "VIA":
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                fail(f"via {decoder.getVia().getName()} is not in the ECO block")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif op == "RECT":
            # A patch shape, coded against the path's last point; the
            # binding cannot return the deltas, so the wire gives the box
            box = odb.dbShape()
            source.getWire().getShape(decoder.getJunctionId(), box)
            encoder.addRect(box.xMin() - last[0], box.yMin() - last[1], box.xMax() - last[0], box.yMax() - last[1])
        elif op == "ITERM":
            source_iterm = decoder.getITerm()
            inst = block.findInst(source_iterm.getInst().getName())
            iterm = inst.findITerm(source_iterm.getMTerm().getName()) if inst else None
            if iterm is None:
                fail(f"{source.getName()}: no pin {source_iterm.getInst().getName()}/{source_iterm.getMTerm().getName()}")
            encoder.addITerm(iterm)
        elif op == "BTERM":
            bterm = block.findBTerm(decoder.getBTerm().getName())
            if bterm is None:
                fail(f"{source.getName()}: no port {decoder.getBTerm().getName()}")
            encoder.addBTerm(bterm)
    encoder.end()


def spacing(tech, name, extra):
    layer = tech.findLayer(name)
    return max(layer.getSpacing(), extra)


def main():
    parser = argparse.ArgumentParser(description="release 1.1's wires for the clock nets that the whole route lengthened")
    parser.add_argument("--start", required=True, help="release 1.1's routed slice")
    parser.add_argument("--db", required=True, help="the reset ECO's routed slice")
    parser.add_argument("--out", required=True, help="database with the copied wires")
    parser.add_argument("--nets", required=True, help="list of nets whose wires were destroyed")
    parser.add_argument("--held", required=True, help="list of the clock nets that took release 1.1's wires")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    _, start = load(arguments.start)
    database, block = load(arguments.db)
    tech = block.getTech()
    lines = []

    def say(text):
        lines.append(text)
        print(f"eco_clock_wires: {text}", flush=True)

    # Cells of the ECO that release 1.1 does not have in the same place
    # with the same master, and their boxes by hash cell
    start_cells = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
                   for inst in start.getInsts()}
    new_cells = collections.defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        if start_cells.get(inst.getName()) == (master.getName(), inst.getLocation(), inst.getOrient()):
            continue
        box = inst.getBBox()
        for gx in range(box.xMin() // GRID, box.xMax() // GRID + 1):
            for gy in range(box.yMin() // GRID, box.yMax() // GRID + 1):
                new_cells[(gx, gy)].append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst.getName()))

    # Whether a clock net can take release 1.1's wire: the same pins on the
    # same cells in the same places, and no Metal1 or Metal2 shape over a
    # cell that release 1.1 did not have there
    def copyable(net, before, after):
        source = start.findNet(net.getName())
        if pin_set(source) != pin_set(net):
            say(f"{net.getName()}: {before:.0f} -> {after:.0f} um, kept: its pins differ from release 1.1's")
            return False
        blocked = set()
        for name, xl, yl, xh, yh in wire_shapes(source):
            if name != "Metal1":
                continue
            for gx in range(xl // GRID, xh // GRID + 1):
                for gy in range(yl // GRID, yh // GRID + 1):
                    for a, b, c, d, cell in new_cells.get((gx, gy), ()):
                        if xl < c and xh > a and yl < d and yh > b:
                            blocked.add(cell)
        if blocked:
            say(f"{net.getName()}: {before:.0f} -> {after:.0f} um, kept: release 1.1's wire crosses "
                f"{len(blocked)} cells that release 1.1 did not have there ({', '.join(sorted(blocked)[:3])})")
            return False
        return True

    def lengths(net):
        source = start.findNet(net.getName())
        if source is None or source.getSigType() != "CLOCK" or source.getWire() is None:
            return None
        if net.getWire() is None:
            fail(f"{net.getName()} has no wire in the ECO database")
        return source.getWire().getLength() / 1000.0, net.getWire().getLength() / 1000.0

    # Choose the clock nets that grew
    chosen = {}
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        found = lengths(net)
        if found is None:
            continue
        before, after = found
        if after - before <= GROWTH_UM or after <= before * (1 + GROWTH_RATIO):
            continue
        if copyable(net, before, after):
            chosen[net.getName()] = (net, start.findNet(net.getName()), before, after)

    # Hash the shapes that the chosen nets take, each grown by its spacing,
    # and find every other net whose wire comes within it. A clock net found
    # so takes release 1.1's wire too where it can, and the search runs again.
    refused = set()
    while True:
        taken = collections.defaultdict(list)
        for net, source, before, after in chosen.values():
            ndr = source.getNonDefaultRule()
            for name, xl, yl, xh, yh in wire_shapes(source):
                extra = 0
                if ndr is not None:
                    rule = ndr.getLayerRule(start.getTech().findLayer(name))
                    if rule is not None:
                        extra = rule.getSpacing()
                grow = spacing(tech, name, extra)
                box = (xl - grow, yl - grow, xh + grow, yh + grow, net.getName())
                for gx in range(box[0] // GRID, box[2] // GRID + 1):
                    for gy in range(box[1] // GRID, box[3] // GRID + 1):
                        taken[(name, gx, gy)].append(box)
        spoiled = {}
        for net in block.getNets():
            if net.getName() in chosen or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            hit = None
            for name, xl, yl, xh, yh in wire_shapes(net):
                for gx in range(xl // GRID, xh // GRID + 1):
                    for gy in range(yl // GRID, yh // GRID + 1):
                        for a, b, c, d, owner in taken.get((name, gx, gy), ()):
                            if xl < c and xh > a and yl < d and yh > b:
                                hit = owner
                                break
                        if hit:
                            break
                    if hit:
                        break
                if hit:
                    break
            if hit:
                spoiled[net.getName()] = (net, hit)
        added = 0
        for name, (net, owner) in sorted(spoiled.items()):
            if net.getSigType() != "CLOCK" or name in refused:
                continue
            found = lengths(net)
            if found is None or not copyable(net, *found):
                refused.add(name)
                continue
            say(f"{name}: under {owner}'s wire, so it takes release 1.1's wire too")
            chosen[name] = (net, start.findNet(name), *found)
            added += 1
        if added == 0:
            break

    # Copy, then destroy the spoiled wires
    for net, source, before, after in sorted(chosen.values(), key=lambda item: item[0].getName()):
        copy_wire(source, net, block)
        if signature(net) != signature(source):
            fail(f"{net.getName()}: the copy's wire code differs from release 1.1's")
        say(f"{net.getName()}: {after:.0f} um in the ECO, release 1.1's {before:.0f} um copied")
    by_kind = collections.Counter()
    for name, (net, owner) in sorted(spoiled.items()):
        odb.dbWire_destroy(net.getWire())
        by_kind[net.getSigType()] += 1
    say(f"{len(chosen)} clock nets copied; {len(spoiled)} other nets lose their wires "
        f"({', '.join(f'{count} {kind.lower()}' for kind, count in sorted(by_kind.items()))})")
    with open(arguments.nets, "w") as stream:
        stream.write("# nets whose wires eco_clock_wires.py destroyed, written by it\n")
        for name in sorted(spoiled):
            stream.write(f"{name}\n")
    with open(arguments.held, "w") as stream:
        stream.write("# clock nets with release 1.1's wires, written by eco_clock_wires.py\n")
        for name in sorted(chosen):
            stream.write(f"{name}\n")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    odb.write_db(database, arguments.out)


main()
