#!/usr/bin/env python3
import argparse
import hashlib
import math
import os
import re
import shutil
import subprocess
import sys
import time

CORNERS = (
    ("slow", "mos_ss", 1.08, 125),
    ("typical", "mos_tt", 1.20, 25),
    ("fast", "mos_ff", 1.32, -40),
)
REFERENCE_CORNER = "typical"
DECAP_CELLS = ("sg13g2_decap_8", "sg13g2_decap_4")
FILL_PREFIX = "sg13g2_fill_"
OUTSIDE = "outside the regions"

FREQUENCIES = (1e6, 1e7, 1e8)
READ_FREQUENCY = 1e7
AC_VOLTS = 1e-3
FLAT_TOLERANCE = 0.03

SPICE_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "k": 1e3, "meg": 1e6, "g": 1e9, "t": 1e12}


def fail(message):
    sys.exit(f"decap_report: FAIL, {message}")


def spice_number(text):
    match = re.fullmatch(r"([-+]?(?:\d+\.?\d*|\.\d+)(?:e[-+]?\d+)?)(meg|[fpnumkgt])?[a-z]*", text.lower())
    if not match:
        raise ValueError(text)
    return float(match.group(1)) * SPICE_SCALE.get(match.group(2), 1.0)


def read_subcircuits(netlist, names):
    cards = []
    with open(netlist) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("+") and cards:
                cards[-1] += " " + line[1:]
            elif line.strip() and not line.lstrip().startswith("*"):
                cards.append(line)

    cells = {}
    name = None
    for card in cards:
        words = card.split()
        keyword = words[0].lower()
        if keyword == ".subckt" and words[1] in names:
            name = words[1]
            cells[name] = {"ports": words[2:], "cards": [card], "devices": []}
            continue
        if name is None:
            continue
        cells[name]["cards"].append(card)
        if keyword == ".ends":
            name = None
            continue
        if keyword[0] not in "xm":
            fail(f"{name} in {netlist} holds a card that is not a MOS device: {card}")
        plain = [word for word in words if "=" not in word]
        parameters = dict(word.lower().split("=", 1) for word in words if "=" in word)
        try:
            device = {
                "name": words[0],
                "model": plain[-1],
                "w": spice_number(parameters["w"]),
                "l": spice_number(parameters["l"]),
                "ng": spice_number(parameters.get("ng", "1")),
                "m": spice_number(parameters.get("m", "1")),
            }
        except (KeyError, ValueError):
            fail(f"cannot read the size of {words[0]} of {name} in {netlist}: {card}")

        # the bias and the report's description hold only for a gate on one
        # rail over drain, source and bulk on the other
        drain, gate, source, bulk = plain[1:5] if len(plain) == 6 else (None,) * 4
        if drain is None or not (drain == source == bulk and {gate, drain} == set(cells[name]["ports"])):
            fail(f"{words[0]} of {name} in {netlist} is not a gate between the two supply ports: {card}")
        cells[name]["devices"].append(device)

    for name in names:
        if name not in cells:
            fail(f"{netlist} holds no subcircuit {name}")
        if sorted(port.upper() for port in cells[name]["ports"]) != ["VDD", "VSS"]:
            fail(f"{name} in {netlist} has ports {' '.join(cells[name]['ports'])}, not VDD and VSS")
        if not cells[name]["devices"]:
            fail(f"{name} in {netlist} holds no device")
    return cells


# the kit's MOS subcircuits take w as the width of all fingers together and
# divide it by ng themselves, so ng must not multiply the area again
def gate_area(cell):
    return sum(device["w"] * device["l"] * device["m"] for device in cell["devices"]) * 1e12


