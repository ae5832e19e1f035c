#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

MODES = ("func", "bist", "shift")
CORNERS = (("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))
RAILS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"release_figures: FAIL, {message}")


class Run:
    def __init__(self, name, folder, search):
        self.name = name
        self.report = self.load(folder)
        self.search = self.load(search) if search else None

    def load(self, folder):
        path = os.path.join(folder, "report.json")
        if not os.path.isfile(path):
            fail(f"run {self.name}: no {path}")
        try:
            with open(path) as handle:
                return json.load(handle) | {"path": path}
        except json.JSONDecodeError as error:
            fail(f"run {self.name}: {path} is not JSON ({error})")

    def check(self, name, report=None):
        report = report or self.report
        found = report.get("checks", {}).get(name)
        if found is None:
            fail(f"run {self.name}: {report['path']} has no check {name}")
        return found

    def applies(self, name):
        return self.check(name)["status"] != "n/a"

    def figure(self, key, report=None):
        report = report or self.report
        value = report.get("figures", {}).get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            fail(f"run {self.name}: {report['path']} has no figure {key}")
        return value

    def item(self, check, name, pattern, report=None):
        report = report or self.report
        for entry in self.check(check, report).get("items", []):
            if entry.get("name") == name:
                match = re.match(pattern, entry.get("text", ""))
                if not match:
                    fail(f"run {self.name}: {check} item {name} not understood: '{entry.get('text')}'")
                return match
        fail(f"run {self.name}: {report['path']} has no item {name} in check {check}")

    def note(self, check, pattern, report=None):
        report = report or self.report
        for text in self.check(check, report).get("notes", []):
            match = re.match(pattern, text)
            if match:
                return match
        fail(f"run {self.name}: {report['path']} has no note of check {check} like '{pattern}'")


def slack(value):
    return f"{value:+.3f}"


def count(value):
    return f"{value:,.0f}"


NUMBER = r"(-?[0-9.]+(?:e[-+]?[0-9]+)?)"
PATH = NUMBER + r" ns \(at least \S+\), (\S+) to (\S+)$"
LIMIT = r"(\d+) pins over; worst (\S+) " + NUMBER + r"(?: (\w+))? \(at most " + NUMBER + r"\)$"
DROP = NUMBER + r" % \(at most " + NUMBER + r"\), " + NUMBER + r" mV at (\S+) \(" + NUMBER + ", " + NUMBER + r"\)$"
WINDOW = r"activity is counted from (\d+) to (\d+) ns"


def rows(run):
    found = []

    def add(label, value):
        found.append((label, value))

    report = run.report
    add("sign-off verdict", f"{report.get('verdict', 'none')} (signoff {report.get('version', '?')}, "
        f"{'release' if report.get('release') else 'not a release'} run)")
    statuses = [check["status"] for check in report.get("checks", {}).values()]
    add("checks", f"{statuses.count('pass')} pass, {statuses.count('fail')} fail, {statuses.count('n/a')} not applicable")
    add("clk period (ns)", f"{run.figure('period_clk_ns'):.2f}")

    # timing by mode and corner
    for check in ("setup", "hold"):
        for mode in MODES:
            values = [slack(run.figure(f"{check}_slack_{mode}_{corner}_ns")) for _, corner in CORNERS]
            add(f"{check} slack, {mode}, slow / typical / fast (ns)", " / ".join(values))
    # The figure of a mode and corner is the worst of its register and port
    # paths, so the path shown is the worse of the two items.
    for check in ("setup", "hold"):
        for mode in MODES:
            for short, corner in CORNERS:
                paths = [run.item("slack", f"{kind}/{mode}/{corner}", PATH) for kind in (check, f"output_{check}")]
                worst = min(paths, key=lambda match: float(match[1]))
                value = run.figure(f"{check}_slack_{mode}_{corner}_ns")
                if abs(float(worst[1]) - value) > 0.001:
                    fail(f"run {run.name}: the worst {check} path of {mode} {corner} ({worst[1]}) is not its figure {value}")
                add(f"worst {check} path, {mode}, {short}", f"{slack(float(worst[1]))} ns, {worst[2]} to {worst[3]}")
    for check, short, corner in (("recovery", "slow", "slow_1p08V_125C"), ("removal", "fast", "fast_1p32V_m40C")):
        match = run.item("slack", f"{check}/func/{corner}", PATH)
        add(f"worst {check} path, func, {short}", f"{slack(float(match[1]))} ns, {match[2]} to {match[3]}")

    # clocks
    for clock in ("clk", "ring_clk"):
        values = [f"{run.figure(f'clock_arrival_{clock}_func_{corner}_ns'):.3f}" for _, corner in CORNERS]
        add(f"{clock} mean arrival (sign-off), func, slow / typical / fast (ns)", " / ".join(values))
    match = run.item("clocks", "slew/func/typ_1p20V_25C", NUMBER + r" ps \(at most " + NUMBER + r"\), (\S+); (\d+) of (\d+) pins over$")
    add("clock pin slew, typical (ps)", f"{run.figure('clock_slew_ps'):.1f} at {match[3]} (limit {match[2]}, {match[4]} of {count(int(match[5]))} over)")
    for short, corner in CORNERS:
        match = run.item("clocks", f"port_skew/func/{corner}/clk", NUMBER + r" ns \(at most " + NUMBER + r"\), (\S+) at")
        add(f"port register skew, clk, func, {short} (ns)", f"{float(match[1]):.3f} at {match[3]} (limit {match[2]})")

    # slew, load and fanout
    for short, corner in CORNERS:
        for kind in ("slew", "capacitance", "fanout"):
            match = run.item("electrical", f"{kind}/func/{corner}", LIMIT)
            unit = f" {match[4]}" if match[4] else ""
            add(f"nearest {kind} limit, func, {short}", f"{match[2]} {match[3]}{unit} of {match[5]}, {match[1]} pins over")

    # power and drop, walk window, then search window where given
    windows = [("walk", report)] + ([("search", run.search)] if run.search else [])
    for window, source in windows:
        match = run.note("power", WINDOW, source)
        bench = [run.figure(f"bench_{window}_{end}_ns") for end in ("start", "end")]
        if [float(match[1]), float(match[2])] != bench:
            fail(f"run {run.name}: {source['path']} counts activity from {match[1]} to {match[2]} ns, "
                 f"and the bench's {window} window is {bench[0]:.0f} to {bench[1]:.0f} ns")
        add(f"power, {window} window (mW)", f"{run.figure('power_mw', source):.1f} (activity {match[1]} to {match[2]} ns)")
        for rail in RAILS:
            drop = run.item("ir", f"drop/{rail}", DROP, source)
            add(f"IR drop, {window} window, {rail}", f"{float(drop[1]):.3f}% ({float(drop[3]):.2f} mV) at {drop[4]} "
                f"({drop[5]}, {drop[6]}), limit {drop[2]}%")
    add("power, walk window, clock / macros (mW)",
        f"{run.figure('clock_power_mw'):.1f} / {run.figure('macro_power_mw'):.1f}")

    # size and area
    add("synthesized cells, logic, registers",
        f"{count(run.figure('synth_cells'))}, {count(run.figure('logic_cells'))}, {count(run.figure('registers'))}")
    match = run.item("size", "cells", r"(\d+) cells \(at most (\d+)\), buffers and ties aside; (\d+) planned$")
    add("size check", f"{count(int(match[1]))} cells, at most {count(int(match[2]))}, {count(int(match[3]))} planned")
    add("placed cells (final layout)", count(run.figure("placed_cells")))
    add("die (um)", f"{run.figure('die_width_um'):,.2f} x {run.figure('die_height_um'):,.2f}, {count(run.figure('die_area_um2'))} um2")
    add("cell area, macro area (um2)", f"{count(run.figure('cell_area_um2'))}, {count(run.figure('macro_area_um2'))}")
    add("utilization, final (%)", f"{run.figure('utilisation_pct'):.1f}")
    add("wire length (um), vias", f"{count(run.figure('wire_length_um'))}, {count(run.figure('vias'))}")
    add("wire capacitance, slow / typical / fast (pF)",
        " / ".join(f"{run.figure(f'wire_capacitance_{corner}_pf'):.1f}" for _, corner in CORNERS))

    # layout checks
    add("router violations, DRC violations",
        f"{count(run.figure('router_violations'))}, {count(run.figure('drc_violations'))}")
    match = run.item("drc", "deck", r"ran (\d+) KLayout rules")
    add("DRC rules run", match[1])
    match = run.item("antenna", "nets", r"(\d+) nets break an antenna rule$")
    add("antenna violations (nets)", match[1])
    opens = run.item("lvs", "opens", r"(\d+) opens$")
    shorts = run.item("lvs", "shorts", r"(\d+) shorts$")
    top = run.item("lvs", f"top/{report.get('top', 'brioude_cal')}", r"compared (\d+) instances, (\d+) nets and (\d+) ports$")
    add("LVS opens, shorts", f"{opens[1]}, {shorts[1]} ({count(int(top[1]))} instances, {count(int(top[2]))} nets, {top[3]} ports compared)")

    # frozen start
    frozen = run.check("frozen")
    if run.applies("frozen"):
        kept = [f"{entry['name']} {entry['text']}" for entry in frozen.get("items", [])]
        if not kept:
            fail(f"run {run.name}: the frozen check has no item")
        add("frozen, kept", "; ".join(kept))
        add("frozen, cells added / removed / resized / moved",
            " / ".join(count(run.figure(f"cells_{kind}")) for kind in ("added", "removed", "resized", "moved")))
        add("frozen, nets routed again", count(run.figure("nets_rerouted")))
    else:
        reason = "not applicable: " + "; ".join(frozen.get("notes", []))
        for label in ("frozen, kept", "frozen, cells added / removed / resized / moved", "frozen, nets routed again"):
            add(label, reason)

    # function
    add("latency (clocks), search (clocks)",
        f"{run.figure('bench_latency_cycles'):.0f}, {count(run.figure('bench_search_cycles'))}")
    add("coverage, lines / branches (%)", f"{run.figure('lines_percent'):.1f} / {run.figure('branches_percent'):.1f}")
    all_mutants = run.item("mutants", "all", r"\S+ % \(at least \S+\), (\d+) of (\d+) caught")
    control = run.item("mutants", "control", r"\S+ % \(at least \S+\), (\d+) of (\d+) caught")
    add("mutants caught, all / control", f"{all_mutants[1]} of {all_mutants[2]} / {control[1]} of {control[2]}")
    add("timed endpoints, exceptions",
        f"{count(run.figure('timed_endpoints'))}, {count(run.figure('exceptions'))}")
    return found


def main():
    parser = argparse.ArgumentParser(description="figures of sign-off runs for the README and the release records")
    parser.add_argument("--run", nargs="+", action="append", required=True, metavar=("NAME", "FOLDER"),
                        help="run name, its sign-off folder, and optionally the folder of its search window run")
    parser.add_argument("--rst", action="store_true", help="rows of an rst list-table, one column per run")
    arguments = parser.parse_args()

    runs = []
    for entry in arguments.run:
        if len(entry) not in (2, 3):
            fail(f"--run takes a name, a folder and an optional search folder, not {' '.join(entry)}")
        runs.append(Run(entry[0], entry[1], entry[2] if len(entry) == 3 else None))
    if len({bool(run.search) for run in runs}) > 1:
        fail("give a search window for every run or for none")

    tables = [rows(run) for run in runs]
    labels = [label for label, _ in tables[0]]
    for run, table in zip(runs, tables):
        if [label for label, _ in table] != labels:
            fail(f"run {run.name} gives other figures than run {runs[0].name}")

    if arguments.rst:
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        print("   * - Figure")
        for run in runs:
            print(f"     - {run.name}")
        for index, label in enumerate(labels):
            print(f"   * - {label}")
            for table in tables:
                print(f"     - {table[index][1]}")
        return
    width = max(len(label) for label in labels)
    for run, table in zip(runs, tables):
        print(f"run {run.name}: {run.report['path']}" + (f", search window {run.search['path']}" if run.search else ""))
        for label, value in table:
            print(f"  {label.ljust(width)}  {value}")


if __name__ == "__main__":
    main()
