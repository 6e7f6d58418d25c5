#!/usr/bin/env python3
"""RTL file list of a design JSON"""

import json
import pathlib
import sys

# List the RTL files that exist, and name the missing ones on stderr
design = pathlib.Path(sys.argv[1])
root = design.resolve().parent.parent
files = json.loads(design.read_text())["files"]
present = [name for name in files if (root / name).is_file()]
for name in files:
    if name not in present:
        print(f"design_files: {name} is listed in {design.name} but missing", file=sys.stderr)
if not present:
    sys.exit(f"design_files: no RTL file of {design.name} exists")
print(" ".join(present))
