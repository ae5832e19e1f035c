#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor.

usage: scale_spef.py IN OUT FACTOR

Sign-off times the slow corner with the extraction's capacitance times 1.12
and the fast corner with it times 0.88; the flow's repair on the routed
layout reads the same scaled views. Resistances are left as they are.
"""
import sys


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    scaled = 0
    with open(source) as stream, open(target, "w") as output:
        for line in stream:
            words = line.split()
            if words and words[0].startswith("*"):
                keyword = words[0]
                if keyword == "*D_NET" and len(words) == 3:
                    words[2] = f"{float(words[2]) * factor:.6g}"
                    line = " ".join(words) + "\n"
                    scaled += 1
                    section = None
                elif keyword in ("*CAP", "*RES", "*CONN", "*INDUC"):
                    section = keyword
                elif keyword == "*END":
                    section = None
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            output.write(line)
    if scaled == 0:
        sys.exit(f"scale_spef: no net found in {source}")
    print(f"scale_spef: {scaled} nets of {source} scaled by {factor}")


main()
