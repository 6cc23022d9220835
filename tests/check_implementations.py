#!/usr/bin/env python3

import argparse
import itertools
import re
import sys

REFERENCE = {
    "inv": lambda p: not p["A"],
    "buf": lambda p: p["A"],
    "nand2": lambda p: not (p["A"] and p["B"]),
    "nor2": lambda p: not (p["A"] or p["B"]),
    "and2": lambda p: p["A"] and p["B"],
    "or2": lambda p: p["A"] or p["B"],
    "xor2": lambda p: p["A"] != p["B"],
    "mux2": lambda p: p["A1"] if p["S"] else p["A0"],
    "a21oi": lambda p: not ((p["A1"] and p["A2"]) or p["B1"]),
    "o21ai": lambda p: not ((p["A1"] or p["A2"]) and p["B1"]),
}


def tcl_list(text):
    """Top-level words of a Tcl list with braces."""
    words, depth, current = [], 0, ""
    for character in text:
        if character == "{":
            if depth:
                current += character
            depth += 1
        elif character == "}":
            depth -= 1
            if depth:
                current += character
            else:
                words.append(current)
                current = ""
        elif character.isspace() and depth == 0:
            if current:
                words.append(current)
                current = ""
        else:
            current += character
    if current:
        words.append(current)
    return words


def read_table(path):
    text = open(path).read()
    match = re.search(r"set ::implementations \[dict create \\\n(.*?)\]\n", text, re.S)
    if not match:
        raise SystemExit("implementations: no table in %s" % path)
    words = tcl_list(match.group(1).replace("\\\n", " "))
    return dict(zip(words[0::2], words[1::2]))


def cell_function(liberty, cell):
    start = liberty.find('cell ("sky130_fd_sc_hd__%s")' % cell)
    if start < 0:
        raise SystemExit("implementations: no cell %s in the Liberty" % cell)
    body = liberty[start:liberty.find('cell ("', start + 10)]
    match = re.search(r'function\s*:\s*"([^"]+)"', body)
    return match.group(1).replace("!", " not ").replace("&", " and ").replace("|", " or ").replace("^", " != ")


def main():
    parser = argparse.ArgumentParser(description="Checks the metal ECO's spare implementations against the Liberty.")
    parser.add_argument("--table", required=True, help="the ECO script that holds the table")
    parser.add_argument("--liberty", required=True)
    arguments = parser.parse_args()
    liberty = open(arguments.liberty).read()
    table = read_table(arguments.table)

    failures = 0
    checked = 0
    for function, implementations in table.items():
        reference = REFERENCE.get(function)
        if reference is None:
            print("implementations FAIL: no reference for %s" % function)
            failures += 1
            continue
        for implementation in tcl_list(implementations):
            cell, pins = tcl_list(implementation)
            pins = tcl_list(pins)
            mapping = dict(zip(pins[0::2], pins[1::2]))
            names = sorted({value for value in mapping.values() if value not in ("0", "1")})
            expression = cell_function(liberty, cell)
            for values in itertools.product((False, True), repeat=len(names)):
                given = dict(zip(names, values))
                cell_pins = {pin: (value == "1") if value in ("0", "1") else given[value]
                             for pin, value in mapping.items()}
                if bool(eval(expression, {}, cell_pins)) != bool(reference(given)):
                    print("implementations FAIL: %s as %s gives the wrong value at %s" % (function, cell, given))
                    failures += 1
                    break
            checked += 1
    print("implementations %s: %d spare implementations of %d functions checked, %d wrong" % (
        "PASS" if failures == 0 else "FAIL", checked, len(table), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
