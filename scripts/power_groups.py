#!/usr/bin/env python3
# Power of the top's own instances by group

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placed_kinds import KINDS, classify  # noqa: E402

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage"]
GROUPS = ["clock", "sequential", "combinational", "macro", "spares"]
GROUP_OF_KIND = {"clock tree": "clock", "clock gates": "clock", "scan flops": "sequential",
                 "other flops": "sequential", "SRAMs": "macro", "slice": "macro", "spares": "spares"}
SLICE_INSTANCE = re.compile(r"^u_slice[0-3]($|[./])")


def read_instances(path):
    """Return [(instance, cell, internal, switching, leakage)] in watts; stop on any line that does not parse."""
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            sys.exit(f"power_groups: {path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                values = [float(field) for field in fields[2:]]
            except ValueError as error:
                sys.exit(f"power_groups: {path} line {number} does not parse ({error}): {line.rstrip()}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                sys.exit(f"power_groups: {path} line {number}: parts do not add up to the total")
            rows.append((fields[0], fields[1], *values[:3]))
    return rows


def read_signoff_groups(path):
    """Return {instance: group} from the GROUP lines of the sign-off's clock log, if there is one."""
    groups = {}
    if not os.path.exists(path):
        return groups
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP":
            groups.setdefault(words[2], words[1])
    return groups


def group_of(name, cell):
    """Return the placed kind and power group of one instance."""
    matches = classify(name, cell)
    if len(matches) != 1:
        sys.exit(f"power_groups: {name} ({cell}) matches {len(matches)} kind rules")
    kind = matches[0][0]
    return kind, GROUP_OF_KIND.get(kind, "combinational")


def add(table, key, row):
    entry = table.setdefault(key, [0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index in range(3):
        entry[index + 1] += row[index + 2] * 1e3


def print_table(title, table, order):
    print(title)
    print(f"  {'':18s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    whole = [0, 0.0, 0.0, 0.0]
    for key in order:
        count, internal, switching, leakage = table.get(key, [0, 0.0, 0.0, 0.0])
        print(f"  {key:18s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:9.4f} "
              f"{internal + switching + leakage:9.3f}")
        whole = [whole[0] + count, whole[1] + internal, whole[2] + switching, whole[3] + leakage]
    print(f"  {'sum':18s} {whole[0]:7d} {whole[1]:9.3f} {whole[2]:9.3f} {whole[3]:9.4f} {sum(whole[1:]):9.3f}")
    return sum(whole[1:])


def macro_adders(limits_file, rows):
    """Return the mW that the sign-off adds for macros by power.macro_mw, and its text."""
    if not os.path.exists(limits_file):
        return 0.0, "no limits file"
    with open(limits_file, "rb") as file:
        adders = tomllib.load(file).get("power", {}).get("macro_mw", {})
    total = 0.0
    texts = []
    for cell, milliwatts in adders.items():
        count = sum(1 for row in rows if row[1] == cell)
        total += count * milliwatts
        texts.append(f"{count} x {cell} at {milliwatts} mW")
    return total, ", ".join(texts) or "none"


def level(runs, design, limits_dir):
    """Read one level's sign-off run and print its groups."""
    folder = os.path.join(runs, design)
    print(f"power_groups: reading {folder}")
    if not os.path.isdir(folder):
        sys.exit(f"power_groups: no sign-off run folder {folder}")
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    figures = json.load(open(os.path.join(folder, "report.json")))["figures"]
    signoff_groups = read_signoff_groups(os.path.join(folder, "power", "clocks.log"))
    print(f"power_groups: {len(rows)} instances")

    # Group the own instances
    groups = {}
    kinds = {}
    total = {}
    slices = []
    disagree = {}
    for row in rows:
        name, cell = row[0], row[1]
        kind, group = group_of(name, cell)
        add(total, "all", row)
        if SLICE_INSTANCE.match(name):
            slices.append(row)
            continue
        if kind == "fill":
            continue
        add(groups, group, row)
        add(kinds, kind, row)

        # Compare with the sign-off's own clock and register lists
        if signoff_groups and group in ("clock", "sequential"):
            theirs = signoff_groups.get(name, "combinational")
            if theirs != group:
                disagree[(group, theirs)] = disagree.get((group, theirs), 0) + 1

    print()
    count, internal, switching, leakage = total["all"]
    print(f"{design}: instances.tsv total {internal + switching + leakage:.3f} mW "
          f"(internal {internal:.3f}, switching {switching:.3f}, leakage {leakage:.4f}), "
          f"report.json power_mw {figures['power_mw']:.3f}")
    own = print_table(f"{design} own instances by group{' (outside u_slice*)' if slices else ''}:", groups, GROUPS)
    print_table(f"{design} own instances by placed kind:", kinds, KINDS)
    if slices:
        print(f"  the slices' own rows: {len(slices)}, "
              f"{sum(row[2] + row[3] + row[4] for row in slices) * 1e3:.3f} mW in instances.tsv")
    print()
    print("Sign-off figures (report.json), mW:")
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        mine = groups.get(key.split("_")[0], [0, 0.0, 0.0, 0.0])
        print(f"  {key:24s} {figures[key]:9.3f}   own instances {sum(mine[1:]):9.3f}")
    if signoff_groups:
        clock_count = sum(1 for name, theirs in signoff_groups.items()
                          if theirs == "clock" and not SLICE_INSTANCE.match(name))
        print(f"  sign-off clock list: {clock_count} instances, here {groups.get('clock', [0])[0]}; "
              f"disagreements {sum(disagree.values())} {disagree if disagree else ''}")
    adders, adder_text = macro_adders(os.path.join(limits_dir, f"{design}.limits.toml"), rows)
    print(f"  macro power added outside instances.tsv: {adders:.3f} mW ({adder_text})")
    return rows, figures, own, adders, slices


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="folder with one sign-off run folder for each level")
    parser.add_argument("--top", default="pucch_rx")
    parser.add_argument("--slice", default="pucch_slice")
    parser.add_argument("--limits", default="signoff", help="folder of the levels' limits files")
    args = parser.parse_args()

    slice_rows, slice_figures, slice_own, slice_adders, _ = level(args.runs, args.slice, args.limits)
    print()
    top_rows, top_figures, top_own, top_adders, slices = level(args.runs, args.top, args.limits)

    # Compare the top less its slices with the own instances
    difference = top_figures["power_mw"] - len(slices) * slice_figures["power_mw"]
    print()
    print("Top less its slices, mW:")
    print(f"  {args.top} power_mw {top_figures['power_mw']:.3f} - {len(slices)} x {args.slice} power_mw "
          f"{slice_figures['power_mw']:.3f} = {difference:.3f}")
    print(f"  sum over own instances in instances.tsv             = {top_own:.3f}")
    print(f"  difference {difference - top_own:.3f}, of which power.macro_mw of the top's SRAMs {top_adders:.3f}, "
          f"left {difference - top_own - top_adders:.4f}")
    print("Note: each flop's clock-pin internal power is part of its instance power, so it counts in sequential, "
          "as in OpenSTA; clock holds the tree's buffers and the clock gates only.")
    if abs(difference - top_own - top_adders) > 0.01:
        sys.exit("power_groups: FAIL, the difference is not explained by the macro adders")
    print("power_groups: every line parsed, every instance grouped")


if __name__ == "__main__":
    main()
