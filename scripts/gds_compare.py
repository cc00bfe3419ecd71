#!/usr/bin/env python3
# GDS comparison by record

import argparse
import struct
import sys

# Library and structure headers carry the time of writing, which is all that two runs of the
# same flow write differently
DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        yield offset, kind, data[offset + 4:offset + length]
        offset += length
        if kind == 0x0400:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files record by record, dates aside")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    print(f"gds_compare: {args.first} against {args.second}", flush=True)
    count = 0
    dated = 0
    differences = []
    try:
        pairs = zip(records(args.first), records(args.second))
        for (offset, kind, body), (_, other_kind, other_body) in pairs:
            count += 1
            if kind != other_kind:
                differences.append(f"record {count} at byte {offset}: type {kind:04x} against {other_kind:04x}")
            elif kind in DATED:
                dated += 1
                if len(body) != len(other_body):
                    differences.append(f"record {count} at byte {offset}: {DATED[kind]} lengths differ")
            elif body != other_body:
                differences.append(f"record {count} at byte {offset}: type {kind:04x} differs")
            if len(differences) >= 10:
                break
        first_count = sum(1 for _ in records(args.first))
        second_count = sum(1 for _ in records(args.second))
    except (OSError, ValueError) as error:
        print(f"gds_compare: FAIL {error}", flush=True)
        sys.exit(2)
    if first_count != second_count:
        differences.append(f"{first_count} records against {second_count}")
    for difference in differences:
        print(f"gds_compare: differs: {difference}", flush=True)
    if differences:
        print("gds_compare: FAIL the files differ", flush=True)
        sys.exit(1)
    print(f"gds_compare: PASS {count} records equal, {dated} header dates not compared", flush=True)


if __name__ == "__main__":
    main()
