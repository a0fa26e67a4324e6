#!/usr/bin/env python3
import argparse
import os
import statistics
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")

# The SDC derates clock cells by 5% early and late, so a pair of registers loses about a tenth of the latency
# below their common trunk. A stage's budget allows 20 ps of that, which is 200 ps under a trunk of about 100 ps.
INSERTION_BOUND_PS = 300.0

# At the fast corner a scan flop's clock to output is about 33 ps, its scan input's hold about -3 ps and the hold
# uncertainty 8 ps, so a scan link with no logic between two flops holds only while the capture clock is at most
# 25 ps late. The spread of a tree grows with its cell delays, so the typical and slow bounds are scaled by their
# mean register latency over the fast one. SRAM clock pins hang on the register tree and are held to the same
# bound around the registers' mean: a late one adds hold buffers at 138 inputs, an early one takes write setup.
FAST_SKEW_BOUND_PS = 25.0


def measure(corner, args):
    env = dict(os.environ, CHECK_CORNER=corner, CHECK_DEF=args.design, SDC=args.sdc)
    if args.spef:
        env["CHECK_SPEF"] = args.spef.format(corner=corner)
        if not os.path.isfile(env["CHECK_SPEF"]):
            raise RuntimeError(f"no parasitics for the {corner} corner: {env['CHECK_SPEF']}")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_clock_tree.tcl")
    command = [args.timer, "-exit", "-no_init", "-threads", str(args.threads), script]
    result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout)
    if args.log_dir:
        with open(os.path.join(args.log_dir, f"clock_tree_{corner}.log"), "w") as log:
            log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-10:])
        raise RuntimeError(f"the {corner} session ended with {result.returncode}:\n{tail}")

    registers, srams, expected, everything = {}, {}, None, None
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["ARRIVAL"]:
            if len(words) != 5:
                raise RuntimeError(f"unreadable line: {line}")
            kind, name, early, late = words[1], words[2], float(words[3]), float(words[4])
            (srams if kind == "sram" else registers)[name] = (early + late) / 2
        elif words[:1] == ["PINS"]:
            expected, everything = int(words[1]), int(words[2])
    if expected is None or expected != len(registers) + len(srams):
        raise RuntimeError(f"the {corner} session listed {len(registers) + len(srams)} pins of {expected}")
    if expected != everything:
        raise RuntimeError(f"{everything - expected} register clock pins get no rising core_clk at the {corner} corner")
    if not registers:
        raise RuntimeError(f"no register clock pin at the {corner} corner")
    if len(srams) != args.srams:
        raise RuntimeError(f"{len(srams)} SRAM clock pins are clocked at the {corner} corner, not {args.srams}")
    return registers, srams


def main():
    parser = argparse.ArgumentParser(description="Clock tree skew and insertion delay at every corner.")
    parser.add_argument("--def", dest="design", required=True, help="placed or routed DEF")
    parser.add_argument("--sdc", required=True, help="constraints of the functional mode")
    parser.add_argument("--spef", help="extracted parasitics, with {corner} in the path; placement estimates without")
    parser.add_argument("--srams", type=int, default=6)
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--log-dir")
    args = parser.parse_args()
    for path in (args.design, args.sdc):
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1

    figures = {}
    for corner in CORNERS:
        try:
            figures[corner] = measure(corner, args)
        except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {corner}: {error}")
            return 1

    fast_mean = statistics.mean(figures["fast"][0].values())
    failed = False
    print(f"{'corner':8} {'mean ps':>8} {'insertion ps':>13} {'bound':>6} {'skew ps':>8} {'bound':>6} "
          f"{'SRAM offset ps':>15} {'bound':>6}  result")
    for corner in CORNERS:
        registers, srams = figures[corner]
        latencies = list(registers.values())
        mean = statistics.mean(latencies)
        insertion = max(latencies)
        skew = insertion - min(latencies)
        skew_bound = FAST_SKEW_BOUND_PS * mean / fast_mean
        offsets = [latency - mean for latency in srams.values()]
        sram_offset = max(offsets, key=abs)
        passed = insertion <= INSERTION_BOUND_PS and skew <= skew_bound and abs(sram_offset) <= skew_bound
        failed |= not passed
        print(f"{corner:8} {mean:8.1f} {insertion:13.1f} {INSERTION_BOUND_PS:6.0f} {skew:8.1f} {skew_bound:6.1f} "
              f"{sram_offset:+15.1f} {skew_bound:6.1f}  {'PASS' if passed else 'FAIL'}")
        for name, latency in sorted(srams.items()):
            print(f"         {name} {latency:.1f} ps")
    print(f"clock tree: {'FAIL' if failed else 'PASS'} ({len(figures['slow'][0])} registers, "
          f"{len(figures['slow'][1])} SRAMs)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
