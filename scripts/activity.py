#!/usr/bin/env python3
# Switching activity of a bench run

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, cell_outputs

DUMP_MODULE = """\
// Activity dump of the design under test
module activity_dump;
  string path;

  // Dump only the nets of the flat netlist, not the insides of the cell models
  initial begin
    if (!$value$plusargs("activity_vcd=%s", path)) begin
      $display("ACTIVITY ERROR: no +activity_vcd=FILE given");
      $finish;
    end
    $dumpfile(path);
    $dumpvars(1, {scope});
  end
endmodule
"""


class ActivityError(Exception):
    pass


def say(text):
    print(f"activity: {text}", flush=True)


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    # Paths in a design file count from the project's root, as sign-off reads them
    root = Path.cwd()
    bench = [str(root / name) for name in design["bench"]["files"]]
    top = design["bench"]["top"]
    (out / "activity_dump.sv").write_text(DUMP_MODULE.format(scope=f"{top}.dut"))
    if args.netlist and not args.cells:
        raise ActivityError("--netlist needs --cells")
    if args.netlist:
        files = [str(path) for path in sorted(Path(args.cells).glob("*.v"))]
        files += args.models + [args.netlist] + bench + [str(out / "activity_dump.sv")]
    else:
        # The design's own RTL, as its design file lists it, with the cell models of the cells it names
        files = [str(path) for path in sorted(Path(args.cells).glob("*.v"))] if args.cells else []
        files += args.models + [str(root / name) for name in design["files"]] + bench + [str(out / "activity_dump.sv")]
    for name in files:
        if not Path(name).is_file():
            raise ActivityError(f"{name} is missing")
    (out / "files.f").write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    say(f"bench {top} on {args.netlist or 'the RTL of ' + args.design}, {len(files)} files listed in {out / 'files.f'}")


# Read the header of a VCD file
def read_header(stream, scope):
    signals = {}
    path = []
    timescale = ""
    in_timescale = False
    for line in stream:
        words = line.split()
        if not words:
            continue
        if in_timescale or words[0] == "$timescale":
            timescale += "".join(word for word in words if word not in ("$timescale", "$end"))
            in_timescale = "$end" not in words
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and "/".join(path) == scope:
            width = int(words[2])
            name = words[4].lstrip("\\")
            if width == 1:
                bits = [name]
            else:
                if len(words) < 7 or not words[5].startswith("["):
                    raise ActivityError(f"cannot read the range of {name}: {line.strip()}")
                high, low = (int(value) for value in words[5].strip("[]").split(":"))
                step = -1 if high >= low else 1
                bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
            signals.setdefault(words[3], []).append(bits)
        elif words[0] == "$enddefinitions":
            if timescale != "1ps":
                raise ActivityError(f"the VCD timescale is '{timescale}', not 1ps")
            return signals
    raise ActivityError("the VCD header has no $enddefinitions")


# Walk the value changes of a VCD file, as (time, code, value)
def changes(stream):
    now = 0
    for line in stream:
        head = line[0]
        if head in "01xzXZ":
            yield now, line[1:].strip(), head.lower()
        elif head == "#":
            now = int(line[1:])
        elif head in "bB":
            value, code = line[1:].split()
            yield now, code, value.lower()
        elif head in "$ \n" or head in "rR":
            continue
        else:
            raise ActivityError(f"cannot read the value change '{line.strip()}'")
    yield now, None, None


# Find the longest stretch during which one signal holds one value
def find_window(path, scope, rule):
    level, name = rule.split(":")
    wanted = {"high": "1", "low": "0"}[level]
    with open(path) as stream:
        signals = read_header(stream, scope)
        codes = [code for code, groups in signals.items() if [name] in groups]
        if not codes:
            raise ActivityError(f"the VCD has no signal {name} in {scope}")
        best = (0, 0, 0)
        start = None
        for now, code, value in changes(stream):
            if code is None:
                end = now
            elif code != codes[0]:
                continue
            elif value == wanted and start is None:
                start = now
            elif value != wanted and start is not None:
                best = max(best, (now - start, start, now))
                start = None
        if start is not None:
            best = max(best, (end - start, start, end))
    return best[1], best[2]


# Count the time at each level and the toggles of every bit in a window
def count(path, scope, start, end):
    with open(path) as stream:
        signals = read_header(stream, scope)
        stats = {}
        for groups in signals.values():
            for bits in groups:
                for bit in bits:
                    stats[bit] = [0, 0, 0, 0, "x", start]
        index = {"0": 0, "1": 1}
        for now, code, value in changes(stream):
            if code is None or now > end:
                break
            groups = signals.get(code)
            if groups is None:
                continue
            for bits in groups:
                if len(bits) > 1:
                    value = value.rjust(len(bits), "0" if value[0] in "01" else value[0])
                for bit, new in zip(bits, value):
                    entry = stats[bit]
                    old = entry[4]
                    if new == old:
                        continue
                    if now > start:
                        entry[index.get(old, 2)] += now - max(entry[5], start)
                        if old in index and new in index:
                            entry[3] += 1
                    entry[4] = new
                    entry[5] = now
        for entry in stats.values():
            entry[index.get(entry[4], 2)] += end - max(entry[5], start)
    return stats


