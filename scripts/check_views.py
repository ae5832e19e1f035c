#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import tomllib

DESIGN = "brioude_cal"
CORNERS = {"slow_1p08V_125C": (1.08, 125.0), "typ_1p20V_25C": (1.20, 25.0), "fast_1p32V_m40C": (1.32, -40.0)}
MODES = ("func", "shift", "bist")
SPEF_SCALE = {"slow_1p08V_125C": 1.12, "typ_1p20V_25C": 1.0, "fast_1p32V_m40C": 0.88}
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
POSITION_TOLERANCE = 0.0005

failures = []
passes = []


def check(condition, what, detail=""):
    if condition:
        passes.append(what)
    else:
        failures.append(f"{what}: {detail}" if detail else what)
        print(f"check_views FAIL {what}: {detail}")
    return condition


def same_box(first, second):
    return all(abs(a - b) <= POSITION_TOLERANCE for a, b in zip(first, second))


def inside(inner, outer):
    return (inner[0] >= outer[0] - POSITION_TOLERANCE and inner[1] >= outer[1] - POSITION_TOLERANCE
            and inner[2] <= outer[2] + POSITION_TOLERANCE and inner[3] <= outer[3] + POSITION_TOLERANCE)


def box_text(box):
    return "(" + ", ".join(f"{value:.3f}" for value in box) + ")"


# the database's own outline and pins
def read_def(path):
    units, die, pins = 1000, None, {}
    with open(path) as handle:
        section = False
        current = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in numbers[:4])
            elif words[0] == "PINS":
                section = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif section:
                if words[0] == "-":
                    current = {"name": words[1], "shapes": [], "direction": "", "use": "SIGNAL"}
                    pins[words[1]] = current
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        current[key.lower()] = words[words.index(key) + 1]
                if "LAYER" in words:
                    corners = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                    box = tuple(int(value) / units for point in corners[:2] for value in point)
                    current["shapes"].append((words[words.index("LAYER") + 1], box))
                place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if place:
                    current["origin"] = (int(place.group(2)) / units, int(place.group(3)) / units)
                    current["orientation"] = place.group(4)
    if die is None:
        sys.exit(f"check_views: FAIL, no DIEAREA in {path}")
    for pin in pins.values():
        x, y = pin.get("origin", (0.0, 0.0))
        check(pin.get("orientation", "N") == "N", f"def pin {pin['name']} orientation", pin.get("orientation", ""))
        pin["boxes"] = [(layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)) for layer, box in pin["shapes"]]
    return die, pins


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        direction = re.search(r"DIRECTION (\S+) ;", match.group(2))
        use = re.search(r"USE (\S+) ;", match.group(2))
        pins[match.group(1)] = {"shapes": shapes, "direction": direction.group(1) if direction else "",
                                "use": use.group(1) if use else "SIGNAL"}
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(tuple(float(value) for value in words[1:5]))
    return {"macro": macro.group(1) if macro else None,
            "size": (float(size.group(1)), float(size.group(2))) if size else None,
            "pins": pins, "obstructions": obstructions}


def read_lef_layout(path):
    import klayout.db as db
    config = db.LEFDEFReaderConfiguration()
    config.produce_lef_pins = True
    config.produce_obstructions = True
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    result = {"outline": None, "pins": {}, "labels": [], "obstructions": {}}
    cell = layout.cell(DESIGN)
    if cell is None:
        return result
    scale = layout.dbu
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        layer, _, kind = name.partition(".")
        for shape in cell.shapes(index).each():
            box = shape.bbox()
            box = (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)
            if name == "OUTLINE":
                result["outline"] = box
            elif kind == "PIN":
                result["pins"].setdefault(layer, []).append(box)
            elif kind == "LABEL" and shape.is_text():
                result["labels"].append((layer, shape.text_string, shape.text_pos.x * scale, shape.text_pos.y * scale))
            elif kind == "OBS":
                result["obstructions"].setdefault(layer, []).append(box)
    return result


