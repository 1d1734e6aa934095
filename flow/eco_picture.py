#!/usr/bin/env python3
"""Picture of an ECO: the cells around it, the cells that it added and removed, and the wires of
the nets that it routed again."""

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_picture import PLATFORM, Picture  # noqa: E402

CELL_COLOUR = "#d9d9d9"
ADDED_COLOUR = "#d62728"
REMOVED_COLOUR = "#000000"
WIRE_COLOURS = {"Metal1": "#1f77b4", "Metal2": "#2ca02c", "Metal3": "#9467bd", "Metal4": "#ff7f0e",
                "Metal5": "#17becf"}
WIRE_WIDTH = 300


def cell_sizes():
    sizes = {}
    name = None
    with open(os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                name = None
    return sizes


def components(path):
    found = {}
    section = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return found


def wires(path, names):
    segments = []
    section = False
    current = None
    with open(path) as text:
        for line in text:
            if line.startswith("NETS"):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
            if current not in names or not ("ROUTED" in stripped or stripped.startswith("NEW")):
                continue
            words = stripped.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[words.index("ROUTED" if "ROUTED" in words else "NEW") + 1]
            points = []
            index = 0
            while index < len(words):
                if words[index] == "(" and words[index - 1] != "RECT":
                    x = points[-1][0] if words[index + 1] == "*" else int(words[index + 1])
                    y = points[-1][1] if words[index + 2] == "*" else int(words[index + 2])
                    points.append((x, y))
                    index = words.index(")", index)
                elif words[index] == "RECT":
                    break
                index += 1
            for start, end in zip(points, points[1:]):
                segments.append((layer, start, end))
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--patch", required=True, help="the patch, for the names of its nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--margin", type=float, default=20.0)
    arguments = parser.parse_args()

    sizes = cell_sizes()
    start = components(arguments.start)
    eco = components(arguments.eco)
    added = {name: place for name, place in eco.items() if name not in start}
    removed = {name: place for name, place in start.items() if name not in eco
               and not place[0].startswith("sg13g2_fill")}
    added = {name: place for name, place in added.items() if not place[0].startswith("sg13g2_fill")}
    if not added:
        sys.exit("eco picture: the ECO layout adds no cell")

    nets = set()
    with open(arguments.patch) as patch:
        for line in patch:
            if line.startswith("eco_touched_net"):
                nets.add(line.split("{", 1)[1].rsplit("}", 1)[0])
    segments = wires(arguments.eco, nets)

    xs = [x for _, x, _ in list(added.values()) + list(removed.values())]
    ys = [y for _, _, y in list(added.values()) + list(removed.values())]
    margin = round(arguments.margin * 1000)
    box = db.Box(min(xs) - margin, min(ys) - margin, max(xs) + margin + 10000, max(ys) + margin + 4000)
    picture = Picture(box.to_dtype(0.001))

    cells = picture.layer(CELL_COLOUR, "#a0a0a0")
    for name, (master, x, y) in eco.items():
        if master in sizes and not master.startswith("sg13g2_fill") and name not in added:
            width, height = sizes[master]
            if box.overlaps(db.Box(x, y, x + width, y + height)):
                cells.insert(db.Box(x, y, x + width, y + height))
    layers = {layer: picture.layer(colour) for layer, colour in WIRE_COLOURS.items()}
    for layer, (x0, y0), (x1, y1) in segments:
        if layer in layers:
            half = WIRE_WIDTH // 2
            layers[layer].insert(db.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half,
                                        max(y0, y1) + half))
    removed_shapes = picture.layer("#ffffff", REMOVED_COLOUR, line=2, filled=False)
    for master, x, y in removed.values():
        width, height = sizes[master]
        removed_shapes.insert(db.Box(x, y, x + width, y + height))
    added_shapes = picture.layer(ADDED_COLOUR, ADDED_COLOUR)
    for master, x, y in added.values():
        width, height = sizes[master]
        added_shapes.insert(db.Box(x, y, x + width, y + height))

    height = picture.save(arguments.out, arguments.width)
    print(f"{arguments.out}: {len(added)} cells added, {len(removed)} removed, {len(nets)} nets, "
          f"{len(segments)} wire segments, {arguments.width} x {height} px")


if __name__ == "__main__":
    main()
