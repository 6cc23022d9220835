#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict
from fnmatch import fnmatch

UTILIZATION_TOLERANCE = 0.02
KEEPOUT_UM = 25.0
ROW_HEIGHT_UM = 2.72
CLOCK_CENTRE_SHARE = 0.15          # clocks and resets within this share of the edge from its centre
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
PIN_ACCESS_LAYER = "li1"           # cell pins, reached by a via alone
PASS_CELL = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|inv|clkinv|clkinvlp|bufinv)_\d+$")
NOTCH_EDGE_UM = 1.0                # the notch's obstructions start this far inside it
ORIENTATIONS = {"rx": "R90", "tx": "R0"}
DEF_ORIENT = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
              "FN": "MY", "FW": "MXR90", "FS": "MX", "FE": "MYR90"}
OUTLINE_SETTINGS = {"die": "DIE_AREA", "core": "CORE_AREA", "notch": "NOTCH_AREA"}
ROUTE_WORDS = {"+", ";", "SHAPE", "STYLE", "MASK", "TAPER", "TAPERRULE", "VIRTUAL", "RING", "PADRING", "BLOCKRING",
               "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE", "BLOCKAGEWIRE", "FILLWIRE",
               "FILLWIREOPC", "DRCFILL"}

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

def read_configs(paths, report):
    """Exported settings of make files read in turn, a later file overriding an earlier one."""
    settings = {}
    for path in paths:
        lines = []
        for number, line in enumerate(open(path), 1):
            if lines and lines[-1][1].endswith("\\"):
                lines[-1] = (lines[-1][0], lines[-1][1][:-1] + " " + line.strip())
            else:
                lines.append((number, line.rstrip("\n")))
        for number, line in lines:
            if not line.strip() or line.lstrip().startswith("#") or re.match(r"\s*-?include\s", line):
                continue
            match = re.match(r"\s*(export\s+)?(\w+)\s*([?:+]?)=\s*(.*?)\s*$", line)
            if match is None:
                report.fail(f"{path}:{number}: line not read as a setting: {line.strip()}")
                continue
            exported, name, kind, value = match.groups()
            value = re.sub(r"\s*(?<!\\)#.*", "", value).replace("$$", "$")
            if not exported or kind == "?" and name in settings:
                continue
            settings[name] = f"{settings[name]} {value}" if kind == "+" and name in settings else value
    return settings


def number_setting(settings, name, report):
    value = settings.get(name, "")
    if re.fullmatch(r"\d+(\.\d*)?", value):
        return float(value)
    report.fail(f"the floorplan settings give no {name} as a number")
    return None


def read_lefs(paths):
    masters = {}
    vias = {}
    for path in paths:
        name = pin = via = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "VIA" and name is None:
                via = words[1]
                vias[via] = set()
            elif via is not None:
                if words[0] == "LAYER":
                    vias[via].add(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
            elif words[0] == "MACRO":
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
    return masters, vias


def unescape(name):
    return name.replace("\\", "")


class Metal:
    """Wires, grid and fill of a routed DEF: the layers used, and what lies inside a box."""

    def __init__(self, box):
        self.box = box
        self.wire_layers = Counter()
        self.vias = Counter()
        self.inside = Counter()
        self.first_inside = {}

    def add(self, group, layer, kind, box):
        if kind == "via":
            self.vias[(group, layer)] += 1
        else:
            self.wire_layers[(group, layer)] += 1
        # Wires are centre lines and vias points, so one on the box's edge is outside.
        if box[0] < self.box[2] and box[2] > self.box[0] and box[1] < self.box[3] and box[3] > self.box[1]:
            self.inside[(group, layer)] += 1
            self.first_inside.setdefault((group, layer), box)


def read_def(path, metal=None, nets=True):
    """Reads the floorplan sections; given a Metal, also the wires, grid and fill."""
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "obstructions": [], "nets": [], "vias": {}}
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
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "FILLS", "VIAS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if metal is None and section in ("SPECIALNETS", "FILLS", "VIAS") or not nets and section == "NETS":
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
            design["nets"].append(text.partition(" + ")[0])
            if metal is not None:
                parse_routes(metal, "wires", text)
        elif section == "SPECIALNETS":
            parse_routes(metal, "grid", text)
        elif section == "FILLS":
            parse_fill(metal, text)
        elif section == "VIAS":
            parse_via(design, text)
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