def read_gds(path, map_file):
    import klayout.db as db
    pin_layers, text_layers = {}, {}
    boundary = None
    with open(map_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[1] == "PIN,LEFPIN":
                pin_layers[(int(words[2]), int(words[3]))] = words[0]
            elif len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
                text_layers[(int(words[2]), int(words[3]))] = words[1].split("/")[0]
            elif len(words) == 4 and words[0] == "DIEAREA":
                boundary = (int(words[2]), int(words[3]))
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    result = {"tops": [cell.name for cell in tops], "boundary": None, "pins": {}, "labels": {}}
    if len(tops) != 1:
        return result
    top = tops[0]
    scale = layout.dbu
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        shapes = top.shapes(index)
        if key == boundary:
            box = db.Region(shapes).bbox()
            result["boundary"] = (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)
        elif key in pin_layers:
            for shape in shapes.each():
                box = shape.bbox()
                result["pins"].setdefault(pin_layers[key], []).append(
                    (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale))
        elif key in text_layers:
            for shape in shapes.each():
                if shape.is_text():
                    point = shape.text_pos
                    result["labels"].setdefault(shape.text_string, []).append(
                        (text_layers[key], point.x * scale, point.y * scale))
    return result


def edge_of(box, die):
    edges = []
    if abs(box[0] - die[0]) <= POSITION_TOLERANCE:
        edges.append("west")
    if abs(box[2] - die[2]) <= POSITION_TOLERANCE:
        edges.append("east")
    if abs(box[1] - die[1]) <= POSITION_TOLERANCE:
        edges.append("south")
    if abs(box[3] - die[3]) <= POSITION_TOLERANCE:
        edges.append("north")
    return edges


def check_layout(arguments, die, def_pins):
    width, height = die[2] - die[0], die[3] - die[1]
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}

    # abstract
    lef = read_lef(arguments.lef)
    check(lef["macro"] == DESIGN, "lef macro name", str(lef["macro"]))
    check(die[:2] == (0.0, 0.0), "def outline at the origin", box_text(die))
    check(lef["size"] is not None and abs(lef["size"][0] - width) <= POSITION_TOLERANCE and abs(lef["size"][1] - height) <= POSITION_TOLERANCE,
          "lef size", f"{lef['size']} against the database's {width:.3f} by {height:.3f}")
    lef_signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    check(lef_signals == set(signals), "lef signal pins",
          f"missing {sorted(set(signals) - lef_signals)[:5]}, extra {sorted(lef_signals - set(signals))[:5]}")
    for name, pin in sorted(signals.items()):
        if name not in lef["pins"]:
            continue
        lef_shapes = lef["pins"][name]["shapes"]
        moved = [f"{layer} {box_text(box)}" for layer, box in pin["boxes"]
                 if not any(layer == other_layer and same_box(box, other) for other_layer, other in lef_shapes)]
        check(not moved and len(lef_shapes) == len(pin["boxes"]), f"lef pin {name}",
              f"database has {'; '.join(f'{layer} {box_text(box)}' for layer, box in pin['boxes'])}, "
              f"abstract has {'; '.join(f'{layer} {box_text(box)}' for layer, box in lef_shapes)}")
        check(lef["pins"][name]["direction"] == pin["direction"], f"lef pin {name} direction",
              f"{lef['pins'][name]['direction']} against {pin['direction']}")

    # supply taps of the sign-off configuration, on straps of their own rail
    with open(arguments.config, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    taps = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "power_taps.py"), arguments.def_file],
                          capture_output=True, text=True)
    found = {}
    for line in taps.stdout.splitlines():
        match = re.match(r"sources\.(\S+) = (.*)$", line)
        if match:
            found[match.group(1)] = [(layer, round(x, 2), round(y, 2)) for layer, x, y in
                                     re.findall(r'\["(\w+)", ([-\d.]+), ([-\d.]+)\]', match.group(2))
                                     for layer, x, y in [(layer, float(x), float(y))]]
    tap_boxes = []
    for net in ("VDD", "VSS"):
        configured = [(layer, round(x, 2), round(y, 2)) for layer, x, y in sources.get(net, [])]
        check(taps.returncode == 0 and found.get(net) == configured, f"taps of {net} match the layout",
              f"configuration {configured}, layout {found.get(net)} {taps.stderr.strip()}")
        shapes = lef["pins"].get(net, {"shapes": []})["shapes"]
        check(len(shapes) == 6 and all(layer == "TopMetal1" for layer, _ in shapes), f"lef {net} taps",
              f"{len(shapes)} shapes on {sorted({layer for layer, _ in shapes})}")
        straps = [box for layer, box in def_pins.get(net, {"boxes": []})["boxes"] if layer == "TopMetal1"]
        for layer, x, y in configured:
            hits = [box for shape_layer, box in shapes if shape_layer == layer
                    and abs((box[0] + box[2]) / 2 - x) <= 0.01 and abs((box[1] + box[3]) / 2 - y) <= 0.01]
            check(len(hits) == 1, f"lef {net} tap at ({x}, {y})", "no pin shape centred there")
            if hits:
                check(any(inside(hits[0], strap) for strap in straps), f"lef {net} tap at ({x}, {y}) on its strap",
                      f"{box_text(hits[0])} lies on no {net} strap of the database")
                tap_boxes.append(hits[0])

    # obstructions from Metal1 to TopMetal1, open over the taps
    obstructions = lef["obstructions"]
    check(sorted(obstructions) == sorted(OBSTRUCTED), "lef obstruction layers", " ".join(sorted(obstructions)))
    for layer in OBSTRUCTED:
        boxes = obstructions.get(layer, [])
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        open_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in tap_boxes) if layer == "TopMetal1" else 0.0
        check(abs(area + open_area - width * height) <= 1.0 and all(inside(box, die) for box in boxes),
              f"lef {layer} obstruction covers the block", f"{area:.1f} um2 of {width * height:.1f}")
        if layer == "TopMetal1":
            overlap = [box_text(tap) for tap in tap_boxes for box in boxes
                       if min(tap[2], box[2]) - max(tap[0], box[0]) > POSITION_TOLERANCE and min(tap[3], box[3]) - max(tap[1], box[1]) > POSITION_TOLERANCE]
            check(not overlap, "lef taps open in the TopMetal1 obstruction", ", ".join(overlap[:3]))

    # the abstract again, as a LEF reader sees it
    reader = read_lef_layout(arguments.lef)
    check(reader["outline"] is not None and same_box(reader["outline"], die), "lef outline as read",
          f"{reader['outline'] and box_text(reader['outline'])} against {box_text(die)}")
    for name, pin in sorted(signals.items()):
        for layer, box in pin["boxes"]:
            shapes = [shape for shape in reader["pins"].get(layer, []) if same_box(shape, box)]
            labels = [label for label in reader["labels"] if label[0] == layer and label[1] == name
                      and box[0] - POSITION_TOLERANCE <= label[2] <= box[2] + POSITION_TOLERANCE
                      and box[1] - POSITION_TOLERANCE <= label[3] <= box[3] + POSITION_TOLERANCE]
            check(shapes and labels, f"lef pin {name} as read", f"no {layer} pin shape {box_text(box)} with its name")
    read_taps = sorted(reader["pins"].get("TopMetal1", []))
    check(len(read_taps) == len(tap_boxes) and all(same_box(a, b) for a, b in zip(read_taps, sorted(tap_boxes))),
          "lef taps as read", f"{len(read_taps)} TopMetal1 pin shapes")
    check(sorted(reader["obstructions"]) == sorted(OBSTRUCTED), "lef obstruction layers as read",
          " ".join(sorted(reader["obstructions"])))

    # merged layout, the file that sign-off's DRC and LVS read
    digest = [hashlib.sha256(open(path, "rb").read()).hexdigest() if os.path.exists(path) else path
              for path in (arguments.gds, arguments.final_gds)]
    check(digest[0] == digest[1], "gds is the final layout", f"{arguments.gds} differs from {arguments.final_gds}")
    gds = read_gds(arguments.gds, arguments.map)
    check(gds["tops"] == [DESIGN], "gds top cell", str(gds["tops"]))
    check(gds["boundary"] is not None and same_box(gds["boundary"], die), "gds outline",
          f"{gds['boundary'] and box_text(gds['boundary'])} against {box_text(die)}")
    gds_signals = {name for name in gds["labels"] if name not in ("VDD", "VSS")}
    check(gds_signals == set(signals), "gds pin labels",
          f"missing {sorted(set(signals) - gds_signals)[:5]}, extra {sorted(gds_signals - set(signals))[:5]}")
    for name, pin in sorted(signals.items()):
        for layer, box in pin["boxes"]:
            shapes = [shape for shape in gds["pins"].get(layer, []) if same_box(shape, box)]
            labels = [label for label in gds["labels"].get(name, []) if label[0] == layer
                      and box[0] - POSITION_TOLERANCE <= label[1] <= box[2] + POSITION_TOLERANCE and box[1] - POSITION_TOLERANCE <= label[2] <= box[3] + POSITION_TOLERANCE]
            check(shapes and labels, f"gds pin {name}", f"no {layer} pin shape {box_text(box)} with its label")
    for net in ("VDD", "VSS"):
        check(any(label[0] == "TopMetal1" for label in gds["labels"].get(net, [])), f"gds {net} label on TopMetal1")

    # pins by edge and layer, for the integration notes
    table = {}
    for name, pin in signals.items():
        for layer, box in pin["boxes"]:
            edges = edge_of(box, die)
            check(len(edges) == 1, f"pin {name} on one edge", f"{box_text(box)} touches {edges or 'no edge'}")
            bus = re.sub(r"\[\d+\]$", "", name)
            key = (edges[0] if edges else "none", layer, bus)
            entry = table.setdefault(key, {"count": 0, "low": None, "high": None})
            along = (box[1] + box[3]) / 2 if key[0] in ("west", "east") else (box[0] + box[2]) / 2
            entry["count"] += 1
            entry["low"] = along if entry["low"] is None else min(entry["low"], along)
            entry["high"] = along if entry["high"] is None else max(entry["high"], along)
    lines = [f"{'edge':6} {'layer':9} {'port':14} {'pins':>4}  range along the edge (um)"]
    for (edge, layer, bus), entry in sorted(table.items()):
        lines.append(f"{edge:6} {layer:9} {bus:14} {entry['count']:4}  {entry['low']:.2f} .. {entry['high']:.2f}")
    for net in ("VDD", "VSS"):
        for layer, box in lef["pins"].get(net, {"shapes": []})["shapes"]:
            lines.append(f"tap    {layer:9} {net:14} {1:4}  ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}), "
                         f"{box[2] - box[0]:.2f} by {box[3] - box[1]:.2f}")
    with open(os.path.join(arguments.views, "pins.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def instances(path):
    counts = {}
    header = None
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if module:
        header = (module.group(1), " ".join(module.group(2).split()))
    for master in re.findall(r"^\s+([A-Za-z]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        counts[master] = counts.get(master, 0) + 1
    return header, counts


def check_netlists(arguments):
    full = os.path.join(arguments.views, f"{DESIGN}.v")
    simulation = os.path.join(arguments.views, f"{DESIGN}_sim.v")
    digest = [hashlib.sha256(open(path, "rb").read()).hexdigest() if os.path.exists(path) else None
              for path in (full, arguments.netlist)]
    check(digest[0] is not None and digest[0] == digest[1], "netlist is the final netlist", f"{full} differs from {arguments.netlist}")
    if not check(os.path.exists(simulation), "simulation netlist", f"{simulation} is missing"):
        return
    physical = set()
    cell_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
    for name, kind in re.findall(r"^MACRO (\S+)\s*\n\s*CLASS ([A-Z ]+?)\s*;", open(cell_lef).read(), re.M):
        if kind in ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP") or kind.startswith("ENDCAP"):
            physical.add(name)
    full_header, full_counts = instances(full)
    simulation_header, simulation_counts = instances(simulation)
    check(full_header == simulation_header and full_header is not None, "simulation netlist ports", "module or ports differ")
    left_in = sorted(master for master in simulation_counts if master in physical)
    check(not left_in, "simulation netlist without physical-only cells", ", ".join(left_in))
    expected = {master: count for master, count in full_counts.items() if master not in physical}
    check(expected == simulation_counts, "simulation netlist keeps every logic cell",
          f"{sum(simulation_counts.values())} instances, {sum(expected.values())} expected")
    removed = sum(count for master, count in full_counts.items() if master in physical)
    print(f"check_views: netlists of {sum(full_counts.values())} and {sum(simulation_counts.values())} instances "
          f"({removed} physical-only cells left out)")


def spef_summary(path):
    nets = 0
    total = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                nets += 1
                total += float(words[2])
            elif line.split()[:1] == ["*DESIGN"]:
                design = line.split()[1].strip('"')
    return design, nets, total


def check_spef_liberty(arguments, def_pins):
    summaries = {}
    for corner in CORNERS:
        path = os.path.join(arguments.views, f"{DESIGN}_{corner}.spef")
        if check(os.path.exists(path), f"spef {corner}", "missing"):
            summaries[corner] = spef_summary(path)
            check(summaries[corner][0] == DESIGN, f"spef {corner} design", summaries[corner][0])
    if "typ_1p20V_25C" in summaries:
        base = summaries["typ_1p20V_25C"]
        for corner, summary in summaries.items():
            ratio = summary[2] / base[2]
            check(summary[1] == base[1] and abs(ratio - SPEF_SCALE[corner]) < 0.001, f"spef {corner} scaling",
                  f"{summary[1]} nets, capacitance {ratio:.4f} times the typical, {SPEF_SCALE[corner]} expected")
    signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    clocks = {}
    check_kinds = {}
    for corner, (voltage, temperature) in CORNERS.items():
        path = os.path.join(arguments.views, f"{DESIGN}_{corner}.lib")
        if not check(os.path.exists(path), f"liberty {corner}", "missing"):
            continue
        text = open(path).read()
        nominal = (float(re.search(r"nom_voltage : ([-\d.]+)", text).group(1)),
                   float(re.search(r"nom_temperature : ([-\d.]+)", text).group(1)))
        check(nominal == (voltage, temperature), f"liberty {corner} conditions", f"{nominal}")
        check(f'cell ("{DESIGN}")' in text or f"cell ({DESIGN})" in text, f"liberty {corner} cell")
        parts = re.split(r'\n\s*pin\("([^"]+)"\)\s*\{', text)
        related = {}
        for name, body in zip(parts[1::2], parts[2::2]):
            kinds = set(re.findall(r"timing_type : (\w+)", body))
            check_kinds.setdefault(name, set()).update(kinds)
            if kinds & {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}:
                clocks.setdefault(corner, set()).add(name)
                related[name] = None
            else:
                related[name] = sorted(set(re.findall(r'related_pin : "([^"]+)"', body)))
        check(set(related) == signals, f"liberty {corner} pins",
              f"missing {sorted(signals - set(related))[:5]}, extra {sorted(set(related) - signals)[:5]}")
        clocks[corner] = related
    return clocks, check_kinds


def session(arguments, step, corner, extra):
    environment = dict(os.environ, CHECK_STEP=step, CHECK_CORNER=corner, VIEWS_DIR=os.path.abspath(arguments.views), **extra)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
    result = subprocess.run([arguments.timer, "-no_init", "-no_splash", "-exit", script],
                            capture_output=True, text=True, env=environment)
    log = os.path.join(arguments.views, "work", f"check_{step}_{corner}_{extra.get('CHECK_MODE', 'func')}.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr, log


def port_lines(output, label):
    figures = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 6 and words[0] == "port" and words[1] == label:
            figures[words[2]] = (words[3], parse_slack(words[4]), parse_slack(words[5]))
    return figures


def parse_slack(word):
    try:
        value = float(word)
    except ValueError:
        return None
    return None if abs(value) > 1e6 else value


def port_figure(direction, slacks, period):
    setup, hold = slacks
    if direction == "input":
        return (None if setup is None else period - setup, None if hold is None else -hold)
    return (None if setup is None else period - setup, hold)


def check_timing(arguments, def_pins, related, check_kinds):
    work = os.path.join(arguments.views, "work")
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", open(os.path.join(arguments.views, f"{DESIGN}.v")).read(), re.M)))

    # each mode's file as the sign-off configuration names it
    with open(arguments.config, "rb") as handle:
        modes = {mode["name"]: os.path.basename(mode["sdc"][0]) for mode in tomllib.load(handle).get("mode", [])}
    check(set(MODES) <= set(modes), "sign-off configuration modes", f"{sorted(modes)} in {arguments.config}")

    # hand-off constraints read as they are, and again without drivers and port delays
    sdc_dir = os.path.join(arguments.views, "sdc")
    readback_dir = os.path.join(work, "readback_sdc")
    os.makedirs(readback_dir, exist_ok=True)
    load = None
    removed = {"set_driving_cell": 0, "set_input_delay": 0, "set_output_delay": 0}
    for name in sorted(os.listdir(sdc_dir)):
        text = open(os.path.join(sdc_dir, name)).read()
        check("/signoff/" not in text and "at_mean_arrival" not in text, f"sdc {name} stands alone")
        lines = []
        for line in text.splitlines():
            command = line.split()[0] if line.split() else ""
            if command in removed:
                removed[command] += 1
                continue
            match = re.match(r"set_load\s+([\d.eE+-]+)\s+\[all_outputs\]", line)
            if match:
                load = match.group(1)
            lines.append(line)
        with open(os.path.join(readback_dir, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    check(all(removed.values()) and load is not None, "sdc has drivers, port delays and a load", str(removed))

    # wrapper of the Liberty view with the block's ports
    buses = {}
    for name, pin in signals.items():
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": pin["direction"], "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    declarations = []
    for base, entry in sorted(buses.items()):
        kind = "input" if entry["direction"] == "INPUT" else "output"
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        declarations.append(f"  {kind} {width}{base}")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
    with open(os.path.join(work, "wrapper.v"), "w") as handle:
        handle.write(f"module {DESIGN}_wrapper (\n" + ",\n".join(declarations) + "\n);\n"
                     f"  {DESIGN} u_block (\n{connections}\n  );\nendmodule\n")

    # each port's clocks as the Liberty views give them, the same at every corner
    clocks_of = {}
    for corner in CORNERS:
        found = {name: clocks for name, clocks in related.get(corner, {}).items() if clocks is not None}
        check(not clocks_of or found == clocks_of, f"liberty {corner} port clocks", "differ from the slow corner's")
        clocks_of = clocks_of or found
    with open(os.path.join(work, "port_clocks.tcl"), "w") as handle:
        for name in sorted(clocks_of):
            handle.write(f"set port_clock({name}) {{{' '.join(clocks_of[name]) or 'clk ring_clk'}}}\n")
    one_way = {name for name, kinds in check_kinds.items() if "setup_rising" in kinds and "hold_rising" not in kinds}
    trace = sorted(name for name in clocks_of if not clocks_of[name] or name in one_way)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for corner in CORNERS:
            for mode in MODES:
                jobs[("sdc", corner, mode)] = pool.submit(session, arguments, "sdc", corner, {
                    "CHECK_MODE": mode, "CHECK_MACROS": " ".join(macros),
                    "CHECK_SDC": os.path.abspath(os.path.join(sdc_dir, modes.get(mode, f"{DESIGN}_{mode}.sdc")))})
            jobs[("flat", corner, "func")] = pool.submit(session, arguments, "flat", corner, {
                "CHECK_MACROS": " ".join(macros), "CHECK_TRACE": " ".join(trace),
                "CHECK_SDC": os.path.abspath(os.path.join(readback_dir, modes.get("func", f"{DESIGN}_func.sdc")))})
        results = {key: job.result() for key, job in jobs.items()}

    # the hand-off SDC of each mode with the netlist and SPEF
    timing_rows = []
    periods = {}
    for (step, corner, mode), (code, output, log) in sorted(results.items()):
        block = output.split("check_views sdc begin")[-1].split("check_views sdc end")[0] if "check_views sdc end" in output else None
        complaints = [line for line in (block or "").splitlines() if re.match(r"(Error|Warning)", line)]
        check(code == 0 and block is not None and not complaints, f"sdc {mode} read at {corner} ({step})",
              f"exit {code}, {'; '.join(complaints[:3]) or 'see ' + log}")
        for line in output.splitlines():
            words = line.split()
            if words[:1] == ["clock"] and len(words) == 3:
                periods.setdefault((corner, mode), {})[words[1]] = float(words[2])
            if words[:1] == ["timing"] and len(words) == 3:
                timing_rows.append((mode, corner, parse_slack(words[1]), parse_slack(words[2])))
                check(all(value is not None and value >= 0 for value in map(parse_slack, words[1:3])), f"timing {mode} at {corner} ({step})",
                      f"worst setup slack {words[1]} ns, hold {words[2]} ns with the hand-off netlist, SPEF and SDC")

    # Liberty view against the flat block, port by port
    report = []
    for corner in CORNERS:
        clock_periods = periods.get((corner, "func"), {})
        code, output, log = session(arguments, "liberty", corner, {
            "CHECK_CLOCKS": " ".join(f"{clock} {period}" for clock, period in clock_periods.items()),
            "CHECK_LOAD": load or "0"})
        check(code == 0, f"liberty {corner} read back", f"exit {code}, see {log}")
        flat_output = results[("flat", corner, "func")][1]
        views = {label: port_lines(output if label == "liberty" else flat_output, label)
                 for label in ("liberty", "flat_ocv", "flat_nominal")}
        traced = {}
        for line in flat_output.splitlines():
            words = line.split()
            if words[:1] == ["path"] and len(words) >= 3:
                traced[words[1]] = words[2:]
        report.append(f"corner {corner}")
        report.append(f"{'port':16} {'dir':6} {'clock':8} {'kind':6} {'liberty':>8} {'flat':>8} {'no ocv':>8} "
                      f"{'diff':>7} {'%':>5}  note")
        for name in sorted(clocks_of, key=sort_key):
            clocks = clocks_of[name]
            present = [name in views[label] for label in views]
            if not check(all(present), f"port {name} at {corner}",
                         f"figures missing from {[label for label, ok in zip(views, present) if not ok]}"):
                continue
            direction = views["liberty"][name][0]
            period = clock_periods.get(clocks[0], 0.0) if clocks else 0.0
            figures = {label: port_figure(direction, views[label][name][1:], period) for label in views}
            kinds = ("setup", "hold") if direction == "input" else ("max", "min")
            row = f"{name:16} {direction:6} {(clocks or ['-'])[0]:8}"

            # no arc: the port must be constant in the functional mode
            if not clocks:
                check(traced.get(name) == ["none"] and all(value is None for value in figures["liberty"]),
                      f"port {name} at {corner}", f"untimed in the Liberty view, flat {traced.get(name)}")
                report.append(f"{row} {'-':6} {'-':>8} {'-':>8} {'-':>8} {'':>7} {'':>5}  constant in the functional mode")
                continue

            # setup but no hold: an asynchronous input, which the SDC bounds by a delay
            if name in traced and traced[name][0] == "delay":
                arrival, required = (float(value) for value in traced[name][1:3])
                check(arrival <= required and figures["liberty"][0] is not None and figures["liberty"][1] is None,
                      f"port {name} at {corner}", f"delay {arrival:.3f} ns of {required:.3f}, Liberty {figures['liberty']}")
                report.append(f"{row} {'setup':6} {figures['liberty'][0]:8.3f} {'-':>8} {'-':>8} {'':>7} {'':>5}  "
                              f"asynchronous: flat {arrival:.3f} ns from the pin to its registers, "
                              f"at most {required:.3f}; the Liberty view has the synchronizers' recovery")
                continue

            for index, kind in enumerate(kinds):
                model, flat, nominal = (figures[label][index] for label in ("liberty", "flat_ocv", "flat_nominal"))
                if model is None or flat is None or nominal is None:
                    check(model is None and flat is None, f"port {name} {kind} at {corner}", f"Liberty {model}, flat {flat}")
                    report.append(f"{row} {kind:6} {'-':>8} {'-':>8} {'-':>8} {'':>7} {'':>5}  no path")
                    continue
                difference = model - flat
                share = 100 * abs(difference) / period
                matched = abs(difference) <= arguments.tolerance
                note = ""
                if not matched and abs(model - nominal) <= arguments.tolerance:
                    matched = True
                    note = "Liberty without on-chip variation"
                if share > 5:
                    note += f"; over 5%: on-chip variation {nominal - flat:+.3f} ns, rest {model - nominal:+.3f} ns"
                check(matched, f"port {name} {kind} at {corner}",
                      f"Liberty {model:.3f} ns, flat {flat:.3f} ns, {nominal:.3f} ns without on-chip variation")
                report.append(f"{row} {kind:6} {model:8.3f} {flat:8.3f} {nominal:8.3f} {difference:+7.3f} {share:5.2f}  {note}")
        report.append("")
    report.append("worst slack of the hand-off SDC with the netlist and SPEF (ns)")
    for mode, corner, setup, hold in sorted(timing_rows):
        report.append(f"{mode:6} {corner:16} setup {setup:+.3f} hold {hold:+.3f}")
    groups = summary(report)
    with open(os.path.join(arguments.views, "readback.txt"), "w") as handle:
        handle.write("\n".join(report + [""] + groups) + "\n")
    print("\n".join(report[-len(timing_rows) - 1:] + groups))


def summary(report):
    groups = {}
    corner = None
    for line in report:
        words = line.split()
        if words[:1] == ["corner"]:
            corner = words[1]
            continue
        if not corner or len(words) < 4 or words[1] not in ("input", "output"):
            continue
        key = (corner, re.sub(r"\[\d+\]$", "", words[0]), words[2], words[3])
        entry = groups.setdefault(key, {"count": 0, "liberty": None, "flat": None, "difference": 0.0, "note": ""})
        entry["count"] += 1
        if not re.match(r"-?\d", words[4]):
            entry["note"] = " ".join(words[7:])
            continue
        worst = min if words[3] == "min" else max
        model = float(words[4])
        entry["liberty"] = model if entry["liberty"] is None else worst(entry["liberty"], model)
        if re.match(r"-?\d", words[5]):
            flat = float(words[5])
            entry["flat"] = flat if entry["flat"] is None else worst(entry["flat"], flat)
            entry["difference"] = max(entry["difference"], abs(model - flat))
        else:
            entry["note"] = " ".join(words[7:])
    lines = ["worst figure of each port group (ns): Liberty view, flat block, largest difference of one port"]
    for (corner, bus, clock, kind), entry in sorted(groups.items()):
        model = "-" if entry["liberty"] is None else f"{entry['liberty']:.3f}"
        flat = "-" if entry["flat"] is None else f"{entry['flat']:.3f}"
        difference = f"{entry['difference']:.3f}" if entry["flat"] is not None else "-"
        lines.append(f"{corner:16} {bus:14} {clock:8} {kind:6} {entry['count']:3} {model:>8} {flat:>8} {difference:>7}  "
                     f"{entry['note'].split(':')[0]}")
    return lines


def sort_key(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
    parser = argparse.ArgumentParser(description="Read the hand-off views back and hold them to the final layout.")
    parser.add_argument("--views", default=os.path.join(root, "build", "views"))
    parser.add_argument("--def", dest="def_file", default=os.path.join(root, "build", "flow", "final.def"))
    parser.add_argument("--gds", default=None, help="default: the views' own GDS")
    parser.add_argument("--final-gds", default=os.path.join(root, "build", "flow", "final.gds"))
    parser.add_argument("--lef", default=None, help="default: the views' own LEF")
    parser.add_argument("--netlist", default=os.path.join(root, "build", "flow", "final.v"))
    parser.add_argument("--config", default=os.path.join(root, "signoff", f"{DESIGN}.toml"))
    parser.add_argument("--map", default=os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map"))
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--tolerance", type=float, default=0.02, help="largest difference of a Liberty figure from the flat one, ns")
    parser.add_argument("--only", choices=("layout", "timing"), default=None)
    arguments = parser.parse_args()
    arguments.gds = arguments.gds or os.path.join(arguments.views, f"{DESIGN}.gds")
    arguments.lef = arguments.lef or os.path.join(arguments.views, f"{DESIGN}.lef")

    for path in (arguments.def_file, arguments.gds, arguments.lef, arguments.config, arguments.map):
        if not os.path.exists(path):
            print(f"check_views: FAIL, {path} is missing")
            print("check_views: 0 passed, 1 failed")
            sys.exit(1)
    die, def_pins = read_def(arguments.def_file)
    if arguments.only != "timing":
        check_layout(arguments, die, def_pins)
    if arguments.only != "layout":
        check_netlists(arguments)
        related, check_kinds = check_spef_liberty(arguments, def_pins)
        check_timing(arguments, def_pins, related, check_kinds)
    print(f"check_views: {len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
