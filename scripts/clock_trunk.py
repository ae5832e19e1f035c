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


def cell_pins(lef_file, masters):
    cells = {}
    with open(lef_file) as stream:
        text = stream.read()
    for master in masters:
        match = re.search(r"\nMACRO\s+%s\s*\n(.*?)\nEND %s\b" % (re.escape(master), re.escape(master)), text, re.S)
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(1)) if match else None
        if not size:
            sys.exit(f"clock_trunk: FAIL, no size of {master} in {lef_file}")
        pins = {}
        for pin, body in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1\b", match.group(1), re.S):
            pins[pin] = []
            for port in re.findall(r"PORT(.*?)END", body, re.S):
                layer = None
                for words in (statement.split() for statement in port.split(";")):
                    if words and words[0] == "LAYER":
                        layer = words[1]
                    elif words and words[0] == "RECT":
                        pins[pin].append((layer, *(float(value) for value in words[1:5])))
        cells[master] = ((float(size.group(1)), float(size.group(2))), pins)
    return cells


# a cell's own coordinates placed by its orientation, with the cell's
# lower-left corner at the origin (width, height before the turn)
PLACED = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (h - y, w - x),
    "FE": lambda x, y, w, h: (y, x),
}


def placed_box(box, orientation, origin, size=(0.0, 0.0)):
    corners = [PLACED[orientation](x, y, *size) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    xs, ys = [x + origin[0] for x, _ in corners], [y + origin[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(def_file, net_name):
    units = 1000.0
    rules = {}
    components = {}
    places = {}
    ports = []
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
            if words[0] in ("NONDEFAULTRULES", "COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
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
                at = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if at:
                    places[parts[1]] = ((float(at.group(1)) / units, float(at.group(2)) / units), at.group(3))
            elif section == "PINS" and re.search(r"\+ NET %s\s" % re.escape(net_name), text):
                # each port's shapes turn about the port's own place
                for port in re.split(r"\+ PORT\b", text):
                    at = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                    if not at:
                        continue
                    origin = (float(at.group(1)) / units, float(at.group(2)) / units)
                    for layer, *corners in re.findall(
                            r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* "
                            r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                        box = tuple(float(value) / units for value in corners)
                        ports.append({"name": f"port {text.split()[1]}", "layer": layer,
                                      "box": placed_box(box, at.group(3), origin)})
            elif section == "SPECIALNETS" and text.startswith("- ") and text.split()[1] == net_name:
                # a special path ends flush with its end points, as the router
                # writes it; a rectangle is taken as it stands
                for piece in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
                    words = piece.replace(";", " ").split()
                    points = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", piece)]
                    if len(words) > 2 and words[1] == "RECT" and len(points) >= 2:
                        (x1, y1), (x2, y2) = points[:2]
                        box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    elif len(words) > 2 and re.fullmatch(r"\d+", words[1]) and len(points) >= 2:
                        half = float(words[1]) / units / 2
                        (x1, y1), (x2, y2) = points[:2]
                        if x1 == x2:
                            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                        else:
                            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    else:
                        continue
                    specials.append({"layer": words[0], "box": box})
                rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                for layer, *corners in rects:
                    x1, y1, x2, y2 = (float(value) / units for value in corners)
                    specials.append({"layer": layer, "box": (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))})
            elif section == "NETS" and text.startswith("- ") and text.split()[1] == net_name:
                net = text
    if net is None:
        sys.exit(f"clock_trunk: net {net_name} not found in {def_file}")
    return units, rules, components, places, ports, specials, net


def segments(net, units):
    found = []
    routing = net[net.find("+ ROUTED"):] if "+ ROUTED" in net else ""
    for piece in re.split(r"\+ ROUTED|\bNEW\b", routing):
        words = piece.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        taper = "TAPER" in words or "TAPERRULE" in words
        patch = re.search(r"\bRECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", piece)
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
        via = None
        tail = piece.split(")")[-1].replace(";", " ").split()
        if tail and not tail[0].startswith("(") and tail[0] not in ("RECT", "VIRTUAL"):
            via = tail[0]
        coordinates = []
        for x, y in points:
            previous = coordinates[-1] if coordinates else (0, 0)
            coordinates.append((previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)))
        found.append({"layer": layer, "taper": taper, "via": via, "text": piece.strip(),
                      "points": [(x / units, y / units) for x, y in coordinates]})
        if patch and coordinates:
            left, bottom, right, top = (float(value) for value in patch.groups())
            x, y = coordinates[0]
            found[-1]["patch"] = ((x + left) / units, (y + bottom) / units, (x + right) / units, (y + top) / units)
    return found


# straight runs: the axis along (0 for x), start and end on it, middle across
def pieces(segment, default_width):
    if "patch" in segment:
        x1, y1, x2, y2 = segment["patch"]
        axis = 0 if x2 - x1 >= y2 - y1 else 1
        width = min(x2 - x1, y2 - y1)
        low, high = ((x1, x2), (y1, y2))[axis]
        across = ((y1 + y2) / 2, (x1 + x2) / 2)[axis]
        return [{"axis": axis, "start": low + width / 2, "end": high - width / 2, "across": across, "width": width}]
    found = []
    for (x1, y1), (x2, y2) in zip(segment["points"], segment["points"][1:]):
        if x1 != x2 and y1 != y2:
            sys.exit(f"clock_trunk: FAIL, diagonal wire {segment['text'][:60]}")
        axis = 0 if y1 == y2 else 1
        low, high = sorted(((x1, x2), (y1, y2))[axis])
        across = (y1, x1)[axis]
        found.append({"axis": axis, "start": low, "end": high, "across": across, "width": default_width})
    return found


# A point of a run is inside a pin when the run's full width there lies in
# one of the pin's shapes, seen from above on any layer.
def split_by_pins(piece, pins, tolerance=1e-3):
    axis = piece["axis"]
    half = piece["width"] / 2
    spans = []
    for pin in pins:
        box = pin["box"]
        if box[1 - axis] - tolerance > piece["across"] - half or piece["across"] + half > box[3 - axis] + tolerance:
            continue
        start, end = max(box[axis], piece["start"]), min(box[axis + 2], piece["end"])
        if start <= end + tolerance:
            spans.append([start, max(start, end), pin["name"]])
    spans.sort()
    inside = []
    for span in spans:
        if inside and span[0] <= inside[-1][1] + tolerance:
            inside[-1][1] = max(inside[-1][1], span[1])
        else:
            inside.append(span)
    outside = []
    position = piece["start"]
    for start, end, _ in inside:
        if start > position + tolerance:
            outside.append((position, start))
        position = max(position, end)
    if position < piece["end"] - tolerance or not inside:
        outside.append((position, piece["end"]))
    return [tuple(span) for span in inside], outside


# widest special wire over the run's middle line, measured across the run
def covering(specials, layer, piece, start, end, tolerance=1e-3):
    axis = piece["axis"]
    widths = []
    for special in specials:
        box = special["box"]
        if special["layer"] != layer:
            continue
        if box[axis] - tolerance <= start and end <= box[axis + 2] + tolerance and \
                box[1 - axis] - tolerance <= piece["across"] <= box[3 - axis] + tolerance:
            widths.append(box[3 - axis] - box[1 - axis])
    return max(widths, default=0.0)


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
    parser = argparse.ArgumentParser(description="Check each clock trunk's width and current against the derated EM limit.")
    parser.add_argument("--def", dest="def_file", default=os.path.join(root, "build", "flow", "final.def"))
    parser.add_argument("--net", action="append", help="trunk net to check, by default every clock port's net")
    parser.add_argument("--clock", default=None, help="clock port whose period counts, by default the net's")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--cell-lef", default=os.path.join(library, "lef", "sg13g2_stdcell.lef"))
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2",
                                                          "lib", "sg13g2_stdcell_fast_1p32V_m40C.lib"))
    parser.add_argument("--volts", type=float, default=1.32, help="highest supply of the corners")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.def_file):
        sys.exit(f"clock_trunk: FAIL, {arguments.def_file} is missing")
    # the clock periods of the speed grade's design description (FLOW_GRADE=140), or the 120 MHz grade's
    grade = os.environ.get("FLOW_GRADE", "")
    with open(os.path.join(root, f"design_{grade}.json" if grade else "design.json")) as stream:
        clocks = json.load(stream)["clocks"]
    layers = tech_layers(arguments.lef)
    failures = []
    for net_name in arguments.net or [clock["port"] for clock in clocks]:
        periods = [clock["period_ns"] for clock in clocks if clock["port"] == (arguments.clock or net_name)]
        if not periods:
            sys.exit(f"clock_trunk: FAIL, no clock period for {net_name}")
        failures += check_trunk(arguments, layers, net_name, periods[0])

    for failure in failures:
        print(f"clock_trunk: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("clock_trunk: pass")


# one trunk: every wire and via from the port to the first buffers' pins
def check_trunk(arguments, layers, net_name, period_ns):
    units, rules, components, places, ports, specials, net = read_def(arguments.def_file, net_name)
    failures = []

    # pin shapes: the port's and every driven cell's input pin
    loads = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net[:net.find("+")])
    cells = cell_pins(arguments.cell_lef, sorted({components[instance] for instance, _ in loads if instance in components}))
    pins = list(ports)
    for instance, pin in loads:
        if instance == "PIN":
            continue
        if instance not in places or pin not in cells.get(components.get(instance), ((), {}))[1]:
            sys.exit(f"clock_trunk: FAIL, no place or pin shape for {instance}/{pin}")
        (origin, orientation), (size, shapes) = places[instance], cells[components[instance]]
        for layer, *box in shapes[pin]:
            pins.append({"name": f"{instance}/{pin}", "layer": layer, "box": placed_box(box, orientation, origin, size)})

    # Width: the trunk's rule, or a special wire or a patch of the net at twice
    # the least width over the run. Only metal inside a pin's own shape is left out; the
    # part of a tapered access piece outside it is judged like any other wire.
    rule_match = re.search(r"\+ NONDEFAULTRULE (\S+)", net)
    rule = rules.get(rule_match.group(1), {}) if rule_match else {}
    if not rule_match:
        failures.append(f"{net_name} has no non-default rule")
    wires = [segment for segment in segments(net, units) if segment["via"] is None]
    patches = [{"layer": wire["layer"], "box": wire["patch"]} for wire in wires if "patch" in wire]
    runs = []
    for wire in wires:
        layer = layers[wire["layer"]]
        minimum = layer["width"]
        default_width = minimum if wire["taper"] or wire["layer"] not in rule else rule[wire["layer"]]
        kind = "patch" if "patch" in wire else "wire"
        for piece in pieces(wire, default_width):
            inside, outside = split_by_pins(piece, pins)
            for start, end, name in inside:
                runs.append({"layer": wire["layer"], "kind": kind, "length": end - start, "width": piece["width"],
                             "note": f" ({kind} inside {name}, left out)"})
            for start, end in outside:
                width, note = piece["width"], ""
                special = covering(specials, wire["layer"], piece, start, end)
                patch = covering(patches, wire["layer"], piece, start, end)
                if special > width and special >= patch:
                    width, note = special, "special wire"
                elif patch > width:
                    width, note = patch, "covering patch"
                if kind == "patch":
                    note = ", ".join(("patch", note)) if note else "patch"
                runs.append({"layer": wire["layer"], "kind": kind, "length": end - start, "width": width,
                             "note": f" ({note})" if note else ""})
                if width < 2 * minimum - 1e-6:
                    beside = "".join(f", beside {name}" for name in sorted({name for _, _, name in inside}))
                    failures.append(f"{net_name} {wire['layer']} {kind} of {end - start:.2f} um at {width:.3f} um, under twice "
                                    f"the minimum of {minimum:.3f} um{beside}: {wire['text'][:60]}")
    if not any(run["kind"] == "wire" and run["length"] > 0 for run in runs):
        failures.append(f"{net_name} has no routed wire")
    capacitance_pf = 0.0
    for run in runs:
        layer = layers[run["layer"]]
        capacitance_pf += run["length"] * (layer["area_cap"] * run["width"] + 2 * layer["edge_cap"])

    # current: the loads and the wire charged and discharged once a period
    for instance, pin in loads:
        if instance == "PIN" or pin in ("X", "Y", "Q", "Q_N", "GCLK"):
            continue
        capacitance_pf += pin_capacitance(arguments.liberty, components[instance], pin)
    current_ma = WORKLOAD_SCALE * 2 * capacitance_pf * 1e-12 * arguments.volts / (period_ns * 1e-9) * 1e3
    print(f"clock_trunk: {net_name} drives {len(loads) - 1} cells, {capacitance_pf * 1e3:.1f} fF, "
          f"{current_ma * 1e3:.1f} uA at {WORKLOAD_SCALE} times its switching current ({arguments.volts} V, {period_ns} ns)")
    # a patch fills area beside a via and carries none of the current
    for run in runs:
        if run["kind"] == "patch":
            print(f"clock_trunk: {net_name} {run['layer']:9s} {run['length']:8.2f} um  {run['width']:.3f} um wide"
                  f"{run['note']}  no current")
            continue
        limit = EM_SHARE * layers[run["layer"]]["dc_limit"] * run["width"]
        status = "ok" if current_ma <= limit else "OVER"
        print(f"clock_trunk: {net_name} {run['layer']:9s} {run['length']:8.2f} um  {run['width']:.3f} um wide"
              f"{run['note']}  limit {limit * 1e3:8.1f} uA  {status}")
        if current_ma > limit:
            failures.append(f"{net_name} {run['layer']} wire carries {current_ma:.4f} mA over {limit:.4f} mA")
    via_names = sorted({segment["via"] for segment in segments(net, units) if segment["via"]})
    for name, (cut_layer, count) in via_cuts(arguments.def_file, arguments.lef, via_names).items():
        limit = EM_SHARE * layers[cut_layer]["dc_limit"] * count
        status = "ok" if current_ma <= limit else "OVER"
        print(f"clock_trunk: {net_name} {name:12s} {count} cuts on {cut_layer}  limit {limit * 1e3:8.1f} uA  {status}")
        if current_ma > limit:
            failures.append(f"{net_name} via {name} carries {current_ma:.4f} mA over {limit:.4f} mA")

    return failures


if __name__ == "__main__":
    main()
