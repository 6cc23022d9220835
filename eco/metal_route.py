#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

SECTION = re.compile(r"^(VIAS|NONDEFAULTRULES|FILLS|SPECIALNETS|NETS)\s+(\d+)\s*;")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
WIRING_OPTIONS = {"SHAPE", "STYLE", "MASK"}
SPECIAL_SHAPES = {"RECT", "POLYGON", "VIA"}
KEPT_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
REFILLED_LAYERS = ("met1", "met2", "met3")
DIFFERENCES_SHOWN = 200


def fail(message):
    sys.exit(f"metal route: {message}")


def plain(name):
    return name.replace("\\", "")


def read_net_names(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            name = line.split("#", 1)[0].strip()
            if name:
                names.add(plain(name))
    if not names:
        fail(f"{path} names no net")
    return names


# LEF

def read_lef(paths):
    """Routing layer widths in microns and the layers of each via."""
    widths = {}
    vias = {}
    for path in paths:
        block = None
        name = None
        layer_type = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if block is None:
                    if words[0] in ("PROPERTYDEFINITIONS", "UNITS", "BEGINEXT"):
                        block = name = words[0]
                    elif words[0] in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                        block, name = words[0], words[1]
                        if block == "VIA":
                            vias[name] = []
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == name:
                    block = None
                    continue
                if block == "LAYER":
                    if words[0] == "TYPE":
                        layer_type = words[1]
                    elif words[0] == "WIDTH" and words[-1] == ";" and len(words) == 3 and layer_type == "ROUTING":
                        widths[name] = float(words[1])
                elif block == "VIA" and words[0] == "LAYER":
                    vias[name].append(words[1])
    return widths, vias


def lef_paths(given):
    if given:
        return given
    if not os.environ.get("TECH_LEF"):
        fail("no --lef given and TECH_LEF is not set")
    return [os.environ["TECH_LEF"]]


# DEF READING

class Def:
    def __init__(self, path):
        with open(path, newline="", encoding="latin-1") as handle:
            self.lines = handle.readlines()
        self.path = path
        self.sections = {}
        units = 1000
        open_section = None
        for index, line in enumerate(self.lines):
            if open_section:
                if line.startswith("END " + open_section):
                    self.sections[open_section] = (start, index)
                    open_section = None
                continue
            match = SECTION.match(line)
            if match:
                open_section = match.group(1)
                start = index
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
        self.units = units

    def statements(self, section):
        """Line spans (first, last) of the statements of a section."""
        if section not in self.sections:
            return []
        start, end = self.sections[section]
        spans = []
        first = None
        for index in range(start + 1, end):
            text = self.lines[index].strip()
            if first is None:
                if not text:
                    continue
                if not text.startswith("- "):
                    fail(f"{self.path}:{index + 1}: unexpected line in {section}")
                first = index
            if text.endswith(";"):
                spans.append((first, index))
                first = None
        return spans

    def words(self, span):
        return "".join(self.lines[span[0]:span[1] + 1]).split()

    def nets(self, section):
        result = {}
        for span in self.statements(section):
            net = Net(self.words(span))
            result[plain(net.name)] = (net, span)
        return result

    def via_layers(self, lef_vias):
        layers = dict(lef_vias)
        for span in self.statements("VIAS"):
            words = self.words(span)
            found = []
            for index, word in enumerate(words):
                if word == "LAYERS":
                    found += words[index + 1:index + 4]
                elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                    found.append(words[index + 1])
            layers[words[1]] = found
        return layers


class Net:
    """A net statement split into its connections, attributes and wiring paths."""

    def __init__(self, words):
        if words[0] != "-" or words[-1] != ";":
            fail(f"bad net statement: {' '.join(words[:6])}")
        self.name = words[1]
        self.connections = []
        self.attributes = []
        self.paths = []
        index = 2
        while words[index] != ";":
            word = words[index]
            if word in ("(", "MUSTJOIN"):
                end = words.index(")", index)
                self.connections.append(words[index:end + 1])
                index = end + 1
            elif word == "+":
                key = words[index + 1]
                end = self.attribute_end(words, index + 2, key in WIRING)
                if key in WIRING:
                    self.read_wiring(key, words[index + 2:end])
                elif key in SPECIAL_SHAPES:
                    self.paths.append((key,) + tuple(words[index + 2:end]))
                else:
                    self.attributes.append(words[index:end])
                index = end
            else:
                fail(f"net {self.name}: unexpected word {word}")

    @staticmethod
    def attribute_end(words, index, wiring):
        depth = 0
        while True:
            word = words[index]
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            elif depth == 0 and word == ";":
                return index
            elif depth == 0 and word == "+" and not (wiring and words[index + 1] in WIRING_OPTIONS):
                return index
            index += 1

    def read_wiring(self, kind, words):
        path = [kind]
        for word in words:
            if word == "NEW":
                self.paths.append(tuple(path))
                path = [kind]
            else:
                path.append(word)
        self.paths.append(tuple(path))

    def attribute(self, key):
        for words in self.attributes:
            if words[1] == key:
                return words[2:]
        return None

    def pins(self):
        return sorted(" ".join(connection) for connection in self.connections)


def expanded(path):
    """A path with every '*' replaced by the coordinate it repeats."""
    result = []
    previous = None
    index = 0
    while index < len(path):
        word = path[index]
        if word == "(" and (index == 0 or path[index - 1] != "RECT"):
            end = path.index(")", index)
            point = list(path[index + 1:end])
            for axis in (0, 1):
                if point[axis] == "*":
                    if previous is None:
                        fail(f"'*' without a point before it in {' '.join(path)}")
                    point[axis] = previous[axis]
            previous = point
            result += ["("] + point + [")"]
            index = end + 1
        else:
            result.append(word)
            index += 1
    return tuple(result)


# SHAPES OF REGULAR WIRING

class Shapes:
    """Turns regular wiring into rectangles and via placements in database units."""

    def __init__(self, widths, via_layers, rules, units):
        self.widths = {layer: round(width * units) for layer, width in widths.items()}
        self.via_layers = via_layers
        self.rules = rules

    def width(self, layer, rule):
        if rule and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        if layer not in self.widths:
            fail(f"no width for layer {layer}")
        return self.widths[layer]

    def other_layer(self, via, layer):
        metals = [name for name in self.via_layers.get(via, []) if name in self.widths]
        if layer not in metals or len(metals) != 2:
            fail(f"via {via} does not join {layer} to one other routing layer")
        return metals[1] if metals[0] == layer else metals[0]

    def path(self, net_rule, path):
        """Rectangles (layer, x1, y1, x2, y2) and vias (layer, name, orient, x, y) of one path."""
        words = list(path[1:])
        layer = words.pop(0)
        rule = net_rule
        if words and words[0] == "TAPER":
            rule = None
            words.pop(0)
        elif words and words[0] == "TAPERRULE":
            words.pop(0)
            rule = words.pop(0)
        if words and words[0] in ("STYLE", "MASK"):
            fail(f"{words[0]} in regular wiring is not handled: {' '.join(path)}")
        rects = []
        vias = []
        point = None
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if point is not None:
                    rects.append(self.segment(layer, self.width(layer, rule), point, (x, y, extension)))
                point = (x, y, extension)
                index = end + 1
            elif word == "RECT":
                x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
                rects.append((layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
                index += 7
            elif word == "VIRTUAL":
                point = (int(words[index + 2]), int(words[index + 3]), None)
                index += 5
            elif word == "MASK":
                fail(f"MASK in regular wiring is not handled: {' '.join(path)}")
            else:
                orient = "N"
                if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                    orient = words[index + 1]
                    index += 1
                vias.append((layer, word, orient, point[0], point[1]))
                index += 1
                if index < len(words):
                    layer = self.other_layer(word, layer)
                point = (point[0], point[1], None)
        return rects, vias

    @staticmethod
    def segment(layer, width, start, end):
        half = width // 2
        if width % 2:
            fail(f"odd wire width {width} on {layer}")
        (x1, y1, extension1), (x2, y2, extension2) = start, end
        extension1 = half if extension1 is None else extension1
        extension2 = half if extension2 is None else extension2
        if y1 == y2:
            if x1 > x2:
                (x1, extension1), (x2, extension2) = (x2, extension2), (x1, extension1)
            return (layer, x1 - extension1, y1 - half, x2 + extension2, y1 + half)
        if x1 == x2:
            if y1 > y2:
                (y1, extension1), (y2, extension2) = (y2, extension2), (y1, extension1)
            return (layer, x1 - half, y1 - extension1, x1 + half, y2 + extension2)
        fail(f"diagonal wire on {layer} from {start} to {end}")


def nondefault_rules(design):
    rules = {}
    for span in design.statements("NONDEFAULTRULES"):
        words = design.words(span)
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        rules[words[1]] = widths
    return rules


def even_pieces(rect):
    """The reader refuses a special rectangle whose width and height are both
    odd, as the 15 by 15 patches are. Such a rectangle is given as two
    overlapping ones of even height, which cover exactly the same area."""
    layer, x1, y1, x2, y2 = rect
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return [rect]
    if y2 - y1 >= 3:
        return [(layer, x1, y1, x2, y2 - 1), (layer, x1, y1 + 1, x2, y2)]
    if x2 - x1 >= 3:
        return [(layer, x1, y1, x2 - 1, y2), (layer, x1 + 1, y1, x2, y2)]
    fail(f"rectangle {rect} is too small to be given in even pieces")


def special_statement(net, shapes):
    """The net as a special net whose shapes are exactly those of its regular wiring."""
    header = ["-", net.name]
    for connection in net.connections:
        if connection[0] == "MUSTJOIN":
            fail(f"net {net.name}: MUSTJOIN can't be made special")
        header += connection
    for words in net.attributes:
        if words[1] == "NONDEFAULTRULE":
            continue
        if words[1] not in KEPT_ATTRIBUTES:
            fail(f"net {net.name}: attribute {words[1]} can't be made special")
        header += words
    rule = net.attribute("NONDEFAULTRULE")
    rule = rule[0] if rule else None
    rects = []
    vias = []
    for path in net.paths:
        if path[0] not in ("ROUTED", "FIXED", "COVER"):
            fail(f"net {net.name}: {path[0]} wiring can't be made special")
        path_rects, path_vias = shapes.path(rule, path)
        rects += path_rects
        vias += path_vias
    lines = ["    " + " ".join(header)]
    first = True
    for layer, via, orient, x, y in vias:
        start = "+ ROUTED" if first else "NEW"
        suffix = "" if orient == "N" else " " + orient
        lines.append(f"      {start} {layer} 0 ( {x} {y} ) {via}{suffix}")
        first = False
    for rect in rects:
        for layer, x1, y1, x2, y2 in even_pieces(rect):
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    lines[-1] += " ;"
    return "\n".join(lines) + "\n", len(rects), len(vias)


def regular_statement(net):
    words = ["-", net.name]
    for connection in net.connections:
        words += connection
    for attribute in net.attributes:
        words += attribute
    return "    " + " ".join(words) + " ;\n"


def count_line(section, count):
    return f"{section} {count} ;\n"


# HOLD

def hold(arguments):
    names = read_net_names(arguments.nets)
    widths, lef_vias = read_lef(lef_paths(arguments.lef))
    design = Def(arguments.def_file)
    shapes = Shapes(widths, design.via_layers(lef_vias), nondefault_rules(design), design.units)
    for section in ("FILLS", "SPECIALNETS", "NETS"):
        if section not in design.sections:
            fail(f"{arguments.def_file} has no {section} section")

    kept_fills = []
    dropped_fills = collections.Counter()
    for span in design.statements("FILLS"):
        words = design.words(span)
        if words[1] == "LAYER" and words[2] in REFILLED_LAYERS:
            dropped_fills[words[2]] += 1
        else:
            kept_fills.append("".join(design.lines[span[0]:span[1] + 1]))

    held = []
    changed = []
    found = set()
    rect_count = via_count = 0
    for span in design.statements("NETS"):
        net = Net(design.words(span))
        if plain(net.name) in names:
            found.add(plain(net.name))
            changed.append(regular_statement(net))
        else:
            text, rects, vias = special_statement(net, shapes)
            held.append(text)
            rect_count += rects
            via_count += vias
    missing = names - found
    if missing:
        fail(f"nets not in {arguments.def_file}: {' '.join(sorted(missing))}")

    special_spans = design.statements("SPECIALNETS")
    replaced = {
        "FILLS": (count_line("FILLS", len(kept_fills)), kept_fills),
        "SPECIALNETS": (count_line("SPECIALNETS", len(special_spans) + len(held)),
                        ["".join(design.lines[first:last + 1]) for first, last in special_spans] + held),
        "NETS": (count_line("NETS", len(changed)), changed),
    }
    with open(arguments.out, "w", newline="", encoding="latin-1") as out:
        write_replaced(out, design, replaced)
    fills = ", ".join(f"{layer} {count}" for layer, count in sorted(dropped_fills.items())) or "none"
    print(f"hold: {len(held)} nets held as special nets ({rect_count} rectangles, {via_count} vias), "
          f"{len(changed)} nets left to route, fill dropped: {fills}")


def write_replaced(out, design, replaced):
    """Writes the DEF with whole sections given anew and every other line as read."""
    starts = {start: (section, end) for section, (start, end) in design.sections.items() if section in replaced}
    index = 0
    while index < len(design.lines):
        if index in starts:
            section, end = starts[index]
            header, statements = replaced[section]
            out.write(header)
            out.writelines(statements)
            index = end
        out.write(design.lines[index])
        index += 1


# SPLICE

def used_vias(paths, known):
    names = set()
    for path in paths:
        for word in path:
            if word in known:
                names.add(word)
    return names


def splice(arguments):
    names = read_net_names(arguments.nets)
    design = Def(arguments.def_file)
    routed = Def(arguments.routed)
    routed_nets = routed.nets("NETS")
    routed_vias = {routed.words(span)[1]: span for span in routed.statements("VIAS")}
    design_vias = {design.words(span)[1] for span in design.statements("VIAS")}

    statements = []
    spliced = set()
    needed_vias = set()
    path_count = 0
    for span in design.statements("NETS"):
        text = "".join(design.lines[span[0]:span[1] + 1])
        net = Net(text.split())
        key = plain(net.name)
        if key in names:
            if key not in routed_nets:
                fail(f"net {net.name} is not a regular net of {arguments.routed}")
            new = routed_nets[key][0]
            if new.pins() != net.pins():
                fail(f"net {net.name} has other connections in {arguments.routed}")
            if len(net.connections) > 1 and not new.paths:
                fail(f"net {net.name} has no wiring in {arguments.routed}")
            wiring = []
            for path in new.paths:
                start = f"+ {path[0]}" if not wiring else "NEW"
                wiring.append(f"      {start} {' '.join(path[1:])}")
            needed_vias |= used_vias(new.paths, routed_vias)
            path_count += len(new.paths)
            text = regular_statement(net)
            if wiring:
                text = text[:-3] + "\n" + "\n".join(wiring) + " ;\n"
            spliced.add(key)
        statements.append(text)
    missing = names - spliced
    if missing:
        fail(f"nets not in {arguments.def_file}: {' '.join(sorted(missing))}")

    replaced = {"NETS": (design.lines[design.sections["NETS"][0]], statements)}
    added_vias = sorted(needed_vias - design_vias)
    if added_vias:
        if "VIAS" not in design.sections:
            fail(f"{arguments.def_file} has no VIAS section for the router's vias {' '.join(added_vias)}")
        via_spans = design.statements("VIAS")
        via_text = ["".join(design.lines[a:b + 1]) for a, b in via_spans]
        via_text += ["".join(routed.lines[a:b + 1]) for a, b in (routed_vias[name] for name in added_vias)]
        replaced["VIAS"] = (count_line("VIAS", len(via_text)), via_text)
    with open(arguments.out, "w", newline="", encoding="latin-1") as out:
        write_replaced(out, design, replaced)
    added = f", vias added: {' '.join(added_vias)}" if added_vias else ""
    print(f"splice: {len(spliced)} nets spliced with {path_count} paths{added}")


# COMPARE

def path_layers(path, via_layers, metals, unknown):
    """Layers that a path of wiring or a special shape puts metal or cuts on."""
    kind, words = path[0], list(path[1:])
    if kind in ("RECT", "POLYGON"):
        return {words[0]}
    if kind == "VIA":
        if words[0] not in via_layers:
            unknown.add(words[0])
        return set(via_layers.get(words[0], []))
    if kind == "SHIELD":
        words.pop(0)
    layer = words.pop(0)
    layers = set()
    points = 0
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            points += 1
            if points > 1:
                layers.add(layer)
            index = words.index(")", index) + 1
        elif word in ("RECT", "VIRTUAL"):
            if word == "RECT":
                layers.add(layer)
            else:
                points = 1
            index = words.index(")", index) + 1
        elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
        elif word in ("TAPER", "+", "DO", "BY", "STEP") or word in ORIENTATIONS or re.fullmatch(r"-?\d+", word):
            index += 1
        else:
            if word not in via_layers:
                unknown.add(word)
            joined = via_layers.get(word, [])
            layers |= set(joined)
            others = [name for name in joined if name in metals and name != layer]
            if layer in joined and len(others) == 1:
                layer = others[0]
            points = 1
            index += 1
    return layers


def fill_layers(words, via_layers):
    if words[1] == "LAYER":
        return {words[2]}
    return set(via_layers.get(words[2], []))


def compare(arguments):
    names = read_net_names(arguments.nets)
    held_layers = set(arguments.layers.split(","))
    widths, lef_vias = read_lef(lef_paths(arguments.lef))
    before = Def(arguments.before)
    after = Def(arguments.after)
    via_layers = before.via_layers(lef_vias)
    via_layers.update(after.via_layers(lef_vias))
    differences = []

    held_nets = 0
    changed_shapes = 0
    unknown = set()
    for section in ("SPECIALNETS", "NETS"):
        nets_before = before.nets(section)
        nets_after = after.nets(section)
        for key in sorted(set(nets_before) | set(nets_after)):
            if key in names:
                # A changed net is routed again whole, so it may hold no shape on a held
                # layer before the change either, or that shape is lost.
                for label, nets in (("has", nets_after), ("had", nets_before)):
                    if key not in nets:
                        continue
                    for path in nets[key][0].paths:
                        touched = path_layers(path, via_layers, widths, unknown) & held_layers
                        if touched:
                            changed_shapes += 1
                            differences.append(f"changed net {key} {label} a shape on {','.join(sorted(touched))}: "
                                               f"{' '.join(path)}")
                continue
            if key not in nets_after:
                differences.append(f"{section.lower()} net {key} is missing from {arguments.after}")
                continue
            if key not in nets_before:
                differences.append(f"{section.lower()} net {key} is new in {arguments.after}")
                continue
            held_nets += 1
            paths_before = collections.Counter(expanded(path) for path in nets_before[key][0].paths)
            paths_after = collections.Counter(expanded(path) for path in nets_after[key][0].paths)
            for path in sorted((paths_before - paths_after).elements()):
                differences.append(f"{section.lower()} net {key}: only before: {' '.join(path)}")
            for path in sorted((paths_after - paths_before).elements()):
                differences.append(f"{section.lower()} net {key}: only after: {' '.join(path)}")
    for word in sorted(unknown):
        differences.append(f"via {word} of a changed net has no known layers")

    fills = {}
    for label, design in (("before", before), ("after", after)):
        counter = collections.Counter()
        for span in design.statements("FILLS"):
            words = design.words(span)
            if fill_layers(words, via_layers) & held_layers:
                counter[tuple(words)] += 1
        fills[label] = counter
    for words in sorted((fills["before"] - fills["after"]).elements()):
        differences.append(f"fill only before: {' '.join(words)}")
    for words in sorted((fills["after"] - fills["before"]).elements()):
        differences.append(f"fill only after: {' '.join(words)}")

    for line in differences[:DIFFERENCES_SHOWN]:
        print(line)
    if len(differences) > DIFFERENCES_SHOWN:
        print(f"... and {len(differences) - DIFFERENCES_SHOWN} more differences")
    fill_counts = collections.Counter()
    for words in fills["after"].elements():
        fill_counts[words[2]] += 1
    fill_text = ", ".join(f"{layer} {count}" for layer, count in sorted(fill_counts.items())) or "none"
    verdict = "FAIL" if differences else "PASS"
    print(f"compare {verdict}: {held_nets} held nets, {len(names)} changed nets with {changed_shapes} shapes "
          f"on {arguments.layers}, held fill: {fill_text}, {len(differences)} differences")
    return 1 if differences else 0


def main():
    parser = argparse.ArgumentParser(description="Holds, splices and compares the wiring of a metal-only ECO in DEF files.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("hold", help="make every other net special and drop met1 to met3 fill")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--lef", action="append", help="LEF with the layers and vias (default TECH_LEF)")

    command = commands.add_parser("splice", help="take the changed nets' wiring from the routed DEF")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("compare", help="check that held wiring and fill are unchanged")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--layers", required=True)
    command.add_argument("--lef", action="append", help="LEF with the vias (default TECH_LEF)")

    arguments = parser.parse_args()
    if arguments.command == "hold":
        hold(arguments)
    elif arguments.command == "splice":
        splice(arguments)
    else:
        sys.exit(compare(arguments))


if __name__ == "__main__":
    main()
