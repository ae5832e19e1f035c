#!/usr/bin/env python3
import argparse
import collections
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

EM_SHARE = 0.35
WORKLOAD_SCALE = 1.25
BIN_UM = 20.0
TOLERANCE_UM = 0.05
NODE_REACH_UM = 10.0
RAIL_LAYER = "Metal1"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def layers_order(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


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
                enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
                if layers and size:
                    rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
                    gap_x, gap_y = (int(spacing.group(1)), int(spacing.group(2))) if spacing else (0, 0)
                    width = columns * int(size.group(1)) + (columns - 1) * gap_x
                    height = rows * int(size.group(2)) + (rows - 1) * gap_y
                    # the via's metal reaches past its cuts by the larger enclosure
                    if enclosure:
                        bottom_x, bottom_y, top_x, top_y = (int(value) for value in enclosure.groups())
                        width += 2 * max(bottom_x, top_x)
                        height += 2 * max(bottom_y, top_y)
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
    rails = []

    def judge(kind, layer, current, limit, where, window):
        use = current / limit if limit > 0 else float("inf")
        if layer not in worst or use > worst[layer]["use"]:
            worst[layer] = {"kind": kind, "use": use, "current": current, "limit": limit, "where": where,
                            "window": window}
        if use > 1:
            failures.append(f"{net} {kind} on {layer} at {where}: {current * 1e3:.3f} mA over {limit * 1e3:.3f} mA")

    for layer0, x0, y0, layer1, x1, y1, amperes, window in rows:
        current = WORKLOAD_SCALE * abs(amperes)
        first, second = (x0, y0), (x1, y1)
        key = (int(x0 // BIN_UM), int(y0 // BIN_UM))
        if layer0 == layer1:
            found = [wire for wire in wire_index[(layer0, key)] if inside(first, wire[2:]) and inside(second, wire[2:])]
            if found:
                width = max(wire[1] for wire in found)
                limit = EM_SHARE * layers[layer0]["dc_limit"] * width * 1e-3
                kind = "rail" if layer0 == RAIL_LAYER else "strap"
                judge(f"{width:g} um {kind}", layer0, current, limit, f"({x0:.2f}, {y0:.2f})", window)
                if layer0 == RAIL_LAYER:
                    rails.append((current / limit, current, limit, f"({x0:.2f}, {y0:.2f})", window))
            elif any(inside(first, record["box"]) and inside(second, record["box"])
                     for pair in [(layer0, other) for other in layers] + [(other, layer0) for other in layers]
                     for record in via_index.get((pair[0], pair[1], key), [])):
                skipped["metal inside a via"] += 1
            else:
                skipped[f"{layer0} outside the grid's wires (cell or macro pins)"] += 1
        else:
            # The analysis joins a via's lower node to the nearest node of the
            # upper strap, which can lie a few microns along that strap, so the
            # via is found by its lower node and the other end must stay near.
            lower, upper = (first, second) if layer0 == layer1 or layers_order(layer0) < layers_order(layer1) else (second, first)
            candidates = via_index[(layer0, layer1, key)] + via_index[(layer1, layer0, key)]
            if lower is second:
                candidates = via_index[(layer0, layer1, (int(x1 // BIN_UM), int(y1 // BIN_UM)))] + \
                    via_index[(layer1, layer0, (int(x1 // BIN_UM), int(y1 // BIN_UM)))]
            found = [record for record in candidates
                     if inside(lower, record["box"]) and abs(upper[0] - lower[0]) + abs(upper[1] - lower[1]) <= NODE_REACH_UM]
            if found:
                found[0]["currents"].append((current, window))
            else:
                skipped[f"{layer0} to {layer1} outside the grid's vias"] += 1

    # each via's resistors share its cuts evenly; the busiest one sets the figure
    for record in via_records:
        if not record["currents"]:
            continue
        largest, window = max(record["currents"])
        per_cut = largest * len(record["currents"]) / record["cuts"]
        limit = EM_SHARE * layers[record["cut"]]["dc_limit"] * 1e-3
        judge(f"via of {record['cuts']} cuts (per cut)", record["cut"], per_cut, limit,
              f"({record['at'][0]:.2f}, {record['at'][1]:.2f})", window)
    return worst, skipped, failures, rails


def read_rows(path):
    rows = {}
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or "Current" not in header[-1]:
            sys.exit(f"em_check: FAIL, {path} has no current column")
        for row in reader:
            try:
                key = (row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]))
                amperes = float(row[6])
            except (IndexError, ValueError):
                sys.exit(f"em_check: FAIL, cannot read line {reader.line_num} of {path}")
            if len(row) != 7 or key in rows:
                sys.exit(f"em_check: FAIL, line {reader.line_num} of {path} is not a single resistor")
            rows[key] = amperes
    if not rows:
        sys.exit(f"em_check: FAIL, {path} holds no segment")
    return rows


def larger_of(windows):
    """Each segment at the larger current of the windows; the grid is the same in all."""
    merged = {}
    for window, rows in windows.items():
        for key, amperes in rows.items():
            if key not in merged or abs(amperes) > abs(merged[key][0]):
                merged[key] = (amperes, window)
    keys = set.union(*(set(rows) for rows in windows.values()))
    if any(len(rows) != len(keys) for rows in windows.values()):
        sys.exit("em_check: FAIL, the windows' analyses hold different segments, so they are not of one layout")
    return [(*key, amperes, window) for key, (amperes, window) in merged.items()]


def run_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        sys.exit(f"em_check: FAIL, {path} is missing")
    with open(path) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    drops = {item["name"]: item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    if "power_mw" not in figures or not drops:
        sys.exit(f"em_check: FAIL, {path} has no power or drop figures")
    return {"power_mw": figures["power_mw"], "drops": drops, "verdict": report.get("verdict", "")}


def trunk_lines(root, def_file):
    result = subprocess.run([sys.executable, os.path.join(root, "scripts", "clock_trunk.py"), "--def", def_file],
                            capture_output=True, text=True)
    lines = [line.split("clock_trunk: ", 1)[1] for line in result.stdout.splitlines() if line.startswith("clock_trunk: ")]
    if not lines:
        sys.exit("em_check: FAIL, the clock trunk check printed nothing")
    return result.returncode, lines


def write_note(note_file, layout, windows, figures, results, trunk, peak, appended=()):
    lines = ["IR drop and electromigration", "=" * 28, ""]
    lines.append(
        "The supply grid is fed at six taps per rail on TopMetal1 and carries the current down TopMetal1 straps "
        "of 10 um at 50 um per net, joined on each quarter line by a TopMetal1 bar of each net with Metal5 "
        "bridges where a strap crosses the other net's bar, a Metal5 mesh of 2 um straps every six rows per net "
        "over cells and macros, and the Metal1 rails. This note gives the static drop and the current of every "
        "strap and via of that "
        "grid against the derated EM limit, for both windows of the sustained workload.")
    lines.append("")
    lines.append(
        f"Every figure comes from the sign-off analyses named below"
        f"{' (run ' + layout['run'] + ')' if layout['run'] else ''}, on the layout {layout['def']} "
        f"(SHA-256 {layout['def_sha']}). The note is written by scripts/em_check.py (make em-check), which reads "
        f"the power and drop figures from each run's report and the currents from its analysis files, so the "
        f"figures equal those of the runs. Each strap and via takes the larger current of the two windows, "
        f"scaled by {WORKLOAD_SCALE}, against {EM_SHARE * 100:.0f}% of the technology LEF's DC limit, which is "
        f"70% of a limit halved for a 125 C junction over a 15-year life.")
    lines.append("")
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - Window", "     - Run folder", "     - Power (mW)", "     - VDD drop", "     - VSS drop"]
    for window, folder in windows.items():
        figure = figures[window]
        drop = {net: figure["drops"].get(f"drop/{net}", {}).get("text", "not reported").split(" at ")[0]
                for net in ("VDD", "VSS")}
        label = f"{window} (peak)" if window == peak else window
        lines += [f"   * - {label}", f"     - {folder}", f"     - {figure['power_mw']:.1f}",
                  f"     - {drop['VDD']}", f"     - {drop['VSS']}"]
    lines.append("")
    for net, (worst, skipped, failures) in results.items():
        lines += [net, "-" * len(net), ""]
        lines += [".. list-table::", "   :header-rows: 1", "",
                  "   * - Layer", "     - Worst item", "     - Current (mA)", "     - Limit (mA)", "     - Use",
                  "     - Place (um)", "     - Window"]
        for layer in sorted(worst, key=lambda name: -worst[name]["use"]):
            entry = worst[layer]
            lines += [f"   * - {layer}", f"     - {entry['kind']}", f"     - {entry['current'] * 1e3:.4f}",
                      f"     - {entry['limit'] * 1e3:.4f}", f"     - {entry['use'] * 100:.1f}%",
                      f"     - {entry['where']}", f"     - {entry['window']}"]
        lines.append("")
        if failures:
            lines.append(f"On this net {len(failures)} items exceed the EM limit.")
        else:
            lines.append("Every rail, strap and via of this net is within the EM limit.")
        if skipped:
            lines.append("Not judged, since they lie in cell or macro pins or inside a via's own metal: "
                         + ", ".join(f"{count} {reason}" for reason, count in sorted(skipped.items())) + ".")
        lines.append("")
    lines += ["Clock trunk", "-" * 11, ""]
    lines.append("The trunk of each clock port from the port to the first buffers, from scripts/clock_trunk.py on the same layout:")
    lines.append("")
    lines += [f"- {line}" for line in trunk]
    lines.append("")
    for fragment in appended:
        lines.append(fragment.rstrip("\n"))
        lines.append("")
    with open(note_file, "w") as stream:
        stream.write("\n".join(lines))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Hold each supply strap and via to the derated EM limit.")
    parser.add_argument("--window", action="append", metavar="NAME=FOLDER",
                        help="a workload window and the sign-off folder of its power and ir analysis; "
                             "default walk=build/signoff/brioude_cal and search=build/signoff/search")
    parser.add_argument("--def", dest="def_file", default=os.path.join(root, "build", "flow", "final.def"))
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--cell-lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                                                           "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))
    parser.add_argument("--volts", type=float, default=1.2, help="supply of the power analysis' corner")
    parser.add_argument("--note", default=os.path.join(root, "doc", "ir_em_note.rst"))
    parser.add_argument("--no-note", action="store_true")
    parser.add_argument("--run", help="name of the sign-off run that the windows come from, for the note")
    parser.add_argument("--append", action="append", default=[], metavar="RST",
                        help="a section written by another report, added to the note's end")
    arguments = parser.parse_args()

    windows = dict(item.split("=", 1) for item in (arguments.window or
                   ["walk=build/signoff/brioude_cal", "search=build/signoff/search"]))
    folders = {window: folder if os.path.isabs(folder) else os.path.join(root, folder) for window, folder in windows.items()}
    missing = [path for path in [arguments.def_file, arguments.lef] + arguments.append +
               [os.path.join(folder, "ir", f"{net}.{kind}.csv") for folder in folders.values() for net in arguments.nets
                for kind in ("current", "voltage")]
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
        by_window = {window: read_rows(os.path.join(folder, "ir", f"{net}.current.csv"))
                     for window, folder in folders.items()}
        rows = larger_of(by_window)
        worst, skipped, failures, rails = check_net(net, rows, wires[net], placed_vias[net], vias, layers)
        for use, current, limit, where, window in sorted(rails, reverse=True)[:5]:
            print(f"em_check: {net} {RAIL_LAYER} rail segment at {where} ({window}): {current * 1e3:.4f} of "
                  f"{limit * 1e3:.4f} mA, {use * 100:.1f}% of the limit")
        results[net] = (worst, skipped, failures)
        for layer in sorted(worst, key=lambda name: -worst[name]["use"]):
            entry = worst[layer]
            print(f"em_check: {net} {layer:9s} {entry['use'] * 100:6.1f}% of the limit, {entry['current'] * 1e3:.4f} of "
                  f"{entry['limit'] * 1e3:.4f} mA, {entry['kind']} at {entry['where']} ({entry['window']})")
        for reason, count in sorted(skipped.items()):
            print(f"em_check: {net} not judged: {count} {reason}")
        for failure in failures[:20]:
            print(f"em_check: FAIL, {failure}")
        if len(failures) > 20:
            print(f"em_check: FAIL, and {len(failures) - 20} more")
        failed = failed or bool(failures)

    figures = {window: run_figures(folder) for window, folder in folders.items()}
    peak = max(figures, key=lambda window: figures[window]["power_mw"])
    for window, figure in figures.items():
        drops = ", ".join(f"{name.split('/')[1]} {item['text'].split(' at ')[0]}" for name, item in sorted(figure["drops"].items()))
        print(f"em_check: window {window}: {figure['power_mw']:.2f} mW, {drops}{' (peak)' if window == peak else ''}")
    if not arguments.no_note:
        with open(arguments.def_file, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()[:12]
        layout = {"def": os.path.relpath(arguments.def_file, root), "def_sha": digest, "run": arguments.run}
        _, trunk = trunk_lines(root, arguments.def_file)
        shown = {window: os.path.relpath(folder, root) for window, folder in folders.items()}
        appended = []
        for fragment in arguments.append:
            with open(fragment) as stream:
                appended.append(stream.read())
        write_note(arguments.note, layout, shown, figures, results, trunk, peak, appended)
        print(f"em_check: wrote {arguments.note}")
    if failed:
        sys.exit(1)
    print("em_check: pass")


if __name__ == "__main__":
    main()
