#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from fnmatch import fnmatch

UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.02
KEEPOUT_UM = 25.0
ROW_HEIGHT_UM = 2.72
SCAN_CHAINS = 9
CLOCK_CENTRE_SHARE = 0.15          # clocks and resets within this share of the edge from its centre
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
ORIENTATIONS = {"rx": "R90", "tx": "R0"}
DEF_ORIENT = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
              "FN": "MY", "FW": "MXR90", "FS": "MX", "FE": "MYR90"}

# Port patterns and the edge each must sit on.
PIN_SIDES = [
    ("tps_tx_*", "west_lower"),
    ("tps_rx_*", "west_upper"),
    ("pms_tx_*", "notch_south"),
    ("rrc_*", "notch_south"),
    ("pms_rx_*", "notch_west"),
    ("reg_*", "south"),
    ("scan_*", "south"),
    ("clk_*", "south_centre"),
    ("rst_*", "south_centre"),
]


# READERS

def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).replace("$$", "$")
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                masters[name] = {"class": "", "size": (0.0, 0.0), "outputs": set(), "inputs": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[name]["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "obstructions": [], "nets": []}
    section = None
    statement = []
    for line in open(path):
        stripped = line.strip()
        if not stripped:
            continue
        words = stripped.split()
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(v) for v in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:2] + numbers[2:4]
            elif words[0] == "ROW":
                x, y, count = float(words[3]), float(words[4]), int(words[7])
                step = float(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            parse_component(design, text)
        elif section == "PINS":
            parse_pin(design, text)
        elif section == "BLOCKAGES":
            parse_blockage(design, text)
        elif section == "NETS":
            design["nets"].append(text)
    return design


def parse_component(design, text):
    match = re.match(r"- (\S+) (\S+)", text)
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    name = unescape(match.group(1))
    design["components"][name] = {
        "master": match.group(2),
        "placed": bool(place),
        "x": float(place.group(2)) if place else 0.0,
        "y": float(place.group(3)) if place else 0.0,
        "orient": DEF_ORIENT.get(place.group(4), place.group(4)) if place else "",
    }


def parse_pin(design, text):
    name = unescape(re.match(r"- (\S+)", text).group(1))
    if "+ SPECIAL" in text:
        return
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not layer or not place:
        design["pins"][name] = None
        return
    x1, y1, x2, y2 = (float(layer.group(k)) for k in range(2, 6))
    x, y = float(place.group(2)), float(place.group(3))
    design["pins"][name] = {"layer": layer.group(1), "box": (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))}


def parse_blockage(design, text):
    corners = re.findall(r"\( (-?\d+) (-?\d+) \)", text)
    rect = [float(v) for v in corners[0] + corners[1]]
    if text.startswith("- PLACEMENT"):
        if "+ SOFT" not in text and "+ PARTIAL" not in text:
            design["blockages"].append(rect)
    elif text.startswith("- LAYER"):
        design["obstructions"].append((text.split()[2], rect))


# CHECKS

class Report:
    def __init__(self):
        self.failures = []
        self.lines = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.lines.append(text)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return [max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])]


def distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if dx == 0 or dy == 0 else (dx * dx + dy * dy) ** 0.5


