#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = ("func", "shift")
SHIFT_PERIOD_PS = 4000.0

# A hand-off figure may not read better than sign-off's. Sign-off reports slack to 0.01 ps.
TOLERANCE_PS = 0.01


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def read_sums(handoff):
    listed = {}
    for line in read_text(os.path.join(handoff, "SHA256SUMS")).splitlines():
        words = line.split(maxsplit=1)
        if len(words) != 2:
            raise Unreadable(f"SHA256SUMS has an unreadable line: {line}")
        listed[words[1].lstrip("*")] = words[0]
    return listed


def check_sums(handoff, listed, names):
    # Every view read here must stand in the hand-off's checksum list with its present content.
    faults = []
    for name in names:
        path = os.path.join(handoff, name)
        if name not in listed:
            faults.append(f"{name} is not in SHA256SUMS")
            continue
        digest = hashlib.sha256()
        try:
            with open(path, "rb") as stream:
                for block in iter(lambda: stream.read(1 << 20), b""):
                    digest.update(block)
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        if digest.hexdigest() != listed[name]:
            faults.append(f"{name} differs from its SHA256SUMS entry")
    return faults


def reset_bound(sdc_text):
    bound = re.search(r"set_max_delay\s+-ignore_clock_latency\s*\\?\s*-from \[get_ports \{?rst_n\}?\]\s+([0-9.]+)",
                      sdc_text)
    return float(bound.group(1)) if bound else None


def run_session(args, top, corner, mode, period):
    name = f"{corner}_{mode}_{period}"
    work = os.path.join(args.work, name)
    os.makedirs(work, exist_ok=True)
    env = dict(os.environ, VIEWS_SETTINGS=os.path.abspath(args.settings), VIEWS_CORNER=corner,
               VIEWS_HANDOFF=os.path.abspath(args.handoff), VIEWS_WORK=os.path.abspath(work), VIEWS_MODE=mode,
               VIEWS_PERIOD=str(period))
    env.pop("SIGNOFF_MODE", None)
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.abspath(args.script)]
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return name, None, [f"the session ran past {args.timeout} s"]
    except OSError as error:
        return name, None, [f"cannot start sta: {error.strerror}"]
    output = result.stdout + result.stderr
    with open(os.path.join(work, "sta.log"), "w") as log:
        log.write(output)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "TIMED" not in lines:
        tail = " | ".join(output.strip().splitlines()[-3:])
        return name, None, [f"the session ended with {result.returncode}: {tail}"]

    figures, faults, clocks = {}, [], {}
    for line in lines:
        words = line.split()
        if words[:1] == ["CLOCK"] and len(words) == 3:
            clocks[words[1]] = float(words[2])
        elif words[:1] in (["SETUP"], ["HOLD"]) and len(words) == 2:
            figures[words[0].lower()] = float(words[1])
        elif words[:1] == ["UNANNOTATED"] and len(words) == 4:
            if words[1] != "0":
                faults.append(f"{words[1]} loaded nets without parasitics")
    warnings = [line for line in output.splitlines() if re.match(r"(Warning|Error)\b", line)]
    if warnings:
        faults.append(f"{len(warnings)} warnings, first: {warnings[0]}")
    unconstrained = re.search(r"There are (\d+) unconstrained endpoints",
                              read_text(os.path.join(work, "unconstrained.rpt")))
    if unconstrained:
        faults.append(f"{unconstrained.group(1)} unconstrained endpoints")

    # CONSTRAINTS
    expected = {"func": ("core_clk", float(period)), "shift": ("scan_clk", SHIFT_PERIOD_PS)}[mode]
    if clocks != dict([expected]):
        faults.append(f"clocks {clocks}, not {expected[0]} at {expected[1]:g} ps")
    bound = reset_bound(read_text(os.path.join(args.handoff, f"{top}.{mode}_{period}.{corner}.sdc")))
    if bound != float(period):
        faults.append(f"the rst_n bound is {'missing' if bound is None else f'{bound:g} ps'}, not {period} ps")
    if set(figures) != {"setup", "hold"} or any(abs(value) > 1e20 for value in figures.values()):
        faults.append(f"no setup or hold slack ({figures})")
        return name, None, faults
    return name, figures, faults


