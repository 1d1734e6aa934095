#!/usr/bin/env python3
"""Sums a timing record of make's recipe lines by target, in the order the targets started."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record")
    parser.add_argument("--out")
    args = parser.parse_args()

    targets = {}
    with open(args.record) as record:
        for number, line in enumerate(record, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"FAIL {args.record}:{number}: unparsed line {line!r}")
            name, start, end, status, level, cpu = fields
            try:
                start, end, status, cpu = float(start), float(end), int(status), float(cpu)
            except ValueError:
                sys.exit(f"FAIL {args.record}:{number}: unparsed line {line!r}")
            entry = targets.setdefault((name, level), [start, end, 0.0, 0, 0.0])
            entry[0] = min(entry[0], start)
            entry[1] = max(entry[1], end)
            entry[2] += end - start
            entry[3] = entry[3] or status
            entry[4] += cpu

    if not targets:
        sys.exit(f"FAIL {args.record}: no recipe lines")

    first = min(entry[0] for entry in targets.values())
    last = max(entry[1] for entry in targets.values())
    lines = [f"{'target':<44} {'level':>5} {'start':>8} {'wall':>8} {'busy':>8} {'cpu':>8} {'cores':>5}  exit"]
    for (name, level), (start, end, busy, status, cpu) in sorted(targets.items(), key=lambda item: item[1][0]):
        cores = cpu / busy if busy > 0 else 0.0
        lines.append(f"{name:<44} {level:>5} {start - first:8.1f} {end - start:8.1f} {busy:8.1f} {cpu:8.1f} {cores:5.1f}"
                     f"  {status}")
    lines.append(f"{'whole run':<44} {'':>5} {0:8.1f} {last - first:8.1f}")
    failed = [name for (name, level), entry in targets.items() if entry[3]]
    lines.append(f"failed: {' '.join(failed)}" if failed else "failed: none")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
