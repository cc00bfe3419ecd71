#!/usr/bin/env python3
# Read-back of the hand-off views

import argparse
import math
import re
import statistics
import sys
from pathlib import Path


def fail(message):
    print(f"views-check: FAIL {message}")
    return 1


# Stand-alone SDCs

def sourced_names(sources):
    """Paths sourced by the project's SDCs, and the procs and namespaces that those files define."""
    paths, names = set(), set()
    for source in sources:
        for line in Path(source).read_text().splitlines():
            match = re.match(r"\s*source\s+(\S+)", line)
            if not match:
                continue
            sourced = Path(match.group(1))
            paths.update({str(sourced), str(sourced.parent)})
            if sourced.is_file():
                text = sourced.read_text()
                names.update(re.findall(r"^\s*proc\s+(?:::)?(?:\S+::)?([A-Za-z_]\w*)", text, re.M))
                names.update(re.findall(r"namespace\s+eval\s+(?:::)?([A-Za-z_]\w*)", text))
    return paths, names


def standalone(args):
    paths, names = sourced_names(args.source)
    print(f"standalone: sourced {' '.join(sorted(paths)) or 'none'}, {len(names)} names")
    status = 0
    for written in args.written:
        text = Path(written).read_text() if Path(written).is_file() else None
        if text is None:
            status |= fail(f"{written} is missing")
            continue
        misses = []
        for number, line in enumerate(text.splitlines(), 1):
            if line.lstrip().startswith("#"):
                continue
            if re.match(r"\s*source\b", line):
                misses.append((number, "sources a file"))
            # A name in braces may hold a dollar sign, as the synthesized register names do
            bare = re.sub(r"\{[^{}]*\}", "{}", line)
            if "$" in bare or "{*}" in line:
                misses.append((number, "holds a Tcl variable or expansion"))
            for path in paths:
                if path in line:
                    misses.append((number, f"names {path}"))
            for name in names:
                if re.search(rf"(?<![\w/]){re.escape(name)}\b", line):
                    misses.append((number, f"calls {name}"))
        if not re.search(r"^create_clock ", text, re.M) or not re.search(r"^set_input_delay ", text, re.M):
            misses.append((0, "has no clock or no input delay"))
        for number, reason in misses[:5]:
            print(f"standalone: {written}:{number} {reason}")
        if misses:
            status |= fail(f"{written} does not stand alone ({len(misses)} lines)")
        else:
            print(f"standalone: {written} stands alone")
    return status


# Wrapper around the block's model

def ports_of(netlist, module):
    """Ports of MODULE in a netlist, as (direction, range, name)."""
    text = Path(netlist).read_text()
    start = re.search(rf"^\s*module\s+{module}\b", text, re.M)
    if not start:
        raise SystemExit(f"views-check: FAIL no module {module} in {netlist}")
    end = text.index("endmodule", start.end())
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;]+);",
                             text[start.end():end], re.M):
        for name in match.group(3).split(","):
            ports.append((match.group(1), (match.group(2) or "").strip(), name.strip()))
    return ports


def wrapper(args):
    ports = ports_of(args.netlist, "rwf")
    lines = [f"module rwf_wrapper ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append("  rwf u_rwf (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines += ["  );", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"wrapper: {len(ports)} ports of rwf through u_rwf into {args.out}")
    return 0


# Constraints of the wrapper

def references(log):
    """{clock: (max, min)} clock arrival at each reference register, from the flat report."""
    found = {}
    for line in Path(log).read_text().splitlines():
        match = re.match(r"flat: reference (\S+) (\S+) max (\S+) min (\S+)", line)
        if match:
            found[match.group(1)] = (float(match.group(3)), float(match.group(4)))
    return found


def wrapper_sdc(args):
    """The hand-off SDC for a top where the block is its model.

    A reference register inside the block is no pin of the wrapper, so each delay that counts from
    one is moved by that register's clock arrival in the flat timing of the same corner, and the
    reference is dropped."""
    arrival = references(args.flat)
    out, moved = [], 0
    for line in Path(args.sdc).read_text().splitlines():
        if line.startswith("current_design"):
            continue
        match = re.match(r"(set_(input|output)_delay) (\S+) (.*-clock \[get_clocks \{(\S+)\}\].*?)"
                         r" -reference_pin \[get_pins \{[^\}]+\}\](.*)", line)
        if match:
            command, side, value, middle, clock, rest = match.groups()
            if clock not in arrival:
                raise SystemExit(f"views-check: FAIL no arrival of {clock}'s reference in {args.flat}")
            late, early = arrival[clock]
            setup = " -max" in middle + rest
            # An input counts from the launch (late for setup), an output from the capture (early for setup)
            if side == "input":
                shift = late if setup else early
            else:
                shift = -(early if setup else late)
            line = f"{command} {float(value) + shift:.4f} {middle}{rest}"
            moved += 1
        elif "get_pins" in line:
            raise SystemExit(f"views-check: FAIL {args.sdc} names an inner pin: {line}")
        out.append(line)
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"wrapper-sdc: {moved} port delays moved to the reference arrivals into {args.out}")
    return 0


# Clock-to-output of the Liberty views

def clock_to_output(path):
    """{output pin: mean of its rising_edge tables} of a Liberty model."""
    text = Path(path).read_text()
    found = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body, depth, index = [], 1, pin.end()
        while depth and index < len(text):
            char = text[index]
            depth += (char == "{") - (char == "}")
            body.append(char)
            index += 1
        body = "".join(body)
        if "direction : output" not in body:
            continue
        values = []
        for timing in re.split(r"\btiming\s*\(\s*\)", body)[1:]:
            if re.search(r"timing_type\s*:\s*rising_edge\b", timing):
                for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*values\s*\(([^)]*)\)", timing):
                    values += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table)]
        if values:
            found[pin.group(1)] = statistics.mean(values)
    return found


