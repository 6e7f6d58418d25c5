#!/usr/bin/env python3
"""Content stamp of a flow stage"""

import argparse
import hashlib
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("stamp")
parser.add_argument("inputs", nargs="*")
parser.add_argument("--text", action="append", default=[])
arguments = parser.parse_intermixed_args()

# Hash names and contents, so that a renamed or edited input counts
digest = hashlib.sha256()
for text in arguments.text:
    digest.update(b"text\0" + text.encode() + b"\0")
for name in sorted(set(arguments.inputs)):
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"stamp: input {name} of {arguments.stamp} is missing")
    digest.update(b"file\0" + name.encode() + b"\0" + path.read_bytes() + b"\0")
value = digest.hexdigest() + "\n"

# Rewrite the stamp only on a change, so that make sees a new date only then
stamp = pathlib.Path(arguments.stamp)
if stamp.is_file() and stamp.read_text() == value:
    print(f"stamp: {stamp.name} unchanged")
else:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: {stamp.name} changed, the stage will run")
