#!/usr/bin/env python3
import math
import sys


def seed(parity, index):
    centre = 0.5 + (index + 0.5) / 64
    if parity:
        centre /= 2
    return round(2 ** 14 / math.sqrt(centre))


def main():
    form = sys.argv[1] if len(sys.argv) > 1 else "sv"
    for parity in (0, 1):
        values = [seed(parity, index) for index in range(32)]
        if form == "rst":
            print(parity, " ".join(str(v) for v in values))
            continue
        for index, value in enumerate(values):
            print(f"      6'd{parity * 32 + index}: seed = 16'd{value};")


if __name__ == "__main__":
    main()
