#!/usr/bin/env python3
"""Stop a flow step that prints nothing for too long"""

import argparse
import os
import selectors
import signal
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--quiet", type=float, required=True, help="seconds without output before the step is stopped")
parser.add_argument("--name", default="step")
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()
command = args.command[1:] if args.command[:1] == ["--"] else args.command
if not command:
    sys.exit("watchdog: no command given")

# Run the step in a process group of its own, so that its tools stop with it
process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, start_new_session=True)
selector = selectors.DefaultSelector()
selector.register(process.stdout, selectors.EVENT_READ)
last = time.monotonic()
stopped = False
while True:
    events = selector.select(timeout=10)
    if events:
        chunk = os.read(process.stdout.fileno(), 65536)
        if not chunk:
            break
        sys.stdout.buffer.write(chunk)
        sys.stdout.buffer.flush()
        last = time.monotonic()
    elif time.monotonic() - last > args.quiet:
        print(f"watchdog: {args.name} printed nothing for {args.quiet:.0f} s and is stopped", flush=True)
        os.killpg(process.pid, signal.SIGTERM)
        try:
            process.wait(timeout=60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
        stopped = True
        break
status = process.wait()
if stopped:
    sys.exit(124)
sys.exit(status)
