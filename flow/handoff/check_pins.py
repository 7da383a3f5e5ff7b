#!/usr/bin/env python3
# ============================================================================
# check_pins.py : pin table against the ports of the RTL
# ============================================================================

import csv
import re
import sys

# Sides and clocks of the port groups, as in the block specification
GROUPS = [
    ("pu_", "west", "core_clk"),
    ("core_", "west", None),
    ("axi_", "east", "fabric_clk"),
    ("fabric_", "east", None),
    ("cb_in_", "north", "core_clk"),
    ("cb_out_", "south", "core_clk"),
    ("scan_", "west", None),
    ("test_mode", "west", None),
]
CLOCKS = {"core_clk", "fabric_clk", "constant"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def package_parameters(path):
    parameters = {}
    with open(path) as source:
        for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", source.read()):
            parameters[name] = eval(value, {}, dict(parameters))
    return parameters


def rtl_ports(path, parameters):
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", source.read(), flags=re.S)
    header = re.search(r"module\s+uyuni_rfa\b.*?\((.*?)\);", text, re.S)
    if not header:
        fail(f"no uyuni_rfa port list in {path}")
    ports = {}
    pattern = r"(input|output)\s+logic\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)"
    for direction, high, low, name in re.findall(pattern, header.group(1)):
        if high:
            first, last = eval(high, {}, parameters), eval(low, {}, parameters)
            for bit in range(min(first, last), max(first, last) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        fail(f"no ports parsed from {path}")
    return ports


def main(table_path, rtl_path, package_path):
    ports = rtl_ports(rtl_path, package_parameters(package_path))
    try:
        with open(table_path) as table:
            rows = list(csv.DictReader(table))
    except OSError as error:
        fail(f"no pin table: {error}")
    columns = ["pin", "direction", "side", "layer", "x_um", "y_um", "clock"]
    if not rows or list(rows[0].keys()) != columns:
        fail(f"{table_path} has no rows or its columns are not {','.join(columns)}")

    failures = []
    seen = {}
    for row in rows:
        name = row["pin"]
        seen.setdefault(name, []).append(row)
        if name not in ports:
            failures.append(f"{name} is not a port of the RTL")
            continue
        if row["direction"] != ports[name]:
            failures.append(f"{name} is {row['direction']}, the RTL has {ports[name]}")
        if not re.fullmatch(r"M[1-9]", row["layer"]):
            failures.append(f"{name} has layer '{row['layer']}'")
        try:
            float(row["x_um"]), float(row["y_um"])
        except ValueError:
            failures.append(f"{name} has position '{row['x_um']}, {row['y_um']}'")
        if row["clock"] not in CLOCKS:
            failures.append(f"{name} is timed on '{row['clock']}'")
        base = name.split("[")[0]
        for prefix, side, clock in GROUPS:
            if base.startswith(prefix):
                if row["side"] != side:
                    failures.append(f"{name} is on the {row['side']} side, planned {side}")
                if clock and row["clock"] != clock:
                    failures.append(f"{name} is timed on {row['clock']}, planned {clock}")
                break
        else:
            failures.append(f"{name} belongs to no port group")
    for name in ports:
        if name not in seen:
            failures.append(f"{name} has no pin")

    # Each cb_out bit stands at the x and on the layer of its cb_in bit
    for name, rows_in in seen.items():
        if not name.startswith("cb_in_"):
            continue
        rows_out = seen.get(name.replace("cb_in_", "cb_out_"), [])
        places_in = sorted((row["x_um"], row["layer"]) for row in rows_in)
        places_out = sorted((row["x_um"], row["layer"]) for row in rows_out)
        if places_out and places_in != places_out:
            failures.append(f"{name} at {places_in} and its output at {places_out} are not mirrored")

    bits = len(ports)
    print(f"pin table   {table_path}")
    print(f"rtl ports   {bits} bits, {sum(1 for d in ports.values() if d == 'input')} inputs")
    print(f"pin shapes  {len(rows)} for {len(seen)} ports")
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if len(failures) > 20:
        print(f"FAIL  and {len(failures) - 20} more")
    if failures:
        print(f"pins: {len(failures)} faults")
        sys.exit(1)
    print("PASS  every port has one or more pins with direction, side, layer, place and clock")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        fail("usage: check_pins.py pins.csv uyuni_rfa.sv rfa_pkg.sv")
    main(*sys.argv[1:])