def parse_via(design, text):
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    found = set(layers.groups()) if layers else set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text))
    design["vias"][re.match(r"- (\S+)", text).group(1)] = found


def parse_fill(metal, text):
    layer = re.match(r"- LAYER (\S+)", text)
    if layer is None:
        return
    for corners in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        metal.add("fill", layer.group(1), "fill", [float(v) for v in corners])


def parse_routes(metal, group, text):
    """Each route statement as wires (centre lines), patches and vias, with '*' taken from the point before."""
    for segment in re.split(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW) ", text)[1:]:
        words = segment.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                x, y = words[index + 1:index + 3]
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                index = words.index(")", index) + 1
            elif word == "RECT":
                close = words.index(")", index)
                dx1, dy1, dx2, dy2 = (float(v) for v in words[index + 2:close])
                x, y = points[-1]
                metal.add(group, layer, "patch", [x + dx1, y + dy1, x + dx2, y + dy2])
                index = close + 1
            elif word in ROUTE_WORDS or word in DEF_ORIENT or re.fullmatch(r"-?\d+", word):
                index += 1
            else:
                x, y = points[-1]
                metal.add(group, word, "via", [x, y, x, y])
                index += 1
        for start, end in zip(points, points[1:]):
            metal.add(group, layer, "wire", [min(start[0], end[0]), min(start[1], end[1]),
                                             max(start[0], end[0]), max(start[1], end[1])])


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


def frozen_outline(settings, report):
    """Die, core and notch boxes of the floorplan settings, in um."""
    boxes = {}
    for part, name in OUTLINE_SETTINGS.items():
        values = settings.get(name, "").split()
        if len(values) == 4 and all(re.fullmatch(r"-?\d+(\.\d*)?", v) for v in values):
            boxes[part] = [float(v) for v in values]
        else:
            report.fail(f"the floorplan settings give no {name} as four numbers")
            boxes[part] = None
    return boxes


