#!/usr/bin/env python3
# Top outline from the slice and overlay buffer sizes

import math
import os
import re
import sys

SITE_X = 0.48
ROW_Y = 3.78
MARGIN_X = 8 * SITE_X
MARGIN_Y = ROW_Y


def lef_size(path):
    with open(path) as lef:
        for line in lef:
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    sys.exit(f"outline.py: no SIZE in {path}")


def up(value, step):
    return math.ceil(round(value / step, 6)) * step


if len(sys.argv) != 3 or not all(os.path.isfile(path) for path in sys.argv[1:]):
    sys.exit(f"outline.py: missing LEF among {sys.argv[1:]}")

slice_width, slice_height = lef_size(sys.argv[1])
overlay_height = lef_size(sys.argv[2])[1]
edge = float(os.environ["EPD_EDGE_UM"])
channel = float(os.environ["EPD_CHANNEL_UM"])
south = float(os.environ["EPD_SOUTH_STRIP_UM"])
pin_channel = float(os.environ["EPD_PIN_CHANNEL_UM"])
north = float(os.environ["EPD_NORTH_STRIP_UM"])

# Keep the slice pitch on the site grid without widening a channel
pitch = math.floor(round((slice_width + channel) / SITE_X, 6)) * SITE_X
width = up(2 * edge + 3 * pitch + slice_width, SITE_X)

# Stack the south strip, the slices and the north strip, which must hold the
# overlay buffers above their pin channel
north = max(north, pin_channel + overlay_height)
core_height = up(south + slice_height + north - MARGIN_Y, ROW_Y)
height = core_height + 2 * MARGIN_Y

print(f"0 0 {width:.2f} {height:.2f} {MARGIN_X:.2f} {MARGIN_Y:.2f} "
      f"{width - MARGIN_X:.2f} {height - MARGIN_Y:.2f}")
