#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOP = "ortler_nbm"
COUNT_KEYS = ("cells", "logic_cells", "buffers", "ties", "cell_area_um2", "logic_area_um2")
REGISTER_CELL = re.compile(r"sg13g2_(s?df|dl)\w*$")
INSTANCE_LINE = re.compile(r"^  (\w+) (\\\S+|[\w$]+) +\($")
USAGE_LINE = re.compile(r"^\s+(\d+)\s+([0-9.]+)\s+(\S+)$")
LANE = re.compile(r"^g_lane\[\d+\]\.u_lane\.")
CLASSES = ("constant", "equal", "complement", "unread")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "A_DOUT", "B_DOUT"}
PIN = re.compile(r"\.(\w+)\(")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


class ParseError(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise ParseError(f"{path}: missing")
    return path.read_text().splitlines()


def read_ladder(path):
    registers = {}
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] in ("stage", "array") and len(fields) == 4:
            continue
        if len(fields) != 6 or fields[1] not in ("kept", "merged", "removed"):
            raise ParseError(f"{path}:{number}: cannot parse: {line!r}")
        source, fate, instance, _pin, polarity, detail = fields
        if source in registers:
            raise ParseError(f"{path}:{number}: {source} listed twice")
        registers[source] = (fate, instance, polarity, detail)
    if not registers:
        raise ParseError(f"{path}: no register lines")
    return registers


def read_counts(path):
    counts = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if len(fields) != 2:
            raise ParseError(f"{path}:{number}: cannot parse: {line!r}")
        try:
            counts[fields[0]] = float(fields[1])
        except ValueError:
            raise ParseError(f"{path}:{number}: not a number: {line!r}")
    missing = [key for key in COUNT_KEYS if key not in counts]
    if missing:
        raise ParseError(f"{path}: no line for {', '.join(missing)}")
    return counts


def read_cell_areas(path):
    areas = {}
    in_table = False
    for number, line in enumerate(read_lines(path), 1):
        if re.match(r"^\s+\d+\s+[0-9.]+\s+cells$", line):
            in_table = True
            continue
        if not in_table:
            continue
        if not line.strip():
            break
        match = USAGE_LINE.match(line)
        if not match:
            raise ParseError(f"{path}:{number}: cannot parse: {line!r}")
        count, area, cell = int(match[1]), float(match[2]), match[3]
        areas[cell] = area / count
    if not areas:
        raise ParseError(f"{path}: no cell table")
    return areas


def read_registers(path):
    registers = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.startswith("  sg13g2_"):
            continue
        match = INSTANCE_LINE.match(line)
        if not match:
            raise ParseError(f"{path}:{number}: cannot parse: {line!r}")
        cell, instance = match[1], match[2].lstrip("\\")
        if REGISTER_CELL.match(cell):
            registers[instance] = cell
    if not registers:
        raise ParseError(f"{path}: no registers")
    return registers


def read_cells(path):
    """Every cell of the netlist: name, cell, input nets and output nets."""
    cells = []
    lines = read_lines(path)
    number = 0
    while number < len(lines):
        match = INSTANCE_LINE.match(lines[number])
        number += 1
        if not match or match[1] in ("module", "input", "output", "wire"):
            continue
        cell, instance = match[1], match[2].lstrip("\\")
        body = []
        while number < len(lines) and not lines[number].strip().startswith(");"):
            body.append(lines[number])
            number += 1
        if number == len(lines):
            raise ParseError(f"{path}: {instance} not closed")
        inputs, outputs = set(), set()
        text = " ".join(body)
        starts = [(found.start(), found[1]) for found in PIN.finditer(text)] + [(len(text), None)]
        for (start, pin), (end, _next) in zip(starts, starts[1:]):
            nets = {net.rstrip() for net in NET.findall(text[start + len(pin) + 2:end])}
            (outputs if pin in OUTPUT_PINS else inputs).update(nets)
        cells.append((instance, cell, inputs, outputs))
    if not cells:
        raise ParseError(f"{path}: no cells")
    return cells


def unit_figures(build):
    """Cells, registers, logic cells (registers too, as in counts.txt), buffers and area by unit.
    A cell whose name has no unit goes to the nearest unit whose named cells its output reaches."""
    cells = read_cells(build / f"{TOP}.v")
    areas = read_cell_areas(build / "cell_usage.txt")
    driver = {}
    for index, (_instance, _cell, _inputs, outputs) in enumerate(cells):
        for net in outputs:
            driver[net] = index
    owner = [unit_of(instance) if "." in instance else None for instance, _c, _i, _o in cells]
    front = [index for index, unit in enumerate(owner) if unit]
    while front:
        reached = []
        for index in front:
            for net in cells[index][2]:
                source = driver.get(net)
                if source is not None and owner[source] is None:
                    owner[source] = owner[index]
                    reached.append(source)
        front = reached
    table = defaultdict(Counter)
    for (instance, cell, _inputs, _outputs), unit in zip(cells, owner):
        if cell.startswith("RM_"):
            continue
        row = table[unit or "(top)"]
        row["cells"] += 1
        row["area"] += areas[cell]
        if REGISTER_CELL.match(cell):
            row["registers"] += 1
        if cell.startswith("sg13g2_buf_"):
            row["buffers"] += 1
        elif not cell.startswith("sg13g2_tie"):
            row["logic"] += 1
    return table


