#!/usr/bin/env python3
"""Write a copy of a routed netlist with one NAND gate of the logic made a NOR gate.

The gate is the first two-input NAND whose instance is neither a spare cell nor a cell of the
clock tree, so that the copy differs from the design in function. The equivalence check of
netlists must find the difference.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spoil_netlist.py NETLIST COPY")
    text = open(sys.argv[1]).read()
    for match in re.finditer(r"^(\s*)sg13g2_nand2_1(\s+)(\S+)(\s*\()", text, re.M):
        name = match.group(3)
        if name.startswith(("spare_", "clk", "\\clk")):
            continue
        start, end = match.span()
        spoilt = f"{match.group(1)}sg13g2_nor2_1{match.group(2)}{name}{match.group(4)}"
        open(sys.argv[2], "w").write(text[:start] + spoilt + text[end:])
        print(f"spoil_netlist: {name} made a NOR gate")
        return 0
    sys.exit("spoil_netlist: no NAND gate of the logic in the netlist")


if __name__ == "__main__":
    sys.exit(main())
