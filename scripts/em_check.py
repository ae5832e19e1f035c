#!/usr/bin/env python3
import argparse
import collections
import csv
import datetime
import hashlib
import json
import os
import re
import sys

EM_SHARE = 0.35
WORKLOAD_SCALE = 1.25
BIN_UM = 20.0
TOLERANCE_UM = 0.05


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
            words = line.rstrip(";").split()
            if name and len(words) >= 3 and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                layers[name]["dc_limit"] = float(words[2])
            elif name and words and words[0] == "TYPE":
                layers[name]["type"] = words[1]
    return layers


def lef_vias(lef_file):
    vias = {}
    with open(lef_file) as stream:
        text = stream.read()
    for name, body in re.findall(r"(?im)^VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\b", text, ):
        layers = re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", body, re.S)
        if len(layers) == 3:
            (bottom, _), (cut, rects), (top, _) = layers
            boxes = [[float(value) for value in rect.split()[1:5]] for rect in re.findall(r"RECT[^;]*", rects)]
            half = max(max(abs(value) for value in box) for box in boxes)
            vias[name] = {"bottom": bottom, "cut": cut, "top": top, "cuts": len(boxes), "half": (half, half)}
    return vias


def read_def(def_file, nets, vias):
    units = 1000.0
    section = None
    statement = ""
    net = None
    wires = {name: [] for name in nets}
    placed_vias = {name: [] for name in nets}
    macros = []
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and section is None:
                units = float(words[3])
                continue
            if section is None and words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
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
            if section == "VIAS" and text.startswith("-"):
                name = text.split()[1]
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
                size = re.search(r"\+ CUTSIZE (\d+) (\d+)", text)
                spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", text)
                if layers and size:
                    rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
                    gap_x, gap_y = (int(spacing.group(1)), int(spacing.group(2))) if spacing else (0, 0)
                    width = columns * int(size.group(1)) + (columns - 1) * gap_x
                    height = rows * int(size.group(2)) + (rows - 1) * gap_y
                    vias[name] = {"bottom": layers.group(1), "cut": layers.group(2), "top": layers.group(3),
                                  "cuts": rows * columns, "half": (width / 2 / units, height / 2 / units)}
            elif section == "COMPONENTS" and text.startswith("-"):
                master = text.split()[2]
                at = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if master.startswith("RM_IHPSG13_") and at:
                    macros.append(master)
            elif section == "SPECIALNETS" and text.startswith("-"):
                net = text.split()[1]
                if net not in wires:
                    continue
                for piece in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                    words = piece.split()
                    layer, width = words[0], float(words[1]) / units
                    starred = re.findall(r"\(\s*(\S+)\s+(\S+)", piece)
                    coordinates = []
                    for x, y in starred:
                        previous = coordinates[-1] if coordinates else (0.0, 0.0)
                        coordinates.append((previous[0] if x == "*" else float(x) / units,
                                            previous[1] if y == "*" else float(y) / units))
                    tail = piece.replace(";", " ").split(")")[-1].split()
                    if tail and tail[0] in vias:
                        placed_vias[net].append((tail[0], coordinates[-1]))
                    elif len(coordinates) >= 2 and width > 0:
                        half = width / 2
                        for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
                            wires[net].append((layer, width, min(x1, x2) - half, min(y1, y2) - half,
                                               max(x1, x2) + half, max(y1, y2) + half))
    return wires, placed_vias, macros


def bins(box):
    for i in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
        for j in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
            yield i, j


def inside(point, box, tolerance=TOLERANCE_UM):
    return box[0] - tolerance <= point[0] <= box[2] + tolerance and box[1] - tolerance <= point[1] <= box[3] + tolerance


