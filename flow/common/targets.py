#!/usr/bin/env python3
"""Floorplan targets as a Tcl dict"""

import json
import sys


def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    return "{" + text + "}" if not text or any(mark in text for mark in " []{}$\"\\;") else text


targets = json.load(open(sys.argv[1]))
print(tcl(targets)[1:-1])
