#!/usr/bin/env python3
# Worst path of a timing report

import argparse
import re
import sys

EDGES = ("^", "v")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class ReportError(Exception):
    pass


def parse_row(line):
    tokens = line.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(float(tokens.pop(0)))
    if not numbers:
        return None
    edge = ""
    if tokens and tokens[0] in EDGES:
        edge = tokens.pop(0)
    text = " ".join(tokens)
    pin, cell = text, ""
    match = re.match(r"^(\S+)\s+\(([^)]*)\)$", text)
    if match:
        pin, cell = match.groups()
    delay = numbers[-2] if len(numbers) >= 2 else None
    return {"delay": delay, "time": numbers[-1], "edge": edge, "text": text, "pin": pin, "cell": cell,
            "columns": len(numbers)}


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def object_name(header):
    return header.split(" (", 1)[0].strip()


def parse_path(block):
    lines = block.splitlines()
    path = {"startpoint": object_name(lines[0][len("Startpoint:"):])}
    for line in lines:
        if line.startswith("Endpoint:"):
            path["endpoint"] = object_name(line[len("Endpoint:"):])
        elif line.startswith("Path Type:"):
            path["type"] = line.split(":", 1)[1].strip()
    if "endpoint" not in path or "type" not in path:
        raise ReportError("a path has no endpoint or path type")

    rows = [row for row in map(parse_row, lines) if row]
    texts = [row["text"] for row in rows]
    try:
        arrival_at = texts.index("data arrival time")
        required_at = texts.index("data required time")
    except ValueError:
        raise ReportError(f"the path to {path['endpoint']} has no arrival or required time")
    slack_rows = [row for row in rows if row["text"].startswith("slack")]
    if not slack_rows:
        raise ReportError(f"the path to {path['endpoint']} has no slack")
    path["slack"] = slack_rows[0]["time"]
    path["state"] = slack_rows[0]["text"].split("(")[-1].rstrip(")")
    launch = rows[:arrival_at]
    capture = rows[arrival_at + 1:required_at + 1]

    # Launch clock at the register clock pin, or at the port
    start_prefix = path["startpoint"] + "/"
    external = [i for i, row in enumerate(launch) if row["text"] == "input external delay"]
    if external:
        index = external[0]
        if index == 0:
            raise ReportError(f"no launch clock ahead of the input delay of {path['startpoint']}")
        path["launch"] = launch[index - 1]["time"]
        path["launch_where"] = f"at {launch[index - 1]['pin']}"
        path["input_delay"] = launch[index]["delay"]
        data = launch[index + 1:]
    else:
        pins = [i for i, row in enumerate(launch) if row["pin"].startswith(start_prefix)]
        if not pins:
            raise ReportError(f"no clock pin of {path['startpoint']} in the launch path")
        index = pins[0]
        path["launch"] = launch[index]["time"]
        path["launch_where"] = f"at {launch[index]['pin']}"
        data = launch[index + 1:]
    if not data:
        raise ReportError(f"the path from {path['startpoint']} has no data stages")
    path["data_arrival"] = data[-1]["time"]

    # Capture clock at the endpoint's clock pin, or ahead of the output delay
    edge_rows = [row for row in capture if row["text"].startswith("clock ") and row["text"].endswith("edge)")]
    if not edge_rows:
        raise ReportError(f"the path to {path['endpoint']} has no capture edge")
    path["edge"] = edge_rows[0]["time"]
    end_prefix = path["endpoint"] + "/"
    pins = [row for row in capture if row["pin"].startswith(end_prefix) and row["edge"]]
    if pins:
        path["capture"] = pins[0]["time"]
        path["capture_where"] = f"at {pins[0]['pin']}"
    else:
        stops = [i for i, row in enumerate(capture) if row["text"] in
                 ("clock uncertainty", "clock reconvergence pessimism", "output external delay")]
        if not stops or stops[0] == 0:
            raise ReportError(f"no capture clock for {path['endpoint']}")
        path["capture"] = capture[stops[0] - 1]["time"]
        path["capture_where"] = "ahead of the output delay"

    # Stages are cells. The endpoint row and any input pin row carry a wire.
    # Driver rows have more columns (fanout and load) where the report
    # has them. Otherwise an input pin is the row ahead of its own cell's output.
    columns = max(row["columns"] for row in data)
    if any(row["columns"] < columns for row in data[:-1]):
        stages = [row for row in data if row["columns"] == columns]
    else:
        stages = [row for i, row in enumerate(data[:-1])
                  if instance_of(data[i + 1]["pin"]) != instance_of(row["pin"])]
    stages = [row for row in stages if row["delay"] is not None]
    path["stages"] = sorted(stages, key=lambda row: row["delay"], reverse=True)[:3]
    return path


def parse_report(text):
    blocks = re.split(r"(?m)^(?=Startpoint:)", text)
    paths = [parse_path(block) for block in blocks if block.startswith("Startpoint:")]
    if not paths:
        raise ReportError("no path found")
    return paths


def scaled(path, scale):
    for key in ("slack", "launch", "capture", "edge", "data_arrival", "input_delay"):
        if key in path:
            path[key] *= scale
    path["stages"] = [dict(row, delay=row["delay"] * scale) for row in path["stages"]]
    return path


def describe(name, paths, scale):
    worst = scaled(min(paths, key=lambda path: path["slack"]), scale)
    check = {"max": "setup", "min": "hold"}.get(worst["type"], worst["type"])
    stages = ", ".join(f"{row['delay']:.1f} ps {row['pin']} ({row['cell']})" for row in worst["stages"])
    return "\n".join([
        f"{name}: worst {check} path of {len(paths)}, slack {worst['slack']:+.1f} ps ({worst['state']})",
        f"  from {worst['startpoint']}, launch clock {worst['launch']:.1f} ps {worst['launch_where']}"
        + (f", input delay {worst['input_delay']:.1f} ps" if "input_delay" in worst else ""),
        f"  to   {worst['endpoint']}, capture clock {worst['capture']:.1f} ps {worst['capture_where']}"
        f" ({worst['capture'] - worst['edge']:.1f} ps after the edge at {worst['edge']:.1f} ps)",
        f"  data arrives at {worst['data_arrival']:.1f} ps, "
        f"{worst['data_arrival'] - worst['launch']:.1f} ps after the launch clock",
        f"  largest stages: {stages}",
    ])


def main():
    parser = argparse.ArgumentParser(description="Print the worst path of OpenSTA reports in full path format.")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--unit", choices=("ps", "ns"), default="ps", help="time unit of the reports")
    args = parser.parse_args()
    scale = 1000.0 if args.unit == "ns" else 1.0

    failed = 0
    for name in args.reports:
        try:
            with open(name) as report:
                print(describe(name, parse_report(report.read()), scale))
        except (OSError, ReportError) as error:
            print(f"{name}: cannot parse the report: {error}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