def outline(design, report):
    """Core bounding box from the rows, notch from the hard placement blockage at its northeast corner."""
    row_height = ROW_HEIGHT_UM * design["dbu"]
    rows = design["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height]
    notch = None
    for box in design["blockages"]:
        if abs(box[2] - design["die"][2]) < 1 and abs(box[3] - design["die"][3]) < 1:
            notch = box
    if notch is None:
        report.fail("no hard placement blockage at the northeast corner (the notch)")
        return core, [core[2], core[3], core[2], core[3]]
    share = area(overlap(notch, core)) / area(core)
    report.note(f"notch {(notch[2] - notch[0]) / design['dbu']:.1f} x {(notch[3] - notch[1]) / design['dbu']:.1f} um, "
                f"{100 * share:.1f}% of the core bounding box")
    if not 0.18 <= share <= 0.32:
        report.fail(f"notch takes {100 * share:.1f}% of the core bounding box, not about a quarter")
    for layer in ["met1", "met2", "met3", "met4", "met5"]:
        if not any(name == layer and area(overlap(box, notch)) >= 0.95 * area(notch) for name, box in design["obstructions"]):
            report.fail(f"notch has no routing obstruction on {layer}")
    return core, notch


def check_utilization(design, masters, core, notch, report):
    dbu2 = design["dbu"] ** 2
    total = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            report.fail(f"no LEF for {component['master']}")
            continue
        if "SPACER" in master["class"] or component["master"].startswith("sky130_fd_sc_hd__fill"):
            continue
        total += master["size"][0] * master["size"][1]
    l_area = (area(core) - area(overlap(core, notch))) / dbu2
    utilization = total / l_area
    report.note(f"utilization {100 * utilization:.2f}% over the L core of {l_area / 1e6:.3f} mm2")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        report.fail(f"utilization {100 * utilization:.2f}% is not within {100 * UTILIZATION_TOLERANCE:.0f} points of "
                    f"{100 * UTILIZATION:.0f}%")


def check_macros(design, masters, settings, core, notch, report):
    keepout = KEEPOUT_UM * design["dbu"]
    counts = defaultdict(int)
    for name, component in sorted(design["components"].items()):
        master = masters.get(component["master"], {})
        if master.get("class") != "BLOCK":
            continue
        width, height = (v * design["dbu"] for v in master["size"])
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        box = [component["x"], component["y"], component["x"] + width, component["y"] + height]
        side = "rx" if fnmatch(name, settings["RX_MACRO_PATTERN"]) else "tx" if fnmatch(name, settings["TX_MACRO_PATTERN"]) else None
        if side is None:
            report.fail(f"macro {name} belongs to neither array")
            continue
        counts[side] += 1
        if component["orient"] != ORIENTATIONS[side]:
            report.fail(f"macro {name} is {component['orient']}, the {side} array is {ORIENTATIONS[side]}")
        edge_gap = min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        notch_gap = distance(box, notch)
        if edge_gap < keepout - 1:
            report.fail(f"macro {name} is {edge_gap / design['dbu']:.1f} um from the core edge, inside the {KEEPOUT_UM:g} um keep-out")
        if notch_gap < keepout - 1:
            report.fail(f"macro {name} is {notch_gap / design['dbu']:.1f} um from the notch, inside the {KEEPOUT_UM:g} um keep-out")
    report.note(f"macros: {counts['rx']} receive, {counts['tx']} transmit")
    if counts["rx"] != 4 or not 3 <= counts["tx"] <= 6:
        report.fail(f"expected 4 receive and 3 to 6 transmit SRAMs, found {counts['rx']} and {counts['tx']}")


def check_pins(design, core, notch, report):
    die = design["die"]
    tolerance = 2 * design["dbu"]
    middle_y = (core[1] + core[3]) / 2
    centre_x = (die[0] + die[2]) / 2
    half_span = CLOCK_CENTRE_SHARE * (die[2] - die[0])
    placed = 0
    for name, pin in sorted(design["pins"].items()):
        if pin is None:
            report.fail(f"pin {name} is not placed")
            continue
        placed += 1
        x1, y1, x2, y2 = pin["box"]
        if pin["layer"] not in SIGNAL_LAYERS:
            report.fail(f"pin {name} is on {pin['layer']}, outside {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[-1]}")
        if x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
            report.fail(f"pin {name} reaches outside the die")
        sides = [side for pattern, side in PIN_SIDES if fnmatch(name, pattern)]
        if not sides:
            report.fail(f"pin {name} has no side in the floorplan targets")
            continue
        side = sides[0]
        on_west = x1 <= die[0] + tolerance
        on_south = y1 <= die[1] + tolerance
        on_notch_south = abs(y2 - notch[1]) <= tolerance and notch[0] <= x1 and x2 <= notch[2]
        on_notch_west = abs(x2 - notch[0]) <= tolerance and notch[1] <= y1 and y2 <= notch[3]
        centre_y = (y1 + y2) / 2
        correct = {
            "west_lower": on_west and centre_y < middle_y,
            "west_upper": on_west and centre_y > middle_y,
            "notch_south": on_notch_south,
            "notch_west": on_notch_west,
            "south": on_south,
            "south_centre": on_south and abs((x1 + x2) / 2 - centre_x) <= half_span,
        }[side]
        if not correct:
            report.fail(f"pin {name} is not on the {side.replace('_', ' ')} edge")
    report.note(f"pins: {placed} placed")


def check_scan(design, masters, settings, report):
    pattern = re.compile(settings["SCAN_SYNC_FIRST_STAGE"])
    components = design["components"]

    # Connections by net.
    loads = defaultdict(list)
    drivers = {}
    port_nets = {}
    for text in design["nets"]:
        net = unescape(re.match(r"- (\S+)", text).group(1))
        for component, pin in re.findall(r"\( (\S+) (\S+) \)", text):
            component = unescape(component)
            if component == "PIN":
                port_nets[pin.replace("\\", "")] = net
                continue
            master = masters.get(components.get(component, {}).get("master"), {})
            if pin in master.get("outputs", ()):
                drivers[net] = (component, pin)
            else:
                loads[net].append((component, pin))
    net_of = {}
    for net, pins in loads.items():
        for component, pin in pins:
            net_of[(component, pin)] = net
    for net, (component, pin) in drivers.items():
        net_of[(component, pin)] = net

    def is_buffer(component):
        return re.search(r"__(buf|clkbuf|inv|clkinv)_", components[component]["master"]) is not None

    def next_flop(net, seen):
        """Scan flops whose SCD this net reaches, through buffers."""
        found = []
        for component, pin in loads.get(net, []):
            if pin == "SCD":
                found.append(component)
            elif is_buffer(component) and component not in seen:
                seen.add(component)
                out = next(p for p in masters[components[component]["master"]]["outputs"])
                found += next_flop(net_of.get((component, out)), seen)
        return found

    def is_scan_out_gate(component, pin):
        return pin == "A" and re.search(r"__and2_", components[component]["master"]) is not None

    def reaches_port(net, port, seen):
        if net == port_nets.get(port):
            return True
        for component, pin in loads.get(net, []):
            if (is_buffer(component) or is_scan_out_gate(component, pin)) and component not in seen:
                seen.add(component)
                out = next(p for p in masters[components[component]["master"]]["outputs"])
                if reaches_port(net_of.get((component, out)), port, seen):
                    return True
        return False

    def clock_port(component):
        net = net_of.get((component, "CLK"))
        for _ in range(64):
            if net in port_nets.values():
                return next(port for port, n in port_nets.items() if n == net)
            driver = drivers.get(net)
            if driver is None:
                return None
            source = driver[0]
            master = components[source]["master"]
            net = net_of.get((source, "CLK")) if "dlclkp" in master else net_of.get((source, "A"))
        return None

    scan_flops = {name for name, c in components.items() if "SCD" in masters.get(c["master"], {}).get("inputs", ())}
    on_chain = set()
    chains = 0
    for index in range(SCAN_CHAINS):
        net = port_nets.get(f"scan_in[{index}]")
        chain = []
        seen = set()
        while net is not None:
            following = next_flop(net, seen)
            if len(following) != 1:
                if following:
                    report.fail(f"scan chain {index} forks after {chain[-1] if chain else 'scan_in'}")
                break
            flop = following[0]
            if flop in on_chain or flop in chain:
                report.fail(f"scan chain {index} loops back to {flop}")
                break
            chain.append(flop)
            net = net_of.get((flop, "Q"))
        if not chain:
            report.fail(f"scan_in[{index}] reaches no scan flop")
            continue
        if not reaches_port(net_of.get((chain[-1], "Q")), f"scan_out[{index}]", set()):
            report.fail(f"scan chain {index} does not end at scan_out[{index}]")
        if pattern.search(chain[-1]):
            report.fail(f"scan chain {index} ends on a synchronizer first stage, {chain[-1]}")
        wanted = "clk_reg" if index == SCAN_CHAINS - 1 else "clk_core"
        strangers = [flop for flop in chain if clock_port(flop) != wanted]
        if strangers:
            report.fail(f"scan chain {index} on {wanted} holds {len(strangers)} flops not clocked by it, first {strangers[0]}")
        on_chain.update(chain)
        chains += 1
        report.note(f"scan chain {index}: {len(chain)} flops, last {chain[-1]}")
    missing = scan_flops - on_chain
    if missing:
        report.fail(f"{len(missing)} scan flops are on no chain, first {sorted(missing)[0]}")
    plain = [name for name, c in components.items()
             if re.search(r"__(df|edf)\w+_\d+$", c["master"]) and not c["master"].startswith("sky130_fd_sc_hd__s")]
    if plain:
        report.fail(f"{len(plain)} flops have no scan twin, first {plain[0]}")
    report.note(f"scan: {chains} chains, {len(on_chain)} of {len(scan_flops)} scan flops stitched")


def check_layers(settings, report):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    clock_low = settings.get("MIN_CLK_ROUTING_LAYER")
    if low != SIGNAL_LAYERS[0] or high != SIGNAL_LAYERS[-1]:
        report.fail(f"flow routes signals on {low}..{high}, the target is {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[-1]}")
    if clock_low not in SIGNAL_LAYERS:
        report.fail(f"flow routes clocks from {clock_low}, outside the signal layers")
    report.note(f"routing layers: signals {low}..{high}, clocks {clock_low}..{high}")


def main():
    parser = argparse.ArgumentParser(description="Checks a placed mallow_rtx against its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    masters = read_lefs(args.lef)
    design = read_def(args.def_path)
    report = Report()

    core, notch = outline(design, report)
    check_utilization(design, masters, core, notch, report)
    check_macros(design, masters, settings, core, notch, report)
    check_pins(design, core, notch, report)
    check_scan(design, masters, settings, report)
    check_layers(settings, report)

    for line in report.lines:
        print(line)
    for failure in report.failures:
        print(f"FAIL: {failure}")
    print(f"{len(report.failures)} failed" if report.failures else "floorplan check passed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
