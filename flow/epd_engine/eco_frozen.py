#!/usr/bin/env python3
# Frozen exceptions of the stop ECO from its patch report

import re
import sys


def sign_off_name(name):
    return name.replace("\\", "").replace("/", ".")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_frozen.py eco_1_patch.rpt")
    registers = []
    removed = []
    section = None
    with open(sys.argv[1]) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not line.startswith("  "):
                section = line.split(":")[0]
                continue
            fields = line.split()
            if section == "removed" and fields[0] == "removed" and len(fields) == 3 and fields[2] != "fill":
                removed.append(fields[1])
            elif section == "registers" and len(fields) > 2 and fields[1] == "clock":
                registers.append(fields[0])
    count = re.search(r"^removed: (\d+) cells", open(sys.argv[1]).read(), re.M)
    if not registers or not count or int(count.group(1)) != len(removed):
        sys.exit(f"eco_frozen: {len(registers)} registers and {len(removed)} removed cells read, "
                 f"the report counts {count.group(1) if count else 'none'}")
    print(f"# {len(registers)} new registers and {len(removed)} removed cells")
    print("except = [")
    for name in registers + sorted(removed):
        print(f'  "{sign_off_name(name)}",')
    print("]")


if __name__ == "__main__":
    main()
