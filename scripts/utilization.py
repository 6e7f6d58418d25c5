# Utilization per level

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_common import CheckFailed, ROOT, finish, flow_odb, is_logic_cell, is_placed, master_area, read_block

TARGET = 0.52
CHANNEL_MAX_UM = 50.0


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def intersect(one, two):
    low_x, low_y = max(one[0], two[0]), max(one[1], two[1])
    high_x, high_y = min(one[2], two[2]), min(one[3], two[3])
    if low_x >= high_x or low_y >= high_y:
        return None
    return (low_x, low_y, high_x, high_y)


def union_area(rects):
    if not rects:
        return 0
    edges = sorted({rect[0] for rect in rects} | {rect[2] for rect in rects})
    total = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def channels(blocks, limit):
    # Take every gap of at most the limit between two facing hard blocks as a routing channel.
    found = []
    for one in blocks:
        for two in blocks:
            if one is two:
                continue
            if 0 < two[0] - one[2] <= limit:
                span = (max(one[1], two[1]), min(one[3], two[3]))
                if span[0] < span[1]:
                    found.append((one[2], span[0], two[0], span[1]))
            if 0 < two[1] - one[3] <= limit:
                span = (max(one[0], two[0]), min(one[2], two[2]))
                if span[0] < span[1]:
                    found.append((span[0], one[3], span[1], two[1]))
    return found


def measure(level, path, targets):
    block = read_block(path)
    unit = block.getDbUnitsPerMicron()
    core = box(block.getCoreArea())
    excluded = targets.get("excluded_from_utilization", []) if targets else []

    # Sum logic cells
    # Cells that are not placed yet still count, so that a database from before global placement gives an estimate.
    cell_area, unplaced = 0, 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if not is_logic_cell(master, excluded):
            continue
        unplaced += not is_placed(instance)
        cell_area += master_area(master)
    if cell_area == 0:
        raise CheckFailed(f"{level}: no standard cell in {path}")

    # Collect keep-outs
    hard_blocks = []
    for instance in block.getInsts():
        if instance.getMaster().isBlock():
            outline = box(instance.getBBox())
            halo = instance.getHalo()
            if halo is not None:
                outline = (outline[0] - halo.xMin(), outline[1] - halo.yMin(),
                           outline[2] + halo.xMax(), outline[3] + halo.yMax())
            hard_blocks.append(outline)
    blockages = [box(item.getBBox()) for item in block.getBlockages() if not item.isSoft()]
    routing = channels(hard_blocks, CHANNEL_MAX_UM * unit)
    keep_outs = hard_blocks + blockages + routing

    # Measure free row area
    # Rows are already cut around macro halos, so the free area is the row area less what the keep-outs still cover.
    rows = [intersect(box(row.getBBox()), core) for row in block.getRows()]
    rows = [row for row in rows if row]
    if not rows:
        raise CheckFailed(f"{level}: {path} has no rows")
    free = 0
    for row in rows:
        covered = [part for part in (intersect(row, rect) for rect in keep_outs) if part]
        free += (row[2] - row[0]) * (row[3] - row[1]) - union_area(covered)
    if free <= 0:
        raise CheckFailed(f"{level}: no free row area in {path}")

    square = unit * unit
    return {
        "level": level,
        "cells_um2": cell_area / square,
        "free_um2": free / square,
        "core_um2": (core[2] - core[0]) * (core[3] - core[1]) / square,
        "blocks": len(hard_blocks),
        "channels_um2": union_area(routing) / square,
        "unplaced": unplaced,
        "utilization": cell_area / free,
    }


def main():
    parser = argparse.ArgumentParser(description="utilization of each level against the floorplan targets")
    parser.add_argument("--slice", default=flow_odb("epd_slice"), help="slice database")
    parser.add_argument("--top", default=flow_odb("epd_engine"), help="top database")
    parser.add_argument("--targets-dir", default=os.path.join(ROOT, "flow"), help="folder of flow/<block>/floorplan_targets.json")
    arguments = parser.parse_args()

    failures = []
    for level, path in (("epd_slice", arguments.slice), ("epd_engine", arguments.top)):
        print(f"utilization: reading {level} from {path}", flush=True)
        targets_path = os.path.join(arguments.targets_dir, level, "floorplan_targets.json")
        targets = None
        if os.path.isfile(targets_path):
            with open(targets_path) as stream:
                targets = json.load(stream)
        try:
            result = measure(level, path, targets)
        except CheckFailed as error:
            print(f"utilization: {error}")
            failures.append(str(error))
            continue

        print(f"utilization: {level} cells {result['cells_um2']:.0f} um2, free {result['free_um2']:.0f} um2 "
              f"of core {result['core_um2']:.0f} um2 ({result['blocks']} hard blocks, channels {result['channels_um2']:.0f} um2)")
        if result["unplaced"]:
            print(f"utilization: {level} has {result['unplaced']} cells not placed yet, so the figure is an estimate")
        value = result["utilization"]
        line = f"utilization: {level} {100 * value:.1f}% against {100 * TARGET:.0f}%"
        if targets and "utilization" in targets and "band" in targets["utilization"]:
            low, high = targets["utilization"]["band"]
            inside = low <= value <= high
            print(f"{line}, band {100 * low:.0f} to {100 * high:.0f}% from {os.path.relpath(targets_path, ROOT)}: "
                  f"{'inside' if inside else 'OUTSIDE'}")
            if not inside:
                failures.append(f"{level} at {100 * value:.1f}% is outside {100 * low:.0f} to {100 * high:.0f}%")
        else:
            print(f"{line}, no band given for this level, reported only")

    finish("utilization", failures)


if __name__ == "__main__":
    main()
