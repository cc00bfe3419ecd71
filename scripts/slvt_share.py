#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import PHYSICAL, Def, LayoutError
from netlist import Netlist, NetlistError

FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def say(text):
    print(f"slvt: {text}", flush=True)


def masters(path):
    if path.endswith(".def"):
        return [component["master"] for component in Def(path).components]
    return [instance.cell for instance in Netlist(path, "rwf").instances.values()]


def share(path, macros, limit):
    counts = Counter()
    skipped = Counter()
    unknown = Counter()
    for master in masters(path):
        flavor = FLAVOR.search(master)
        if master in macros:
            skipped["macro"] += 1
        elif PHYSICAL.match(master):
            skipped["tap, fill or decap"] += 1
        elif flavor:
            counts[flavor.group(1)] += 1
        else:
            unknown[master] += 1
    if unknown:
        name, number = unknown.most_common(1)[0]
        raise LayoutError(f"{path}: {sum(unknown.values())} cells of no known flavor, {number} of {name}")
    total = sum(counts.values())
    if total == 0:
        raise LayoutError(f"{path}: no standard cells")
    percent = 100 * counts["SL"] / total
    left_out = ", ".join(f"{what} cells {number}" for what, number in sorted(skipped.items())) or "nothing"
    say(f"{path}: {total} standard cells, {counts['L']} LVT, {counts['R']} RVT, {counts['SL']} SLVT (left out: {left_out})")
    say(f"{path}: SLVT share {percent:.2f}% of cells (limit {limit:g}%)")
    return percent <= limit


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("files", nargs="+", help="DEF files or gate netlists")
    parser.add_argument("--design", default="design.json", help="names the macros")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, in percent")
    args = parser.parse_args()
    failed = 0
    try:
        macros = set(json.loads(Path(args.design).read_text())["macros"])
        for path in args.files:
            if not share(path, macros, args.limit):
                say(f"FAIL {path}: the SLVT share is over {args.limit:g}%")
                failed += 1
    except (OSError, ValueError, KeyError, LayoutError, NetlistError) as error:
        say(f"FAIL {error}")
        failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
