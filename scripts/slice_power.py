#!/usr/bin/env python3
# Power of the slice by unit and group

import argparse
import json
import os
import re
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
UNITS = [("u_ingress", "ingress"), ("u_strip", "seq_strip"), ("u_dft", "dft12"), ("u_store", "tap_store"),
         ("u_metric", "metric_acc"), ("u_egress", "slice_egress")]
UNIT_OF_PREFIX = dict(UNITS)
UNIT_ROWS = [unit for _, unit in UNITS] + ["clock tree", "spares", "other"]
GROUPS = ["clock", "sequential", "combinational", "macro"]
PREFIX = re.compile(r"^(u_[a-z]+)\.")
SPARE = re.compile(r"^spare_c\d+_")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
SCAN_PINS = {"SE", "SI"}
RARE_CHANGES = 0.25

# Cone marks
# Bits 0 to 5 are the units in UNITS order, then a top-level port and a scan pin.
PORT_MARK = 1 << len(UNITS)
SCAN_MARK = PORT_MARK << 1
UNIT_MASK = PORT_MARK - 1


def is_output(pin):
    return re.sub(r"\[\d+\]$", "", pin) in OUTPUT_PINS


def fail(message):
    sys.exit(f"slice_power: {message}")


def read_instances(path):
    """Return [(instance, cell, internal, switching, leakage)] in watts; stop on any line that does not parse."""
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError(f"{len(fields)} fields" if len(fields) != 6 else "no line end")
                values = [float(field) for field in fields[2:]]
            except ValueError as error:
                fail(f"{path} line {number} does not parse ({error}): {line.rstrip()}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path} line {number}: parts do not add up to the total")
            rows.append((fields[0], fields[1], *values[:3]))
    return rows


def read_clock_log(path):
    """Return ({instance: group}, period in s) from the sign-off's clock log; stop on any other line."""
    groups = {}
    period = None
    finished = False
    for number, line in enumerate(open(path), start=1):
        words = line.split()
        if finished:
            fail(f"{path} line {number}: text after SCRIPT FINISHED: {line.rstrip()}")
        if len(words) == 3 and words[0] == "GROUP" and words[1] in ("clock", "sequential"):
            if words[2] in groups:
                fail(f"{path} line {number}: {words[2]} is listed twice")
            groups[words[2]] = words[1]
        elif len(words) == 4 and words[0] == "CLOCK" and period is None:
            try:
                period = float(words[2])
            except ValueError:
                fail(f"{path} line {number} does not parse: {line.rstrip()}")
        elif words == ["SCRIPT", "FINISHED"]:
            finished = True
        else:
            fail(f"{path} line {number} does not parse: {line.rstrip()}")
    if not finished or period is None:
        fail(f"{path} has no CLOCK line or does not end in SCRIPT FINISHED")
    return groups, period


def unescape(text, path, number):
    """Undo the Tcl backslashes of an activity name."""
    if re.search(r"\\[^\[\]$\\\"{}]", text):
        fail(f"{path} line {number}: unknown escape in {text}")
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(path):
    """Return {pin: (toggles per second, duty)} with pins named INSTANCE.PIN; stop on any line that does not parse."""
    activity = {}
    depth = None
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(open(path), start=1):
        line = line.rstrip("\n")

        # Pass over the block that applies the table, which closes the file
        if depth == 0:
            fail(f"{path} line {number}: text after the closing block: {line}")
        if depth is not None or line.startswith("foreach "):
            depth = (depth or 0) + line.count("{") - line.count("}")
            if depth < 0:
                fail(f"{path} line {number}: unbalanced braces")
            continue

        found = pattern.match(line)
        try:
            if not found:
                raise ValueError("not an activity line")
            rate, duty = float(found.group(2)), float(found.group(3))
            if rate < 0 or not 0 <= duty <= 1:
                raise ValueError("rate below 0 or duty outside 0 to 1")
        except ValueError as error:
            fail(f"{path} line {number} does not parse ({error}): {line}")
        name = unescape(found.group(1), path, number)
        if name in activity:
            fail(f"{path} line {number}: {name} is set twice")
        activity[name] = (rate, duty)
    if depth != 0:
        fail(f"{path} does not end in a closed block")
    return activity


