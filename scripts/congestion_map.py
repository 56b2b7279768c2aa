#!/usr/bin/env python3
# Congestion map of the top's band

import argparse
import os
import re
import subprocess
import sys

import numpy

SCALE = 6
SRAM_SIZE = (16.72, 42.0)
PIN_EDGE = 0.8


def fail(message):
    print("congestion_map: FAIL, " + message, flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="global route congestion report")
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the top")
parser.add_argument("--stamp", required=True, help="content stamp of the global route stage")
parser.add_argument("--routes", required=True, help="DEF that the global route stage wrote")
parser.add_argument("--out", required=True, help="PNG to write")
args = parser.parse_args()

# Read the die, the slices, the SRAMs and the placement blockages
text = open(args.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not units or not die:
    fail("no UNITS or DIEAREA in " + args.def_file)
dbu = int(units.group(1))
die_x, die_y = int(die.group(3)) / dbu, int(die.group(4)) / dbu
slices = [(int(y) / dbu, orient) for y, orient in
          re.findall(r"^\s*- u_slice\d pucch_slice \+ \w+ \( -?\d+ (-?\d+) \) (\w+) ;", text, re.M)]
srams = [(int(x) / dbu, int(y) / dbu, orient) for x, y, orient in
         re.findall(r"^\s*- \S+ fakeram_256x64 \+ \w+ \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M)]
if len(slices) != 4 or len(srams) != 2:
    fail("found %d slices and %d SRAMs in %s" % (len(slices), len(srams), args.def_file))
north = [y for y, orient in slices if orient in ("FS", "S")]
if len(north) != 2:
    fail("slice orientations %s" % [orient for _, orient in slices])
band_high = min(north)
rows = [int(y) / dbu for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)]
if not rows:
    fail("no rows in " + args.def_file)
band_low = min(rows)
blockages = []
section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
if section:
    for found in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
        blockages.append([int(value) / dbu for value in found.groups()])

# Check that the report belongs to the last global route
# The router writes the report only where edges overflow, so a report older
# than the stage's stamp is left from an earlier run. The routes of the run
# that followed the stamp must be there.
for path in (args.stamp, args.routes):
    if not os.path.isfile(path):
        fail("no " + path)
if os.path.getmtime(args.routes) < os.path.getmtime(args.stamp):
    fail("%s is older than %s, so the last global route did not finish" % (args.routes, args.stamp))
fresh = os.path.isfile(args.report) and os.path.getmtime(args.report) >= os.path.getmtime(args.stamp)

# Read the overflowed edges
edges = []
if fresh:
    pattern = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = "
                         r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    blocks = open(args.report).read().split("violation type:")[1:]
    if not blocks:
        fail("no violation in " + args.report)
    for block in blocks:
        found = pattern.search(block)
        if not found:
            fail("a violation without capacity, usage or box in " + args.report)
        capacity, usage, congestion = (int(value) for value in found.group(1, 2, 3))
        edges.append((congestion, capacity, [float(value) for value in found.group(4, 5, 6, 7)]))
else:
    print("congestion_map: the last global route wrote no report, so no gcell edge overflowed", flush=True)
print("congestion_map: %d overflowed gcell edges, %d tracks over" %
      (len(edges), sum(edge[0] for edge in edges)), flush=True)

# Draw the band with the SRAMs, their pin edges and the blockages
top = band_high + 4.0
bottom = min(band_low, min(y for _, y, _ in srams) - 20.0) - 4.0
width, height = int(die_x * SCALE), int((top - bottom) * SCALE)
image = numpy.full((height, width, 3), 40, dtype=numpy.uint8)


def box(x0, y0, x1, y1, colour):
    left, right = max(0, int(x0 * SCALE)), min(width, int(round(x1 * SCALE)) + 1)
    low, high = int((top - y1) * SCALE), int(round((top - y0) * SCALE)) + 1
    image[max(0, low):min(height, high), left:right] = colour


box(0, bottom, die_x, top, (70, 70, 70))
box(0, band_high, die_x, top, (120, 60, 70))
box(0, bottom, die_x, band_low, (120, 60, 70))
for x0, y0, x1, y1 in blockages:
    box(x0, y0, x1, y1, (85, 95, 140))
for x, y, orient in srams:
    box(x, y, x + SRAM_SIZE[0], y + SRAM_SIZE[1], (150, 200, 120))
    # The kit's SRAM has its pins on its left edge, which MY and R180 turn east.
    pin_x = x + SRAM_SIZE[0] - PIN_EDGE if orient in ("FN", "S") else x
    box(pin_x, y, pin_x + PIN_EDGE, y + SRAM_SIZE[1], (230, 220, 90))
worst = max([edge[0] for edge in edges] + [1])
for congestion, capacity, (x0, y0, x1, y1) in edges:
    shade = 120 + int(135 * congestion / worst)
    box(x0 - 0.6, y0 - 0.6, x1 + 0.6, y1 + 0.6, (shade, 30, 30))
with open(args.out + ".ppm", "wb") as picture:
    picture.write(b"P6 %d %d 255\n" % (width, height))
    picture.write(image.tobytes())
subprocess.run(["convert", args.out + ".ppm", args.out], check=True)
os.remove(args.out + ".ppm")
print("congestion_map: wrote " + args.out, flush=True)
