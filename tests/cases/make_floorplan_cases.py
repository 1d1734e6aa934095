#!/usr/bin/env python3
"""Cuts the floorplan stage's DEF down to outline, macros and pins, and writes
one good case and two faulty ones for the floorplan check.

    python3 tests/cases/make_floorplan_cases.py build/pnr/floorplan.def
"""
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).parent
HEADER = "# written by tests/cases/make_floorplan_cases.py from the floorplan stage's DEF{}\n"


def cut(lines):
    kept = []
    section = None
    rows = []
    macros = []
    for line in lines:
        word = line.split()[0] if line.split() else ""
        if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES",
                    "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS"):
            section = word
            if word == "PINS":
                kept.append(line)
            continue
        if word == "END" and line.split()[1:2] == [section]:
            if section == "COMPONENTS":
                kept.append("COMPONENTS %d ;\n" % len(macros))
                kept.extend(macros)
                kept.append("END COMPONENTS\n")
            if section == "PINS":
                kept.append(line)
            section = None
            continue
        if section == "COMPONENTS":
            if re.search(r"\bRM_IHPSG13_\w+", line):
                macros.append(line)
            continue
        if section == "PINS":
            kept.append(line)
            continue
        if section is not None:
            continue
        if word == "ROW":
            rows.append(line)
            continue
        if word == "TRACKS" or word == "GCELLGRID":
            continue
        if word == "DIEAREA":
            kept.append(line)
            kept.append("@ROWS@")
            continue
        kept.append(line)
    # two whole rows, at the bottom and top of the core that the cut rows span
    fields = [row.split() for row in rows]
    ys = sorted({int(field[4]) for field in fields})
    height = min(b - a for a, b in zip(ys, ys[1:]))
    x0 = min(int(field[3]) for field in fields)
    x1 = max(int(field[3]) + int(field[7]) * int(field[11]) for field in fields)
    step = int(fields[0][11])
    site = fields[0][2]
    bottom = "ROW ROW_BOTTOM %s %d %d N DO %d BY 1 STEP %d 0 ;\n" % (site, x0, ys[0], (x1 - x0) // step, step)
    top = "ROW ROW_TOP %s %d %d %s DO %d BY 1 STEP %d 0 ;\n" % (
        site, x0, ys[-1], "N" if (ys[-1] - ys[0]) // height % 2 == 0 else "FS", (x1 - x0) // step, step)
    position = kept.index("@ROWS@")
    kept[position:position + 1] = [bottom, top]
    return kept


def main():
    lines = pathlib.Path(sys.argv[1]).read_text().splitlines(keepends=True)
    good = cut(lines)
    (HERE / "floorplan_good.def").write_text(HEADER.format("") + "".join(good))

    rotated = []
    for line in good:
        if "cap_mem2" in line and " N " in line:
            line = line.replace(" N ", " E ")
        rotated.append(line)
    (HERE / "floorplan_rotated_macro.def").write_text(
        HEADER.format(", with cap_mem2 turned by 90 degrees") + "".join(rotated))

    moved = []
    in_pin = False
    die_top = int(re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\S+) \)", "".join(good)).group(1))
    for line in good:
        if line.strip().startswith("- rpt_valid "):
            in_pin = True
        elif line.strip().startswith("- "):
            in_pin = False
        if in_pin and ("+ PLACED" in line or "+ FIXED" in line):
            line = re.sub(r"\( (\S+) (\S+) \) N", lambda m: "( %s %d ) S" % (m.group(1), die_top - int(m.group(2))), line)
        moved.append(line)
    (HERE / "floorplan_pin_wrong_edge.def").write_text(
        HEADER.format(", with rpt_valid moved to the north edge") + "".join(moved))


if __name__ == "__main__":
    main()
