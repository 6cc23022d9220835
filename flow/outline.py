#!/usr/bin/env python3

import argparse
import math
from pathlib import Path

# KIT GRID
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
DIE_MARGIN = (12 * SITE_WIDTH, 2 * ROW_HEIGHT)     # die to core, x and y

# FIRST FLOORPLAN OF THE PLAN (mm): core aspect and notch shares
FIRST_CORE = (2.75, 2.95)
FIRST_NOTCH = (1.37, 1.47)

# MACRO
MACRO_SIZE = (683.1, 416.54)


def read_count(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        key, value = line.split()[:2]
        figures[key] = float(value)
    return figures


def derive(cell_area, macros, utilization, growth, tap_share):
    """L core area that gives the utilization, then the core and notch on the
    first floorplan's aspect and shares, snapped to whole sites and rows."""
    cells = cell_area * growth
    macro_area = macros * MACRO_SIZE[0] * MACRO_SIZE[1]
    l_area = (cells + macro_area * (1 - tap_share)) / (utilization - tap_share)

    width_share = FIRST_NOTCH[0] / FIRST_CORE[0]
    height_share = FIRST_NOTCH[1] / FIRST_CORE[1]
    box = l_area / (1 - width_share * height_share)
    height = math.sqrt(box * FIRST_CORE[1] / FIRST_CORE[0])
    width = box / height

    sites = round(width / SITE_WIDTH)
    rows = round(height / ROW_HEIGHT)
    notch_sites = round(width * width_share / SITE_WIDTH)
    notch_rows = round(height * height_share / ROW_HEIGHT)

    core_w, core_h = sites * SITE_WIDTH, rows * ROW_HEIGHT
    notch_w, notch_h = notch_sites * SITE_WIDTH, notch_rows * ROW_HEIGHT
    x0, y0 = DIE_MARGIN
    core = (x0, y0, x0 + core_w, y0 + core_h)
    die = (0.0, 0.0, core[2] + x0, core[3] + y0)
    notch = (core[2] - notch_w, core[3] - notch_h, die[2], die[3])
    l_core = core_w * core_h - notch_w * notch_h
    expected = (cells + macro_area + tap_share * (l_core - macro_area)) / l_core
    return {"l_area_target": l_area, "die": die, "core": core, "notch": notch,
            "notch_size": (notch_w, notch_h), "l_core": l_core, "expected": expected,
            "notch_share": notch_w * notch_h / (core_w * core_h), "cells": cells, "macro_area": macro_area}


def main():
    parser = argparse.ArgumentParser(description="Derives the L outline from a synthesis count.")
    parser.add_argument("--count", required=True, help="synthesis count file (cell_area_um2, macros)")
    parser.add_argument("--utilization", type=float, default=0.46)
    parser.add_argument("--cell-growth", type=float, default=1.12,
                        help="placed over synthesized cell area (scan flops, port and repair buffers)")
    parser.add_argument("--tap-distance", type=float, default=14.0)
    args = parser.parse_args()

    count = read_count(args.count)
    tap_share = SITE_WIDTH / (2 * args.tap_distance)
    plan = derive(count["cell_area_um2"], int(count["macros"]), args.utilization, args.cell_growth, tap_share)

    fmt = lambda box: " ".join(f"{value:.2f}".rstrip("0").rstrip(".") if value else "0" for value in box)
    print(f"# cells {count['cell_area_um2']:.1f} um2 x {args.cell_growth} = {plan['cells']:.1f} um2, "
          f"{int(count['macros'])} macros {plan['macro_area']:.1f} um2, taps {tap_share:.4f} of the free rows")
    print(f"# L core {plan['l_core'] / 1e6:.4f} mm2 (target {plan['l_area_target'] / 1e6:.4f}), "
          f"notch {plan['notch_size'][0]:.2f} x {plan['notch_size'][1]:.2f} um inside the core, "
          f"{plan['notch_share']:.1%} of the core box, expected utilization {plan['expected']:.2%}")
    print(f"export DIE_AREA = {fmt(plan['die'])}")
    print(f"export CORE_AREA = {fmt(plan['core'])}")
    print(f"export NOTCH_AREA = {fmt(plan['notch'])}")


if __name__ == "__main__":
    main()
