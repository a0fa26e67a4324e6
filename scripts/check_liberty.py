#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CORNER_TAGS = {"slow": "_SS_", "typical": "_TT_", "fast": "_FF_"}
LOAD_FF = 10.0                 # the budgets' load on every output

# Both sessions time the same ports under the same outside conditions. Setup and hold tables are read at their
# first point (sharp edges), which leaves only rounding and the timers' own differences, under 1 ps. Clock to
# output is read between load points up to twice apart, and the drivers' delay bends enough over such a span that
# linear interpolation reads up to about 0.6% low (1.9 ps of 326 ps at the slow corner). So an arc may differ by
# 1 ps or 1% of its value, whichever is more, which still catches a lost derate (5%) or driving cell (25 ps).
TOLERANCE_PS = 1.0
TOLERANCE_SHARE = 0.01

# The clock is the one on the model's clock pin, and every other port gets a zero delay against it. Outputs get
# their load before the parasitics are read, because a load set after them is timed without them.
MEASURE_TCL = r"""
set clocks {}
foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
        if {[get_full_name $source] eq $::env(CHECK_CLOCK_PORT)} {
            lappend clocks $candidate
        }
    }
}
if {[llength $clocks] != 1} {
    error "[llength $clocks] clocks on $::env(CHECK_CLOCK_PORT)"
}
set clock [lindex $clocks 0]
set_clock_uncertainty 0 $clock
set_input_transition 0 [all_inputs]
foreach port $::env(CHECK_INPUTS) {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach port $::env(CHECK_OUTPUTS) {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load $::env(CHECK_LOAD) [get_ports $port]
}
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
}

# The slack of the worst path, and whether a set_max_delay or set_min_delay bounds it in place of a check.
proc worst_slack {args} {
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} {
        return "none 0"
    }
    set path [lindex $paths 0]
    return "[get_property $path slack] [$path is_path_delay]"
}

# PORTS AND ARCS
foreach port [get_ports *] {
    puts "PORT [get_full_name $port] [get_property $port direction]"
}
puts "CLOCK [get_full_name $clock] [get_property $clock period]"
foreach port $::env(CHECK_INPUTS) {
    foreach edge {rise fall} {
        puts "ARC $port setup $edge [worst_slack -${edge}_from [get_ports $port] -path_delay max]"
        puts "ARC $port hold $edge [worst_slack -${edge}_from [get_ports $port] -path_delay min]"
    }
}
foreach port $::env(CHECK_OUTPUTS) {
    foreach edge {rise fall} {
        puts "ARC $port late $edge [worst_slack -${edge}_to [get_ports $port] -path_delay max]"
        puts "ARC $port early $edge [worst_slack -${edge}_to [get_ports $port] -path_delay min]"
    }
}
puts MEASURED
"""

# The layout as sign-off times it: the corner's cell views, the routed DEF, its parasitics and the functional
# constraints, read as the model session read them.
LAYOUT_TCL = r"""
source $::env(CHECK_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach library $slow_libs {
    read_liberty [string map [list _SS_ $::env(CHECK_TAG)] $library]
}
foreach library $macro_slow_libs {
    read_liberty $library
}
set_cmd_units -time ps -capacitance fF
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
""" + MEASURE_TCL

# The model as a top reads it: one instance, its pins wired straight to the top's ports, and the constraints'
# global derates. The model leaves its delay arcs underated for the top's derates to scale, while its setup and
# hold tables already hold the block's own.
MODEL_TCL = r"""
read_liberty $::env(CHECK_LIB)
set_cmd_units -time ps -capacitance fF
read_verilog $::env(CHECK_WRAPPER)
link_design model_top
create_clock -name $::env(CHECK_CLOCK) -period $::env(CHECK_PERIOD) [get_ports $::env(CHECK_CLOCK_PORT)]
set_propagated_clock [all_clocks]
source $::env(CHECK_DERATES)
""" + MEASURE_TCL


class Unreadable(Exception):
    pass