# Structural netlist
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(?P<escaped>\S+)|(?P<name>[A-Za-z_][\w$]*)"
                   r"|(?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(?P<symbol>[()\[\]{},;.:=])", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


class Netlist:
    """Flat netlist of one module: instances with their pin nets and the ports."""

    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.tokens = []
        position = 0
        while position < len(self.text):
            found = TOKEN.match(self.text, position)
            if not found:
                self.stop(position, "cannot read the text")
            position = found.end()
            for kind in ("escaped", "name", "number", "symbol"):
                if found.group(kind) is not None:
                    self.tokens.append((kind, found.group(kind), found.start()))
                    break
        self.index = 0
        self.buses = {}
        self.directions = {}
        self.cells = {}
        self.pins = {}
        self.aliases = {}
        self.parse()

    def stop(self, position, message):
        fail(f"{self.path} line {self.text.count(chr(10), 0, position) + 1}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", len(self.text))

    def take(self, text=None, kinds=None):
        kind, value, position = self.peek()
        if kind == "end":
            self.stop(position, "the file ends before endmodule")
        if (text is not None and value != text) or (kinds is not None and kind not in kinds) or kind == "end":
            self.stop(position, f"expected {text or '/'.join(kinds)}, found '{value}'")
        self.index += 1
        return kind, value

    def number(self):
        _, value = self.take(kinds=("number",))
        if not value.isdigit():
            self.stop(self.peek()[2], f"expected a plain number, found {value}")
        return int(value)

    def range(self):
        """Return the bit indices of an optional [msb:lsb], most significant first."""
        if self.peek()[1] != "[":
            return None
        self.take("[")
        first = self.number()
        last = first
        if self.peek()[1] == ":":
            self.take(":")
            last = self.number()
        self.take("]")
        step = -1 if first >= last else 1
        return list(range(first, last + step, step))

    def bits(self):
        """Return the nets of one expression, most significant first; None stands for a constant bit."""
        kind, value, position = self.peek()
        if value == "{":
            self.take("{")
            nets = self.bits()
            while self.peek()[1] == ",":
                self.take(",")
                nets += self.bits()
            self.take("}")
            return nets
        if kind == "number":
            self.take()
            if "'" not in value:
                self.stop(position, f"a bare number {value} has no width")
            return [None] * int(value.split("'")[0])
        kind, value = self.take(kinds=("name", "escaped"))
        if kind == "name" and value in KEYWORDS:
            self.stop(position, f"unexpected {value}")
        selected = self.range()
        if selected is not None:
            return [f"{value}[{bit}]" for bit in selected]
        if value in self.buses:
            return [f"{value}[{bit}]" for bit in self.buses[value]]
        return [value]

    def parse(self):
        self.take("module")
        self.module = self.take(kinds=("name", "escaped"))[1]
        self.take("(")
        while self.peek()[1] != ")":
            self.take(kinds=("name", "escaped"))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, position = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.take()
                left = self.bits()
                self.take("=")
                right = self.bits()
                self.take(";")
                if len(left) != len(right) or None in left:
                    self.stop(position, "an assign of unequal widths or to a constant")
                for target, source in zip(left, right):
                    if source is not None:
                        self.aliases[target] = source
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                self.stop(position, f"unexpected '{value}'")
        if self.index != len(self.tokens):
            self.stop(self.peek()[2], "text after endmodule")

    def declaration(self):
        _, direction = self.take()
        width = self.range()
        while True:
            _, name = self.take(kinds=("name", "escaped"))
            if width is not None:
                self.buses[name] = width
            if direction != "wire":
                for bit in ([f"{name}[{bit}]" for bit in width] if width is not None else [name]):
                    self.directions[bit] = direction
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        _, cell = self.take(kinds=("name", "escaped"))
        kind, name, position = self.peek()
        self.take(kinds=("name", "escaped"))
        if name in self.cells:
            self.stop(position, f"instance {name} appears twice")
        self.cells[name] = cell
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            _, pin = self.take(kinds=("name", "escaped"))
            self.take("(")
            nets = self.bits() if self.peek()[1] != ")" else []
            self.take(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.pins[name] = {pin: self.resolve(net) if net is not None else None for pin, net in pins.items()}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self):
        """Return ({net: driver}, {net: [loads]}), a driver or load being (instance, pin) or (None, port)."""
        drivers = {}
        loads = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if is_output(pin):
                    if net in drivers:
                        fail(f"net {net} has two drivers, {drivers[net]} and {(name, pin)}")
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
        for port, direction in self.directions.items():
            net = self.resolve(port)
            if direction == "input":
                if net in drivers:
                    fail(f"input port {port} meets the driver {drivers[net]}")
                drivers[net] = (None, port)
            else:
                loads.setdefault(net, []).append((None, port))
        undriven = [net for net in loads if net not in drivers]
        if undriven:
            fail(f"{len(undriven)} nets with loads have no driver, such as {undriven[0]}")
        return drivers, loads


