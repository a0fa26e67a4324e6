#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
from collections import Counter, defaultdict


# GROUPS
# First match wins, so the arrays of a unit come before its catch-all. The order also breaks ties in the search.
GROUPS = [
    (r"u_feedback\.u_(bank\d_(?:foreign|own))\.u_(?:ram$|gate\.)", r"sram.\1"),
    (r"u_output_buffer\.u_sram(\d)\.u_(?:ram$|gate\.)", r"sram.output\1"),
    (r"u_solver\.u_regfile\.", "solver.regfile"),
    (r"u_solver\.u_lane\[(\d+)\]\.", r"solver.lane\1"),
    (r"u_solver\.u_reduction\.", "solver.reduction"),
    (r"u_solver\.u_normalize\.", "solver.normalize"),
    (r"u_solver\.u_sequencer\.", "solver.sequencer"),
    (r"u_solver\.", "solver.other"),
    (r"u_feedback\.tone_info\[", "feedback.tone_info"),
    (r"u_feedback\.bank_(?:threshold|amplitude)\[", "feedback.bank_config"),
    (r"u_feedback\.", "feedback.other"),
    (r"u_output_buffer\.status_array\[", "output_buffer.status_array"),
    (r"u_output_buffer\.", "output_buffer.other"),
    (r"u_passthrough\.", "passthrough"),
    (r"u_ingest\.", "ingest"),
    (r"u_output_stream\.", "output_stream"),
    (r"u_reset_sync\.", "reset_sync"),
    (r"\w+_reset\$", "top"),
]

# OUTPUT PORTS
PORTS = [
    (r"m_axis_", "output_stream"),
    (r"s_axis_tready$", "ingest"),
    (r"sample_bus_out\[", "passthrough"),
    (r"scan_out\[", "top"),
]

# CELL NAMES
UNNAMED = r"_\d+_|(?:rebuffer|hold|input|output|load_slew|remap)\d+|clkbuf_\w+|sram_clock_buffer_\d+"
PHYSICAL = r"FILLER_\w+|TAP_\w+|PHY_EDGE_ROW_\w+"
SEQUENTIAL = r"DFF|SDF|DHL|DLL|ICG"
GATE = r"ICG"
ENABLE = r"\$_S?DFFC?E_"


def fail(message):
    raise SystemExit(f"power_groups: {message}")


def readable(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    return path


def family(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def match(table, name):
    for index, (pattern, group) in enumerate(table):
        found = re.match(pattern, name)
        if found:
            return index, found.expand(group)
    return None, None


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = macros.setdefault(words[1], {"class": None, "pins": {}})
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = macro["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL"})
                elif words[0] in ("DIRECTION", "USE") and pin is not None:
                    pin[words[0].lower()] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] in macro["pins"]:
                        pin = None
                    elif pin is None:
                        macro = None
    return macros


def read_def(path):
    cells, outputs, nets = {}, set(), {}
    section, name, text = None, None, []
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)[^)]*\)")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                cells[words[1].replace("\\", "")] = words[2]
            elif section == "PINS" and words[0] == "-" and "OUTPUT" in words:
                outputs.add(words[1].replace("\\", ""))
            elif section == "NETS":
                if words[0] == "-":
                    name, text = words[1], [" ".join(words[2:])]
                elif name is not None:
                    text.append(line)
                else:
                    continue
                # The pins of a net end at its first option or at the semicolon.
                joined = " ".join(text)
                end = re.search(r"(^|\s)\+\s|;", joined)
                if end:
                    nets[name] = connection.findall(joined[:end.start()].replace("\\", ""))
                    name = None
    if not cells or not nets:
        fail(f"{path}: no COMPONENTS or NETS section")
    return cells, outputs, nets