def group_bodies(text, keyword):
    # Each group of that keyword as (name, body), with the body up to its own closing brace.
    for match in re.finditer(r"(?<!\w)" + keyword + r"\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{", text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                raise Unreadable(f"the group {keyword}({match.group(1)}) is not closed")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def read_model(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    cells = list(group_bodies(text, "cell"))
    if len(cells) != 1:
        raise Unreadable(f"{path} holds {len(cells)} cells, not one")
    cell, body = cells[0]

    # Bus groups hold their bits as pins with whole names, so every pin group of the cell is a port.
    pins, clocks = {}, []
    for name, pin in group_bodies(body, "pin"):
        own = pin.split("{")[0]
        direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", own)
        if not direction:
            raise Unreadable(f"{path}: the pin {name} has no direction")
        pins[name] = direction.group(1)
        if re.search(r"\bclock\s*:\s*true\s*;", own):
            clocks.append(name)
    if not pins:
        raise Unreadable(f"{path} has no pins")
    if len(clocks) != 1:
        raise Unreadable(f"{path} has {len(clocks)} clock pins, not one")
    supplies = {name for name, _ in group_bodies(body, "pg_pin")}
    return cell, pins, clocks[0], supplies


def write_constraints(sdc, work):
    try:
        with open(sdc) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {sdc}: {error.strerror}")

    # The model is written without the outside drivers, so its tables are read at a sharp edge on every port.
    kept = [line for line in lines if not re.match(r"\s*set_driving_cell\b", line)]
    if len(kept) == len(lines):
        raise Unreadable(f"{sdc} has no set_driving_cell line, so it is not the constraints that the model follows")
    derates = [line for line in lines if re.match(r"\s*set_timing_derate\b[^\[]*$", line)]
    if not derates:
        raise Unreadable(f"{sdc} sets no global derate")

    layout_sdc = os.path.join(work, "layout.sdc")
    with open(layout_sdc, "w") as stream:
        stream.write("\n".join(kept) + "\n")
    derate_tcl = os.path.join(work, "derates.tcl")
    with open(derate_tcl, "w") as stream:
        stream.write("\n".join(derates) + "\n")
    return layout_sdc, derate_tcl


def split_bit(name):
    bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (bit.group(1), int(bit.group(2))) if bit else (name, None)


def signal_ports(pins, clock):
    return sorted(name for name in pins if name != clock)


def write_wrapper(path, cell, pins):
    buses = {}
    for name, direction in pins.items():
        base, bit = split_bit(name)
        if direction not in ("input", "output"):
            raise Unreadable(f"the model pin {name} is {direction}")
        buses.setdefault(base, (direction, []))[1].append(bit)
    declarations = []
    for base, (direction, bits) in sorted(buses.items()):
        width = "" if bits == [None] else f"[{max(bits)}:{min(bits)}] "
        declarations.append(f"  {direction} {width}{base};\n")
    connections = ", ".join(f".{base}({base})" for base in sorted(buses))
    with open(path, "w") as stream:
        stream.write(f"module model_top ({', '.join(sorted(buses))});\n" + "".join(declarations)
                     + f"  {cell} u_block ({connections});\nendmodule\n")


def run_session(name, tool, script, env, args, arc_count):
    script_path = os.path.join(args.work, f"{name}.tcl")
    with open(script_path, "w") as stream:
        stream.write(script)
    command = [tool, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", script_path]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"the {name} session ran past {args.timeout} s")
    except OSError as error:
        raise Unreadable(f"cannot start {tool}: {error.strerror}")
    with open(os.path.join(args.work, f"{name}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "MEASURED" not in lines:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-5:])
        raise Unreadable(f"the {name} session ended with {result.returncode}:\n{tail}")

    ports, clock, arcs = {}, None, {}
    for line in lines:
        words = line.split()
        if words[:1] == ["PORT"] and len(words) == 3:
            ports[words[1]] = words[2]
        elif words[:1] == ["CLOCK"] and len(words) == 3:
            clock = (words[1], float(words[2]))
        elif words[:1] == ["ARC"]:
            if len(words) != 6 or words[5] not in ("0", "1"):
                raise Unreadable(f"the {name} session printed an unreadable line: {line}")
            slack = None if words[4] == "none" else float(words[4])
            arcs[tuple(words[1:4])] = (slack, words[5] == "1")
    if clock is None or len(arcs) != arc_count:
        raise Unreadable(f"the {name} session printed {len(arcs)} of {arc_count} arcs")
    return ports, clock, arcs


def arc_value(kind, slack, period):
    # The slack against a zero port delay, read as the Liberty figure that it stands for.
    if slack is None:
        return None
    return {"setup": period - slack, "hold": -slack, "late": period - slack, "early": slack}[kind]


def main():
    parser = argparse.ArgumentParser(description="A corner's Liberty model against timing of the routed layout.")
    parser.add_argument("--lib", required=True, help="the model of one corner")
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_TAGS))
    parser.add_argument("--def", dest="design", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="parasitics of that corner")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--settings", required=True, help="flow settings, for the technology and cell views")
    parser.add_argument("--work", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    label = f"LIBERTY {args.corner}"

    try:
        for path in (args.design, args.spef, args.settings):
            if not os.path.isfile(path):
                raise Unreadable(f"cannot read {path}")
        os.makedirs(args.work, exist_ok=True)
        cell, pins, clock_port, supplies = read_model(args.lib)
        layout_sdc, derate_tcl = write_constraints(args.sdc, args.work)
        signals = signal_ports(pins, clock_port)
        inputs = [port for port in signals if pins[port] == "input"]
        outputs = [port for port in signals if pins[port] == "output"]

        env = {key: value for key, value in os.environ.items() if key != "SIGNOFF_MODE"}
        env.update(CHECK_INPUTS=" ".join(inputs), CHECK_OUTPUTS=" ".join(outputs), CHECK_LOAD=str(LOAD_FF),
                   CHECK_CLOCK_PORT=clock_port)
        layout_env = dict(env, CHECK_SETTINGS=os.path.abspath(args.settings), CHECK_TAG=CORNER_TAGS[args.corner],
                          CHECK_DEF=args.design, CHECK_SDC=layout_sdc, CHECK_SPEF=args.spef)
        ports, (clock, period), layout_arcs = run_session("layout", "openroad", LAYOUT_TCL, layout_env, args,
                                                             4 * len(signals))

        wrapper = os.path.join(args.work, "model_top.v")
        write_wrapper(wrapper, cell, pins)
        model_env = dict(env, CHECK_LIB=args.lib, CHECK_WRAPPER=wrapper, CHECK_CLOCK=clock,
                         CHECK_PERIOD=repr(period), CHECK_DERATES=derate_tcl)
        _, _, model_arcs = run_session("model", "sta", MODEL_TCL, model_env, args, 4 * len(signals))
    except Unreadable as error:
        print(f"{label} FAIL: the check could not run: {error}")
        return 2

    # PINS
    misses = []
    layout_supplies = {name for name, direction in ports.items() if direction in ("power", "ground")}
    if supplies != layout_supplies:
        misses.append(f"supply pins {' '.join(sorted(supplies))} in the model, "
                      f"{' '.join(sorted(layout_supplies))} in the layout")
    ports = {name: direction for name, direction in ports.items() if name not in layout_supplies}
    for name in sorted(set(pins) | set(ports)):
        if name not in ports:
            misses.append(f"{name}: a model pin that the layout does not have")
        elif name not in pins:
            misses.append(f"{name}: a layout port that the model does not have")
        elif pins[name] != ports[name]:
            misses.append(f"{name}: {pins[name]} in the model, {ports[name]} in the layout")

    # ARCS
    worst, compared, bounded = None, 0, []
    for key in sorted(layout_arcs):
        port, kind, edge = key
        layout_slack, layout_bound = layout_arcs[key]
        layout_value = arc_value(kind, layout_slack, period)
        model_value = arc_value(kind, model_arcs[key][0], period)
        if layout_value is None and model_value is None:
            continue
        if layout_value is None or model_value is None:
            misses.append(f"{port} {kind} {edge}: no path in the {'model' if model_value is None else 'layout'}")
            continue

        # A Liberty arc counts from the clock pin, so it can't carry a bound that ignores the clock latency.
        if layout_bound:
            bounded.append(f"{port} {kind} {edge}: the constraints bound it by a path delay, which the model "
                           f"gives as a plain {kind} arc (model {model_value:.2f} ps, layout {layout_value:.2f} ps)")
            continue
        compared += 1
        difference = model_value - layout_value
        limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(layout_value))
        if worst is None or abs(difference) / limit > worst[0]:
            worst = (abs(difference) / limit, f"{difference:+.2f} ps on {port} {kind} {edge} (limit {limit:.2f} ps)")
        if abs(difference) > limit:
            misses.append(f"{port} {kind} {edge}: model {model_value:.2f} ps, layout {layout_value:.2f} ps "
                          f"({difference:+.2f}, limit {limit:.2f})")

    for note in bounded:
        print(f"NOTE {note}")
    for miss in misses:
        print(f"MISS {miss}")
    if not compared:
        print(f"{label} FAIL: no arc was compared")
        return 1
    print(f"{label} {'FAIL' if misses else 'PASS'}: {len(signals)} ports, {compared} arcs, "
          f"worst {worst[1]}, {len(bounded)} under a path delay not compared"
          + (f", {len(misses)} misses" if misses else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
