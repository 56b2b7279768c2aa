#!/usr/bin/env python3
# Placed cells of the top by kind

import argparse
import os
import re
import sys

SLICE = re.compile(r"^u_slice[0-3]$")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
SPECIAL = re.compile(r"^(FILLER|TAPCELL|DECAP|SDF|DFF|ASYNC_DFF|DHL|DLL|ICG|TIEHI|TIELO|fakeram|pucch_slice)")
SPARE = re.compile(r"^spare_c\d+_")

# Rules
# Each instance must match exactly one rule, by master and instance name.
# The fill and the slices are set apart, the rest are the top's own kinds.
RULES = [
    ("fill", "fill cells", lambda name, master: master.startswith("FILLER")),
    ("slice", "hardened slices", lambda name, master: master == "pucch_slice" and SLICE.match(name)),
    ("taps", "row taps", lambda name, master: master.startswith("TAPCELL") and name.startswith("TAP_TAPCELL_ROW_")),
    ("taps", "row ends", lambda name, master: master.startswith("TAPCELL") and name.startswith("PHY_EDGE_ROW_")),
    ("decaps", "decaps", lambda name, master: master.startswith("DECAP")),
    ("SRAMs", "SRAMs", lambda name, master: master.startswith("fakeram")),
    ("scan flops", "scan flops", lambda name, master: master.startswith("SDF")),
    ("other flops", "flops and latches", lambda name, master: re.match(r"^(DFF|ASYNC_DFF|DHL|DLL)", master)),
    ("clock gates", "clock gates", lambda name, master: master.startswith("ICG")),
    ("clock tree", "built trees", lambda name, master: BUFFER.match(master) and re.match(r"^(clkbuf_|clkload|delaybuf_)", name)),
    ("clock tree", "trunk, H and roots", lambda name, master: BUFFER.match(master)
        and re.match(r"^clock_(trunk|h|arm|pin|spine|early|sram|sram_pin)_buffer(_|$)", name)),
    ("clock tree", "delay buffers", lambda name, master: BUFFER.match(master)
        and re.match(r"^clock_\w*(delay|late)_buffer\d*$", name)),
    ("clock tree", "SRAM clock buffers", lambda name, master: BUFFER.match(master) and re.match(r"^sram_(clock|pin)_buffer_\d+$", name)),
    ("hold buffers", "hold buffers", lambda name, master: BUFFER.match(master) and re.match(r"^hold\d+$", name)),
    ("repair buffers", "setup rebuffering", lambda name, master: BUFFER.match(master)
        and re.match(r"^(rebuffer|split)\d+$", name)),
    ("repair buffers", "slew, load and fanout", lambda name, master: BUFFER.match(master)
        and re.match(r"^(load_slew|max_cap|max_length|fanout|wire)\d+$", name)),
    ("repair buffers", "port buffers", lambda name, master: BUFFER.match(master)
        and re.match(r"^(port_buffer_?\d+|input\d+|output\d+)$", name)),
    ("scan-out buffers", "scan-out buffers", lambda name, master: BUFFER.match(master) and re.match(r"^scan_out_buffer_\d+$", name)),
    ("tie cells", "tie cells", lambda name, master: re.match(r"^TIE(HI|LO)", master)),
    ("logic", "synthesis", lambda name, master: not SPECIAL.match(master) and (re.match(r"^_\d+_$", name) or "." in name)),
    ("logic", "rebuilt by setup repair", lambda name, master: not SPECIAL.match(master)
        and re.match(r"^(remap|clone)\d+$", name)),
]
KINDS = ["logic", "scan flops", "other flops", "clock gates", "clock tree", "hold buffers", "repair buffers",
         "scan-out buffers", "tie cells", "spares", "taps", "decaps", "SRAMs"]


def read_sizes(paths):
    """Return {master: area in um2} from the SIZE of each LEF macro."""
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    return sizes


