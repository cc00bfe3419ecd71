#!/usr/bin/env python3
# B0 design description

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description="write B0's design.json from A0's, with rtl/ and tb/ moved to the B0 tree")
parser.add_argument("--design", required=True, help="A0's design.json")
parser.add_argument("--sources", required=True, help="folder that holds B0's rtl/ and tb/")
parser.add_argument("--run", action="append", default=[], help="plusargs of a run that only B0's bench has")
parser.add_argument("--drop", action="append", default=[], help="plusargs of an A0 run that B0's list leaves out")
parser.add_argument("--clock", action="append", default=[], help="PORT=NS: a clock period of a faster grade")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def moved(value):
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, str) and value.startswith(("rtl/", "tb/")):
        return f"{args.sources}/{value}"
    return value


with open(args.design) as file:
    design = moved(json.load(file))

# Check that every moved file is there
paths = design["files"] + design["bench"]["files"] + [design["model"]]
missing = [path for path in paths if not os.path.isfile(path)]
if missing:
    sys.exit(f"b0_design: missing in the B0 tree: {' '.join(missing)}")

# Swap runs, since the sign-off command takes twelve at most
for run in args.drop:
    if run not in design["bench"]["plusargs"]:
        sys.exit(f"b0_design: run {run} is not in {args.design}")
    design["bench"]["plusargs"].remove(run)
for run in args.run:
    if run in design["bench"]["plusargs"]:
        sys.exit(f"b0_design: run {run} is listed twice")
    design["bench"]["plusargs"].append(run)

# Set the periods of a faster grade
for setting in args.clock:
    port, _, period = setting.partition("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1 or not period:
        sys.exit(f"b0_design: --clock {setting} names no single clock of {args.design}")
    clocks[0]["period_ns"] = float(period)
    clocks[0]["target_ns"] = float(period)

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"b0_design: {args.out}, {len(paths)} source files under {args.sources}, "
      f"{len(design['bench']['plusargs'])} runs")
