# TopMetal2 wide-line spacing (TM2.bR)

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_common import CheckFailed, finish, flow_odb

LAYER = "TopMetal2"
GDS_LAYER = (134, 0)
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
REPORTED = 20


def odb_shapes(path):
    import odb
    from layout_common import read_block
    block = read_block(path)
    unit = block.getDbUnitsPerMicron()
    layer = block.getTech().findLayer(LAYER)
    if layer is None:
        raise CheckFailed(f"the technology in {path} has no layer {LAYER}")
    shapes, vias = [], 0

    # Collect special wiring, signal wiring and pins
    for net in block.getNets():
        for wire in net.getSWires():
            for item in wire.getWires():
                if item.isVia():
                    vias += 1
                    continue
                if item.getTechLayer() == layer:
                    shapes.append((net.getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())))
        wire = net.getWire()
        if wire is not None:
            walker, route, segment = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
            walker.begin(wire)
            while walker.getNextPath(route):
                while walker.getNextShape(segment):
                    item = segment.shape
                    if not item.isVia() and item.getTechLayer() == layer:
                        shapes.append((net.getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())))
    for terminal in block.getBTerms():
        for pin in terminal.getBPins():
            for item in pin.getBoxes():
                if item.getTechLayer() == layer:
                    name = terminal.getNet().getName() if terminal.getNet() else terminal.getName()
                    shapes.append((name, (item.xMin(), item.yMin(), item.xMax(), item.yMax())))
    print(f"tm2_spacing: {len(shapes)} {LAYER} shapes from {path} ({vias} via stacks taken as inside their straps)")
    return shapes, unit


def gds_shapes(path, top_name):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(top_name) if top_name else layout.top_cell()
    if cell is None:
        raise CheckFailed(f"{path} has no cell {top_name}")
    index = layout.find_layer(*GDS_LAYER)
    if index is None:
        raise CheckFailed(f"{path} has no {LAYER} layer {GDS_LAYER[0]}/{GDS_LAYER[1]}")
    region = kdb.Region(cell.begin_shapes_rec(index)).merged()

    # Cut merged shapes into rectangles, each polygon standing for one line group
    shapes = []
    for number, polygon in enumerate(region.each()):
        parts = kdb.Region(polygon).decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids) if not polygon.is_box() else [polygon]
        for part in parts:
            box = part.bbox()
            shapes.append((f"polygon{number}", (box.left, box.bottom, box.right, box.top)))
    unit = round(1 / layout.dbu)
    print(f"tm2_spacing: {len(shapes)} {LAYER} rectangles in {region.count()} merged shapes from {path}")
    return shapes, unit


def violations(shapes, unit):
    wide, run, space = WIDE_UM * unit, RUN_UM * unit, SPACE_UM * unit
    found = []
    for index, (name, one) in enumerate(shapes):
        if min(one[2] - one[0], one[3] - one[1]) <= wide:
            continue
        for other_index, (other_name, two) in enumerate(shapes):
            if other_index == index:
                continue
            gap_x = max(two[0] - one[2], one[0] - two[2])
            gap_y = max(two[1] - one[3], one[1] - two[3])
            if gap_x > 0 and gap_y > 0:
                continue
            if gap_y > 0:
                gap, parallel = gap_y, min(one[2], two[2]) - max(one[0], two[0])
            elif gap_x > 0:
                gap, parallel = gap_x, min(one[3], two[3]) - max(one[1], two[1])
            else:
                continue
            if gap < space and parallel > run:
                key = tuple(sorted((index, other_index)))
                found.append((key, name, one, other_name, two, gap, parallel))
    unique = {}
    for entry in found:
        unique.setdefault(entry[0], entry)
    return list(unique.values())


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside lines wider than 5 um")
    parser.add_argument("layout", nargs="?", default=flow_odb("epd_engine"), help="top .odb (run in openroad -python) or .gds")
    parser.add_argument("--cell", default="epd_engine", help="top cell of a GDS")
    arguments = parser.parse_args()

    print(f"tm2_spacing: reading {arguments.layout}", flush=True)
    try:
        if not os.path.isfile(arguments.layout):
            raise CheckFailed(f"no layout at {arguments.layout}")
        if arguments.layout.endswith(".odb"):
            shapes, unit = odb_shapes(arguments.layout)
        else:
            shapes, unit = gds_shapes(arguments.layout, arguments.cell)
        if not shapes:
            raise CheckFailed(f"no {LAYER} shape in {arguments.layout}, so the power straps are missing")
    except CheckFailed as error:
        finish("tm2_spacing", [str(error)])

    widths = [min(box[2] - box[0], box[3] - box[1]) for _, box in shapes]
    wide = sum(1 for width in widths if width > WIDE_UM * unit)
    print(f"tm2_spacing: {wide} lines wider than {WIDE_UM:g} um, widest {max(widths) / unit:g} um")
    found = violations(shapes, unit)
    for _, name, one, other_name, two, gap, parallel in found[:REPORTED]:
        print(f"tm2_spacing: {name} ({one[0] / unit:g} {one[1] / unit:g} {one[2] / unit:g} {one[3] / unit:g}) and "
              f"{other_name} ({two[0] / unit:g} {two[1] / unit:g} {two[2] / unit:g} {two[3] / unit:g}) "
              f"space {gap / unit:g} um over {parallel / unit:g} um")
    if len(found) > REPORTED:
        print(f"tm2_spacing: and {len(found) - REPORTED} more")
    pairs = f"{len(found)} pair" + ("s" if len(found) != 1 else "")
    finish("tm2_spacing", [f"{pairs} of lines closer than {SPACE_UM:g} um over more than {RUN_UM:g} um"] if found else [])


if __name__ == "__main__":
    main()
