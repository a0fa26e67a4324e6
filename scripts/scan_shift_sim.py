#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def plain(name):
    """A name as the layout database and the netlist both spell it, without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def cell_ports(model_dir):
    """Output pins of every kit cell, by name without its flavour."""
    outputs = {}
    for path in glob.glob(os.path.join(model_dir, "*.v")):
        with open(path) as stream:
            text = re.sub(r"//.*", "", stream.read())
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
            header = re.match(r"\s*(\w+)", body)
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                declaration = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration)
                pins.update(word for word in re.split(r"[\s,]+", declaration) if word)
            outputs[FLAVOUR.sub("", header.group(1))] = pins
    if not outputs:
        raise RuntimeError(f"no cell models in {model_dir}")
    return outputs


def read_netlist(path, top):
    with open(path) as stream:
        text = re.sub(r"//.*|/\*.*?\*/", "", stream.read(), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise RuntimeError(f"{path} has no module {top}")
    instances = {}
    aliases = {}
    inputs = set()
    statements = match.group(1).split(";")
    for statement in statements[1:]:
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("wire", "output", "inout"):
            continue
        if keyword == "input":
            ports = re.sub(r"\[[^\]]*\]", " ", statement[len("input"):])
            inputs.update(word for word in re.split(r"[\s,]+", ports) if word)
            continue
        if keyword == "assign":
            assign = ASSIGN.match(statement)
            if not assign:
                raise RuntimeError(f"cannot read the line '{statement}'")
            aliases[plain(assign.group(1)).replace(" ", "")] = plain(assign.group(2)).replace(" ", "")
            continue
        instance = STATEMENT.match(statement)
        if not instance:
            raise RuntimeError(f"cannot read the line '{statement[:120]}'")
        pins = {pin: plain(net).replace(" ", "") for pin, net in CONNECTION.findall(instance.group(3)) if net}
        instances[plain(instance.group(2))] = (instance.group(1), pins)
    return instances, aliases, inputs


def read_chains(path):
    chains = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n")
        if header != "chain\tposition\tinstance":
            raise RuntimeError(f"{path}: unexpected header '{header}'")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise RuntimeError(f"{path}: cannot read the line '{line.rstrip()}'")
            chain, position, name = int(fields[0]), int(fields[1]), plain(fields[2])
            members = chains.setdefault(chain, [])
            if position != len(members):
                raise RuntimeError(f"{path}: chain {chain} skips to position {position}")
            members.append(name)
    return [chains[chain] for chain in sorted(chains)]


def drivers(instances, outputs):
    found = {}
    for name, (cell, pins) in instances.items():
        kind = FLAVOUR.sub("", cell)
        if kind not in outputs and cell not in outputs:
            continue
        for pin in outputs.get(kind, outputs.get(cell, ())):
            if pin in pins:
                found[pins[pin]] = (name, pin)
    return found


def inversions_behind(net, instances, aliases, driven_by):
    """Inverters between a net and the first driver behind it that is neither a buffer nor an inverter."""
    count = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in driven_by:
            return count
        name, _ = driven_by[net]
        cell, pins = instances[name]
        if not re.match(r"(BUF|HB|INV)", cell):
            return count
        if cell.startswith("INV"):
            count += 1
        net = pins.get("A")
        if net is None:
            raise RuntimeError(f"{name} ({cell}) has no input A")
    raise RuntimeError(f"the scan path behind {net} loops")


def main():
    parser = argparse.ArgumentParser(description="Describes the stitched scan chains for the shift testbench.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain record of the stitching stage")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--top", default="hawthorn_nse")
    parser.add_argument("--out", required=True, help="include file for the testbench")
    args = parser.parse_args()

    outputs = cell_ports(args.models)
    instances, aliases, inputs = read_netlist(args.netlist, args.top)
    chains = read_chains(args.chains)
    driven_by = drivers(instances, outputs)

    # RECORD AGAINST NETLIST
    scan_flops = {name for name, (cell, pins) in instances.items() if "SI" in pins}
    listed = [name for chain in chains for name in chain]
    missing = [name for name in listed if name not in scan_flops]
    unlisted = scan_flops - set(listed)
    if missing or unlisted or len(listed) != len(set(listed)):
        raise RuntimeError(f"the chain record and the netlist disagree: {len(missing)} listed flops are no scan "
                           f"flops of the netlist (such as {missing[:3]}), {len(unlisted)} scan flops are on no "
                           f"chain (such as {sorted(unlisted)[:3]}), {len(listed) - len(set(listed))} listed twice")

    # POLARITY
    # A scan flop with only QN inverts what it shifts, and so does every inverter that repair put on the path.
    lengths = []
    inverted = []
    for index, chain in enumerate(chains):
        flips = 0
        for name in chain:
            cell, pins = instances[name]
            kind = FLAVOUR.sub("", cell)
            cell_outputs = outputs.get(kind, set())
            if "QN" in cell_outputs and "Q" not in cell_outputs:
                flips += 1
            elif not ("Q" in cell_outputs and "QN" not in cell_outputs):
                raise RuntimeError(f"{name} ({cell}) has no single scan output")
            flips += inversions_behind(pins["SI"], instances, aliases, driven_by)
        scan_out = f"scan_out[{index}]"
        flips += inversions_behind(scan_out, instances, aliases, driven_by)
        lengths.append(len(chain))
        inverted.append(flips % 2)

    if "scan_in" not in inputs:
        raise RuntimeError(f"{args.netlist} has no scan_in port")
    with open(args.out, "w") as stream:
        stream.write(f"// Written by scripts/scan_shift_sim.py from {args.netlist} and {args.chains}.\n")
        stream.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        stream.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        stream.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(map(str, inverted))}}};\n")
    print(f"scan chains: {len(chains)} of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(inverted)} of them inverting")


if __name__ == "__main__":
    try:
        main()
    except (OSError, RuntimeError) as error:
        print(f"scan_shift_sim: {error}", file=sys.stderr)
        sys.exit(1)
