#!/usr/bin/env python3
"""Power budget of a signed-off layout by unit and by kind, and the clock-gating savings that the
workload's register activity allows."""

import argparse
import json
import math
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

# units by the instance-name prefix that synthesis keeps on registers and macros
UNITS = [
    ("capture reader", r"u_capture_reader\."),
    ("capture", r"u_(capture|cap_mem\d+)\."),
    ("search control", r"u_search_control\."),
    ("peak merge", r"u_peak_merge\."),
    ("history", r"u_history\."),
    ("scheduler", r"u_scheduler\."),
    ("report output", r"u_report_out\."),
    ("configuration and AHB", r"u_(config_regs|ahb_slave)\."),
    ("clock and reset", r"u_clock_reset\."),
    ("stop control", r"u_stop_control\."),
    ("spare cells", r"spare_"),
]
UNIT_PATTERNS = [(unit, re.compile(pattern)) for unit, pattern in UNITS]
LANE = re.compile(r"g_lane\[(\d+)\]\.")
# these run while the root gate is closed, to see wake events and release resets
ALWAYS_ON = {"clock and reset", "stop control"}

REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
CLOCK_MUX = re.compile(r"sg13g2_mux2")
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
# test and reset pins tie units together without carrying their logic
QUIET_PINS = {"SCD", "SCE", "RESET_B", "SET_B"}
GRID_UM = 50.0

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["clock tree", "clock gates and muxes", "register clock pins", "register data", "logic", "SRAM", "leakage"]


def fail(message):
    sys.exit(f"power budget: {message}")


