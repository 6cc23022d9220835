#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from pathlib import Path

# KIT GRID
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
MET2_PITCH, MET2_OFFSET = 0.46, 0.23
MET3_PITCH, MET3_OFFSET = 0.68, 0.34
MET5_WIDTH, MET5_SPACING = 1.6, 1.6

# CHIP GRID (met5 straps, from the block origin)
MET5_PITCH = 54.4
MET5_OFFSETS = {"VDD": 13.6, "VSS": 40.8}

# MACRO RULES
KEEPOUT = 25.0             # macro to core edge and to the notch
CHANNEL = 60.0             # between macros
CHANNEL_FACING = 100.0     # where a read port and a write port face one channel
TOP_EDGE_GRID = 6.9        # SRAM top edge routes best 0.8 um above this grid
TOP_EDGE_OFFSET = 0.8
EAST_EDGE_PHASE = (0.3, 1.2)    # R90 east edge past a 6.9 um line
NOTCH_OBSTRUCTION_INSET = 1.0
MOUTH_DEPTH = 30.0         # soft blockage at each channel mouth
RX_WEST_SHARE = 0.6        # of the free arm width, west of the receive array
TX_LOGIC_STRIP = 150.0     # least height between the transmit array and the notch

# PINS
PIN_DEPTH = 1.0
SOUTH_PIN_PITCH = 9.2
NOTCH_PIN_PITCH = 9.2
WEST_PIN_PITCH = 13.6


def snap(value, grid, offset=0.0, mode="round"):
    steps = (value - offset) / grid
    if mode == "down":
        steps = math.floor(steps + 1e-6)
    elif mode == "up":
        steps = math.ceil(steps - 1e-6)
    else:
        steps = round(steps)
    return round(offset + steps * grid, 4)


