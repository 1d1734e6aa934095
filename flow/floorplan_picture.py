#!/usr/bin/env python3
"""Floorplan picture of a routed DEF: cells coloured by unit, SRAMs, lane regions and the core
clock's root and trunk."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

LANE_COLOURS = ["#3b6fb6", "#5fb35a", "#2f9e9a", "#7c6fc4", "#8fc46f", "#6aa6e0", "#a393dd", "#4fc0b8"]

# units by the instance-name prefix that synthesis keeps on registers and macros
UNITS = [
    ("capture", "capture, reader", "#f28e2b", r"u_capture"),
    ("search", "search control", "#f1ce63", r"u_search_control"),
    ("peak", "peak merge", "#d62728", r"u_peak_merge"),
    ("history", "history", "#8c564b", r"u_history"),
    ("report", "report out", "#ff9da7", r"u_report_out"),
    ("scheduler", "scheduler, config", "#bcbd22", r"u_(scheduler|config_regs)"),
    ("ahb", "AHB slave", "#e15acf", r"u_ahb_slave"),
    ("control", "clocks, stop", "#6b2737", r"u_(clock_reset|stop_control)"),
    ("spare", "spare cells", "#000000", r"spare_"),
]
SRAM_COLOUR = "#8a8a8a"
OTHER_COLOUR = "#dadada"
TRUNK_COLOUR = "#000000"
TEXT_COLOUR = "#000000"

FILL_MASTERS = re.compile(r"sg13g2_(fill|decap)_")
CLOCK_TREE = re.compile(r"(clkbuf|clock_delay|scan_clock)_")
OUTPUT_PINS = ("X", "Y", "GCLK")


def view(kind, name):
    for folder in (os.path.join(PLATFORM, kind), os.path.join(KIT, "sg13g2_sram", kind)):
        path = os.path.join(folder, f"{name}.{kind}")
        if os.path.exists(path):
            return path
    sys.exit(f"no {kind} view of {name}")


def macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def statements(text, end):
    """DEF statements of one section, each '- ...' joined up to its semicolon."""
    parts = []
    for line in text:
        if line.startswith(end):
            break
        stripped = line.strip()
        if stripped.startswith("- "):
            parts = [stripped]
        elif parts:
            parts.append(stripped)
        if parts and stripped.endswith(";"):
            yield " ".join(parts)
            parts = []


def read_def(path, wanted_routes):
    design = {"cells": {}, "nets": {}, "routes": {}, "die": None}
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
                design["die"] = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                for statement in statements(text, "END COMPONENTS"):
                    words = statement.split()
                    name, master = words[1], words[2]
                    if FILL_MASTERS.match(master):
                        continue
                    found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if found:
                        design["cells"][name] = (master, float(found.group(1)) / dbu,
                                                 float(found.group(2)) / dbu, found.group(3))
            elif line.startswith("NETS"):
                for statement in statements(text, "END NETS"):
                    head, _, rest = statement.partition(" + ")
                    name = head.split()[1]
                    design["nets"][name] = (re.findall(r"\( (\S+) (\S+) \)", head), "USE CLOCK" in statement)
                    if wanted_routes(name, statement):
                        design["routes"][name] = segments(rest, dbu)
    return design


def segments(routing, dbu):
    lines = []
    for piece in re.split(r"\bNEW\b|\+ ROUTED\b", routing):
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", piece)
        if len(points) < 2 or "RECT" in piece:
            continue
        last = None
        track = []
        for x, y in points:
            x = last[0] if x == "*" else float(x) / dbu
            y = last[1] if y == "*" else float(y) / dbu
            last = (x, y)
            track.append(db.DPoint(x, y))
        lines.append(track)
    return lines


def unit_of(name, unit_patterns):
    found = re.match(r"g_lane\\?\[(\d+)\\?\]", name)
    if found:
        return f"lane{found.group(1)}"
    for key, pattern in unit_patterns:
        if pattern.match(name):
            return key
    return None


def label_cells(design, max_fanout):
    """Named cells take their unit from the name. Unnamed logic takes, one level a round, the
    most common unit among its labelled neighbours over nets of low fanout."""
    unit_patterns = [(key, re.compile(pattern)) for key, _, _, pattern in UNITS]
    label = {}
    for name in design["cells"]:
        unit = unit_of(name, unit_patterns)
        if unit:
            label[name] = unit
    neighbours = defaultdict(list)
    for members, clock in design["nets"].values():
        insts = [inst for inst, pin in members if inst != "PIN" and inst in design["cells"]]
        if clock or len(insts) > max_fanout:
            continue
        for inst in insts:
            neighbours[inst].extend(insts)
    frontier = set(label)
    while frontier:
        candidates = {other for inst in frontier for other in neighbours[inst]
                      if other not in label and not CLOCK_TREE.match(other)}
        decided = {}
        for inst in candidates:
            votes = Counter(label[other] for other in neighbours[inst] if other in label)
            decided[inst] = votes.most_common(1)[0][0]
        label.update(decided)
        frontier = set(decided)
    return label


def clock_trunk(design, port, levels):
    """Nets from the clock port through the root mux to the root gate, and the gate's tree
    down the given number of buffer levels."""
    nets_of = defaultdict(list)
    for net, (members, _) in design["nets"].items():
        for inst, pin in members:
            nets_of[inst].append((net, pin))

    def output_net(inst):
        return next((net for net, pin in nets_of[inst] if pin in OUTPUT_PINS), None)

    def path_to_mux(gate):
        path = []
        net = next(net for net, pin in nets_of[gate] if pin == "CLK")
        while True:
            path.append(net)
            driver = next((inst for inst, pin in design["nets"][net][0] if pin in OUTPUT_PINS), None)
            if driver == mux:
                return path
            if driver is None or driver in gates:
                return None
            net = next((net for net, pin in nets_of[driver] if pin == "A"), None)
            if net is None:
                return None

    # the bank gates hang below the root gate, so only the root gate reaches the mux through buffers
    members, _ = design["nets"][port]
    mux = next(inst for inst, pin in members if pin == "A0")
    gates = {inst for inst in design["cells"] if any(pin == "GCLK" for _, pin in nets_of[inst])}
    roots = [(gate, path) for gate in gates for path in [path_to_mux(gate)] if path]
    if len(roots) != 1:
        sys.exit(f"expected one root clock gate, found {len(roots)}")
    gate, path = roots[0]
    trunk = [port] + path

    level = [output_net(gate)]
    for _ in range(levels):
        trunk.extend(level)
        below = []
        for net in level:
            for inst, pin in design["nets"][net][0]:
                if pin == "A" and CLOCK_TREE.match(inst):
                    below.append(output_net(inst))
        level = [net for net in below if net]
    return mux, gate, trunk


class Picture:
    def __init__(self, box):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.box = box
        self.layers = []

    def layer(self, fill, frame=None, line=1, filled=True):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, frame or fill, line, filled))
        return self.top.shapes(index)

    def text(self, shapes, string, x, y, align="left"):
        """Texts are drawn in the view's own font, so they keep their size in pixels."""
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.font = 0
        text.halign = {"left": 0, "centre": 1, "right": 2}[align]
        text.valign = 1
        shapes.insert(text)

    def save(self, path, width_px):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-point-mode", "false")
        view.clear_layers()
        for index, fill, frame, line, filled in self.layers:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = 0 if filled else 1
            node.width = line
            view.insert_layer(view.end_layers(), node)
        height_px = round(width_px * self.box.height() / self.box.width())
        view.save_image_with_options(path, width_px, height_px, 0, 1, 0, self.box, False)
        return height_px


