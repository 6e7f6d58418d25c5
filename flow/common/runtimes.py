#!/usr/bin/env python3
"""Run time and peak memory of each flow step"""

import pathlib
import re
import sys

# Read the last time line of each step log
logs = pathlib.Path(sys.argv[1])
pattern = re.compile(r"Elapsed time: (\S+)\[h:\]min:sec\. CPU time: user (\S+) sys (\S+) \((\S+)\)\. Peak memory: (\d+)KB")
rows = []
for log in sorted(logs.glob("*.log")):
    found = pattern.findall(log.read_text(errors="replace"))
    if found:
        elapsed, user, system, share, memory = found[-1]
        rows.append((log.stem, elapsed, f"{int(memory) / 1024:.0f}"))
if not rows:
    sys.exit(f"runtimes: no step log with a time line in {logs}")
print(f"{'step':32} {'elapsed':>10} {'peak MB':>8}")
for step, elapsed, memory in rows:
    print(f"{step:32} {elapsed:>10} {memory:>8}")
