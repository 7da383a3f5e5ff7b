#!/usr/bin/env python3
# ============================================================================
# lef_pins.py : two abstracts, pin for pin
# ============================================================================

import re
import sys


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error.strerror}")
    if path.endswith(".pins"):
        return read_pin_list(path, text)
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


# A pin list holds the macro, its size and each pin's lines as read from a
# LEF, so that a released abstract can be kept without the whole view
def read_pin_list(path, text):
    name = size = None
    pins = {}
    pin = None
    for line in text.splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, rest = line.partition(" ")
        if key == "MACRO":
            name = rest
        elif key == "SIZE":
            size = rest
        elif key == "PIN":
            pin = rest
            pins[pin] = []
        elif key == "+" and pin is not None:
            pins[pin].append(rest)
        else:
            sys.exit(f"FAIL  {path}: line not understood: {line}")
    if name is None or size is None or not pins:
        sys.exit(f"FAIL  {path}: no macro, size or pins")
    return name, size, pins


def write_pin_list(lef, out, source):
    name, size, pins = read(lef)
    lines = [f"# Pins of {name}, written by scripts/lef_pins.py --write from {source}", "",
             f"MACRO {name}", f"SIZE {size}"]
    for pin in sorted(pins):
        lines.append(f"PIN {pin}")
        lines.extend(f"+ {line}" for line in pins[pin])
    open(out, "w").write("\n".join(lines) + "\n")
    print(f"lef_pins: {len(pins)} pins of {name} written to {out}")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--write":
        write_pin_list(*sys.argv[2:])
        return
    if len(sys.argv) != 3:
        sys.exit("usage: lef_pins.py RELEASED.lef|RELEASED.pins NEW.lef\n"
                 "       lef_pins.py --write IN.lef OUT.pins SOURCE")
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
