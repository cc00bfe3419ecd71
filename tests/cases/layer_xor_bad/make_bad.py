#!/usr/bin/env python3
# One cell moved by a site

import argparse
import re
import sys

import klayout.db as db

LOGIC = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SITE_UM = 0.054


def say(text):
    print(f"make_bad: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Move one standard cell of a GDS by one placement site")
    parser.add_argument("gds", help="GDS to start from")
    parser.add_argument("out", help="GDS to write")
    parser.add_argument("--top", default="rwf", help="top cell")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"make_bad: cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"make_bad: {args.gds} has no cell {args.top}")

    # Take the lowest, then leftmost, logic cell, so that every run moves the same one
    cells = [instance for instance in top.each_inst()
             if LOGIC.search(instance.cell.name) and not PHYSICAL.match(instance.cell.name)]
    if not cells:
        sys.exit(f"make_bad: no standard cells in {args.top}")
    instance = min(cells, key=lambda item: (item.trans.disp.y, item.trans.disp.x, item.cell.name))
    before = instance.dcplx_trans.disp
    instance.transform(db.Trans(round(SITE_UM / layout.dbu), 0))
    after = instance.dcplx_trans.disp

    layout.write(args.out)
    say(f"moved {instance.cell.name} from ({before.x:.3f}, {before.y:.3f}) to ({after.x:.3f}, {after.y:.3f}) um, written to {args.out}")


if __name__ == "__main__":
    main()
