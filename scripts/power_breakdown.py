#!/usr/bin/env python3
# Split a per-instance power table by unit (the top-level instance) and by kind in the clock
# network. The figures come from --power (sign-off's power/instances.tsv, or a table of
# scripts/power_split.tcl); the kinds come from --kinds (a table of scripts/power_split.tcl on
# the same layout). Every instance of the figures must have a kind, and the parts add up to the
# total, or the script fails.

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as netlist_reader  # noqa: E402

KINDS = (
    ("clk tree above the gates", lambda k: k.startswith("clk tree above")),
    ("clk gates", lambda k: k == "clk gate"),
    ("clk tree below the gates", lambda k: k.startswith("clk tree below")),
    ("flops on free-running leaves", lambda k: k == "clk flop above"),
    ("flops below the gates", lambda k: k == "clk flop below"),
    ("pclk tree, gates and flops", lambda k: k.startswith("pclk")),
    ("macros", lambda k: k.endswith("macro")),
    ("combinational", lambda k: k == "-" or " other " in k),
)


class BreakdownError(Exception):
    pass


def read(path, need_kind=False):
    rows = {}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for field in ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"):
            if field not in (reader.fieldnames or []):
                raise BreakdownError(f"{path}: no column {field}")
        if need_kind and "kind" not in reader.fieldnames:
            raise BreakdownError(f"{path}: no column kind")
        for row in reader:
            try:
                values = [float(row[f]) for f in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except (TypeError, ValueError):
                raise BreakdownError(f"{path}: cannot read the row of {row.get('instance')}") from None
            rows[row["instance"]] = (row["cell"], values, row.get("kind"))
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


# Output toggle rate (per second) of each named instance, from sign-off's activity file
def read_activity(path, names):
    import re
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.(Y|GCLK|QN|Q|CON|SN)\)" \{(\S+) (\S+)\}')
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in names:
                    rates[name] = float(match.group(3))
    return rates


def kind_of(kind):
    for name, test in KINDS:
        if test(kind):
            return name
    raise BreakdownError(f"unknown kind '{kind}'")


def unit_of(instance):
    return instance.split(".")[0] if "." in instance else "(top level)"


