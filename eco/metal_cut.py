#!/usr/bin/env python3
"""Cuts the registers that only the patched netlist has, so that the two
netlists can be compared register by register. The output of each new
register becomes an input of both copies. Its data pin is left out of the
comparison: the patch takes that cone from the patched netlist whole."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_patch import INSTANCE, PIN, clean, read_liberty  # noqa: E402


def registers(text, cells):
    found = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), clean(match.group(2))
        if cells.get(master, {}).get("state"):
            found[name] = match
    return found


def add_ports(text, inputs, assigns):
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    text = text[:header.end(1)] + ", " + ", ".join(inputs) + text[header.end(1):]
    declarations = "".join("  input %s;\n" % name for name in inputs) + \
        "".join("  assign %s = %s;\n" % pair for pair in assigns)
    end = text.rindex("endmodule")
    return text[:end] + declarations + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out-released", required=True)
    parser.add_argument("--out-patched", required=True)
    parser.add_argument("--map", required=True, help="JSON list of the cut registers and their ports")
    arguments = parser.parse_args()

    cells, _ = read_liberty(arguments.liberty)
    released = open(arguments.released).read()
    patched = open(arguments.patched).read()
    old = registers(released, cells)
    new = registers(patched, cells)
    cut = [name for name in new if name not in old]
    gone = [name for name in old if name not in new]
    if gone:
        raise SystemExit("metal cut: registers of the released netlist missing in the patched one: %s" % " ".join(gone))

    inputs, patched_assigns, entries = [], [], []
    spans = []
    for index, name in enumerate(sorted(cut)):
        match = new[name]
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        if "D" not in pins or "Q" not in pins:
            raise SystemExit("metal cut: new register %s has no D and Q pin" % name)
        q_port = "metal_cut_%d_q" % index
        inputs.append(q_port)
        patched_assigns.append((pins["Q"], q_port))
        spans.append(match.span())
        entries.append({"register": name, "master": match.group(1), "q_port": q_port,
                        "pins": {pin: clean(net) for pin, net in pins.items()}})
    for start, end in sorted(spans, reverse=True):
        patched = patched[:start] + "\n" + patched[end:]

    with open(arguments.out_patched, "w") as handle:
        handle.write(add_ports(patched, inputs, patched_assigns) if cut else patched)
    with open(arguments.out_released, "w") as handle:
        handle.write(add_ports(released, inputs, []) if cut else released)
    with open(arguments.map, "w") as handle:
        json.dump(entries, handle, indent=1)
    for entry in entries:
        print("metal cut: new register %s (%s), its output cut at input %s" % (
            entry["register"], entry["master"], entry["q_port"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
