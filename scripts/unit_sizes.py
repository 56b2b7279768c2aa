#!/usr/bin/env python3
"""Cell count of each unit from a synthesis cell report kept by module."""

import argparse
import re
import sys


def parse(path):
    """Return {module: (own cells, {submodule: count}, flops)} from the report."""
    modules = {}
    name = None
    in_sub = False
    for line in open(path):
        header = re.match(r"^=== (.+) ===", line)
        if header:
            name = header.group(1)
            in_sub = False
            if name != "design hierarchy":
                modules[name] = [0, {}, 0]
            continue
        if name is None or name == "design hierarchy":
            continue
        cells = re.match(r"^\s+(\d+)\s+[\d.]+ cells$", line)
        if cells:
            modules[name][0] = int(cells.group(1))
            continue
        if re.match(r"^\s+\d+\s+-\s+submodules$", line):
            in_sub = True
            continue
        sub = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
        if in_sub and sub:
            modules[name][1][sub.group(2)] = int(sub.group(1))
            continue
        flop = re.match(r"^\s+(\d+)\s+[\d.]+\s+(DFF|SDF)\S*_ASAP7\S*$", line)
        if flop:
            modules[name][2] += int(flop.group(1))
    return modules


def total(modules, name, field):
    own, subs, flops = modules[name]
    value = own if field == 0 else flops
    for sub, count in subs.items():
        value += count * total(modules, sub, field)
    return value


def base(name):
    return re.sub(r"\$\d+$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--flat", type=int, help="cells of the flat netlist, to compare")
    args = parser.parse_args()
    modules = parse(args.report)
    if args.top not in modules:
        sys.exit(f"unit_sizes: no module {args.top} in {args.report}")

    # Add up every instance of each unit below the top
    units = {}
    def walk(name, times):
        own, subs, flops = modules[name]
        for sub, count in subs.items():
            key = base(sub)
            cells, regs = units.get(key, (0, 0))
            units[key] = (cells + times * count * total(modules, sub, 0),
                          regs + times * count * total(modules, sub, 2))
            walk(sub, times * count)
    walk(args.top, 1)

    whole = total(modules, args.top, 0)
    print(f"{'unit':22s} {'cells':>8s} {'flops':>7s}")
    for key, (cells, regs) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"{key:22s} {cells:8d} {regs:7d}")
    print(f"{args.top + ' own':22s} {modules[args.top][0]:8d} {modules[args.top][2]:7d}")
    print(f"{'total':22s} {whole:8d}")
    if args.flat:
        print(f"flat netlist: {args.flat} cells, {100.0 * (whole - args.flat) / args.flat:+.2f} %")


if __name__ == "__main__":
    main()
