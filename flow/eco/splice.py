#!/usr/bin/env python3
# ============================================================================
# splice.py : patched modules into the released netlist
# ============================================================================

# Yosys numbers unnamed cells across the whole design, so a change in one
# module renames registers and reorders the mapping of modules it never
# touched. The patched netlist therefore keeps the released netlist of every
# module whose source file the patch leaves alone, and takes the patched
# synthesis of the others.

import re
import sys


def modules(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^module\s+(\\?\S+)\s*\(.*?^endmodule\s*$", text, re.S | re.M):
        found[match.group(1)] = (match.start(), match.end())
    return text, found


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: splice.py RELEASED.v PATCHED.v RTL.patch OUT.v")
    released_path, patched_path, patch_path, out_path = sys.argv[1:]
    changed = set(re.findall(r"^\+\+\+ b/rtl/\S*?([A-Za-z0-9_]+)\.sv", open(patch_path).read(), re.M))
    if not changed:
        sys.exit(f"{patch_path} changes no RTL file")

    released, released_modules = modules(released_path)
    patched, patched_modules = modules(patched_path)
    if set(released_modules) - set(patched_modules):
        sys.exit("the patch removes modules: "
                 f"{sorted(set(released_modules) - set(patched_modules))[:5]}")
    added = sorted(set(patched_modules) - set(released_modules))

    def source(name):
        return name.lstrip("\\").split("$")[0]

    taken = sorted(name for name in released_modules if source(name) in changed)
    missing = changed - {source(name) for name in taken}
    if missing:
        sys.exit(f"no module of the netlist comes from {sorted(missing)}")

    pieces = []
    position = 0
    for name, (start, end) in sorted(released_modules.items(), key=lambda item: item[1][0]):
        pieces.append(released[position:start])
        if name in taken:
            patched_start, patched_end = patched_modules[name]
            pieces.append(patched[patched_start:patched_end])
        else:
            pieces.append(released[start:end])
        position = end
    pieces.append(released[position:])
    for name in added:
        patched_start, patched_end = patched_modules[name]
        pieces.insert(-1, patched[patched_start:patched_end] + "\n\n")
    with open(out_path, "w") as out:
        out.write("".join(pieces))
    print(f"splice.py: {len(taken)} modules from the patched synthesis "
          f"({', '.join(source(name) for name in taken)}) and {len(added)} new "
          f"({', '.join(source(name) for name in added)})")


if __name__ == "__main__":
    main()
