#!/usr/bin/env python3
"""Cuts the floorplan stage's DEF down to outline, macros and pins, and writes
one good case and two faulty ones for the floorplan check. With --placed, cuts
the placed DEF down to its rows, fences, spare cells and what the spare check
reads around them, and writes it with the spare clusters of lane 5 taken out.

    python3 tests/cases/make_floorplan_cases.py build/pnr/floorplan.def
    python3 tests/cases/make_floorplan_cases.py --placed build/pnr/place.def
"""
import argparse
import math
import pathlib
import re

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


SPARE_HEADER = "# written by tests/cases/make_floorplan_cases.py from the placed DEF{}\n"
SPARE = re.compile(r"^spare_([^_]+)_")
UNITS = ("u_scheduler.", "u_history.", "u_peak_merge.", "u_capture.", "u_ahb_slave.", "u_config_regs.")
# around each cluster, the nearest cells of each unit, a few more than the check's count of
# 8 within 50 um
UNIT_REACH = 45000
UNIT_CELLS = 12
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
DRIVERS = ("X", "Y", "GCLK")
CLOCK_INPUTS = ("A0", "CLK", "A")


def statements(lines):
    """Splits the lines of a DEF section into its statements, each ending with ';'."""
    statement = []
    for line in lines:
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield statement
            statement = []


def sections(lines):
    head, body, order = [], {}, []
    section = None
    for line in lines:
        words = line.split()
        word = words[0] if words else ""
        if section is None and word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS",
                                        "BLOCKAGES", "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS"):
            section = word
            body[section] = []
            order.append(section)
            continue
        if section is not None and word == "END" and words[1:2] == [section]:
            section = None
            continue
        if section is None:
            head.append(line)
        else:
            body[section].append(line)
    return head, body, order


def placed_cut(lines):
    head, body, _ = sections(lines)
    components = {}
    for statement in statements(body["COMPONENTS"]):
        name = statement[0].split()[1]
        components[name] = "".join(statement)
    nets = []
    pins_of = {}
    for statement in statements(body["NETS"]):
        text = "".join(statement)
        name = text.split()[1]
        connections = CONNECTION.findall(text)
        nets.append((name, connections))
        for component, pin in connections:
            pins_of.setdefault(component, {})[pin] = name
    net_connections = dict(nets)

    def position(component):
        match = re.search(r"\( (-?\d+) (-?\d+) \)", components[component])
        return int(match.group(1)), int(match.group(2))

    spares = [name for name in components if SPARE.match(name)]
    members = {}
    for name in spares:
        members.setdefault(SPARE.match(name).group(1), []).append(name)
    centres = []
    for cluster in members.values():
        points = [position(name) for name in cluster]
        centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))

    # the clock of every spare flop, back through its drivers to the port, and every clock gate
    # with its clock and test enable, which the spare check traces
    kept = set(spares)
    kept_nets = {name for name, connections in nets if any(SPARE.match(c) for c, _ in connections)}
    gates = [name for name, text in components.items() if re.search(r"\bsg13g2_slgcp_1\b", text)]
    for gate in gates:
        kept_nets.update(pins_of[gate][pin] for pin in ("CLK", "SCE", "GCLK") if pin in pins_of[gate])
    ports = set()
    pending = list(kept_nets)
    while pending:
        net = pending.pop()
        for component, pin in net_connections[net]:
            if component == "PIN":
                ports.add(pin)
            elif pin in DRIVERS and component not in kept:
                kept.add(component)
                for clock_input in CLOCK_INPUTS:
                    if clock_input in pins_of[component]:
                        kept_nets.add(pins_of[component][clock_input])
                        pending.append(pins_of[component][clock_input])
                        break

    kept.update(gates)
    chain = set(kept)

    # macros, and the units' cells around the clusters
    near = {}
    for name, text in components.items():
        if re.search(r"\bRM_IHPSG13_\w+", text):
            kept.add(name)
        elif name.startswith(UNITS):
            x, y = position(name)
            unit = name.split(".")[0]
            for index, (cx, cy) in enumerate(centres):
                distance = math.hypot(x - cx, y - cy)
                if distance <= UNIT_REACH:
                    near.setdefault((index, unit), []).append((distance, name))
    for cells in near.values():
        kept.update(name for _, name in sorted(cells)[:UNIT_CELLS])

    out = [line for line in head if line.split()[:1] not in (["TRACKS"], ["GCELLGRID"])]
    end = out.pop()
    assert end.startswith("END DESIGN")
    out.append("REGIONS %d ;\n" % len(list(statements(body["REGIONS"]))))
    out.extend(body["REGIONS"])
    out.append("END REGIONS\n")
    ordered = sorted(kept)
    out.append("COMPONENTS %d ;\n" % len(ordered))
    out.extend(components[name] for name in ordered)
    out.append("END COMPONENTS\n")
    pins = [statement for statement in statements(body["PINS"]) if statement[0].split()[1] in ports]
    out.append("PINS %d ;\n" % len(pins))
    for statement in pins:
        out.extend(statement)
    out.append("END PINS\n")
    out.append("NETS %d ;\n" % len(kept_nets))
    for name, connections in nets:
        if name not in kept_nets:
            continue
        parts = ["( %s %s )" % (c, p) for c, p in connections if c in chain or (c == "PIN" and p in ports)]
        out.append("    - %s\n" % name)
        for index in range(0, len(parts), 6):
            out.append("      %s\n" % " ".join(parts[index:index + 6]))
        out.append("      + USE %s ;\n" % ("CLOCK" if any(p == "CLK" for _, p in connections) else "SIGNAL"))
    out.append("END NETS\n")
    groups = []
    for statement in statements(body["GROUPS"]):
        words = "".join(statement).split()
        region = words.index("+")
        groups.append((words[1], [word for word in words[2:region] if word in kept], words[region:]))
    out.append("GROUPS %d ;\n" % len(groups))
    for name, group_members, rest in groups:
        out.append("    - %s\n" % name)
        for index in range(0, len(group_members), 6):
            out.append("      %s\n" % " ".join(group_members[index:index + 6]))
        out.append("      %s\n" % " ".join(rest))
    out.append("END GROUPS\n")
    out.append(end)
    return out


