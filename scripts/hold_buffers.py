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


# Macro groups by wrapper instance, in report order
GROUPS = (("state banks", "*u_state[0-9]/*"), ("frame bank", "*u_frame/*"),
          ("overlay buffers", "*u_overlay[0-9]/*"), ("waveform table", "*u_wave/*"),
          ("slice inputs", "u_slice[0-9]"))
CHAIN_MASTERS = ("sg13g2_buf_*", "sg13g2_dlygate*")


def macro_group(instance):
    name = instance.getName()
    for label, pattern in GROUPS:
        if fnmatch.fnmatchcase(name, pattern):
            return label
    return "other macros"


def is_chain_cell(instance):
    return is_hold_cell(instance) or any(fnmatch.fnmatchcase(instance.getMaster().getName(), pattern)
                                         for pattern in CHAIN_MASTERS)


def input_terms(instance):
    return [term for term in instance.getITerms()
            if term.isInputSignal() and term.getNet() is not None and term.getNet().getSigType() == "SIGNAL"]


# Hold cells in the chains that drive each macro's inputs
def boundary_holds(block):
    found = {}
    for macro in block.getInsts():
        if not macro.getMaster().isBlock():
            continue
        group = macro_group(macro)

        # Walk back from each macro input through buffers and delay cells
        pending = [term.getNet() for term in input_terms(macro)]
        seen_nets = set()
        while pending:
            net = pending.pop()
            if net.getId() in seen_nets:
                continue
            seen_nets.add(net.getId())
            for term in net.getITerms():
                if not term.isOutputSignal():
                    continue
                driver = term.getInst()
                if driver.getMaster().isBlock() or not is_chain_cell(driver):
                    continue
                if is_hold_cell(driver):
                    found.setdefault(driver.getName(), group)
                pending.extend(source.getNet() for source in input_terms(driver))
    return found


def measure(path):
    block = read_block(path)
    square = block.getDbUnitsPerMicron() ** 2
    cell_area, hold_area, hold_count = 0, 0, 0
    masters = {}
    at_boundary = boundary_holds(block)
    groups = {}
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
            group = at_boundary.get(instance.getName(), "other paths")
            count, total = groups.get(group, (0, 0))
            groups[group] = (count + 1, total + area / square)
    if cell_area == 0:
        raise CheckFailed(f"no standard cell in {path}")
    return cell_area / square, hold_area / square, hold_count, masters, groups


def group_order(label):
    labels = [name for name, _ in GROUPS] + ["other macros", "other paths"]
    return labels.index(label)


def main():
    parser = argparse.ArgumentParser(description="area of hold repair cells against the standard-cell area")
    parser.add_argument("--slice", default=flow_odb("epd_slice"), help="slice database")
    parser.add_argument("--top", default=flow_odb("epd_engine"), help="top database")
    arguments = parser.parse_args()

    failures, totals, totals_by_group = [], {}, {}
    for level, path in (("epd_slice", arguments.slice), ("epd_engine", arguments.top)):
        print(f"hold_buffers: reading {level} from {path}", flush=True)
        try:
            cells, hold, count, masters, groups = measure(path)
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
        for group in sorted(groups, key=group_order):
            number, area = groups[group]
            print(f"hold_buffers:   {level} {group}: {number} hold cells, {area:.0f} um2, "
                  f"{100 * area / cells:.2f}% of its standard-cell area")
        totals_by_group[level] = groups
        if share >= LIMIT:
            failures.append(f"{level} at {100 * share:.2f}%")

    # Combine both levels with four slices
    if len(totals) == 2:
        cells = SLICE_COUNT * totals["epd_slice"][0] + totals["epd_engine"][0]
        hold = SLICE_COUNT * totals["epd_slice"][1] + totals["epd_engine"][1]
        print(f"hold_buffers: whole design {hold:.0f} of {cells:.0f} um2, {100 * hold / cells:.2f}%")
        for level, copies in (("epd_slice", SLICE_COUNT), ("epd_engine", 1)):
            for group in sorted(totals_by_group[level], key=group_order):
                number, area = totals_by_group[level][group]
                print(f"hold_buffers:   whole design, {level} {group}: {copies * number} hold cells, "
                      f"{copies * area:.0f} um2, {100 * copies * area / cells:.2f}%")
        if hold / cells >= LIMIT:
            failures.append(f"whole design at {100 * hold / cells:.2f}%")

    finish("hold_buffers", failures)


if __name__ == "__main__":
    main()
