#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


# SDF WITHOUT MACRO CELLS
def netlist_instances(path):
    text = open(path).read()
    return {name.lstrip("\\") for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.M)}


def strip(args):
    """Drops the CELL entries of the macro, so that its model keeps its own read timing.

    The wires that end at its pins stay in the top cell's entry. Wires into
    antenna diodes, which the netlist leaves out, are dropped too, and
    counted."""
    text = open(args.sdf).read()
    instances = netlist_instances(args.netlist)
    cells = re.split(r"(?m)^(?= \(CELL\s*$)", text)
    kept, dropped = [], 0
    for cell in cells:
        if re.match(r" \(CELL\s*\n\s*\(CELLTYPE \"%s\"\)" % re.escape(args.celltype), cell):
            dropped += 1
            if cell.rstrip().endswith("\n)"):
                kept.append(")\n")
            continue
        kept.append(cell)
    if dropped == 0:
        sys.exit(f"timing sim: {args.sdf} holds no cell of {args.celltype}")

    # Wires into absent diodes
    diodes = 0
    lines = []
    for line in "".join(kept).splitlines(keepends=True):
        match = re.match(r"\s*\(INTERCONNECT \S+ (\S+)/DIODE ", line)
        if match and match.group(1).replace("\\", "") not in instances:
            diodes += 1
            continue
        lines.append(line)
    with open(args.out, "w") as out:
        out.write("".join(lines))
    print(f"timing sim: {dropped} cells of {args.celltype} and {diodes} wires into antenna diodes"
          f" outside the netlist dropped from {args.sdf}")


# CAPTURE MONITOR
CAPTURES = (r"u_rx_buffer\.capture[01]\[\d+\]\$\S*", r"u_tx_queue\.g_macro\[\d+\]\.captured\[\d+\]\$\S*")


def monitor(args):
    """Writes a module that reports each SRAM capture flop whose output turns from known to unknown."""
    text = open(args.netlist).read()
    names = []
    for pattern in CAPTURES:
        names += re.findall(r"^\s*sky130_fd_sc_hd__\w+\s+\\(%s)\s" % pattern, text, re.M)
    if not names:
        sys.exit(f"timing sim: no SRAM capture flop in {args.netlist}")
    lines = ["module timing_sim_captures;", f"  localparam int FLOPS = {len(names)};", "  logic [FLOPS-1:0] q;"]
    for index, name in enumerate(names):
        lines.append(f"  assign q[{index}] = {args.scope}.\\{name} .Q;")
    lines.append("  string names [FLOPS] = '{")
    lines.append(",\n".join(f'    "{name}"' for name in names))
    lines += ["  };", ""]
    lines += [
        "  bit [FLOPS-1:0] known = '0;",
        "  int taken = 0;",
        "",
        "  always @(q)",
        "    for (int i = 0; i < FLOPS; i++)",
        "      if (q[i] === 1'b0 || q[i] === 1'b1) known[i] = 1'b1;",
        "      else if (known[i]) begin",
        "        known[i] = 1'b0;",
        "        taken++;",
        "        if (taken <= 12)",
        '          $display("TIMING FAIL: %.3f ns: capture flop %s took an unknown value", $realtime, names[i]);',
        "      end",
        "",
        "  final",
        '    $display("TIMING CAPTURES %0d flops, %0d unknown captures", FLOPS, taken);',
        "",
        "endmodule",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"timing sim: {len(names)} capture flops watched")


# VERDICT
def read_counts(line):
    """Numbers of the simulator's annotation line, by name."""
    found = {}
    patterns = {
        "cells": r"cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)",
        "iopath": r"IOPATH (\d+) \((\d+) applied\)",
        "interconnect": r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)",
        "timingcheck": r"TIMINGCHECK (\d+) \((\d+) applied\)",
        "skipped": r"skipped constructs (\d+)",
        "parse_errors": r"parse errors (\d+)",
        "clamped": r"negative delays clamped (\d+)",
        "shells": r"macro shells: (\d+)/(\d+) matched \(IOPATH (\d+) applied, TIMINGCHECK (\d+), INTERCONNECT loads (\d+)\)",
    }
    for name, pattern in patterns.items():
        match = re.search(pattern, line)
        found[name] = tuple(int(x) for x in match.groups()) if match else None
    return found