def sram_name(inst):
    found = re.findall(r"(\w+_mem\d*)", inst.replace("\\", ""))
    return found[-1].removeprefix("u_") if found else inst


def draw(design, sizes, label, mux, gate, trunk, args):
    die = design["die"]
    margin = die.width() * 0.01
    scale = (die.width() + 2 * margin) / args.width
    # the third column holds the longest names
    column_starts = [0.0, 0.24, 0.49, 0.76]
    columns = len(column_starts)
    entries = [("SRAM", "sram")] + [(text, key) for key, text, _, _ in UNITS] + [("clock buffers", "other")]
    rows = (len(entries) + columns - 1) // columns + 1
    # the run's name goes beside a last row of one or two units, else on a row of its own
    run_row = rows - 1
    if len(entries) % columns not in (1, 2):
        rows += 1
        run_row = rows - 1
    row_height = 16 * scale
    legend_height = (rows + 1) * row_height
    box = db.DBox(die.left - margin, die.bottom - margin - legend_height, die.right + margin, die.top + margin)
    picture = Picture(box)

    colours = {key: colour for key, _, colour, _ in UNITS}
    colours.update({f"lane{lane}": colour for lane, colour in enumerate(LANE_COLOURS)})
    shapes = {key: picture.layer(colour) for key, colour in [("other", OTHER_COLOUR)] + list(colours.items())}
    shapes["sram"] = picture.layer(SRAM_COLOUR, "#4d4d4d")
    lane_frames = picture.layer("#ffffff", "#1f1f1f", filled=False)
    die_frame = picture.layer("#ffffff", "#4d4d4d", filled=False)
    trunk_shapes = picture.layer(TRUNK_COLOUR, line=max(3, args.width // 400))
    marks = picture.layer("#ffffff", "#000000", line=2)
    label_backs = picture.layer("#ffffff", line=0)
    # a text layer drawn with lines of width 0 leaves out the dot at each text's origin
    texts = picture.layer(TEXT_COLOUR, line=0)
    white_texts = picture.layer("#ffffff", line=0)

    die_frame.insert(die)

    # cells and macros
    lane_boxes = defaultdict(db.DBox)
    srams = []
    for name, (master, x, y, _) in design["cells"].items():
        if master not in sizes:
            sys.exit(f"no size for {master} of {name}")
        width, height = sizes[master]
        cell = db.DBox(x, y, x + width, y + height)
        if master.startswith("RM_IHPSG13_"):
            shapes["sram"].insert(cell)
            srams.append((sram_name(name), cell))
            continue
        unit = label.get(name, "other")
        shapes[unit].insert(cell)
        if unit.startswith("lane") and name.startswith("g_lane"):
            lane_boxes[unit] += cell

    for name, cell in srams:
        picture.text(white_texts, name, cell.center().x, cell.center().y, "centre")
    if len(lane_boxes) != len(LANE_COLOURS):
        sys.exit(f"{len(lane_boxes)} lanes found, the picture has colours for {len(LANE_COLOURS)}")
    for unit, lane_box in lane_boxes.items():
        lane_frames.insert(lane_box)
        corner = db.DPoint(lane_box.left + 2 * scale, lane_box.top - 2 * scale)
        label_backs.insert(db.DBox(corner.x, corner.y - 14 * scale, corner.x + 52 * scale, corner.y))
        picture.text(texts, unit.replace("lane", "lane "), corner.x + 3 * scale, corner.y - 7 * scale)

    # clock root and trunk
    for net in trunk:
        for track in design["routes"].get(net, []):
            trunk_shapes.insert(db.DPath(track, 0))
    for inst in (mux, gate):
        _, x, y, _ = design["cells"][inst]
        marks.insert(db.DPolygon.ellipse(db.DBox(x, y, x, y).enlarged(4 * scale, 4 * scale), 24))

    # legend
    swatch = 10 * scale
    top = die.bottom - margin - row_height / 2
    for index, (text, key) in enumerate(entries):
        x = die.left + column_starts[index % columns] * die.width()
        y = top - (index // columns + 1) * row_height
        shapes[key].insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        picture.text(texts, text, x + swatch * 1.5, y)
    if args.run:
        picture.text(texts, args.run, die.right, top - run_row * row_height, "right")
    y = top - rows * row_height
    for lane in range(len(LANE_COLOURS)):
        x = die.left + lane * swatch
        shapes[f"lane{lane}"].insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    picture.text(texts, "lanes 0 to 7", die.left + (len(LANE_COLOURS) + 0.5) * swatch, y)
    x = die.left + column_starts[2] * die.width()
    trunk_shapes.insert(db.DPath([db.DPoint(x, y), db.DPoint(x + swatch * 1.5, y)], 0))
    picture.text(texts, f"{args.clock} trunk", x + swatch * 2, y)
    x = die.left + column_starts[3] * die.width() + swatch / 2
    marks.insert(db.DPolygon.ellipse(db.DBox(x, y, x, y).enlarged(4 * scale, 4 * scale), 24))
    picture.text(texts, "root mux, gate", x + swatch, y)

    height = picture.save(args.out, args.width)
    print(f"{args.out}: {args.width} x {height} pixels")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--trunk-levels", type=int, default=6)
    parser.add_argument("--max-fanout", type=int, default=12)
    parser.add_argument("--run", default="", help="name of the run, printed under the legend")
    args = parser.parse_args()

    design = read_def(args.def_file, lambda name, statement: "USE CLOCK" in statement)
    blocks = sorted({master for master, *_ in design["cells"].values() if master.startswith("RM_IHPSG13_")})
    sizes = macro_sizes([os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")] + [view("lef", name) for name in blocks])
    print(f"{len(design['cells'])} cells, {len(design['nets'])} nets")
    label = label_cells(design, args.max_fanout)
    mux, gate, trunk = clock_trunk(design, args.clock, args.trunk_levels)
    print(f"root mux {mux}, root gate {gate}, {len(trunk)} trunk nets")
    draw(design, sizes, label, mux, gate, trunk, args)


if __name__ == "__main__":
    main()