# A flat netlist keeps the unit in the names of flops, gates and macros only. Each other cell
# is given to the units whose registers, gates or macros its output reaches through logic, in
# equal parts; a cell that reaches only output ports goes to "(output ports)" and one that
# reaches nothing to "(no load)". Clock buffers go to "(clock tree)".
def unit_shares(netlist_path, cell_models, power, kinds):
    design = netlist_reader.Netlist(netlist_path)
    outputs = netlist_reader.cell_outputs(cell_models)
    loads = defaultdict(list)
    for instance in design.instances.values():
        if instance.cell not in outputs:
            raise BreakdownError(f"no model gives the pins of {instance.cell} ({instance.name})")
        for pin, net in instance.pins.items():
            if pin.split("[")[0] not in outputs[instance.cell]:
                loads[net].append(instance.name)
    for alias, net in design.aliases.items():
        loads[net].extend(loads.get(alias, []))
    ports = {name for direction, name, _ in design.ports if direction == "output"}
    named = {}
    for name in power:
        kind = kinds[name][2]
        if kind.startswith(("clk tree", "pclk tree")):
            named[name] = "(clock tree)"
        elif "." in name:
            named[name] = unit_of(name)
    reach = {}

    def units(name, stack):
        if name in named:
            return {named[name]}
        if name in reach:
            return reach[name]
        if name in stack or name not in design.instances:
            return set()
        stack.add(name)
        found = set()
        for pin, net in design.instances[name].pins.items():
            cell = design.instances[name].cell
            if pin.split("[")[0] not in outputs[cell]:
                continue
            if net.split("[")[0] in ports or net in ports:
                found.add("(output ports)")
            for load in loads.get(net, []):
                found |= units(load, stack)
        stack.discard(name)
        reach[name] = found
        return found

    sys.setrecursionlimit(100000)
    shares = {}
    for name in power:
        found = units(name, set()) if name in design.instances else set()
        if name in named:
            found = {named[name]}
        elif not found:
            found = {"(no load)"}
        shares[name] = sorted(found)
    return shares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="per-instance power table")
    parser.add_argument("--kinds", required=True, help="power_split.tcl table of the same layout, for the kinds")
    parser.add_argument("--label", default="", help="name of the figures in the output")
    parser.add_argument("--netlist", help="flat netlist of the layout, to give each logic cell its units")
    parser.add_argument("--cells", nargs="*", default=[], help="cell and macro models, for the output pins")
    parser.add_argument("--activity", help="sign-off's activity/activity.tcl, for the output toggles of the largest")
    parser.add_argument("--clock-hz", type=float, default=1e9, help="clk frequency, to give toggles per cycle")
    parser.add_argument("--top", type=int, default=15, help="largest instances to list")
    args = parser.parse_args()
    try:
        power = read(args.power)
        kinds = read(args.kinds, need_kind=True)
        missing = [name for name in power if name not in kinds]
        if missing:
            raise BreakdownError(f"{len(missing)} instances have no kind, such as {missing[0]}")
        shares = unit_shares(args.netlist, args.cells, power, kinds) if args.netlist else None
        by_kind = defaultdict(lambda: [0.0] * 4)
        by_unit = defaultdict(lambda: [0.0] * 4)
        cross = defaultdict(float)
        total = [0.0] * 4
        for name, (cell, values, _) in power.items():
            kind = kind_of(kinds[name][2])
            units = shares[name] if shares else [unit_of(name)]
            for i, value in enumerate(values):
                by_kind[kind][i] += value
                total[i] += value
                for unit in units:
                    by_unit[unit][i] += value / len(units)
            for unit in units:
                cross[(unit, kind)] += values[3] / len(units)
        for table in (by_kind, by_unit):
            if abs(sum(v[3] for v in table.values()) - total[3]) > 1e-9 * max(1.0, len(power)):
                raise BreakdownError("the parts do not add up to the total")
        mw = 1e3
        print(f"power-breakdown: {args.label} total {total[3] * mw:.3f} mW "
              f"(internal {total[0] * mw:.3f}, switching {total[1] * mw:.3f}, leakage {total[2] * mw:.4f})")
        print(f"{'kind':32s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s} {'share':>6s}")
        for name, _ in KINDS:
            v = by_kind.get(name, [0.0] * 4)
            print(f"{name:32s} {v[0] * mw:9.3f} {v[1] * mw:9.3f} {v[2] * mw:9.4f} {v[3] * mw:9.3f} "
                  f"{100 * v[3] / total[3]:5.1f}%")
        print()
        print(f"{'unit':32s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s} {'share':>6s}"
              f"  largest kind")
        for unit, v in sorted(by_unit.items(), key=lambda item: -item[1][3]):
            largest = max(((k, cross[(unit, k)]) for k, _ in KINDS), key=lambda item: item[1])
            print(f"{unit:32s} {v[0] * mw:9.3f} {v[1] * mw:9.3f} {v[2] * mw:9.4f} {v[3] * mw:9.3f} "
                  f"{100 * v[3] / total[3]:5.1f}%  {largest[0]} {largest[1] * mw:.3f}")
        print()
        largest = sorted(power.items(), key=lambda item: -item[1][1][3])[: args.top]
        toggles = read_activity(args.activity, {name for name, _ in largest}) if args.activity else {}
        print(f"largest {args.top} instances" + (", with the toggles per clk cycle of their output" if toggles else ""))
        for name, (cell, values, _) in largest:
            rate = f"{toggles[name] / args.clock_hz:6.3f}" if name in toggles else "     -"
            print(f"  {values[3] * mw * 1e3:8.1f} uW  {rate}  {cell:28s} {kind_of(kinds[name][2]):30s} {name}")
    except (OSError, BreakdownError, netlist_reader.NetlistError) as error:
        print(f"power-breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
