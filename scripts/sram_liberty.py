#!/usr/bin/env python3
import argparse
import bisect
import gzip
import os
import re
import sys

# REFERENCE CELLS
# Each reference arc is read in the kit's own Liberty of every flavour that the layout uses. The files are those
# of flow/settings.tcl, with the corner in place of SS.
FLAVOURS = ("RVT", "LVT", "SLVT")
SUFFIXES = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
REFERENCES = (
    ("INVBUF_{flavour}_{corner}_nldm_220122.lib.gz", "BUFx2", "A", "Y"),
    ("INVBUF_{flavour}_{corner}_nldm_220122.lib.gz", "INVx2", "A", "Y"),
    ("SEQ_{flavour}_{corner}_nldm_220123.lib", "SDFHx1", "CLK", "QN"),
)
CORNERS = {"slow": "SS", "fast": "FF"}
TYPICAL = "TT"

SCALED_ARCS = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
SCALED_CHECKS = ("rise_constraint", "fall_constraint")


class LibertyError(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'\s+|\\\s*\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments, body):
        self.kind = kind
        self.arguments = arguments
        self.body = body

    def groups(self, kind):
        return [item for item in self.body if isinstance(item, Group) and item.kind == kind]

    def attribute(self, name):
        for item in self.body:
            if isinstance(item, Attribute) and item.name == name:
                return item.value
        return None

    def complex(self, name):
        for item in self.body:
            if isinstance(item, Complex) and item.name == name:
                return item
        return None


class Attribute:
    def __init__(self, name, value):
        self.name = name
        self.value = value


class Complex:
    def __init__(self, name, arguments):
        self.name = name
        self.arguments = arguments


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append(token)
    return tokens


def parse_statements(tokens, index, closing):
    body = []
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            if not closing:
                raise LibertyError("unbalanced '}'")
            return body, index + 1
        if name in "(){}:;,":
            raise LibertyError(f"statement starts with {name!r}")
        follower = tokens[index + 1] if index + 1 < len(tokens) else None
        if follower == ":":
            value = tokens[index + 2]
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            body.append(Attribute(name, value))
        elif follower == "(":
            arguments = []
            index += 2
            while tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(tokens[index])
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                group_body, index = parse_statements(tokens, index + 1, True)
                body.append(Group(name, arguments, group_body))
            else:
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                body.append(Complex(name, arguments))
        else:
            raise LibertyError(f"cannot read the statement at {name!r} {follower!r}")
    if closing:
        raise LibertyError("the file ends inside a group")
    return body, index


def parse(text):
    try:
        body, _ = parse_statements(tokenize(text), 0, False)
    except IndexError:
        raise LibertyError("the text ends inside a statement")
    return body


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            return stream.read()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error}")


def cell_text(text, name, path):
    match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
    if not match:
        raise LibertyError(f"{path} has no cell {name}")
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.start():position + 1]
    raise LibertyError(f"{path}: cell {name} is not closed")


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"(variable_[12])\s*:\s*(\w+)", match.group(2)))
        found[match.group(1)] = variables
    return found


def numbers(arguments):
    values = []
    for argument in arguments:
        values.append([float(word) for word in argument.strip('"').split(",") if word.strip()])
    return values


