# ============================================================================
# ir_sum.py : slice and top IR drop added per rail
# ============================================================================

import json
import re
import sys

LIMIT_PCT = 3.0


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# Worst drop per rail from the ir items of one sign-off report, such as
# "drop/VDD" with "1.1344 % (at most 1), 7.94 mV at ..."
def read_drops(run):
    path = f"{run}/report.json"
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError:
        fail(f"no sign-off report at {path}")
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")

    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        name = item.get("name", "")
        text = item.get("text", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+) %", text)
        if not match:
            fail(f"{path}: unparsed ir item {name}: {text}")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    if not drops:
        fail(f"{path} has no ir drop per rail")
    return report.get("name", run), drops


slice_name, slice_drops = read_drops(sys.argv[1])
top_name, top_drops = read_drops(sys.argv[2])

if set(slice_drops) != set(top_drops):
    fail(f"rails differ: {slice_name} has {sorted(slice_drops)}, {top_name} has {sorted(top_drops)}")

# ----------------------------------------------------------------------------
# Sum per rail
# ----------------------------------------------------------------------------

print(f"{'rail':6} {slice_name:>12} {top_name:>12} {'sum':>8} {'limit':>8}")
failures = []
for rail in sorted(slice_drops):
    total = slice_drops[rail] + top_drops[rail]
    print(f"{rail:6} {slice_drops[rail]:10.3f} % {top_drops[rail]:10.3f} % {total:6.3f} % {LIMIT_PCT:6.1f} %")
    if total > LIMIT_PCT:
        failures.append(f"{rail} drop {total:.3f} % over both levels, limit {LIMIT_PCT:.0f} %")

for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    sys.exit(1)
print(f"PASS  every rail within {LIMIT_PCT:.0f} % over both levels")