def read_power(path, cells):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-6:
                fail(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in power:
                fail(f"{path}:{number}: {fields[0]} listed twice")
            if cells.get(fields[0], fields[1]) != fields[1]:
                fail(f"{path}:{number}: {fields[0]} is {fields[1]} here and {cells[fields[0]]} in the DEF")
            power[fields[0]] = values
    missing = cells.keys() - power.keys()
    extra = power.keys() - cells.keys()
    if missing or extra:
        fail(f"{path}: {len(missing)} DEF instances missing (e.g. {sorted(missing)[:2]}), "
             f"{len(extra)} not in the DEF (e.g. {sorted(extra)[:2]})")
    return power


def read_activity(path):
    # Only the table is read. The loop at its end that applies it to the pins is left alone.
    activity = {}
    line_format = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            found = line_format.match(line.strip())
            try:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
            except (AttributeError, ValueError):
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def main():
    parser = argparse.ArgumentParser(description="power of a layout by unit and register group")
    parser.add_argument("--power", required=True, help="instances.tsv of sign-off's power step")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files or globs, for pin directions")
    parser.add_argument("--activity", help="activity.tcl of sign-off, for the SRAM duty")
    parser.add_argument("--report", help="report.json of sign-off, to compare the totals")
    parser.add_argument("--families", help="write a table by register family too")
    parser.add_argument("--out", required=True, help="TSV table by group")
    args = parser.parse_args()

    lef_paths = []
    for pattern in args.lef:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"{pattern}: no such file")
        lef_paths += found
    for path in [args.power, args.layout] + [path for path in (args.activity, args.report) if path]:
        readable(path)

    macros = read_lef(lef_paths)
    cells, output_ports, nets = read_def(args.layout)
    unknown = sorted({cell for cell in cells.values() if cell not in macros})
    if unknown:
        fail(f"no LEF for {', '.join(unknown[:5])}")
    power = read_power(args.power, cells)

    # CONNECTIVITY
    driver = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    output_net = defaultdict(list)
    port_nets = {}
    for net, pins in nets.items():
        for cell, pin in pins:
            if cell == "PIN":
                if pin in output_ports:
                    port_nets[pin] = net
                continue
            direction = macros[cells[cell]]["pins"].get(pin, {}).get("direction")
            if direction is None:
                fail(f"{cells[cell]} has no pin {pin} in the LEF ({cell})")
            if direction == "OUTPUT":
                driver[net] = cell
                output_net[cell].append(net)
            else:
                loads[net].append((cell, pin))
                inputs[cell].append((pin, net))

    def kind(cell):
        master = cells[cell]
        if macros[master]["class"] == "BLOCK":
            return "macro"
        if re.match(GATE, master):
            return "gate"
        if re.match(SEQUENTIAL, master):
            return "register"
        if not any(pin["direction"] == "OUTPUT" for pin in macros[master]["pins"].values()):
            return "physical"
        return "logic"

    kinds = {cell: kind(cell) for cell in cells}

    def is_buffer(cell):
        pins = macros[cells[cell]]["pins"].values()
        directions = Counter(pin["direction"] for pin in pins if pin["use"] not in ("POWER", "GROUND"))
        return kinds[cell] == "logic" and directions == Counter({"INPUT": 1, "OUTPUT": 1})

    # CLOCK TREE
    # The roots are found backwards from the clock pins of the kit's cells, then the tree is walked forwards from
    # them and from every gate, which also finds the SRAM clock pins (the macro LEF marks them as signal pins).
    roots = set()
    for cell, pins in inputs.items():
        for pin, net in pins:
            if kinds[cell] not in ("register", "gate") or macros[cells[cell]]["pins"][pin]["use"] != "CLOCK":
                continue
            while net in driver and is_buffer(driver[net]):
                net = inputs[driver[net]][0][1]
            if net not in driver:
                roots.add(net)
    roots |= {output_net[cell][0] for cell in cells if kinds[cell] == "gate"}
    clock_cells, clock_pins = set(), set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        for cell, pin in loads[net]:
            if kinds[cell] in ("register", "gate", "macro"):
                clock_pins.add((cell, pin))
            elif is_buffer(cell):
                if cell not in clock_cells:
                    clock_cells.add(cell)
                    pending += output_net[cell]
            else:
                fail(f"clock net {net} reaches logic at {cell}/{pin}")

    def clocked(cell):
        reached, pending = [], list(output_net[cell])
        while pending:
            for load, pin in loads[pending.pop()]:
                if load in clock_cells:
                    pending += output_net[load]
                elif (load, pin) in clock_pins:
                    reached.append(load)
        return reached

    # A buffer named as a leaf that also drives the trunk is counted in the trunk.
    leaves = {}
    for cell in clock_cells:
        driven = [load for load, pin in loads[output_net[cell][0]]]
        sinks = [load for load in driven if kinds[load] in ("register", "gate")]
        if sinks and not any(load in clock_cells for load in driven):
            leaves[cell] = sinks

    # NAMED CELLS
    label, rank = {}, {}

    def name_family(cell, family_name):
        index, group = match(GROUPS, cell)
        if group is None:
            fail(f"{cell} ({cells[cell]}) fits no group pattern")
        rank.setdefault(family_name, (index, group, family_name))
        return family_name

    for cell in cells:
        if kinds[cell] in ("register", "macro"):
            label[cell] = name_family(cell, family(cell))
        elif kinds[cell] == "logic" and not re.fullmatch(UNNAMED, cell) and cell not in clock_cells:
            label[cell] = name_family(cell, family(cell))
        elif kinds[cell] == "physical" and not re.fullmatch(PHYSICAL, cell) and not re.fullmatch(UNNAMED, cell):
            fail(f"{cell} ({cells[cell]}) fits no group pattern")
    for cell in cells:
        if kinds[cell] != "gate":
            continue
        reached = Counter(label[load] for load in clocked(cell) if kinds[load] == "register")
        if reached:
            label[cell] = min(reached, key=lambda name: (-reached[name], rank[name]))
        else:
            label[cell] = name_family(cell, family(cell))
    for port, net in port_nets.items():
        index, group = match(PORTS, port)
        if group is None:
            fail(f"output port {port} fits no port pattern")
        order = [position for position, (_, name) in enumerate(GROUPS) if name == group]
        if not order:
            fail(f"port group {group} is not in GROUPS")
        port_family = "port " + family(port)
        rank[port_family] = (order[0], group, port_family)
        label["PIN " + port] = port_family

    # SEARCH FROM THE SINKS
    # Every logic cell takes the family of the nearest register, SRAM or output port that its output reaches,
    # one step per cell with all sinks at once. Ties go to the family first in GROUPS order, then by name.
    frontier, ties = {}, set()

    def offer(net, family_name):
        cell = driver.get(net)
        if cell is None or kinds[cell] != "logic" or cell in clock_cells or cell in label:
            return
        if cell in frontier and rank[family_name][1] != rank[frontier[cell]][1]:
            ties.add(cell)
        if cell not in frontier or rank[family_name] < rank[frontier[cell]]:
            frontier[cell] = family_name

    for cell, pins in inputs.items():
        if kinds[cell] in ("register", "gate", "macro"):
            for pin, net in pins:
                if (cell, pin) not in clock_pins:
                    offer(net, label[cell])
    for port, net in port_nets.items():
        offer(net, label["PIN " + port])
    steps = 0
    while frontier:
        steps += 1
        reached, frontier = frontier, {}
        label.update(reached)
        for cell, family_name in reached.items():
            for pin, net in inputs[cell]:
                offer(net, family_name)

    # SUMS
    def empty():
        return {"cells": 0, "registers": 0, "gates": 0, "enabled": 0, "power": [0.0] * 4, "leaf": 0.0}

    families = defaultdict(empty)
    group_of = {name: entry[1] for name, entry in rank.items()}
    group_of.update({"clock.trunk": "clock.trunk", "other": "other"})
    leaf_total = leaf_pins = 0
    unreached = physical = 0
    for cell in cells:
        if cell in leaves:
            share = power[cell][3] / len(leaves[cell])
            for load in leaves[cell]:
                families[label[load]]["leaf"] += share
            leaf_total += power[cell][3]
            leaf_pins += len(leaves[cell])
            continue
        if cell in clock_cells:
            name = "clock.trunk"
        elif cell in label:
            name = label[cell]
        else:
            name = "other"
            if kinds[cell] == "logic":
                unreached += 1
            else:
                physical += 1
        entry = families[name]
        entry["cells"] += 1
        entry["registers"] += kinds[cell] == "register"
        entry["gates"] += kinds[cell] == "gate"
        entry["enabled"] += kinds[cell] == "register" and bool(re.search(ENABLE, cell))
        entry["power"] = [total + value for total, value in zip(entry["power"], power[cell])]

    groups = defaultdict(empty)
    for name, entry in families.items():
        target = groups[group_of[name]]
        for key in ("cells", "registers", "gates", "leaf", "enabled"):
            target[key] += entry[key]
        target["power"] = [total + value for total, value in zip(target["power"], entry["power"])]

    def write(path, table, first):
        by_family = first == "family"
        columns = [first] + ["group"] * by_family + ["cells", "registers", "gates"] + ["enabled"] * by_family
        columns += ["internal_mw", "switching_mw", "leakage_mw", "total_mw", "clock_leaf_mw", "with_leaf_mw"]
        ordered = sorted(table.items(), key=lambda item: (-(item[1]["power"][3] + item[1]["leaf"]), item[0]))
        with open(path, "w") as stream:
            stream.write("\t".join(columns) + "\n")
            for name, entry in ordered:
                row = [name] + ([group_of[name]] if by_family else [])
                row += [entry["cells"], entry["registers"], entry["gates"]] + ([entry["enabled"]] if by_family else [])
                row += [f"{value:.4f}" for value in entry["power"]]
                row += [f"{entry['leaf']:.4f}", f"{entry['power'][3] + entry['leaf']:.4f}"]
                stream.write("\t".join(str(value) for value in row) + "\n")

    # CHECKS AND SUMMARY
    table_total = sum(values[3] for values in power.values())
    group_total = sum(entry["power"][3] + entry["leaf"] for entry in groups.values())
    print(f"instances {len(cells)}, groups {len(groups)}, register families {len(families)}")
    print(f"clock tree: {len(clock_cells)} buffers, {len(leaves)} leaves with {leaf_pins} clock pins "
          f"({leaf_total:.4f} mW shared), trunk {groups['clock.trunk']['power'][3]:.4f} mW")
    print(f"search: {steps} steps, {physical} physical cells and {unreached} logic cells reach no sink, "
          f"{len(ties)} logic cells ({sum(power[cell][3] for cell in ties):.4f} mW) tied between groups")
    print(f"sum of groups {group_total:.4f} mW, sum of {args.power} {table_total:.4f} mW")
    if abs(group_total - table_total) > 0.01:
        fail(f"groups differ from the power table by {group_total - table_total:+.4f} mW")
    write(args.out, groups, "group")
    if args.families:
        write(args.families, families, "family")

    srams = sorted(cell for cell in cells if kinds[cell] == "macro")
    if args.report:
        with open(args.report) as stream:
            figures = json.load(stream).get("figures", {})
        if not {"power_mw", "macro_power_mw"} <= figures.keys():
            fail(f"{args.report}: no power_mw or macro_power_mw figure")
        macro_table = sum(power[cell][3] for cell in srams)
        print(f"report power_mw {figures['power_mw']:.4f}, table {table_total:.4f}, "
              f"difference {figures['power_mw'] - table_total:.4f} mW")
        print(f"report macro_power_mw {figures['macro_power_mw']:.4f}, table {macro_table:.4f}, "
              f"difference {(figures['macro_power_mw'] - macro_table) / len(srams):.4f} mW per SRAM")
    if args.activity:
        activity = read_activity(args.activity)
        clock_rate = activity.get("clk", (0.0, 0.0))[0]
        for cell in srams:
            pin = next((key for key in (cell + ".ce_in", cell + "/ce_in") if key in activity), None)
            if pin is None:
                fail(f"{args.activity}: no activity for {cell} ce_in")
            toggles, probability = activity[pin]
            per_cycle = f", {2 * toggles / clock_rate:.5f} transitions per cycle" if clock_rate else ""
            print(f"{cell}: {power[cell][3]:.4f} mW in the table, ce_in duty {probability * 100:.3f}%, "
                  f"toggle rate {toggles / 1e6:.4g} M/s{per_cycle}")


main()
