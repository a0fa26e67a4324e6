#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict


def register(name):
    name = re.sub(r"/[A-Za-z0-9_]+$", "", name)
    name = re.sub(r"\$.*$", "", name)
    return name


def unit(name):
    parts = register(name).split(".")
    if len(parts) == 1:
        return "port"
    return re.sub(r"\[\d+\]", "", ".".join(parts[:-1]))


def family(name):
    parts = register(name).split(".")
    base = re.sub(r"\[\d+\]", "", parts[-1])
    return re.sub(r"\[\d+\]", "", ".".join(parts[:-1] + [base])) if len(parts) > 1 else base


def main():
    parser = argparse.ArgumentParser(description="group the endpoints of a slack table by unit and path family")
    parser.add_argument("table", help="endpoint table from report_paths.tcl (ENDPOINTS=1)")
    parser.add_argument("--families", type=int, default=30)
    args = parser.parse_args()

    rows = []
    with open(args.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["slack_ps", "endpoint", "startpoint", "depth"]:
            raise SystemExit(f"{args.table}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"{args.table}:{number}: cannot parse {line!r}")
            rows.append((float(fields[0]), fields[1], fields[2], int(fields[3])))
    if not rows:
        raise SystemExit(f"{args.table}: no endpoint")

    # The table holds the endpoints below the slack that report_paths.tcl was given (0 ps: the failing ones).
    print(f"endpoints {len(rows)}  worst {min(r[0] for r in rows):.1f} ps  "
          f"sum {sum(r[0] for r in rows):.1f} ps")
    print()
    print(f"{'unit':40} {'count':>6} {'WNS':>8} {'TNS':>9}")
    units = defaultdict(list)
    for row in rows:
        units[unit(row[1])].append(row)
    for name, group in sorted(units.items(), key=lambda item: min(r[0] for r in item[1])):
        print(f"{name:40} {len(group):6d} {min(r[0] for r in group):8.1f} {sum(r[0] for r in group):9.1f}")
    print()
    print(f"{'family (start -> end)':82} {'count':>6} {'WNS':>8} {'TNS':>9} {'depth':>6}")
    families = defaultdict(list)
    for row in rows:
        families[(family(row[2]), family(row[1]))].append(row)
    ranked = sorted(families.items(), key=lambda item: min(r[0] for r in item[1]))
    for (start, end), group in ranked[:args.families]:
        worst = min(group)
        label = f"{start} -> {end}"
        print(f"{label:82} {len(group):6d} {worst[0]:8.1f} {sum(r[0] for r in group):9.1f} {worst[3]:6d}")
    if len(ranked) > args.families:
        rest = [row for _, group in ranked[args.families:] for row in group]
        print(f"{len(ranked) - args.families} more families, {len(rest)} endpoints, TNS {sum(r[0] for r in rest):.1f}")


main()
