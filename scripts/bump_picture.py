#!/usr/bin/env python3
import argparse
import csv
import glob
import math
import os
import sys
from pathlib import Path

import numpy

from bumps import read_settings
from ir_picture import text, write_png

BACKGROUND = (255, 255, 255)
DIE = ((242, 242, 242), (90, 90, 90))
MACRO = ((196, 200, 208), (110, 118, 132))
LANE = ((222, 206, 236), (128, 92, 160))
PADS = {"VDD": ((214, 48, 39), (120, 20, 15)), "VSS": ((44, 110, 190), (15, 45, 100))}


def lef_size(platform, kind, name):
    for path in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
        inside = False
        for line in open(path):
            words = line.split()
            if words[:2] == [kind, name]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
            elif inside and words[:2] == ["END", name]:
                break
    raise SystemExit(f"no {kind} {name} with a SIZE in {platform}/lef")


def snap(value, step, up):
    steps = value / step
    return (math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)) * step


def floorplan(settings, lane_settings, platform):
    """Die, macro and lane boxes in um, placed as flow/floorplan.tcl places them."""
    width = float(settings["die_width"])
    height = float(settings["die_height"])
    margin = float(settings["core_margin"])
    site_width, row_height = lef_size(platform, "SITE", settings["site"])
    left = snap(margin, site_width, True)
    bottom = snap(margin, row_height, True)
    top = bottom + snap(height - margin - bottom, row_height, False)

    # MACRO ROWS
    # The snap of each macro to its pin track phase is left out, since it
    # moves a macro by less than 0.05 um.
    factor_width, factor_height = lef_size(platform, "MACRO", settings["factor_master"])
    _, history_height = lef_size(platform, "MACRO", settings["history_master"])
    channel = float(settings["channel_width"])
    macros = []
    for row, north in ((settings["north_row"].split(), True), (settings["south_row"].split(), False)):
        for position, label in enumerate(row):
            macro_height = history_height if label == "H" else factor_height
            x = left + position * factor_width + (position + 1) // 2 * channel
            y = top - macro_height if north else bottom + factor_height - macro_height
            macros.append((x, y, x + factor_width, y + macro_height))

    # LANE STACK
    halo = float(settings["macro_halo"])
    lane_width = float(lane_settings["die_width"])
    lane_height = float(lane_settings["die_height"])
    gap = float(settings["lane_gap"])
    count = len(settings["lane_stack"].split())
    band_bottom = bottom + factor_height + halo
    band_top = top - factor_height - halo
    stack = count * lane_height + (count - 1) * gap
    grid_y = float(settings["lane_grid_y"])
    y = (band_bottom + band_top + stack) / 2 - lane_height
    y = snap(y, grid_y, False) if y - snap(y, grid_y, False) <= grid_y / 2 else snap(y, grid_y, True)
    x = snap(left + float(settings["lane_west"]), float(settings["lane_grid"]), True)
    lanes = []
    for _ in range(count):
        lanes.append((x, y, x + lane_width, y + lane_height))
        y -= lane_height + gap
    return (0.0, 0.0, width, height), macros, lanes


def read_bumps(path, pad):
    bumps = []
    with open(path) as stream:
        rows = csv.reader(line for line in stream if not line.startswith("#"))
        header = next(rows, None)
        if header is None or header[:3] != ["net", "x_um", "y_um"]:
            raise SystemExit(f"{path} does not begin with the columns net,x_um,y_um")
        pad_column = next((index for index, name in enumerate(header) if name.startswith("pad")), None)
        for fields in rows:
            try:
                if len(fields) != len(header) or fields[0] not in PADS:
                    raise ValueError
                size = float(fields[pad_column]) if pad_column is not None else pad
                bumps.append((fields[0], float(fields[1]), float(fields[2]), size))
            except ValueError:
                raise SystemExit(f"{path}: cannot read the line '{','.join(fields)}'") from None
    if not bumps:
        raise SystemExit(f"{path} holds no bumps")
    return bumps


def box(image, scale, bounds, colours):
    height = image.shape[0]
    left, bottom, right, top = (round(value * scale) for value in bounds)
    fill, edge = colours
    image[height - top:height - bottom, left:right] = fill
    image[height - top:height - bottom, [left, right - 1]] = edge
    image[[height - top, height - bottom - 1], left:right] = edge


def main():
    parser = argparse.ArgumentParser(description="Bump map over the block's floorplan")
    parser.add_argument("settings", help="flow/settings.tcl")
    parser.add_argument("bumps", help="flow/bumps.csv")
    parser.add_argument("out", help="PNG to write")
    parser.add_argument("--lane-settings", default=None, help="default: lane/settings.tcl beside the settings")
    parser.add_argument("--scale", type=float, default=1.2, help="pixels per um")
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        raise SystemExit("FLOW_HOME is not set, so the kit's LEF sizes cannot be read")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    settings = read_settings(args.settings)
    lane_path = args.lane_settings or Path(args.settings).parent / "lane" / "settings.tcl"
    lane_settings = read_settings(lane_path)
    die, macros, lanes = floorplan(settings, lane_settings, platform)
    bumps = read_bumps(args.bumps, float(settings["bump_pad"]))

    # CANVAS
    # The legend row sits under the die.
    margin = 8
    legend = 22
    width = round(die[2] * args.scale) + 2 * margin
    height = round(die[3] * args.scale) + 2 * margin + legend
    image = numpy.full((height, width, 3), BACKGROUND, numpy.uint8)
    plan = image[margin:height - margin - legend, margin:width - margin]

    box(plan, args.scale, die, DIE)
    for bounds in macros:
        box(plan, args.scale, bounds, MACRO)
    for bounds in lanes:
        box(plan, args.scale, bounds, LANE)
    for net, x, y, size in bumps:
        box(plan, args.scale, (x - size / 2, y - size / 2, x + size / 2, y + size / 2), PADS[net])

    # LEGEND
    x = margin
    for net in ("VDD", "VSS"):
        image[height - legend + 4:height - legend + 16, x:x + 12] = PADS[net][0]
        text(image, x + 16, height - legend + 4, net, scale=2)
        x += 16 + 3 * 12 + 20

    write_png(args.out, image)
    counts = {net: sum(1 for bump in bumps if bump[0] == net) for net in PADS}
    print(f"{args.out}: {width} x {height} px, {counts['VDD']} VDD and {counts['VSS']} VSS bumps, "
          f"{len(macros)} macros, {len(lanes)} lanes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