def unit_of_name(name):
    """Return the unit that an instance's name gives, or None for a flat name."""
    found = PREFIX.match(name)
    if not found:
        return None
    if found.group(1) not in UNIT_OF_PREFIX:
        fail(f"{name} has the unknown unit prefix {found.group(1)}")
    return UNIT_OF_PREFIX[found.group(1)]


def count_units(mask):
    return bin(mask & UNIT_MASK).count("1")


def unit_of_mask(mask):
    return UNITS[(mask & UNIT_MASK).bit_length() - 1][1]


def attribute(netlist, kinds, named_units):
    """Return {instance: (unit, rule)} for the flat logic cells, by the cones of the netlist.

    A cell takes the unit of the registers, SRAMs and clock gate enables that its
    output cone reaches through logic. Where that cone reaches several units,
    or only scan pins and ports, it takes the unit of the registers and SRAMs
    driving its input cone. Cells left with several or no units are other.
    The scan enable and scan input pins end no cone.
    """
    drivers, loads = netlist.connect()
    mark = {unit: 1 << index for index, (_, unit) in enumerate(UNITS)}
    logic = [name for name, kind in kinds.items() if kind == "logic"]
    logic_set = set(logic)

    # Order the logic from inputs to outputs
    successors = {name: set() for name in logic}
    waiting = {name: 0 for name in logic}
    for name in logic:
        for pin, net in netlist.pins[name].items():
            if net is None or is_output(pin):
                continue
            source = drivers[net][0]
            if source in logic_set and name not in successors[source]:
                successors[source].add(name)
                waiting[name] += 1
    order = [name for name in logic if waiting[name] == 0]
    for name in order:
        for successor in successors[name]:
            waiting[successor] -= 1
            if waiting[successor] == 0:
                order.append(successor)
    if len(order) != len(logic):
        fail(f"{len(logic) - len(order)} logic cells sit on combinational loops")

    # Mark the units each cell's input cone starts from
    backward = {}
    for name in order:
        value = 0
        for pin, net in netlist.pins[name].items():
            if net is None or is_output(pin):
                continue
            source = drivers[net][0]
            if source is None:
                value |= PORT_MARK
            elif source in logic_set:
                value |= backward[source]
            elif kinds[source] in ("register", "sram", "named logic"):
                value |= mark[named_units[source]]
        backward[name] = value

    # Mark the units each cell's output cone ends in
    forward = {}
    for name in reversed(order):
        value = 0
        for pin, net in netlist.pins[name].items():
            if net is None or not is_output(pin):
                continue
            for sink, sink_pin in loads.get(net, []):
                if sink is None:
                    value |= PORT_MARK
                elif sink in logic_set:
                    value |= forward[sink]
                elif sink_pin in SCAN_PINS:
                    value |= SCAN_MARK
                elif sink_pin in ("CLK", "clk"):
                    continue
                elif kinds[sink] in ("register", "sram", "clock gate"):
                    value |= mark[named_units[sink]]
        forward[name] = value

    result = {}
    for name in logic:
        ends = count_units(forward[name])
        if ends == 1:
            same = backward[name] & UNIT_MASK == forward[name] & UNIT_MASK
            result[name] = (unit_of_mask(forward[name]), "by the output cone, input cone "
                            + ("from that unit alone" if same else "not from that unit alone"))
            continue
        if ends > 1:
            reason = "output cone in several units"
        elif forward[name] == SCAN_MARK:
            reason = "output cone in scan pins only"
        else:
            reason = "output cone in ports and scan pins only"
        if count_units(backward[name]) == 1:
            result[name] = (unit_of_mask(backward[name]), f"by the input cone, {reason}")
        else:
            starts = "ports only" if count_units(backward[name]) == 0 else "several units"
            result[name] = ("other", f"left as other, {reason}, input cone from {starts}")
    return result


