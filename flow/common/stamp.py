#!/usr/bin/env python3
"""Content stamp of a flow stage"""

import argparse
import hashlib
import os
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("stamp")
parser.add_argument("inputs", nargs="*")
parser.add_argument("--text", action="append", default=[])
arguments = parser.parse_intermixed_args()

# Name each input by its place in the build folder or the repository, so that
# a checkout laid anew elsewhere, or a build folder moved, keeps its stamps.
# Stamps lie in BUILD/flow/BLOCK/stamps; inputs outside both keep their path.
ROOT = pathlib.Path(os.path.abspath(__file__)).parents[2]
BUILD = pathlib.Path(os.path.abspath(arguments.stamp)).parents[3]


def stable_name(name):
    path = pathlib.Path(os.path.abspath(name))
    for tag, base in (("build", BUILD), ("root", ROOT)):
        try:
            return f"{tag}:{path.relative_to(base)}"
        except ValueError:
            pass
    return str(path)


# Hash names and contents, so that a renamed or edited input counts
digest = hashlib.sha256()
for text in arguments.text:
    digest.update(b"text\0" + text.encode() + b"\0")
for name in sorted(set(arguments.inputs), key=stable_name):
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"stamp: input {name} of {arguments.stamp} is missing")
    digest.update(b"file\0" + stable_name(name).encode() + b"\0" + path.read_bytes() + b"\0")
value = digest.hexdigest() + "\n"

# Rewrite the stamp only on a change, so that make sees a new date only then
stamp = pathlib.Path(arguments.stamp)
if stamp.is_file() and stamp.read_text() == value:
    print(f"stamp: {stamp.name} unchanged")
else:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: {stamp.name} changed, the stage will run")
