# Antenna ratios across the slice boundary, from the top's GDS (strict deck)
#
# The slice's abstract carries no antenna values, so nets that cross its edge
# can break the antenna rule in the merged GDS while the sign-off command's
# antenna check, which reads the top's database, passes; the kit's own
# antenna deck passes most of them too, since it counts a driver that only a
# higher metal joins as protection. The sign-off command's notes (closing,
# ihp-sg13g2) give a stricter form of the kit's deck, which this check writes
# at run time from the kit's deck in $PDK_ROOT (nothing of the kit is kept in
# the repository) and runs on the top's GDS with its slice and SRAM layouts.
# In the strict form a gate whose net holds a diode of more than 0.16 um2 has
# no ratio, and no other gate counts as protected. The kit's limit is 200; the
# notes let a ratio up to 220 stand for this form, so the check lists every
# gate over 200 and fails above 220.

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_common import ROOT, CheckFailed, finish

NAME = "antenna_strict"
KIT_LIMIT = 200.0
STANDING_LIMIT = 220.0
TIMEOUT_S = 5400

# Each edit of the kit's deck must match exactly once
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"", "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


def default_gds():
    return os.path.join(ROOT, "build", "flow", "epd_engine", "results", "ihp-sg13g2", "epd_engine", "base",
                        "6_final.gds")


def write_deck(path):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckFailed("PDK_ROOT is not set, so the kit's antenna deck cannot be found")
    decks = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    source = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(source):
        raise CheckFailed(f"no kit antenna deck at {source}")
    text = open(source).read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            raise CheckFailed(f"the kit's antenna deck holds '{old}' {count} times, expected once")
        text = text.replace(old, new)
    lines = text.split("\n")
    found = [index for index, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(found) != 1:
        raise CheckFailed(f"the kit's antenna deck sets script_dir {len(found)} times, expected once")
    lines[found[0]] = f"  script_dir = '{decks}'"
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def worst_ratios(report):
    """Return the worst metal ratio of each flagged gate, by gate polygon."""
    if not os.path.isfile(report):
        raise CheckFailed(f"the deck wrote no report at {report}")
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise CheckFailed(f"{report} has no items section")
    worst = {}
    for item in items.findall("item"):
        category = item.find("category").text.strip("'")
        values = [value.text for value in item.find("values").findall("value")]
        gate = values[0]
        ratios = []
        for value in values[1:]:
            if value.startswith("[#") and "float:" in value:
                ratios.append(float(value.split("float:")[1]))
        if not category.startswith("Ant.") or not ratios:
            raise CheckFailed(f"an item of {report} cannot be read: {category} {values[:2]}")
        # Keep the first rule, the lowest layer, that flags the worst ratio
        if gate not in worst or max(ratios) > worst[gate][0]:
            worst[gate] = max(ratios), category
    return worst


def main():
    parser = argparse.ArgumentParser(description="strict antenna ratios in the top's GDS")
    parser.add_argument("gds", nargs="?", default=default_gds(), help="top GDS with slice and SRAM layouts")
    parser.add_argument("--cell", default="epd_engine", help="top cell")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scripts", NAME))
    arguments = parser.parse_args()
    failures = []
    try:
        if not os.path.isfile(arguments.gds):
            raise CheckFailed(f"no GDS at {arguments.gds}")
        os.makedirs(arguments.out, exist_ok=True)
        deck = os.path.join(arguments.out, "strict.drc")
        report = os.path.join(arguments.out, "antenna.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        write_deck(deck)
        print(f"{NAME}: strict deck on {arguments.gds}, {arguments.threads} threads")
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={arguments.gds}", "-rd", f"topcell={arguments.cell}",
                   "-rd", f"report={report}", "-rd", f"threads={arguments.threads}"]
        with open(os.path.join(arguments.out, "klayout.log"), "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
            except subprocess.TimeoutExpired:
                raise CheckFailed(f"the deck did not end within {TIMEOUT_S} s")
        if result.returncode != 0:
            raise CheckFailed(f"klayout ended with status {result.returncode} (see {arguments.out}/klayout.log)")
        worst = worst_ratios(report)
        over = sorted(worst.items(), key=lambda item: -item[1][0])
        print(f"{NAME}: {len(over)} gates over the kit's ratio of {KIT_LIMIT:.0f}")
        for gate, (ratio, category) in over:
            mark = "FAIL" if ratio > STANDING_LIMIT else "stands"
            print(f"{NAME}: {ratio:8.1f}  {category:18s} {mark:6s} {gate}")
            if ratio > STANDING_LIMIT:
                failures.append(f"ratio {ratio:.1f} over {STANDING_LIMIT:.0f} at {gate}")
    except CheckFailed as error:
        failures.append(str(error))
    finish(NAME, failures)


if __name__ == "__main__":
    main()