def escape(name):
    if "/" in name:
        raise ActivityError(f"the name {name} holds a '/', which the SAIF reader takes as a level")
    return name.replace("[", "\\[").replace("]", "\\]")


# Write the activity of every instance pin, since the SAIF reader annotates pins and not nets
def write_saif(path, scope, duration, stats, netlist, outputs, scale=1.0):
    def entry(values):
        low, high, unknown = (round(value * scale) for value in values[:3])
        toggles = values[3]
        return f"(T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles})"

    duration = round(duration * scale)

    still = f"(T0 {duration}) (T1 0) (TX 0) (TC 0)"
    scopes = scope.split("/")
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{netlist.name}")',
             '(PROGRAM_NAME "scripts/activity.py")', "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    lines += [f"{'  ' * depth}(INSTANCE {name}" for depth, name in enumerate(scopes)]
    indent = "  " * len(scopes)
    lines.append(f"{indent}(NET")
    ports = {name for direction, name, width in netlist.ports}
    for bit in sorted(stats):
        if bit.split("[")[0] in ports:
            lines.append(f"{indent}  ({escape(bit)} {entry(stats[bit])})")
    lines.append(f"{indent})")
    missing = []
    pins = 0
    for name, instance in netlist.instances.items():
        lines += [f"{indent}(INSTANCE {escape(name)}", f"{indent}  (NET"]
        for pin, net in instance.pins.items():
            if net in stats:
                lines.append(f"{indent}    ({escape(pin)} {entry(stats[net])})")
                pins += 1
            elif not net[0].isdigit():
                missing.append(f"{name}/{pin} ({net})")
        for pin in outputs.get(instance.cell, ()):
            if pin not in instance.pins and not any(name.startswith(pin + "[") for name in instance.pins):
                lines.append(f"{indent}    ({pin} {still})")
                pins += 1
        lines += [f"{indent}  )", f"{indent})"]
    lines += [f"{'  ' * depth})" for depth in reversed(range(len(scopes)))] + [")"]
    Path(path).write_text("\n".join(lines) + "\n")
    return pins, missing


def saif(args):
    log = Path(args.bench_log).read_text().splitlines() if Path(args.bench_log).is_file() else []
    verdicts = [line for line in log if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        raise ActivityError(f"the bench run {args.bench_log} did not end with BENCH PASS")

    start, end = find_window(args.vcd, args.scope, args.window)
    cycles = (end - start) / args.period_ps
    say(f"{args.vcd}: window {args.window} from {start / 1000:.1f} to {end / 1000:.1f} ns ({cycles:.0f} clk cycles)")
    if cycles < args.min_cycles:
        raise ActivityError(f"the window holds {cycles:.0f} clk cycles, fewer than {args.min_cycles}")

    stats = count(args.vcd, args.scope, start, end)
    toggles = sum(values[3] for values in stats.values())
    unknown = sum(1 for values in stats.values() if values[2] == end - start)
    say(f"{len(stats)} nets, {toggles} toggles in the window, {unknown} nets unknown all through")

    models = sorted(Path(args.cells).glob("*.v")) + [Path(model) for model in args.models]
    netlist = Netlist(args.netlist, "rwf")
    # Keep the toggles of each clk cycle at a design period other than the bench's
    scale = args.design_period_ps / args.period_ps if args.design_period_ps else 1.0
    if scale != 1.0:
        say(f"times scaled by {scale:.4f}, from the bench's clk period of {args.period_ps:g} ps to "
            f"the design's {args.design_period_ps:g} ps")
    pins, missing = write_saif(args.out, args.scope, end - start, stats, netlist, cell_outputs(models), scale)
    say(f"{pins} pins written to {args.out}")
    if missing:
        raise ActivityError(f"{len(missing)} pins are on nets the VCD lacks, {missing[0]} first")


def main():
    parser = argparse.ArgumentParser(description="Bench activity for power")
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("prepare", help="write the dump module and the file list")
    files.add_argument("--netlist", help="flat netlist; without it, the RTL that --design lists")
    files.add_argument("--cells", help="folder of cell models, with --netlist")
    files.add_argument("--models", nargs="*", default=[], help="macro models")
    files.add_argument("--design", default="design.json")
    files.add_argument("--out", required=True)
    window = commands.add_parser("saif", help="write a SAIF file for a window of a VCD file")
    window.add_argument("--vcd", required=True)
    window.add_argument("--bench-log", required=True)
    window.add_argument("--netlist", required=True)
    window.add_argument("--cells", required=True, help="folder of cell models")
    window.add_argument("--models", nargs="*", default=[], help="macro models")
    window.add_argument("--scope", default="rwf_tb/dut")
    window.add_argument("--window", required=True, help="high:SIGNAL or low:SIGNAL, the longest such stretch")
    window.add_argument("--period-ps", type=float, default=1111.0, help="the bench's clk period")
    window.add_argument("--design-period-ps", type=float, default=None,
                        help="the clk period at which the design is judged, if not the bench's")
    window.add_argument("--min-cycles", type=int, default=500)
    window.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        prepare(args) if args.command == "prepare" else saif(args)
    except (OSError, ValueError, KeyError, ActivityError, NetlistError) as error:
        say(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
