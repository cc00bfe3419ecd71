#!/usr/bin/env python3
# Spare-cell share and reach

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import PHYSICAL, Def, LayoutError, read_lefs

SPARE = re.compile(r"^spare_(\d+)_")
SPARE_FLOPS = re.compile(r"^spare_pclk_")
COARSE_UM = 0.5
FINE_UM = 0.05


def say(text):
    print(f"spares: {text}", flush=True)


def nearest(x, y, centres):
    return min(math.hypot(x - cx, y - cy) for cx, cy in centres)


# Find the core point farthest from every cluster, on a coarse grid refined around the worst points
def farthest(core, centres):
    left, bottom, right, top = core
    points = []
    steps_x = int((right - left) / COARSE_UM) + 1
    steps_y = int((top - bottom) / COARSE_UM) + 1
    for j in range(steps_y):
        y = min(bottom + j * COARSE_UM, top)
        for i in range(steps_x):
            x = min(left + i * COARSE_UM, right)
            points.append((nearest(x, y, centres), x, y))
    points.sort(reverse=True)
    best = points[0]
    reach = int(COARSE_UM / FINE_UM)
    for _, x0, y0 in points[:20]:
        for j in range(-reach, reach + 1):
            y = min(max(y0 + j * FINE_UM, bottom), top)
            for i in range(-reach, reach + 1):
                x = min(max(x0 + i * FINE_UM, left), right)
                best = max(best, (nearest(x, y, centres), x, y))
    return best


def main():
    parser = argparse.ArgumentParser(description="Spare-cell share and reach")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--used", help="CSV of spares that a change took (change,instance,...), counted as logic")
    parser.add_argument("--share-min", type=float, default=1.8, help="smallest spare share of cell area, in percent")
    parser.add_argument("--share-max", type=float, default=2.2, help="largest spare share of cell area, in percent")
    parser.add_argument("--reach", type=float, default=20.0, help="largest distance to a cluster, in um")
    args = parser.parse_args()
    problems = []
    used = set()
    try:
        if args.used:
            with open(args.used) as rows:
                for line in rows:
                    fields = line.strip().split(",")
                    if len(fields) < 3:
                        raise ValueError(f"{args.used}: unparsed line {line.strip()!r}")
                    used.add(fields[1])
        masters, sites = read_lefs(args.lefs)
        layout = Def(args.def_path)
        core = layout.core(sites)
    except (OSError, ValueError, LayoutError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
    say(f"{args.def_path}: core {core[0]:.2f} {core[1]:.2f} to {core[2]:.2f} {core[3]:.2f} um, "
        f"{len(layout.components)} components")

    # Sum the standard-cell area and gather the clusters
    cell_area = 0.0
    spare_area = 0.0
    loose = 0
    members = defaultdict(list)
    for component in layout.components:
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            problems.append(f"no LEF gives the size of {component['master']}")
            continue
        if master["class"].startswith(("BLOCK", "PAD")) or PHYSICAL.match(component["master"]) \
                or master["class"] in ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL"):
            continue
        width, height = master["size"]
        cell_area += width * height
        spare = SPARE.match(component["name"])
        if component["name"] in used:
            continue
        if SPARE_FLOPS.match(component["name"]):
            spare_area += width * height
            loose += 1
        elif spare:
            if component["place"] is None:
                problems.append(f"spare {component['name']} is not placed")
                continue
            x, y, orient = component["place"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            spare_area += master["size"][0] * master["size"][1]
            members[int(spare.group(1))].append((x + width / 2, y + height / 2))
    if not members:
        problems.append("no spare cells (instances named spare_N_*)")
    if cell_area == 0:
        problems.append("no standard cells")
    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        sys.exit(1)

    # Hold the share and the reach to their limits
    share = 100 * spare_area / cell_area
    cells = sum(len(points) for points in members.values()) + loose
    if used:
        say(f"{len(used)} cells taken by changes from {args.used} count as logic")
    say(f"{len(members)} clusters and {loose} cells beside the bridge, {cells} spare cells, {spare_area:.1f} um2 of {cell_area:.1f} um2 of standard cells: "
        f"{share:.2f}% (limits {args.share_min:g}% to {args.share_max:g}%)")
    if not args.share_min <= share <= args.share_max:
        problems.append(f"spare share {share:.2f}% lies outside {args.share_min:g}% to {args.share_max:g}%")
    centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for points in members.values()]
    spread = max(math.hypot(x - cx, y - cy) for (cx, cy), points in zip(centres, members.values()) for x, y in points)
    distance, x, y = farthest(core, centres)
    say(f"the farthest core point ({x:.2f}, {y:.2f}) um lies {distance:.2f} um from the middle of a cluster "
        f"(limit {args.reach:g} um); cluster cells lie up to {spread:.2f} um from their middle")
    if distance > args.reach:
        problems.append(f"the core point ({x:.2f}, {y:.2f}) um lies {distance:.2f} um from the nearest cluster")
    for problem in problems:
        say(f"FAIL {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
