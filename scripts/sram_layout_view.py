#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

GROUP = re.compile(r"^\s*(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{")
DIRECTION = re.compile(r"^(\s*)direction\s*:\s*input\s*;")
DEFAULT_LIMIT = re.compile(r"default_max_transition\s*:\s*([0-9.]+)\s*;")
OWN_LIMIT = re.compile(r"^\s*max_transition\s*:")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def main():
    parser = argparse.ArgumentParser(
        description="Copy an SRAM Liberty view with a max_transition on every input pin, for the layout's repair.")
    parser.add_argument("--view", required=True)
    parser.add_argument("--fraction", type=float, required=True, help="share of the view's default_max_transition")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open_text(args.view) as handle:
        lines = handle.readlines()

    # LIMIT
    # The view's tables and its default_max_transition end at the same input transition.
    defaults = [float(match.group(1)) for line in lines for match in [DEFAULT_LIMIT.search(line)] if match]
    if len(defaults) != 1:
        sys.exit(f"{args.view}: {len(defaults)} default_max_transition lines, expected one")
    if not 0.0 < args.fraction <= 1.0:
        sys.exit(f"fraction {args.fraction} is outside (0, 1]")
    limit = defaults[0] * args.fraction

    # INPUT PINS
    output = [f"/* written by scripts/sram_layout_view.py from {args.view}: max_transition {limit:.4f} on every "
              f"input pin, {args.fraction} of the view's default_max_transition */\n"]
    group = None
    limited = []
    for line in lines:
        if OWN_LIMIT.match(line):
            sys.exit(f"{args.view}: a pin already has a max_transition of its own: {line.strip()}")
        match = GROUP.match(line)
        if match:
            group = match.group(2)
        output.append(line)
        direction = DIRECTION.match(line)
        if direction:
            if group is None:
                sys.exit(f"{args.view}: an input direction outside any pin or bus group")
            output.append(f"{direction.group(1)}max_transition : {limit:.4f};\n")
            limited.append(group)
            group = None

    if not limited:
        sys.exit(f"{args.view}: no input pin found")
    with open(args.out, "w") as handle:
        handle.writelines(output)
    print(f"SRAM LAYOUT VIEW: max_transition {limit * 1000:.1f} ps on {', '.join(limited)}")


if __name__ == "__main__":
    main()
