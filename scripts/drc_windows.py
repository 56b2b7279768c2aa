#!/usr/bin/env python3
"""List the 10 um windows that a sign-off DRC run checked, from its clips."""

import argparse
import glob
import math
import os
import re
import statistics
import sys

import klayout.db as db


def axis_centre(spans):
    """Centre of the range that most spans share, or of their median."""
    low = max(span[0] for span in spans)
    high = min(span[1] for span in spans)
    if low < high:
        return (low + high) / 2
    return statistics.median((span[0] + span[1]) / 2 for span in spans)


def window_of(path, pitch):
    """Grid cell of a clip, from the range that its layers' shapes share.

    Layers that reach beyond a window and its margin (the die boundary, long
    straps) are left out, and so are slivers under 3 um, which a cell cut at
    the clip's edge leaves.
    """
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / pitch - 1e-9)
    rows = math.ceil(die.height() / pitch - 1e-9)
    boxes = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            boxes.append(region.bbox().to_dtype(layout.dbu))
    xs = [(box.left, box.right) for box in boxes if 3.0 <= box.width() < 1.5 * pitch] \
        or [(box.left, box.right) for box in boxes if box.width() < 1.5 * pitch]
    ys = [(box.bottom, box.top) for box in boxes if 3.0 <= box.height() < 1.5 * pitch] \
        or [(box.bottom, box.top) for box in boxes if box.height() < 1.5 * pitch]
    if not xs or not ys:
        raise ValueError("%s has no layer inside one window" % path)
    column = int((axis_centre(xs) - die.left) / (die.width() / columns))
    row = int((axis_centre(ys) - die.bottom) / (die.height() / rows))
    return column, row, columns * rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drc_dir", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--pitch", type=float, default=10.0)
    args = parser.parse_args()
    sets = {}
    for folder in args.drc_dir:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda name: int(re.search(r"window(\d+)", name).group(1)))
        if not clips:
            sys.exit("drc_windows: no window clips in %s" % folder)
        cells = set()
        for clip in clips:
            column, row, total = window_of(clip, args.pitch)
            cells.add((column, row))
        if len(cells) != len(clips):
            sys.exit("drc_windows: %d clips in %s give only %d windows" % (len(clips), folder, len(cells)))
        sets[folder] = cells
        print("%s: %d of %d windows" % (folder, len(cells), total))
        print("  " + " ".join("%d,%d" % cell for cell in sorted(cells)))
    names = list(sets)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            print("shared by %s and %s: %d" % (first, second, len(sets[first] & sets[second])))
    union = set().union(*sets.values())
    print("windows checked in all: %d" % len(union))


if __name__ == "__main__":
    main()