def annotation_faults(counts):
    faults = []
    for name in ("cells", "iopath", "interconnect", "timingcheck", "skipped", "parse_errors", "shells"):
        if counts[name] is None:
            faults.append(f"no {name} figure in the annotation line")
    if faults:
        return faults
    matched, total, missing, mismatched = counts["cells"]
    if matched == 0 or matched != total or missing or mismatched:
        faults.append(f"cells {matched}/{total} matched, {missing} not found, {mismatched} of another type")
    if counts["iopath"][1] == 0 or counts["iopath"][1] != counts["iopath"][0]:
        faults.append(f"IOPATH {counts['iopath'][1]} of {counts['iopath'][0]} applied")
    if counts["interconnect"][1] == 0 or counts["interconnect"][2]:
        faults.append(f"INTERCONNECT {counts['interconnect'][1]} applied, {counts['interconnect'][2]} unresolved")
    if counts["timingcheck"][1] == 0 or counts["timingcheck"][1] != counts["timingcheck"][0]:
        faults.append(f"TIMINGCHECK {counts['timingcheck'][1]} of {counts['timingcheck'][0]} applied")
    if counts["skipped"][0] or counts["parse_errors"][0]:
        faults.append(f"{counts['skipped'][0]} constructs skipped, {counts['parse_errors'][0]} parse errors")
    if counts["shells"][2] or counts["shells"][3]:
        faults.append(f"the macro took {counts['shells'][2]} IOPATH and {counts['shells'][3]} TIMINGCHECK rows")
    return faults


def read_violations(path, synchronizers, released):
    """Violations of the timing checks: before the resets are released, at known
    synchronizer first stages, and the rest. Times are in picoseconds."""
    early, known, other = Counter(), Counter(), Counter()
    first_other = None
    with open(path) as report:
        for line in report:
            fields = line.split("\t")
            if len(fields) < 4 or not fields[0].isdigit():
                continue
            time, instance = int(fields[0]), fields[1]
            if released is None or time < released:
                early[instance] += 1
            elif any(re.search(pattern, instance) for pattern in synchronizers):
                known[instance] += 1
            else:
                other[instance] += 1
                first_other = first_other or " ".join(fields[:4])
    return early, known, other, first_other


