#!/usr/bin/env python3
"""Writes a copy of an RTL file with text replaced on given lines and the module renamed."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--module", required=True, help="name of the copy's module")
    parser.add_argument("--change", nargs=3, action="append", default=[], metavar=("LINE", "OLD", "NEW"),
                        help="replace OLD, which must stand once on LINE, by NEW")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().split("\n")

    for number, old, new in args.change:
        index = int(number) - 1
        if index >= len(lines) or lines[index].count(old) != 1:
            sys.exit(f"{args.source}:{number}: '{old}' is not on the line once")
        lines[index] = lines[index].replace(old, new)

    text = "\n".join(lines)
    text, renamed = re.subn(r"^module\s+\w+", f"module {args.module}", text, count=1, flags=re.M)
    if renamed != 1:
        sys.exit(f"{args.source}: no module to rename")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
