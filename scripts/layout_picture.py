# Layout picture
#
# Run as: openroad -python -exit scripts/layout_picture.py DB.odb OUT.png [WIDTH]
# Cells are coloured by the first level of their instance name, macros and
# hardened blocks are grey, and supply straps on the top two layers are drawn
# as thin lines.

import struct
import sys
import zlib

import numpy as np
import odb

PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40),
    (148, 103, 189), (140, 86, 75), (227, 119, 194), (127, 127, 127),
    (188, 189, 34), (23, 190, 207), (174, 199, 232), (255, 187, 120),
    (152, 223, 138), (255, 152, 150), (197, 176, 213), (196, 156, 148),
]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def group_of(name):
    if "/" not in name:
        return "glue"
    first = name.split("/")[0]
    if first.startswith("g_lane") or first.startswith("g_lanes"):
        return "lanes"
    return first


def main():
    db_path, png_path = sys.argv[1], sys.argv[2]
    width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 800

    # Load the database
    print(f"layout_picture: reading {db_path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, db_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = width_px / die.dx()
    height_px = max(1, int(die.dy() * scale))
    pixels = np.full((height_px, width_px, 3), 255, dtype=np.uint8)

    def box_to_px(box):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        return max(0, x0), min(width_px, x1), max(0, y0), min(height_px, y1)

    # Draw macros and blocks first, then cells
    colours = {}
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            continue
        x0, x1, y0, y1 = box_to_px(inst.getBBox())
        if not master.isCore():
            pixels[y0:y1, x0:x1] = (200, 200, 200)
            pixels[y0:y1, [x0, x1 - 1]] = (60, 60, 60)
            pixels[[y0, y1 - 1], x0:x1] = (60, 60, 60)
            continue
        if master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        group = group_of(inst.getName())
        if group not in colours:
            colours[group] = PALETTE[len(colours) % len(PALETTE)]
        pixels[y0:y1, x0:x1] = colours[group]
        cells += 1

    # Draw the top supply straps
    tech = database.getTech()
    top_layers = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"][-2:]
    for net in block.getNets():
        if not net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer() not in top_layers:
                    continue
                x0, x1, y0, y1 = box_to_px(wire)
                pixels[y0:y1, x0:x1] = (90, 90, 90) if net.getSigType() == "POWER" else (150, 150, 150)

    # Frame the die
    pixels[0, :] = pixels[-1, :] = 0
    pixels[:, 0] = pixels[:, -1] = 0
    write_png(png_path, pixels)
    legend = ", ".join(f"{name} rgb{colour}" for name, colour in sorted(colours.items()))
    if len(legend) > 2000:
        legend = legend[:2000] + " ..."
    print(f"layout_picture: {cells} cells drawn, {width_px} x {height_px} px, groups: {legend}")
    print(f"layout_picture: wrote {png_path}")


if __name__ == "__main__":
    main()
