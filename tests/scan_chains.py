#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)

# Cells that pass a scan bit on unchanged or inverted. Repair and hold
# buffers can land on any chain link.
PASS_CELL = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|probe_p|probec_p)_\d+$")
INVERT_CELL = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
AND2_CELL = re.compile(r"__and2_\d+$")
INPUT_PINS = {"A", "B"}
OUTPUT_PINS = {"X", "Y"}


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise SystemExit(f"scan chains: cannot read the netlist at offset {position}")
        position = match.end()
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value, match.start(), match.end()


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}             # instance -> master
        self.pins = {}              # instance -> {pin: (net, start, end)}
        self.loads = defaultdict(list)  # net -> [(instance, pin)]
        self.outputs = set()
        self.alias = {}
        self.parse(list(tokens(text)))

    def net_name(self, items, index):
        kind, value, start, end = items[index]
        if kind == "constant":
            return value, index + 1, start, end
        if kind not in ("word", "escaped"):
            return None, index, start, start
        if items[index + 1][1] == "[" and items[index + 2][0] == "number" and items[index + 3][1] == "]":
            return f"{value}[{items[index + 2][1]}]", index + 4, start, items[index + 3][3]
        return value, index + 1, start, end

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def parse(self, items):
        index = 0
        count = len(items)
        while index < count:
            kind, value, _, _ = items[index]
            if value in ("module", "input", "output", "inout", "wire", "supply0", "supply1"):
                if value == "output":
                    index += 1
                    while items[index][1] != ";":
                        if items[index][1] == "[":
                            while items[index][1] != "]":
                                index += 1
                        elif items[index][0] in ("word", "escaped"):
                            self.outputs.add(items[index][1])
                        index += 1
                while items[index][1] != ";":
                    index += 1
                index += 1
            elif value == "assign":
                left, index, _, _ = self.net_name(items, index + 1)
                right, index, _, _ = self.net_name(items, index + 1)
                self.alias[right] = left
                index += 1
            elif value == "endmodule":
                index += 1
            elif kind in ("word", "escaped"):
                master = value
                instance = items[index + 1][1]
                index += 2
                if items[index][1] != "(":
                    raise SystemExit(f"scan chains: unexpected text after instance {instance}")
                index += 1
                pins = {}
                while items[index][1] != ")":
                    if items[index][1] == ",":
                        index += 1
                        continue
                    pin = items[index + 1][1]
                    index += 3
                    if items[index][1] == "{":
                        depth = 1
                        index += 1
                        while depth:
                            depth += {"{": 1, "}": -1}.get(items[index][1], 0)
                            index += 1
                        index += 1
                        continue
                    net, index, start, end = self.net_name(items, index)
                    if net is not None:
                        pins[pin] = (net, start, end)
                    index += 1
                self.cells[instance] = master
                self.pins[instance] = pins
                index += 2
            else:
                raise SystemExit(f"scan chains: unexpected token {value!r}")

        for instance, pins in self.pins.items():
            for pin, (net, start, end) in pins.items():
                pins[pin] = (self.resolve(net), start, end)
                self.loads[self.resolve(net)].append((instance, pin))

    def net_of(self, instance, pin):
        entry = self.pins[instance].get(pin)
        return entry[0] if entry else None

    def is_scan_flop(self, instance):
        return "SCD" in self.pins[instance] and "CLK" in self.pins[instance]


# Repair can rebuild the scan_en tree from pairs of inverters, so each net
# is followed with its polarity and only the true ones are returned.
def scan_enable_nets(netlist):
    polarity = {netlist.resolve("scan_en"): 0}
    queue = list(polarity)
    while queue:
        net = queue.pop()
        for instance, pin in netlist.loads[net]:
            if pin != "A":
                continue
            master = netlist.cells[instance]
            if PASS_CELL.search(master):
                output, inverted = netlist.net_of(instance, "X"), polarity[net]
            elif INVERT_CELL.search(master):
                output, inverted = netlist.net_of(instance, "Y"), polarity[net] ^ 1
            else:
                continue
            if output and output not in polarity:
                polarity[output] = inverted
                queue.append(output)
    return {net for net, inverted in polarity.items() if not inverted}


