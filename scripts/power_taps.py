#!/usr/bin/env python3
"""Print the supply taps of the block for signoff/brioude_cal.toml.

Each rail is fed from the chip's TopMetal2 through six taps: three on the
north quarter line (y = 3H/4) and three on the south one (y = H/4), on the
rail's TopMetal1 strap nearest x = W/6, W/2 and 5W/6.
"""
import re
import sys


def straps(def_path):
    units = 1000
    die = None
    found = {}
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
                in_special = False
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and "TopMetal1" in words and "STRIPE" in words:
                points = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points[:2]]
                if x0 == x1:
                    found.setdefault(net, []).append((x0 / units, min(y0, y1) / units, max(y0, y1) / units))
    if die is None:
        sys.exit("power_taps: no DIEAREA in " + def_path)
    return die, found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_taps.py LAYOUT.def")
    (width, height), found = straps(sys.argv[1])
    for net in ("VDD", "VSS"):
        if net not in found:
            sys.exit(f"power_taps: no TopMetal1 straps on {net}")
        points = []
        for y in (height / 4, 3 * height / 4):
            for target in (width / 6, width / 2, 5 * width / 6):
                crossing = [strap for strap in found[net] if strap[1] <= y <= strap[2]]
                if not crossing:
                    sys.exit(f"power_taps: no {net} strap crosses y = {y:.2f}")
                x = min(crossing, key=lambda strap: abs(strap[0] - target))[0]
                points.append(f'["TopMetal1", {x:.2f}, {y:.2f}]')
        print(f"sources.{net} = [" + ", ".join(points) + "]")


if __name__ == "__main__":
    main()
