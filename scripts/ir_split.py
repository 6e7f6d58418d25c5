# IR drop split between the levels

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_common import ROOT, CheckFailed, finish

LIMITS = {"epd_slice": 1.0, "epd_engine": 1.5}
TOTAL = 2.5


def drops(level, path):
    if not os.path.isfile(path):
        raise CheckFailed(f"{level}: no sign-off report at {path}")
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise CheckFailed(f"{level}: {path} has no ir check, so the run left it out")

    # Read one item per supply net
    found = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name[len("drop/"):]
        if item.get("status") == "error":
            raise CheckFailed(f"{level}: the ir check could not measure {net}: {item.get('text')}")
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not match:
            raise CheckFailed(f"{level}: unreadable drop of {net}: {item.get('text')!r}")
        found[net] = float(match.group(1))
    if not found:
        raise CheckFailed(f"{level}: {path} gives no drop per net")

    # Hold the nets to the run's own figure
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise CheckFailed(f"{level}: {path} has no figure ir_drop_pct, so some net was not analysed")
    if abs(max(found.values()) - figure) > 1e-3 * max(1.0, figure):
        raise CheckFailed(f"{level}: the nets' worst drop {max(found.values()):.4g}% differs from ir_drop_pct {figure:.4g}%")
    return found


def main():
    signoff = os.path.join(ROOT, "build", "signoff")
    parser = argparse.ArgumentParser(description="static IR drop of both levels against their shares")
    parser.add_argument("--slice", default=os.path.join(signoff, "epd_slice", "report.json"), help="slice sign-off report")
    parser.add_argument("--top", default=os.path.join(signoff, "epd_engine", "report.json"), help="top sign-off report")
    arguments = parser.parse_args()

    failures, levels = [], {}
    for level, path in (("epd_slice", arguments.slice), ("epd_engine", arguments.top)):
        print(f"ir_split: reading {level} from {path}", flush=True)
        try:
            levels[level] = drops(level, path)
        except CheckFailed as error:
            print(f"ir_split: {error}")
            failures.append(str(error))
            continue
        for net, value in sorted(levels[level].items()):
            verdict = "ok" if value <= LIMITS[level] else "OVER"
            print(f"ir_split: {level} {net} {value:.3f}% (limit {LIMITS[level]:g}%) {verdict}")
            if value > LIMITS[level]:
                failures.append(f"{level} {net} at {value:.3f}%")

    # Add the levels net by net
    if len(levels) == 2:
        nets = sorted(set(levels["epd_slice"]) | set(levels["epd_engine"]))
        for net in nets:
            if net not in levels["epd_slice"] or net not in levels["epd_engine"]:
                missing = "epd_slice" if net not in levels["epd_slice"] else "epd_engine"
                print(f"ir_split: {net} has no drop at {missing}")
                failures.append(f"{net} not measured at {missing}")
                continue
            total = levels["epd_slice"][net] + levels["epd_engine"][net]
            verdict = "ok" if total <= TOTAL else "OVER"
            print(f"ir_split: {net} sum {total:.3f}% (limit {TOTAL:g}%) {verdict}")
            if total > TOTAL:
                failures.append(f"{net} sum at {total:.3f}%")

    finish("ir_split", failures)


if __name__ == "__main__":
    main()
