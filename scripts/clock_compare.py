# Slice clock pins and trunk arms against release 1.1
#
# Each slice pin is read at the load of its net inside the slice that release
# 1.1's table names (its earliest), in both layouts: in run r26 the ECO's
# earliest load was another pin (a diode at the far end of the net), so the
# two figures were of different pins.

import argparse
import csv
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_common import ROOT, CheckFailed, finish

NAME = "clock_compare"
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
ARMS = {"west": ("u_slice0", "u_slice1"), "east": ("u_slice2", "u_slice3")}

# Two slice pins that each move by the limit in opposite directions use 0.010 ns, less than half of the
# 0.022 ns that release 1.1 leaves on the 0.4 ns flop spread and on the 0.1 ns limit between slices.
LIMIT_NS = 0.005


def read_table(folder, mode, corner):
    path = os.path.join(folder, f"{mode}_{corner}_trunk.csv")
    if not os.path.isfile(path):
        raise CheckFailed(f"no trunk table at {path}, so the clock report did not run there")
    rows, loads = {}, {}
    with open(path) as stream:
        lines = list(csv.reader(stream))
    if not lines or lines[0] != ["kind", "name", "pin", "arrival_ns"]:
        raise CheckFailed(f"{path} has no header")
    for number, fields in enumerate(lines[1:], start=2):
        try:
            kind, name, pin, arrival = fields
            value = float(arrival)
            if not math.isfinite(value):
                raise ValueError
            if kind == "slice_load":
                loads.setdefault(name, {})[pin] = value
            else:
                rows[name] = (pin, value)
        except ValueError:
            raise CheckFailed(f"unreadable line {number} of {path}: {','.join(fields)}")

    # Add the arm offset from the mean of each arm's two slice pins
    expected = [f"{slice_name}.clk" for slice_name in SLICES] + list(ARMS)
    missing = [name for name in expected if name not in rows]
    if missing:
        raise CheckFailed(f"{path} lacks {', '.join(missing)}")
    means = {side: sum(rows[f"{slice_name}.clk"][1] for slice_name in pair) / 2 for side, pair in ARMS.items()}
    rows["east-west"] = ("mean slice pins", means["east"] - means["west"])
    return rows, loads


def same_pin(before, after, after_loads, path):
    """Each slice pin of the after table read at the load that the before table names"""
    for slice_name in SLICES:
        name = f"{slice_name}.clk"
        pin = before[name][0]
        if name not in after_loads:
            raise CheckFailed(f"{path} lists no loads of {name} (slice_load rows), so the clock report there "
                              "is older than this check: run it again")
        if pin not in after_loads[name]:
            raise CheckFailed(f"{path} has no arrival at {pin}, the load of {name} that release 1.1 is read at")
        after[name] = (pin, after_loads[name][pin])
    means = {side: sum(after[f"{slice_name}.clk"][1] for slice_name in pair) / 2 for side, pair in ARMS.items()}
    after["east-west"] = ("mean slice pins", means["east"] - means["west"])


def main():
    parser = argparse.ArgumentParser(description="slice clock pins and trunk arms against a base clock report")
    parser.add_argument("--before", default=os.path.join(ROOT, "build", "scripts", "clock_report"),
                        help="clock report folder of release 1.1")
    parser.add_argument("--after", default=os.path.join(ROOT, "build", "scripts_eco", "clock_report"),
                        help="clock report folder of the ECO")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="slow,fast")
    arguments = parser.parse_args()

    print(f"{NAME}: before {arguments.before}", flush=True)
    print(f"{NAME}: after  {arguments.after}", flush=True)
    if os.path.realpath(arguments.before) == os.path.realpath(arguments.after):
        finish(NAME, ["before and after are the same folder, so nothing would be compared"])
    print(f"{NAME}: limit {LIMIT_NS:.3f} ns on every difference")
    print(f"{NAME}: {'mode':6s} {'corner':6s} {'item':14s} {'before ns':>10s} {'after ns':>10s} {'diff ns':>9s}")
    failures, compared = [], 0
    for mode in arguments.modes.split(","):
        for corner in arguments.corners.split(","):
            try:
                before, _ = read_table(arguments.before, mode, corner)
                after, after_loads = read_table(arguments.after, mode, corner)
                same_pin(before, after, after_loads, os.path.join(arguments.after, f"{mode}_{corner}_trunk.csv"))
            except CheckFailed as error:
                print(f"{NAME}: {error}")
                failures.append(str(error))
                continue

            # Compare each pin, arm and the arm offset
            for name in [f"{slice_name}.clk" for slice_name in SLICES] + list(ARMS) + ["east-west"]:
                difference = after[name][1] - before[name][1]
                mark = "" if abs(difference) < LIMIT_NS else "  OVER"
                print(f"{NAME}: {mode:6s} {corner:6s} {name:14s} {before[name][1]:10.4f} {after[name][1]:10.4f} "
                      f"{difference:+9.4f}{mark}")
                compared += 1
                if before[name][0] != after[name][0]:
                    print(f"{NAME}:   {name} read at {before[name][0]} before and {after[name][0]} after")
                if mark:
                    failures.append(f"{mode} {corner} {name} moved {difference:+.4f} ns")
    if compared == 0 and not failures:
        failures.append("nothing compared")
    finish(NAME, failures)


if __name__ == "__main__":
    main()