def add(table, key, row):
    entry = table.setdefault(key, [0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index in range(3):
        entry[index + 1] += row[index + 2] * 1e3


def print_table(title, table, order, width=18):
    print(title)
    print(f"  {'':{width}s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    whole = [0, 0.0, 0.0, 0.0]
    for key in order:
        count, internal, switching, leakage = table.get(key, [0, 0.0, 0.0, 0.0])
        print(f"  {key:{width}s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:9.4f} "
              f"{internal + switching + leakage:9.3f}")
        whole = [whole[0] + count, whole[1] + internal, whole[2] + switching, whole[3] + leakage]
    print(f"  {'sum':{width}s} {whole[0]:7d} {whole[1]:9.3f} {whole[2]:9.3f} {whole[3]:9.4f} {sum(whole[1:]):9.3f}")
    return whole


def register_name(name):
    """Return a register's name without the synthesis suffix and its bit indices."""
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the slice's sign-off run folder")
    parser.add_argument("--netlist", required=True, help="the slice's final netlist")
    parser.add_argument("--limits", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                                        "signoff", "pucch_slice.limits.toml"))
    parser.add_argument("--clock-hz", type=float, default=1.0625e9)
    args = parser.parse_args()

    paths = {"instances": os.path.join(args.run, "power", "instances.tsv"),
             "clocks": os.path.join(args.run, "power", "clocks.log"),
             "activity": os.path.join(args.run, "activity", "activity.tcl"),
             "report": os.path.join(args.run, "report.json"),
             "netlist": args.netlist, "limits": args.limits}
    for path in paths.values():
        if not os.path.exists(path):
            fail(f"no file {path}")

    # Read the run
    print(f"slice_power: reading {paths['instances']}")
    rows = read_instances(paths["instances"])
    print(f"slice_power: {len(rows)} instances")
    figures = json.load(open(paths["report"]))["figures"]
    signoff_groups, period = read_clock_log(paths["clocks"])
    print(f"slice_power: {paths['clocks']}: {sum(1 for group in signoff_groups.values() if group == 'clock')} "
          f"clock and {sum(1 for group in signoff_groups.values() if group == 'sequential')} sequential instances")
    if abs(period * args.clock_hz - 1) > 1e-3:
        fail(f"the run's clock period {period * 1e9:.4f} ns is not that of {args.clock_hz / 1e9} GHz")
    print(f"slice_power: reading {paths['activity']}")
    activity = read_activity(paths["activity"])
    print(f"slice_power: {len(activity)} pins with activity")
    print(f"slice_power: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    print(f"slice_power: {len(netlist.cells)} instances in module {netlist.module}")

    # Match the power table with the netlist
    cells = {row[0]: row[1] for row in rows}
    missing = [name for name in netlist.cells if name not in cells]
    extra = [name for name in cells if name not in netlist.cells and not cells[name].startswith("FILLER")]
    differ = [name for name in netlist.cells if name in cells and cells[name] != netlist.cells[name]]
    if missing or extra or differ:
        fail(f"the power table and the netlist disagree: {len(missing)} instances have no power, {len(extra)} "
             f"are not in the netlist, {len(differ)} have another cell (such as {(missing + extra + differ)[0]})")

    # Sort the instances into kinds
    kinds = {}
    named_units = {}
    for name, cell in netlist.cells.items():
        unit = unit_of_name(name)
        group = signoff_groups.get(name)
        pins = netlist.pins[name]
        if SPARE.match(name):
            kind = "spare"
        elif cell.startswith("fakeram"):
            kind = "sram"
        elif group == "sequential":
            kind = "register"
        elif group == "clock":
            kind = "clock gate" if unit else "clock tree"
        elif not pins:
            kind = "physical"
        else:
            kind = "named logic" if unit else "logic"
        if kind in ("sram", "register", "clock gate") and unit is None:
            fail(f"{name} ({cell}) is a {kind} with no unit prefix")
        kinds[name] = kind
        named_units[name] = {"clock tree": "clock tree", "spare": "spares"}.get(kind, unit)
    physical_power = sum(sum(row[2:]) for row in rows if kinds.get(row[0], "physical") == "physical")
    if physical_power != 0:
        fail(f"tap and fill cells draw {physical_power * 1e3:.6f} mW")
    listed = set(signoff_groups) - set(netlist.cells)
    if listed:
        fail(f"{len(listed)} instances of the clock log are not in the netlist, such as {sorted(listed)[0]}")

    # Attribute the flat logic
    print("slice_power: tracing the logic cones")
    attributed = attribute(netlist, kinds, named_units)
    rules = {}
    for name, (unit, rule) in attributed.items():
        rules[rule] = rules.get(rule, 0) + 1
        named_units[name] = unit
    print(f"slice_power: {len(attributed)} flat logic cells")
    for rule, count in sorted(rules.items(), key=lambda item: -item[1]):
        print(f"  {count:6d} {rule}")

    # Add up by unit and group
    by_unit = {}
    by_group = {}
    allowance_count = {}
    for row in rows:
        name, cell = row[0], row[1]
        kind = kinds.get(name, "physical")
        add(by_group, "all", row)
        if kind == "physical":
            continue
        add(by_unit, named_units[name], row)
        if kind == "sram":
            group = "macro"
            allowance_count[cell] = allowance_count.get(cell, 0) + 1
        else:
            group = signoff_groups.get(name, "combinational")
        add(by_group, group, row)
    total = by_group.pop("all")

    with open(paths["limits"], "rb") as file:
        adders = tomllib.load(file).get("power", {}).get("macro_mw", {})
    allowance = sum(count * adders.get(cell, 0.0) for cell, count in allowance_count.items())
    allowance_text = ", ".join(f"{count} x {cell} at {adders.get(cell, 0.0)} mW"
                               for cell, count in sorted(allowance_count.items()))

    print()
    unit_sum = print_table("Power by unit, mW:", by_unit, UNIT_ROWS)
    print(f"  {'SRAM allowance':18s} {'':7s} {'':9s} {'':9s} {'':9s} {allowance:9.3f}   ({allowance_text})")
    print(f"  {'slice':18s} {'':7s} {'':9s} {'':9s} {'':9s} {sum(unit_sum[1:]) + allowance:9.3f}")
    print("  Flat logic takes the unit of the register, SRAM and clock gate inputs that its output cone")
    print("  reaches, else the unit of the registers and SRAMs feeding its input cone; clock gates and tie")
    print("  cells keep the unit of their names.")
    print()
    group_sum = print_table("Power by group, mW:", by_group, GROUPS)
    print(f"  {'SRAM allowance':18s} {'':7s} {'':9s} {'':9s} {'':9s} {allowance:9.3f}")
    print(f"  {'slice':18s} {'':7s} {'':9s} {'':9s} {'':9s} {sum(group_sum[1:]) + allowance:9.3f}")

    # Check against the run's own figures
    print()
    print("Against report.json, mW:")
    checks = [("power_mw", sum(total[1:]) + allowance),
              ("internal_power_mw", total[1]), ("switching_power_mw", total[2]), ("leakage_power_mw", total[3]),
              ("clock_power_mw", sum(by_group.get("clock", [0, 0, 0, 0])[1:])),
              ("sequential_power_mw", sum(by_group.get("sequential", [0, 0, 0, 0])[1:])),
              ("combinational_power_mw", sum(by_group.get("combinational", [0, 0, 0, 0])[1:])),
              ("macro_power_mw", sum(by_group.get("macro", [0, 0, 0, 0])[1:]) + allowance),
              ("power_mw by unit", sum(unit_sum[1:]) + allowance)]
    wrong = 0
    for key, mine in checks:
        theirs = figures[key.split()[0]]
        verdict = "ok" if abs(mine - theirs) <= 0.01 else "DIFFERS"
        wrong += verdict != "ok"
        print(f"  {key:24s} report {theirs:9.4f}   here {mine:9.4f}   {verdict}")
    if wrong:
        fail(f"FAIL, {wrong} figures differ from report.json by more than 0.01 mW")

    # SRAM accesses
    clock_rate = activity.get("clk", (None,))[0]
    if clock_rate is None:
        fail("the activity has no clk port")
    print()
    print(f"SRAMs (clk port {clock_rate:.5g} toggles/s, {clock_rate / args.clock_hz:.3f} a cycle):")
    print(f"  {'instance':32s} {'access':>8s} {'write':>8s} {'pulses':>8s} {'clk/cyc':>8s} "
          f"{'clk toggles/s':>13s} {'internal':>9s} {'total mW':>9s}")
    power_of = {row[0]: row[2:] for row in rows}
    for name in sorted(name for name, kind in kinds.items() if kind == "sram"):
        try:
            enable_rate, enable_duty = activity[f"{name}.ce_in"]
            _, write_duty = activity[f"{name}.we_in"]
            sram_clock_rate, _ = activity[f"{name}.clk"]
        except KeyError as error:
            fail(f"no activity for {error}")
        print(f"  {name:32s} {100 * enable_duty:7.2f}% {100 * write_duty:7.2f}% "
              f"{50 * enable_rate / args.clock_hz:7.2f}% {sram_clock_rate / args.clock_hz:8.3f} "
              f"{sram_clock_rate:13.5g} {power_of[name][0] * 1e3:9.3f} {sum(power_of[name]) * 1e3:9.3f}")
    print("  access is the duty of ce_in, which an access holds for one cycle, write the duty of we_in,")
    print("  pulses half the toggles of ce_in a cycle (equal to access when no two accesses are adjacent)")

    # Registers that rarely change on a free-running clock
    rare = {}
    rare_units = {}
    most_changes = {}
    gated_rare = [0, 0, 0.0]
    ungated = 0
    widths = {}
    for name in sorted(name for name, kind in kinds.items() if kind == "register"):
        clock = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
        if clock is None or output is None:
            fail(f"no activity for the clock or output pin of {name}")
        changes = output[0] / args.clock_hz
        widths[register_name(name)] = widths.get(register_name(name), 0) + 1
        free_running = abs(clock[0] - clock_rate) <= 1e-3 * clock_rate
        ungated += free_running
        if changes >= RARE_CHANGES:
            continue
        if not free_running:
            gated_rare[0] += 1
            if clock[0] > 0.9 * clock_rate:
                gated_rare[1] += 1
                gated_rare[2] += sum(power_of[name]) * 1e3
            continue
        unit = named_units[name]
        key = (unit, register_name(name))
        row = (name, netlist.cells[name], *power_of[name])
        add(rare, key, row)
        add(rare_units, unit, row)
        most_changes[key] = max(most_changes.get(key, 0.0), changes)
    registers = sum(1 for kind in kinds.values() if kind == "register")
    print()
    rare_sum = print_table(f"Registers with fewer than {RARE_CHANGES} changes a cycle on an ungated clock "
                           f"(clock pin at the clk port's rate), by unit, mW:",
                           rare_units, [unit for unit in UNIT_ROWS if unit in rare_units])
    print(f"  {rare_sum[0]} of the {ungated} registers on ungated clocks ({registers} in all); "
          f"{gated_rare[0]} more change as rarely behind clock gates,")
    print(f"  {gated_rare[1]} of them ({gated_rare[2]:.3f} mW) behind gates open on more than 90 % of cycles")
    print()
    print("By register (bits that change rarely, the register's bits, mW, most changes a cycle of those bits):")
    width = max([len(key[1]) for key in rare] + [10])
    print(f"  {'unit':13s} {'register':{width}s} {'bits':>5s} {'of':>5s} {'internal':>9s} {'switching':>9s} "
          f"{'leakage':>9s} {'total mW':>9s} {'changes':>8s}")
    for unit in UNIT_ROWS:
        for key in sorted((key for key in rare if key[0] == unit), key=lambda item: -sum(rare[item][1:])):
            count, internal, switching, leakage = rare[key]
            print(f"  {unit:13s} {key[1]:{width}s} {count:5d} {widths[key[1]]:5d} {internal:9.3f} {switching:9.3f} "
                  f"{leakage:9.4f} {internal + switching + leakage:9.3f} {most_changes[key]:8.4f}")
    left = sum(count for rule, count in rules.items() if rule.startswith("left"))
    print(f"slice_power: every line parsed, {len(attributed)} logic cells traced, {left} left as other; "
          f"figures agree with report.json")


if __name__ == "__main__":
    main()
