#!/usr/bin/env python3
"""Stream a routed DEF out as GDS, with the layouts of the kit's cells and SRAMs merged in."""

import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")


def view(kind, name):
    """The platform's copy of a view where it has one, else the kit's."""
    for folder in (os.path.join(PLATFORM, kind),
                   os.path.join(KIT, "sg13g2_sram", kind),
                   os.path.join(KIT, "sg13g2_stdcell", kind)):
        path = os.path.join(folder, f"{name}.{kind}")
        if os.path.exists(path):
            return path
    sys.exit(f"no {kind} view of {name}")


def masters(def_file):
    names = set()
    in_components = False
    with open(def_file) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF files are given by absolute path. A technology file's LEF list counts from the
    # DEF's folder, and a DEF read from elsewhere then loses its vias with only a warning.
    blocks = sorted(name for name in masters(args.def_file) if name.startswith("RM_IHPSG13_"))
    lefs = [os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"), os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
    lefs += [view("lef", name) for name in blocks]
    gds_files = [view("gds", "sg13g2_stdcell")] + [view("gds", name) for name in blocks]

    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.dbu = 0.001
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    for gds in gds_files:
        layout.read(gds)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"the DEF holds no cell {args.top}")
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # every cell that the DEF places has a layout now, routing vias included
    placed = {}
    for instance in top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
    empty = sorted(name for name in placed if layout.cell(name).is_ghost_cell() or layout.cell(name).is_empty())
    if empty:
        sys.exit(f"{len(empty)} placed cells have no layout, first {empty[0]}")
    vias = sum(count for name, count in placed.items() if name.startswith("VIA_"))
    if vias == 0:
        sys.exit("the stream holds no routing via")

    layout.write(args.out)
    print(f"{args.out}: {len(placed)} kinds of cells placed in {args.top}, {vias} routing vias")


if __name__ == "__main__":
    main()
