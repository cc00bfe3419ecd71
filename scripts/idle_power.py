#!/usr/bin/env python3
# Idle standard-cell power against full load

import argparse
import re
import sys
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class ReportError(Exception):
    pass


def say(text):
    print(f"idle-power: {text}", flush=True)


# Read the figures of one power report
def read_report(path):
    text = Path(path).read_text()
    groups = {}
    for line in text.splitlines():
        words = line.split()
        if words and words[0] in GROUPS and len(words) >= 5:
            try:
                groups[words[0]] = [float(value) for value in words[1:5]]
            except ValueError:
                raise ReportError(f"{path}: cannot read '{line.strip()}'") from None
    missing = [name for name in GROUPS if name not in groups]
    if missing:
        raise ReportError(f"{path}: the power table lacks {', '.join(missing)}")
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not unannotated:
        raise ReportError(f"{path}: no activity annotation summary")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    notes = [line[len("power: "):] for line in text.splitlines() if line.startswith("power: ")]
    if len(notes) < 2:
        raise ReportError(f"{path}: the parasitics or clock line is missing")
    # A routed layout's power counts the wires: every driver must have its net's parasitics
    # (drivers of nets that the layout leaves without wires have none to read, and do not count)
    parasitics = re.search(r"^parasitics unannotated\s+(\d+) missing\s+(\d+)$", text, re.M)
    if not parasitics:
        raise ReportError(f"{path}: no parasitic annotation count")
    missing = int(parasitics.group(2))
    if not any("estimate" in note for note in notes) and missing > 0:
        raise ReportError(f"{path}: {missing} drivers of routed nets have no parasitics, so their wires are "
                          "left out")
    return {
        "cells": groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3],
        "clock": groups["Clock"][3],
        "macro": groups["Macro"][3],
        "share": int(annotated.group(1)) / pins if pins else 0.0,
        "notes": notes,
    }


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against full load")
    parser.add_argument("--full", required=True, help="power report of the workload run")
    parser.add_argument("--idle", required=True, help="power report of the parked run")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share, in percent")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="smallest share of pins with activity")
    args = parser.parse_args()
    try:
        full = read_report(args.full)
        idle = read_report(args.idle)
    except (OSError, ReportError) as error:
        say(f"FAIL {error}")
        sys.exit(1)

    problems = []
    for name, report in (("workload", full), ("parked", idle)):
        say(f"{name}: standard cells {report['cells'] * 1e3:.3f} mW (clock network {report['clock'] * 1e3:.3f} mW), "
            f"macros {report['macro'] * 1e3:.3f} mW left out, {report['share'] * 100:.1f}% of pins with activity")
        if report["share"] * 100 < args.min_annotated:
            problems.append(f"{name}: only {report['share'] * 100:.1f}% of pins have activity")
    for note in full["notes"]:
        say(note)
    if full["cells"] <= 0:
        problems.append("the workload shows no standard-cell power")
        ratio = float("inf")
    else:
        ratio = 100 * idle["cells"] / full["cells"]
    estimate = any("estimate" in note for note in full["notes"] + idle["notes"])
    say(f"idle standard-cell power is {ratio:.1f}% of full load (limit {args.limit:g}%)"
        + (", an estimate" if estimate else ""))
    if ratio > args.limit:
        problems.append(f"idle power {ratio:.1f}% of full load, over {args.limit:g}%")
    for problem in problems:
        say(f"FAIL {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
