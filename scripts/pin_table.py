#!/usr/bin/env python3
import argparse
import re
import sys

from def_orientation import ORIENTATIONS

EDGES = ("north", "south", "west", "east")


class Unreadable(Exception):
    pass


def read_pins(path):
    # The die and every signal pin of a DEF as (name, direction, layer, box), in database units.
    header, section = [], None
    try:
        with open(path) as stream:
            for line in stream:
                if section is None:
                    header.append(line)
                    if re.match(r"\s*PINS\s+\d+\s*;", line):
                        section = []
                elif re.match(r"\s*END\s+PINS\b", line):
                    break
                else:
                    section.append(line)
            else:
                raise Unreadable(f"{path} has no complete PINS section")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    text = "".join(header)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not (units and die):
        raise Unreadable(f"{path} lacks its UNITS or rectangular DIEAREA")

    pins = []
    for statement in "".join(section).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{path}: cannot read the pin '{' '.join(words)[:80]}'")
        if use and use.group(1) != "SIGNAL":
            continue
        layers = [index for index, word in enumerate(words) if word == "LAYER"]
        places = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if len(layers) != 1 or len(places) != 1 or not direction:
            raise Unreadable(f"{path}: the pin {words[1]} is not one placed shape with a direction")
        try:
            x1, y1, x2, y2 = (int(value) for value in words[layers[0] + 2:layers[0] + 6])
            x, y = (int(value) for value in words[places[0] + 1:places[0] + 3])
            turn = ORIENTATIONS[words[places[0] + 3]]
        except (ValueError, KeyError, IndexError):
            raise Unreadable(f"{path}: cannot read the shape of the pin {words[1]}")
        (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
        box = (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))
        pins.append((words[1], direction.group(1).lower(), words[layers[0] + 1], box))
    if not pins:
        raise Unreadable(f"{path} has no signal pins")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


def bit_ranges(bits):
    ranges, start = [], None
    for bit in sorted(bits, reverse=True) + [None]:
        if start is not None and bit == previous - 1:
            previous = bit
            continue
        if start is not None:
            ranges.append(f"{start}:{previous}" if start != previous else str(start))
        start = previous = bit
    return ",".join(ranges)


def main():
    parser = argparse.ArgumentParser(description="An reStructuredText table of the pins of a DEF by edge.")
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        units, (left, bottom, right, top), pins = read_pins(args.design)
    except Unreadable as error:
        print(f"PIN TABLE FAIL: {error}")
        return 2

    # GROUPS
    # Bits of one bus on one edge, layer and direction make one row, spanning all of their shapes.
    groups = {}
    for name, direction, layer, (x1, y1, x2, y2) in pins:
        sides = [edge for edge, touches in zip(EDGES, (y2 == top, y1 == bottom, x1 == left, x2 == right)) if touches]
        if len(sides) != 1:
            print(f"PIN TABLE FAIL: the pin {name} is not on exactly one edge of the die")
            return 2
        edge = sides[0]
        base, bit = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", name).groups()
        low, high = (x1, x2) if edge in ("north", "south") else (y1, y2)
        group = groups.setdefault((edge, base, layer, direction), {"bits": [], "low": low, "high": high})
        if bit is not None:
            group["bits"].append(int(bit))
        group["low"], group["high"] = min(group["low"], low), max(group["high"], high)

    # TABLE
    rows = []
    for (edge, base, layer, direction), group in sorted(groups.items(),
                                                        key=lambda item: (EDGES.index(item[0][0]), item[1]["low"])):
        port = f"{base}[{bit_ranges(group['bits'])}]" if group["bits"] else base
        span = f"{group['low'] / units:.2f} to {group['high'] / units:.2f}"
        rows.append((edge, f"``{port}``", layer, span, direction))
    lines = ["This table is generated by scripts/pin_table.py from the routed DEF.", "",
             ".. list-table:: Pins by edge", "   :header-rows: 1", ""]
    for row in [("Edge", "Port", "Layer", "Span along the edge (um)", "Direction")] + rows:
        lines += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"PIN TABLE: {len(pins)} pins in {len(rows)} rows written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
