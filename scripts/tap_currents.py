#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
import textwrap
import tomllib

from em_check import EM_SHARE, WORKLOAD_SCALE, run_figures

TAP_UM = 10.0
VIA_LAYER = "TopVia2"
TOLERANCE_UM = 0.005
# the taps must add up to the window's power over the supply within this share
BALANCE = 0.01
# a resistor inside a tap's square carries no more than this when the square is one source
STILL_A = 1e-6
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def fail(message):
    sys.exit(f"tap_currents: FAIL, {message}")


def read_sources(config):
    if not os.path.exists(config):
        fail(f"{config} is missing")
    with open(config, "rb") as stream:
        try:
            sources = tomllib.load(stream).get("power", {}).get("sources", {})
        except tomllib.TOMLDecodeError as error:
            fail(f"cannot read {config}: {error}")
    if not sources:
        fail(f"{config} has no [power] sources")
    taps = {}
    for net, points in sources.items():
        try:
            taps[net] = [(str(layer), float(x), float(y)) for layer, x, y in points]
        except (TypeError, ValueError):
            fail(f"{config} has a {net} source that is not [layer, x, y]")
        if not taps[net]:
            fail(f"{config} lists no {net} source")
    return taps


def tap_names(points):
    """South and north west, middle and east for two lines of three taps, else numbers."""
    lines = sorted({y for _, _, y in points})
    if len(lines) != 2 or len(points) != 6:
        return [str(number) for number in range(1, len(points) + 1)]
    names = []
    for _, x, y in points:
        row = sorted(other for _, other, line in points if line == y)
        if len(row) != 3:
            return [str(number) for number in range(1, len(points) + 1)]
        names.append(("south", "north")[lines.index(y)] + " " + ("west", "middle", "east")[row.index(x)])
    return names