def read_components(path):
    """Return (name, master, status) of every component of a DEF, and the die area in um2."""
    units = None
    die = None
    inside = False
    statement = ""
    components = []
    for line in open(path):
        if not inside:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0]) * (numbers[3] - numbers[1])
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        statement += line
        if ";" not in line:
            continue
        words = statement.split()
        statement = ""
        if len(words) < 3 or words[0] != "-":
            sys.exit(f"placed_kinds: cannot read the component: {' '.join(words)}")
        status = "UNPLACED"
        for word in words:
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                status = word
        components.append((words[1].replace("\\", ""), words[2], status))
    if not inside or units is None:
        sys.exit(f"placed_kinds: {path} has no COMPONENTS or UNITS")
    return components, die / units / units if die else None


def classify(name, master):
    """Return the (kind, rule) pairs that an instance matches."""
    # Spare cells and their tie-offs are told by name before any other rule.
    if SPARE.match(name):
        return [("spares", "spare cells")]
    return [(kind, label) for kind, label, test in RULES if test(name, master)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.exists(path):
            sys.exit(f"placed_kinds: no file {path}")
    print(f"placed_kinds: reading {len(args.lef)} LEF files")
    sizes = read_sizes(args.lef)
    print(f"placed_kinds: reading {args.def_file}")
    components, die = read_components(args.def_file)
    print(f"placed_kinds: {len(components)} components")

    # Sort every instance into its kind
    counts = {}
    areas = {}
    unplaced = 0
    unmatched = []
    doubled = []
    no_size = set()
    for name, master, status in components:
        matches = classify(name, master)
        if not matches:
            unmatched.append((name, master))
            continue
        if len(matches) > 1:
            doubled.append((name, master, matches))
            continue
        key = matches[0]
        counts[key] = counts.get(key, 0) + 1
        if master in sizes:
            areas[key] = areas.get(key, 0.0) + sizes[master]
        elif key[0] != "slice":
            no_size.add(master)
        if status not in ("PLACED", "FIXED") and key[0] not in ("slice", "fill"):
            unplaced += 1

    # Stop on anything that no rule or two rules take
    for name, master in unmatched[:10]:
        print(f"placed_kinds: no rule for {name} ({master})")
    for name, master, matches in doubled[:10]:
        print(f"placed_kinds: {name} ({master}) matches {len(matches)} rules: {matches}")
    if no_size:
        print(f"placed_kinds: no LEF size for {', '.join(sorted(no_size))}")
    if unmatched or doubled or no_size:
        sys.exit(f"placed_kinds: FAIL, {len(unmatched)} instances match no rule, {len(doubled)} match several, "
                 f"{len(no_size)} masters have no size")

    # Print the kinds
    own_count = sum(count for key, count in counts.items() if key[0] in KINDS)
    own_area = sum(area for key, area in areas.items() if key[0] in KINDS)
    print()
    print(f"{'kind':32s} {'cells':>8s} {'area um2':>10s} {'share':>7s}")
    for kind in KINDS:
        keys = [key for key in counts if key[0] == kind]
        count = sum(counts[key] for key in keys)
        area = sum(areas.get(key, 0.0) for key in keys)
        print(f"{kind:32s} {count:8d} {area:10.1f} {100.0 * area / own_area:6.1f}%")
        if len(keys) > 1:
            for key in sorted(keys, key=lambda key: -counts[key]):
                print(f"  {key[1]:30s} {counts[key]:8d} {areas.get(key, 0.0):10.1f}")
    print(f"{'own cells':32s} {own_count:8d} {own_area:10.1f}")
    print()
    print("Set apart:")
    print(f"  {'fill cells':30s} {counts.get(('fill', 'fill cells'), 0):8d} "
          f"{areas.get(('fill', 'fill cells'), 0.0):10.1f}")
    slices = counts.get(("slice", "hardened slices"), 0)
    slice_area = areas.get(("slice", "hardened slices"))
    print(f"  {'hardened slices':30s} {slices:8d} " + (f"{slice_area:10.1f}" if slice_area else f"{'no LEF':>10s}"))
    if die:
        print(f"  {'die':30s} {'':8s} {die:10.1f}")
    if unplaced:
        print(f"placed_kinds: {unplaced} own instances are not placed")
    print(f"placed_kinds: every instance matched one rule; {own_count} own cells, {own_area:.1f} um2")


if __name__ == "__main__":
    main()
