#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import subprocess
import sys

import klayout.db as db

from def_pins import ORIENTATIONS, Unreadable, read_pins_section

EDGE_LAYERS = {"north": "vertical", "south": "vertical", "west": "horizontal", "east": "horizontal"}


def read_settings(path):
    script = (f"source {{{path}}}\n"
              "dict for {edge patterns} $pin_edges { puts \"edge\\t$edge\\t[join $patterns]\" }\n"
              "foreach name {pin_layer_vertical pin_layer_horizontal rail_layers signal_layers clock_layers} {\n"
              "  puts \"$name\\t[join [set $name]]\"\n"
              "}\n")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if result.returncode != 0:
        raise Unreadable(f"cannot read {path}: {result.stderr.strip()}")
    edges, values = [], {}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "edge" and len(fields) == 3 and fields[1] in EDGE_LAYERS:
            edges.append((fields[1], fields[2].split()))
        elif len(fields) == 2:
            values[fields[0]] = fields[1]
        else:
            raise Unreadable(f"{path}: cannot read the setting '{line}'")
    if not edges or len(values) != 5:
        raise Unreadable(f"{path} lacks the pin edges, pin layers or routing layers")

    # The obstructions must cover every metal from the lowest to the highest that rails, signals or clocks use.
    levels = []
    for name in ("rail_layers", "signal_layers", "clock_layers"):
        for word in values[name].split():
            span = re.fullmatch(r"M(\d+)(?:-M(\d+))?", word)
            if not span:
                raise Unreadable(f"{path}: cannot read {name} '{values[name]}'")
            levels += [int(span.group(1)), int(span.group(2) or span.group(1))]
    layers = [f"M{level}" for level in range(min(levels), max(levels) + 1)]
    pin_layers = {"vertical": values["pin_layer_vertical"], "horizontal": values["pin_layer_horizontal"]}
    return edges, pin_layers, layers


def read_lef(path, units):
    # The one macro: its size and origin, its pins (direction, use and shapes by layer) and its obstructions.
    try:
        with open(path) as stream:
            tokens = " ".join(line.split("#")[0] for line in stream).replace(";", " ; ").split()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    macros = []
    macro = pin = shapes = layer = None
    index = 0
    try:
        while index < len(tokens):
            word = tokens[index]
            following = tokens[index + 1] if index + 1 < len(tokens) else None
            if macro is None:
                if word == "MACRO":
                    macro = {"name": following, "size": None, "origin": (0, 0), "pins": {}, "obstructions": {}}
                    macros.append(macro)
                    index += 1
                index += 1
                continue

            # END closes a pin or the macro by name, and a port or the obstructions bare
            if word == "END":
                if pin is not None and following == pin["name"]:
                    pin, index = None, index + 2
                elif pin is None and following == macro["name"]:
                    macro, index = None, index + 2
                else:
                    shapes, layer, index = None, None, index + 1
                continue
            if word == "PIN":
                pin = {"name": following, "direction": None, "use": "SIGNAL", "shapes": {}}
                macro["pins"][following] = pin
                index += 2
                continue
            if word in ("PORT", "OBS"):
                shapes = pin["shapes"] if word == "PORT" else macro["obstructions"]
                layer, index = None, index + 1
                continue

            end = tokens.index(";", index)
            words, index = tokens[index:end], end + 1
            if word == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ValueError
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif word == "ORIGIN":
                macro["origin"] = (round(float(words[1]) * units), round(float(words[2]) * units))
            elif word == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif word == "USE" and pin is not None:
                pin["use"] = words[1]
            elif word == "LAYER" and shapes is not None:
                layer = words[1]
            elif word == "RECT":
                numbers = words[3:] if words[1] == "MASK" else words[1:]
                if shapes is None or layer is None or len(numbers) != 4:
                    raise ValueError
                shapes.setdefault(layer, []).append(db.Box(*(round(float(number) * units) for number in numbers)))
            elif word in ("POLYGON", "VIA"):
                raise Unreadable(f"{path}: the check does not read {word} shapes")
    except (ValueError, IndexError, TypeError):
        raise Unreadable(f"{path}: cannot read '{' '.join(tokens[index:index + 8])}'")
    if macro is not None:
        raise Unreadable(f"{path} ends inside the macro {macro['name']}")
    if len(macros) != 1:
        raise Unreadable(f"{path} defines {len(macros)} macros, not one")
    if macros[0]["size"] is None:
        raise Unreadable(f"{path} gives the macro no SIZE")
    return macros[0]


