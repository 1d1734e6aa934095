#!/usr/bin/env python3
"""Writes the sign-off's feed points for the static drop from a layout's DEF.

    python3 flow/power_sources.py build/pnr/final.def signoff/power_sources.toml

The chip's TopMetal2 straps run east-west over the block at the pitch that the integration
notes give, and meet the block's TopMetal1 straps of their own net. Each crossing is a feed
point.
"""
import re
import sys

CHIP_STRAP_PITCH_UM = 150.0
CHIP_STRAP_FIRST_UM = 75.0
NETS = ("VDD", "VSS")

STRIPE = re.compile(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")


def read_straps(path):
    units = None
    height = None
    straps = {net: [] for net in NETS}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                height = numbers[3] - numbers[1]
            elif text.startswith("SPECIALNETS"):
                in_special = True
            elif text.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special and text.startswith("- "):
                net = text.split()[1]
            elif in_special and net in straps:
                match = STRIPE.search(text)
                if match:
                    x0, y0 = int(match.group(2)), int(match.group(3))
                    x1 = x0 if match.group(4) == "*" else int(match.group(4))
                    y1 = y0 if match.group(5) == "*" else int(match.group(5))
                    if x0 == x1 and y0 != y1:
                        straps[net].append((x0, min(y0, y1), max(y0, y1)))
    if units is None or height is None:
        raise SystemExit(f"FAIL {path}: no UNITS or DIEAREA")
    return units, height, straps


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    def_path, out_path = sys.argv[1:]
    units, height, straps = read_straps(def_path)
    rows = []
    y = CHIP_STRAP_FIRST_UM
    while y * units < height:
        rows.append(y)
        y += CHIP_STRAP_PITCH_UM
    lines = [f"# written by flow/power_sources.py from {def_path}, do not edit",
             "# feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps",
             "[power]"]
    for net in NETS:
        points = []
        for x, low, high in sorted(straps[net]):
            for row in rows:
                if low <= row * units <= high:
                    points.append(f'["TopMetal1", {x / units:.3f}, {row:.3f}]')
        if not points:
            raise SystemExit(f"FAIL {def_path}: no TopMetal1 strap of {net} under a chip strap")
        lines.append(f"sources.{net} = [")
        lines.extend(f"    {point}," for point in points)
        lines.append("]")
        print(f"{net}: {len(points)} feed points")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