def outline(design, frozen, stage, report):
    """Core bounding box from the rows, notch from the hard placement blockage at its northeast corner."""
    dbu = design["dbu"]
    row_height = ROW_HEIGHT_UM * dbu
    rows = design["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height]
    notch = None
    for box in design["blockages"]:
        if abs(box[2] - design["die"][2]) < 1 and abs(box[3] - design["die"][3]) < 1:
            notch = box
    found = {"die": design["die"], "core": core, "notch": notch}
    for part, box in found.items():
        if frozen[part] is None or box is None:
            continue
        target = [round(v * dbu) for v in frozen[part]]
        worst = max(abs(a - b) for a, b in zip(box, target))
        if worst > 1:
            text = " ".join(f"{v / dbu:g}" for v in box)
            report.fail(f"{part} is ( {text} ) um, the frozen outline has {OUTLINE_SETTINGS[part]} = "
                        f"{' '.join(f'{v:g}' for v in frozen[part])} ({worst / dbu:g} um apart)")
    if notch is None:
        report.fail("no hard placement blockage at the northeast corner (the notch)")
        return core, [core[2], core[3], core[2], core[3]]
    share = area(overlap(notch, core)) / area(core)
    report.note(f"die {(design['die'][2] - design['die'][0]) / dbu:.2f} x {(design['die'][3] - design['die'][1]) / dbu:.2f} um, "
                f"core {(core[2] - core[0]) / dbu:.2f} x {(core[3] - core[1]) / dbu:.2f} um")
    report.note(f"notch {(notch[2] - notch[0]) / dbu:.1f} x {(notch[3] - notch[1]) / dbu:.1f} um, "
                f"{100 * share:.1f}% of the core bounding box")
    if not 0.18 <= share <= 0.32:
        report.fail(f"notch takes {100 * share:.1f}% of the core bounding box, not about a quarter")
    # The final stage of the flow deletes routing obstructions, and the
    # routed layout is checked for metal in the notch instead.
    if stage == "placed":
        for layer in ["met1", "met2", "met3", "met4", "met5"]:
            if not any(name == layer and area(overlap(box, notch)) >= 0.95 * area(notch) for name, box in design["obstructions"]):
                report.fail(f"notch has no routing obstruction on {layer}")
    return core, notch


def check_utilization(design, masters, core, notch, stage, target, report):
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
    judged = "" if stage == "placed" else ", not judged after the first placement"
    report.note(f"utilization {100 * utilization:.2f}% over the L core of {l_area / 1e6:.3f} mm2{judged}")
    if stage == "placed" and target is not None and abs(utilization - target) > UTILIZATION_TOLERANCE:
        report.fail(f"utilization {100 * utilization:.2f}% is not within {100 * UTILIZATION_TOLERANCE:.0f} points of "
                    f"{100 * target:.0f}%")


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


def check_scan(design, masters, settings, report, patch_flops=()):
    """The core chains on clk_core, then one chain on clk_reg."""
    pattern = re.compile(settings["SCAN_SYNC_FIRST_STAGE"])
    core_chains = number_setting(settings, "SCAN_CORE_CHAINS", report)
    if core_chains is None:
        return
    scan_chains = int(core_chains) + 1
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

    # Hold repair puts delay cells on scan paths, and repair may rebuild a
    # buffer as a pair of inverters.
    def is_buffer(component):
        return PASS_CELL.search(components[component]["master"]) is not None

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
    for index in range(scan_chains):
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
        wanted = "clk_reg" if index == scan_chains - 1 else "clk_core"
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

    # A spare flop whose clock is still tied stays off the chains by design.
    def tied(component):
        driver = drivers.get(net_of.get((component, "CLK")))
        return driver is not None and "__conb_" in components[driver[0]]["master"]

    spares = [name for name in plain if re.match(r"spare_\d+_", name) and tied(name)]
    plain = [name for name in plain if name not in spares]

    # A spare flop that a metal revision took for a new register is off the
    # chains too. It must be a spare, and its clock a leaf of the tree.
    def on_leaf(component):
        driver = drivers.get(net_of.get((component, "CLK")))
        return driver is not None and re.search(r"__(clk)?buf_\d+$", components[driver[0]]["master"]) is not None

    taken = []
    for name in patch_flops:
        if name not in plain:
            report.fail(f"patch flop {name} is no spare flop without a scan twin in the layout")
        elif not re.match(r"spare_\d+_", name) or not on_leaf(name):
            report.fail(f"patch flop {name} is not a spare clocked by a leaf of the tree")
        else:
            taken.append(name)
    plain = [name for name in plain if name not in taken]
    if plain:
        report.fail(f"{len(plain)} flops have no scan twin, first {plain[0]}")
    if spares:
        report.note(f"scan: {len(spares)} spare flops with a tied clock, off the chains")
    for name in taken:
        report.note(f"scan: spare flop {name} takes a register of the metal revision on a clock leaf, off the chains")
    report.note(f"scan: {chains} chains, {len(on_chain)} of {len(scan_flops)} scan flops stitched")


def check_layers(settings, report):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    clock_low = settings.get("MIN_CLK_ROUTING_LAYER")
    if low != SIGNAL_LAYERS[0] or high != SIGNAL_LAYERS[-1]:
        report.fail(f"flow routes signals on {low}..{high}, the target is {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[-1]}")
    if clock_low not in SIGNAL_LAYERS:
        report.fail(f"flow routes clocks from {clock_low}, outside the signal layers")
    report.note(f"routing layers: signals {low}..{high}, clocks {clock_low}..{high}")


def check_routes(design, metal, vias, report):
    """Signal wires on the signal layers, and no wire, grid or fill in the notch."""
    vias = {**vias, **design["vias"]}
    allowed = set(SIGNAL_LAYERS)
    used = Counter()
    for (group, layer), count in metal.wire_layers.items():
        if group == "wires":
            used[layer] += count
            if layer not in allowed:
                report.fail(f"{count} signal wires on {layer}, outside {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[-1]}")
    for (group, name), count in metal.vias.items():
        if group != "wires":
            continue
        layers = vias.get(name)
        if layers is None:
            report.fail(f"signal via {name} is defined in no LEF or DEF that was read")
        elif not layers <= allowed | {PIN_ACCESS_LAYER, "mcon", "via", "via2", "via3"}:
            report.fail(f"{count} signal vias {name} reach {', '.join(sorted(layers - allowed))}")
    if not used:
        report.fail("the DEF holds no routed signal wire")
    report.note("routed signal wires: " + ", ".join(f"{layer} {count}" for layer, count in sorted(used.items())))
    for (group, layer), count in sorted(metal.inside.items()):
        box = " ".join(f"{v / design['dbu']:g}" for v in metal.first_inside[(group, layer)])
        kind = {"wires": "signal wires or vias", "grid": "grid shapes", "fill": "fill shapes"}[group]
        report.fail(f"notch holds {count} {kind} on {layer} (first at {box} um)")


def check_reference(design, reference, masters, report):
    """Macros keep their place and orientation, and pins their layer and shape."""
    def in_um(values):
        return " ".join(f"{v / design['dbu']:g}" for v in values)

    macros = {name for name, c in reference["components"].items()
              if masters.get(c["master"], {}).get("class") == "BLOCK"}
    for name in sorted(macros):
        was = reference["components"][name]
        now = design["components"].get(name)
        if now is None:
            report.fail(f"macro {name} of the reference is missing")
            continue
        if (now["x"], now["y"]) != (was["x"], was["y"]):
            report.fail(f"macro {name} moved from ( {in_um((was['x'], was['y']))} ) to ( {in_um((now['x'], now['y']))} ) um")
        if now["orient"] != was["orient"]:
            report.fail(f"macro {name} turned from {was['orient']} to {now['orient']}")
    extra = {name for name, c in design["components"].items()
             if masters.get(c["master"], {}).get("class") == "BLOCK"} - macros
    for name in sorted(extra):
        report.fail(f"macro {name} is not in the reference")
    for name in sorted(set(reference["pins"]) | set(design["pins"])):
        was, now = reference["pins"].get(name), design["pins"].get(name)
        if was is None or now is None:
            report.fail(f"pin {name} is {'not placed in the reference' if now else 'missing or not placed'}")
        elif now["layer"] != was["layer"]:
            report.fail(f"pin {name} moved from {was['layer']} to {now['layer']}")
        elif now["box"] != was["box"]:
            report.fail(f"pin {name} changed its shape from ( {in_um(was['box'])} ) to ( {in_um(now['box'])} ) um")
    report.note(f"reference: {len(macros)} macros and {len(reference['pins'])} pins compared")


def main():
    parser = argparse.ArgumentParser(description="Checks a placed or final mallow_rtx against its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", action="append", required=True,
                        help="flow settings (flow/config.mk); each later file overrides the ones before it")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", choices=["placed", "final"], default="placed",
                        help="placed: first placement, where utilization is judged; final: routed layout")
    parser.add_argument("--reference", help="DEF whose macros and pins the layout must keep")
    parser.add_argument("--patch-flop", action="append", default=[],
                        help="a spare flop that a metal revision took for a new register, from the ECO's report")
    args = parser.parse_args()

    report = Report()
    settings = read_configs(args.config, report)
    masters, vias = read_lefs(args.lef)
    frozen = frozen_outline(settings, report)
    target = number_setting(settings, "CORE_UTILIZATION_TARGET", report)
    metal = None
    if args.stage == "final":
        # Metal is looked for in the frozen notch, less the strip along its
        # inner edges that its obstructions leave to the rails of the edge rows.
        # The outline check ties the DEF's notch to the frozen one.
        x1, y1, x2, y2 = frozen["notch"] or [0.0] * 4
        dbu = next((float(line.split()[3]) for line in open(args.def_path) if line.startswith("UNITS")), 1000.0)
        metal = Metal([(x1 + NOTCH_EDGE_UM) * dbu, (y1 + NOTCH_EDGE_UM) * dbu, x2 * dbu, y2 * dbu])
    design = read_def(args.def_path, metal)

    core, notch = outline(design, frozen, args.stage, report)
    check_utilization(design, masters, core, notch, args.stage, target, report)
    check_macros(design, masters, settings, core, notch, report)
    check_pins(design, core, notch, report)
    check_scan(design, masters, settings, report, args.patch_flop)
    check_layers(settings, report)
    if metal is not None:
        check_routes(design, metal, vias, report)
    if args.reference:
        check_reference(design, read_def(args.reference, nets=False), masters, report)

    for line in report.lines:
        print(line)
    for failure in report.failures:
        print(f"FAIL: {failure}")
    print(f"{len(report.failures)} failed" if report.failures else f"floorplan check passed ({args.stage})")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
