#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, cell_outputs

PERIOD_NS = 10.0
MARGIN_CYCLES = 200


def say(text):
    print(f"scan-shift: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


# Read the chain list written by the layout flow
def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = re.match(r"chain (\d+) length (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\]$", line)
        if header:
            index, length, first, last = (int(value) for value in header.groups())
            if index != first or index != last or index in chains:
                raise ValueError(f"{path}:{number}: chain {index} is listed with scan_in[{first}], scan_out[{last}]")
            current = chains[index] = {"length": length, "elements": []}
        elif line.startswith("  ") and current is not None and line.strip():
            current["elements"].append(plain(line.strip()))
        elif line.strip():
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    return chains


# Walk a chain back from its scan output to its scan input
def trace(netlist, drivers, index):
    net = f"scan_out[{index}]"
    elements = []
    inversions = 0
    for _ in range(10 * len(netlist.instances)):
        if net == f"scan_in[{index}]":
            return list(reversed(elements)), inversions % 2, None
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net not in drivers:
            return list(reversed(elements)), None, f"net {net} has no driver"
        instance, pin = drivers[net]
        kind = instance.cell.split("_")[0]
        if kind.startswith("SDFH") and pin == "QN":
            elements.append(instance.name)
            inversions += 1
            net = instance.pins.get("SI")
        elif kind.startswith("DLL") and pin == "Q":
            elements.append(instance.name)
            net = instance.pins.get("D")
        elif re.match(r"(BUF|HB)", kind):
            net = instance.pins.get("A")
        elif re.match(r"(INV|CKINV)", kind):
            inversions += 1
            net = instance.pins.get("A")
        else:
            return list(reversed(elements)), None, f"the chain passes {instance.cell} {instance.name} ({pin})"
        if net is None:
            return list(reversed(elements)), None, f"{instance.name} has an open input"
    return list(reversed(elements)), None, "the chain does not end"


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    say(f"reading {args.netlist}")
    models = sorted(Path(args.cells).glob("*.v")) + [Path(model) for model in args.models]
    netlist = Netlist(args.netlist, "rwf")
    drivers = netlist.drivers(cell_outputs(models))
    flops = {name for name, instance in netlist.instances.items() if instance.cell.startswith("SDF")}
    say(f"{len(netlist.instances)} instances, {len(flops)} scan flops")

    say(f"reading the chain list {args.chains}")
    listed = read_chains(args.chains)
    ports = {name: width for direction, name, width in netlist.ports}
    count = ports.get("scan_out", 0)
    if ports.get("scan_in") != count or count == 0:
        raise NetlistError("the netlist has no matching scan_in and scan_out buses")
    if sorted(listed) != list(range(count)):
        problems.append(f"the list holds chains {sorted(listed)}, the netlist {count} scan outputs")

    # Trace each chain in the netlist and hold it against the list
    chains = []
    seen = {}
    for index in range(count):
        elements, polarity, error = trace(netlist, drivers, index)
        length = sum(1 for name in elements if name in flops)
        entry = listed.get(index, {"length": None, "elements": []})
        chain = {"index": index, "traced": length, "listed": entry["length"], "inverting": polarity}
        chains.append(chain)
        if error:
            problems.append(f"chain {index}: traced {length} flops back from scan_out[{index}], then {error}")
            continue
        for name in elements:
            if name in seen:
                problems.append(f"chain {index}: {name} is also on chain {seen[name]}")
            seen[name] = index
        if entry["length"] != length:
            problems.append(f"chain {index}: {length} flops in the netlist, {entry['length']} in the list")
        if entry["elements"] != elements:
            first = next((k for k, (a, b) in enumerate(zip(entry["elements"], elements)) if a != b),
                         min(len(elements), len(entry["elements"])))
            problems.append(f"chain {index}: the netlist order leaves the list at element {first}")
        say(f"chain {index}: {length} flops traced, {len(elements) - length} lockup latches, "
            f"{'inverting' if polarity else 'not inverting'}")
    missing = sorted(flops - set(seen))
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, {missing[0]} first")

    # Write the bench with a pattern for each chain
    lengths = [max(chain["traced"], chain["listed"] or 0) for chain in chains]
    cycles = max(lengths) + MARGIN_CYCLES
    patterns = []
    for index in range(count):
        generator = random.Random(1000 + index)
        patterns.append("".join(generator.choice("01") for _ in range(cycles)))
    Path(out / "scan_shift.json").write_text(json.dumps(
        {"chains": chains, "patterns": patterns, "problems": problems, "netlist": args.netlist}, indent=1))
    write_bench(out / "scan_bench.sv", netlist.ports, patterns, cycles)
    files = [str(model) for model in models] + [args.netlist, str(out / "scan_bench.sv")]
    (out / "files.f").write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    say(f"bench written for {count} chains and {cycles} shift cycles")


def write_bench(path, ports, patterns, cycles):
    count = len(patterns)
    lines = ["// Scan shift bench", "", "module scan_bench;", "  timeunit 1ns;", "  timeprecision 1ps;", "",
             "  logic tester_clock = 1'b0;", f"  logic [{count - 1}:0] scan_in = '0;", f"  wire [{count - 1}:0] scan_out;"]
    connections = []
    for direction, name, width in ports:
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in ("clk", "pclk"):
            connections.append(f".{name}(tester_clock)")
        elif name in ("scan_mode", "scan_en"):
            connections.append(f".{name}(1'b1)")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            lines.append(f"  wire [{width - 1}:0] unused_{name};")
            connections.append(f".{name}(unused_{name})")
    lines += ["", "  rwf dut ("] + [f"    {item}," for item in connections[:-1]] + [f"    {connections[-1]}", "  );", ""]
    lines.append(f"  logic [0:{cycles - 1}] pattern [{count}];")
    lines.append(f"  logic [0:{cycles - 1}] seen [{count}];")
    lines += ["", "  // Run the tester clock, both clock pins from one source",
              f"  always #({PERIOD_NS / 2}) tester_clock = ~tester_clock;", "", "  initial begin"]
    for index, pattern in enumerate(patterns):
        lines.append(f"    pattern[{index}] = {cycles}'b{pattern};")
    lines += [
        "",
        "    // Sample the outputs, then drive the next bit, at each falling edge",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge tester_clock);",
        f"      for (int chain = 0; chain < {count}; chain++) begin",
        "        seen[chain][cycle] = scan_out[chain];",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      end",
        "    end",
        f"    for (int chain = 0; chain < {count}; chain++) $display(\"SCAN OUT %0d %b\", chain, seen[chain]);",
        "    $display(\"SCAN DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


# Find the delays at which a chain's output repeats its input
def matches(pattern, seen):
    flipped = pattern.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(1, len(pattern) - MARGIN_CYCLES // 2):
        tail = seen[delay:]
        if tail == pattern[:len(tail)]:
            found.append((delay, 0))
        elif tail == flipped[:len(tail)]:
            found.append((delay, 1))
    return found


def judge(args):
    out = Path(args.out)
    state = json.loads((out / "scan_shift.json").read_text())
    problems = list(state["problems"])
    seen = {}
    done = False
    for line in Path(args.log).read_text().splitlines():
        match = re.match(r"SCAN OUT (\d+) ([01xzXZ]+)$", line)
        if match:
            seen[int(match.group(1))] = match.group(2).lower()
        done = done or line == "SCAN DONE"
    if not done:
        problems.append(f"the simulation in {args.log} did not finish")

    # Measure each chain from its scan output
    measured = []
    for chain, pattern in zip(state["chains"], state["patterns"]):
        index = chain["index"]
        if index not in seen:
            problems.append(f"chain {index}: no output sampled")
            continue
        found = matches(pattern, seen[index])
        if len(found) != 1:
            unknown = seen[index].count("x") + seen[index].count("z")
            problems.append(f"chain {index}: the pattern does not come out of scan_out[{index}] "
                            f"({unknown} of {len(pattern)} samples unknown)")
            say(f"chain {index}: broken")
            continue
        delay, inverting = found[0]
        measured.append(delay)
        expected = "inverting" if chain["inverting"] else "not inverting"
        say(f"chain {index}: shifts through in {delay} cycles, {'inverting' if inverting else 'not inverting'} "
            f"(netlist {chain['traced']} flops, {expected}; list {chain['listed']})")
        if delay != chain["listed"]:
            problems.append(f"chain {index}: {delay} shift cycles, {chain['listed']} flops listed")
        if chain["inverting"] is not None and inverting != chain["inverting"]:
            problems.append(f"chain {index}: the output polarity differs from the netlist's")

    # Hold the chains to one flop of balance
    lengths = [chain["listed"] for chain in state["chains"] if chain["listed"] is not None]
    if lengths:
        say(f"chains listed from {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")
        if max(lengths) - min(lengths) > 1:
            problems.append(f"chains of {min(lengths)} to {max(lengths)} flops are not balanced within one flop")

    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        say(f"{len(problems)} problems on {state['netlist']}")
        return 1
    say(f"all {len(measured)} chains shift correctly, {min(measured)} to {max(measured)} cycles, on {state['netlist']}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain")
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("prepare", help="trace the chains and write the bench")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--chains", required=True, help="chain list of the layout flow")
    bench.add_argument("--cells", required=True, help="folder of cell models")
    bench.add_argument("--models", nargs="*", default=[], help="macro models")
    bench.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="measure the chains from the simulation log")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        status = (prepare(args) or 0) if args.command == "prepare" else judge(args)
    except (OSError, ValueError, KeyError, NetlistError) as error:
        say(f"FAIL {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
