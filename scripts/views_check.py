#!/usr/bin/env python3
"""Read-back of the hand-off views"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"views-check: FAIL {message}")
    return 1


# Stand-alone SDCs

def helper_names(sources):
    """Paths sourced by the project's SDCs, and the procs and namespaces that those files define."""
    paths, names = set(), set()
    for source in sources:
        for line in Path(source).read_text().splitlines():
            match = re.match(r"\s*source\s+(\S+)", line)
            if not match:
                continue
            helper = Path(match.group(1))
            paths.update({str(helper), str(helper.parent)})
            if helper.is_file():
                text = helper.read_text()
                names.update(re.findall(r"^\s*proc\s+(?:::)?(?:\S+::)?([A-Za-z_]\w*)", text, re.M))
                names.update(re.findall(r"namespace\s+eval\s+(?:::)?([A-Za-z_]\w*)", text))
    return paths, names


def standalone(args):
    paths, names = helper_names(args.source)
    print(f"standalone: helper {' '.join(sorted(paths)) or 'none'}, {len(names)} names")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("standalone")
    command.add_argument("--source", nargs="+", required=True)
    command.add_argument("--written", nargs="+", required=True)
    command.set_defaults(run=standalone)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (OSError, ValueError) as error:
        return fail(str(error))


if __name__ == "__main__":
    sys.exit(main())
