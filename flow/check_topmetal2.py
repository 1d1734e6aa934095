#!/usr/bin/env python3
"""The block leaves TopMetal2 to the level above: no shape on it at all.

Rule TM2.bR of the kit is measured too. Lines of TopMetal2 stand at least 5 um apart where
one of them is wider than 5 um and they run side by side for more than 50 um.
"""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = 134
WIDE = 5.0
SPACE = 5.0
RUN = 50.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default the file's only top cell")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"FAIL  no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"FAIL  {len(tops)} top cells in {args.gds}; name one with --top")
        top = tops[0]

    # every datatype of the layer: drawing, pins, fill, text
    metal = db.Region()
    shapes = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == TOPMETAL2:
            region = db.Region(top.begin_shapes_rec(index))
            shapes += region.count()
            metal += region
    metal.merge()

    dbu = layout.dbu
    half_wide = int(round(WIDE / 2 / dbu))
    wide = metal.sized(-half_wide).sized(half_wide)

    # Without shielding, since each wide line stands in both regions and would shield itself.
    close = metal.separation_check(wide, int(round(SPACE / dbu)), False, db.Metrics.Euclidian, None,
                                   int(round(RUN / dbu)) + 1, None, False)

    failures = 0
    for passed, text in ((shapes == 0, f"TopMetal2 shapes in {top.name}: {shapes}"),
                         (close.count() == 0,
                          f"TM2.bR: {close.count()} edge pairs under {SPACE:g} um beside a line wider than "
                          f"{WIDE:g} um over more than {RUN:g} um")):
        print(f"{'ok   ' if passed else 'FAIL '} {text}")
        failures += not passed
    print()
    if failures:
        print(f"TopMetal2 check: {failures} failed")
        sys.exit(1)
    print("TopMetal2 check: passed")


if __name__ == "__main__":
    main()
