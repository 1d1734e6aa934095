#!/usr/bin/env python3
"""Global-route congestion by region, and a small picture of it.

Reads the congestion report of the global route (gcell edges over their adjusted capacity) and
the DEF of the same stage. Prints the tracks over capacity at the west mouths of the history
channels, at the east margin beside the history stack and in total, and draws the die with its
SRAMs in grey and each congested gcell in red, darker the more tracks it lacks.
"""

import argparse
import os
import re
import struct
import sys
import zlib

EDGE = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n"
    r"\tsrcs:[^\n]*\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer [^\n]*\n"
)
COMPONENT = re.compile(r"^\s*- (\S+) (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")

# the mouth reaches this far on each side of the stack's west edge, the margin this far inside
# the core's east edge
MOUTH_UM = 100.0
MARGIN_UM = 100.0


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_edges(path):
    text = open(path).read()
    edges = []
    for match in EDGE.finditer(text):
        kind, capacity, usage, over, x0, y0, x1, y1 = match.groups()
        edges.append((kind, int(capacity), int(usage), int(over),
                      float(x0), float(y0), float(x1), float(y1)))
    blocks = text.count("violation type:")
    if blocks != len(edges):
        fail(f"{path}: {blocks - len(edges)} of {blocks} entries not understood")
    return edges


def macro_sizes(kit):
    sizes = {}
    folder = os.path.join(kit, "sg13g2_sram", "lef")
    for name in os.listdir(folder):
        text = open(os.path.join(folder, name)).read()
        for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[macro] = (float(width), float(height))
    if not sizes:
        fail(f"no SRAM sizes in {folder}")
    return sizes


def read_def(path, sizes):
    units = die = None
    macros = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif "RM_IHPSG13" in line:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    fail(f"no size for {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((name, float(x) / units, float(y) / units, width, height))
            elif line.startswith("PINS") or line.startswith("NETS"):
                break
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    die = [value / units for value in die]
    return die, macros


def regions(macros):
    stack = sorted((macro for macro in macros if "u_history." in macro[0] or "u_peak_mem1" in macro[0]),
                   key=lambda macro: macro[2])
    if len(stack) < 2:
        fail("history stack not found among the SRAMs")
    west = min(macro[1] for macro in stack)
    east = max(macro[1] + macro[3] for macro in stack)
    mouths = []
    for lower, upper in zip(stack, stack[1:]):
        name = f"mouth {lower[0].split('.')[-2]} / {upper[0].split('.')[-2]}"
        mouths.append((name, west - MOUTH_UM, lower[2] + lower[4], west + MOUTH_UM, upper[2]))
    bottom = stack[0][2]
    top = stack[-1][2] + stack[-1][4]
    channel = upper[2] - (lower[2] + lower[4])
    mouths.insert(0, (f"mouth under {stack[0][0].split('.')[-2]}", west - MOUTH_UM, bottom - channel,
                      west + MOUTH_UM, bottom))
    margin = ("east margin", east - MARGIN_UM, bottom - channel, east + MARGIN_UM, top)
    return mouths + [margin]


def inside(edge, box):
    x = (edge[4] + edge[6]) / 2
    y = (edge[5] + edge[7]) / 2
    return box[1] <= x < box[3] and box[2] <= y < box[4]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def draw(path, die, macros, edges, boxes, width):
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width, max(left + 1, int((x1 - die[0]) * scale)))
        low = max(0, int((y0 - die[1]) * scale))
        high = min(height, max(low + 1, int((y1 - die[1]) * scale)))
        for row in range(height - high, height - low):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    def frame(x0, y0, x1, y1, colour):
        line = 1 / scale
        fill(x0, y0, x1, y0 + line, colour)
        fill(x0, y1 - line, x1, y1, colour)
        fill(x0, y0, x0 + line, y1, colour)
        fill(x1 - line, y0, x1, y1, colour)

    for _, x, y, w, h in macros:
        fill(x, y, x + w, y + h, (200, 200, 200))
    worst = max((edge[3] for edge in edges), default=1)
    for edge in sorted(edges, key=lambda edge: edge[3]):
        shade = int(200 * (1 - edge[3] / worst))
        fill(edge[4], edge[5], edge[6], edge[7], (255, shade, shade))
    for box in boxes:
        frame(box[1], box[2], box[3], box[4], (0, 0, 160))
    frame(die[0], die[1], die[2], die[3], (0, 0, 0))
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref"))
    parser.add_argument("--image")
    parser.add_argument("--width", type=int, default=620)
    arguments = parser.parse_args()

    edges = read_edges(arguments.report)
    die, macros = read_def(arguments.def_file, macro_sizes(arguments.kit))
    boxes = regions(macros)

    print(f"{'region':40s} {'edges':>6s} {'tracks over':>11s} {'worst':>6s}")
    for box in boxes:
        chosen = [edge for edge in edges if inside(edge, box)]
        print(f"{box[0]:40s} {len(chosen):6d} {sum(edge[3] for edge in chosen):11d} "
              f"{max((edge[3] for edge in chosen), default=0):6d}")
    print(f"{'whole die':40s} {len(edges):6d} {sum(edge[3] for edge in edges):11d} "
          f"{max((edge[3] for edge in edges), default=0):6d}")

    if arguments.image:
        draw(arguments.image, die, macros, edges, boxes, arguments.width)
        print(f"picture written to {arguments.image}")


if __name__ == "__main__":
    main()
