#!/usr/bin/env python3
# Verdicts of the sign-off runs and checks

import os
import sys


def main(folder, names):
    failed = []
    for name in names:
        status_path = os.path.join(folder, f"{name}.status")
        log_path = os.path.join(folder, f"{name}.log")
        if not os.path.isfile(status_path):
            print(f"verdict: {name}: did not run")
            failed.append(name)
            continue
        status = open(status_path).read().strip()
        last = ""
        if os.path.isfile(log_path):
            lines = [line for line in open(log_path, errors="replace").read().splitlines() if line.strip()]
            last = lines[-1] if lines else ""
        print(f"verdict: {name}: exit {status}: {last}")
        if status != "0" or last.startswith("SIGNOFF FAIL") or last.startswith("SIGNOFF ERROR"):
            failed.append(name)
    if failed:
        print(f"FAIL signoff: {' '.join(failed)}")
        return 1
    print("PASS signoff")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2:]))
