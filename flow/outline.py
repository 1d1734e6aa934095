#!/usr/bin/env python3
"""Die and lane fences of the floorplan, from the cell area of a measured layout.

    outline.py measure --place PLACED.def --final ROUTED.def [--note TEXT] [--out FILE]
    outline.py derive [--measured FILE] [--out FILE] [--kept FILE]

measure writes flow/outline.json, derive reads it with the floorplan settings and writes
flow/outline.tcl. The derivation is explained in the plan, section Outline. With --kept, derive
also prints the die and fences of that settings file and the utilization and lane fill that the
measured layout has in them.
"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
MEASURED = os.path.join(HERE, "outline.json")
DERIVED = os.path.join(HERE, "outline.tcl")
LIMITS = os.path.join(ROOT, "signoff", "ortler_nbm.limits.toml")

SETTINGS = ("core_margin lane_rows lane_trunk_channel lane_channel lane_margin lane_fill_limit lane_fill_aim "
            "macro_halo capture_channel north_row_gap north_strip history_channel utilization_aim aspect_aim "
            "lef_files north_row_order site_name").split()


def fail(message):
    print(f"outline: {message}", file=sys.stderr)
    sys.exit(1)


def settings():
    """The floorplan settings, as settings.tcl gives them."""
    script = ("set ::env(PDK_ROOT) [expr { [info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : {/opt/pdk} }]\n"
              "source flow/settings.tcl\n"
              + "".join(f'puts "{name}\\t[set ::{name}]"\n' for name in SETTINGS))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        fail(f"settings.tcl: {result.stderr.strip()}")
    values = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        fail(f"settings.tcl sets no {' '.join(missing)}")
    return values


def read_lef(paths):
    sizes = {}
    site = None
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes["site " + name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    """Cell area inside each fence and in total, and the macros by instance."""
    units = None
    fences = {}
    cells = []
    macros = {}
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("REGIONS", "COMPONENTS", "GROUPS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "REGIONS" and words[0] == "-":
                box = [float(value) / units for value in re.findall(r"-?\d+", " ".join(words[2:]))[:4]]
                fences[words[1]] = box
            elif section == "COMPONENTS" and words[0] == "-":
                master = words[2]
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if master not in sizes:
                    fail(f"{path}: no LEF size for {master}")
                if not place:
                    fail(f"{path}: {words[1]} is not placed")
                width, height = sizes[master]
                x, y = float(place.group(1)) / units, float(place.group(2)) / units
                if master.startswith("RM_IHPSG13"):
                    macros[words[1]] = master
                elif not re.match(r"sg13g2_(fill|decap)", master):
                    cells.append((x + width / 2, y + height / 2, width * height))
    if units is None or not cells:
        fail(f"{path}: no UNITS or no placed cells")
    lanes = {}
    for name, (x0, y0, x1, y1) in fences.items():
        if re.fullmatch(r"lane\d+", name):
            area = sum(a for x, y, a in cells if x0 <= x < x1 and y0 <= y < y1)
            lanes[name] = round(area, 1)
    return {"cells_um2": round(sum(a for _, _, a in cells), 1), "cells": len(cells), "lanes": lanes,
            "macros": macros}


def measure(arguments):
    values = settings()
    sizes = read_lef(values["lef_files"].split())
    placed = read_def(arguments.place, sizes)
    final = read_def(arguments.final, sizes)
    if not placed["lanes"]:
        fail(f"{arguments.place}: no lane fences")
    roles = {}
    for instance, master in placed["macros"].items():
        match = re.search(r"(cap_mem\d|uw_mem|hyp_mem|peak_mem\d|hist_mem\d)", instance)
        if not match:
            fail(f"macro {instance} has no role")
        roles[match.group(1)] = [sizes[master][0], sizes[master][1]]
    record = {
        "note": arguments.note,
        "layouts": [arguments.place, arguments.final],
        "lanes_um2": dict(sorted(placed["lanes"].items())),
        "cells_placed_um2": placed["cells_um2"],
        "cells_final_um2": final["cells_um2"],
        "macros_um": dict(sorted(roles.items())),
    }
    text = json.dumps(record, indent=1)
    text = re.sub(r"\[\s+([\d.]+),\s+([\d.]+)\s+\]", r"[\1, \2]", text)
    with open(arguments.out, "w") as stream:
        stream.write(text + "\n")
    print(f"measured figures written to {arguments.out}")


def snap(value, origin, step, up):
    steps = (value - origin) / step
    return origin + step * (math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6))


class Floorplan:
    """The outline as floorplan.tcl lays it out: core, capture cluster, north row, history stack
    and the band left for the lane fences."""

    def __init__(self, values, record, site):
        self.margin = float(values["core_margin"])
        self.site_width, self.row_height = site
        self.rows = int(values["lane_rows"])
        self.columns = 4 if len(record["lanes_um2"]) <= 8 else 5
        self.halo = float(values["macro_halo"])
        self.macros = record["macros_um"]
        self.north = values["north_row_order"].split()
        self.north_gap = float(values["north_row_gap"])
        self.strip = float(values["north_strip"])
        self.capture_channel = float(values["capture_channel"])
        self.history_channel = float(values["history_channel"])
        self.lane_margin = float(values["lane_margin"])
        grid = lambda length, step: math.ceil(length / step - 1e-6) * step
        self.lane_gap = grid(float(values["lane_channel"]), self.site_width)
        self.trunk_gap = grid(float(values["lane_trunk_channel"]), self.site_width)
        self.row_gap = grid(float(values["lane_channel"]), self.row_height)

    def lay(self, die_width, die_height):
        site, row = self.site_width, self.row_height
        x0 = snap(self.margin, 0, site, True)
        y0 = snap(self.margin, 0, row, True)
        x1 = x0 + math.floor((die_width - x0 - self.margin) / site + 1e-6) * site
        y1 = y0 + math.floor((die_height - y0 - self.margin) / row + 1e-6) * row
        cap_width, cap_height = self.macros["cap_mem0"]
        capture_top = snap(y0 + cap_height + self.capture_channel, y0, row, True) + cap_height
        x = x1
        north_bottom = y1
        for role in reversed(self.north):
            width, height = self.macros[role]
            x = snap(x - width, x0, site, False)
            north_bottom = min(north_bottom, snap(y1 - height, y0, row, False))
            x -= self.north_gap
        north_west = x + self.north_gap
        strip_bottom = north_bottom - self.strip
        hist_width, hist_height = self.macros["hist_mem0"]
        hist_x = snap(x1 - hist_width, x0, site, False)
        stack_bottom = strip_bottom - 3 * hist_height - 3 * self.history_channel
        fences_x0 = snap(x0 + self.lane_margin, x0, site, True)
        fences_y0 = snap(capture_top + self.halo, y0, row, True)
        room_x = hist_x - self.halo - fences_x0 - (self.columns - 2) * self.lane_gap - self.trunk_gap
        room_y = strip_bottom - fences_y0 - (self.rows - 1) * self.row_gap
        return {
            "core": (x1 - x0, y1 - y0),
            "fence": (math.floor(room_x / self.columns / site + 1e-6) * site,
                      math.floor(room_y / self.rows / row + 1e-6) * row),
            "fits": north_west >= x0 - 1e-6 and stack_bottom >= y0 - 1e-6,
        }

    def smallest(self, width, height):
        """The smallest die, in whole microns, whose band holds fences of this size."""
        die_width = die_height = 100.0
        while self.lay(die_width, die_height)["fence"][0] < width - 1e-6 or not self.lay(die_width, 1e5)["fits"]:
            die_width += 1
        while self.lay(die_width, die_height)["fence"][1] < height - 1e-6 or not self.lay(die_width, die_height)["fits"]:
            die_height += 1
        return die_width, die_height


def derive(arguments):
    values = settings()
    if not os.path.exists(arguments.measured):
        fail(f"{arguments.measured} missing, run measure first")
    record = json.load(open(arguments.measured))
    goals = [goal for goal in tomllib.load(open(LIMITS, "rb")).get("goal", []) if goal.get("figure") == "die_area_um2"]
    if not goals or "max" not in goals[0]:
        fail(f"{LIMITS} sets no maximum die_area_um2")
    die_limit = float(goals[0]["max"])
    site = read_lef(values["lef_files"].split()).get("site " + values["site_name"])
    if site is None:
        fail(f"no site {values['site_name']} in the LEF files")
    plan = Floorplan(values, record, site)
    limit = float(values["lane_fill_limit"])
    aim = float(values["lane_fill_aim"])
    utilization_aim = float(values["utilization_aim"])
    aspect = float(values["aspect_aim"])
    if aim > limit:
        fail(f"lane fill aim {aim}% over the check's limit {limit}%")

    fullest = max(record["lanes_um2"], key=record["lanes_um2"].get)
    lane_area = record["lanes_um2"][fullest]
    macro_area = sum(width * height for width, height in record["macros_um"].values())
    used = record["cells_final_um2"] + macro_area

    # outline at the utilization aim and the aspect ratio, within the locked die area, and the
    # fences that it leaves
    core_area = used / (utilization_aim / 100.0)
    margin = 2 * plan.margin
    die_height = (margin * (1 + aspect) + math.sqrt((margin * (1 + aspect)) ** 2
                                                    - 4 * aspect * (margin ** 2 - core_area))) / (2 * aspect)
    aim_die = (math.ceil(aspect * die_height), math.ceil(die_height))
    limited = aim_die[0] * aim_die[1] > die_limit
    if limited:
        die_height = math.sqrt(die_limit / aspect)
        aim_die = (math.floor(aspect * die_height), math.floor(die_height))
        while aim_die[0] * aim_die[1] > die_limit:
            aim_die = (aim_die[0], aim_die[1] - 1)
    aim_layout = plan.lay(*aim_die)
    aim_fence = aim_layout["fence"]
    aim_fill = 100.0 * lane_area / (aim_fence[0] * aim_fence[1])

    # outline from the fullest fence at the fill aim, at the aspect ratio where the north row allows
    fence_area = lane_area / (aim / 100.0)
    best = None
    width = plan.site_width * math.ceil(200 / plan.site_width)
    while width < 1000:
        height = plan.row_height * math.ceil(fence_area / width / plan.row_height - 1e-9)
        die = plan.smallest(width, height)
        score = (die[0] * die[1] > die_limit, round(abs(die[0] / die[1] - aspect), 2), die[0] * die[1])
        if best is None or score < best[0]:
            best = (score, die, (width, height))
        width += 4 * plan.site_width

    lanes_decide = aim_fill > aim or not aim_layout["fits"]
    die, fence = (best[1], best[2]) if lanes_decide else (aim_die, aim_fence)
    layout = plan.lay(*die)
    core_width, core_height = layout["core"]
    utilization = 100.0 * used / (core_width * core_height)
    fill = 100.0 * lane_area / (fence[0] * fence[1])

    if die[0] * die[1] > die_limit:
        print(f"outline: the die of {die[0] * die[1]:,.0f} um2 exceeds the locked {die_limit:,.0f} um2",
              file=sys.stderr)
    with open(arguments.out, "w") as stream:
        stream.write("# generated by flow/outline.py derive from flow/outline.json (make outline)\n")
        stream.write(f"set die_width {die[0]:.1f}\n")
        stream.write(f"set die_height {die[1]:.1f}\n")
        stream.write(f"set lane_width {fence[0]:.2f}\n")
        stream.write(f"set lane_height {fence[1]:.2f}\n")

    rows = [
        (f"fullest lane at placement ({fullest})", f"{lane_area:,.0f} um2"),
        (f"its fence at {aim:.1f}% fill", f"{fence_area:,.0f} um2"),
        ("cells after global route", f"{record['cells_final_um2']:,.0f} um2"),
        ("macros", f"{macro_area:,.0f} um2"),
        (f"die at {utilization_aim:.0f}% and {aspect:.1f}:1"
         + (f", held to {die_limit / 1e6:.3f} mm2" if limited else ""), f"{aim_die[0]:.0f} x {aim_die[1]:.0f} um"),
        ("its fences", f"{aim_fence[0]:.2f} x {aim_fence[1]:.2f} um, {aim_fill:.1f}% full"),
        ("outline set by", "the fullest lane" if lanes_decide else f"{utilization_aim:.0f}% utilization"),
        ("lane fence", f"{fence[0]:.2f} x {fence[1]:.2f} um, {fill:.1f}% full"),
        ("core", f"{core_width:.2f} x {core_height:.2f} um"),
        ("die", f"{die[0]:.0f} x {die[1]:.0f} um, {die[0] * die[1]:,.0f} um2, {die[0] / die[1]:.2f}:1"),
        ("utilization", f"{utilization:.1f}%"),
    ]
    if arguments.kept:
        kept = read_outline(arguments.kept)
        kept_layout = plan.lay(kept["die_width"], kept["die_height"])
        kept_width, kept_height = kept_layout["core"]
        kept_fence = (kept["lane_width"], kept["lane_height"])
        rows += [
            (f"kept die ({arguments.kept})", f"{kept['die_width']:.0f} x {kept['die_height']:.0f} um, "
             + ("the same as derived" if (kept["die_width"], kept["die_height"]) == tuple(die) else "not the derived one")),
            ("kept lane fence", f"{kept_fence[0]:.2f} x {kept_fence[1]:.2f} um, "
             f"{100.0 * lane_area / (kept_fence[0] * kept_fence[1]):.1f}% full"),
            ("utilization at the kept die", f"{100.0 * used / (kept_width * kept_height):.1f}%"),
        ]
    key = max(len(row[0]) for row in rows)
    for name, value in rows:
        print(f"{name:{key}s}  {value}")
    print(f"settings written to {arguments.out}")
    if die[0] * die[1] > die_limit:
        sys.exit(1)


def read_outline(path):
    """Die and fence of a settings file that derive wrote."""
    if not os.path.exists(path):
        fail(f"{path} missing")
    values = dict(re.findall(r"^set (die_width|die_height|lane_width|lane_height) ([\d.]+)$", open(path).read(), re.M))
    missing = [name for name in ("die_width", "die_height", "lane_width", "lane_height") if name not in values]
    if missing:
        fail(f"{path} sets no {' '.join(missing)}")
    return {name: float(value) for name, value in values.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    measuring = commands.add_parser("measure")
    measuring.add_argument("--place", required=True)
    measuring.add_argument("--final", required=True)
    measuring.add_argument("--note", default="")
    measuring.add_argument("--out", default=MEASURED)
    deriving = commands.add_parser("derive")
    deriving.add_argument("--measured", default=MEASURED)
    deriving.add_argument("--out", default=DERIVED)
    deriving.add_argument("--kept", help="settings of the outline in use, reported beside the derived one")
    arguments = parser.parse_args()
    if arguments.command == "measure":
        measure(arguments)
    else:
        derive(arguments)


if __name__ == "__main__":
    main()
