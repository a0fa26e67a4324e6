#!/usr/bin/env python3
import argparse
import re
import sys

from sram_liberty import Group, LibertyError, numbers, parse, read_text

CORNERS = ("SS", "TT", "FF")
HEADER = ["corner", "sram", "pin", "direction", "transition_ps", "load_ff", "net", "driver"]
TRANSITION_VARIABLES = ("input_net_transition", "related_pin_transition", "constrained_pin_transition",
                        "input_transition_time")


# LIMITS FROM THE SRAM VIEW
# An input's limit is the top of every transition axis that reads it, in its own tables and in the tables that
# name it as their related pin, and never above default_max_transition. An output's load limit is the top of its
# tables' load axis, and never above its max_capacitance.
def table_templates(text):
    found = {}
    pattern = r"(?:lu_table|power_lut)_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}"
    for match in re.finditer(pattern, text, re.S):
        found[match.group(1)] = dict(re.findall(r"(variable_[123])\s*:\s*(\w+)", match.group(2)))
    return found


def tables(group):
    for item in group.body:
        if isinstance(item, Group):
            if item.complex("index_1") is not None and item.arguments:
                yield item
            else:
                yield from tables(item)


def axis_tops(table, template_map):
    template = template_map.get(table.arguments[0].strip('"'))
    if template is None:
        raise LibertyError(f"table {table.kind} names an unknown template {table.arguments[0]}")
    tops = {}
    for position in (1, 2, 3):
        index = table.complex(f"index_{position}")
        variable = template.get(f"variable_{position}")
        if index is None or variable is None:
            continue
        tops[variable] = max(numbers(index.arguments)[0])
    return tops


def bus_width(library, bus):
    type_name = bus.attribute("bus_type")
    for item in library.groups("type"):
        if item.arguments and item.arguments[0] == type_name:
            return int(item.attribute("bit_width"))
    raise LibertyError(f"bus {bus.arguments[0]} has no type {type_name}")


def read_limits(path, cell_name):
    text = read_text(path)
    body = parse(text)
    libraries = [item for item in body if isinstance(item, Group) and item.kind == "library"]
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    template_map = table_templates(text)
    default_transition = library.attribute("default_max_transition")
    if default_transition is None:
        raise LibertyError(f"{path}: no default_max_transition")
    default_transition = 1000.0 * float(default_transition)
    cells = [item for item in library.groups("cell") if item.arguments and item.arguments[0].strip('"') == cell_name]
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells named {cell_name}")
    cell = cells[0]

    ports = {}
    for group in cell.body:
        if isinstance(group, Group) and group.kind in ("pin", "bus"):
            name = group.arguments[0].strip('"')
            width = bus_width(library, group) if group.kind == "bus" else None
            ports[name] = (group, width)

    # transition axes of a pin: its own constraint and power tables, and the tables related to it
    reads = {name: [] for name in ports}
    loads = {name: [] for name in ports}
    for name, (group, _) in ports.items():
        for item in group.body:
            if not isinstance(item, Group):
                continue
            related = (item.attribute("related_pin") or "").strip('"')
            for table in tables(item):
                tops = axis_tops(table, template_map)
                for variable, top in tops.items():
                    if variable == "constrained_pin_transition" or variable == "input_transition_time":
                        reads[name].append(1000.0 * top)
                    elif variable in ("related_pin_transition", "input_net_transition") and related in reads:
                        reads[related].append(1000.0 * top)
                    elif variable == "total_output_net_capacitance":
                        loads[name].append(1000.0 * top)
                    elif variable not in TRANSITION_VARIABLES:
                        raise LibertyError(f"{path}: pin {name} has a table on {variable}")

    limits = {}
    for name, (group, width) in ports.items():
        direction = group.attribute("direction")
        if direction == "input":
            limit = min([default_transition] + reads[name])
            kind = "transition_ps"
        elif direction == "output":
            if not loads[name]:
                raise LibertyError(f"{path}: output {name} has no table on its load")
            caps = loads[name]
            if group.attribute("max_capacitance") is not None:
                caps = caps + [1000.0 * float(group.attribute("max_capacitance"))]
            limit = min(caps)
            kind = "load_ff"
        else:
            raise LibertyError(f"{path}: pin {name} has direction {direction}")
        bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(width)]
        for bit in bits:
            limits[bit] = (kind, limit)
    return limits