def without_lane_spares(lines, lane):
    """Takes out every spare cluster that stands in the lane's fence, with its nets and members."""
    text = "".join(lines)
    fence = re.search(r"- %s \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % lane, text)
    x0, y0, x1, y1 = map(int, fence.groups())
    points = {}
    for match in re.finditer(r"- (spare_\S+) \S+ \+ PLACED \( (\d+) (\d+) \)", text):
        cluster = SPARE.match(match.group(1)).group(1)
        points.setdefault(cluster, []).append((int(match.group(2)), int(match.group(3))))
    removed = set()
    for cluster, cluster_points in points.items():
        x = sum(p[0] for p in cluster_points) / len(cluster_points)
        y = sum(p[1] for p in cluster_points) / len(cluster_points)
        if x0 <= x <= x1 and y0 <= y <= y1:
            removed.add(cluster)
    gone = lambda name: SPARE.match(name) is not None and SPARE.match(name).group(1) in removed

    out = []
    skipping = False
    for line in lines:
        words = line.split()
        if words[:1] == ["-"] and SPARE.match(words[1]) and gone(words[1]) and line.rstrip().endswith(";"):
            continue
        if words[:1] == ["-"] and words[1].endswith("_net") and gone(words[1]):
            skipping = True
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        line = CONNECTION.sub(lambda m: "" if gone(m.group(1)) else m.group(0), line)
        line = " ".join(word for word in line.split(" ") if not gone(word.strip()))
        line = line if line.endswith("\n") else line + "\n"
        out.append(line)
    text = "".join(out)
    text = re.sub(r"COMPONENTS \d+ ;", "COMPONENTS %d ;" % len(re.findall(r"^    - \S+ \S+ \+ PLACED", text, re.M)), text)
    text = re.sub(r"NETS \d+ ;", "NETS %d ;" % len(re.findall(r"^    - \S+\n", text.split("\nNETS ")[1].split("END NETS")[0], re.M)), text)
    return text, sorted(removed)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("floorplan", nargs="?", help="the floorplan stage's DEF")
    parser.add_argument("--placed", help="the placed DEF, for the spare-cell cases")
    arguments = parser.parse_args()
    if arguments.floorplan is None and arguments.placed is None:
        parser.error("give the floorplan DEF, the placed DEF or both")
    if arguments.floorplan:
        floorplan_cases(arguments.floorplan)
    if arguments.placed:
        spare_cases(arguments.placed)


def spare_cases(path):
    lines = pathlib.Path(path).read_text().splitlines(keepends=True)
    missing, removed = without_lane_spares(placed_cut(lines), "lane5")
    (HERE / "floorplan_spares_missing.def").write_text(
        SPARE_HEADER.format(", without the spare clusters of lane 5 (%s)" % ", ".join(removed)) + missing)


def floorplan_cases(path):
    lines = pathlib.Path(path).read_text().splitlines(keepends=True)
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
