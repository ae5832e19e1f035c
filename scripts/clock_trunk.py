#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

EM_SHARE = 0.35
WORKLOAD_SCALE = 1.25


def tech_layers(lef_file):
    layers = {}
    name = None
    with open(lef_file) as stream:
        for line in stream:
            match = re.match(r"LAYER\s+(\S+)\s*$", line)
            line = line.split("#")[0].strip()
            if match and not name:
                name = match.group(1)
                layers[name] = {}
                continue
            if name and line == f"END {name}":
                name = None
                continue
            if not name:
                continue
            words = line.rstrip(";").split()
            if not words:
                continue
            if words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 2:
                layers[name]["width"] = float(words[1])
            elif words[0] == "CAPACITANCE" and words[1] == "CPERSQDIST":
                layers[name]["area_cap"] = float(words[2])
            elif words[0] == "EDGECAPACITANCE":
                layers[name]["edge_cap"] = float(words[1])
            elif words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                layers[name]["dc_limit"] = float(words[2])
    return layers


def pin_capacitance(liberty_file, cell, pin):
    with open(liberty_file) as stream:
        text = stream.read()
    start = text.find(f"cell (\"{cell}\")")
    if start < 0:
        start = text.find(f"cell ({cell})")
    body = text[start:text.find("cell (", start + 10)]
    match = re.search(r"pin\s*\(\"?%s\"?\)\s*\{[^}]*?\bcapacitance\s*:\s*([0-9.eE+-]+)" % re.escape(pin), body, re.S)
    if start < 0 or not match:
        sys.exit(f"clock_trunk: no capacitance of {cell}/{pin} in {liberty_file}")
    return float(match.group(1))


def cell_sizes(lef_file):
    sizes = {}
    with open(lef_file) as stream:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)", stream.read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def covers(box, point, tolerance=1e-3):
    return box[0] - tolerance <= point[0] <= box[2] + tolerance and box[1] - tolerance <= point[1] <= box[3] + tolerance


def read_def(def_file, net_name):
    units = 1000.0
    rules = {}
    components = {}
    places = {}
    specials = []
    net = None
    section = None
    statement = ""
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            if words[0] in ("NONDEFAULTRULES", "COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "NONDEFAULTRULES" and text.startswith("-"):
                name = text.split()[1]
                rules[name] = {layer: float(width) / units
                               for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", text)}
            elif section == "COMPONENTS" and text.startswith("-"):
                parts = text.split()
                components[parts[1]] = parts[2]
                at = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if at:
                    places[parts[1]] = (float(at.group(1)) / units, float(at.group(2)) / units)
            elif section == "SPECIALNETS" and text.startswith("- ") and text.split()[1] == net_name:
                for piece in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                    words = piece.replace(";", " ").split()
                    points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", piece)
                    if len(words) < 2 or len(points) < 2:
                        continue
                    half = float(words[1]) / units / 2
                    (x1, y1), (x2, y2) = [(float(x) / units, float(y) / units) for x, y in points[:2]]
                    specials.append({"layer": words[0], "width": 2 * half,
                                     "box": (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)})
            elif section == "NETS" and text.startswith("- ") and text.split()[1] == net_name:
                net = text
    if net is None:
        sys.exit(f"clock_trunk: net {net_name} not found in {def_file}")
    return units, rules, components, places, specials, net


def segments(net, units):
    found = []
    routing = net[net.find("+ ROUTED"):] if "+ ROUTED" in net else ""
    for piece in re.split(r"\+ ROUTED|\bNEW\b", routing):
        words = piece.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        taper = "TAPER" in words or "TAPERRULE" in words
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
        via = None
        tail = piece.split(")")[-1].replace(";", " ").split()
        if tail and not tail[0].startswith("(") and tail[0] not in ("RECT", "VIRTUAL"):
            via = tail[0]
        coordinates = []
        for x, y in points:
            previous = coordinates[-1] if coordinates else (0, 0)
            coordinates.append((previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)))
        length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(coordinates, coordinates[1:])) / units
        found.append({"layer": layer, "taper": taper, "length": length, "via": via, "text": piece.strip(),
                      "points": [(x / units, y / units) for x, y in coordinates]})
    return found