def check_net(net, rows, wires, placed_vias, vias, layers):
    wire_index = collections.defaultdict(list)
    for wire in wires:
        for key in bins(wire[2:]):
            wire_index[(wire[0], key)].append(wire)
    via_index = collections.defaultdict(list)
    via_records = []
    for name, (x, y) in placed_vias:
        via = vias[name]
        box = (x - via["half"][0] - 0.5, y - via["half"][1] - 0.5, x + via["half"][0] + 0.5, y + via["half"][1] + 0.5)
        record = {"name": name, "at": (x, y), "box": box, "currents": [], **via}
        via_records.append(record)
        for key in bins(box):
            via_index[(via["bottom"], via["top"], key)].append(record)

    worst = {}
    skipped = collections.Counter()
    failures = []

    def judge(kind, layer, current, limit, where):
        use = current / limit if limit > 0 else float("inf")
        if layer not in worst or use > worst[layer]["use"]:
            worst[layer] = {"kind": kind, "use": use, "current": current, "limit": limit, "where": where}
        if use > 1:
            failures.append(f"{net} {kind} on {layer} at {where}: {current * 1e3:.3f} mA over {limit * 1e3:.3f} mA")

    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        current = WORKLOAD_SCALE * abs(amperes)
        first, second = (x0, y0), (x1, y1)
        key = (int(x0 // BIN_UM), int(y0 // BIN_UM))
        if layer0 == layer1:
            found = [wire for wire in wire_index[(layer0, key)] if inside(first, wire[2:]) and inside(second, wire[2:])]
            if found:
                width = max(wire[1] for wire in found)
                limit = EM_SHARE * layers[layer0]["dc_limit"] * width * 1e-3
                judge(f"{width:g} um strap", layer0, current, limit, f"({x0:.2f}, {y0:.2f})")
            elif any(inside(first, record["box"]) and inside(second, record["box"])
                     for pair in [(layer0, other) for other in layers] + [(other, layer0) for other in layers]
                     for record in via_index.get((pair[0], pair[1], key), [])):
                skipped["metal inside a via"] += 1
            else:
                skipped[f"{layer0} outside the grid's wires (cell or macro pins)"] += 1
        else:
            found = [record for record in via_index[(layer0, layer1, key)] if inside(first, record["box"]) and inside(second, record["box"])]
            found += [record for record in via_index[(layer1, layer0, key)] if inside(first, record["box"]) and inside(second, record["box"])]
            if found:
                found[0]["currents"].append(current)
            else:
                skipped[f"{layer0} to {layer1} outside the grid's vias"] += 1

    # each via's resistors share its cuts evenly; the busiest one sets the figure
    for record in via_records:
        if not record["currents"]:
            continue
        per_cut = max(record["currents"]) * len(record["currents"]) / record["cuts"]
        limit = EM_SHARE * layers[record["cut"]]["dc_limit"] * 1e-3
        judge(f"via of {record['cuts']} cuts (per cut)", record["cut"], per_cut, limit,
              f"({record['at'][0]:.2f}, {record['at'][1]:.2f})")
    return worst, skipped, failures


def read_rows(path):
    rows = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or "Current" not in header[-1]:
            sys.exit(f"em_check: FAIL, {path} has no current column")
        for row in reader:
            if len(row) >= 7:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])))
    if not rows:
        sys.exit(f"em_check: FAIL, {path} holds no segment")
    return rows


