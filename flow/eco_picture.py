import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_picture import PLATFORM, Picture  # noqa: E402

CELL_COLOUR = "#d9d9d9"
USED_COLOUR = "#d62728"
SPARE_COLOUR = "#000000"
REWIRED_COLOUR = "#1f77b4"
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
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--patch", required=True, help="the change, for its spare cells and nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--margin", type=float, default=20.0)
    arguments = parser.parse_args()

    sizes = cell_sizes()
    eco = components(arguments.eco)
    used = set()
    nets = set()
    rewired = set()
    with open(arguments.patch) as patch:
        for line in patch:
            words = line.split()
            name = line.split("{", 1)[1].split("}", 1)[0] if "{" in line else ""
            if line.startswith("eco_spare "):
                used.add(name)
            elif line.startswith("eco_touched_net "):
                nets.add(name)
            elif line.startswith("eco_connect ") and not name.startswith("spare_"):
                rewired.add(name)
    if not used:
        sys.exit("eco picture: the change uses no spare cell")
    missing = [name for name in used | rewired if name not in eco]
    if missing:
        sys.exit(f"eco picture: {missing[:3]} not in {arguments.eco}")
    segments = wires(arguments.eco, nets)

    xs = [eco[name][1] for name in used | rewired] + [x for _, (x, _), _ in segments] + [x for _, _, (x, _) in segments]
    ys = [eco[name][2] for name in used | rewired] + [y for _, (_, y), _ in segments] + [y for _, _, (_, y) in segments]
    margin = round(arguments.margin * 1000)
    box = db.Box(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
    picture = Picture(box.to_dtype(0.001))

    cells = picture.layer(CELL_COLOUR, "#a0a0a0")
    spares = picture.layer("#ffffff", SPARE_COLOUR, line=1, filled=False)
    for name, (master, x, y) in eco.items():
        if master in sizes and not master.startswith("sg13g2_fill") and name not in used and name not in rewired:
            width, height = sizes[master]
            if box.overlaps(db.Box(x, y, x + width, y + height)):
                (spares if name.startswith("spare_") else cells).insert(db.Box(x, y, x + width, y + height))
    layers = {layer: picture.layer(colour) for layer, colour in WIRE_COLOURS.items()}
    for layer, (x0, y0), (x1, y1) in segments:
        if layer in layers:
            half = WIRE_WIDTH // 2
            layers[layer].insert(db.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half,
                                        max(y0, y1) + half))
    for names, colour in ((rewired, REWIRED_COLOUR), (used, USED_COLOUR)):
        shapes = picture.layer(colour, colour)
        for name in names:
            master, x, y = eco[name]
            width, height = sizes[master]
            shapes.insert(db.Box(x, y, x + width, y + height))

    height = picture.save(arguments.out, arguments.width)
    print(f"{arguments.out}: {len(used)} spare cells used, {len(rewired)} cells rewired, {len(nets)} nets, "
          f"{len(segments)} wire segments, {arguments.width} x {height} px")


if __name__ == "__main__":
    main()