def signoff_figures(path, period, layout, digest):
    # The run's figures in ns, each mode at each corner: setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns.
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path} is not JSON: {error}")
    figures, inputs = report.get("figures"), report.get("inputs")
    if not isinstance(figures, dict) or not isinstance(inputs, dict):
        raise Unreadable(f"{path} has no figures or inputs")
    if not isinstance(figures.get("period_ns"), (int, float)) or abs(figures["period_ns"] * 1000 - period) > 0.01:
        raise Unreadable(f"{path} is a run at {figures.get('period_ns')} ns, not {period} ps")

    # The run must have judged the hand-off's own GDS, so that both sides time one layout.
    judged = [value for name, value in inputs.items() if name.endswith(f"/final/{layout}")]
    if judged != [digest]:
        raise Unreadable(f"{path} judged another layout than the hand-off's {layout}")
    found = {}
    for key, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_slack_(\w+?)_(SS|TT|FF)_ns", key)
        if match and isinstance(value, (int, float)):
            found[(match.group(2), match.group(3), match.group(1))] = value * 1000
    return found


def main():
    parser = argparse.ArgumentParser(description="The hand-off views timed alone, against sign-off's slack.")
    parser.add_argument("--handoff", required=True, help="the folder that make handoff writes")
    parser.add_argument("--top", default="hawthorn_nse")
    parser.add_argument("--settings", required=True, help="flow settings, for the cell list")
    parser.add_argument("--script", required=True, help="the timing session")
    parser.add_argument("--signoff", required=True, action="append", metavar="PERIOD=REPORT",
                        help="a sign-off run's report.json and its period in ps")
    parser.add_argument("--work", required=True, help="folder for each session's reports and log")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        reports = {}
        for entry in args.signoff:
            period, _, path = entry.partition("=")
            reports[int(period)] = path
        views = [f"{args.top}.v"] + [f"{args.top}.{corner}.spef" for corner in CORNERS] \
            + [f"{args.top}.{mode}_{period}.{corner}.sdc" for mode in MODES for period in reports for corner in CORNERS]
        listed = read_sums(args.handoff)
        faults = check_sums(args.handoff, listed, views)
        layout = f"{args.top}.gds"
        if layout not in listed:
            raise Unreadable(f"SHA256SUMS lists no {layout}")
        signoff = {period: signoff_figures(path, period, layout, listed[layout]) for period, path in reports.items()}
    except Unreadable as error:
        print(f"VIEWS FAIL: the check could not run: {error}")
        return 2

    # SESSIONS
    runs = [(corner, mode, period) for period in reports for mode in MODES for corner in CORNERS]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, args, args.top, *run) for run in runs]
        for future in futures:
            name, figures, session_faults = future.result()
            results[name] = figures
            faults += [f"{name}: {fault}" for fault in session_faults]

    # TABLE
    # The gain is how much better the views read than sign-off.
    print(f"{'mode':6} {'period':>6} {'corner':6} {'setup views':>12} {'sign-off':>9} {'gain':>7}   "
          f"{'hold views':>11} {'sign-off':>9} {'gain':>7}")
    worst_gain, compared = None, 0
    order = {run: (-run[2], MODES.index(run[1]), list(CORNERS).index(run[0])) for run in runs}
    for corner, mode, period in sorted(runs, key=order.get):
        figures = results[f"{corner}_{mode}_{period}"]
        cells = []
        for check in ("setup", "hold"):
            views = figures[check] if figures else None
            reference = signoff[period].get((mode, CORNERS[corner], check))
            if views is None or reference is None:
                cells.append(f"{'-' if views is None else f'{views:+.2f}':>12} "
                             f"{'-' if reference is None else f'{reference:+.2f}':>9} {'-':>7}")
                if reference is None:
                    faults.append(f"sign-off has no {check} slack of {mode} at {CORNERS[corner]}, {period} ps")
                continue
            gain = views - reference
            compared += 1
            if worst_gain is None or gain > worst_gain[0]:
                worst_gain = (gain, f"{mode} {check} at {CORNERS[corner]}, {period} ps")
            if gain > TOLERANCE_PS:
                faults.append(f"{mode} {check} at {CORNERS[corner]}, {period} ps: the views read {views:+.2f} ps, "
                              f"sign-off {reference:+.2f} ps")
            cells.append(f"{views:+12.2f} {reference:+9.2f} {gain:+7.2f}")
        print(f"{mode:6} {period:>6} {CORNERS[corner]:6} {cells[0]}   {cells[1]}")

    for fault in faults:
        print(f"FAULT {fault}")
    summary = f"{compared} of {2 * len(runs)} figures compared"
    if worst_gain:
        summary += f", largest gain over sign-off {worst_gain[0]:+.2f} ps ({worst_gain[1]}), limit {TOLERANCE_PS} ps"
    if faults or compared != 2 * len(runs):
        print(f"VIEWS FAIL: {summary}, {len(faults)} faults")
        return 1
    print(f"VIEWS PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