# PIN TABLES
def read_table(path, corner):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise LibertyError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise LibertyError(f"{path}:{number}: {len(fields)} fields")
            row = dict(zip(HEADER, fields))
            if row["corner"] != corner:
                raise LibertyError(f"{path}:{number}: corner {row['corner']} in the {corner} table")
            key = (row["sram"], row["pin"])
            if key in rows:
                raise LibertyError(f"{path}:{number}: {key[0]}/{key[1]} appears twice")
            rows[key] = row
    return rows


def main():
    parser = argparse.ArgumentParser(description="SRAM pin transitions and loads against the SRAM view")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--cell", default="fakeram_256x128")
    parser.add_argument("--srams", type=int, default=6)
    parser.add_argument("--table", action="append", default=[], help="CORNER=path, for SS, TT and FF")
    parser.add_argument("--list", type=int, default=20, help="passing pins listed at each corner, worst first")
    arguments = parser.parse_args()

    faults = []
    try:
        limits = read_limits(arguments.lib, arguments.cell)
        paths = dict(entry.split("=", 1) for entry in arguments.table)
        missing = [corner for corner in CORNERS if corner not in paths]
        if missing:
            raise LibertyError(f"no table for {', '.join(missing)}")
        corner_rows = {corner: read_table(paths[corner], corner) for corner in CORNERS}
    except (LibertyError, OSError, ValueError) as error:
        print(f"SRAM PINS FAIL: {error}")
        return 1

    inputs = sum(1 for kind, _ in limits.values() if kind == "transition_ps")
    print(f"view {arguments.lib}: {len(limits)} pins a macro, {inputs} inputs")
    for name, (kind, limit) in sorted(limits.items()):
        if not re.search(r"\[[1-9][0-9]*\]$", name):
            print(f"  limit {name:<12} {kind} {limit:.1f}")

    worst = {}
    for corner in CORNERS:
        rows = corner_rows[corner]
        srams = sorted({sram for sram, _ in rows})
        if len(srams) != arguments.srams:
            faults.append(f"{corner}: {len(srams)} SRAMs in the table, not {arguments.srams}")
        for sram in srams:
            for pin in sorted(limits):
                if (sram, pin) not in rows:
                    faults.append(f"{corner} {sram}/{pin}: missing from the table")
        listed = []
        for (sram, pin), row in sorted(rows.items()):
            if row["direction"] in ("power", "ground"):
                continue
            if pin not in limits:
                faults.append(f"{corner} {sram}/{pin}: not a pin of the view")
                continue
            kind, limit = limits[pin]
            value = row[kind]
            try:
                value = float(value)
            except ValueError:
                faults.append(f"{corner} {sram}/{pin}: {kind} is {value}")
                continue
            group = re.sub(r"\[[0-9]+\]$", "", pin)
            key = (corner, group)
            if key not in worst or value > worst[key][0]:
                worst[key] = (value, limit, kind, f"{sram}/{pin}", row["driver"])
            line = (f"{corner} {sram}/{pin} {kind} {value:.1f} limit {limit:.1f} driver {row['driver']}"
                    f" net {row['net']}")
            if value > limit:
                faults.append(line)
            else:
                listed.append((value - limit, line))
        listed.sort(reverse=True)
        for _, line in listed[:arguments.list]:
            print(f"  pass {line}")

    print("worst of each pin group")
    for (corner, group), (value, limit, kind, pin, driver) in sorted(worst.items()):
        print(f"  {corner} {group:<8} {kind} {value:7.1f} limit {limit:6.1f} at {pin} driver {driver}")
    for fault in faults:
        print(f"  FAIL {fault}")
    checked = sum(1 for rows in corner_rows.values() for row in rows.values()
                  if row["direction"] not in ("power", "ground"))
    if faults:
        print(f"SRAM PINS FAIL: {len(faults)} faults in {checked} pin readings at SS, TT and FF")
        return 1
    print(f"SRAM PINS PASS: {checked} pin readings at SS, TT and FF within the view's range")
    return 0


if __name__ == "__main__":
    sys.exit(main())
