#!/usr/bin/env python3
# ============================================================================
# cones.py : fan-in cones of changed registers, as an ECO patch
# ============================================================================

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fakeram|fakeregfile|rfa_slice)")
CONSTANTS = {"0", "1", "x", "z"}


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

class Netlist:
    """A hierarchical Yosys netlist flattened with the layout's instance names"""

    def __init__(self, path, top):
        modules = json.load(open(path))["modules"]
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.names = {}
        self.by_name = {}
        self.ports = {}
        self.next_id = 0
        top_module = modules[top]
        port_map = {}
        for name, port in top_module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if bit in CONSTANTS:
                    continue
                net = port_map.setdefault(bit, self.new_net(f"{name}[{index}]"))
                if port["direction"] == "input":
                    self.driver[net] = ("port", name, index)
                else:
                    self.ports[(name, index)] = net
        self.expand(modules, top, "", port_map)

    def new_net(self, name):
        self.next_id += 1
        self.names[self.next_id] = name
        return self.next_id

    def expand(self, modules, module_name, prefix, port_map):
        module = modules[module_name]
        local = dict(port_map)

        def net_of(bit):
            if bit in CONSTANTS:
                return "const:" + bit
            if bit not in local:
                local[bit] = self.new_net(prefix + str(bit))
            return local[bit]

        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if bit in CONSTANTS or net.get("hide_name"):
                    continue
                if bit not in local:
                    local[bit] = self.new_net(f"{prefix}{name}[{index}]")
                self.by_name[f"{prefix}{name}[{index}]"] = local[bit]
                if len(net["bits"]) == 1:
                    self.by_name[f"{prefix}{name}"] = local[bit]

        for cell_name, cell in module["cells"].items():
            child = modules.get(cell["type"])
            if child is not None and "blackbox" not in child.get("attributes", {}):
                child_map = {}
                for pin, bits in cell["connections"].items():
                    for child_bit, bit in zip(child["ports"][pin]["bits"], bits):
                        if bit in CONSTANTS:
                            child_map[child_bit] = "const:" + bit
                        else:
                            child_map[child_bit] = net_of(bit)
                self.expand(modules, cell["type"], f"{prefix}{cell_name}/", child_map)
                continue
            full_name = prefix + cell_name
            pins = {}
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                nets = [net_of(bit) for bit in bits]
                pins[pin] = (direction, nets)
                for index, net in enumerate(nets):
                    if isinstance(net, str):
                        continue
                    if direction == "output":
                        self.driver[net] = ("cell", full_name, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((full_name, pin, index))
            self.cells[full_name] = (cell["type"], pins)

    def rename_cell(self, old, new):
        self.cells[new] = self.cells.pop(old)
        for net, source in list(self.driver.items()):
            if source[0] == "cell" and source[1] == old:
                self.driver[net] = ("cell", new) + source[2:]
        for net, loads in self.loads.items():
            self.loads[net] = [(new,) + load[1:] if load[0] == old else load for load in loads]

    def sequential(self, cell_name):
        return bool(SEQUENTIAL.match(self.cells[cell_name][0]))

    # A net's signature is its function written as the structure that
    # drives it, back to registers, ports, macros and constants
    def signatures(self):
        signature = {}
        for start in list(self.driver) + [n for n in self.loads if n not in self.driver]:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in signature:
                    stack.pop()
                    continue
                source = self.driver.get(net)
                if source is None:
                    signature[net] = "undriven:" + self.names[net]
                elif source[0] == "port":
                    signature[net] = f"port:{source[1]}[{source[2]}]"
                elif self.sequential(source[1]):
                    signature[net] = f"register:{source[1]}:{source[2]}[{source[3]}]"
                else:
                    cell_type, pins = self.cells[source[1]]
                    inputs = []
                    pending = []
                    for pin in sorted(pins):
                        direction, nets = pins[pin]
                        if direction != "input":
                            continue
                        for input_net in nets:
                            if isinstance(input_net, str):
                                inputs.append(f"{pin}={input_net}")
                            elif input_net in signature:
                                inputs.append(f"{pin}={signature[input_net]}")
                            else:
                                pending.append(input_net)
                    if pending:
                        stack.extend(pending)
                        continue
                    text = f"{cell_type}:{source[2]}({','.join(inputs)})"
                    signature[net] = "gate:" + hashlib.sha1(text.encode()).hexdigest()
                stack.pop()
        return signature

    def endpoints(self, signature):
        """Every input of a register or macro, and every output port"""
        found = {}
        for cell_name, (cell_type, pins) in self.cells.items():
            if not self.sequential(cell_name):
                continue
            for pin, (direction, nets) in pins.items():
                if direction != "input":
                    continue
                for index, net in enumerate(nets):
                    found[(cell_name, pin, index)] = net if isinstance(net, str) else signature[net]
        for (name, index), net in self.ports.items():
            found[("port", name, index)] = signature.get(net, "undriven")
        return found


    # ------------------------------------------------------------------------
    # Functions of small cones
    # ------------------------------------------------------------------------

    def leaf(self, net):
        """The name of a net that starts a cone, or None for a gate output"""
        if isinstance(net, str):
            return net
        source = self.driver.get(net)
        if source is None:
            return "undriven:" + self.names[net]
        if source[0] == "port":
            return f"port:{source[1]}[{source[2]}]"
        if self.sequential(source[1]):
            return f"register:{source[1]}:{source[2]}[{source[3]}]"
        return None

    def gate_inputs(self, net):
        cell_name = self.driver[net][1]
        return [n for direction, nets in self.cells[cell_name][1].values() if direction == "input" for n in nets]

    def supports(self, limit):
        """Leaves of every net whose cone starts at no more than limit of them"""
        support = {}
        for start in list(self.driver):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in support:
                    stack.pop()
                    continue
                name = self.leaf(net)
                if name is not None:
                    support[net] = frozenset() if name.startswith("const:") else frozenset([name])
                    stack.pop()
                    continue
                inputs = self.gate_inputs(net)
                pending = [n for n in inputs if not isinstance(n, str) and n not in support]
                if pending:
                    stack.extend(pending)
                    continue
                total = frozenset()
                for n in inputs:
                    if isinstance(n, str):
                        continue
                    if support[n] is None:
                        total = None
                        break
                    total = total | support[n]
                    if len(total) > limit:
                        total = None
                        break
                support[net] = total
                stack.pop()
        return support

    def truth_table(self, net, variables, functions, rename=None):
        """Truth table of a net over the ordered leaves, as an integer"""
        rename = rename or {}
        size = 1 << len(variables)
        full = (1 << size) - 1
        value = {}
        for position, name in enumerate(variables):
            block = 1 << position
            unit = ((1 << block) - 1) << block
            value[name] = unit * (full // ((1 << (2 * block)) - 1))
        memo = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            name = current if isinstance(current, str) else self.leaf(current)
            if name is not None:
                if name == "const:1":
                    memo[current] = full
                elif name.startswith("const:"):
                    memo[current] = 0
                else:
                    memo[current] = value[rename.get(name, name)]
                stack.pop()
                continue
            inputs = self.gate_inputs(current)
            pending = [n for n in inputs if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            _, cell_name, pin, _ = self.driver[current]
            cell_type, pins = self.cells[cell_name]
            arguments = {p: memo[nets[0]] for p, (direction, nets) in pins.items() if direction == "input"}
            memo[current] = eval(functions[cell_type][pin], {}, arguments) & full
            stack.pop()
        return memo[net]


# ----------------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------------

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


# ----------------------------------------------------------------------------
# Registers by name
# ----------------------------------------------------------------------------

# Yosys ends a register's name with its cell type ($_DFFE_PP_), which
# changes when an enable moves into the data path. The patched register
# takes the released name.
def match_stems(base, patched):
    def is_register(netlist, name):
        return name in netlist.cells and netlist.sequential(name)

    released = {}
    for name in base.cells:
        if base.sequential(name):
            released.setdefault(stem(name), []).append(name)
    renamed = 0
    for name in [c for c in patched.cells if patched.sequential(c) and not is_register(base, c)]:
        match = released.get(stem(name), [])
        if len(match) != 1 or is_register(patched, match[0]):
            continue
        if match[0] in patched.cells:
            patched.rename_cell(match[0], match[0] + "_patched")
        patched.rename_cell(name, match[0])
        renamed += 1
    print(f"cones.py: {renamed} registers of the patched netlist renamed after their cell type")


# ----------------------------------------------------------------------------
# Registers without a name
# ----------------------------------------------------------------------------

# Yosys numbers the registers that it cannot name, so the same register of
# a patched module can carry another number. Such a register of the patched
# netlist takes the name of the released one of the same module whose next
# state has the same function, with the two taken as one leaf.
def match_unnamed(base, patched, base_support, functions):
    unnamed = re.compile(r"(.*/)?_[0-9]+_$")

    def candidates(netlist, other):
        return [c for c in netlist.cells if netlist.sequential(c) and unnamed.match(c)
                and not (c in other.cells and other.sequential(c))]

    base_left = candidates(base, patched)
    patched_left = candidates(patched, base)
    renamed = {}
    progress = True
    while progress and patched_left:
        progress = False
        patched_support = patched.supports(LIMIT)
        for register in list(patched_left):
            prefix = register[:register.rfind("/") + 1]
            patched_net = patched.cells[register][1]["D"][1][0]
            for released in base_left:
                if released[:released.rfind("/") + 1] != prefix:
                    continue
                rename = dict(renamed)
                rename[f"register:{register}:QN[0]"] = f"register:{released}:QN[0]"
                support = patched_support.get(patched_net)
                base_net = base.cells[released][1]["D"][1][0]
                if support is None or base_support.get(base_net) is None:
                    continue
                mapped = frozenset(rename.get(name, name) for name in support)
                if mapped != base_support[base_net]:
                    continue
                variables = tuple(sorted(mapped))
                if patched.truth_table(patched_net, variables, functions, rename) == \
                        base.truth_table(base_net, variables, functions):
                    renamed[f"register:{register}:QN[0]"] = f"register:{released}:QN[0]"
                    patched_left.remove(register)
                    base_left.remove(released)
                    progress = True
                    break
    for old, new in renamed.items():
        old_name = old.split(":")[1]
        new_name = new.split(":")[1]
        if new_name in patched.cells:
            patched.rename_cell(new_name, new_name + "_patched")
        patched.rename_cell(old_name, new_name)
    print(f"cones.py: {len(renamed)} unnamed registers matched by function, "
          f"{len(patched_left)} left new, {len(base_left)} of the release left")


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def stem(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def read_rules(path):
    """Registers whose function changes, new registers built like a register
    of the layout, the leaves that the new ones take the place of, and nets
    of the layout that take a gate in front of their loads"""
    changed = []
    analogs = []
    leaves = {}
    inserts = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "changed" and len(words) == 2:
            changed.append(words[1])
        elif words[0] == "analog" and len(words) == 3:
            analogs.append((words[1], words[2]))
        elif words[0] == "leaf" and len(words) == 3:
            leaves[words[2]] = words[1]
        elif words[0] == "insert" and len(words) == 3:
            inserts.append((words[1], words[2]))
        else:
            sys.exit(f"{path}:{number}: not a rule: {line.strip()}")
    return changed, analogs, leaves, inserts


def analog_name(register, analogs):
    """The stem of the register of the layout that a new register copies"""
    for new, old in analogs:
        expression = "^" + re.escape(new).replace("\\*", "([0-9]+)") + "$"
        match = re.match(expression, stem(register))
        if match:
            result = old
            for group in match.groups():
                result = result.replace("*", group, 1)
            return result
    return None


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

LIMIT = 20
BUFFER = re.compile(r"^(BUF|HB)[0-9x]")
INVERTER = "INVx1_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release netlist, Yosys JSON")
    parser.add_argument("--patched", required=True, help="patched netlist, Yosys JSON")
    parser.add_argument("--layout-verilog", required=True, help="netlist of the released layout")
    parser.add_argument("--registers", required=True, help="rules: changed, analog, leaf and insert")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="uyuni_rfa")
    parser.add_argument("--patch", required=True, help="ECO patch to write")
    parser.add_argument("--prefix", default="eco")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    base = Netlist(args.base, args.top)
    patched = Netlist(args.patched, args.top)
    layout = set()
    for line in open(args.layout_verilog):
        match = re.match(r"\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", line)
        if match and not line.lstrip().startswith(("module", "input", "output", "wire")):
            layout.add(match.group(1).lstrip("\\"))
    patterns, analogs, leaves, inserts = read_rules(args.registers)
    match_stems(base, patched)
    base_support = base.supports(LIMIT)
    match_unnamed(base, patched, base_support, functions)
    base_signature = base.signatures()
    patched_signature = patched.signatures()
    patched_support = patched.supports(LIMIT)

    # Nets of the layout by structure and by function. A net counts only if
    # its driver is still in the layout, since the flow removes synthesis
    # buffers.
    def layout_net(net):
        source = base.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return ("port", source[1], source[2])
        if source[1] in layout:
            return ("pin", source[1], source[2], source[3])
        return None

    by_structure = {}
    by_support = {}
    for net, text in base_signature.items():
        place = layout_net(net)
        if place is None:
            continue
        by_structure.setdefault(text, place)
        support = base_support.get(net)
        if support:
            by_support.setdefault(support, []).append(net)

    base_tables = {}

    def base_table(net, variables):
        key = (net, variables)
        if key not in base_tables:
            base_tables[key] = base.truth_table(net, variables, functions)
        return base_tables[key]

    def same_function(net):
        """A net of the layout with the function of a patched net or its
        complement, and whether it is the complement"""
        text = patched_signature[net]
        if text in by_structure:
            return by_structure[text], False
        support = patched_support.get(net)
        if not support or support not in by_support:
            return None, False
        variables = tuple(sorted(support))
        table = patched.truth_table(net, variables, functions)
        complement = table ^ ((1 << (1 << len(variables))) - 1)
        inverted = None
        for candidate in by_support[support]:
            candidate_table = base_table(candidate, variables)
            if candidate_table == table:
                return layout_net(candidate), False
            if candidate_table == complement and inverted is None:
                inverted = layout_net(candidate)
        return inverted, inverted is not None

    # New registers, and those whose inputs change. A register whose
    # structure changed keeps its cone where its function can be shown to be
    # the same. Otherwise it must be named in the list, or else its function
    # is left to the equivalence check of the sign-off.
    new_registers = sorted(c for c in patched.cells if patched.sequential(c) and c not in base.cells)
    removed = sorted(c for c in base.cells if base.sequential(c) and c not in patched.cells)
    absent = sorted(c for c in patched.cells if patched.sequential(c) and c in base.cells and c not in layout)
    if removed or absent:
        sys.exit(f"registers removed by the patch {removed[:5]} or missing from the layout {absent[:5]}")
    base_endpoints = base.endpoints(base_signature)
    patched_endpoints = patched.endpoints(patched_signature)
    changed = []
    unproved = []
    differing = []
    for key, text in sorted(patched_endpoints.items()):
        cell_name, pin, index = key
        if cell_name in new_registers or base_endpoints.get(key) == text:
            continue
        if cell_name == "port":
            sys.exit(f"output port {pin}[{index}] changes")
        listed = any(fnmatch.fnmatchcase(cell_name, p) for p in patterns)
        patched_net = patched.cells[cell_name][1][pin][1][index]
        base_net = base.cells[cell_name][1][pin][1][index]
        compared = None
        if not isinstance(patched_net, str) and not isinstance(base_net, str):
            support = patched_support.get(patched_net)
            if support is not None and support == base_support.get(base_net):
                variables = tuple(sorted(support))
                compared = patched.truth_table(patched_net, variables, functions) == \
                    base.truth_table(base_net, variables, functions)
            elif support is not None and base_support.get(base_net) is not None:
                compared = False
        if compared:
            continue
        if listed:
            changed.append(key)
        elif compared is False:
            differing.append(key)
        elif compared is None:
            unproved.append(key)

    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(key[0], pattern) for key in changed):
            sys.exit(f"no register of '{pattern}' changes function")

    # Registers whose new function comes from a net of the layout that takes
    # a gate in front of its loads keep their cones. Synthesis may form such
    # a register's input anew rather than from the kept net, and then it
    # stays with those left to the equivalence check.
    inserted = {}
    for new, old in inserts:
        expression = "^" + re.escape(new).replace("\\*", "([0-9]+)") + "$"
        for name in sorted(patched.by_name):
            match = re.match(expression, name)
            if not match:
                continue
            old_name = old.replace("*", match.group(1))
            if old_name not in patched.by_name:
                sys.exit(f"insert rule: no net {old_name} in the patched netlist")
            new_net_id = patched.by_name[name]
            old_net_id = patched.by_name[old_name]
            if new_net_id == old_net_id:
                continue
            readers = {load[0] for load in patched.loads.get(old_net_id, [])}
            inserted[new_net_id] = (old_net_id, readers)
    if inserts and not inserted:
        sys.exit("the insert rules match no net that changes")
    reaches = {}

    def reaches_inserted(net):
        if isinstance(net, str):
            return False
        if net in inserted:
            return True
        if net not in reaches:
            reaches[net] = False
            if patched.leaf(net) is None:
                reaches[net] = any(reaches_inserted(n) for n in patched.gate_inputs(net))
        return reaches[net]

    def endpoint_net(key):
        return patched.cells[key[0]][1][key[1]][1][key[2]]

    by_insertion = [key for key in unproved + differing + changed if reaches_inserted(endpoint_net(key))]
    unproved = [key for key in unproved if key not in by_insertion]
    changed = [key for key in changed if key not in by_insertion]
    differing = [key for key in differing if key not in by_insertion]
    if differing:
        sys.exit(f"{differing[0][0]} {differing[0][1]} changes function but is not listed "
                 f"({len(differing)} such inputs)")

    # Cones, cut at every net whose function the layout already has
    cells = {}
    nets = {}
    inverters = {}

    def new_net(net):
        if net not in nets:
            nets[net] = f"{args.prefix}_net{len(nets) + 1}"
        return nets[net]

    def reference(net):
        if isinstance(net, str):
            sys.exit(f"a constant ({net}) feeds the new logic: tie cells are not handled")
        source = patched.driver.get(net)
        if source is not None and source[0] == "cell" and source[1] in new_registers:
            return ("net", new_net(net))

        # Synthesis buffers are left out, and the ECO's repair buffers what
        # needs it
        if source is not None and source[0] == "cell" and BUFFER.match(patched.cells[source[1]][0]):
            return reference(patched.cells[source[1]][1]["A"][1][0])

        place, inverted = same_function(net)
        if place is not None and not inverted:
            return place
        if place is not None:
            key = tuple(place)
            if key not in inverters:
                cell_name = source[1] if source and source[0] == "cell" else place[1]
                slash = cell_name.rfind("/")
                name = f"{cell_name[:slash + 1]}{args.prefix}_inverter{len(inverters) + 1}"
                output = f"{args.prefix}_inverted{len(inverters) + 1}"
                inverters[key] = output
                cells[name] = {"name": name, "master": INVERTER, "pins": {"A": place, "Y": ("net", output)}}
            return ("net", inverters[key])
        if source is None or source[0] == "port" or patched.sequential(source[1]):
            sys.exit(f"net {patched.names[net]} has no counterpart in the layout")
        if net not in nets:
            new_net(net)
            copy_cell(source[1])
        return ("net", nets[net])

    def copy_cell(cell_name):
        if cell_name in cells:
            return
        cell_type, pins = patched.cells[cell_name]
        slash = cell_name.rfind("/")
        entry = {"name": f"{cell_name[:slash + 1]}{args.prefix}{cell_name[slash + 1:]}", "master": cell_type, "pins": {}}
        cells[cell_name] = entry
        for pin, (direction, pin_nets) in sorted(pins.items()):
            if direction == "output":
                entry["pins"][pin] = ("net", new_net(pin_nets[0]))
        for pin, (direction, pin_nets) in sorted(pins.items()):
            if direction == "input":
                entry["pins"][pin] = reference(pin_nets[0])

    # A new register takes the clock leaf of the register of the layout that
    # shares the longest part of its name and has the same clock
    def clock_sibling(register):
        clock = patched_signature[patched.cells[register][1]["CLK"][1][0]]
        best = None
        for name, (cell_type, pins) in base.cells.items():
            if name not in layout or "CLK" not in pins or not base.sequential(name):
                continue
            if base_signature.get(pins["CLK"][1][0]) != clock:
                continue
            shared = next((i for i, (a, b) in enumerate(zip(name, register)) if a != b), min(len(name), len(register)))
            if best is None or shared > best[0]:
                best = (shared, name)
        if best is None:
            sys.exit(f"no register of the layout shares the clock of {register}")
        return best[1]

    # A new register with an analog takes a copy of the layout's cone of that
    # register, in which the analog's leaves become the new registers'
    base_registers = {stem(c): c for c in base.cells if base.sequential(c)}
    analog_of = {}
    for register in new_registers:
        name = analog_name(register, analogs)
        if name is None:
            continue
        if name not in base_registers or base_registers[name] not in layout:
            sys.exit(f"{register}: its analog {name} is not in the layout")
        analog_of[register] = base_registers[name]
    mapped = {}
    for register, analog in analog_of.items():
        mapped[f"register:{analog}:QN[0]"] = register
    for old, new in leaves.items():
        old_name = base_registers.get(old)
        new_name = next((c for c in new_registers if stem(c) == new), None)
        if old_name is None or new_name is None:
            sys.exit(f"leaf rule {new} {old} names no register")
        mapped[f"register:{old_name}:QN[0]"] = new_name
    depends = {}

    def depends_on_mapped(net):
        if isinstance(net, str):
            return False
        if net in depends:
            return depends[net]
        name = base.leaf(net)
        if name is not None:
            depends[net] = name in mapped
        else:
            depends[net] = any(depends_on_mapped(n) for n in base.gate_inputs(net))
        return depends[net]

    def layout_reference(net):
        place = layout_net(net)
        if place is not None:
            return place
        source = base.driver.get(net)
        if source and source[0] == "cell" and BUFFER.match(base.cells[source[1]][0]):
            return layout_reference(base.cells[source[1]][1]["A"][1][0])
        sys.exit(f"net {base.names[net]} of the release is not in the layout")

    clones = {}

    def clone(net):
        if not depends_on_mapped(net):
            return layout_reference(net)
        if net in clones:
            return clones[net]
        name = base.leaf(net)
        if name is not None:
            register = mapped[name]
            return ("net", new_net(patched.cells[register][1]["QN"][1][0]))
        _, cell_name, pin, _ = base.driver[net]
        cell_type, pins = base.cells[cell_name]
        if BUFFER.match(cell_type):
            clones[net] = clone(pins["A"][1][0])
            return clones[net]
        slash = cell_name.rfind("/")
        number = len(clones) + 1
        entry = {"name": f"{cell_name[:slash + 1]}{args.prefix}_copy{number}", "master": cell_type, "pins": {}}
        cells[("copy", cell_name)] = entry
        for output_pin, (direction, pin_nets) in sorted(pins.items()):
            if direction == "output":
                entry["pins"][output_pin] = ("net", f"{args.prefix}_copy_net{number}_{output_pin}")
        clones[net] = entry["pins"][pin]
        for input_pin, (direction, pin_nets) in sorted(pins.items()):
            if direction == "input":
                entry["pins"][input_pin] = clone(pin_nets[0])
        return clones[net]

    # Each copy is checked against the patched synthesis where the cone is
    # small enough, and the rest is left to the equivalence check
    unmapped = {f"register:{new}:QN[0]": old for old, new in mapped.items()}
    analog_checked = 0
    for register, analog in sorted(analog_of.items()):
        patched_net = patched.cells[register][1]["D"][1][0]
        base_net = base.cells[analog][1]["D"][1][0]
        support = patched_support.get(patched_net)
        if support is None or base_support.get(base_net) is None:
            continue
        renamed = frozenset(unmapped.get(name, name) for name in support)
        if renamed != base_support[base_net]:
            sys.exit(f"{register} reads other leaves than its analog {analog}")
        variables = tuple(sorted(renamed))
        if patched.truth_table(patched_net, variables, functions, unmapped) != \
                base.truth_table(base_net, variables, functions):
            sys.exit(f"{register} differs in function from its analog {analog}")
        analog_checked += 1

    registers = {}
    for register in new_registers:
        cell_type, pins = patched.cells[register]
        sibling = analog_of.get(register) or clock_sibling(register)
        entry = {"master": cell_type, "pins": {}, "sibling": sibling}
        registers[register] = entry
        for pin, (direction, pin_nets) in sorted(pins.items()):
            if direction == "output":
                entry["pins"][pin] = ("net", new_net(pin_nets[0]))
    for register in new_registers:
        entry = registers[register]
        for pin, (direction, pin_nets) in sorted(patched.cells[register][1].items()):
            if direction != "input":
                continue
            if pin == "CLK":
                entry["pins"][pin] = ("clock", entry["sibling"])
            elif register in analog_of and pin == "D":
                entry["pins"][pin] = clone(base.cells[analog_of[register]][1]["D"][1][0])
            else:
                entry["pins"][pin] = reference(pin_nets[0])

    # The inserted gates, cut at the net of the layout whose loads they take
    moves = []
    for new_net_id, (old_net_id, readers) in sorted(inserted.items()):
        place, inverted = same_function(old_net_id)
        if place is None or inverted:
            sys.exit(f"net {patched.names[old_net_id]} is not in the layout")
        target = reference(new_net_id)
        if target != place:
            moves.append((place, target))

    reconnect = []
    for cell_name, pin, index in changed:
        net = patched.cells[cell_name][1][pin][1][index]
        reconnect.append((cell_name, pin, reference(net)))

    # ------------------------------------------------------------------------
    # Tcl lists
    # ------------------------------------------------------------------------

    # The layout keeps the brackets of a name escaped
    def escape(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def tcl(ref):
        parts = list(ref)
        if parts[0] in ("pin", "clock"):
            parts[1] = escape(parts[1])
        return "{" + " ".join("{" + str(part) + "}" for part in parts) + "}"

    used = set()
    for entry in list(registers.values()) + list(cells.values()):
        used.update(ref[1] for ref in entry["pins"].values() if ref[0] == "net")
    used.update(ref[1] for _, _, ref in reconnect if ref[0] == "net")
    used.update(ref[1] for _, ref in moves if ref[0] == "net")
    with open(args.patch, "w") as out:
        out.write("# Generated by flow/eco/cones.py from the released and the patched netlist\n")
        for net_name in sorted(used, key=lambda n: (len(n), n)):
            out.write(f"net {net_name}\n")
        for register, entry in sorted(registers.items()):
            pins = " ".join(f"{pin} {tcl(ref)}" for pin, ref in sorted(entry["pins"].items()))
            out.write(f"register {{{escape(register)}}} {entry['master']} {{{pins}}}\n")
        for entry in sorted(cells.values(), key=lambda e: e["name"]):
            pins = " ".join(f"{pin} {tcl(ref)}" for pin, ref in sorted(entry["pins"].items()))
            out.write(f"gate {{{escape(entry['name'])}}} {entry['master']} {{{pins}}}\n")
        for cell_name, pin, ref in reconnect:
            out.write(f"reconnect {{{escape(cell_name)}}} {pin} {tcl(ref)}\n")
        for place, ref in moves:
            out.write(f"move_loads {tcl(place)} {tcl(ref)}\n")

    print(f"cones.py: {len(new_registers)} new registers, {len(changed)} changed register inputs, "
          f"{len(cells)} gates copied, {len(used)} new nets")
    print(f"cones.py: {len(analog_of)} new registers built as a register of the layout, "
          f"{analog_checked} of them shown equal to the patched synthesis, {len(clones)} nets copied for them")
    print(f"cones.py: {len(moves)} nets of the layout take a new gate in front of their loads")
    print(f"cones.py: {len(unproved)} register inputs changed structure with cones of more than {LIMIT} leaves, "
          "left to the equivalence check")
    for key in unproved:
        print("  unproved", *key)


if __name__ == "__main__":
    main()
