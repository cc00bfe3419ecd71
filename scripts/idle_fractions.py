#!/usr/bin/env python3
# Fraction of clk cycles in which each operand lane and each port carries nothing, from the
# port values of a bench run's VCD sampled just before each rising clk edge. Cycles count from
# the first edge with rst_n high, inside the window of --window (high:SIGNAL or low:SIGNAL, the
# longest such stretch) or over the whole run after reset with --window all.

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from activity import ActivityError, changes, find_window, read_header  # noqa: E402

# Each row: name, and the test of a cycle in which it carries something
ROWS = [
    ("decode slot 0", lambda v: v["dec_valid"] and v["dec_ready"] and v["dec_op_valid[0]"]),
    ("decode slot 1", lambda v: v["dec_valid"] and v["dec_ready"] and v["dec_op_valid[1]"]),
    ("decode group offered, not taken", lambda v: v["dec_valid"] and not v["dec_ready"]),
] + [
    (f"operand lane {lane}", (lambda lane: lambda v: v[f"opd_valid[{lane // 2}]"] and v[f"opd_src_valid[{lane}]"])(lane))
    for lane in range(4)
] + [
    (f"operand slot {slot}", (lambda slot: lambda v: v[f"opd_valid[{slot}]"])(slot)) for slot in range(2)
] + [
    (f"writeback pipe {pipe}", (lambda pipe: lambda v: v[f"wb_valid[{pipe}]"])(pipe)) for pipe in range(2)
] + [
    (f"commit slot {slot}", (lambda slot: lambda v: v[f"cmt_valid[{slot}]"])(slot)) for slot in range(2)
] + [
    ("commit release", lambda v: v["cmt_release"]),
    ("commit flush", lambda v: v["cmt_flush"] or v["cmt_flush_all"]),
    ("spill/fill command", lambda v: v["sf_cmd_valid"] and v["sf_cmd_ready"]),
    ("spill beat", lambda v: v["sf_wdata_valid"] and v["sf_wdata_ready"]),
    ("fill beat", lambda v: v["sf_rdata_valid"] and v["sf_rdata_ready"]),
    ("APB select", lambda v: v["apb_psel"]),
]
NEEDED = sorted({name for name in (
    "clk rst_n dec_valid dec_ready dec_op_valid[0] dec_op_valid[1] opd_valid[0] opd_valid[1] "
    "opd_src_valid[0] opd_src_valid[1] opd_src_valid[2] opd_src_valid[3] wb_valid[0] wb_valid[1] "
    "cmt_valid[0] cmt_valid[1] cmt_release cmt_flush cmt_flush_all sf_cmd_valid sf_cmd_ready "
    "sf_wdata_valid sf_wdata_ready sf_rdata_valid sf_rdata_ready apb_psel").split()})


def main():
    parser = argparse.ArgumentParser(description="idle fraction of each lane and port")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", default="rwf_tb/dut")
    parser.add_argument("--window", default="all", help="high:SIGNAL, low:SIGNAL or all")
    args = parser.parse_args()
    try:
        start, end = (0, None) if args.window == "all" else find_window(args.vcd, args.scope, args.window)
        with open(args.vcd) as stream:
            signals = read_header(stream, args.scope)
            code_of = {}
            for code, groups in signals.items():
                for bits in groups:
                    for index, bit in enumerate(bits):
                        if bit in NEEDED:
                            code_of.setdefault(code, []).append((bit, index, len(bits)))
            found = {bit for entries in code_of.values() for bit, _, _ in entries}
            missing = [name for name in NEEDED if name not in found]
            if missing:
                raise ActivityError(f"the VCD lacks {', '.join(missing)}")
            value = {name: "x" for name in NEEDED}
            counts = [0] * len(ROWS)
            cycles = 0
            unknown = 0
            for now, code, new in changes(stream):
                if code is None:
                    break
                if end is not None and now > end:
                    break
                if code not in code_of:
                    continue
                for bit, index, width in code_of[code]:
                    text = new if width == 1 else new.rjust(width, "0" if new[0] in "01" else new[0])
                    level = text[index] if width > 1 else text
                    if bit == "clk" and level == "1" and value["clk"] == "0" and now >= start and value["rst_n"] == "1":
                        sample = {name: value[name] == "1" for name in NEEDED}
                        if any(value[name] not in "01" for name in NEEDED):
                            unknown += 1
                        cycles += 1
                        for row, (_, test) in enumerate(ROWS):
                            counts[row] += bool(test(sample))
                    value[bit] = level
        if cycles < 100:
            raise ActivityError(f"only {cycles} cycles in the window")
        print(f"idle-fractions: {args.vcd}, window {args.window}, {cycles} clk cycles, {unknown} with an unknown port")
        print(f"{'lane or port':34s} {'busy':>7s} {'idle':>7s}")
        for (name, _), count in zip(ROWS, counts):
            print(f"{name:34s} {100 * count / cycles:6.1f}% {100 * (1 - count / cycles):6.1f}%")
    except (OSError, ActivityError) as error:
        print(f"idle-fractions: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