def verdict(args):
    log = open(args.log, errors="replace").read()
    faults = []
    if args.exit_status:
        faults.append(f"the simulator exited {args.exit_status}" + (" (time-out)" if args.exit_status == 124 else ""))

    # Annotation
    lines = [line for line in log.splitlines() if line.startswith("[sdf] ")]
    if len(lines) != 1:
        faults.append(f"{len(lines)} annotation lines in the log")
        counts = None
    else:
        counts = read_counts(lines[0])
        faults += annotation_faults(counts)

    # Reads
    reads = Counter(re.findall(r" Reading \S*?dut\.\\?(\S+)\.u_macro\s+addr([01])=", log))
    ports = [tuple(port.rsplit("/", 1)) for port in args.ports]
    for macro, port in ports:
        if reads[(macro, port)] == 0:
            faults.append(f"{macro} port {port} was never read")
    unexpected = sorted(set(reads) - set(ports))
    if unexpected:
        faults.append("reads on ports not listed: " + " ".join(f"{m}/{p}" for m, p in unexpected))

    # Bench and unknowns
    bench = [line for line in log.splitlines() if line.startswith("BENCH ")]
    bench_fails = [line for line in bench if line.startswith("BENCH FAIL")]
    timing_fails = [line for line in log.splitlines() if line.startswith("TIMING FAIL")]
    unknowns = re.findall(r"^TIMING UNKNOWNS (\d+)$", log, re.M)
    captures_unknown = [line for line in timing_fails if " capture flop " in line]
    ports_unknown = [line for line in timing_fails if " capture flop " not in line]
    if captures_unknown:
        faults.append(captures_unknown[0])
    if ports_unknown:
        faults.append(ports_unknown[0])
    if not bench or bench[-1] != "BENCH PASS" or bench_fails:
        faults.append((bench_fails or bench or ["no bench verdict"])[0])
    if not unknowns:
        faults.append("the harness wrote no count of unknowns")
    captures = re.findall(r"^TIMING CAPTURES (\d+) flops, (\d+) unknown captures$", log, re.M)
    if not captures or int(captures[-1][0]) == 0:
        faults.append("no capture flop was watched")

    # Timing checks
    released = re.findall(r"^TIMING RESETS RELEASED (\d+)$", log, re.M)
    released = int(released[0]) if released else None
    if released is None:
        faults.append("the resets were never released")
    early, known, other, first_other = read_violations(args.violations, args.synchronizer, released)
    if other:
        faults.append(f"{sum(other.values())} timing check violations outside synchronizer first stages, first: {first_other}")

    # Summary
    with open(args.counts, "w") as out:
        if counts:
            out.write(f"annotation {lines[0][6:]}\n")
        for macro, port in ports:
            out.write(f"reads {macro} port {port} {reads[(macro, port)]}\n")
        for instance, number in sorted(early.items()):
            out.write(f"start-up {instance} {number}\n")
        for instance, number in sorted(known.items()):
            out.write(f"synchronizer {instance} {number}\n")
        for instance, number in sorted(other.items()):
            out.write(f"violation {instance} {number}\n")
        for fault in faults:
            out.write(f"fault {fault}\n")
    least = min((reads[port] for port in ports), default=0)
    if faults:
        print(f"TIMING SIM FAIL: {faults[0]}" + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else ""))
        return 1
    annotated = f"IOPATH {counts['iopath'][1]}, INTERCONNECT {counts['interconnect'][1]}, TIMINGCHECK {counts['timingcheck'][1]}"
    print(f"TIMING SIM PASS: {len(ports)} read ports, each read {least} times or more; {annotated};"
          f" {sum(known.values())} violations at {len(known)} synchronizer first stages,"
          f" {sum(early.values())} before the resets were released")
    return 0


def main():
    parser = argparse.ArgumentParser(description="SDF and verdict of the timing simulation")
    commands = parser.add_subparsers(dest="command", required=True)
    strip_parser = commands.add_parser("strip")
    strip_parser.add_argument("--sdf", required=True)
    strip_parser.add_argument("--out", required=True)
    strip_parser.add_argument("--celltype", default=SRAM)
    strip_parser.add_argument("--netlist", required=True)
    monitor_parser = commands.add_parser("monitor")
    monitor_parser.add_argument("--netlist", required=True)
    monitor_parser.add_argument("--out", required=True)
    monitor_parser.add_argument("--scope", default="timing_sim_top.tb.dut")
    verdict_parser = commands.add_parser("verdict")
    verdict_parser.add_argument("--log", required=True)
    verdict_parser.add_argument("--violations", required=True)
    verdict_parser.add_argument("--counts", required=True)
    verdict_parser.add_argument("--ports", nargs="+", required=True, help="macro/port of every reading port")
    verdict_parser.add_argument("--exit-status", type=int, default=0)
    verdict_parser.add_argument("--synchronizer", action="append", default=[], help="pattern of a first stage")
    args = parser.parse_args()
    if args.command == "strip":
        strip(args)
        return 0
    if args.command == "monitor":
        monitor(args)
        return 0
    return verdict(args)


if __name__ == "__main__":
    sys.exit(main())
