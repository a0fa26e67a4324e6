#!/usr/bin/env python3
import argparse
import re
import sys

from def_pins import ORIENTATIONS, Unreadable, read_pins_section

SUPPLY_NETS = ("VDD", "VSS")
FIXED_LAYER = "M9"          # the bump sites' feed points stand on these straps
TOLERANCE = 0.0005          # um, half a database unit


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# DEF PINS
def def_pins(path):
    text, statements = read_pins_section(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    pins = {}
    for statement, words in statements:
        name = words[1]
        if "POWER" in words or "GROUND" in words:
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not place or len(layers) != 1 or place.group(3) not in ORIENTATIONS:
            raise Unreadable(f"{path}: pin {name} is not one placed shape")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        layer, *corners = layers[0]
        turn = ORIENTATIONS[place.group(3)]
        x1, y1 = turn(int(corners[0]), int(corners[1]))
        x2, y2 = turn(int(corners[2]), int(corners[3]))
        rect = tuple(value / scale for value in (origin_x + min(x1, x2), origin_y + min(y1, y2),
                                                  origin_x + max(x1, x2), origin_y + max(y1, y2)))
        pins[name] = (layer, rect)
    if not pins:
        raise Unreadable(f"{path}: no signal pin")
    die_rect = tuple(int(value) / scale for value in die.groups())
    return die_rect, pins


# LEF SUPPLY SHAPES
def lef_supply(path):
    text = read(path)
    shapes = []
    for net in SUPPLY_NETS:
        block = re.search(rf"^\s*PIN {net}\n(.*?)^\s*END {net}", text, re.M | re.S)
        if not block:
            raise Unreadable(f"{path}: no PIN {net}")
        layer = None
        for line in block.group(1).splitlines():
            found = re.match(r"\s*LAYER (\w+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                if layer is None:
                    raise Unreadable(f"{path}: a RECT of {net} before any LAYER")
                shapes.append((net, layer, tuple(float(value) for value in found.groups())))
    if not shapes:
        raise Unreadable(f"{path}: no supply shape")
    return shapes


# TABLE
def write_table(args):
    die, pins = def_pins(args.def_file)
    shapes = lef_supply(args.lef)
    with open(args.out, "w") as stream:
        stream.write("kind\tname\tlayer\tx1\ty1\tx2\ty2\n")
        stream.write("die\t-\t-\t" + "\t".join(f"{value:.3f}" for value in die) + "\n")
        for name in sorted(pins):
            layer, rect = pins[name]
            stream.write(f"pin\t{name}\t{layer}\t" + "\t".join(f"{value:.3f}" for value in rect) + "\n")
        for net, layer, rect in shapes:
            stream.write(f"supply\t{net}\t{layer}\t" + "\t".join(f"{value:.3f}" for value in rect) + "\n")
    print(f"wrote {args.out}: {len(pins)} signal pins, {len(shapes)} supply shapes")


def read_table(path):
    die = None
    pins = {}
    shapes = []
    lines = read(path).splitlines()
    if not lines or lines[0] != "kind\tname\tlayer\tx1\ty1\tx2\ty2":
        raise Unreadable(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 7 or fields[0] not in ("die", "pin", "supply"):
            raise Unreadable(f"{path}:{number}: cannot parse {line!r}")
        try:
            rect = tuple(float(value) for value in fields[3:])
        except ValueError:
            raise Unreadable(f"{path}:{number}: cannot parse {line!r}")
        if fields[0] == "die":
            die = rect
        elif fields[0] == "pin":
            pins[fields[1]] = (fields[2], rect)
        else:
            shapes.append((fields[1], fields[2], rect))
    if die is None or not pins or not shapes:
        raise Unreadable(f"{path}: no die, pin or supply rows")
    return die, pins, shapes


def same(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


# CHECK
def check(args):
    die_ref, pins_ref, shapes_ref = read_table(args.reference)
    die, pins = def_pins(args.def_file)
    shapes = lef_supply(args.lef)
    faults = []

    if not same(die, die_ref):
        faults.append(f"die {die} against {die_ref}")

    for name in sorted(set(pins_ref) - set(pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(pins_ref)):
        faults.append(f"pin {name} is new")
    moved = 0
    for name in sorted(set(pins) & set(pins_ref)):
        if pins[name][0] != pins_ref[name][0] or not same(pins[name][1], pins_ref[name][1]):
            moved += 1
            faults.append(f"pin {name} is {pins[name][0]} {pins[name][1]}, was {pins_ref[name][0]} {pins_ref[name][1]}")

    # The top straps keep their centres and length, and may only be wider. Shapes on other layers are listed.
    kept = 0
    for net, layer, rect in shapes_ref:
        if layer != FIXED_LAYER:
            continue
        centre = (rect[0] + rect[2]) / 2
        width = rect[2] - rect[0]
        match = [other for other_net, other_layer, other in shapes
                 if other_net == net and other_layer == layer and abs((other[0] + other[2]) / 2 - centre) <= TOLERANCE
                 and abs(other[1] - rect[1]) <= TOLERANCE and abs(other[3] - rect[3]) <= TOLERANCE
                 and other[2] - other[0] >= width - TOLERANCE]
        if match:
            kept += 1
        else:
            faults.append(f"{net} {layer} shape centred at x {centre:.3f} from y {rect[1]:.3f} to {rect[3]:.3f} "
                          f"({width:.3f} wide) has no equal or wider shape on the same centre")
    fixed_new = [(net, rect) for net, layer, rect in shapes if layer == FIXED_LAYER
                 and not any(net == ref_net and ref_layer == layer and same(rect, ref)
                             for ref_net, ref_layer, ref in shapes_ref)]

    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    print(f"signal pins: {len(pins)} (reference {len(pins_ref)}), {moved} moved")
    print(f"{FIXED_LAYER} supply shapes of the reference kept on their centres: {kept}")
    print(f"{FIXED_LAYER} supply shapes not in the reference (wider straps): {len(fixed_new)}")
    for layer in sorted({layer for _, layer, _ in shapes + shapes_ref} - {FIXED_LAYER}):
        for net in SUPPLY_NETS:
            old = sorted(rect for ref_net, ref_layer, rect in shapes_ref if ref_net == net and ref_layer == layer)
            new = sorted(rect for other_net, other_layer, rect in shapes if other_net == net and other_layer == layer)
            changed = len(old) != len(new) or not all(same(a, b) for a, b in zip(old, new))
            print(f"{net} {layer}: {len(new)} shapes (reference {len(old)}), {'changed' if changed else 'unchanged'}")
    for fault in faults[:40]:
        print(f"fault: {fault}")
    if len(faults) > 40:
        print(f"fault: {len(faults) - 40} more")
    print(f"FOOTPRINT {'PASS' if not faults else 'FAIL'}: {len(faults)} faults against {args.reference}")
    return 0 if not faults else 1


def main():
    parser = argparse.ArgumentParser(description="signal pins and supply shapes against a released footprint")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="write the footprint table of a layout")
    table.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the signal pins")
    table.add_argument("--lef", required=True, help="the layout's LEF view, for the supply shapes")
    table.add_argument("--out", required=True)
    compare = commands.add_parser("check", help="compare a layout with a footprint table")
    compare.add_argument("--def", dest="def_file", required=True)
    compare.add_argument("--lef", required=True)
    compare.add_argument("--reference", required=True)
    args = parser.parse_args()
    try:
        if args.command == "table":
            write_table(args)
            return 0
        return check(args)
    except Unreadable as error:
        print(f"FOOTPRINT FAIL: the check could not run: {error}")
        return 1


sys.exit(main())