def write_deck(path, corner, library, cells):
    name, section, volts, celsius = corner
    lines = [f"decoupling cells at the {name} corner", f".lib {library} {section}", ""]
    for cell in cells.values():
        lines.extend(cell["cards"])
        lines.append("")
    lines.append(f".temp {celsius}")

    control = [".control", "op"]
    for index, (cell_name, cell) in enumerate(cells.items()):
        nodes = ["supply_" + str(index) if port.upper() == "VDD" else "0" for port in cell["ports"]]
        lines.append(f"vcell{index} supply_{index} 0 dc {volts} ac {AC_VOLTS}")
        lines.append(f"xcell{index} {' '.join(nodes)} {cell_name}")
        control.append(f'echo "result dc {cell_name} $&i(vcell{index})"')
    # ngspice gives a source's current into its plus node, so the current
    # that charges the cell reads negative
    for frequency in FREQUENCIES:
        control.append(f"ac lin 1 {frequency:g} {frequency:g}")
        for index, cell_name in enumerate(cells):
            control.append(f"let cap{index} = -imag(i(vcell{index})) / (2 * pi * {frequency:g} * {AC_VOLTS:g})")
            control.append(f'echo "result ac {cell_name} {frequency:g} $&cap{index}"')
    control.extend([".endc", ".end"])

    with open(path, "w") as stream:
        stream.write("\n".join(lines + control) + "\n")


