#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^  (\w+) (\\\S+|[\w$]+) +\(\n((?:    \.\w+\([^)]*\),?\n)*)  \);\n", re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^)]*)\)")
REGISTER_CELL = re.compile(r"sg13g2_s?dfr?\w*$")
BUFFER_CELL = re.compile(r"sg13g2_buf_\d+$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\d+$")
TIE_CELL = re.compile(r"sg13g2_tie(lo|hi)$")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}


class NetlistError(Exception):
    pass


def instance_name(name):
    return name[1:] if name.startswith("\\") else name


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        pins = dict((pin, net.strip()) for pin, net in CONNECTION.findall(match.group(3)))
        instances.append((match.group(1), instance_name(match.group(2)), pins, match))
    if not instances:
        raise NetlistError("no cell instances found")
    return instances


def word_of(register):
    register = register.split("$")[0]
    return re.sub(r"\[\d+\]$", "", register)


def source_of(net, drivers):
    # back through buffers and pairs of inverters to the net that feeds them
    seen = set()
    inverted = False
    start = net
    while net in drivers and net not in seen:
        seen.add(net)
        cell, pins = drivers[net]
        if BUFFER_CELL.match(cell):
            net = pins["A"]
        elif INVERTER_CELL.match(cell):
            net = pins["A"]
            inverted = not inverted
        else:
            break
    return start if inverted else net


def registers_behind(net, loads, cells):
    # follow buffers that layout or synthesis put behind a gate
    found = []
    pending = [net]
    while pending:
        for name, pin in loads.get(pending.pop(), ()):
            cell, pins = cells[name]
            if REGISTER_CELL.match(cell) and pin == "CLK":
                found.append(name)
            elif BUFFER_CELL.match(cell) and pin == "A":
                pending.append(pins["X"])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--test-port", required=True)
    parser.add_argument("--keep", action="append", default=[], metavar="INSTANCE=NET")
    parser.add_argument("--cell", default="sg13g2_slgcp_1")
    parser.add_argument("--refused", action="append", default=["sg13g2_lgcp_1"])
    parser.add_argument("--report", type=Path)
    parser.add_argument("--check", action="store_true", help="change nothing, only check")
    arguments = parser.parse_args()

    kept = dict(item.split("=", 1) for item in arguments.keep)
    try:
        if not arguments.netlist.is_file():
            raise NetlistError(f"{arguments.netlist}: missing")
        text = arguments.netlist.read_text()
        if not re.search(r"^\s*input\s+%s\s*;" % re.escape(arguments.test_port), text, re.M):
            raise NetlistError(f"no input port {arguments.test_port}")
        instances = read_instances(text)

        refused = [name for cell, name, _, _ in instances if cell in arguments.refused]
        if refused:
            raise NetlistError(f"{len(refused)} gates without a test pin, such as {refused[0]}")
        gates = [(name, pins, match) for cell, name, pins, match in instances if cell == arguments.cell]
        missing = sorted(set(kept) - set(name for name, _, _ in gates))
        if missing:
            raise NetlistError(f"no gate {missing[0]}")

        loads = defaultdict(list)
        drivers = {}
        cells = {}
        for cell, name, pins, _ in instances:
            cells[name] = (cell, pins)
            for pin, value in pins.items():
                for net in NET.findall(value):
                    if pin in OUTPUT_PINS:
                        drivers[net] = (cell, pins)
                    else:
                        loads[net].append((name, pin))

        # move the test pins
        edits = []
        moved = 0
        for name, pins, match in gates:
            if "SCE" not in pins:
                raise NetlistError(f"{name} has no SCE connection")
            wanted = kept.get(name, arguments.test_port)
            if source_of(pins["SCE"], drivers) == wanted:
                continue
            if arguments.check or name in kept:
                raise NetlistError(f"{name}: SCE on {pins['SCE'] or 'nothing'}, not on {wanted}")
            body = re.sub(r"\.SCE\([^)]*\)", f".SCE({wanted})", match.group(0))
            edits.append((match.start(), match.end(), body))
            loads[pins["SCE"]].remove((name, "SCE"))
            loads[wanted].append((name, "SCE"))
            pins["SCE"] = wanted
            moved += 1

        # drop tie cells that drove only test pins
        ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M))
        assigned = set()
        for value in re.findall(r"^\s*assign\s+[^=]*=\s*([^;]+);", text, re.M):
            assigned.update(NET.findall(value))
        dropped = 0
        if not arguments.check:
            for cell, name, pins, match in instances:
                if not TIE_CELL.match(cell):
                    continue
                net = next(iter(pins.values()))
                if not loads[net] and net not in ports and net not in assigned:
                    edits.append((match.start(), match.end(), ""))
                    dropped += 1

        # registers behind each gate
        rows = []
        for name, pins, _ in gates:
            registers = registers_behind(pins["GCLK"], loads, cells)
            if name in kept:
                continue
            if not registers:
                raise NetlistError(f"{name} drives no register")
            units = sorted(set(register.split(".")[0] for register in registers))
            words = sorted(set(word_of(register) for register in registers))
            rows.append((name, pins["GATE"], len(registers), ",".join(units), " ".join(words)))
    except NetlistError as error:
        sys.exit(f"clock gate pins: FAIL {arguments.netlist}: {error}")

    if edits:
        for start, end, body in sorted(edits, reverse=True):
            text = text[:start] + body + text[end:]
        temporary = arguments.netlist.with_name(arguments.netlist.name + ".tmp")
        temporary.write_text(text)
        os.replace(temporary, arguments.netlist)

    if arguments.report:
        with arguments.report.open("w") as report:
            report.write("gate\tenable\tbits\tunit\tregisters\n")
            for row in rows:
                report.write("\t".join(str(field) for field in row) + "\n")

    bits = [row[2] for row in rows]
    by_unit = defaultdict(lambda: [0, 0])
    for row in rows:
        by_unit[row[3]][0] += 1
        by_unit[row[3]][1] += row[2]
    for unit, (count, total) in sorted(by_unit.items()):
        print(f"clock gate pins: {unit} {count} gates, {total} registers")
    spread = f", {min(bits)} to {max(bits)} registers each" if bits else ""
    print(f"clock gate pins: ok, {len(rows)} gates on {arguments.test_port}{spread}, "
          f"{len(kept)} kept, {moved} test pins moved, {dropped} tie cells dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