def opened(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return open(path)


def beside(given, folder, *candidates):
    """The given path, else the first candidate that exists under the folder."""
    if given:
        return given
    paths = [os.path.join(folder, candidate) for candidate in candidates]
    return next((path for path in paths if os.path.isfile(path)), paths[0])


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def unit_of(name):
    found = LANE.match(name)
    if found:
        return f"lane {found.group(1)}"
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


def bank_of(name):
    """Register name without the cell type that synthesis appends and without its last bit index,
    the name without the cell type, and whether the register loads on an enable."""
    signal, _, kind = name.partition("$_")
    return re.sub(r"\[\d+\]$", "", signal), signal, kind.split("_")[0].endswith("E")


def order(row):
    names = [name for name, _ in UNITS]
    found = re.match(r"lane (\d+)$", row)
    if found:
        return (0, int(found.group(1)), "")
    if row in names:
        return (1, names.index(row), "")
    return (2 + row.startswith("SRAM"), 0, row)


# inputs

def read_instances(path):
    cells = {}
    with opened(path) as text:
        if text.readline().rstrip("\n").split("\t") != HEADER:
            fail(f"{path}: the header is not {' '.join(HEADER)}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number} not understood: {line.strip()[:120]}")
            if not all(map(math.isfinite, (internal, switching, leakage, total))) \
                    or abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{path} line {number}: the parts do not add up to the total")
            cells[fields[0]] = (fields[1], internal, switching, leakage)
    if not cells:
        fail(f"{path} holds no instance")
    return cells


def statements(text, end):
    parts = []
    for line in text:
        stripped = line.strip()
        if stripped.startswith(end):
            return
        if stripped.startswith("- "):
            parts = [stripped]
        elif parts:
            parts.append(stripped)
        if parts and stripped.endswith(";"):
            yield " ".join(parts)
            parts = []
    fail(f"the DEF ends before {end}")


def read_nets(text, nets, path):
    """Connections of each net up to its first attribute; the wiring after it is skipped."""
    name = None
    heading = False
    for line in text:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            return
        if stripped.startswith("- "):
            words = stripped.split(None, 2)
            name = unescape(words[1])
            nets[name] = []
            heading = True
            stripped = words[2] if len(words) > 2 else ""
        elif not heading:
            continue
        members, plus, _ = stripped.partition("+")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", members):
            nets[name].append((unescape(inst), pin))
        if plus or stripped.endswith(";"):
            heading = False
    fail(f"{path} ends inside NETS")


def read_def(path):
    design = {"cells": {}, "nets": {}, "dbu": None}
    with opened(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                for statement in statements(text, "END COMPONENTS"):
                    found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                    if not found:
                        fail(f"{path}: component not understood: {statement[:120]}")
                    design["cells"][unescape(found.group(1))] = (
                        found.group(2), float(found.group(3)), float(found.group(4)))
            elif line.startswith("NETS"):
                read_nets(text, design["nets"], path)
    if not design["cells"] or not design["nets"] or not design["dbu"]:
        fail(f"{path} has no components, nets or units")
    return design


def read_activity(path, wanted):
    """Transition density (per second) of the pins of the wanted instances."""
    density = {}
    entry = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with opened(path) as text:
        for number, line in enumerate(text, 1):
            # the procedure that applies the figures follows them
            if line.startswith("foreach"):
                break
            if line.startswith("#"):
                continue
            found = entry.match(line.strip())
            if not found:
                fail(f"{path} line {number} not understood: {line.strip()[:120]}")
            inst, _, pin = unescape(found.group(1)).rpartition(".")
            if inst in wanted:
                density[inst, pin] = float(found.group(2))
    return density


def read_report(path):
    keys = ["power", "internal_power", "switching_power", "leakage_power", "clock_power", "sequential_power",
            "combinational_power", "macro_power"]
    with opened(path) as text:
        try:
            figures = json.load(text)["figures"]
            return {key: float(figures[f"{key}_mw"]) for key in keys} | {"workload_ns": float(figures["workload_ns"])}
        except (KeyError, TypeError, ValueError) as error:
            fail(f"{path} lacks the power figures ({error})")


def read_shares(path):
    """Counts of the activity probes and of the searches from the simulation's log."""
    shares = {"units": {}, "banks": {}, "run": {}, "searches": []}
    fields = ("bits", "cycles", "changed", "window", "toggles", "window_toggles")
    with opened(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0] not in ("ACTIVITY", "POWER_RUN", "POWER_SEARCH"):
                continue
            try:
                if words[0] == "ACTIVITY" and len(words) == 10:
                    counts = dict(zip(fields, map(int, words[4:]))) | {"clock": words[3]}
                    if words[1] == "unit":
                        shares["units"][words[2].replace("_", " ")] = counts
                    else:
                        shares["banks"][words[2]] = counts
                elif words[0] == "POWER_RUN" and len(words) == 3:
                    shares["run"][words[1]] = float(words[2])
                elif words[0] == "POWER_SEARCH" and len(words) == 4:
                    shares["searches"].append((int(words[2]), int(words[3])))
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}: probe line not understood: {line.strip()[:120]}")
    needed = {"run_ns", "core_cycles", "searches", "sustained_cycles", "sustained_window"}
    if not shares["units"] or not shares["searches"] or not needed <= shares["run"].keys():
        fail(f"{path} lacks the probes' counts, so the simulation did not finish")
    return shares


# structure

def connections(design):
    pins_of = defaultdict(list)
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst != "PIN":
                pins_of[inst].append((net, pin))
    return pins_of


def is_macro(master):
    return not master.startswith("sg13g2_")


def passes_clock(master, pin):
    if CLOCK_BUFFER.match(master):
        return pin == "A"
    if CLOCK_MUX.match(master):
        return pin in ("A0", "A1")
    return bool(CLOCK_GATE.match(master)) and pin == "CLK"


def trace_clocks(design, pins_of, ports):
    """The clock cells from each port, each with its port, parent, children and whether a clock
    gate lies above it, and the sinks below each cell. A port traced later stops at cells already
    taken, so the test clock ends at the functional clocks' muxes."""
    cells = design["cells"]
    port_nets = {pin: net for net, members in design["nets"].items() for inst, pin in members if inst == "PIN"}
    tree = {}
    sinks = defaultdict(list)
    stray = []
    for port in ports:
        if port not in port_nets:
            fail(f"the layout has no port {port}")
        queue = [(port_nets[port], None, False)]
        while queue:
            net, parent, gated = queue.pop()
            for inst, pin in design["nets"][net]:
                if inst == "PIN" or inst == parent:
                    continue
                master = cells[inst][0]
                if passes_clock(master, pin):
                    if inst in tree:
                        continue
                    tree[inst] = {"port": port, "parent": parent, "gated": gated, "children": []}
                    if parent:
                        tree[parent]["children"].append(inst)
                    behind = gated or bool(CLOCK_GATE.match(master))
                    queue.extend((out, inst, behind) for out, out_pin in pins_of[inst] if out_pin in OUTPUT_PINS)
                elif pin == "CLK" and REGISTER.match(master) or is_macro(master) and pin.endswith("CLK"):
                    sinks[parent].append(inst)
                elif pin not in OUTPUT_PINS:
                    stray.append(f"{inst}/{pin}")
    clock_nets = {port_nets[port] for port in ports}
    for inst in tree:
        clock_nets.update(net for net, pin in pins_of[inst] if pin in OUTPUT_PINS)
    return tree, sinks, clock_nets, stray


def sink_units(tree, sinks, row_of):
    """Number of sinks of each row below each clock cell, leaves first."""
    below = {}
    pending = [inst for inst, info in tree.items() if info["parent"] is None]
    walk = []
    while pending:
        inst = pending.pop()
        walk.append(inst)
        pending.extend(tree[inst]["children"])
    for inst in reversed(walk):
        counts = Counter(row_of(sink) for sink in sinks.get(inst, []))
        for child in tree[inst]["children"]:
            counts.update(below[child])
        below[inst] = counts
    return below


def label_logic(design, pins_of, clock_nets, label, skip, max_fanout):
    """Unnamed logic takes, one connection step a round, the most common unit among its labelled
    neighbours over signal nets of at most max_fanout loads. What no such net reaches takes the
    unit of the nearest labelled cell."""
    neighbours = defaultdict(set)
    for net, members in design["nets"].items():
        if net in clock_nets:
            continue
        insts = {inst for inst, pin in members if inst != "PIN" and pin not in QUIET_PINS}
        if len(insts) > max_fanout + 1:
            continue
        for inst in insts:
            neighbours[inst].update(insts - {inst})

    by_connection = {}
    frontier = set(label)
    while frontier:
        candidates = {other for inst in frontier for other in neighbours[inst]
                      if other not in label and other not in by_connection and other not in skip}
        decided = {}
        for inst in candidates:
            votes = Counter(label.get(other) or by_connection.get(other) for other in neighbours[inst])
            votes.pop(None, None)
            decided[inst] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        by_connection.update(decided)
        frontier = set(decided)

    dbu = design["dbu"]
    grid = defaultdict(list)
    for inst, unit in list(label.items()) + list(by_connection.items()):
        _, x, y = design["cells"][inst]
        grid[int(x / dbu // GRID_UM), int(y / dbu // GRID_UM)].append((x, y, unit))

    def nearest(x, y):
        column, row = int(x / dbu // GRID_UM), int(y / dbu // GRID_UM)
        for reach in range(1, 100):
            found = [(math.hypot(px - x, py - y), unit)
                     for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                     for px, py, unit in grid.get((column + dx, row + dy), ())]
            if found:
                return min(found)[1]
        fail(f"no labelled cell within {100 * GRID_UM:.0f} um of ({x / dbu:.1f}, {y / dbu:.1f})")

    by_place = {}
    for inst, (_, x, y) in design["cells"].items():
        if inst not in label and inst not in by_connection and inst not in skip and pins_of.get(inst):
            by_place[inst] = nearest(x, y)
    return by_connection, by_place


def fit_clock_energy(registers, density, internal):
    """Energy per clock transition of each flip-flop cell, by least squares of
    internal power = a * clock density + b * output density over all flip-flops of the cell."""
    rows = defaultdict(list)
    for inst, master in registers.items():
        rows[master].append((density.get((inst, "CLK"), 0.0), density.get((inst, "Q"), 0.0), internal[inst]))
    energy = {}
    for master, samples in rows.items():
        cc = sum(c * c for c, _, _ in samples)
        cq = sum(c * q for c, q, _ in samples)
        qq = sum(q * q for _, q, _ in samples)
        cp = sum(c * p for c, _, p in samples)
        qp = sum(q * p for _, q, p in samples)
        determinant = cc * qq - cq * cq
        a = b = -1.0
        if len(samples) >= 20 and determinant > 1e-9 * cc * qq:
            a = (cp * qq - qp * cq) / determinant
            b = (qp * cc - cp * cq) / determinant
        # few cells, or outputs that never move: all internal power goes to the clock pin
        if a < 0 or b < 0:
            a = cp / cc if cc else 0.0
        energy[master] = a
    return energy


# the budget

def measure(args):
    folder = args.power_dir
    instances = read_instances(os.path.join(folder, "instances.tsv"))
    signoff = read_report(beside(args.report, folder, "report.json", os.path.join(os.pardir, "report.json")))
    design = read_def(args.def_file)

    # the same cells as the layout, and the sign-off's figures
    if instances.keys() != design["cells"].keys():
        differ = sorted(instances.keys() ^ design["cells"].keys())
        fail(f"the power table and the layout differ in {len(differ)} instances, such as {differ[0]}")
    sums = {key: sum(values[index] for values in instances.values()) * 1e3
            for key, index in (("internal_power", 1), ("switching_power", 2), ("leakage_power", 3))}
    sums["power"] = sum(sums.values())
    for key, value in sums.items():
        if abs(value - signoff[key]) > args.tolerance * signoff["power"]:
            fail(f"the instances add up to {key.replace('_', ' ')} {value:.3f} mW, the sign-off gives "
                 f"{signoff[key]:.3f} mW")

    pins_of = connections(design)
    tree, sinks, clock_nets, stray = trace_clocks(design, pins_of, args.clocks)
    registers = {inst: master for inst, (master, _, _) in design["cells"].items()
                 if REGISTER.match(master) and any(pin == "CLK" and net in clock_nets for net, pin in pins_of[inst])}
    macros = {inst for inst, (master, _, _) in design["cells"].items() if is_macro(master)}

    # units by name, unnamed logic by connection, then by place
    label = {inst: unit_of(inst) for inst in design["cells"] if inst not in tree and unit_of(inst)}
    unnamed = sorted(inst for inst in registers if inst not in label)
    if unnamed:
        fail(f"{len(unnamed)} registers have no unit, such as {unnamed[0]}")
    by_connection, by_place = label_logic(design, pins_of, clock_nets, label, tree, args.max_fanout)
    unit = label | by_connection | by_place

    def row_of(inst):
        if inst in tree:
            return f"clock tree {tree[inst]['port']}" + (", gated" if tree[inst]["gated"] else "")
        if inst in macros:
            return f"SRAM {inst.rsplit('.', 1)[0]}"
        return unit.get(inst, "unconnected")

    # flip-flops: what the clock pin draws, and the rest
    activity = beside(args.activity, folder, "activity.tcl", os.path.join(os.pardir, "activity", "activity.tcl"))
    density = read_activity(activity, registers)
    blind = [inst for inst in registers if (inst, "CLK") not in density]
    if len(blind) > 0.01 * len(registers):
        fail(f"{activity} has no clock activity for {len(blind)} registers, such as {blind[0]}")
    energy = fit_clock_energy(registers, density, {inst: instances[inst][1] for inst in registers})

    rows = defaultdict(Counter)
    clock_pin = {}
    for inst, (master, internal, switching, leakage) in instances.items():
        row = rows[row_of(inst)]
        row["cells"] += 1
        row["leakage"] += leakage
        if inst in tree:
            gate = CLOCK_GATE.match(master) or CLOCK_MUX.match(master)
            row["clock gates and muxes" if gate else "clock tree"] += internal + switching
        elif inst in registers:
            clock_pin[inst] = min(internal, energy[master] * density.get((inst, "CLK"), 0.0))
            row["register clock pins"] += clock_pin[inst]
            row["register data"] += internal - clock_pin[inst] + switching
        elif inst in macros:
            row["SRAM"] += internal + switching
        else:
            row["logic"] += internal + switching
    total = sum(row[kind] for row in rows.values() for kind in KINDS)
    if abs(total * 1e3 - signoff["power"]) > args.tolerance * signoff["power"]:
        fail(f"the budget adds up to {total * 1e3:.3f} mW, the sign-off gives {signoff['power']:.3f} mW")

    # clock cells by the rows of the sinks below them
    below = sink_units(tree, sinks, row_of)
    own = Counter()
    shared = Counter()
    for inst in tree:
        _, internal, switching, _ = instances[inst]
        counts = below[inst]
        whole = sum(counts.values())
        for row, number in counts.items():
            (own if number == whole else shared)[row] += (internal + switching) * number / whole
        if not whole and internal + switching:
            own["no sink"] += internal + switching

    return {"instances": instances, "signoff": signoff, "tree": tree, "stray": stray, "registers": registers,
            "macros": macros, "unit": unit,
            "found": {"named": label, "by connection": by_connection, "by place": by_place},
            "energy": energy, "density": density, "clock_pin": clock_pin, "rows": rows, "total": total,
            "own": own, "shared": shared}


# tables

def table(columns, rows):
    """A reStructuredText simple table, text left and figures right."""
    cells = [[str(value) for value in row] for row in [columns] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(widths[0]) if index == 0 else value.rjust(widths[index])
                         for index, value in enumerate(row)).rstrip()

    lines = [rule, line(cells[0]), rule]
    lines.extend(line(row) for row in cells[1:])
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.2f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def power_tables(budget, args):
    rows, total = budget["rows"], budget["total"]
    out = [f"Power budget of {args.name}: {budget['signoff']['power']:.3f} mW on the sign-off's workload "
           f"of {budget['signoff']['workload_ns'] / 1e3:.1f} us. Generated by flow/power_budget.py.", ""]

    # by unit
    lines = []
    quiet = [name for name, row in rows.items() if not any(row[kind] for kind in KINDS)]
    for name in sorted((name for name in rows if name not in quiet), key=order):
        row = rows[name]
        whole = sum(row[kind] for kind in KINDS)
        clock = row["clock tree"] + row["clock gates and muxes"]
        lines.append([name, row["cells"], mw(clock) if clock else "", mw(row["register clock pins"]),
                      mw(row["register data"]), mw(row["logic"]), mw(row["SRAM"]) if row["SRAM"] else "",
                      mw(row["leakage"]), mw(whole), percent(whole, total)])
    lanes = [rows[name] for name in rows if name.startswith("lane ")]
    lane_total = sum(row[kind] for row in lanes for kind in KINDS)
    lines.append([f"{len(lanes)} lanes", sum(row["cells"] for row in lanes), "",
                  *(mw(sum(row[kind] for row in lanes)) for kind in ("register clock pins", "register data", "logic")),
                  "", mw(sum(row["leakage"] for row in lanes)), mw(lane_total), percent(lane_total, total)])
    lines.append(["block", sum(row["cells"] for row in rows.values()), "", "", "", "", "", "", mw(total), "100.0"])
    out += ["By unit (mW)", "", table(["Unit", "Cells", "Clock tree", "Clock pins", "Register data", "Logic",
                                       "SRAM", "Leakage", "Total", "Share (%)"], lines)]
    if quiet:
        out.append(f"\n{sum(rows[name]['cells'] for name in quiet)} cells without a signal connection "
                   f"(fill and decap) draw no power.")

    # by kind, and against the sign-off's groups
    kinds = {kind: sum(row[kind] for row in rows.values()) for kind in KINDS}
    lines = [[kind, mw(kinds[kind]), percent(kinds[kind], total)] for kind in KINDS] + [["total", mw(total), "100.0"]]
    out += ["", "By kind (mW)", "", table(["Kind", "mW", "Share (%)"], lines)]
    instances = budget["instances"]
    groups = {"clock": kinds["clock tree"] + kinds["clock gates and muxes"],
              "sequential": sum(sum(instances[inst][1:]) for inst in budget["registers"]),
              "macro": sum(sum(instances[inst][1:]) for inst in budget["macros"])}
    groups["combinational"] = total - sum(groups.values())
    lines = [[group, mw(groups[group]), f"{budget['signoff'][group + '_power']:.2f}"]
             for group in ("clock", "sequential", "combinational", "macro")]
    out += ["", "The sign-off's groups, as traced here and as reported (mW)", "",
            table(["Group", "Traced", "Sign-off"], lines)]

    # clock tree by sinks
    own, shared = budget["own"], budget["shared"]
    lines = [[name, mw(own[name]), mw(shared[name]), mw(own[name] + shared[name])]
             for name in sorted(set(own) | set(shared), key=order)]
    everything = sum(own.values()) + sum(shared.values())
    lines.append(["total", mw(sum(own.values())), mw(sum(shared.values())), mw(everything)])
    out += ["", "Clock tree by the sinks below each cell (mW): cells above one unit's sinks only, and the "
                "unit's share by sink count of the cells above several units", "",
            table(["Sinks in", "Own cells", "Shared cells", "Total"], lines)]

    # how the figures were found
    trees = Counter(info["port"] + (" behind a clock gate" if info["gated"] else "")
                    for info in budget["tree"].values())
    stray = budget["stray"]
    out.append("\nClock cells by tree: " + ", ".join(f"{count} {name}" for name, count in sorted(trees.items())) +
               (f". Clock nets also reach {len(stray)} other pins, such as {stray[0]}." if stray else "."))
    cells = Counter(budget["registers"].values())
    out.append("Clock-pin energy per clock transition, fitted per cell: " +
               ", ".join(f"{master} {budget['energy'][master] * 1e15:.1f} fJ ({cells[master]} flip-flops)"
                         for master in sorted(cells)) + ".")
    common = cells.most_common(1)[0][0]
    still = [instances[inst][1] / budget["density"][inst, "CLK"] for inst, master in budget["registers"].items()
             if master == common and budget["density"].get((inst, "CLK")) and not budget["density"].get((inst, "Q"))]
    if still:
        out.append(f"The {len(still)} {common} whose output never changes draw {statistics.mean(still) * 1e15:.1f} fJ "
                   f"a clock transition.")
    found = budget["found"]
    drawn = {key: sum(instances[inst][1] + instances[inst][2] for inst in found[key]) for key in found}
    out.append(f"Cells by how their unit was found: {len(found['named'])} by name ({mw(drawn['named'])} mW), "
               f"{len(found['by connection'])} by connection ({mw(drawn['by connection'])} mW), "
               f"{len(found['by place'])} by place ({mw(drawn['by place'])} mW).")
    return out


# savings

def lane_gates(budget, shares, closed_share=None):
    """Saving of a gate per lane: its clock pins and own subtree while the gate is closed, and its
    data and logic in proportion to the register toggles outside the window."""
    lines = []
    saving = 0.0
    for name in sorted((name for name in budget["rows"] if name.startswith("lane ")), key=order):
        counts = shares["units"].get(name)
        if not counts or not counts["window"] or not counts["toggles"]:
            fail(f"the simulation gives no window of {name}")
        closed = 1 - counts["window"] / counts["cycles"]
        quiet = 1 - counts["window_toggles"] / counts["toggles"]
        if closed_share is not None:
            quiet = min(1.0, quiet * closed_share / closed)
            closed = closed_share
        row = budget["rows"][name]
        clock = row["register clock pins"] + budget["own"][name]
        data = row["register data"] + row["logic"]
        gain = closed * clock + quiet * data
        lines.append([name, percent(closed, 1), mw(clock), percent(quiet, 1), mw(data), mw(gain)])
        saving += gain
    return lines, saving


def bank_gates(budget, shares, enable, args):
    """Saving of a gate on each bank of registers outside the lanes, closed in the cycles in which
    the bank does not change, less the gate's own clock pin."""
    banks = defaultdict(lambda: {"pins": 0.0, "bits": 0, "enable": True, "unit": None})
    for inst in budget["registers"]:
        unit = budget["unit"][inst]
        if unit.startswith("lane ") or unit in ALWAYS_ON or unit == "spare cells":
            continue
        bank, _, loads_on_enable = bank_of(inst)
        entry = banks[bank]
        entry["pins"] += budget["clock_pin"][inst]
        entry["bits"] += 1
        entry["enable"] &= loads_on_enable
        entry["unit"] = unit
    common = Counter(budget["registers"].values()).most_common(1)[0][0]
    gate_energy = budget["energy"][common]
    by_unit = defaultdict(Counter)
    for bank, entry in banks.items():
        counts = shares["banks"].get(bank)
        if entry["enable"] != enable or entry["bits"] < args.min_bank:
            continue
        if not counts:
            fail(f"the simulation has no probe of {bank}")
        cost = gate_energy * 2 * counts["cycles"] / (shares["run"]["run_ns"] * 1e-9)
        gain = (1 - counts["changed"] / counts["cycles"]) * entry["pins"] - cost
        if gain > 0:
            summary = by_unit[entry["unit"]]
            summary.update({"banks": 1, "bits": entry["bits"], "pins": entry["pins"], "cost": cost, "saving": gain})
    lines = [[name, row["banks"], row["bits"], mw(row["pins"]), mw(row["cost"]), mw(row["saving"])]
             for name, row in sorted(by_unit.items(), key=lambda item: order(item[0]))]
    whole = sum(by_unit.values(), Counter())
    lines.append(["total", whole["banks"], whole["bits"], mw(whole["pins"]), mw(whole["cost"]), mw(whole["saving"])])
    return lines, whole["saving"], common


def saving_tables(budget, shares, args):
    run, total = shares["run"], budget["total"]
    longest = max(window for _, window in shares["searches"])
    full = [search for search in shares["searches"] if search[1] > 0.5 * longest]
    out = [f"Register activity of the workload in the RTL simulation: {run['core_cycles']:.0f} core cycles in "
           f"{run['run_ns'] / 1e3:.1f} us, {run['searches']:.0f} searches. A search of two passes keeps a lane's "
           f"window open for {statistics.median(window for _, window in full):.0f} core cycles, and the searches "
           f"start {statistics.median(cycles for cycles, _ in full):.0f} core cycles apart (median of "
           f"{len(full)}). From the first search to the last result the lanes' windows are open in "
           f"{percent(run['sustained_window'], run['sustained_cycles'])}% of {run['sustained_cycles']:.0f} cycles.", ""]
    lines = []
    for name in sorted(shares["units"], key=order):
        counts = shares["units"][name]
        window = counts["window"]
        lines.append([name, counts["bits"], percent(counts["changed"], counts["cycles"]),
                      percent(window, counts["cycles"]) if window else "",
                      percent(counts["toggles"] - counts["window_toggles"], counts["toggles"]) if window else ""])
    out += ["Cycles in which the unit's registers change, and the lanes' gate windows (% of core cycles)", "",
            table(["Unit", "Registers", "Changing", "Window", "Toggles outside"], lines)]

    lines, lane_saving = lane_gates(budget, shares)
    out += ["", "Measure (a), a clock gate at the root of each lane's subtree (mW)", "",
            table(["Lane", "Closed (%)", "Clock pins and subtree", "Toggles outside (%)", "Data and logic", "Saving"],
                  lines)]
    _, sustained = lane_gates(budget, shares, 1 - run["sustained_window"] / run["sustained_cycles"])

    enabled, enabled_saving, common = bank_gates(budget, shares, True, args)
    out += ["", f"Measure (b), clock gates on banks of {args.min_bank} or more registers that load on an enable, "
                f"outside the lanes (mW)", "",
            table(["Unit", "Banks", "Registers", "Clock pins", "Gate cost", "Saving"], enabled)]
    plain, plain_saving, _ = bank_gates(budget, shares, False, args)
    out += ["", f"Measure (c), clock gates on banks of {args.min_bank} or more registers without an enable, "
                f"outside the lanes, open in the cycles in which they change (mW)", "",
            table(["Unit", "Banks", "Registers", "Clock pins", "Gate cost", "Saving"], plain)]
    out.append(f"\nA gate's cost is one {common} clock pin at its clock's rate.")

    measures = [("clock gate per lane (a)", lane_saving), ("gates on enable-loaded banks (b)", enabled_saving),
                ("gates on banks without an enable (c)", plain_saving)]
    saved = sum(value for _, value in measures)
    lines = [[name, mw(value), percent(value, total)] for name, value in measures]
    lines += [["total", mw(saved), percent(saved, total)],
              ["target", mw(args.target * total), percent(args.target, 1)],
              ["power after (a) to (c)", mw(total - saved), percent(total - saved, total)]]
    out += ["", "Savings (mW, and % of the block)", "", table(["Measure", "mW", "Share (%)"], lines)]
    out.append(f"\nWith the lanes' windows open as in the sustained searches alone, (a) would save {mw(sustained)} mW.")
    return out


def report(args):
    budget = measure(args)
    out = power_tables(budget, args)
    if args.shares:
        out += [""] + saving_tables(budget, read_shares(args.shares), args)
    text = "\n".join(out) + "\n"
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")


# probes of the register activity

def probes(args):
    design = read_def(args.def_file)
    pins_of = connections(design)
    tree, _, _, _ = trace_clocks(design, pins_of, args.clocks)
    port_of = {net: pin for net, members in design["nets"].items() for inst, pin in members
               if inst == "PIN" and pin in args.clocks}
    for inst, info in tree.items():
        port_of.update((net, info["port"]) for net, pin in pins_of[inst] if pin in OUTPUT_PINS)

    units = defaultdict(list)
    banks = defaultdict(list)
    clock_of = {}
    for inst, (master, _, _) in sorted(design["cells"].items()):
        clock = next((port_of[net] for net, pin in pins_of[inst] if pin == "CLK" and net in port_of), None)
        if not REGISTER.match(master) or clock is None or inst in tree:
            continue
        unit = unit_of(inst)
        if unit is None:
            fail(f"register without a unit: {inst}")
        if unit == "spare cells":
            continue
        bank, signal, _ = bank_of(inst)
        units[unit].append(signal)
        if not unit.startswith("lane "):
            banks[bank].append(signal)
            clock_of[bank] = clock
    lanes = sorted(int(unit.split()[1]) for unit in units if unit.startswith("lane "))
    if lanes != list(range(len(lanes))):
        fail(f"the lanes are not numbered from 0: {lanes}")

    written = []

    def probe(kind, name, clock, signals, window):
        state = ",\n        ".join(f"{args.scope}.{signal}" for signal in signals)
        written.append(f'unit_activity #(.KIND("{kind}"), .NAME("{name.replace(" ", "_")}"), .CLOCK("{clock}"), '
                       f".WIDTH({len(signals)})) probe_{len(written)} (\n"
                       f"    .clk   ({args.scope}.{clock}),\n"
                       f"    .window({window}),\n"
                       f"    .state ({{\n        {state}\n    }})\n"
                       ");\n")

    for unit in sorted(units, key=order):
        window = f"lane_window[{unit.split()[1]}]" if unit.startswith("lane ") else "1'b0"
        probe("unit", unit, args.clocks[0], units[unit], window)
    for bank in sorted(banks):
        probe("bank", bank, clock_of[bank], banks[bank], "1'b0")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "lanes.svh"), "w") as handle:
        handle.write(f"localparam int LANES = {len(lanes)};\n")
    with open(os.path.join(args.out, "probes.svh"), "w") as handle:
        handle.write("\n".join(written))
    registers = sum(map(len, units.values()))
    print(f"{len(written)} probes of {registers} registers in {len(units)} units ({len(lanes)} lanes)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    budget = commands.add_parser("budget", help="tables of a sign-off's power")
    budget.add_argument("--power-dir", required=True, help="the sign-off's power folder, with instances.tsv")
    budget.add_argument("--def", dest="def_file", required=True, help="the signed-off layout")
    budget.add_argument("--activity", help="the activity of the power check, if not beside the table or in ../activity")
    budget.add_argument("--report", help="the sign-off's report.json, if not beside the table or above it")
    budget.add_argument("--shares", help="log of the simulation with the activity probes")
    budget.add_argument("--name", default="the layout", help="the run or release named in the heading")
    budget.add_argument("--out")
    budget.add_argument("--tolerance", type=float, default=0.001, help="of the sign-off's total")
    budget.add_argument("--max-fanout", type=int, default=12)
    budget.add_argument("--min-bank", type=int, default=4)
    budget.add_argument("--target", type=float, default=0.2, help="saving aimed at, as a share of the total")

    probe = commands.add_parser("probes", help="activity probes of every register for the testbench harness")
    probe.add_argument("--def", dest="def_file", required=True)
    probe.add_argument("--scope", default="bench.dut")
    probe.add_argument("--out", required=True, help="folder for lanes.svh and probes.svh")

    for command in (budget, probe):
        command.add_argument("--clocks", nargs="+", default=["core_clk", "smp_clk", "fab_clk", "scan_clk"],
                             help="clock ports, the test clock last")
    args = parser.parse_args()
    if args.command == "budget":
        report(args)
    else:
        probes(args)


if __name__ == "__main__":
    main()
