#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import subprocess
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.M)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].rstrip()
    return name


# LIBERTY

def read_liberty(path):
    """Pin directions of each cell, and whether it holds state."""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*{', text, re.M):
        name = match.group(1)
        depth = 0
        index = match.end() - 1
        while True:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        body = text[match.end():index]
        pins = {}
        functions = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*{(.*?)direction\s*:\s*"?(\w+)"?', body, re.S):
            pins[pin.group(1)] = pin.group(3)
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*{[^{}]*?\bfunction\s*:\s*"([^"]+)"', body, re.S):
            functions[pin.group(1)] = pin.group(2)
        state = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        cells[name] = {"pins": pins, "functions": functions, "state": state,
                       "start": match.start(), "end": index + 1}
    return cells, text


def spare_liberty(text, cells, keep, path):
    """A copy of the library that holds only the spare mix, for mapping."""
    first = min(cell["start"] for cell in cells.values())
    last = max(cell["end"] for cell in cells.values())
    parts = [text[:first]]
    for name in keep:
        cell = cells[name]
        parts.append(text[cell["start"]:cell["end"]])
        parts.append("\n")
    parts.append(text[last:])
    with open(path, "w") as handle:
        handle.write("".join(parts))


# NETLIST

class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        self.ports = {}
        for match in PORT.finditer(text):
            direction, high, low, name = match.groups()
            name = clean(name)
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports["%s[%d]" % (name, bit)] = direction
        self.instances = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), clean(match.group(2)), match.group(3)
            pins = {pin: clean(net) for pin, net in PIN.findall(body) if net}
            self.instances[name] = (master, pins)
            known = cells.get(master)
            for pin, net in pins.items():
                direction = known["pins"].get(pin) if known else None
                if direction == "output" or (known is None and pin.startswith(("dout", "Q"))):
                    self.driver[net] = (name, pin)
        self.alias = {clean(left): clean(right) for left, right in ASSIGN.findall(text)}
        self.cells = cells

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def leaf(self, net):
        """The shared name of a cone input, or None for a gate to follow."""
        net = self.resolve(net)
        if net in ("1'b0", "1'h0"):
            return "const:0"
        if net in ("1'b1", "1'h1"):
            return "const:1"
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.instances[name][0]
            cell = self.cells.get(master)
            if cell is None or cell["state"]:
                return "pin:%s:%s" % (name, pin)
            if master.startswith("sky130_fd_sc_hd__conb"):
                return "const:%d" % (pin == "HI")
            return None
        if self.ports.get(net) == "input":
            return "port:%s" % net
        raise SystemExit("metal patch: net %s has no driver" % net)

    def cone(self, net):
        """Gates behind a net, up to the shared signals, in input order."""
        gates = []
        seen = set()
        stack = [self.resolve(net)]
        while stack:
            current = stack.pop()
            if current in seen or self.leaf(current) is not None:
                continue
            seen.add(current)
            name, _ = self.driver[current]
            gates.append(name)
            master, pins = self.instances[name]
            for pin, input_net in pins.items():
                if self.cells[master]["pins"].get(pin) == "input":
                    stack.append(self.resolve(input_net))
        return gates


# MITER

