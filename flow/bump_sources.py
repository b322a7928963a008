#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bump_sources.py
# IR feed points under the assumed supply bumps
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys


def tcl_value(path, name):
    text = open(path).read()
    match = re.search(r"^\s*set\s+%s\s+([-\d.]+)" % name, text, re.M)
    if not match:
        sys.exit("bump_sources: no '%s' in %s" % (name, path))
    return float(match.group(1))


def strap_options(path, layer):
    text = open(path).read()
    match = re.search(r"^add_pdn_stripe\s+-grid\s+core_grid\s+-layer\s+%s\s+(.*)$" % layer, text, re.M)
    if not match:
        sys.exit("bump_sources: no core_grid %s straps in %s" % (layer, path))
    words = match.group(1).split()
    options = dict(zip(words[::2], words[1::2]))
    for key in ("-width", "-spacing", "-pitch", "-offset", "-starts_with"):
        if key not in options:
            sys.exit("bump_sources: %s straps have no %s in %s" % (layer, key, path))
    return options


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Print power.sources for signoff from the M9 straps.")
parser.add_argument("--pdn", default="flow/pdn.tcl")
parser.add_argument("--outline", default="flow/outline.tcl")
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--layer", default="M9")
parser.add_argument("--bump-pitch", type=float, default=50.0, help="pitch of one rail's bumps (um)")
parser.add_argument("--pad", type=float, default=16.0, help="side of a bump pad (um)")
parser.add_argument("--origin", type=float, nargs=2, metavar=("X", "Y"),
                    help="first VDD bump from the die origin (um); default centres the array")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Core and straps
# ----------------------------------------------------------------------------

die_width = tcl_value(args.outline, "die_width")
die_height = tcl_value(args.outline, "die_height")
margin = tcl_value(args.settings, "core_margin")
core_left, core_bottom = margin, margin
core_right, core_top = die_width - margin, die_height - margin

straps = strap_options(args.pdn, args.layer)
width = float(straps["-width"])
spacing = float(straps["-spacing"])
pitch = float(straps["-pitch"])
offset = float(straps["-offset"])
first = {"POWER": "VDD", "GROUND": "VSS"}[straps["-starts_with"]]
second = "VSS" if first == "VDD" else "VDD"

# pdngen measures the offset to the centre of the first strap and keeps every
# strap whose centre lies in the core.
centres = {first: [], second: []}
for net, start in ((first, core_left + offset), (second, core_left + offset + width + spacing)):
    x = start
    while x <= core_right:
        centres[net].append(x)
        x += pitch

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# The two rails form one checkerboard of half the bump pitch, centred on the
# die, with VDD at its first corner.
half = args.bump_pitch / 2
columns = int((die_width - args.pad) // half) + 1
rows = int((die_height - args.pad) // half) + 1
x_origin = (die_width - (columns - 1) * half) / 2
y_origin = (die_height - (rows - 1) * half) / 2
if args.origin:
    x_origin, y_origin = args.origin
    columns = int((die_width - args.pad / 2 - x_origin) // half) + 1
    rows = int((die_height - args.pad / 2 - y_origin) // half) + 1

bumps = {"VDD": [], "VSS": []}
for column in range(columns):
    for row in range(rows):
        if (column + row) % 2:
            continue
        net = "VDD" if column % 2 == 0 else "VSS"
        bumps[net].append((x_origin + column * half, y_origin + row * half))

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# Signoff makes each point a square of the strap width, so points are spaced
# one strap width apart along every strap that lies wholly under the pad.
count = int(args.pad // width)
points = {"VDD": [], "VSS": []}
for net in ("VDD", "VSS"):
    for bump_x, bump_y in bumps[net]:
        for x in centres[net]:
            if x - width / 2 < bump_x - args.pad / 2 or x + width / 2 > bump_x + args.pad / 2:
                continue
            for index in range(count):
                y = bump_y + (index - (count - 1) / 2) * width
                if y - width / 2 < core_bottom or y + width / 2 > core_top:
                    continue
                points[net].append((round(x, 3), round(y, 3)))

for net in ("VDD", "VSS"):
    if not points[net]:
        sys.exit("bump_sources: no %s strap lies under a bump" % net)
    entries = ['["%s", %g, %g]' % (args.layer, x, y) for x, y in sorted(points[net])]
    print("sources.%s = [" % net)
    for start in range(0, len(entries), 4):
        print("  " + ", ".join(entries[start:start + 4]) + ",")
    print("]")
    print("# %s: %d bumps, %d points" % (net, len(bumps[net]), len(points[net])), file=sys.stderr)