def liberty(args):
    corners = {name: clock_to_output(path) for name, path in
               (("slow", args.slow), ("typical", args.typical), ("fast", args.fast))}
    status = 0
    for name, pins in corners.items():
        if not pins:
            status |= fail(f"no clock-to-output arc in the {name} view")
    if status:
        return status
    common = sorted(set.intersection(*(set(pins) for pins in corners.values())))
    disorder = [pin for pin in common
                if not corners["fast"][pin] < corners["typical"][pin] < corners["slow"][pin]]
    for name, pins in corners.items():
        print(f"liberty: {name:8} {len(pins)} outputs, clock-to-output mean {statistics.mean(pins.values()):.1f} ps,"
              f" largest {max(pins.values()):.1f} ps")
    for pin in disorder[:5]:
        print(f"liberty: {pin} fast {corners['fast'][pin]:.1f}, typical {corners['typical'][pin]:.1f},"
              f" slow {corners['slow'][pin]:.1f} ps")
    if not common:
        return fail("the views share no output")
    if disorder:
        return fail(f"{len(disorder)} of {len(common)} outputs are not faster at FF than at TT and at TT than at SS")
    print(f"liberty: every one of {len(common)} outputs is faster at FF than at TT and at TT than at SS")
    return 0


# GDS against the abstract

def gds(args):
    import klayout.db as db

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", Path(args.lef).read_text(), re.M)
    if not size:
        return fail(f"no SIZE in {args.lef}")
    die = (float(size.group(1)), float(size.group(2)))
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds: top cells {' '.join(tops)}, die in the LEF {die[0]:.3f} x {die[1]:.3f} um")
    status = 0
    if tops != [args.top]:
        status |= fail(f"the top cell is not {args.top} alone")
    cell = layout.cell(args.top)
    if cell is not None:
        box = cell.dbbox()
        print(f"gds: bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
        if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - die[0]) > 1e-3 \
                or abs(box.height() - die[1]) > 1e-3:
            status |= fail("the bounding box is not the die of the LEF")
    empty = [each.name for each in layout.each_cell() if each.bbox().empty() and each.name not in args.allow_empty]
    for name in empty[:5]:
        print(f"gds: empty cell {name}")
    if empty:
        status |= fail(f"{len(empty)} empty cells beside {' '.join(args.allow_empty)}")
    else:
        print(f"gds: {layout.cells()} cells, none empty beside {' '.join(args.allow_empty)}")
    return status


# Spare map against the netlist and the outline