def write_miter(path, netlists, point_net, output_name):
    """delta = the released cone XOR the patched cone, in kit cells."""
    leaves = {}
    lines = []
    roots = []
    for prefix, netlist in zip(("old", "new"), netlists):
        root = netlist.resolve(point_net[prefix])
        def wire(net):
            net = netlist.resolve(net)
            shared = netlist.leaf(net)
            if shared is None:
                return "%s_%s" % (prefix, re.sub(r"\W", "_", net))
            if shared.startswith("const:"):
                return "1'b" + shared[-1]
            return leaves.setdefault(shared, "leaf_%d" % len(leaves))
        roots.append(wire(root))
        for index, name in enumerate(netlist.cone(root)):
            master, pins = netlist.instances[name]
            connections = ", ".join(".%s(%s)" % (pin, wire(net)) for pin, net in sorted(pins.items())
                                    if netlist.cells[master]["pins"].get(pin) in ("input", "output"))
            lines.append("  %s %s_g%d (%s);" % (master, prefix, index, connections))
    internal = sorted({token for line in lines for token in re.findall(r"\b(?:old|new)_\w+", line)
                       if not re.match(r"(?:old|new)_g\d+$", token)})
    with open(path, "w") as handle:
        handle.write("module delta (%s, %s);\n" % (", ".join(sorted(leaves.values())), output_name))
        for name in sorted(leaves.values()):
            handle.write("  input %s;\n" % name)
        handle.write("  output %s;\n" % output_name)
        for name in internal:
            handle.write("  wire %s;\n" % name)
        handle.write("\n".join(lines) + "\n")
        handle.write("  assign %s = %s ^ %s;\n" % (output_name, roots[0], roots[1]))
        handle.write("endmodule\n")
    return {wire_name: shared for shared, wire_name in leaves.items()}


