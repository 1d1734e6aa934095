#!/usr/bin/env python3
"""Reads the layout's scan chain file and the netlist, checks that the chains hold every scan
flip-flop of the netlist exactly once, and writes the chain map for the shift bench."""
import argparse
import re
import sys

SCAN_PREFIX = "sg13g2_sdf"
PORTS = 16
BENCH = "tb_scan_shift"
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
SIMPLE = re.compile(r"^[A-Za-z_][\w$]*$")


def read_chains(path):
    chains = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                if len(words) != 4 or not words[1].isdigit() or not words[3].isdigit():
                    raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
                chains.append({"index": int(words[1]), "domain": words[2], "count": int(words[3]),
                               "registers": []})
            elif line[0].isspace() and len(words) == 1 and chains:
                chains[-1]["registers"].append(words[0])
            else:
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
    return chains


def read_scan_flops(path):
    flops = {}
    with open(path) as file:
        for line in file:
            match = INSTANCE.match(line)
            if match and match.group(1).startswith(SCAN_PREFIX):
                name = match.group(2)
                plain = name[1:] if name.startswith("\\") else name
                flops[plain] = match.group(1)
    return flops


def reference(name):
    if SIMPLE.match(name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    flops = read_scan_flops(arguments.netlist)
    errors = []

    # chain file against itself and the ports
    if [chain["index"] for chain in chains] != list(range(PORTS)):
        errors.append(f"chains are numbered {[chain['index'] for chain in chains]}, expected 0 to {PORTS - 1}")
    for chain in chains:
        if chain["count"] != len(chain["registers"]):
            errors.append(f"chain {chain['index']} gives {chain['count']} registers and lists "
                          f"{len(chain['registers'])}")

    # chain file against the netlist
    seen = {}
    for chain in chains:
        for register in chain["registers"]:
            if register in seen:
                errors.append(f"{register} is in chain {seen[register]} and chain {chain['index']}")
            seen[register] = chain["index"]
            if register not in flops:
                errors.append(f"{register} of chain {chain['index']} is no scan flip-flop of the netlist")
    missing = sorted(set(flops) - set(seen))
    if missing:
        errors.append(f"{len(missing)} scan flip-flops of the netlist are in no chain, first {missing[0]}")

    total = sum(len(chain["registers"]) for chain in chains)
    print(f"scan flip-flops in the netlist: {len(flops)}, in the chains: {total}")
    for chain in chains:
        print(f"chain {chain['index']:2d}  {chain['domain']:<7s} {len(chain['registers']):6d}")
    if errors:
        for error in errors[:20]:
            print(f"FAIL  {error}")
        if len(errors) > 20:
            print(f"FAIL  {len(errors) - 20} more")
        return 1

    # chain map: lengths, and the state of every position read from the netlist
    longest = max(len(chain["registers"]) for chain in chains)
    lengths = ", ".join(str(len(chain["registers"])) for chain in chains)
    with open(arguments.output, "w") as file:
        file.write(f"// written by tests/scan/scan_chains.py from {arguments.chains}\n\n")
        file.write("package scan_chain_map;\n\n")
        file.write(f"    localparam int CHAINS = {len(chains)};\n")
        file.write(f"    localparam int LONGEST = {longest};\n")
        file.write(f"    localparam int LENGTH [CHAINS] = '{{{lengths}}};\n\n")
        file.write("endpackage\n\n")
        file.write("module scan_chain_state (\n")
        file.write(f"    output logic [{longest - 1}:0] state [{len(chains)}]\n")
        file.write(");\n\n")
        for chain in chains:
            for position, register in enumerate(chain["registers"]):
                file.write(f"    assign state[{chain['index']}][{position}] = "
                           f"{BENCH}.dut.{reference(register)}.Q;\n")
            for position in range(len(chain["registers"]), longest):
                file.write(f"    assign state[{chain['index']}][{position}] = 1'b0;\n")
        file.write("\nendmodule\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
