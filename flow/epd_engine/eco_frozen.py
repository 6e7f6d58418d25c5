#!/usr/bin/env python3
# Frozen exceptions of an ECO (the top's or the slice's) from its patch report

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
    text = open(sys.argv[1]).read()
    count = re.search(r"^removed: (\d+) cells", text, re.M)
    added = re.search(r"^added: (\d+) registers", text, re.M)
    if not count or not added or int(count.group(1)) != len(removed) or int(added.group(1)) != len(registers):
        sys.exit(f"eco_frozen: {len(registers)} registers and {len(removed)} removed cells read, the report counts "
                 f"{added.group(1) if added else 'none'} and {count.group(1) if count else 'none'}")
    print(f"# {len(registers)} new registers and {len(removed)} removed cells")
    print("except = [")
    for name in registers + sorted(removed):
        print(f'  "{sign_off_name(name)}",')
    print("]")


if __name__ == "__main__":
    main()
