#!/usr/bin/env python3
import argparse
import re
import sys

CORNERS = ("SS", "TT", "FF")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

# ORIGIN OF A CELL
# The flow's repair steps name the cells that they add. A synthesized cell keeps the name that synthesis gave it.
ORIGINS = (
    (r"^hold\d+$", "hold repair after the clock tree"),
    (r"^(rebuffer|split|wire|max_cap|max_length|buffer|input|output)\d+$", "repair during placement"),
    (r"^clkbuf|^clkload|^cts", "clock tree"),
    (r"^sram_slew_buffer\d+$", "the release 2.3 ECO"),
)


def origin(name):
    for pattern, text in ORIGINS:
        if re.search(pattern, name):
            return text
    return "synthesis"


def plain(name):
    return name.replace("\\", "")


# DEF READER
# Components with their masters and places, and nets with their pins and the length of their routes on each layer.
def read_def(path):
    units = 1000.0
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                section = "nets" if text.startswith("NETS ") else "special"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "components":
                fields = text.split()
                if len(fields) >= 3 and fields[0] == "-":
                    place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", text)
                    location = (float(place.group(1)) / units, float(place.group(2)) / units) if place else None
                    components[plain(fields[1])] = (fields[2], location)
            elif section == "nets":
                statement.append(text)
                if text.endswith(";"):
                    net = parse_net(" ".join(statement), units)
                    if net:
                        nets[net["name"]] = net
                    statement = []
    return components, nets


def parse_net(text, units):
    head = re.match(r"-\s+(\S+)\s*(.*)", text)
    if not head:
        return None
    name = plain(head.group(1))
    body = head.group(2)
    first = body.find("+")
    pins_text = body if first < 0 else body[:first]
    pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins_text)]
    lengths = {}
    routed = re.search(r"\+ ROUTED (.*?)(?:\+ (?:USE|SOURCE|WEIGHT|PROPERTY)|;$)", body)
    if routed:
        for piece in re.split(r"\bNEW\b", routed.group(1)):
            fields = piece.split()
            if not fields:
                continue
            layer = fields[0]
            route = re.sub(r"RECT\s*\([^)]*\)", "", piece)
            route = re.sub(r"VIRTUAL\s*\([^)]*\)", "", route)
            previous = None
            for x_text, y_text in POINT.findall(route):
                x = previous[0] if x_text == "*" else float(x_text)
                y = previous[1] if y_text == "*" else float(y_text)
                if previous is not None:
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / units
                previous = (x, y)
    return {"name": name, "pins": pins, "lengths": lengths}


def read_table(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            rows[(row["sram"], row["pin"])] = row
    return rows


def synthesized_masters(path):
    masters = {}
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|\w+)\s+(\\?\S+)\s*\($")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                masters[plain(match.group(2))] = match.group(1)
    return masters


def main():
    parser = argparse.ArgumentParser(description="the nets into SRAM input pins above a transition, with their cause")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--synth", required=True, help="the synthesized netlist, for each driver's first master")
    parser.add_argument("--table", action="append", default=[], help="CORNER=path of the SRAM pin tables")
    parser.add_argument("--above", type=float, required=True, help="SS transition in ps above which a net is listed")
    parser.add_argument("--nets", help="list these nets, comma-separated, in place of --above")
    parser.add_argument("--sram-master", default="fakeram_256x128")
    arguments = parser.parse_args()

    tables = dict(entry.split("=", 1) for entry in arguments.table)
    if sorted(tables) != sorted(CORNERS):
        print(f"SRAM NETS FAIL: tables for {sorted(tables)}, not {list(CORNERS)}")
        return 1
    corner_rows = {corner: read_table(path) for corner, path in tables.items()}
    components, nets = read_def(arguments.def_path)
    first_masters = synthesized_masters(arguments.synth)

    # nets into SRAM inputs, by their SS transition
    chosen = {}
    for (sram, pin), row in corner_rows["SS"].items():
        if row["direction"] != "input":
            continue
        net = plain(row["net"])
        wanted = net in arguments.nets.split(",") if arguments.nets else float(row["transition_ps"]) > arguments.above
        if wanted:
            chosen.setdefault(net, []).append((sram, pin))
    if not chosen:
        print(f"no SRAM input above {arguments.above} ps at SS")
        return 0

    print("net\tdriver\tmaster\tsynthesized\torigin\tdriver_x_um\tdriver_y_um\tfanout\tsinks\troute_um\tlayers"
          "\tsource\tsource_x_um\tsource_y_um\tSS_ps\tTT_ps\tFF_ps\tload_ff")
    for net_name in sorted(chosen, key=lambda name: -max(float(corner_rows["SS"][key]["transition_ps"])
                                                         for key in chosen[name])):
        net = nets.get(net_name)
        if net is None:
            print(f"SRAM NETS FAIL: net {net_name} is not in the DEF")
            return 1
        drivers = [(inst, pin) for inst, pin in net["pins"]
                   if inst in components and components[inst][0] != arguments.sram_master
                   and pin in ("Y", "Q", "QN", "GCLK", "CON", "SN")]
        if len(drivers) != 1:
            print(f"SRAM NETS FAIL: net {net_name} has drivers {drivers}")
            return 1
        driver = drivers[0][0]
        master, location = components[driver]
        sinks = [f"{inst}/{pin}" for inst, pin in net["pins"] if (inst, pin) != drivers[0]]

        # one step back: what drives the driver's input
        source, source_location = "-", None
        for other in nets.values():
            if (driver, "A") in other["pins"]:
                for inst, pin in other["pins"]:
                    if inst != driver and pin in ("Q", "QN", "Y"):
                        source, source_location = inst, components.get(inst, (None, None))[1]
                break

        total = sum(net["lengths"].values())
        layers = ",".join(f"{layer}:{length:.1f}" for layer, length in sorted(net["lengths"].items()))
        figures = []
        for corner in CORNERS:
            worst = max(float(corner_rows[corner][key]["transition_ps"]) for key in chosen[net_name])
            figures.append(f"{worst:.1f}")
        load = corner_rows["SS"][chosen[net_name][0]]["load_ff"]
        source_text = f"{source}\t{source_location[0]:.1f}\t{source_location[1]:.1f}" if source_location \
            else f"{source}\t-\t-"
        print(f"{net_name}\t{driver}\t{master}\t{first_masters.get(driver, 'none')}\t{origin(driver)}"
              f"\t{location[0]:.1f}\t{location[1]:.1f}\t{len(sinks)}\t{' '.join(sinks)}\t{total:.1f}\t{layers}"
              f"\t{source_text}\t{chr(9).join(figures)}\t{load}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
