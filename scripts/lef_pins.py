#!/usr/bin/env python3
# ============================================================================
# lef_pins.py : two abstracts, pin for pin
# ============================================================================

import re
import sys


def read(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"FAIL  {path}: {len(macros)} macros, one expected")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", body, re.M)
    if size is None:
        sys.exit(f"FAIL  {path}: no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pins[pin] = [" ".join(line.split()) for line in pin_body.strip().splitlines() if line.strip()]
    if not pins:
        sys.exit(f"FAIL  {path}: no pins")
    return name, size.group(1), pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_pins.py RELEASED.lef NEW.lef")
    released, new = (read(path) for path in sys.argv[1:])
    failures = []
    if released[0] != new[0]:
        failures.append(f"macro {released[0]} became {new[0]}")
    if released[1] != new[1]:
        failures.append(f"size {released[1]} became {new[1]}")
    for pin in sorted(set(released[2]) | set(new[2])):
        if pin not in new[2]:
            failures.append(f"pin {pin} is missing")
        elif pin not in released[2]:
            failures.append(f"pin {pin} is new")
        elif released[2][pin] != new[2][pin]:
            failures.append(f"pin {pin} differs")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(f"lef_pins: {len(failures)} differences")
    print(f"lef_pins: {len(new[2])} pins and the size of {new[0]} equal in both abstracts")


if __name__ == "__main__":
    main()