def print_units(build):
    table = unit_figures(build)
    keys = ("cells", "registers", "logic", "buffers")
    print(f"by unit in {build}")
    print("%-20s %9s %9s %9s %9s %12s" % (("unit",) + keys + ("area um2",)))
    total = Counter()
    for unit in sorted(table):
        row = table[unit]
        total.update(row)
        print("%-20s %9d %9d %9d %9d %12.1f" % ((unit,) + tuple(row[key] for key in keys) + (row["area"],)))
    print("%-20s %9d %9d %9d %9d %12.1f" % (("all",) + tuple(total[key] for key in keys) + (total["area"],)))
    print()


def unit_of(name):
    if LANE.match(name):
        return "g_lane[*].u_lane"
    return name.split(".", 1)[0] if "." in name else "(top)"


def source_of(instance):
    return re.sub(r"\$_\w+_$", "", instance)


def classify(fate, polarity, detail, where):
    if fate == "removed" and re.fullmatch(r"constant [01]", detail):
        return "constant"
    if fate == "removed" and detail == "unused":
        return "unread"
    if fate == "merged" and polarity == "same":
        return "equal"
    if fate == "merged" and polarity == "inverted":
        return "complement"
    raise ParseError(f"{where}: unknown fate {fate} {polarity} {detail!r}")


def check_netlist(ladder, netlist, where):
    kept = {entry[1] for entry in ladder.values() if entry[0] == "kept"}
    if kept != set(netlist):
        raise ParseError(f"{where}: {len(kept ^ set(netlist))} registers differ between ladder and netlist")


def main():
    parser = argparse.ArgumentParser(description="Registers that synthesis keeps only under the register policy keep.")
    parser.add_argument("--keep", type=Path, default=Path("build/synth"))
    parser.add_argument("--free", type=Path, default=Path("build/synth-free"))
    parser.add_argument("--units", action="store_true", help="also print the cells of each build by unit")
    options = parser.parse_args()

    keep_ladder = read_ladder(options.keep / "stages/ladder.txt")
    free_ladder = read_ladder(options.free / "stages/ladder.txt")
    keep_netlist = read_registers(options.keep / f"{TOP}.v")
    free_netlist = read_registers(options.free / f"{TOP}.v")
    keep_counts = read_counts(options.keep / "counts.txt")
    free_counts = read_counts(options.free / "counts.txt")
    cell_areas = read_cell_areas(options.keep / "cell_usage.txt")
    check_netlist(keep_ladder, keep_netlist, options.keep)
    check_netlist(free_ladder, free_netlist, options.free)

    # registers with a cell under keep and none without it
    table = defaultdict(Counter)
    held = set()
    for source, (fate, instance, polarity, detail) in keep_ladder.items():
        if fate != "kept":
            continue
        if source not in free_ladder:
            raise ParseError(f"{options.free}: no ladder line for {source}")
        free_fate, _instance, free_polarity, free_detail = free_ladder[source]
        if free_fate == "kept":
            continue
        unit = unit_of(source)
        table[unit][classify(free_fate, free_polarity, free_detail, source)] += 1
        table[unit]["cells"] += 1
        table[unit]["area"] += cell_areas[keep_netlist[instance]]
        held.add(source)

    # the same set by names in the two netlists
    by_name = {source_of(name) for name in keep_netlist} - {source_of(name) for name in free_netlist}

    header = ("unit",) + CLASSES + ("total", "area um2")
    print("%-20s %9s %6s %11s %7s %6s %10s" % header)
    total = Counter()
    for unit in sorted(table):
        row = table[unit]
        total.update(row)
        print("%-20s %9d %6d %11d %7d %6d %10.1f" % ((unit,) + tuple(row[name] for name in CLASSES)
                                                      + (row["cells"], row["area"])))
    print("%-20s %9d %6d %11d %7d %6d %10.1f" % (("all",) + tuple(total[name] for name in CLASSES)
                                                  + (total["cells"], total["area"])))
    print()
    print("the area is that of the register cells alone, and the lanes are summed")
    print(f"registers in the netlist: {len(keep_netlist)} kept, {len(free_netlist)} free, "
          f"{len(keep_netlist) - len(free_netlist)} fewer")
    print(f"by name in the two netlists: {len(by_name)} registers missing without keep, "
          f"{len(by_name ^ held)} differ from the ladder")
    print()
    print("%-16s %12s %12s %12s" % ("whole netlist", "keep", "free", "keep costs"))
    for key in COUNT_KEYS:
        keep, free = keep_counts[key], free_counts[key]
        form = "%-16s %12.1f %12.1f %12.1f" if key.endswith("um2") else "%-16s %12d %12d %12d"
        print(form % (key, keep, free, keep - free))
    if options.units:
        print()
        print_units(options.keep)
        print_units(options.free)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ParseError as error:
        print(f"kept_registers: {error}", file=sys.stderr)
        sys.exit(1)
