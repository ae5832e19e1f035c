#!/usr/bin/env python3
"""Print the figures of a sign-off run that its run record gives.

Reads the run's report.json and its timing reports, and the flow's final
limits report, and prints reStructuredText tables: the worst setup and hold
path of each mode at its worst corner (start, end, slack) and the pins
nearest a slew or load limit at the slow corner. A missing report, a path
without a slack line or a report that none of these parse stops the script.

usage: run_record.py SIGNOFF_DIR FINAL_LIMITS_REPORT
"""
import json
import os
import re
import sys


def fail(message):
    sys.exit(f"run_record: FAIL, {message}")


def paths(report):
    """(start, end, group, slack) of every path in an OpenSTA path report."""
    if not os.path.isfile(report):
        fail(f"no report {report}")
    found = []
    start = end = group = None
    with open(report) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                start = line.split()[1]
            elif line.startswith("Endpoint:"):
                end = line.split()[1]
            elif line.startswith("Path Group:"):
                group = line.split(":", 1)[1].strip()
            elif line.rstrip().endswith(("slack (MET)", "slack (VIOLATED)")):
                if start is None or end is None:
                    fail(f"a slack without its path in {report}")
                found.append((start, end, group, float(line.split()[0])))
                start = end = group = None
    if not found:
        fail(f"no path in {report}")
    return found


def limits(report):
    """(kind, pin, limit, value, slack) of the pins in the flow's limits report."""
    if not os.path.isfile(report):
        fail(f"no report {report}")
    kind = None
    rows = []
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("max slew"):
                kind = "slew (ns)"
            elif line.startswith("max capacitance"):
                kind = "load (pF)"
            elif kind and len(words) >= 5 and words[-1] in ("(MET)", "(VIOLATED)"):
                rows.append((kind, words[0], float(words[1]), float(words[2]), float(words[3])))
    if not rows:
        fail(f"no pin in {report}")
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        fail("usage: run_record.py SIGNOFF_DIR FINAL_LIMITS_REPORT")
    run_dir, limits_report = sys.argv[1:]
    report_file = os.path.join(run_dir, "report.json")
    if not os.path.isfile(report_file):
        fail(f"no {report_file}")
    with open(report_file) as handle:
        report = json.load(handle)
    figures = report["figures"]
    print(f"Sign-off {report['version']}, verdict {report['verdict']}; figures of {report_file}.")
    print()
    timing_dir = os.path.join(run_dir, "timing")
    modes = sorted(os.listdir(timing_dir)) if os.path.isdir(timing_dir) else []
    if not modes:
        fail(f"no modes under {timing_dir}")
    rows = []
    for mode in modes:
        for check, name in (("setup", "setup"), ("hold", "hold")):
            corners = {}
            for corner in sorted(os.listdir(os.path.join(timing_dir, mode))):
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    fail(f"report.json has no {key}")
                corners[corner] = figures[key]
            corner = min(corners, key=corners.get)
            worst = min(paths(os.path.join(timing_dir, mode, corner, f"{name}.rpt")), key=lambda path: path[3])
            if abs(worst[3] - corners[corner]) > 0.0005:
                fail(f"{mode} {corner} {check}: report's worst path {worst[3]} is not the figure {corners[corner]}")
            rows.append((mode, check, corner, worst[0], worst[1], worst[2], f"{worst[3]:+.3f}"))
    print(table(("Mode", "Check", "Worst corner", "Start", "End", "Group", "Slack (ns)"), rows))
    print()
    pins = sorted(limits(limits_report), key=lambda row: row[4] / row[2])[:10]
    print(table(("Pin", "Kind", "Limit", "Value", "Use"),
                [(pin, kind, f"{limit:.3f}", f"{value:.3f}", f"{100 * value / limit:.0f}%")
                 for kind, pin, limit, value, slack in pins]))


if __name__ == "__main__":
    main()
