#!/usr/bin/env python3
"""Drop an output port that tie cells hold low from a synthesized netlist."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    port = re.escape(args.port)
    text = open(args.netlist).read()

    # Find the declaration and its width
    declaration = re.search(r"\n\s*output\s+(?:\[(\d+):(\d+)\]\s+)?" + port + r"\s*;", text)
    if not declaration:
        sys.exit(f"drop_port: FAIL no output {args.port} in {args.netlist}")
    width = abs(int(declaration.group(1)) - int(declaration.group(2))) + 1 if declaration.group(1) else 1
    text = text[:declaration.start()] + text[declaration.end():]

    # Take the port off the module header
    text, count = re.subn(r"(module\s+\w+\s*\([^)]*?),\s*" + port + r"\b", r"\1", text, count=1)
    if count != 1:
        sys.exit(f"drop_port: FAIL {args.port} is not in the module header")

    # Remove the tie cells that drive it
    tie = r"\n\s*TIELO\w*\s+\S+\s*\(\s*\.L\(" + port + r"(?:\[\d+\])?\)\s*\);"
    text, ties = re.subn(tie, "", text)
    if ties != width:
        sys.exit(f"drop_port: FAIL {ties} tie cells drive {args.port}, expected {width}")
    if re.search(r"\b" + port + r"\b", text):
        sys.exit(f"drop_port: FAIL {args.port} is read or driven by more than its tie cells")

    open(args.out, "w").write(text)
    print(f"drop_port: {args.port} ({width} bits) and {ties} tie cells dropped, written to {args.out}")


if __name__ == "__main__":
    main()
