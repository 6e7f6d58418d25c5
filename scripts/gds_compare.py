#!/usr/bin/env python3
"""Compare two GDSII files record by record, leaving out their dates.

The writers put the time of writing into every BGNLIB and BGNSTR record, so
two GDS files of one layout differ in those bytes. This script reads both
files as GDSII record streams, sets the date fields of those two record
types to zero, and compares everything else. It prints SAME with the number
of records and the SHA-256 of the dateless stream, or DIFFERENT with the
first record that differs, and exits 1 on any difference and 2 when a file
cannot be read as GDSII.

    python3 scripts/gds_compare.py A.gds B.gds
"""

import hashlib
import struct
import sys

# Record types whose payload is twelve 16-bit date fields
DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
ENDLIB = 0x0400


def records(path):
    """Yield (offset, record type, payload) with the dates zeroed."""
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if ended:
            # Padding after ENDLIB is zeros
            if any(data[offset:]):
                raise ValueError(f"{path}: data after ENDLIB at byte {offset}")
            return
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        payload = data[offset + 4:offset + length]
        if kind in DATED:
            if len(payload) != 24:
                raise ValueError(f"{path}: {DATED[kind]} of {len(payload)} bytes at byte {offset}")
            payload = bytes(24)
        yield offset, kind, payload
        if kind == ENDLIB:
            ended = True
        offset += length
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1].strip(), file=sys.stderr)
        return 2
    first, second = argv[1], argv[2]
    digest = hashlib.sha256()
    count = 0
    try:
        left = records(first)
        right = records(second)
        while True:
            a = next(left, None)
            b = next(right, None)
            if a is None and b is None:
                break
            if a is None or b is None:
                shorter = first if a is None else second
                print(f"DIFFERENT: {shorter} ends after {count} records")
                return 1
            if a[1:] != b[1:]:
                print(f"DIFFERENT: record {count} (type 0x{a[1]:04x} at byte {a[0]} of {first}, "
                      f"type 0x{b[1]:04x} at byte {b[0]} of {second})")
                return 1
            digest.update(struct.pack(">H", a[1]) + a[2])
            count += 1
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 2
    print(f"SAME: {count} records apart from dates, dateless SHA-256 {digest.hexdigest()[:16]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
