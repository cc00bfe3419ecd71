#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError

CONTROL_OUTPUTS = [
    "dec_ready", "opd_valid", "opd_dst_valid", "opd_src_valid", "opd_ready", "opd_checkpoint",
    "sf_cmd_ready", "sf_wdata_valid", "sf_rdata_ready", "sf_done", "apb_pready", "apb_pslverr", "scan_out",
]
CLK_PERIOD_NS = 1.111
PCLK_PERIOD_NS = 5.0
PCLK_OFFSET_NS = 1.37
RESET_CYCLES = 4
PARKED_CYCLES = 300


def say(text):
    print(f"xcheck: {text}", flush=True)


# Read the ports of the top module of an RTL file
def rtl_ports(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    header = re.search(r"\bmodule\s+rwf\b(.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"{path} has no module rwf")
    ports = []
    for match in re.finditer(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)",
                             header.group(1)):
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports.append((direction, name, width))
    return ports


def write_bench(path, ports):
    names = {name for direction, name, width in ports}
    missing = [name for name in CONTROL_OUTPUTS if name not in names]
    if missing:
        raise ValueError(f"the design has no output {', '.join(missing)}")
    lines = ["// Reset check bench", "", "module xcheck_bench;", "  timeunit 1ns;", "  timeprecision 1ps;", "",
             "  logic clk = 1'b0;", "  logic pclk = 1'b0;", "  logic rst_n = 1'b0;", "  logic preset_n = 1'b0;",
             "  bit checking = 1'b0;"]
    connections = []
    for direction, name, width in ports:
        if name in ("clk", "pclk", "rst_n", "preset_n"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            lines.append(f"  wire [{width - 1}:0] {name};")
            connections.append(f".{name}({name})")
    lines += ["", "  rwf dut ("] + [f"    {item}," for item in connections[:-1]] + [f"    {connections[-1]}", "  );", ""]
    lines += [f"  int unknown_{name} = 0;" for name in CONTROL_OUTPUTS]
    lines += [
        "",
        "  // Run both clocks",
        f"  always #({CLK_PERIOD_NS / 2}) clk = ~clk;",
        "  initial begin",
        f"    #({PCLK_OFFSET_NS});",
        f"    forever #({PCLK_PERIOD_NS / 2}) pclk = ~pclk;",
        "  end",
        "",
        f"  // Hold both resets low for {RESET_CYCLES} rising edges of the slower clock, then park",
        "  initial begin",
        f"    repeat ({RESET_CYCLES}) @(posedge pclk);",
        "    @(negedge clk);",
        "    rst_n = 1'b1;",
        "    preset_n = 1'b1;",
        "    checking = 1'b1;",
        "    $display(\"XCHECK resets released at %0t ps\", $time);",
        f"    repeat ({PARKED_CYCLES}) @(posedge clk);",
        "    @(negedge clk);",
    ]
    for name in CONTROL_OUTPUTS:
        lines.append(f"    $display(\"XCHECK PORT {name} %0d unknown samples, last %b\", unknown_{name}, {name});")
    lines += ["    $display(\"XCHECK DONE\");", "    $finish;", "  end", "",
              "  // Sample every control output in the middle of each clk cycle", "  always @(negedge clk) begin",
              "    if (checking) begin"]
    for name in CONTROL_OUTPUTS:
        lines += [
            f"      if ($isunknown({name})) begin",
            f"        if (unknown_{name} == 0) $display(\"XCHECK UNKNOWN {name} first at %0t ps: %b\", $time, {name});",
            f"        unknown_{name}++;",
            "      end",
        ]
    lines += ["    end", "  end", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        ports = Netlist(args.netlist, "rwf").ports
        files = [str(path) for path in sorted(Path(args.cells).glob("*.v"))] + args.models + [args.netlist]
        say(f"netlist {args.netlist}")
    else:
        design = json.loads(Path(args.design).read_text())
        # Paths in a design file count from the project's root, as sign-off reads them
        root = Path.cwd()
        replacements = {Path(name).name: name for name in args.replace}
        files = [replacements.pop(Path(name).name, str(root / name)) for name in design["files"]]
        if replacements:
            raise ValueError(f"no design file to replace with {', '.join(replacements.values())}")
        files += args.models
        top = next(name for name in files if Path(name).name == f"{design['top']}.sv")
        ports = rtl_ports(top)
        say(f"RTL of {args.design}" + (f", with {', '.join(args.replace)} in place" if args.replace else ""))
    write_bench(out / "xcheck_bench.sv", ports)
    files.append(str(out / "xcheck_bench.sv"))
    for name in files:
        if not Path(name).is_file():
            raise ValueError(f"{name} is missing")
    (out / "files.f").write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    say(f"bench written, {len(ports)} ports, {len(CONTROL_OUTPUTS)} control outputs checked "
        f"for {PARKED_CYCLES} clk cycles after reset")


def judge(args):
    problems = []
    checked = {}
    released = done = False
    for line in Path(args.log).read_text().splitlines():
        port = re.match(r"XCHECK PORT (\w+) (\d+) unknown samples, last (\S+)$", line)
        if port:
            checked[port.group(1)] = (int(port.group(2)), port.group(3))
        elif line.startswith("XCHECK UNKNOWN"):
            say(line[len("XCHECK "):])
        released = released or line.startswith("XCHECK resets released")
        done = done or line == "XCHECK DONE"
    if not released or not done:
        problems.append(f"the simulation in {args.log} did not finish")
    for name in CONTROL_OUTPUTS:
        if name not in checked:
            problems.append(f"{name} was not reported")
            continue
        count, last = checked[name]
        say(f"{name}: {'defined' if count == 0 else f'X or Z in {count} samples'}, last {last}")
        if count:
            problems.append(f"{name} is X or Z after reset in {count} of {PARKED_CYCLES} samples")
    for problem in problems:
        say(f"FAIL {problem}")
    if not problems:
        say(f"every control output is defined for {PARKED_CYCLES} clk cycles after reset")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check")
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("prepare", help="write the bench and the file list")
    source = bench.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate netlist")
    source.add_argument("--design", help="design.json, for the RTL")
    bench.add_argument("--cells", help="folder of cell models, with --netlist")
    bench.add_argument("--models", nargs="*", default=[], help="models of macros and of cells in the RTL")
    bench.add_argument("--replace", nargs="*", default=[], help="files that stand in for design files of their name")
    bench.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="read the simulation log")
    verdict.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        status = (prepare(args) or 0) if args.command == "prepare" else judge(args)
    except (OSError, ValueError, StopIteration, NetlistError) as error:
        say(f"FAIL {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