def read_count(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        key, value = line.split()[:2]
        figures[key] = float(value)
    return figures


def read_macro_lef(path):
    """Size and met4 supply bars of the SRAM, in its own R0 frame."""
    text = Path(path).read_text()
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    bars = {}
    for net in ("vccd1", "vssd1"):
        body = re.search(rf"PIN {net}\b(.*?)END {net}", text, re.S).group(1)
        rects = []
        for layer, shapes in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", body):
            if layer == "met4":
                rects += [tuple(map(float, r.split())) for r in re.findall(r"RECT ([^;]*);", shapes)]
        bars[net] = rects
    return width, height, bars


# OUTLINE

def fixed_outline(args):
    """The outline frozen at RTL freeze, checked against the site and row grid."""
    die, core, notch = args.die, args.core, args.notch
    for value in (core[0], core[2], notch[0]):
        if abs(snap(value - core[0], SITE_WIDTH) - (value - core[0])) > 1e-3:
            sys.exit(f"floorplan: {value} um is off the site grid of the core")
    for value in (core[1], core[3], notch[1]):
        if abs(snap(value - core[1], ROW_HEIGHT) - (value - core[1])) > 1e-3:
            sys.exit(f"floorplan: {value} um is off the row grid of the core")
    if notch[2] != die[2] or notch[3] != die[3] or not core[0] < notch[0] < core[2] or not core[1] < notch[1] < core[3]:
        sys.exit("floorplan: the notch must run from inside the core to the northeast corner of the die")
    notch_core = (core[2] - notch[0]) * (core[3] - notch[1])
    cell_area = args.synth_cell_area * args.cell_growth
    tap_share = args.tap_area / (2 * args.tap_distance * ROW_HEIGHT)
    return {
        "die": list(die), "core": list(core), "notch": list(notch),
        "cell_area_um2": round(cell_area, 1), "tap_share": round(tap_share, 5),
        "core_l_area_um2": round((core[2] - core[0]) * (core[3] - core[1]) - notch_core, 1),
    }


# MACROS

def top_edge_ok(y_top):
    phase = (y_top - TOP_EDGE_OFFSET) % TOP_EDGE_GRID
    return min(phase, TOP_EDGE_GRID - phase) < 0.01


def align_top_edge(y_top, mode):
    """Nearest top edge 0.8 um above a multiple of 6.9 um, below or above y_top."""
    return snap(y_top, TOP_EDGE_GRID, TOP_EDGE_OFFSET, mode)


def align_east_edge(x, width, step):
    """Steps a column by whole sites until its east edge lies just past a 6.9 um
    line, as the top edges do. The east faces carry the port 0 pins, and an edge
    late in its routing cell leaves that cell only a sliver beside the pins."""
    while not EAST_EDGE_PHASE[0] <= round((x + width) % TOP_EDGE_GRID, 4) <= EAST_EDGE_PHASE[1]:
        x = round(x + step, 4)
    return x


def clear_of_met5(bar_spans):
    """True where no chip met5 strap comes within spacing of the given y spans."""
    for low, high in bar_spans:
        for net, offset in MET5_OFFSETS.items():
            first = math.floor((low - offset) / MET5_PITCH) - 1
            for k in range(first, first + 4):
                strap_low = offset + k * MET5_PITCH
                strap_high = strap_low + MET5_WIDTH
                if strap_low < high + MET5_SPACING and strap_high > low - MET5_SPACING:
                    return False
    return True


def r90_strap_spans(y_bottom, bars):
    """Spans of the met5 straps laid on the met4 bars of an R90 macro."""
    spans = []
    for rects in bars.values():
        for x1, _, x2, _ in rects:
            centre = y_bottom + (x1 + x2) / 2
            spans.append((centre - MET5_WIDTH / 2, centre + MET5_WIDTH / 2))
    return spans


def place_rx(args, plan):
    """Receive array, 2 x 2 at R90, in the northwest arm under the top keep-out."""
    core, notch = plan["core"], plan["notch"]
    width, height = args.macro_height, args.macro_width     # R90 footprint
    array_width = 2 * width + CHANNEL_FACING
    free = notch[0] - KEEPOUT - core[0] - KEEPOUT - array_width
    x_west = snap(core[0] + KEEPOUT + free * RX_WEST_SHARE, SITE_WIDTH, core[0], "down")
    x_west = align_east_edge(x_west, width, -SITE_WIDTH)
    x_east = snap(x_west + width + CHANNEL_FACING, SITE_WIDTH, core[0], "up")
    columns = [x_west, align_east_edge(x_east, width, SITE_WIDTH)]

    # Step the upper row down the 6.9 um grid until its bar straps clear the chip straps.
    y_top = align_top_edge(core[3] - KEEPOUT, "down")
    while not clear_of_met5(r90_strap_spans(y_top - height, args.bars)):
        y_top = round(y_top - TOP_EDGE_GRID, 4)
    upper = round(y_top - height, 4)
    y_top = align_top_edge(upper - CHANNEL, "down")
    while not clear_of_met5(r90_strap_spans(y_top - height, args.bars)):
        y_top = round(y_top - TOP_EDGE_GRID, 4)
    lower = round(y_top - height, 4)

    slots = []
    for y in (upper, lower):
        for x in columns:
            slots.append({"x": x, "y": y, "width": width, "height": height, "orient": "R90"})
    return slots, [columns[0], lower, columns[1] + width, upper + height]


def place_tx(args, plan, count):
    """Transmit array, two rows at R0 in the southeast, east columns filled first."""
    core = plan["core"]
    width, height = args.macro_width, args.macro_height
    columns = math.ceil(count / 2)
    x_east = snap(core[2] - KEEPOUT - width, SITE_WIDTH, core[0], "down")
    xs = [round(x_east - k * (width + CHANNEL), 4) for k in range(columns)]
    xs = [snap(x, SITE_WIDTH, core[0], "down") for x in xs]

    lower = round(align_top_edge(core[1] + KEEPOUT + height, "up") - height, 4)
    upper = round(align_top_edge(lower + height + CHANNEL_FACING + height, "up") - height, 4)

    slots = []
    upper_count = count // 2
    for k in range(columns):
        if k < upper_count:
            slots.append({"x": xs[k], "y": upper, "width": width, "height": height, "orient": "R0"})
        slots.append({"x": xs[k], "y": lower, "width": width, "height": height, "orient": "R0"})
    return slots, [xs[-1], lower, xs[0] + width, upper + height]


def channel_mouths(slots):
    """Soft blockages where the channels of one array open to the rest of the core."""
    rows = sorted({slot["y"] for slot in slots})
    mouths = []

    # Channels between rows open at both ends of the array.
    west = min(slot["x"] for slot in slots)
    east = max(slot["x"] + slot["width"] for slot in slots)
    for lower, upper in zip(rows, rows[1:]):
        y1 = max(slot["y"] + slot["height"] for slot in slots if slot["y"] == lower)
        mouths.append([west, y1, west + MOUTH_DEPTH, upper])
        mouths.append([east - MOUTH_DEPTH, y1, east, upper])

    # Channels between columns open on the outer side of the outer rows.
    for row in rows:
        in_row = sorted((slot for slot in slots if slot["y"] == row), key=lambda slot: slot["x"])
        for left, right in zip(in_row, in_row[1:]):
            x1, x2 = left["x"] + left["width"], right["x"]
            y1, y2 = row, row + left["height"]
            if row == rows[0]:
                mouths.append([x1, y1, x2, y1 + MOUTH_DEPTH])
            if row == rows[-1]:
                mouths.append([x1, y2 - MOUTH_DEPTH, x2, y2])
    return [[round(value, 4) for value in box] for box in mouths]


# PINS

def pin_groups():
    """Port patterns by side; the Tcl finds the ports by query and sorts them."""
    return {
        "west": [("tps_rx", "tps_rx_*"), ("tps_tx", "tps_tx_*")],
        "south": [("reg", "reg_*"), ("scan", "scan_*"), ("clocks", "clk_* rst_*")],
        "notch_south": [("pms_tx", "pms_tx_*"), ("rrc", "rrc_*")],
        "notch_west": [("pms_rx", "pms_rx_*")],
    }


def tcl_list(values):
    return "{" + " ".join(f"{v:g}" for v in values) + "}"


def notch_tcl(plan):
    core, notch = plan["core"], plan["notch"]
    lines = [
        "# generated by flow/floorplan.py",
        "set block [ord::get_db_block]",
        "set dbu [$block getDbUnitsPerMicron]",
        f"set notch {tcl_list(notch)}",
        "lassign [lmap value $notch {expr {round($value * $dbu)}}] notch_x1 notch_y1 notch_x2 notch_y2",
        "",
        "# NOTCH ROWS",
        "# Rows above the notch line are cut back to its west edge.",
        "foreach row [$block getRows] {",
        "  lassign [$row getOrigin] x y",
        "  if {$y < $notch_y1} continue",
        "  set site [$row getSite]",
        "  set sites [expr {($notch_x1 - $x) / [$site getWidth]}]",
        "  set name [$row getName]",
        "  set orient [$row getOrient]",
        "  odb::dbRow_destroy $row",
        "  if {$sites > 0} {",
        "    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]",
        "  }",
        "}",
        "",
        "# NOTCH BLOCKAGES",
        "# The obstructions start a micron inside the notch, so that the rails",
        "# of the rows along its edges stay whole.",
        "odb::dbBlockage_create $block $notch_x1 $notch_y1 $notch_x2 $notch_y2",
        f"set inset [expr {{round({NOTCH_OBSTRUCTION_INSET} * $dbu)}}]",
        "foreach layer {met1 met2 met3 met4 met5} {",
        "  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \\",
        "    [expr {$notch_x1 + $inset}] [expr {$notch_y1 + $inset}] $notch_x2 $notch_y2",
        "}",
        "",
    ]
    return lines


def pins_tcl(plan):
    die, core, notch = plan["die"], plan["core"], plan["notch"]
    groups = pin_groups()

    south_mid = (core[0] + core[2]) / 2

    lines = [
        "proc ports_of {patterns} {",
        "  set names {}",
        "  foreach pattern $patterns {",
        "    foreach port [get_ports -quiet $pattern] { lappend names [get_name $port] }",
        "  }",
        "  # Bus bits in index order, names alphabetically.",
        "  lsort -unique -command compare_ports $names",
        "}",
        "",
        "proc compare_ports {a b} {",
        "  regexp {^([^\\[]*)(?:\\[(\\d+)\\])?$} $a - base_a index_a",
        "  regexp {^([^\\[]*)(?:\\[(\\d+)\\])?$} $b - base_b index_b",
        "  if {$base_a ne $base_b} { return [string compare $base_a $base_b] }",
        "  expr {($index_a eq \"\" ? 0 : $index_a) - ($index_b eq \"\" ? 0 : $index_b)}",
        "}",
        "",
        "# Inner notch edges lie inside the die, so these pins are drawn in odb.",
        "proc notch_pin {name layer x1 y1 x2 y2} {",
        "  set block [ord::get_db_block]",
        "  set dbu [$block getDbUnitsPerMicron]",
        "  set bterm [$block findBTerm $name]",
        "  foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }",
        "  set bpin [odb::dbBPin_create $bterm]",
        "  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \\",
        "    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]",
        "  $bpin setPlacementStatus FIRM",
        "}",
        "",
    ]

    # WEST EDGE: receive centred in the upper half, transmit in the lower half
    lines += ["# WEST EDGE"]
    halves = {"tps_rx": ((core[1] + core[3]) / 2, core[3]), "tps_tx": (core[1], (core[1] + core[3]) / 2)}
    for name, pattern in groups["west"]:
        low, high = halves[name]
        lines += [
            f"set names [ports_of {{{pattern}}}]",
            f"set y [expr {{{(low + high) / 2:.3f} + ([llength $names] - 1) * {WEST_PIN_PITCH} / 2.0}}]",
            "foreach name $names {",
            f"  set track [expr {{round(($y - {MET3_OFFSET}) / {MET3_PITCH}) * {MET3_PITCH} + {MET3_OFFSET}}}]",
            f"  place_pin -pin_name $name -layer met3 -location [list {die[0] + PIN_DEPTH / 2:g} $track] -pin_size {{{PIN_DEPTH} 0.3}}",
            f"  set y [expr {{$y - {WEST_PIN_PITCH}}}]",
            "}",
            "",
        ]

    # SOUTH EDGE: register port west of the scan pins, clocks and resets in the centre
    lines += ["# SOUTH EDGE"]
    lines += [
        f"set centre {south_mid:.3f}",
        "set clocks [ports_of {clk_* rst_*}]",
        "set scan [ports_of {scan_*}]",
        "set register [ports_of {reg_*}]",
        f"set x [expr {{$centre - ([llength $clocks] - 1) * {SOUTH_PIN_PITCH * 2} / 2.0}}]",
        "set south {}",
        "foreach name $clocks {",
        "  lappend south $name $x",
        f"  set x [expr {{$x + {SOUTH_PIN_PITCH * 2}}}]",
        "}",
        f"set x [expr {{$centre - ([llength $clocks] - 1) * {SOUTH_PIN_PITCH * 2} / 2.0 - {SOUTH_PIN_PITCH * 3}}}]",
        "foreach name [concat [lreverse $scan] [lreverse $register]] {",
        "  lappend south $name $x",
        f"  set x [expr {{$x - {SOUTH_PIN_PITCH}}}]",
        "}",
        "foreach {name x} $south {",
        f"  set track [expr {{round(($x - {MET2_OFFSET}) / {MET2_PITCH}) * {MET2_PITCH} + {MET2_OFFSET}}}]",
        f"  place_pin -pin_name $name -layer met2 -location [list $track {die[1] + PIN_DEPTH / 2:g}] -pin_size {{0.28 {PIN_DEPTH}}}",
        "}",
        "",
    ]

    # NOTCH SOUTH-FACING EDGE
    lines += ["# NOTCH SOUTH-FACING EDGE"]
    notch_south_mid = (notch[0] + core[2]) / 2
    lines += [
        f"set names [concat [ports_of {{{groups['notch_south'][0][1]}}}] [ports_of {{{groups['notch_south'][1][1]}}}]]",
        f"set x [expr {{{notch_south_mid:.3f} - ([llength $names] - 1) * {NOTCH_PIN_PITCH} / 2.0}}]",
        "foreach name $names {",
        f"  set track [expr {{round(($x - {MET2_OFFSET}) / {MET2_PITCH}) * {MET2_PITCH} + {MET2_OFFSET}}}]",
        f"  notch_pin $name met2 [expr {{$track - 0.14}}] {notch[1] - PIN_DEPTH:g} [expr {{$track + 0.14}}] {notch[1]:g}",
        f"  set x [expr {{$x + {NOTCH_PIN_PITCH}}}]",
        "}",
        "",
    ]

    # NOTCH WEST-FACING EDGE
    lines += ["# NOTCH WEST-FACING EDGE"]
    notch_west_mid = (notch[1] + core[3]) / 2
    lines += [
        f"set names [ports_of {{{groups['notch_west'][0][1]}}}]",
        f"set y [expr {{{notch_west_mid:.3f} + ([llength $names] - 1) * {NOTCH_PIN_PITCH} / 2.0}}]",
        "foreach name $names {",
        f"  set track [expr {{round(($y - {MET3_OFFSET}) / {MET3_PITCH}) * {MET3_PITCH} + {MET3_OFFSET}}}]",
        f"  notch_pin $name met3 {notch[0] - PIN_DEPTH:g} [expr {{$track - 0.15}}] {notch[0]:g} [expr {{$track + 0.15}}]",
        f"  set y [expr {{$y - {NOTCH_PIN_PITCH}}}]",
        "}",
        "",
        "# Every port must have a place by now.",
        "foreach bterm [$block getBTerms] {",
        "  if {[llength [$bterm getBPins]] == 0} {",
        "    utl::error FLW 901 \"port [$bterm getName] has no side in the floorplan\"",
        "  }",
        "}",
        "",
    ]
    return lines


def write_macros_tcl(path, plan, args):
    lines = [
        "# generated by flow/floorplan.py",
        "set block [ord::get_db_block]",
        "set dbu [$block getDbUnitsPerMicron]",
        "",
        "set rx {}",
        "set tx {}",
        "foreach inst [$block getInsts] {",
        f"  if {{[[$inst getMaster] getName] ne \"{args.macro_name}\"}} continue",
        f"  if {{[string match {{{args.rx_pattern}}} [$inst getName]]}} {{",
        "    lappend rx $inst",
        f"  }} elseif {{[string match {{{args.tx_pattern}}} [$inst getName]]}} {{",
        "    lappend tx $inst",
        "  } else {",
        "    utl::error FLW 902 \"SRAM [$inst getName] belongs to neither array\"",
        "  }",
        "}",
        "",
        "proc by_name {a b} { string compare [$a getName] [$b getName] }",
        "",
    ]
    for side, slots in (("rx", plan["rx_slots"]), ("tx", plan["tx_slots"])):
        lines += [
            f"# {side.upper()} ARRAY",
            f"if {{[llength ${side}] != {len(slots)}}} {{",
            f"  utl::error FLW 903 \"found [llength ${side}] {side} SRAMs, the floorplan has {len(slots)} places\"",
            "}",
            "set slots {",
        ]
        lines += [f"  {{{s['x']:g} {s['y']:g} {s['orient']}}}" for s in slots]
        lines += [
            "}",
            f"foreach inst [lsort -command by_name ${side}] slot $slots {{",
            "  lassign $slot x y orient",
            "  $inst setOrient $orient",
            "  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]",
            "  $inst setPlacementStatus FIRM",
            "}",
            "",
        ]
    lines += ["# CHANNEL MOUTHS"]
    for box in plan["mouths"]:
        lines += [
            f"set blockage [odb::dbBlockage_create $block {' '.join(f'[expr {{round({v:g} * $dbu)}}]' for v in box)}]",
            "$blockage setSoft",
        ]
    lines.append("")
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Writes the mallow_rtx floorplan scripts.")
    parser.add_argument("--count", required=True, help="synthesis count file (cell_area_um2, macros)")
    parser.add_argument("--die", type=float, nargs=4, required=True, help="x1 y1 x2 y2 in um")
    parser.add_argument("--core", type=float, nargs=4, required=True, help="bounding box of the L core")
    parser.add_argument("--notch", type=float, nargs=4, required=True, help="notch, up to the die's northeast corner")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--macro-name", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    parser.add_argument("--rx-pattern", default="*rx*")
    parser.add_argument("--tx-pattern", default="*tx*")
    parser.add_argument("--rx-macros", type=int, default=4)
    parser.add_argument("--utilization", type=float, default=0.46)
    parser.add_argument("--cell-growth", type=float, default=1.12,
                        help="placed over synthesized cell area (scan flops, port and repair buffers)")
    parser.add_argument("--tap-distance", type=float, default=14.0)
    parser.add_argument("--tap-area", type=float, default=0.46 * ROW_HEIGHT)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    count = read_count(args.count)
    args.synth_cell_area = count["cell_area_um2"]
    args.macro_width, args.macro_height, args.bars = read_macro_lef(args.macro_lef)
    macros = int(count["macros"])
    tx_count = macros - args.rx_macros
    if not 3 <= tx_count <= 6:
        sys.exit(f"floorplan: {tx_count} transmit SRAMs; the floorplan places 3 to 6")

    macro_area = macros * args.macro_width * args.macro_height
    plan = fixed_outline(args)
    plan["rx_slots"], plan["rx_array"] = place_rx(args, plan)
    plan["tx_slots"], plan["tx_array"] = place_tx(args, plan, tx_count)
    plan["mouths"] = channel_mouths(plan["rx_slots"]) + channel_mouths(plan["tx_slots"])
    plan["utilization_target"] = args.utilization
    plan["expected_utilization"] = round((plan["cell_area_um2"] + macro_area +
                                          plan["tap_share"] * (plan["core_l_area_um2"] - macro_area)) /
                                         plan["core_l_area_um2"], 4)
    plan["pins"] = pin_groups()
    plan["keepout"] = KEEPOUT

    # Both arrays must clear the notch and the core edge by the keep-out.
    core, notch = plan["core"], plan["notch"]
    for slot in plan["rx_slots"] + plan["tx_slots"]:
        x1, y1 = slot["x"], slot["y"]
        x2, y2 = x1 + slot["width"], y1 + slot["height"]
        inside = x1 >= core[0] + KEEPOUT - 0.01 and y1 >= core[1] + KEEPOUT - 0.01 and \
            x2 <= core[2] - KEEPOUT + 0.01 and y2 <= core[3] - KEEPOUT + 0.01
        clear = x2 <= notch[0] - KEEPOUT + 0.01 or y2 <= notch[1] - KEEPOUT + 0.01
        if not (inside and clear and top_edge_ok(y2)):
            sys.exit(f"floorplan: macro slot {slot} breaks the keep-out or the top-edge grid")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "outline.tcl").write_text("\n".join(notch_tcl(plan) + pins_tcl(plan)))
    write_macros_tcl(out / "macros.tcl", plan, args)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    print(f"floorplan: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"notch {notch[2] - notch[0] - (plan['die'][2] - core[2]):.2f} x "
          f"{notch[3] - notch[1] - (plan['die'][3] - core[3]):.2f} um, "
          f"L area {plan['core_l_area_um2'] / 1e6:.3f} mm2, expected utilization {plan['expected_utilization']:.3f}")


if __name__ == "__main__":
    main()
