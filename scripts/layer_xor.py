#!/usr/bin/env python3
# Layer XOR of two steppings

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

# Layers that a metal-only stepping must leave alone
# The numbers and names are those of the kit's KLayout/asap7.lyp, the layer table of
# KLayout/asap7.lyt, which the stock flow reads as its technology for the GDS merge.
FROZEN_LAYERS = [
    ("well", 1, 0),
    ("fin", 2, 0),
    ("Gate", 7, 0),
    ("GCut", 10, 0),
    ("Active", 11, 0),
    ("Nselect", 12, 0),
    ("Pselect", 13, 0),
    ("LIG", 16, 0),
    ("LISD", 17, 0),
    ("V0", 18, 0),
    ("SDT", 88, 0),
    ("SLVT", 97, 0),
    ("LVT", 98, 0),
    ("BOUNDARY", 100, 0),
]

THREADS = 2


class XorError(Exception):
    pass


def say(text):
    print(f"layer-xor: {text}", flush=True)


# Read the layer names of the kit's map
def read_map(tech_path):
    tech_file = Path(tech_path)
    if not tech_file.is_file():
        raise XorError(f"no technology file {tech_file}")
    try:
        tech = ElementTree.parse(tech_file).getroot()
        properties_name = tech.findtext("layer-properties_file")
        if not properties_name:
            raise XorError(f"{tech_file} names no layer-properties file")
        properties_file = tech_file.parent / properties_name
        table = ElementTree.parse(properties_file).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise XorError(f"cannot read the layer map: {error}")

    names = {}
    for entry in table.iter("properties"):
        source = entry.findtext("source") or ""
        number = source.split("@")[0].strip()
        if "/" not in number:
            continue
        layer, datatype = number.split("/")
        words = (entry.findtext("name") or "").split()
        # A name reads "1    / 0     well drawing 1/0@1", so drop the number at each end
        words = [word for word in words if word != "/" and not word.isdigit() and "@" not in word]
        names[(int(layer), int(datatype))] = " ".join(words)
    if not names:
        raise XorError(f"no layers in {properties_file}")

    # Name the layers that the DEF reader writes and the layer table leaves unnamed (the die area)
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", tech.findtext("reader-options/lefdef/layer-map") or ""):
        if not names.get((int(layer), int(datatype))):
            names[(int(layer), int(datatype))] = name
    return names, properties_file


def read_gds(path, top_name):
    if not Path(path).is_file():
        raise XorError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise XorError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise XorError(f"{path} has no cell {top_name}")
    return layout, top


def present_layers(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


def region(layout, top, layer, datatype, store):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


# Labels are no shapes to a region, so compare them as strings at points
def labels(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return Counter()

    # Skip the flattening, about a second a layer, when no cell holds a label there
    if all(next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is None for cell in layout.each_cell()):
        return Counter()

    found = Counter()
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        found[(text.string, text.trans.disp.x, text.trans.disp.y)] += 1
    return found


# Place the cells that draw nothing, such as the kit's register-file macro, which has no GDS
def empty_places(layout, top):
    found = Counter()
    for instance in top.each_inst():
        if instance.cell.is_empty():
            for trans in instance.cell_inst.each_cplx_trans():
                found[(instance.cell.name, str(trans))] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description="Layer XOR of two GDS files")
    parser.add_argument("a_gds", help="GDS of the earlier stepping (A0)")
    parser.add_argument("b_gds", help="GDS of the later stepping (B0)")
    parser.add_argument("--top", default="rwf", help="top cell")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt"),
                        help="the kit's KLayout technology file")
    parser.add_argument("--layers", choices=["frozen", "all"], default="frozen",
                        help="the frozen device layers, or every layer in either file")
    parser.add_argument("--report", help="also write the table to this file")
    args = parser.parse_args()

    started = time.time()
    lines = [f"A: {args.a_gds}", f"B: {args.b_gds}", f"top cell: {args.top}", ""]
    failures = []

    # Write the report in every case, so that no earlier pass is left standing
    def finish(summary, status):
        say(summary)
        if args.report:
            Path(args.report).write_text("\n".join(lines + ["", summary]) + "\n")
        sys.exit(status)

    try:
        names, properties_file = read_map(args.tech)
        say(f"layer map {properties_file}, {len(names)} layers")
        say(f"reading {args.a_gds}")
        layout_a, top_a = read_gds(args.a_gds, args.top)
        say(f"reading {args.b_gds}")
        layout_b, top_b = read_gds(args.b_gds, args.top)
    except XorError as error:
        finish(f"FAIL {error}", 2)

    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        finish(f"FAIL the database units differ: {layout_a.dbu} and {layout_b.dbu} um", 2)

    # Pick the layers
    if args.layers == "frozen":
        layers = FROZEN_LAYERS
        for name, layer, datatype in layers:
            mapped = names.get((layer, datatype))
            if mapped is None or name.lower() not in mapped.lower().split():
                failures.append(f"{name} {layer}/{datatype} (not in the map as {name})")
    else:
        numbers = sorted(present_layers(layout_a) | present_layers(layout_b))
        layers = [((names.get(number) or "-").replace(" ", "."), *number) for number in numbers]

    # Compare the flattened shapes through the cell hierarchy, which is far quicker than flat regions
    store = db.DeepShapeStore()
    store.threads = THREADS
    header = f"{'layer':<16} {'gds':>7} {'shapes A':>10} {'shapes B':>10} {'xor':>8}"
    lines.append(header)
    say(header)
    for name, layer, datatype in layers:
        shapes_a = region(layout_a, top_a, layer, datatype, store)
        shapes_b = region(layout_b, top_b, layer, datatype, store)
        count_a = shapes_a.count()
        count_b = shapes_b.count()
        xor_count = (shapes_a ^ shapes_b).count()
        labels_a = labels(layout_a, top_a, layer, datatype)
        labels_b = labels(layout_b, top_b, layer, datatype)
        number = f"{layer}/{datatype}"
        line = f"{name:<16} {number:>7} {count_a:>10} {count_b:>10} {xor_count:>8}"
        if count_a == 0 and count_b == 0 and not labels_a and not labels_b:
            line += "  absent from both files"
            failures.append(f"{name} {number} (absent from both)")
        elif xor_count:
            failures.append(f"{name} {number}")
        report = [line]
        if labels_a or labels_b:
            unmatched = sum(((labels_a - labels_b) + (labels_b - labels_a)).values())
            report.append(f"{name + ' labels':<16} {number:>7} {labels_a.total():>10} {labels_b.total():>10} {unmatched:>8}")
            if unmatched:
                failures.append(f"{name} {number} labels")
        for line in report:
            lines.append(line)
            say(line)

    # Compare where the empty cells stand, since no layer shows them
    places_a = empty_places(layout_a, top_a)
    places_b = empty_places(layout_b, top_b)
    moved = sum(((places_a - places_b) + (places_b - places_a)).values())
    line = f"{'empty cells':<16} {'-':>7} {places_a.total():>10} {places_b.total():>10} {moved:>8}"
    lines.append(line)
    say(line)
    if moved:
        failures.append("empty cells")

    elapsed = time.time() - started
    if failures:
        finish(f"FAIL on {len(failures)} rows: {', '.join(failures)} ({elapsed:.0f} s)", 1)
    finish(f"PASS {len(layers)} {args.layers} layers and the empty cells equal ({elapsed:.0f} s)", 0)


if __name__ == "__main__":
    main()
