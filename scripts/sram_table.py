#!/usr/bin/env python3
import argparse
import os
import sys

SRAM_COUNT = 6
GROUPS = ("address", "enables", "write_data", "read_data")
GROUP_PINS = {"address": "/addr_in[", "enables": ("/ce_in", "/we_in"), "write_data": "/wd_in[", "read_data": "/rd_out["}
CHECKS = ("setup", "hold")
CORNERS = ("slow", "fast")
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}
VIEWS = ("scaled", "typical")


class Missing(Exception):
    pass


def read_session(path, view, corner, period):
    if not os.path.isfile(path):
        raise Missing(f"no result {path}")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if (fields.get("view"), fields.get("corner"), fields.get("period_ps")) != (view, corner, period):
                raise Missing(f"{path}: a row of another session: {line.strip()}")
            rows[(fields["sram"], fields["group"], fields["check"])] = fields
    return rows


# Sign-off keeps the worst path of each endpoint. An SRAM input is an endpoint of its own, but read data shares its
# registers with other sources, so sign-off's read data figure covers only registers whose worst path starts there.
def read_signoff(folder, corner):
    path = os.path.join(folder, "timing", "func", SIGNOFF_CORNERS[corner], "sta.tsv")
    if not os.path.isfile(path):
        return None, path
    slacks = {}
    with open(path) as stream:
        for line in stream:
            if not line.startswith("slack\t"):
                continue
            _, side, role, _, slack, endpoint, startpoint = line.rstrip("\n").split("\t")[:7]
            for pin in {endpoint, startpoint}:
                instance = pin.rsplit("/", 1)[0]
                slacks.setdefault(instance, []).append((role, float(slack) * 1000.0, endpoint, startpoint))
    return slacks, path


def signoff_worst(slacks, sram, group, check):
    pins = GROUP_PINS[group]
    pins = pins if isinstance(pins, tuple) else (pins,)
    worst = None
    for role, slack, endpoint, startpoint in slacks.get(sram, []):
        pin = startpoint if group == "read_data" else endpoint
        if role == check and any(pin.startswith(sram + suffix) for suffix in pins):
            worst = slack if worst is None else min(worst, slack)
    return worst


def figure(row):
    if row is None or row["slack_ps"] in ("", "none"):
        return None
    return float(row["slack_ps"])


def text(value):
    return "missing" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="SRAM path slack at the corners, from scripts/sram_paths.tcl")
    parser.add_argument("--dir", required=True, help="folder of the timing sessions' tables")
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--signoff", action="append", default=[], help="PERIOD=FOLDER of that period's sign-off run")
    arguments = parser.parse_args()
    signoff_dirs = dict(entry.split("=", 1) for entry in arguments.signoff)

    problems = []
    failures = []
    worst = {}
    lines = []
    parasitics = set()
    for period in arguments.periods:
        for corner in CORNERS:
            sessions = {}
            for view in VIEWS:
                path = os.path.join(arguments.dir, f"{view}_{corner}_{period}.tsv")
                try:
                    sessions[view] = read_session(path, view, corner, period)
                except Missing as error:
                    problems.append(str(error))
                    sessions[view] = {}
            srams = sorted({key[0] for rows in sessions.values() for key in rows if key[0] != "all"})
            if len(srams) != SRAM_COUNT:
                problems.append(f"{corner} {period} ps: {len(srams)} SRAMs in the tables, not {SRAM_COUNT}")
            slacks, signoff_path = (None, None)
            if period in signoff_dirs:
                slacks, signoff_path = read_signoff(signoff_dirs[period], corner)

            lines.append("")
            lines.append(f"{corner.upper()} corner at {period} ps, slack in ps (estimates: the SRAM has a typical view only)")
            lines.append(f"{'SRAM':28} {'pin group':11} {'setup':>9} {'hold':>9} {'setup':>9} {'hold':>9} "
                         f"{'setup':>9} {'hold':>9}")
            lines.append(f"{'':28} {'':11} {'scaled SRAM view':>19} {'typical SRAM view':>19} {'sign-off':>19}")
            for sram in srams:
                for group in GROUPS:
                    cells = []
                    for view in VIEWS:
                        for check in CHECKS:
                            row = sessions[view].get((sram, group, check))
                            value = figure(row)
                            if value is None:
                                problems.append(f"{view} {corner} {period} ps {sram} {group} {check}: no figure")
                            else:
                                key = (view, check)
                                if key not in worst or value < worst[key][0]:
                                    worst[key] = (value, corner, period, row)
                                if value < 0:
                                    failures.append((value, view, corner, period, row))
                                parasitics.add(row["parasitics"])
                            cells.append(text(value))
                    for check in CHECKS:
                        value = signoff_worst(slacks, sram, group, check) if slacks is not None else None
                        cells.append("-" if value is None else f"{value:+.1f}")
                    lines.append(f"{sram.removesuffix('.u_ram'):28} {group:11} " + " ".join(f"{cell:>9}" for cell in cells))
            for view in VIEWS:
                row = sessions[view].get(("all", "clock_period", "period"))
                value = figure(row)
                if value is None:
                    problems.append(f"{view} {corner} {period} ps: no minimum period figure")
                    continue
                if value < 0:
                    failures.append((value, view, corner, period, row))
                lines.append(f"minimum period at the SRAM clock pins, {view} SRAM view: {value:+.1f} ({row['endpoint']})")
            if slacks is None:
                lines.append(f"sign-off figures: none, {signoff_path or 'no sign-off folder given'} is not in the build")
            else:
                lines.append(f"sign-off figures: {signoff_path}; read data only where an endpoint's worst path "
                             "starts at that SRAM")

    print("\n".join(lines))
    print()
    for path in sorted(parasitics):
        print(f"parasitics: {path}")
    for (view, check), (value, corner, period, row) in sorted(worst.items()):
        print(f"worst {check}, {view} SRAM view: {value:+.1f} ps at {corner} {period} ps, "
              f"{row['startpoint']} to {row['endpoint']} (estimate)")
    for value, view, corner, period, row in sorted(failures, key=lambda failure: failure[0]):
        report = os.path.join(arguments.dir, f"{view}_{corner}_{period}.rpt")
        print(f"NEGATIVE {row['check']} {value:+.1f} ps, {view} SRAM view, {corner} {period} ps: "
              f"{row['startpoint']} to {row['endpoint']} (paths in {report})")
    for problem in problems:
        print(f"MISSING {problem}")
    if failures or problems:
        print(f"SRAM PATHS FAIL: {len(failures)} negative and {len(problems)} missing figures (estimates)")
        return 1
    print("SRAM PATHS PASS: no negative slack on any path into or out of the six SRAMs at SS and FF at "
          f"{' and '.join(arguments.periods)} ps (estimates)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