def read_def(path):
    text, statements = read_pins_section(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    declared = re.search(r"^\s*PINS\s+(\d+)\s*;", text, re.M)
    if not (design and units and die):
        raise Unreadable(f"{path} lacks its DESIGN, UNITS or rectangular DIEAREA")

    pins = {}
    for _, words in statements:
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
        pins[name] = pin

        # Each port lists its shapes and then its placement, which moves and turns them.
        shapes, placed = [], []
        index = 2
        try:
            while index < len(words):
                if words[index] != "+":
                    index += 1
                    continue
                key = words[index + 1]
                if key in ("DIRECTION", "USE"):
                    pin[key.lower()] = words[index + 2]
                    index += 3
                elif key == "LAYER":
                    layer = words[index + 2]
                    index += 3
                    while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        index += 2
                    corners = [int(value) for value in words[index:index + 4]]
                    if len(corners) != 4:
                        raise ValueError
                    shapes.append((layer, corners))
                    index += 4
                elif key in ("PLACED", "FIXED", "COVER"):
                    placed.append((shapes, (int(words[index + 2]), int(words[index + 3]), words[index + 4])))
                    shapes = []
                    index += 5
                elif key in ("POLYGON", "VIA"):
                    raise Unreadable(f"{path}: the check does not read {key} in the pin {name}")
                else:
                    index += 2
        except (IndexError, ValueError):
            raise Unreadable(f"{path}: cannot read the pin {name}")
        if shapes:
            placed.append((shapes, (0, 0, "N")))
        for port_shapes, (x, y, orientation) in placed:
            if orientation not in ORIENTATIONS:
                raise Unreadable(f"{path}: the pin {name} has the orientation {orientation}")
            for layer, (x1, y1, x2, y2) in port_shapes:
                (ax, ay), (bx, by) = (ORIENTATIONS[orientation](*point) for point in ((x1, y1), (x2, y2)))
                pin["shapes"].setdefault(layer, []).append(db.Box(ax + x, ay + y, bx + x, by + y))
    if not declared or len(pins) != int(declared.group(1)):
        raise Unreadable(f"{path} declares {declared.group(1) if declared else 'no'} pins and lists {len(pins)}")
    box = db.Box(*(int(value) for value in die.groups()))
    return design.group(1), int(units.group(1)), box, pins


def edge_of(shape, die):
    touching = [edge for edge, touches in (("north", shape.top == die.top), ("south", shape.bottom == die.bottom),
                                           ("west", shape.left == die.left), ("east", shape.right == die.right))
                if touches]
    return touching[0] if len(touching) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="The hand-off LEF abstract against the routed layout.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--settings", required=True, help="flow settings, for the pin edges and routing layers")
    args = parser.parse_args()

    try:
        edges, pin_layers, layers = read_settings(args.settings)
        design, units, die, ports = read_def(args.design)
        macro = read_lef(args.lef, units)
    except Unreadable as error:
        print(f"LEF FAIL: the check could not run: {error}")
        return 2
    misses = []

    # OUTLINE
    if macro["name"] != design:
        misses.append(f"the macro is {macro['name']}, the layout {design}")
    if macro["size"] != (die.width(), die.height()):
        misses.append(f"the macro is {macro['size'][0] / units} x {macro['size'][1] / units} um, "
                      f"the die {die.width() / units} x {die.height() / units} um")
    if macro["origin"] != (0, 0):
        misses.append(f"the macro's origin is {macro['origin'][0] / units} {macro['origin'][1] / units}, not 0 0")
    outline = db.Box(0, 0, die.width(), die.height())
    shift = db.Trans(-die.left, -die.bottom)

    # PINS
    pins = macro["pins"]
    for name in sorted(set(ports) - set(pins)):
        misses.append(f"{name}: a port of the layout with no pin")
    for name in sorted(set(pins) - set(ports)):
        misses.append(f"{name}: a pin that the layout does not have")
    signal_pins = 0
    for name in sorted(set(ports) & set(pins)):
        port, pin = ports[name], pins[name]
        if (pin["direction"], pin["use"]) != (port["direction"], port["use"]):
            misses.append(f"{name}: {pin['direction']} {pin['use']} in the LEF, "
                          f"{port['direction']} {port['use']} in the layout")
        if port["use"] != "SIGNAL":
            continue
        signal_pins += 1
        placed = {layer: sorted(str(box.transformed(shift)) for box in boxes) for layer, boxes in port["shapes"].items()}
        drawn = {layer: sorted(str(box) for box in boxes) for layer, boxes in pin["shapes"].items()}
        if placed != drawn:
            misses.append(f"{name}: the LEF has {drawn}, the layout {placed}")
        expected = next((edge for edge, patterns in edges if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        found = {edge_of(box, outline) for boxes in pin["shapes"].values() for box in boxes}
        if expected is None:
            misses.append(f"{name}: no pin edge in the settings names it")
        elif found != {expected}:
            where = " and ".join(sorted(f"the {edge} edge" if edge else "no single edge" for edge in found))
            misses.append(f"{name}: on {where}, not the {expected} edge")
        elif set(pin["shapes"]) != {pin_layers[EDGE_LAYERS[expected]]}:
            misses.append(f"{name}: on {' '.join(sorted(pin['shapes']))}, not {pin_layers[EDGE_LAYERS[expected]]}")

    # OBSTRUCTIONS
    # Every layer that the routing uses must be blocked over the whole die but for the pins' own shapes, so that
    # no wire of the top can reach the block's wiring.
    coverage = []
    for layer in layers:
        covered = db.Region()
        for box in macro["obstructions"].get(layer, []) + [box for pin in pins.values()
                                                            for box in pin["shapes"].get(layer, [])]:
            covered.insert(box)
        open_area = (db.Region(outline) - covered).area()
        coverage.append(f"{layer} {math.floor(1000.0 * (1 - open_area / outline.area())) / 10:.1f}%")
        if open_area:
            misses.append(f"{layer}: {open_area / units ** 2:.3f} um2 of the die is neither obstruction nor pin")

    for miss in misses:
        print(f"MISS {miss}")
    summary = (f"{macro['name']} {die.width() / units} x {die.height() / units} um, {len(pins)} pins "
               f"({signal_pins} signal), obstructions {', '.join(coverage)}")
    print(f"LEF {'FAIL' if misses else 'PASS'}: {summary}" + (f", {len(misses)} misses" if misses else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
