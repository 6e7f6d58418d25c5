# Hold buffer share

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_common import SLICE_COUNT, CheckFailed, finish, flow_odb, is_logic_cell, master_area, read_block

LIMIT = 0.10
HOLD_NAMES = ("hold*",)
HOLD_MASTERS = ("sg13g2_dlygate*",)


def is_hold_cell(instance):
    name = instance.getName().rsplit("/", 1)[-1]
    return (any(fnmatch.fnmatchcase(name, pattern) for pattern in HOLD_NAMES)
            or any(fnmatch.fnmatchcase(instance.getMaster().getName(), pattern) for pattern in HOLD_MASTERS))


def measure(path):
    block = read_block(path)
    square = block.getDbUnitsPerMicron() ** 2
    cell_area, hold_area, hold_count = 0, 0, 0
    masters = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        if not is_logic_cell(master):
            continue
        area = master_area(master)
        cell_area += area
        if is_hold_cell(instance):
            hold_area += area
            hold_count += 1
            masters[master.getName()] = masters.get(master.getName(), 0) + 1
    if cell_area == 0:
        raise CheckFailed(f"no standard cell in {path}")
    return cell_area / square, hold_area / square, hold_count, masters


def main():
    parser = argparse.ArgumentParser(description="area of hold repair cells against the standard-cell area")
    parser.add_argument("--slice", default=flow_odb("epd_slice"), help="slice database")
    parser.add_argument("--top", default=flow_odb("epd_engine"), help="top database")
    arguments = parser.parse_args()

    failures, totals = [], {}
    for level, path in (("epd_slice", arguments.slice), ("epd_engine", arguments.top)):
        print(f"hold_buffers: reading {level} from {path}", flush=True)
        try:
            cells, hold, count, masters = measure(path)
        except CheckFailed as error:
            print(f"hold_buffers: {error}")
            failures.append(f"{level}: {error}")
            continue
        totals[level] = (cells, hold)
        share = hold / cells
        print(f"hold_buffers: {level} {count} hold cells, {hold:.0f} of {cells:.0f} um2, {100 * share:.2f}% "
              f"(limit {100 * LIMIT:.0f}%)")
        for name, number in sorted(masters.items()):
            print(f"hold_buffers:   {name} x {number}")
        if share >= LIMIT:
            failures.append(f"{level} at {100 * share:.2f}%")

    # Combine both levels with four slices
    if len(totals) == 2:
        cells = SLICE_COUNT * totals["epd_slice"][0] + totals["epd_engine"][0]
        hold = SLICE_COUNT * totals["epd_slice"][1] + totals["epd_engine"][1]
        print(f"hold_buffers: whole design {hold:.0f} of {cells:.0f} um2, {100 * hold / cells:.2f}%")
        if hold / cells >= LIMIT:
            failures.append(f"whole design at {100 * hold / cells:.2f}%")

    finish("hold_buffers", failures)


if __name__ == "__main__":
    main()