def via_cuts(def_file, tech_lef, via_names):
    cuts = {}
    with open(def_file) as stream:
        text = stream.read()
    vias_section = text[text.find("\nVIAS"):text.find("\nEND VIAS")] if "\nVIAS" in text else ""
    for name in via_names:
        match = re.search(r"- %s\b(.*?);" % re.escape(name), vias_section, re.S)
        if match:
            rowcol = re.search(r"ROWCOL (\d+) (\d+)", match.group(1))
            layers = re.search(r"LAYERS \S+ (\S+) \S+", match.group(1))
            count = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            cuts[name] = (layers.group(1) if layers else None, count)
    with open(tech_lef) as stream:
        lef = stream.read()
    for name in via_names:
        if name in cuts:
            continue
        match = re.search(r"(?i)\nVIA\s+%s\b(.*?)\n\s*END %s" % (re.escape(name), re.escape(name)), lef, re.S)
        if not match:
            sys.exit(f"clock_trunk: via {name} not found")
        body = match.group(1)
        blocks = re.findall(r"LAYER (\S+)\s*;((?:\s*RECT[^;]*;)+)", body)
        for layer, rects in blocks:
            if layer.startswith("Via") or layer.startswith("TopVia"):
                cuts[name] = (layer, rects.count("RECT"))
    return cuts


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    library = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
    parser = argparse.ArgumentParser(description="Check the clock trunk's width and current against the derated EM limit.")
    parser.add_argument("--def", dest="def_file", default=os.path.join(root, "build", "flow", "final.def"))
    parser.add_argument("--net", default="clk")
    parser.add_argument("--clock", default=None, help="clock port whose period counts, by default the net's")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--cell-lef", default=os.path.join(library, "lef", "sg13g2_stdcell.lef"))
    parser.add_argument("--liberty", default=os.path.join(library, "lib", "sg13g2_stdcell_fast_1p32V_m40C.lib"))
    parser.add_argument("--volts", type=float, default=1.32, help="highest supply of the corners")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.def_file):
        sys.exit(f"clock_trunk: FAIL, {arguments.def_file} is missing")
    with open(os.path.join(root, "design.json")) as stream:
        clocks = json.load(stream)["clocks"]
    period_ns = next(clock["period_ns"] for clock in clocks if clock["port"] == (arguments.clock or arguments.net))
    layers = tech_layers(arguments.lef)
    units, rules, components, places, specials, net = read_def(arguments.def_file, arguments.net)
    sizes = cell_sizes(arguments.cell_lef)
    failures = []

    # first-level buffers: every cell that the net drives, with its outline
    loads = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net[:net.find("+")])
    buffers = {}
    for instance, pin in loads:
        if instance == "PIN":
            continue
        if instance not in places or components[instance] not in sizes:
            sys.exit(f"clock_trunk: FAIL, no place or size for {instance}")
        (x, y), (width, height) = places[instance], sizes[components[instance]]
        buffers[f"{instance}/{pin}"] = (x, y, x + width, y + height)

    # width: the trunk's rule, or a special wire over the piece at twice the
    # least width; only the access into a first-level buffer's own input pin,
    # which cannot be wider than the pin, is left at the least width
    rule_match = re.search(r"\+ NONDEFAULTRULE (\S+)", net)
    rule = rules.get(rule_match.group(1), {}) if rule_match else {}
    if not rule_match:
        failures.append(f"{arguments.net} has no non-default rule")
    wires = [segment for segment in segments(net, units) if segment["via"] is None and segment["length"] > 0]
    if not wires:
        failures.append(f"{arguments.net} has no routed wire")
    capacitance_pf = 0.0
    for wire in wires:
        layer = layers[wire["layer"]]
        minimum = layer["width"]
        width = minimum if wire["taper"] or wire["layer"] not in rule else rule[wire["layer"]]
        wire["note"] = ""
        covering = [special["width"] for special in specials if special["layer"] == wire["layer"]
                    and all(covers(special["box"], point) for point in wire["points"])]
        if covering and max(covering) > width:
            width = max(covering)
            wire["note"] = " (special wire)"
        entered = [name for name, box in buffers.items() if any(covers(box, point) for point in wire["points"])]
        if width < 2 * minimum - 1e-6:
            if wire["taper"] and entered:
                wire["note"] = f" (access into {entered[0]}, left out)"
            else:
                failures.append(f"{wire['layer']} wire of {wire['length']:.2f} um at {width:.3f} um, under twice "
                                f"the minimum of {minimum:.3f} um: {wire['text'][:60]}")
        wire["width"] = width
        capacitance_pf += wire["length"] * (layer["area_cap"] * width + 2 * layer["edge_cap"])

    # current: the loads and the wire charged and discharged once a period
    for instance, pin in loads:
        if instance == "PIN" or pin in ("X", "Y", "Q", "Q_N", "GCLK"):
            continue
        capacitance_pf += pin_capacitance(arguments.liberty, components[instance], pin)
    current_ma = WORKLOAD_SCALE * 2 * capacitance_pf * 1e-12 * arguments.volts / (period_ns * 1e-9) * 1e3
    print(f"clock_trunk: {arguments.net} drives {len(loads) - 1} cells, {capacitance_pf * 1e3:.1f} fF, "
          f"{current_ma * 1e3:.1f} uA at {WORKLOAD_SCALE} times its switching current ({arguments.volts} V, {period_ns} ns)")
    for wire in wires:
        limit = EM_SHARE * layers[wire["layer"]]["dc_limit"] * wire["width"]
        status = "ok" if current_ma <= limit else "OVER"
        print(f"clock_trunk: {wire['layer']:9s} {wire['length']:8.2f} um  {wire['width']:.3f} um wide"
              f"{wire['note']}  limit {limit * 1e3:8.1f} uA  {status}")
        if current_ma > limit:
            failures.append(f"{wire['layer']} wire carries {current_ma:.4f} mA over {limit:.4f} mA")
    via_names = sorted({segment["via"] for segment in segments(net, units) if segment["via"]})
    for name, (cut_layer, count) in via_cuts(arguments.def_file, arguments.lef, via_names).items():
        limit = EM_SHARE * layers[cut_layer]["dc_limit"] * count
        status = "ok" if current_ma <= limit else "OVER"
        print(f"clock_trunk: {name:12s} {count} cuts on {cut_layer}  limit {limit * 1e3:8.1f} uA  {status}")
        if current_ma > limit:
            failures.append(f"via {name} carries {current_ma:.4f} mA over {limit:.4f} mA")

    for failure in failures:
        print(f"clock_trunk: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("clock_trunk: pass")


if __name__ == "__main__":
    main()