def run_ngspice(arguments, work, environment, timeout):
    try:
        done = subprocess.run(["ngspice", *arguments], cwd=work, env=environment, stdin=subprocess.DEVNULL,
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        fail("ngspice is not on the search path")
    except subprocess.TimeoutExpired:
        fail(f"ngspice ran past {timeout} s in {work}")
    return done


def simulate(arguments, cells):
    tech = os.path.join(arguments.pdk_root, "ihp-sg13g2", "libs.tech", "ngspice")
    library = os.path.join(tech, "models", "cornerMOSlv.lib")
    if not os.path.isfile(library):
        fail(f"{library} is missing")
    with open(library) as stream:
        sections = set(re.findall(r"^\s*\.lib\s+(\S+)", stream.read(), re.M | re.I))
    for corner in CORNERS:
        if corner[1] not in sections:
            fail(f"{library} has no section {corner[1]}")

    # ngspice loads the kit's OSDI models from a .spiceinit in the folder it
    # runs in, which names them by PDK_ROOT and PDK
    os.makedirs(arguments.work, exist_ok=True)
    shutil.copyfile(os.path.join(tech, ".spiceinit"), os.path.join(arguments.work, ".spiceinit"))
    environment = dict(os.environ, PDK_ROOT=arguments.pdk_root, PDK="ihp-sg13g2")

    answer = run_ngspice(["--version"], arguments.work, environment, 30)
    match = re.search(r"ngspice-(\S+)", answer.stdout)
    if answer.returncode != 0 or not match:
        fail("cannot read the version of ngspice")
    version = "ngspice-" + match.group(1)
    results = {}

    for corner in CORNERS:
        name = corner[0]
        deck = os.path.join(arguments.work, f"decap_{name}.cir")
        log = os.path.join(arguments.work, f"decap_{name}.log")
        write_deck(deck, corner, library, cells)
        done = run_ngspice(["-b", os.path.basename(deck)], arguments.work, environment, 120)
        with open(log, "w") as stream:
            stream.write(done.stdout)
        errors = [line.strip() for line in done.stdout.splitlines() if re.match(r"\s*(error|fatal)", line, re.I)]
        if done.returncode != 0 or errors:
            fail(f"ngspice failed on {deck}: {errors[0] if errors else 'exit code ' + str(done.returncode)} (log {log})")

        found = {}
        for line in done.stdout.splitlines():
            words = line.split()
            if not words or words[0] != "result":
                continue
            try:
                value = float(words[-1])
            except ValueError:
                fail(f"cannot read a figure of {deck}: {line.strip()} (log {log})")
            found[tuple(words[1:-1])] = value
        for cell_name in cells:
            dc_key = ("dc", cell_name)
            if dc_key not in found:
                fail(f"no DC current of {cell_name} in the output of {deck} (log {log})")
            capacitances = {}
            for frequency in FREQUENCIES:
                key = ("ac", cell_name, f"{frequency:g}")
                value = found.get(key)
                if value is None or not math.isfinite(value) or value <= 0:
                    fail(f"no positive capacitance of {cell_name} at {frequency:g} Hz in the output of {deck} (log {log})")
                capacitances[frequency] = value
            reference = capacitances[READ_FREQUENCY]
            spread = max(abs(value / reference - 1) for value in capacitances.values())
            if spread > FLAT_TOLERANCE:
                fail(f"the capacitance of {cell_name} at the {name} corner moves by {spread * 100:.1f}% between "
                     f"{FREQUENCIES[0]:g} and {FREQUENCIES[-1]:g} Hz, more than {FLAT_TOLERANCE * 100:.0f}%")
            results[(name, cell_name)] = {"farads": reference, "spread": spread, "leakage": -found[dc_key],
                                          "by_frequency": capacitances}
    return version, results


def cell_sizes(lef_file, masters):
    sizes = {}
    name = None
    with open(lef_file) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1] if words[1] in masters else None
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                name = None
    for master in masters:
        if master not in sizes:
            fail(f"{lef_file} gives no size of {master}")
    return sizes


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_layout(def_file):
    regions = {}
    order = []
    counts = {}
    declared = None
    listed = 0
    section = None
    statement = ""
    ended = False

    def tally(region, kind):
        counts.setdefault(region, {"sg13g2_decap_8": 0, "sg13g2_decap_4": 0, "fill": 0})[kind] += 1

    def region_of(x, y):
        for name in order:
            for left, bottom, right, top in regions[name]:
                if left <= x < right and bottom <= y < top:
                    return name
        return OUTSIDE

    with open(def_file) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                words = text.split()
                if not words:
                    continue
                if words[0] == "REGIONS":
                    section = "REGIONS"
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                    declared = int(words[1])
                continue

            if text == f"END {section}":
                if section == "COMPONENTS":
                    ended = True
                    break
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if not words or words[0] != "-":
                continue

            if section == "REGIONS":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words))
                if not points or len(points) % 2:
                    fail(f"cannot read region {words[1]} at line {number} of {def_file}")
                boxes = []
                for first, second in zip(points[0::2], points[1::2]):
                    (x1, y1), (x2, y2) = ((int(x), int(y)) for x, y in (first, second))
                    boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                regions[words[1]] = boxes
                order.append(words[1])
                continue

            listed += 1
            master = words[2]
            if master in DECAP_CELLS:
                kind = master
            elif master.startswith(FILL_PREFIX):
                kind = "fill"
            else:
                continue
            place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
            try:
                x, y = int(words[place + 2]), int(words[place + 3])
            except (TypeError, ValueError, IndexError):
                fail(f"{words[1]} ({master}) has no placement at line {number} of {def_file}")
            tally(region_of(x, y), kind)

    if declared is None:
        fail(f"{def_file} has no COMPONENTS section")
    if not ended:
        fail(f"{def_file} ends inside its COMPONENTS section, after {listed} of {declared} components")
    if listed != declared:
        fail(f"{def_file} lists {listed} components, but its COMPONENTS section declares {declared}")
    return order, counts


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default=os.path.join(root, "build", "flow", "final.def"))
    parser.add_argument("--work", default=os.path.join(root, "build", "decap"))
    parser.add_argument("--pdk-root", default=pdk_root)
    parser.add_argument("--power-mw", type=float, required=True)
    parser.add_argument("--power-source", help="where the power figure comes from, for the fragment")
    parser.add_argument("--vdd", type=float, default=1.2)
    # a speed grade's clock (FLOW_GRADE, in MHz), or the 120 MHz grade's
    parser.add_argument("--clock-mhz", type=float, default=float(os.environ.get("FLOW_GRADE") or 120.0))
    parser.add_argument("--rst", help="write the note's fragment to this file")
    arguments = parser.parse_args()
    started = time.monotonic()

    stdcell = os.path.join(arguments.pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
    netlist = os.path.join(stdcell, "spice", "sg13g2_stdcell.spice")
    cell_lef = os.path.join(stdcell, "lef", "sg13g2_stdcell.lef")
    for path in (arguments.def_file, netlist, cell_lef):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if min(arguments.power_mw, arguments.vdd, arguments.clock_mhz) <= 0:
        fail("the power, supply and clock must be positive")

    # cells, simulated
    cells = read_subcircuits(netlist, DECAP_CELLS)
    version, results = simulate(arguments, cells)
    print(f"decap_report: {version}, the kit's cell netlist {netlist}, decks and logs in {arguments.work}")
    for name, section, volts, celsius in CORNERS:
        print(f"decap_report: corner {name}: {section}, {volts:.2f} V, {celsius} C")
    for cell_name, cell in cells.items():
        area = gate_area(cell)
        devices = ", ".join(f"{device['name']} {device['model']} w {device['w'] * 1e6:.3f} l {device['l'] * 1e6:.3f} "
                            f"ng {device['ng']:g} m {device['m']:g}" for device in cell["devices"])
        print(f"decap_report: {cell_name} gate area {area:.3f} um2 ({devices})")
        for name, *_ in CORNERS:
            result = results[(name, cell_name)]
            by_frequency = ", ".join(f"{frequency / 1e6:g} MHz {value * 1e15:.3f}"
                                     for frequency, value in result["by_frequency"].items())
            print(f"decap_report: {cell_name} {name:8s} {result['farads'] * 1e15:7.3f} fF, "
                  f"{result['farads'] * 1e15 / area:6.3f} fF/um2 of gate, DC current {result['leakage'] * 1e9:.3f} nA "
                  f"(fF by frequency: {by_frequency}, within {result['spread'] * 100:.2f}%)")

    # cells, counted
    sizes = cell_sizes(cell_lef, DECAP_CELLS)
    digest = file_digest(arguments.def_file)[:12]
    order, counts = read_layout(arguments.def_file)
    rows = []
    totals = {"sg13g2_decap_8": 0, "sg13g2_decap_4": 0, "fill": 0, "area": 0.0,
              **{corner[0]: 0.0 for corner in CORNERS}}
    for name in order + [OUTSIDE]:
        count = counts.get(name, {"sg13g2_decap_8": 0, "sg13g2_decap_4": 0, "fill": 0})
        row = dict(count, area=sum(count[cell] * sizes[cell][0] * sizes[cell][1] for cell in DECAP_CELLS))
        for corner in CORNERS:
            row[corner[0]] = sum(count[cell] * results[(corner[0], cell)]["farads"] for cell in DECAP_CELLS)
        for key in totals:
            totals[key] += row[key]
        rows.append((name, row))
    if totals["sg13g2_decap_8"] + totals["sg13g2_decap_4"] == 0:
        fail(f"{arguments.def_file} holds no {' or '.join(DECAP_CELLS)} cell")
    rows.append(("total", totals))

    print(f"decap_report: layout {arguments.def_file} (SHA-256 {digest}), {len(order)} regions, "
          f"a cell counts in the region whose box holds its origin")
    for name, row in rows:
        capacitances = ", ".join(f"{corner[0]} {row[corner[0]] * 1e9:.3f}" for corner in CORNERS)
        print(f"decap_report: {name:20s} decap_8 {row['sg13g2_decap_8']:7d}  decap_4 {row['sg13g2_decap_4']:7d}  "
              f"fill {row['fill']:6d}  area {row['area']:11.1f} um2  nF: {capacitances}")

    # charge per clock
    power = arguments.power_mw * 1e-3
    frequency = arguments.clock_mhz * 1e6
    charge = power / (arguments.vdd * frequency)
    switched = power / (arguments.vdd ** 2 * frequency)
    decap = totals[REFERENCE_CORNER]
    droop = charge / decap
    print(f"decap_report: {arguments.power_mw:g} mW at {arguments.vdd:g} V and {arguments.clock_mhz:g} MHz"
          + (f" ({arguments.power_source})" if arguments.power_source else ""))
    print(f"decap_report: charge per clock Q = P / (V f) = {charge * 1e9:.4f} nC")
    print(f"decap_report: switched capacitance C_sw = P / (V^2 f) = {switched * 1e9:.4f} nF")
    print(f"decap_report: decap capacitance ({REFERENCE_CORNER}) {decap * 1e9:.3f} nF, {decap / switched:.2f} times C_sw")
    print(f"decap_report: droop if the decap cells alone supplied one clock's charge: {droop * 1e3:.1f} mV, "
          f"{droop / arguments.vdd * 100:.2f}% of VDD")
    print("decap_report: these charge figures are a bound from charge balance, not a transient simulation")

    if arguments.rst:
        corner_rows = [[name, section, f"{volts:.2f}", str(celsius)] for name, section, volts, celsius in CORNERS]
        cell_rows = []
        for cell_name, cell in cells.items():
            area = gate_area(cell)
            typical = results[(REFERENCE_CORNER, cell_name)]["farads"]
            cell_rows.append([cell_name, f"{area:.3f}"]
                             + [f"{results[(corner[0], cell_name)]['farads'] * 1e15:.2f}" for corner in CORNERS]
                             + [f"{typical * 1e15 / area:.2f}"])
        spread = max(result["spread"] for result in results.values())
        region_rows = [[name, str(row["sg13g2_decap_8"]), str(row["sg13g2_decap_4"]), str(row["fill"]),
                        f"{row['area']:.0f}"] + [f"{row[corner[0]] * 1e9:.3f}" for corner in CORNERS]
                       for name, row in rows]
        source = f" ({arguments.power_source})" if arguments.power_source else ""
        charge_rows = [
            ["Charge per clock, P / (V f)", f"{charge * 1e9:.3f} nC"],
            ["Switched capacitance, P / (V² f)", f"{switched * 1e9:.3f} nF"],
            [f"Decoupling capacitance ({REFERENCE_CORNER})", f"{decap * 1e9:.3f} nF"],
            ["Decoupling over switched capacitance", f"{decap / switched:.2f}"],
            ["Droop if the cells alone supplied one clock's charge",
             f"{droop * 1e3:.1f} mV ({droop / arguments.vdd * 100:.2f}% of VDD)"],
        ]

        lines = ["Decoupling cells", "----------------", ""]
        lines.append(
            f"The decoupling cells {DECAP_CELLS[0]} and {DECAP_CELLS[1]} stand in free sites of the core. "
            "Each holds an n-MOS device with its gate on VDD and its drain, source and bulk on VSS, and a p-MOS "
            "device the other way round, so both channels are inverted across the supply. "
            f"The capacitance between VDD and VSS comes from an AC analysis in {version} of the kit's cell "
            "netlists with the kit's MOS models, biased at the corner's supply and temperature, as the imaginary "
            f"part of the supply current at {READ_FREQUENCY / 1e6:g} MHz. "
            f"It agrees with the figures at {FREQUENCIES[0] / 1e6:g} MHz and {FREQUENCIES[-1] / 1e6:g} MHz within "
            f"{max(spread * 100, 0.01):.2f}%. This is the small-signal capacitance at full bias, and it leaves out the "
            "n-well junction, the other cells' own capacitance and the grid's.")
        lines.append("")
        lines.extend(list_table(["Corner", "MOS models", "Supply (V)", "Temperature (C)"], corner_rows))
        lines.append("")
        lines.extend(list_table(["Cell", "Gate area (um²)"] + [f"{corner[0].capitalize()} (fF)" for corner in CORNERS]
                                + [f"{REFERENCE_CORNER.capitalize()} per gate area (fF/um²)"], cell_rows))
        lines.append("")
        lines.append(
            f"The cells are counted on the layout {arguments.def_file} (SHA-256 {digest}). A cell belongs to the "
            "placement region whose box holds its origin, and fill cells are listed for comparison.")
        lines.append("")
        lines.extend(list_table(["Region", DECAP_CELLS[0], DECAP_CELLS[1], "Fill cells", "Cell area (um²)"]
                                + [f"{corner[0].capitalize()} (nF)" for corner in CORNERS], region_rows))
        lines.append("")
        lines.append(
            f"At {arguments.power_mw:g} mW{source}, {arguments.vdd:g} V and {arguments.clock_mhz:g} MHz, the block "
            "switches the charge below in every clock. The droop is a bound from charge balance, not a transient "
            "simulation, because the grid and its taps resupply the rails within the clock.")
        lines.append("")
        lines.extend(list_table(["Figure", "Value"], charge_rows))
        lines.append("")
        lines.append("The figures are written by scripts/decap_report.py.")
        with open(arguments.rst, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print(f"decap_report: wrote {arguments.rst}")

    print(f"decap_report: done in {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    main()