# TABLE LOOKUP
def segment(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(table, template, slew, load):
    parts = [table.complex(name) for name in ("index_1", "index_2", "values")]
    if None in parts:
        raise LibertyError(f"a {table.kind} table without its own indices or values")
    slews, loads, values = numbers(parts[0].arguments)[0], numbers(parts[1].arguments)[0], numbers(parts[2].arguments)
    if template.get("variable_1") == "total_output_net_capacitance":
        slews, loads = loads, slews
        values = [list(row) for row in zip(*values)]
    elif template.get("variable_1") != "input_net_transition":
        raise LibertyError(f"unexpected table variables {template}")
    row_low, row_high, row_share = segment(slews, slew)
    column_low, column_high, column_share = segment(loads, load)
    low = values[row_low][column_low] + column_share * (values[row_low][column_high] - values[row_low][column_low])
    high = values[row_high][column_low] + column_share * (values[row_high][column_high] - values[row_high][column_low])
    return low + row_share * (high - low)


def arc_delays(kit_dir, file_pattern, cell, related, output, flavour, corner, points, cache):
    path = os.path.join(kit_dir, "asap7sc7p5t_" + file_pattern.format(flavour=flavour, corner=corner))
    if path not in cache:
        cache[path] = read_text(path)
    text = cache[path]
    name = f"{cell}_ASAP7_75t_{SUFFIXES[flavour]}"
    cell_group = parse(cell_text(text, name, path))[0]
    library_templates = templates(text[:text.find("cell (")])
    for pin in cell_group.groups("pin"):
        if pin.arguments[0].strip('"') != output:
            continue
        for timing in pin.groups("timing"):
            if timing.attribute("related_pin").strip('"') != related:
                continue
            delays = {}
            for edge in ("cell_rise", "cell_fall"):
                table = timing.groups(edge)[0]
                template = library_templates.get(table.arguments[0], {})
                delays[edge] = [lookup(table, template, slew, load) for slew, load in points]
            return name, delays
    raise LibertyError(f"{path}: no arc {related} to {output} in {name}")


# MEASURED PINS
def read_pins(path):
    spans = {}
    try:
        with open(path) as stream:
            header = stream.readline().split()
            if header != ["sram", "quantity", "minimum", "maximum"]:
                raise LibertyError(f"{path}: unexpected header {header}")
            for line in stream:
                sram, quantity, minimum, maximum = line.split()
                spans.setdefault(quantity, []).append((float(minimum), float(maximum)))
    except (OSError, ValueError) as error:
        raise LibertyError(f"cannot read {path}: {error}")
    needed = ("clock_slew_ps", "input_slew_ps", "input_load_ff", "output_load_ff")
    missing = [quantity for quantity in needed if len(spans.get(quantity, [])) != 6]
    if missing:
        raise LibertyError(f"{path}: not six SRAMs for {', '.join(missing)}")
    return spans


def operating_points(spans):
    def extent(quantity, floor=0.0):
        values = [value for span in spans[quantity] for value in span if value > floor]
        if not values:
            raise LibertyError(f"no positive {quantity}")
        return min(values), max(values)

    # Unused read data bits carry no load and are left out.
    points = []
    for slews, loads in ((extent("clock_slew_ps"), extent("output_load_ff")),
                         (extent("input_slew_ps"), extent("input_load_ff"))):
        for slew in slews:
            for load in loads:
                points.append((slew, load))
    return points


# RATIOS
def ratios(kit_dir, points):
    cache = {}
    rows = []
    for file_pattern, cell, related, output in REFERENCES:
        for flavour in FLAVOURS:
            name, typical = arc_delays(kit_dir, file_pattern, cell, related, output, flavour, TYPICAL, points, cache)
            for corner, tag in CORNERS.items():
                _, delays = arc_delays(kit_dir, file_pattern, cell, related, output, flavour, tag, points, cache)
                for edge in ("cell_rise", "cell_fall"):
                    for point, base, value in zip(points, typical[edge], delays[edge]):
                        if base <= 0:
                            raise LibertyError(f"{name} {edge} has a typical delay of {base} ps")
                        rows.append((corner, name, f"{related}->{output}", edge, point, base, value, value / base))
    return rows


# DERIVED VIEWS
def scale_values(complex_item, factor):
    scaled = []
    for row in numbers(complex_item.arguments):
        scaled.append('"' + ", ".join(f"{value * factor:.4f}" for value in row) + '"')
    complex_item.arguments = scaled


def scale_sram(body, factors, actions):
    for item in body:
        if not isinstance(item, Group):
            continue
        if item.kind == "pin" and item.attribute("min_period") is not None:
            old = float(item.attribute("min_period"))
            new = old * factors["period"]
            item.body = [Attribute("min_period", f"{new:.4f}") if isinstance(entry, Attribute)
                         and entry.name == "min_period" else entry for entry in item.body]
            actions.append(f"{item.arguments[0]} min_period {old:.4f} -> {new:.4f} ns")
        if item.kind == "pin" and (item.attribute("min_pulse_width_high") or item.attribute("min_pulse_width_low")):
            raise LibertyError("the SRAM view has a pulse width limit, which this script does not scale")
        if item.kind == "timing":
            timing_type = item.attribute("timing_type")
            if timing_type == "rising_edge":
                factor, names = factors["output"], SCALED_ARCS
            elif timing_type == "setup_rising":
                factor, names = factors["setup"], SCALED_CHECKS
            elif timing_type == "hold_rising":
                factor, names = factors["hold"], SCALED_CHECKS
            else:
                raise LibertyError(f"unexpected timing_type {timing_type} in the SRAM view")
            for table in item.body:
                if isinstance(table, Group) and table.kind in names:
                    scale_values(table.complex("values"), factor)
                    actions.append(f"{timing_type} {table.kind} x {factor:.4f}")
            continue
        scale_sram(item.body, factors, actions)


def write_statements(stream, body, depth):
    indent = "  " * depth
    for item in body:
        if isinstance(item, Attribute):
            stream.write(f"{indent}{item.name} : {item.value} ;\n")
        elif isinstance(item, Complex):
            stream.write(f"{indent}{item.name} ({', '.join(item.arguments)}) ;\n")
        else:
            stream.write(f"{indent}{item.kind} ({', '.join(item.arguments)}) {{\n")
            write_statements(stream, item.body, depth + 1)
            stream.write(f"{indent}}}\n")


def derive(sram_path, out_path, view_name, note, factors):
    body = parse(read_text(sram_path))
    libraries = [item for item in body if isinstance(item, Group) and item.kind == "library"]
    if len(libraries) != 1:
        raise LibertyError(f"{sram_path} holds {len(libraries)} libraries")
    library = libraries[0]
    library.arguments = [view_name]
    library.body = [Attribute("comment", f'"{note}"') if isinstance(item, Attribute) and item.name == "comment"
                    else item for item in library.body]
    actions = []
    scale_sram(library.body, factors, actions)
    for needed in ("rising_edge cell_rise", "setup_rising rise_constraint", "hold_rising rise_constraint"):
        if not any(action.startswith(needed) for action in actions):
            raise LibertyError(f"{sram_path}: no {needed} table was scaled")
    with open(out_path + ".new", "w") as stream:
        write_statements(stream, body, 0)
    os.replace(out_path + ".new", out_path)
    return actions


def main():
    parser = argparse.ArgumentParser(description="SRAM views at the slow and fast corners, scaled from the typical view")
    parser.add_argument("--pins", required=True, help="slews and loads at the SRAM pins (scripts/sram_pins.tcl)")
    parser.add_argument("--kit", required=True, help="folder of the kit's NLDM Liberty")
    parser.add_argument("--sram", required=True, help="the SRAM's typical Liberty")
    parser.add_argument("--out", required=True, help="folder for the derived views")
    arguments = parser.parse_args()

    try:
        points = operating_points(read_pins(arguments.pins))
        rows = ratios(arguments.kit, points)
        os.makedirs(arguments.out, exist_ok=True)
        summary = []
        report = [f"{'corner':6} {'reference':22} {'arc':8} {'edge':9} {'slew ps':>8} {'load fF':>8} "
                  f"{'TT ps':>8} {'corner ps':>9} {'ratio':>7}"]
        for corner, name, arc, edge, (slew, load), base, value, ratio in rows:
            report.append(f"{corner:6} {name:22} {arc:8} {edge:9} {slew:8.2f} {load:8.2f} "
                          f"{base:8.2f} {value:9.2f} {ratio:7.4f}")
        report.append("")
        master = os.path.splitext(os.path.basename(arguments.sram))[0]
        for corner in CORNERS:
            corner_ratios = [row[-1] for row in rows if row[0] == corner]
            largest = max(corner_ratios)
            smallest = min(corner_ratios)
            # The late view serves setup and the early view hold. Hold is worst with the earliest read data and
            # the longest hold requirement, so the early view pairs the smallest ratio on the clock to output
            # with the largest on the hold constraint.
            views = {
                "max": {"output": largest, "setup": largest, "hold": largest, "period": largest},
                "min": {"output": smallest, "setup": smallest, "hold": largest, "period": largest},
            }
            summary.append(f"{corner}: ratio to typical from {smallest:.4f} to {largest:.4f} "
                          f"over {len(corner_ratios)} arcs and points")
            for view, factors in views.items():
                path = os.path.join(arguments.out, f"{master}.{corner}.{view}.lib")
                note = f"typical view scaled for the {corner} corner, {view} side, an estimate"
                actions = derive(arguments.sram, path, f"{master}_{corner}_{view}", note, factors)
                summary.append(f"{corner} {view}: clock to output and its slew x {factors['output']:.4f}, "
                              f"setup x {factors['setup']:.4f}, hold x {factors['hold']:.4f}, "
                              f"min_period x {factors['period']:.4f} ({len(actions)} tables and limits) -> {path}")
        summary.append("The clock pin has a min_period and no pulse width limit, so only min_period was scaled.")
    except LibertyError as error:
        print(f"SRAM LIBERTY FAIL: {error}")
        return 1

    with open(os.path.join(arguments.out, "scaling.txt"), "w") as stream:
        stream.write("\n".join(report + summary) + "\n")
    print("\n".join(summary))
    print("SRAM LIBERTY PASS: derived views written (estimates from the typical view)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
