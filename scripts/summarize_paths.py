#!/usr/bin/env python3
import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: "):
            yield block


def summary(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    group = re.search(r"^Path Group: (\S+)", block, re.M).group(1)
    slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not slack:
        raise ValueError(f"no slack in the path from {start}")
    arrival_part = block.split("data arrival time")[0]
    lines = [line for line in arrival_part.splitlines() if re.search(r"[v^] \S+ \(\S+\)\s*$", line)]
    # The data path starts at the launch register's clock pin, or at the input port.
    first = 0
    for index, line in enumerate(lines):
        if re.search(r"/(CLK|clk) \(", line):
            first = index
    data = [line for line in lines[first + 1:] if not line.rstrip().endswith("(in)")]
    depth = max(len(data) - 2, 0) if first else max(len(data) - 1, 0)
    cells = [re.search(r"\((\S+)\)\s*$", line).group(1) for line in data]
    return f"{float(slack.group(1)):+.1f}\t{group}\t{start}\t{end}\tdepth {depth}\t{' '.join(cells[:3])} ..."


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: summarize_paths.py REPORT")
    text = open(sys.argv[1]).read()
    found = 0
    for block in paths(text):
        print(summary(block))
        found += 1
    if not found:
        sys.exit(f"{sys.argv[1]}: no path")


main()