def next_links(netlist, net, enable_nets):
    """Every scan input or scan output reached from net through buffers."""
    found = []
    seen = set()
    queue = [(net, 0)]
    while queue:
        net, inverted = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            found.append(("port", int(port.group(1)), inverted))
        for instance, pin in netlist.loads[net]:
            master = netlist.cells[instance]
            if pin == "SCD" and netlist.is_scan_flop(instance):
                found.append(("flop", instance, inverted))
            elif pin in INPUT_PINS and PASS_CELL.search(master):
                queue.append((netlist.net_of(instance, "X"), inverted))
            elif pin in INPUT_PINS and INVERT_CELL.search(master):
                queue.append((netlist.net_of(instance, "Y"), inverted ^ 1))
            elif pin in INPUT_PINS and AND2_CELL.search(master):
                other = netlist.net_of(instance, "B" if pin == "A" else "A")
                if other in enable_nets:
                    queue.append((netlist.net_of(instance, "X"), inverted))
    return found


def trace(netlist, chain_count):
    enable_nets = scan_enable_nets(netlist)
    chains = []
    errors = []
    owner = {}
    for index in range(chain_count):
        flops = []
        inverted = 0
        net = netlist.resolve(f"scan_in[{index}]")
        while True:
            links = next_links(netlist, net, enable_nets)
            if not links:
                errors.append(f"chain {index}: broken after {len(flops)} flops"
                              f" ({flops[-1] if flops else 'scan_in'} reaches no scan input or scan_out)")
                break
            if len(links) > 1:
                errors.append(f"chain {index}: forks after {len(flops)} flops into "
                              + ", ".join(str(link[1]) for link in links[:4]))
                break
            kind, target, parity = links[0]
            inverted ^= parity
            if kind == "port":
                if target != index:
                    errors.append(f"chain {index}: ends on scan_out[{target}]")
                break
            if target in owner:
                errors.append(f"chain {index}: reaches {target}, already on chain {owner[target]}")
                break
            owner[target] = index
            flops.append(target)
            net = netlist.net_of(target, "Q")
            if net is None:
                errors.append(f"chain {index}: {target} has no Q net")
                break
        chains.append((flops, inverted))

    total = sum(1 for instance in netlist.cells if netlist.is_scan_flop(instance))
    if total != len(owner):
        missing = [instance for instance in netlist.cells
                   if netlist.is_scan_flop(instance) and instance not in owner]
        errors.append(f"{total - len(owner)} of {total} scan flops are on no chain (first {missing[0]})")
    return chains, errors


def break_chain(netlist, chains, index, out_path):
    flops = chains[index][0]
    victim = flops[len(flops) // 2]
    _, start, end = netlist.pins[victim]["SCD"]
    broken = netlist.text[:start] + "1'b0" + netlist.text[end:]
    with open(out_path, "w") as handle:
        handle.write(f"// Generated by tests/scan_chains.py: SCD of {victim} on chain {index} is tied to 0.\n")
        handle.write(broken)
    print(f"scan chains: chain {index} broken at flop {len(flops) // 2 + 1} of {len(flops)} ({victim})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--plusargs", help="chain lengths for the testbench")
    parser.add_argument("--flow-log", help="cross-check against the stitch messages")
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--broken-netlist")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = Netlist(handle.read())
    chains, errors = trace(netlist, args.chains)
    for index, (flops, inverted) in enumerate(chains):
        print(f"scan chain {index}: {len(flops)} flops{', inverted' if inverted else ''}")

    if args.flow_log:
        with open(args.flow_log) as handle:
            logged = {int(number): int(count) for number, count in
                      re.findall(r"scan chain (\d+): (\d+) flops", handle.read())}
        for index, (flops, _) in enumerate(chains):
            if logged.get(index) != len(flops):
                errors.append(f"chain {index}: {len(flops)} flops in the netlist, {logged.get(index)} in the flow log")

    for error in errors:
        print(f"scan chains: ERROR {error}")
    if errors:
        sys.exit(1)

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write(f"// Generated by tests/scan_chains.py from {args.netlist}\n")
            for index, (flops, inverted) in enumerate(chains):
                handle.write(f"+scan_length_{index}={len(flops)}\n")
                handle.write(f"+scan_invert_{index}={inverted}\n")

    if args.break_chain is not None:
        break_chain(netlist, chains, args.break_chain, args.broken_netlist)


if __name__ == "__main__":
    main()