def drop_figures(report_file):
    if not os.path.exists(report_file):
        return {}, {}
    with open(report_file) as stream:
        report = json.load(stream)
    items = {item["name"]: item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    return items, report


def write_note(note_file, run, results, drops):
    lines = ["IR drop and electromigration", "=" * 29, "",
             "This note is written by scripts/em_check.py (make em-check) from a sign-off run.", ""]
    lines.append(
        f"The figures below come from the sign-off run of {run['date']} on the layout {run['def']} "
        f"(SHA-256 {run['def_sha']}), with the supply currents in {run['folder']}. "
        f"The drop is sign-off's own, at the power of the workload window that its power check reads "
        f"(the search); the combined search and walk workload of review case S4 is not analysed. "
        f"Each strap and via current is that run's at the workload, scaled by {WORKLOAD_SCALE}, "
        f"and is held to {EM_SHARE * 100:.0f}% of the technology LEF's DC limit, which is 70% of a limit "
        f"halved for a 125 C junction over a 15-year life.")
    lines.append("")
    for net, (worst, skipped, failures) in results.items():
        drop = drops.get(f"drop/{net}")
        lines += [net, "-" * len(net), ""]
        if drop:
            lines.append(f"Static drop: {drop['text']} ({drop['status']}).")
        else:
            lines.append("Static drop: not in the sign-off report.")
        lines.append("")
        lines += [".. list-table::", "   :header-rows: 1", "",
                  "   * - Layer", "     - Worst item", "     - Current (mA)", "     - Limit (mA)", "     - Use", "     - Place (um)"]
        for layer in sorted(worst, key=lambda name: -worst[name]["use"]):
            entry = worst[layer]
            lines += [f"   * - {layer}", f"     - {entry['kind']}", f"     - {entry['current'] * 1e3:.4f}",
                      f"     - {entry['limit'] * 1e3:.4f}", f"     - {entry['use'] * 100:.1f}%", f"     - {entry['where']}"]
        lines.append("")
        if failures:
            lines.append(f"On this rail {len(failures)} items exceed the EM limit, every one a Metal1 segment"
                         if all("on Metal1" in failure for failure in failures)
                         else f"On this rail {len(failures)} items exceed the EM limit.")
            lines[-1] += "." if not lines[-1].endswith(".") else ""
        else:
            lines.append("Every item on this rail is within the EM limit.")
        if skipped:
            lines.append("Segments not judged, since they lie in cell or macro pins or inside a via's own metal: "
                         + ", ".join(f"{count} {reason}" for reason, count in sorted(skipped.items())) + ".")
        lines.append("")
    with open(note_file, "w") as stream:
        stream.write("\n".join(lines))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    library = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
    parser = argparse.ArgumentParser(description="Hold each supply strap and via to the derated EM limit.")
    parser.add_argument("--signoff", default=os.path.join(root, "build", "signoff", "brioude_cal"),
                        help="the sign-off run's folder, with ir/NET.current.csv and report.json")
    parser.add_argument("--def", dest="def_file", default=os.path.join(root, "build", "flow", "final.def"))
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--note", default=os.path.join(root, "doc", "ir_em_note.rst"))
    parser.add_argument("--no-note", action="store_true")
    arguments = parser.parse_args()

    folder = os.path.join(arguments.signoff, "ir")
    missing = [path for path in [arguments.def_file, arguments.lef] + [os.path.join(folder, f"{net}.current.csv") for net in arguments.nets]
               if not os.path.exists(path)]
    if missing:
        sys.exit(f"em_check: FAIL, missing {', '.join(missing)}")

    layers = tech_layers(arguments.lef)
    vias = lef_vias(arguments.lef)
    wires, placed_vias, _ = read_def(arguments.def_file, arguments.nets, vias)
    results = {}
    failed = False
    for net in arguments.nets:
        if not wires[net]:
            sys.exit(f"em_check: FAIL, {net} has no special wires in {arguments.def_file}")
        rows = read_rows(os.path.join(folder, f"{net}.current.csv"))
        worst, skipped, failures = check_net(net, rows, wires[net], placed_vias[net], vias, layers)
        results[net] = (worst, skipped, failures)
        for layer in sorted(worst, key=lambda name: -worst[name]["use"]):
            entry = worst[layer]
            print(f"em_check: {net} {layer:9s} {entry['use'] * 100:6.1f}% of the limit, {entry['current'] * 1e3:.4f} of "
                  f"{entry['limit'] * 1e3:.4f} mA, {entry['kind']} at {entry['where']}")
        for reason, count in sorted(skipped.items()):
            print(f"em_check: {net} not judged: {count} {reason}")
        for failure in failures[:20]:
            print(f"em_check: FAIL, {failure}")
        if len(failures) > 20:
            print(f"em_check: FAIL, and {len(failures) - 20} more")
        failed = failed or bool(failures)

    if not arguments.no_note:
        drops, report = drop_figures(os.path.join(arguments.signoff, "report.json"))
        stamp = os.path.getmtime(os.path.join(folder, f"{arguments.nets[0]}.current.csv"))
        with open(arguments.def_file, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()[:12]
        run = {"date": datetime.datetime.fromtimestamp(stamp).strftime("%Y-%m-%d %H:%M"),
               "def": os.path.relpath(arguments.def_file, root), "def_sha": digest,
               "folder": os.path.relpath(folder, root)}
        write_note(arguments.note, run, results, drops)
        print(f"em_check: wrote {arguments.note}")
    if failed:
        sys.exit(1)
    print("em_check: pass")


if __name__ == "__main__":
    main()
