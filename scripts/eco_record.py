#!/usr/bin/env python3
"""Tables of a spare-cell change for its run record.

    eco_record.py --spares DIR/spares.json --def NEW.def --out TABLES.rst

Lists each spare cell taken (the patch cell it holds, its group and region)
with every net it joins and the net's routed length in NEW.def, and what
each region has left of its spares.
"""

import argparse
import json
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_(g\d+)_([a-z]+?)(\d+)$")
TIE_NET = re.compile(r"^spare_g\d+_(lo|hi)\d+$")
OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "L_HI", "L_LO"}


def read_def(path):
    """Spare cells' regions, every net's pins, and each net's routed length in um."""
    units = 1000.0
    regions = {}
    pins = {}
    lengths = {}
    section = None
    net = None
    statement = ""
    point = None
    in_pins = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            words = text.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif section == "COMPONENTS" and words[0] == "-" and SPARE.match(words[1]) and "REGION" in words:
                regions[words[1]] = words[words.index("REGION") + 1]
                continue
            elif words[0] in ("COMPONENTS", "NETS", "GROUPS") and len(words) >= 2:
                section = words[0]
                statement = ""
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "GROUPS":
                statement += " " + text
                if not statement.rstrip().endswith(";"):
                    continue
                parts = statement.split()
                statement = ""
                if parts[0] == "-":
                    region = parts[parts.index("REGION") + 1] if "REGION" in parts else parts[1]
                    for name in parts[2:]:
                        if SPARE.match(name):
                            regions[name] = region
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    pins[net] = []
                    lengths[net] = 0.0
                    in_pins = True
                if net is None:
                    continue
                # pins come first, up to the first '+'
                if in_pins:
                    head = text.split("+")[0]
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        pins[net].append((instance.replace("\\", ""), pin))
                    if "+" in text or text.endswith(";"):
                        in_pins = False
                    text = text[len(head):]
                # wire segments: points in order, '*' repeats a coordinate
                for piece in re.split(r"(?:ROUTED|NEW|FIXED|COVER)\s+\S+", text)[1:]:
                    point = None
                    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece.split("RECT")[0]):
                        if point is None:
                            point = (float(x), float(y))
                            continue
                        nx = point[0] if x == "*" else float(x)
                        ny = point[1] if y == "*" else float(y)
                        lengths[net] += (abs(nx - point[0]) + abs(ny - point[1])) / units
                        point = (nx, ny)
                if text.endswith(";"):
                    net = None
    return regions, pins, lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--spares", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    record = json.loads(Path(args.spares).read_text())
    regions, pins, lengths = read_def(args.def_file)
    by_instance = {}
    for net, items in pins.items():
        for instance, pin in items:
            if SPARE.match(instance):
                by_instance.setdefault(instance, []).append((pin, net))

    holders = {}
    for cell in record["cells"]:
        holders[cell["spare"]] = cell["name"]
    for repeater in record["repeaters"]:
        holders[repeater["spare"]] = f"repeater after {repeater['after']}"

    rows = []
    for spare in sorted(holders, key=lambda name: (SPARE.match(name).group(1), name)):
        match = SPARE.match(spare)
        joined = []
        for pin, net in sorted(by_instance.get(spare, [])):
            if TIE_NET.match(net) and pin not in OUTPUT_PINS:
                joined.append(f"{pin} {net} (tie)")
            else:
                joined.append(f"{pin} {net} ({lengths.get(net, 0.0):,.0f} um)")
        rows.append((spare, holders[spare], match.group(1), regions.get(spare, "none"), "; ".join(joined)))
    if not rows:
        print("eco_record: FAIL, no spare cell taken")
        sys.exit(1)

    # every spare of the layout, by region, and those still free
    totals = {}
    for net, items in pins.items():
        for instance, pin in items:
            match = SPARE.match(instance)
            if match and not match.group(2).startswith("tie"):
                totals.setdefault(instance, []).append((pin, net))
    region_rows = {}
    for instance, connections in totals.items():
        kind = SPARE.match(instance).group(2)
        free = all(not (pin in OUTPUT_PINS) and (TIE_NET.match(net) or (kind == "flop" and pin == "CLK"))
                   for pin, net in connections)
        entry = region_rows.setdefault(regions.get(instance, "none"), {"cells": 0, "free": 0, "groups": set()})
        entry["cells"] += 1
        entry["free"] += free
        entry["groups"].add(SPARE.match(instance).group(1))

    def table(header, body):
        widths = [max(len(str(row[index])) for row in [header] + body) for index in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
        lines.append(rule)
        return "\n".join(lines)

    text = [f".. generated by scripts/eco_record.py from {Path(args.def_file).name} and {Path(args.spares).name}", "",
            "Spare cells taken", "", table(("Spare cell", "Holds", "Group", "Region", "Pins and nets (routed length)"), rows), "",
            "Spare cells left by region", "",
            table(("Region", "Groups", "Spare cells", "Free"),
                  [(region, len(entry["groups"]), entry["cells"], entry["free"]) for region, entry in sorted(region_rows.items())]), ""]
    Path(args.out).write_text("\n".join(text))
    print(f"eco_record: {len(rows)} spare cells taken, tables in {args.out}")


if __name__ == "__main__":
    main()
