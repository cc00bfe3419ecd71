#!/usr/bin/env python3
# Macro Liberty without power

import argparse
import re
import sys


def say(text):
    print(f"macro_lib: {text}", flush=True)


# Drop every group of the given names, braces matched, and zero the cell's leakage
def strip(text, groups):
    out = []
    position = 0
    opening = re.compile(r"\b(" + "|".join(groups) + r")\s*\([^)]*\)\s*\{")
    removed = 0
    while True:
        match = opening.search(text, position)
        if not match:
            out.append(text[position:])
            break
        out.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"group at offset {match.start()} never closes")
        position = index
        removed += 1
    result, leakage = re.subn(r"(?<![_a-z])cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", "cell_leakage_power : 0 ;", "".join(out))
    return result, removed, leakage


def main():
    parser = argparse.ArgumentParser(description="Write a macro's Liberty without its power tables")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    try:
        with open(args.source) as handle:
            text = handle.read()
        result, removed, leakage = strip(text, ["internal_power", "leakage_power"])
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
    if removed == 0 or leakage != 1:
        say(f"FAIL {args.source}: {removed} power groups and {leakage} cell leakage values found, "
            "expected some groups and one leakage value")
        sys.exit(1)
    with open(args.target, "w") as handle:
        handle.write(f"/* Written by scripts/macro_lib.py from {args.source}: power groups removed */\n")
        handle.write(result)
    say(f"{args.target}: {removed} power groups removed, cell leakage set to 0")


if __name__ == "__main__":
    main()
