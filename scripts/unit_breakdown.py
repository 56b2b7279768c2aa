#!/usr/bin/env python3
# Registers, clock gates and logic of the large spine units

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^  ([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
UNITS = ["ml_search_ring", "alloc_table", "ml_search", "ml_search_dtx", "metric_queue", "dec_egress", "metric_sum"]
# table entries of the allocation table, the rest of its flops are control
TABLE_REGISTERS = re.compile(r"^g_slot\[\]\.(slot_bank|floor_bank|g_user\[\]\.user_bank)\[\]$")


def base(module):
    return re.sub(r"\$\d+$", "", module)


def read_netlist(path):
    """Return {module: [(type, instance)]} of a netlist written with its hierarchy."""
    modules = {}
    module = None
    for line in open(path):
        header = re.match(r"^module\s+(\S+?)\s*\(", line)
        if header:
            module = header.group(1)
            modules[module] = []
            continue
        if line.startswith("endmodule"):
            module = None
            continue
        found = INSTANCE.match(line)
        if module and found and found.group(1) not in ("input", "output", "inout", "wire", "assign"):
            modules[module].append((found.group(1), found.group(2).lstrip("\\")))
    return modules


def read_areas(path):
    """Return {cell: area} from the cell report beside the netlist, if there is one."""
    areas = {}
    if not os.path.exists(path):
        return areas
    for line in open(path):
        found = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_\w+|fakeram\S*)$", line)
        if found and int(found.group(1)) > 0:
            areas[found.group(3)] = float(found.group(2)) / int(found.group(1))
    return areas


class Design:
    def __init__(self, path):
        self.modules = read_netlist(path)
        self.areas = read_areas(re.sub(r"\.v$", ".cells.txt", path))

    def leaves(self, module):
        return [(kind, name) for kind, name in self.modules[module] if kind not in self.modules]

    def children(self, module):
        return [(kind, name) for kind, name in self.modules[module] if kind in self.modules]

    def size(self, module):
        """Return (cells, area, flops) of a module with everything below it."""
        cells = area = flops = 0
        for kind, name in self.modules[module]:
            if kind in self.modules:
                below = self.size(kind)
                cells, area, flops = cells + below[0], area + below[1], flops + below[2]
            else:
                cells += 1
                area += self.areas.get(kind, 0.0)
                flops += bool(FLOP.match(kind))
        return cells, area, flops

    def module(self, name):
        """Return the first module of a unit, or stop if there is none."""
        for module in self.modules:
            if base(module) == name:
                return module
        sys.exit(f"unit_breakdown: no module {name}")


def register_name(instance):
    name = re.sub(r"\$.*$", "", instance)
    return re.sub(r"\[\d+\]", "[]", name)


def logic_kind(cell):
    for kind, pattern in (("full adders", r"^(FA|HA|MAJ)"), ("inverters", r"^INV"), ("buffers", r"^BUF"),
                          ("tie cells", r"^TIE"), ("SRAMs", r"^fakeram"), ("clock gates", r"^ICG")):
        if re.match(pattern, cell):
            return kind
    return "other gates"


def row(label, cells, area, width=34):
    print(f"  {label:{width}s} {cells:7d} {area:9.1f}")


def breakdown(design, unit, skip=()):
    """Print the registers, kept units, clock gates and remaining logic of one unit."""
    module = design.module(unit)
    cells, area, flops = design.size(module)
    print(f"{unit}: {cells} cells, {area:.1f} um2, {flops} flops")
    print(f"  {'group':34s} {'cells':>7s} {'area um2':>9s}")

    # Registers by RTL name
    registers = {}
    for kind, name in design.leaves(module):
        if FLOP.match(kind):
            entry = registers.setdefault(register_name(name), [0, 0.0])
            entry[0] += 1
            entry[1] += design.areas.get(kind, 0.0)
    table = [0, 0.0]
    for name, (count, register_area) in sorted(registers.items(), key=lambda item: -item[1][0]):
        row(f"flops {name}", count, register_area)
        if unit == "alloc_table" and TABLE_REGISTERS.match(name):
            table = [table[0] + count, table[1] + register_area]
    total_flops = [sum(entry[0] for entry in registers.values()), sum(entry[1] for entry in registers.values())]
    if unit == "alloc_table":
        row("flops of the table entries", *table)
        row("other flops", total_flops[0] - table[0], total_flops[1] - table[1])
    row("all flops of the unit itself", *total_flops)

    # Kept units and clock gates below
    below = {}
    for kind, name in design.children(module):
        entry = below.setdefault(base(kind), [0, 0, 0.0, []])
        size = design.size(kind)
        entry[0] += 1
        entry[1] += size[0]
        entry[2] += size[1]
        entry[3].append(size[0])
    for kind, (count, child_cells, child_area, each) in sorted(below.items()):
        note = " (counted apart)" if kind in skip else ""
        spread = ""
        if count > 1:
            spread = f", {min(each)} each" if min(each) == max(each) else f", {min(each)} to {max(each)} each"
        row(f"{kind} x{count}{spread}{note}", child_cells, child_area, 34)

    # Remaining cells
    logic = {}
    for kind, name in design.leaves(module):
        if not FLOP.match(kind):
            entry = logic.setdefault(logic_kind(kind), [0, 0.0])
            entry[0] += 1
            entry[1] += design.areas.get(kind, 0.0)
    for kind, (count, logic_area) in sorted(logic.items(), key=lambda item: -item[1][0]):
        row(f"logic: {kind}", count, logic_area)
    row("logic of the unit itself", sum(entry[0] for entry in logic.values()),
        sum(entry[1] for entry in logic.values()))
    outside = [sum(below[kind][1] for kind in skip if kind in below), sum(below[kind][2] for kind in skip if kind in below)]
    if skip:
        row(f"{unit} without {', '.join(skip)}", cells - outside[0], area - outside[1])
    print()


def unit_table(design, top, limit):
    """Print every unit below the top of at least limit cells."""
    units = {}

    def walk(module, times):
        for kind, name in design.children(module):
            entry = units.setdefault(base(kind), [0, 0, 0.0, 0, 0])
            cells, area, flops = design.size(kind)
            own = len(design.leaves(kind))
            entry[0] += times
            entry[1] += times * cells
            entry[2] += times * area
            entry[3] += times * flops
            entry[4] += times * own
            walk(kind, times)
    walk(design.module(top), 1)
    print(f"Units of at least {limit} cells:")
    print(f"  {'unit':20s} {'places':>6s} {'cells':>7s} {'own':>7s} {'flops':>7s} {'area um2':>9s}")
    for name, (count, cells, area, flops, own) in sorted(units.items(), key=lambda item: -item[1][1]):
        if cells >= limit:
            print(f"  {name:20s} {count:6d} {cells:7d} {own:7d} {flops:7d} {area:9.1f}")
    print("  own: cells of the unit itself, without the kept units and clock gates below it")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist of the top with its units kept")
    parser.add_argument("--kept", help="the same with the compare-selects kept as well")
    parser.add_argument("--top", default="pucch_rx")
    parser.add_argument("--limit", type=int, default=1000)
    args = parser.parse_args()

    print(f"unit_breakdown: reading {args.netlist}")
    design = Design(args.netlist)
    unit_table(design, args.top, args.limit)
    for unit in UNITS:
        skip = ("ml_search_ring", "ml_search_dtx") if unit == "ml_search" else ()
        breakdown(design, unit, skip)

    # Compare-selects of the ring
    # They hold no registers, so the units build spreads their cells into the
    # ring. The build with them kept counts them, borders and all.
    if args.kept:
        print(f"unit_breakdown: reading {args.kept}")
        kept = Design(args.kept)
        for unit in ("ml_search_ring", "ml_search"):
            module = kept.module(unit)
            cells, area, flops = kept.size(module)
            print(f"{unit} with its kept modules: {cells} cells, {area:.1f} um2 "
                  f"(units build {design.size(design.module(unit))[0]} cells)")
            for kind, name in kept.children(module):
                if base(kind) in ("ml_search_pick", "ml_search_window"):
                    child = kept.size(kind)
                    print(f"  {name:34s} {base(kind):18s} {child[0]:6d} cells {child[1]:8.1f} um2")
            picks = [kept.size(kind) for kind, name in kept.children(module) if base(kind) == "ml_search_pick"]
            if picks:
                print(f"  {len(picks)} compare-selects, {sum(size[0] for size in picks)} cells, "
                      f"{sum(size[1] for size in picks):.1f} um2; the rest of the ring "
                      f"{cells - sum(size[0] for size in picks)} cells")
        print()
    print("unit_breakdown: done")


if __name__ == "__main__":
    main()