def map_delta(miter, liberty, spares, work, yosys, top="delta"):
    mapped = os.path.join(work, "delta_mapped.v")
    script = os.path.join(work, "delta.ys")
    with open(script, "w") as handle:
        handle.write("read_liberty -ignore_miss_func %s\n" % liberty)
        handle.write("read_verilog %s\n" % miter)
        handle.write("hierarchy -top %s\nflatten\nsimplemap\nopt -full\nopt_clean -purge\n" % top)
        handle.write("abc -liberty %s -script +strash;fraig;dc2;fraig;collapse;strash;dc2;fraig;dc2;map\n" % spares)
        handle.write("opt_clean -purge\nstat -liberty %s\nwrite_verilog -noattr %s\n" % (spares, mapped))
    log = os.path.join(work, "delta.log")
    with open(log, "w") as handle:
        status = subprocess.call([yosys, "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT)
    if status:
        raise SystemExit("metal patch: mapping failed, see %s" % log)
    return mapped


def read_mapped(path, cells):
    text = open(path).read()
    gates = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        gates.append((master, name, pins))
    assigns = {clean(left): clean(right) for left, right in ASSIGN.findall(text)}
    return gates, assigns


# DECOMPOSITION
# A difference whose inputs lie in two places far apart is split, where it
# can be, into an AND or an OR of two parts, one over each place, so that a
# single patch net crosses between them. The test is exact, over the truth
# table of the mapped difference.

FUNCTIONS = {
    "inv": (("A",), lambda m, p: m ^ p["A"]),
    "buf": (("A",), lambda m, p: p["A"]),
    "nand2": (("A", "B"), lambda m, p: m ^ (p["A"] & p["B"])),
    "nor2": (("A", "B"), lambda m, p: m ^ (p["A"] | p["B"])),
    "and2": (("A", "B"), lambda m, p: p["A"] & p["B"]),
    "or2": (("A", "B"), lambda m, p: p["A"] | p["B"]),
    "xor2": (("A", "B"), lambda m, p: p["A"] ^ p["B"]),
    "xnor2": (("A", "B"), lambda m, p: m ^ p["A"] ^ p["B"]),
    "mux2": (("A0", "A1", "S"), lambda m, p: (p["S"] & p["A1"]) | ((m ^ p["S"]) & p["A0"])),
    "a21oi": (("A1", "A2", "B1"), lambda m, p: m ^ ((p["A1"] & p["A2"]) | p["B1"])),
    "o21ai": (("A1", "A2", "B1"), lambda m, p: m ^ ((p["A1"] | p["A2"]) & p["B1"])),
}


def function_of(master):
    name = master.split("__")[-1]
    return FUNCTIONS[name.rsplit("_", 1)[0]]


def truth_table(gates, assigns, inputs):
    """Truth table of the net delta over the inputs, as one integer."""
    size = 1 << len(inputs)
    mask = (1 << size) - 1
    values = {"1'b0": 0, "1'h0": 0, "1'b1": mask, "1'h1": mask}
    for index, name in enumerate(inputs):
        period = 1 << index
        block = ((1 << period) - 1) << period
        values[name] = block * (mask // ((1 << (2 * period)) - 1)) if 2 * period <= size else block
    pending = list(gates)
    while pending:
        waiting = []
        for master, name, pins in pending:
            order, function = function_of(master)
            nets = {pin: assigns.get(pins[pin], pins[pin]) for pin in order}
            if all(net in values for net in nets.values()):
                output = [net for pin, net in pins.items() if pin not in order][0]
                values[output] = function(mask, {pin: values[net] for pin, net in nets.items()})
            else:
                waiting.append((master, name, pins))
        if len(waiting) == len(pending):
            raise SystemExit("metal patch: the mapped difference has a loop or an undriven net")
        pending = waiting
    return values[assigns.get("delta", "delta")], mask


def exists(table, variables, count):
    for index in variables:
        period = 1 << index
        size = 1 << count
        block = ((1 << period) - 1) << period
        high = block * (((1 << size) - 1) // ((1 << (2 * period)) - 1))
        low_part = table & ~high
        high_part = (table & high) >> period
        merged = low_part | high_part
        table = merged | (merged << period)
    return table


def split_places(leaf_names, places, reach):
    """Groups of inputs, by single linkage within reach (Manhattan)."""
    def place(name):
        return places.get(name.rpartition(":")[0]) if name.startswith("pin:") else None

    groups = []
    for name in leaf_names:
        point = place(name)
        joined = [group for group in groups if point is not None and any(
            place(other) is not None and abs(point[0] - place(other)[0]) + abs(point[1] - place(other)[1]) <= reach
            for other in group)]
        merged = [name] + [member for group in joined for member in group]
        groups = [group for group in groups if group not in joined] + [merged]
    return groups


def decompose(gates, assigns, inputs, leaves, places, reach, limit=24):
    """(kind, part_a_inputs, constants_a, part_b_inputs, constants_b) or None."""
    if len(inputs) > limit:
        return None
    groups = split_places([leaves[name] for name in inputs], places, reach)
    if len(groups) < 2:
        return None
    table, mask = truth_table(gates, assigns, inputs)
    position = {leaves[name]: index for index, name in enumerate(inputs)}
    count = len(inputs)
    for group in sorted(groups, key=len):
        first = sorted(position[name] for name in group)
        second = [index for index in range(count) if index not in first]
        for kind, target in (("and", table), ("or", mask ^ table)):
            if target == 0 or target == mask:
                continue
            part_a = exists(target, second, count)
            part_b = exists(target, first, count)
            if part_a & part_b == target:
                minterm = (target & -target).bit_length() - 1
                fixed = {index: (minterm >> index) & 1 for index in range(count)}
                return (kind, [inputs[index] for index in first], {inputs[index]: fixed[index] for index in second},
                        [inputs[index] for index in second], {inputs[index]: fixed[index] for index in first})
    return None


def read_places(path):
    """Placed origin of every component of a DEF, by its netlist name, in DEF units,
    with the names of its nets and the masters of its components."""
    places = {}
    nets = set()
    held = set()
    masters = {}
    pins = {}
    loads = {}
    wiring = True
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "NETS" and line.startswith("    - "):
                net = line.split()[1].replace("\\[", "[").replace("\\]", "]")
                nets.add(net)
                wiring = False
            if section == "NETS" and not wiring:
                if "+ " in line:
                    wiring = True
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line.split("+ ")[0]):
                    instance = instance.replace("\\[", "[").replace("\\]", "]")
                    pins[(instance, pin)] = net
                    loads.setdefault(net, []).append((instance, pin))
            if section == "NETS" and re.search(r"\b(met4|met5|M3M4_\w+|M4M5_\w+)\b", line):
                held.add(net)
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\[", "[").replace("\\]", "]")
                    places["pin:%s" % name] = (int(match.group(3)), int(match.group(4)))
                    masters[name] = match.group(2)
    places["nets"] = nets
    places["held"] = held
    places["masters"] = masters
    places["pins"] = pins
    places["loads"] = loads
    return places


# REUSE
# A part of the difference may already exist in the layout as a net of the
# released netlist, such as the decode of a register address. Nets behind the
# part's inputs alone are evaluated on the part's truth table, and a net
# that gives the part or its complement, or a few nets and inputs whose AND
# give it, are taken instead of new gates. A net is tapped where its driver
# has a drive of 2 or more, at itself or at the output of a buffer that it
# feeds, because the tap adds the wire to a cluster to that driver, and one
# of drive 1 broke the slew limit (run R61). A net wired on met4 or met5 is
# not tapped either, because a tapped net is routed again whole on met1 to
# met3 (run R61).

def liberty_function(text):
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    return compile(expression, "<function>", "eval")


def strength(master):
    """Drive strength of a kit cell from its name, 0 where it has none."""
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else 0


def taps(net, driver, places):
    """Nets of the layout that carry a released net's value and may take a
    tap: the net itself, or the output of a buffer up to three levels behind
    it, where the driver has a drive of 2 or more and no wire on met4 or met5."""
    found = []
    if strength(places["masters"].get(driver, "")) >= 2 and net not in places["held"]:
        found.append((net, driver, None))
    frontier = [net]
    for _ in range(3):
        following = []
        for current in frontier:
            for instance, pin in places["loads"].get(current, []):
                master = places["masters"].get(instance, "")
                if pin == "A" and re.search(r"__(buf|clkbuf)_\d+$", master):
                    output = places["pins"].get((instance, "X"))
                    if not output:
                        continue
                    following.append(output)
                    if strength(master) >= 2 and output not in places["held"]:
                        found.append((output, instance, "X"))
        frontier = following
    return found


def reuse(netlist, inputs, table, mask, leaves, places, depth=12):
    """(kind, net, driver, pin, input) for a net of the released netlist, or None."""
    variable = {}
    for index, name in enumerate(inputs):
        kind, _, rest = leaves[name].partition(":")
        if kind != "pin":
            return None
        instance, _, pin = rest.rpartition(":")
        variable[netlist.resolve(netlist.instances[instance][1][pin])] = index
    size = 1 << len(inputs)
    patterns = {}
    for net, index in variable.items():
        period = 1 << index
        block = ((1 << period) - 1) << period
        patterns[net] = block * (mask // ((1 << (2 * period)) - 1)) if 2 * period <= size else block

    loads = collections.defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells.get(master)
        if cell is None or cell["state"]:
            continue
        for pin, net in pins.items():
            if cell["pins"].get(pin) == "input":
                loads[netlist.resolve(net)].append(name)

    values = dict(patterns)
    def value(net, trail=0):
        net = netlist.resolve(net)
        if net in values:
            return values[net]
        if trail > 40 or net not in netlist.driver:
            values[net] = None
            return None
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        cell = netlist.cells.get(master)
        if cell is None or cell["state"] or pin not in cell["functions"]:
            values[net] = None
            return None
        arguments = {}
        for input_pin, input_net in pins.items():
            if cell["pins"].get(input_pin) == "input":
                result = value(input_net, trail + 1)
                if result is None:
                    values[net] = None
                    return None
                arguments[input_pin] = result
        values[net] = eval(liberty_function(cell["functions"][pin]), {}, arguments) & mask
        return values[net]

    found = []
    frontier = list(variable)
    seen = set(frontier)
    for _ in range(depth):
        following = []
        for net in frontier:
            for name in loads.get(net, []):
                master, pins = netlist.instances[name]
                for pin, output in pins.items():
                    if netlist.cells[master]["pins"].get(pin) == "output":
                        output = netlist.resolve(output)
                        if output not in seen:
                            seen.add(output)
                            following.append(output)
                            if value(output) is not None and output in places["nets"] and \
                                    taps(output, netlist.driver[output][0], places):
                                found.append(output)
        frontier = following
    for net in found:
        candidate = values[net]
        if candidate == table:
            return ("same",) + tap_term(net)[1:] + (None,)
        if candidate == mask ^ table:
            return ("inverse",) + tap_term(net)[1:] + (None,)
    # AND cover: existing nets and input terms that all hold wherever the
    # part does, taken greedily until their AND is the part.
    def tap_term(net):
        tap, driver, pin = taps(net, netlist.driver[net][0], places)[0]
        return ("wire", tap, driver, pin or netlist.driver[net][1])

    terms = [(values[net], tap_term(net)) for net in found
             if table & ~values[net] & mask == 0 and values[net] != mask]
    for other, pattern in patterns.items():
        index = variable[other]
        if table & ~pattern & mask == 0:
            terms.append((pattern, ("input", inputs[index], True)))
        if table & pattern == 0:
            terms.append((mask ^ pattern, ("input", inputs[index], False)))
    current = mask
    chosen = []
    while current != table:
        best = min(terms, key=lambda term: ((current & term[0]).bit_count(), term[1][0] != "wire"), default=None)
        if best is None or current & best[0] == current:
            return None
        current &= best[0]
        chosen.append(best[1])
    return ("cover", chosen)


# CLUSTER CAPACITY
# A cluster takes at most about nine gates of a part, eight of them NAND or
# NOR (two of each, the AOI and OAI with a tie, and the AND, OR or mux behind
# an inverter), and three inverters (the inverter, the XOR and the mux with
# ties). The ECO makes the exact test. A part that needs more is split,
# where it is exactly the AND or OR of two halves of its inputs, each half
# mapped on its own, so that each goes to one cluster and one net joins them.

def fits_cluster(gates):
    kinds = collections.Counter(re.sub(r"_\d+$", "", master.split("__")[-1]) for master, _, _ in gates)
    return len(gates) <= 9 and kinds["nand2"] + kinds["nor2"] <= 8 and kinds["inv"] <= 3


def capacity_split(source, top, ports, gates, assigns, tag, context, depth=0, output="delta"):
    """[(group, gates)] and assigns for a part, split until each group fits a cluster."""
    if fits_cluster(gates) or depth >= 3 or len(ports) < 2:
        return [(tag, gates)], assigns
    cells, liberty, spares_lib, work, yosys, places, leaves, prefix = context
    table, mask = truth_table(gates, dict(assigns, delta=assigns.get(output, output)), ports)
    def where(name):
        point = places.get(leaves[name].rpartition(":")[0]) if leaves[name].startswith("pin:") else None
        return (point[0] + point[1]) if point else 0
    order = sorted(range(len(ports)), key=lambda index: where(ports[index]))
    count = len(ports)
    first = sorted(order[:count // 2])
    second = sorted(order[count // 2:])
    for kind, target in (("and", table), ("or", mask ^ table)):
        if target in (0, mask):
            continue
        if exists(target, second, count) & exists(target, first, count) != target:
            continue
        minterm = (target & -target).bit_length() - 1
        groups = []
        joined = dict()
        outputs = []
        for half, other in (("a", second), ("b", first)):
            subtag = tag + half
            fixed = {ports[index]: (minterm >> index) & 1 for index in other}
            sub_ports = [name for name in ports if name not in fixed]
            module = "sub%d%s" % (depth, half)
            wrapper = os.path.join(work, "split_%s.v" % subtag)
            with open(wrapper, "w") as handle:
                handle.write("module %s (%s, delta);\n" % (module, ", ".join(sub_ports)))
                for name in sub_ports:
                    handle.write("  input %s;\n" % name)
                handle.write("  output delta;\n  %s whole (%s, .delta(delta));\nendmodule\n" % (top, ", ".join(
                    ".%s(%s)" % (name, "1'b%d" % fixed[name] if name in fixed else name) for name in ports)))
            mapped = map_delta(source + " " + wrapper, liberty, spares_lib, work, yosys, top=module)
            target_file = os.path.join(work, "split_%s_mapped.v" % subtag)
            os.rename(mapped, target_file)
            sub_gates, sub_assigns = read_mapped(target_file, cells)
            def rename(net):
                if net in leaves or net.startswith("1'"):
                    return net
                return "delta_" + subtag if net == "delta" else "%s_%s" % (subtag, net)
            sub_gates = [(master, subtag + name, {pin: rename(net) for pin, net in pins.items()})
                         for master, name, pins in sub_gates]
            sub_assigns = {rename(left): rename(right) for left, right in sub_assigns.items()}
            inner, inner_assigns = capacity_split(target_file, module, sub_ports, sub_gates, sub_assigns,
                                                  subtag, context, depth + 1, "delta_" + subtag)
            groups.extend(inner)
            joined.update(inner_assigns)
            outputs.append("delta_" + subtag)
        combine = prefix + ("and2_1" if kind == "and" else "or2_1")
        groups[0] = (groups[0][0], groups[0][1] + [(combine, tag + "join",
                                                     {"A": outputs[0], "B": outputs[1], "X": output})])
        print("metal patch: part %s of %d gates split into the %s of %d and %d inputs" % (
            tag, len(gates), kind.upper(), len(second), len(first)))
        return groups, joined
    return [(tag, gates)], assigns


# PATCH

def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Builds the spare-cell patch of a metal-only revision.")
    parser.add_argument("--original", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--report", required=True, help="the equivalence report of the two netlists")
    parser.add_argument("--spares", required=True, help="cell names of the spare mix")
    parser.add_argument("--rectifier", default="xor2_1")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--def", dest="layout", required=True, help="the released layout, for the inputs' places")
    parser.add_argument("--place-reach", type=float, default=370.0,
                        help="inputs within this Manhattan distance in um are one place")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    cells, text = read_liberty(arguments.liberty)
    prefix = "sky130_fd_sc_hd__"
    spare_cells = [prefix + name for name in arguments.spares.split()]
    spares_lib = os.path.join(arguments.work, "spares.lib")
    spare_liberty(text, cells, spare_cells, spares_lib)

    report = json.load(open(arguments.report))
    if report.get("verdict") == "EQUIVALENT":
        raise SystemExit("metal patch: the netlists are equivalent, there is nothing to patch")
    comparison = report.get("comparison", {})
    if comparison.get("differences_truncated"):
        raise SystemExit("metal patch: the list of differences is cut short")
    points = [difference["golden"] for difference in comparison.get("differences", [])]
    if not points:
        raise SystemExit("metal patch: the report names no difference")

    places = read_places(arguments.layout)
    original = Netlist(arguments.original, cells)
    patched = Netlist(arguments.patched, cells)
    plan = []
    summary = []
    gate_groups = {}
    for number, point in enumerate(points):
        register, _, kind = point.rpartition(":")
        if kind != "data" or register not in original.instances or register not in patched.instances:
            raise SystemExit("metal patch: %s is not the data pin of a register in both netlists" % point)
        nets = {"old": original.instances[register][1]["D"], "new": patched.instances[register][1]["D"]}
        miter = os.path.join(arguments.work, "delta_%d.v" % number)
        leaves = write_miter(miter, (original, patched), nets, "delta")
        mapped = map_delta(miter, arguments.liberty, spares_lib, arguments.work, arguments.yosys)
        os.rename(mapped, os.path.join(arguments.work, "delta_%d_mapped.v" % number))
        mapped = os.path.join(arguments.work, "delta_%d_mapped.v" % number)
        gates, assigns = read_mapped(mapped, cells)
        used = {net for _, _, pins in gates for net in pins.values()} | set(assigns.values())
        inputs = sorted((name for name in leaves if name in used), key=lambda name: int(name.split("_")[1]))
        split = decompose(gates, assigns, inputs, leaves, places, arguments.place_reach * 1000)
        if split:
            kind, inputs_a, fixed_a, inputs_b, fixed_b = split
            parts = []
            for tag, fixed in (("a", fixed_a), ("b", fixed_b)):
                wrapper = os.path.join(arguments.work, "delta_%d%s.v" % (number, tag))
                with open(wrapper, "w") as handle:
                    ports = [name for name in inputs if name not in fixed]
                    handle.write("module part (%s, delta);\n" % ", ".join(ports))
                    for name in ports:
                        handle.write("  input %s;\n" % name)
                    handle.write("  output delta;\n  delta whole (%s, .delta(delta));\nendmodule\n" % ", ".join(
                        ".%s(%s)" % (name, "1'b%d" % fixed[name] if name in fixed else name) for name in inputs))
                part = map_delta(mapped + " " + wrapper, arguments.liberty, spares_lib, arguments.work,
                                 arguments.yosys, top="part")
                os.rename(part, os.path.join(arguments.work, "delta_%d%s_mapped.v" % (number, tag)))
                part_gates, part_assigns = read_mapped(os.path.join(arguments.work, "delta_%d%s_mapped.v" % (number, tag)), cells)
                ports = [name for name in inputs if name not in fixed]
                part_table, part_mask = truth_table(part_gates, part_assigns, ports)
                found = reuse(original, ports, part_table, part_mask, leaves, places)
                reused = False
                if found and found[0] == "cover":
                    # The AND of the cover's terms, mapped onto the spare mix.
                    terms = []
                    for term in found[1]:
                        terms.append(("wire:%s:%s:%s" % term[1:], True) if term[0] == "wire" else (term[1], term[2]))
                    cover = os.path.join(arguments.work, "cover_%d%s.v" % (number, tag))
                    with open(cover, "w") as handle:
                        handle.write("module cover (%s, delta);\n" % ", ".join("t%d" % i for i in range(len(terms))))
                        for index in range(len(terms)):
                            handle.write("  input t%d;\n" % index)
                        handle.write("  output delta;\n  assign delta = %s;\nendmodule\n" % " & ".join(
                            ("t%d" if positive else "~t%d") % index for index, (_, positive) in enumerate(terms)))
                    mapped_cover = map_delta(cover, arguments.liberty, spares_lib, arguments.work, arguments.yosys,
                                             top="cover")
                    cover_gates, cover_assigns = read_mapped(mapped_cover, cells)
                    names = {"t%d" % index: signal for index, (signal, _) in enumerate(terms)}
                    cover_gates = [(master, "cover" + name, {pin: names.get(net, "cover_" + net if net != "delta" else net)
                                                             for pin, net in pins.items()})
                                   for master, name, pins in cover_gates]
                    cover_assigns = {left: names.get(right, right) for left, right in cover_assigns.items()}
                    print("metal patch: %s: part %s is the AND of %d terms, %d of them nets of the layout, in %d gates" % (
                        register, tag, len(terms), sum(term[0] == "wire" for term in found[1]), len(cover_gates)))
                    if len(cover_gates) < len(part_gates):
                        part_gates, part_assigns = cover_gates, cover_assigns
                        reused = True
                elif found:
                    kind_found, net, driver, driver_pin, extra = found
                    existing = "wire:%s:%s:%s" % (net, driver, driver_pin)
                    print("metal patch: %s: part %s is %s net %s of %s/%s" % (register, tag, kind_found, net, driver, driver_pin))
                    if kind_found == "same":
                        part_gates, part_assigns = [], {"delta": existing}
                    else:
                        part_gates, part_assigns = [(prefix + "inv_1", "reuse", {"A": existing, "Y": "delta"})], {}
                    reused = True
                groups = [(tag, part_gates)]
                if not reused:
                    groups, part_assigns = capacity_split(
                        os.path.join(arguments.work, "delta_%d%s_mapped.v" % (number, tag)), "part", ports,
                        part_gates, part_assigns, "", (cells, arguments.liberty, spares_lib, arguments.work,
                                                       arguments.yosys, places, leaves, prefix))
                renamed = []
                for group, group_gates in groups:
                    for master, name, pins in group_gates:
                        renamed.append((master, tag + name, {pin: (net if net in leaves or net.startswith(("1'", "wire:")) else
                                                                   ("%s_%s" % (tag, net) if net != "delta" else "delta_" + tag))
                                                             for pin, net in pins.items()}))
                        gate_groups[tag + name] = "%d%s%s" % (number, tag, group)
                part_assigns = {("delta_" + tag if left == "delta" else "%s_%s" % (tag, left)):
                                (right if right in leaves or right.startswith(("1'", "wire:")) else "%s_%s" % (tag, right))
                                for left, right in part_assigns.items()}
                parts.append((renamed, part_assigns))
            combine = prefix + ("and2_1" if kind == "and" else "or2_1")
            gates = parts[0][0] + parts[1][0] + [(combine, "combine", {"A": "delta_a", "B": "delta_b", "X": "delta"})]
            assigns = dict(parts[0][1])
            assigns.update(parts[1][1])
            print("metal patch: %s: difference split into the %s of %d and %d inputs" % (
                register, kind.upper(), len(inputs_a), len(inputs_b)))
        counts = collections.Counter(master[len(prefix):] for master, _, _ in gates)
        summary.append("%s: %d gates (%s)" % (register, len(gates) + 1,
                                               ", ".join("%s %d" % item for item in sorted(counts.items()))))

        def source(net):
            net = assigns.get(net, net)
            if net.startswith("wire:"):
                _, name, driver, pin = net.split(":", 3)
                return "wire %s %s %s" % (tcl_word(odb_name(name)), tcl_word(odb_name(driver)), pin)
            if net in leaves:
                kind, _, rest = leaves[net].partition(":")
                if kind == "pin":
                    instance, _, pin = rest.rpartition(":")
                    return "pin %s %s" % (tcl_word(odb_name(instance)), pin)
                return "port %s" % tcl_word(odb_name(rest))
            if net in ("1'b0", "1'h0"):
                return "const 0"
            if net in ("1'b1", "1'h1"):
                return "const 1"
            return "gate p%d_%s" % (number, re.sub(r"\W", "_", net))

        # A tapped net is routed again whole, so none may use a held layer.
        for master, name, pins in gates:
            for net in pins.values():
                net = assigns.get(net, net)
                if net in leaves and leaves[net].startswith("pin:"):
                    instance, _, pin = leaves[net][4:].rpartition(":")
                    layout_net = original.resolve(original.instances[instance][1][pin])
                    if layout_net in places["held"]:
                        raise SystemExit("metal patch: the tapped net %s is wired on met4 or met5" % layout_net)

        for master, name, pins in gates:
            connections = []
            output = None
            for pin, net in sorted(pins.items()):
                if cells[master]["pins"].get(pin) == "output":
                    output = "p%d_%s" % (number, re.sub(r"\W", "_", net))
                else:
                    connections.append("%s {%s}" % (pin, source(net)))
            plan.append("gate %s %s {%s} %s" % (output, master, " ".join(connections),
                                                 gate_groups.get(name, "%dtop" % number)))
        delta = source("delta")
        plan.append("rectify %s D %s%s {%s}" % (tcl_word(odb_name(register)), prefix, arguments.rectifier, delta))

    with open(arguments.out, "w") as handle:
        handle.write("# Generated by eco/metal_patch.py from the released and the patched netlist.\n")
        for line in summary:
            handle.write("# %s\n" % line)
        handle.write("set ::metal_patch {\n")
        for line in plan:
            handle.write("  {%s}\n" % line)
        handle.write("}\n")
    for line in summary:
        print("metal patch: " + line)


if __name__ == "__main__":
    sys.exit(main())
