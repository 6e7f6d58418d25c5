#!/usr/bin/env python3
# Patch rectangles of each routed net in a DEF, in the order of its wiring

import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
RECT = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def main(def_path, out_path):
    count = 0
    inside = False
    net = None
    with open(def_path) as stream, open(out_path, "w") as out:
        for line in stream:
            if re.match(r"^NETS \d+ ;", line):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = ENTRY.match(line)
            if match:
                net = match.group(1)
            for rect in RECT.finditer(line):
                out.write(f"{net}\t{' '.join(rect.groups())}\n")
                count += 1
    if not inside:
        raise SystemExit(f"def_rects: FAIL no NETS section in {def_path}")
    print(f"def_rects: {count} patch rectangles")


if __name__ == "__main__":
    main(*sys.argv[1:])
