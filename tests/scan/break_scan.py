#!/usr/bin/env python3
"""Writes faulty copies of a stitched netlist or of its scan chain file, to show that the
shift check fails on them."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from scan_chains import INSTANCE, read_chains  # noqa: E402

PIN = r"\.{}\((\\\S+ |[^()\s]+)\)"


def write_chains(path, chains, note):
    with open(path, "w") as file:
        for chain in chains:
            file.write(f"chain {chain['index']} {chain['domain']} {chain['count']}\n")
            for register in chain["registers"]:
                file.write(f"  {register}\n")
    print(note)


def instance_blocks(lines, names):
    blocks = {}
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if not match:
            continue
        name = match.group(2)
        plain = name[1:] if name.startswith("\\") else name
        if plain not in names:
            continue
        last = number
        while not lines[last].rstrip().endswith(");"):
            last += 1
        blocks[plain] = (number, last)
    missing = [name for name in names if name not in blocks]
    if missing:
        raise SystemExit(f"no instance {missing[0]} in the netlist")
    return blocks


def pin_net(lines, block, pin):
    text = "".join(lines[block[0]:block[1] + 1])
    match = re.search(PIN.format(pin), text)
    if not match:
        raise SystemExit(f"no pin {pin} in '{lines[block[0]].strip()}'")
    return match.group(1)


def connect(lines, block, pin, net):
    for number in range(block[0], block[1] + 1):
        line, count = re.subn(PIN.format(pin), lambda match: f".{pin}({net})", lines[number])
        if count:
            lines[number] = line
            return
    raise SystemExit(f"no pin {pin} in '{lines[block[0]].strip()}'")


def swap(arguments):
    chains = read_chains(arguments.chains)
    registers = chains[arguments.chain]["registers"]
    position = arguments.position
    if position < 1 or position + 2 >= len(registers):
        raise SystemExit(f"position {position} must have a register on either side in chain {arguments.chain}")
    before, first, second, after = registers[position - 1:position + 3]

    with open(arguments.netlist) as file:
        lines = file.readlines()
    blocks = instance_blocks(lines, [before, first, second, after])

    # before -> first -> second -> after becomes before -> second -> first -> after
    before_q = pin_net(lines, blocks[before], "Q")
    first_q = pin_net(lines, blocks[first], "Q")
    second_q = pin_net(lines, blocks[second], "Q")
    connect(lines, blocks[second], "SCD", before_q)
    connect(lines, blocks[first], "SCD", second_q)
    connect(lines, blocks[after], "SCD", first_q)

    with open(arguments.output, "w") as file:
        file.write(f"// copy of {arguments.netlist} with registers {position} and {position + 1} of "
                   f"scan chain {arguments.chain} swapped, by tests/scan/break_scan.py\n")
        file.writelines(lines)
    print(f"chain {arguments.chain}: {first} and {second} swapped in {arguments.output}")


def move(arguments):
    chains = read_chains(arguments.chains)
    source = chains[arguments.chain]
    target = chains[arguments.chain + 1]
    register = source["registers"].pop()
    target["registers"].insert(0, register)
    source["count"] -= 1
    target["count"] += 1
    write_chains(arguments.output, chains,
                 f"chain file {arguments.output}: {register} moved from chain {source['index']} "
                 f"to chain {target['index']}")


def count(arguments):
    chains = read_chains(arguments.chains)
    chains[arguments.chain]["count"] += 1
    write_chains(arguments.output, chains,
                 f"chain file {arguments.output}: chain {arguments.chain} states "
                 f"{chains[arguments.chain]['count']} registers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    swap_parser = commands.add_parser("swap", help="registers P and P + 1 of chain C trade places in the scan wiring")
    swap_parser.add_argument("netlist")
    move_parser = commands.add_parser("move", help="the last register of chain C moves to the head of chain C + 1")
    count_parser = commands.add_parser("count", help="chain C states one register more than it lists")
    for command, function in ((swap_parser, swap), (move_parser, move), (count_parser, count)):
        command.set_defaults(function=function)
        command.add_argument("chains")
        command.add_argument("output")
        command.add_argument("--chain", type=int, required=True)
    swap_parser.add_argument("--position", type=int, required=True)
    arguments = parser.parse_args()
    arguments.function(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
