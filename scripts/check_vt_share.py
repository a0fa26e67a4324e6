#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Fill, decap and tap cells come in every flavour and hold no logic, so they are left out of the count.
COUNTED_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
MACRO_CLASSES = {"BLOCK"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP PRE", "ENDCAP POST"}


class Unreadable(Exception):
    pass


def read_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        try:
            with open(path) as stream:
                for line in stream:
                    words = line.replace(";", " ").split()
                    if words[:1] == ["MACRO"] and len(words) == 2:
                        macro = words[1]
                    elif words[:1] == ["CLASS"] and macro is not None and macro not in classes:
                        classes[macro] = " ".join(words[1:])
                    elif words[:1] == ["END"] and words[1:] == [macro]:
                        macro = None
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not classes:
        raise Unreadable("the LEF files define no macro")
    return classes


def read_components(path):
    declared = None
    statements = []
    try:
        with open(path) as stream:
            for line in stream:
                if declared is None:
                    header = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                    if header:
                        declared = int(header.group(1))
                    continue
                if re.match(r"\s*END\s+COMPONENTS\b", line):
                    break
                statements.append(line)
            else:
                if declared is None:
                    raise Unreadable(f"{path} has no COMPONENTS section")
                raise Unreadable(f"{path} ends inside its COMPONENTS section")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")

    masters = []
    for statement in "".join(statements).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: cannot read the component '{' '.join(words)[:120]}'")
        masters.append(words[2])
    if len(masters) != declared:
        raise Unreadable(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a placed or routed DEF.")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once a file")
    parser.add_argument("--max-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        classes = read_classes(args.lef)
        masters = read_components(args.design)
        counts = dict.fromkeys(FLAVOURS.values(), 0)
        left_out = 0
        for master in masters:
            if master not in classes:
                raise Unreadable(f"{master} is in no LEF file given")
            kind = classes[master]
            if kind in MACRO_CLASSES or kind in PHYSICAL_CLASSES:
                left_out += 1
                continue
            if kind not in COUNTED_CLASSES:
                raise Unreadable(f"{master} has the class {kind}, which the check does not know")
            flavour = FLAVOUR.search(master)
            if not flavour:
                raise Unreadable(f"{master} has no threshold flavour in its name")
            counts[FLAVOURS[flavour.group(1)]] += 1
    except Unreadable as error:
        print(f"FAIL: the check could not run: {error}")
        return 2

    cells = sum(counts.values())
    if cells == 0:
        print(f"FAIL: the check could not run: {args.design} places no logic cell")
        return 2
    share = 100.0 * counts["SLVT"] / cells
    passed = share <= args.max_pct
    print(f"{cells} cells: " + ", ".join(f"{name} {count}" for name, count in counts.items())
          + f" ({left_out} macros, fill, decap and tap cells left out)")
    print(f"SLVT share {share:.2f}%, limit {args.max_pct:.2f}%: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
