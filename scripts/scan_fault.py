#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_fault.py  Netlist copy with one scan flop bypassed
# ------------------------------------------------------------------
"""Copies a netlist with one scan flop's SI moved to its predecessor's SI net."""

import argparse
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ESCAPE = "\\"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.netlist).read_text()
    flops = {}
    driven_by = {}
    for match in SCAN_FLOP.finditer(text):
        pins = dict(PIN.findall(match.group(2)))
        flops[match.group(1)] = (pins, match.start(2), match.end(2))
        driven_by[pins.get("QN", "").strip()] = match.group(1)

    # Flops fed straight from the QN of another flop, the middle one taken
    candidates = sorted(name for name, (pins, _, _) in flops.items() if pins.get("SI", "").strip() in driven_by)
    if not candidates:
        print("scan_fault: no scan flop fed by another")
        return 1
    victim = candidates[len(candidates) // 2]
    pins, start, end = flops[victim]
    bypassed = driven_by[pins["SI"].strip()]
    new_net = flops[bypassed][0]["SI"].strip()

    body = re.sub(r"\.SI\([^()]*\)", f".SI({new_net})", text[start:end])
    pathlib.Path(arguments.copy).write_text(text[:start] + body + text[end:])
    old_net = pins["SI"].strip()
    print(f"scan_fault: SI of {victim.lstrip(ESCAPE)} moved from {old_net} to {new_net}, "
          f"bypassing {bypassed.lstrip(ESCAPE)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
