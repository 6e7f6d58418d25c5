# Layout picture of an ECO's area
#
# Run as: openroad -python -exit scripts/eco_picture.py DB.odb NEW_CELLS.txt OUT.png
# Cells are light grey, the ECO's new cells red and macros dark grey.

import sys

import numpy as np
import odb

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layout_picture import write_png  # noqa: E402


def read_names(path):
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip() and not line.startswith("#")]


def main():
    db_path, cells_path, png_path = sys.argv[1:4]
    width_px = 1000
    print(f"eco_picture: reading {db_path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, db_path)
    block = database.getChip().getBlock()
    new_cells = [block.findInst(name) for name in read_names(cells_path)]
    missing = [name for name, inst in zip(read_names(cells_path), new_cells) if inst is None]
    if missing:
        raise SystemExit(f"eco_picture: FAIL new cells missing in the database: {missing[:5]}")

    # Frame the new cells with a margin of 20 um
    margin = 20 * block.getDbUnitsPerMicron()
    x_min = min(inst.getBBox().xMin() for inst in new_cells) - margin
    x_max = max(inst.getBBox().xMax() for inst in new_cells) + margin
    y_min = min(inst.getBBox().yMin() for inst in new_cells) - margin
    y_max = max(inst.getBBox().yMax() for inst in new_cells) + margin
    scale = width_px / (x_max - x_min)
    height_px = max(1, int((y_max - y_min) * scale))
    pixels = np.full((height_px, width_px, 3), 255, dtype=np.uint8)

    def paint(box, colour):
        x0 = int((box.xMin() - x_min) * scale)
        x1 = max(x0 + 1, int((box.xMax() - x_min) * scale))
        y0 = int((y_max - box.yMax()) * scale)
        y1 = max(y0 + 1, int((y_max - box.yMin()) * scale))
        x0, x1, y0, y1 = max(0, x0), min(width_px, x1), max(0, y0), min(height_px, y1)
        if x0 < x1 and y0 < y1:
            pixels[y0:y1, x0:x1] = colour

    # Draw the cells, then the new cells over them
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        paint(inst.getBBox(), (90, 90, 90) if master.isBlock() else (215, 215, 215))
    for inst in new_cells:
        paint(inst.getBBox(), (220, 30, 30))
    write_png(png_path, pixels)
    print(f"eco_picture: {len(new_cells)} new cells, window "
          f"{(x_max - x_min) / block.getDbUnitsPerMicron():.0f} x {(y_max - y_min) / block.getDbUnitsPerMicron():.0f} um")
    print(f"eco_picture: wrote {png_path}")


if __name__ == "__main__":
    main()
