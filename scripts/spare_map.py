#!/usr/bin/env python3
# Spare-cell map

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import Def, LayoutError

SPARE = re.compile(r"^spare_(\d+|pclk)_(tie|gate|flop)")


def main():
    parser = argparse.ArgumentParser(description="Write the map of spare cells from a routed DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="CSV of the cells that changes took (change,instance,cell,net)")
    args = parser.parse_args()
    used = {}
    try:
        if args.used:
            with open(args.used) as handle:
                for line in handle:
                    fields = line.strip().split(",")
                    if len(fields) < 4:
                        raise LayoutError(f"{args.used}: unparsed line {line.strip()!r}")
                    used[fields[1]] = (fields[0], fields[3])
        layout = Def(args.def_path)
    except (OSError, LayoutError) as error:
        print(f"spare_map: FAIL {error}", flush=True)
        sys.exit(1)

    # List every spare cell with its cluster and place
    rows = []
    for component in layout.components:
        match = SPARE.match(component["name"])
        if not match:
            continue
        if component["place"] is None:
            print(f"spare_map: FAIL {component['name']} is not placed", flush=True)
            sys.exit(1)
        x, y, orient = component["place"]
        change, net = used.pop(component["name"], ("", ""))
        rows.append([component["name"], component["master"], match.group(1), match.group(2),
                     f"{x:.3f}", f"{y:.3f}", orient, change or "free", net])
    if not rows:
        print("spare_map: FAIL no spare cells in the DEF", flush=True)
        sys.exit(1)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "cluster", "kind", "x_um", "y_um", "orient", "used_by", "drives"])
        writer.writerows(rows)
    clusters = len({row[2] for row in rows})
    taken = [row for row in rows if row[7] != "free"]
    print(f"spare_map: {len(rows)} spare cells in {clusters} groups, {len(taken)} used by changes, "
          f"written to {args.out}", flush=True)
    for row in taken:
        print(f"spare_map: {row[0]} ({row[1]}) used by {row[7]}, drives {row[8]}", flush=True)
    # A listed cell that is no spare was rewired in place, which the map notes apart
    for name, (change, net) in sorted(used.items()):
        print(f"spare_map: {name} is not a spare; {change} rewired it ({net})", flush=True)


if __name__ == "__main__":
    main()
