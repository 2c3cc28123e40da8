#!/usr/bin/env python3
"""Print the worst path of each mode from a sign-off run's timing reports.

Usage: scripts/worst_paths.py SIGNOFF_DIR RUN_TITLE > runs/rNN_worst_paths.txt

SIGNOFF_DIR is the run's folder (build/signoff/xcdr). Its report.json names the
start and end of the worst path of each slack item; the path itself is taken from
timing/MODE/CORNER/setup.rpt or hold.rpt. It fails when an item or its path is not
found, so that an excerpt is never written short.
"""
import json
import re
import sys

# Slack items by side, mode and corner, as report.json names them.
ITEMS = ["hold/shift/FF", "setup/m16/SS", "hold/m16/FF", "setup/m32/SS", "hold/m32/FF"]


def path_blocks(text):
    """Split a report into path blocks, each from 'Startpoint:' to its slack line."""
    blocks = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
        elif current is not None:
            current.append(line)
            if re.search(r"\bslack \((MET|VIOLATED)\)", line):
                blocks.append("\n".join(current))
                current = None
    return blocks


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, title = sys.argv[1], sys.argv[2]
    report = json.load(open(f"{folder}/report.json"))
    slack = {item["name"]: item for item in report["checks"]["slack"]["items"]}
    print(f"{title}:")
    print("the worst path of each mode, taken from the reports under build/signoff/xcdr/timing")
    print("by scripts/worst_paths.py.")
    for name in ITEMS:
        if name not in slack:
            sys.exit(f"no slack item {name} in {folder}/report.json")
        text = slack[name]["text"]
        found = re.match(r"([-0-9.e]+) ns \(.*\), (\S+) to (\S+)$", text)
        if not found:
            sys.exit(f"unparsed slack item {name}: {text}")
        value, start, end = found.groups()
        side, mode, corner = name.split("/")
        start_cell = start.rsplit("/", 1)[0]
        end_cell = end.rsplit("/", 1)[0] if "/" in end else end
        rpt = open(f"{folder}/timing/{mode}/{corner}/{side}.rpt").read()
        match = None
        for block in path_blocks(rpt):
            lines = block.splitlines()
            if lines[0].split()[1] != start_cell:
                continue
            endpoint = next((l for l in lines if l.startswith("Endpoint:")), "")
            if len(endpoint.split()) > 1 and endpoint.split()[1] == end_cell:
                match = block
                break
        if match is None:
            sys.exit(f"no path from {start_cell} to {end_cell} in {mode}/{corner}/{side}.rpt")
        print(f"\n==== {mode}/{corner}/{side} (slack {float(value):.4f} ns)")
        print(match)


if __name__ == "__main__":
    main()