def spares(args):
    import csv

    cells = dict((name, cell) for cell, name in
                 re.findall(r"^\s*(\w+)\s+(\S+)\s*\(", Path(args.netlist).read_text(), re.M))
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", Path(args.lef).read_text(), re.M)
    if not size:
        return fail(f"no SIZE in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))
    with open(args.map, newline="") as handle:
        rows = list(csv.DictReader(handle))
    misses = []
    for row in rows:
        if cells.get(row["instance"]) != row["cell"]:
            misses.append(f"{row['instance']} is no {row['cell']} of the netlist")
        elif not (0 <= float(row["x_um"]) < width and 0 <= float(row["y_um"]) < height):
            misses.append(f"{row['instance']} lies outside the die")
    for miss in misses[:5]:
        print(f"spares: {miss}")
    if not rows:
        return fail(f"no spare cell in {args.map}")
    if misses:
        return fail(f"{len(misses)} of {len(rows)} spare cells do not match the netlist and the outline")
    print(f"spares: {len(rows)} spare cells, each in the netlist as listed and inside the die")
    return 0


# Model against flat timing

def slacks(log, prefix):
    """Setup and hold slack by port, and the flat report's annotation counts."""
    found, extra = {"slack": {}, "hold": {}, "setup_credit": {}, "hold_credit": {}}, {}
    for line in Path(log).read_text().splitlines():
        match = re.match(rf"{prefix}: (slack|hold|setup_credit|hold_credit) (\S+) (\S+)$", line)
        if match:
            found[match.group(1)][match.group(2)] = match.group(3)
        match = re.match(rf"{prefix}: (unannotated|partial) (\S+)$", line)
        if match:
            extra[match.group(1)] = match.group(2)
    return found, extra


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def compare(corner, kind, port, model, flat, credits, tolerance):
    """Cells of one comparison, and 1 if it fails."""
    # Flat timing credits the clock path that the port's register shares with the reference
    # register, and a model cannot, so the model is compared with flat slack less that credit.
    a, b = number(model.get(port, "missing")), number(flat.get(port, "missing"))
    credit = number(credits.get(port, "missing"))
    difference = a - (b - credit) if a is not None and b is not None and credit is not None else None
    cells = (model.get(port, "missing"), flat.get(port, "missing"), credits.get(port, "missing"),
             f"{difference:+.1f}" if difference is not None else "none")
    if difference is None:
        return cells, fail(f"{corner}: {port} has no {kind} slack in the model, or no slack or credit in "
                           f"the flat report")
    if abs(difference) > tolerance:
        return cells, fail(f"{corner}: {port} {kind} model and flat differ by {difference:+.1f} ps")
    return cells, 0


def judge(args):
    status = 0
    ports = args.ports
    if not len(args.corners) == len(args.model) == len(args.flat):
        return fail("judge needs one model and one flat report for each corner")
    if args.hold_corner and args.hold_corner not in args.corners:
        return fail(f"the hold corner {args.hold_corner} is not among {' '.join(args.corners)}")
    for corner, model_log, flat_log in zip(args.corners, args.model, args.flat):
        model, _ = slacks(model_log, "model")
        flat, extra = slacks(flat_log, "flat")
        hold = corner == args.hold_corner
        unannotated = extra.get("unannotated", "missing")
        print(f"judge: {corner} netlist and SPEF, {unannotated} unannotated drivers,"
              f" {extra.get('partial', 'no count of')} partly annotated")
        if unannotated != "0":
            status |= fail(f"{corner}: the SPEF leaves drivers without wires ({unannotated})")
        if hold:
            print(f"\n{corner}: setup and hold slack by port (ps), tolerance {args.tolerance:g} ps setup,"
                  f" {args.hold_tolerance:g} ps hold\n")
            rows = [("", "Setup", "", "", "", "Hold", "", "", ""),
                    ("Port", "Model", "Flat", "Credit", "Difference", "Model", "Flat", "Credit", "Difference")]
        else:
            print(f"\n{corner}: setup slack by port (ps), tolerance {args.tolerance:g} ps\n")
            rows = [("Port", "Model", "Flat", "Credit", "Difference")]
        for port in ports:
            cells, failed = compare(corner, "setup", port, model["slack"], flat["slack"], flat["setup_credit"],
                                    args.tolerance)
            status |= failed
            row = (port,) + cells
            if hold:
                cells, failed = compare(corner, "hold", port, model["hold"], flat["hold"], flat["hold_credit"],
                                        args.hold_tolerance)
                status |= failed
                row += cells
            rows.append(row)
        heading = 2 if hold else 1
        widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        for index, row in enumerate(rows):
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
            if index == heading - 1:
                print(rule)
        print(rule + "\n")
    return status


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("standalone")
    command.add_argument("--source", nargs="+", required=True)
    command.add_argument("--written", nargs="+", required=True)
    command.set_defaults(run=standalone)

    command = commands.add_parser("wrapper")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=wrapper)

    command = commands.add_parser("wrapper-sdc")
    command.add_argument("--sdc", required=True)
    command.add_argument("--flat", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=wrapper_sdc)

    command = commands.add_parser("liberty")
    command.add_argument("--slow", required=True)
    command.add_argument("--typical", required=True)
    command.add_argument("--fast", required=True)
    command.set_defaults(run=liberty)

    command = commands.add_parser("gds")
    command.add_argument("--gds", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--top", default="rwf")
    command.add_argument("--allow-empty", nargs="*", default=[])
    command.set_defaults(run=gds)

    command = commands.add_parser("spares")
    command.add_argument("--map", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--lef", required=True)
    command.set_defaults(run=spares)

    command = commands.add_parser("judge")
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--model", nargs="+", required=True)
    command.add_argument("--flat", nargs="+", required=True)
    command.add_argument("--ports", nargs="+", required=True)
    command.add_argument("--tolerance", type=float, required=True)
    command.add_argument("--hold-corner")
    command.add_argument("--hold-tolerance", type=float)
    command.set_defaults(run=judge)

    args = parser.parse_args()
    if args.command == "judge" and args.hold_corner and args.hold_tolerance is None:
        parser.error("--hold-corner needs --hold-tolerance")
    try:
        return args.run(args)
    except (OSError, ValueError) as error:
        return fail(str(error))


if __name__ == "__main__":
    sys.exit(main())