def cut_layer(lef_file, name):
    if not os.path.exists(lef_file):
        fail(f"{lef_file} is missing")
    with open(lef_file) as stream:
        text = stream.read()
    block = re.search(rf"^\s*LAYER\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not block:
        fail(f"{lef_file} has no layer {name}")
    fields = {}
    for statement in block.group(1).split(";"):
        words = statement.split("#")[0].split()
        if words:
            fields.setdefault(words[0], []).append(words[1:])
    try:
        layer = {"type": fields["TYPE"][0][0], "width": float(fields["WIDTH"][0][0]),
                 "spacing": float(fields["SPACING"][0][0]),
                 "enclosure": max([float(value) for words in fields.get("ENCLOSURE", []) for value in words[1:]],
                                  default=0.0)}
        limit = fields["DCCURRENTDENSITY"][0]
        if limit[0] != "AVERAGE":
            raise ValueError
        layer["dc_limit_ma"] = float(limit[1])
    except (KeyError, IndexError, ValueError):
        fail(f"{lef_file} does not give {name} a type, width, spacing and average DC limit")
    if layer["type"] != "CUT":
        fail(f"{name} in {lef_file} is not a cut layer")
    return layer


def read_log(path, net):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        text = stream.read()
    found = {}
    for key in ("Net", "Total power", "Supply voltage"):
        match = re.search(rf"^{key}\s*:\s*(\S+)", text, re.M)
        if not match:
            fail(f"{path} has no line '{key}'")
        found[key] = match.group(1)
    if found["Net"] != net:
        fail(f"{path} is the analysis of {found['Net']}, not {net}")
    try:
        return float(found["Total power"]), float(found["Supply voltage"])
    except ValueError:
        fail(f"cannot read the power or supply of {path}")


# The analysis holds every node inside a source's square at the supply, so a
# tap's current is what crosses the square's edge. The listing gives
# magnitudes only, which add because every node outside lies below the supply
# (above ground for VSS) and each crossing current flows outward.
def read_taps(path, net, points, tap_um):
    half = tap_um / 2 + TOLERANCE_UM

    def square(layer, x, y):
        for index, (tap_layer, tap_x, tap_y) in enumerate(points):
            if layer == tap_layer and abs(x - tap_x) <= half and abs(y - tap_y) <= half:
                return index
        return None

    if not os.path.exists(path):
        fail(f"{path} is missing")
    layers = {layer for layer, _, _ in points}
    currents = [0.0] * len(points)
    nodes = [set() for _ in points]
    inside = [0.0] * len(points)
    with open(path) as stream:
        reader = csv.reader(stream)
        if next(reader, None) != CURRENT_HEADER:
            fail(f"{path} has no resistor current table")
        rows = 0
        for row in reader:
            try:
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                amperes = float(row[6])
            except (IndexError, ValueError):
                fail(f"cannot read line {reader.line_num} of {path}")
            if len(row) != 7 or amperes < 0:
                fail(f"line {reader.line_num} of {path} is not a single resistor's current")
            rows += 1
            if first[0] not in layers and second[0] not in layers:
                continue
            ends = (square(*first), square(*second))
            for end, node in zip(ends, (first, second)):
                if end is not None:
                    nodes[end].add(node)
            if ends[0] is not None and ends[1] is not None:
                if ends[0] != ends[1]:
                    fail(f"line {reader.line_num} of {path} joins two taps of {net}")
                inside[ends[0]] = max(inside[ends[0]], amperes)
            elif ends[0] is not None or ends[1] is not None:
                currents[ends[0] if ends[0] is not None else ends[1]] += amperes
    if rows == 0:
        fail(f"{path} holds no resistor")
    return currents, nodes, inside


def read_window(name, folder, taps, tap_um):
    power_mw = run_figures(folder)["power_mw"]
    volts = {}
    results = {}
    for net, points in taps.items():
        logged_w, volts[net] = read_log(os.path.join(folder, "ir", f"{net}.log"), net)
        if abs(logged_w * 1e3 - power_mw) > BALANCE * power_mw:
            fail(f"the {net} analysis of {folder} reads {logged_w * 1e3:.1f} mW, its report {power_mw:.1f} mW")
        results[net] = read_taps(os.path.join(folder, "ir", f"{net}.current.csv"), net, points, tap_um)
    supply = max(volts.values())
    if supply <= 0:
        fail(f"no analysis of {folder} names a supply above 0 V")
    drawn = power_mw * 1e-3 / supply
    names = {net: tap_names(points) for net, points in taps.items()}
    balance = {}
    for net, (currents, nodes, inside) in results.items():
        for index, point in enumerate(taps[net]):
            label = f"{net} tap {names[net][index]} at ({point[1]:.2f}, {point[2]:.2f})"
            if not nodes[index]:
                fail(f"{name} window: no node of the listing lies in the {tap_um:g} um square of {label}")
            if inside[index] > STILL_A:
                fail(f"{name} window: {inside[index] * 1e3:.3f} mA flows inside the square of {label}, "
                     f"so the square is not one source")
            if currents[index] <= 0:
                fail(f"{name} window: nothing leaves the square of {label}")
        total = sum(currents)
        balance[net] = total / drawn - 1
        print(f"tap_currents: {name} window, {net}: the taps give {total * 1e3:.3f} mA, the power over the supply "
              f"{drawn * 1e3:.3f} mA ({(total / drawn - 1) * 100:+.3f}%)")
        if abs(total - drawn) > BALANCE * drawn:
            fail(f"{name} window: the {net} taps give {total * 1e3:.3f} mA, not the {drawn * 1e3:.3f} mA "
                 f"that {power_mw:.1f} mW draws at {supply:g} V")
    return {"power_mw": power_mw, "volts": supply, "balance": balance,
            "currents": {net: result[0] for net, result in results.items()}, "names": names}


def cuts_in_square(side, layer):
    across = math.floor((side - 2 * layer["enclosure"] + layer["spacing"]) / (layer["width"] + layer["spacing"]) + 1e-9)
    return max(across, 0) ** 2


def write_table(windows, taps, layer, tap_um, run, release):
    allowed_ma = EM_SHARE * layer["dc_limit_ma"]
    fit = cuts_in_square(tap_um, layer)
    peak = max(windows, key=lambda name: windows[name]["power_mw"])
    governing = {max(windows, key=lambda name: windows[name]["currents"][net][index])
                 for net, points in taps.items() for index in range(len(points))}
    spread = max(abs(window["balance"][net]) for window in windows.values() for net in taps)
    shown = " and ".join(f"the {name} window ({window['power_mw']:.1f} mW)" for name, window in windows.items())
    source = f"run {run}" if run else "the sign-off run"
    lines = [
        f"The currents below are written by ``make tap-currents`` (``scripts/tap_currents.py``) from the static drop "
        f"analyses of {source}{' (release ' + release + ')' if release else ''} in {shown}. The analysis holds "
        f"each tap's {tap_um:g} um square on TopMetal1 at the supply, and a tap's current is the current that leaves "
        f"the square. The taps of a rail add up to within {spread * 100:.2f}% of the window's power over the "
        f"supply."]
    if len(windows) > 1:
        lines[-1] += (" Each tap takes the larger current of the windows, which is the "
                      + (f"{peak} window's (the peak) at every tap." if governing == {peak}
                         else f"{' or '.join(sorted(governing))} window's, as the table gives."))
    lines[-1] += (f" Its TopVia2 cuts may each carry {EM_SHARE * 100:.0f}% of the technology LEF's DC limit of "
                  f"{layer['dc_limit_ma']:g} mA per cut, {allowed_ma:g} mA, at {WORKLOAD_SCALE:g} times the "
                  f"current, and the square holds {fit} cuts of {layer['width']:g} um at the LEF's spacing of "
                  f"{layer['spacing']:g} um and enclosure of {layer['enclosure']:g} um.")
    lines = textwrap.wrap(lines[0], width=78, break_on_hyphens=False) + [""]
    over = []
    for net, points in taps.items():
        names = next(iter(windows.values()))["names"][net]
        rail = {name: sum(window["currents"][net]) for name, window in windows.items()}
        lines += [f".. list-table:: {net}, {' and '.join(f'{rail[name] * 1e3:.1f} mA in the {name} window' for name in rail)}",
                  "   :header-rows: 1", "   :widths: 20 22 14 14 16 14", "",
                  "   * - Tap", "     - Centre (um)", "     - Window", "     - Current (mA)",
                  f"     - At {WORKLOAD_SCALE:g} times (mA)", "     - TopVia2 cuts"]
        for index, (_, x, y) in enumerate(points):
            window = max(windows, key=lambda name: windows[name]["currents"][net][index])
            amperes = windows[window]["currents"][net][index]
            scaled_ma = WORKLOAD_SCALE * amperes * 1e3
            needed = math.ceil(scaled_ma / allowed_ma - 1e-9)
            if needed > fit:
                over.append(f"{net} tap {names[index]} needs {needed} TopVia2 cuts, its square holds {fit}")
            print(f"tap_currents: {net} {names[index]:13s} ({x:.2f}, {y:.2f}) {window:6s} {amperes * 1e3:7.3f} mA, "
                  f"{scaled_ma:7.3f} mA at {WORKLOAD_SCALE:g} times, {needed} of {fit} cuts")
            lines += [f"   * - {names[index]}", f"     - ({x:,.2f}, {y:,.2f})", f"     - {window}",
                      f"     - {amperes * 1e3:.2f}", f"     - {scaled_ma:.2f}", f"     - {needed}"]
        lines.append("")
    return lines, over


def replace_block(doc, label, lines):
    start = f".. tap currents {label}, written by make tap-currents"
    end = f".. end of tap currents {label}"
    if not os.path.exists(doc):
        fail(f"{doc} is missing")
    with open(doc) as stream:
        text = stream.read().split("\n")
    if text.count(start) != 1 or text.count(end) != 1 or text.index(start) > text.index(end):
        fail(f"{doc} does not hold the lines '{start}' and '{end}' once each, in that order")
    text = text[:text.index(start) + 1] + [""] + lines + text[text.index(end):]
    with open(doc, "w") as stream:
        stream.write("\n".join(text))


def main(argv=None):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Current into each supply tap and the TopVia2 cuts it needs.")
    parser.add_argument("--config", default=os.path.join(root, "signoff", "brioude_cal.toml"))
    parser.add_argument("--window", action="append", metavar="NAME=FOLDER",
                        help="a workload window and the sign-off folder of its power and drop analysis; "
                             "default walk=build/signoff/brioude_cal and search=build/signoff/search")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms",
                                                      "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--tap-um", type=float, default=TAP_UM, help="side of a tap's square, the strap's width")
    parser.add_argument("--run", help="name of the sign-off run, for the table's text")
    parser.add_argument("--release", help="the release, for the table's text and its place in --doc")
    parser.add_argument("--doc", help="document whose block for --release the table replaces")
    arguments = parser.parse_args(argv)
    if arguments.doc and not arguments.release:
        fail("--doc needs --release")

    windows = {}
    for item in arguments.window or ["walk=build/signoff/brioude_cal", "search=build/signoff/search"]:
        if "=" not in item:
            fail(f"--window {item} is not NAME=FOLDER")
        name, folder = item.split("=", 1)
        windows[name] = folder if os.path.isabs(folder) else os.path.join(root, folder)
    taps = read_sources(arguments.config)
    layer = cut_layer(arguments.lef, VIA_LAYER)
    results = {name: read_window(name, folder, taps, arguments.tap_um) for name, folder in windows.items()}
    lines, over = write_table(results, taps, layer, arguments.tap_um, arguments.run, arguments.release)
    if arguments.doc:
        replace_block(arguments.doc, arguments.release, lines)
        print(f"tap_currents: wrote the table of release {arguments.release} into {arguments.doc}")
    else:
        print("\n".join(lines))
    for line in over:
        print(f"tap_currents: FAIL, {line}")
    if over:
        sys.exit(1)
    print("tap_currents: pass")


if __name__ == "__main__":
    main()
