#!/usr/bin/env python3
"""Judge the timing tables of one layout at the signed-off core period and a longer one.

Exit 0 when every check passes, 1 when one fails, 2 when a table, the constraints beside it or a
part of the sign-off's report is missing, cut short or not understood.
"""
import argparse
import json
import math
import re
import sys
from pathlib import Path

SETUP_CHECKS = ["setup", "output_setup", "recovery", "gate_setup_root", "gate_setup_lane", "gate_setup_bank"]
HOLD_CHECKS = ["hold", "output_hold", "removal", "gate_hold_root", "gate_hold_lane", "gate_hold_bank"]
CHECKS = SETUP_CHECKS + HOLD_CHECKS
# in shift every reset is held inactive, so no recovery or removal check has a path
NO_PATH = {("shift", "recovery"), ("shift", "removal")}
# the sign-off's items of the same name, and its figures with more digits for setup and hold
SIGNOFF_CHECKS = ["setup", "recovery", "hold", "removal"]
PORT_CHECKS = ["output_setup", "output_hold"]
# slacks are written with six decimals
ROUNDING = 1.5e-6
PORT_DELAY = re.compile(
    r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^}]+)\}\] (.*)\[get_ports \{([^}]+)\}\]\s*$")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is no finite number")
    return value


def keep_end(ends, key, slack, startpoint, port):
    """The worst slack of an endpoint over its path groups, with its startpoint."""
    if key not in ends or slack < ends[key][0]:
        ends[key] = (slack, startpoint, port)


def port_references(path):
    """The reference register of each port delay, None where it has none, from constraints as read."""
    if not path.is_file():
        raise Unreadable(f"no constraints {path}")
    references = {}
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = PORT_DELAY.match(line)
        if not match:
            raise Unreadable(f"{path}:{number_}: port delay not understood")
        direction, _, clock, options, port = match.groups()
        sides = [side for side in ("min", "max") if f"-{side} " in f"{options} "] or ["min", "max"]
        pin = REFERENCE.search(options)
        for side in sides:
            references.setdefault((direction, port), {})[clock, side] = pin.group(1) if pin else None
    return references


def signoff_ends(folder):
    """Every endpoint of the sign-off's timing of one mode and corner, and its port references."""
    report = folder / "sta.tsv"
    if not report.is_file():
        raise Unreadable(f"no sign-off timing report {report}")
    ends = {}
    for number_, line in enumerate(report.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
            raise Unreadable(f"{report}:{number_}: slack row not understood")
        keep_end(ends, (fields[1], fields[2], fields[5]), number(fields[4], f"{report}:{number_}"), fields[6],
                 fields[3] == "1")
    if not ends:
        raise Unreadable(f"{report}: no slack rows")
    return ends, port_references(folder / "effective.sdc")


def read_table(path, mode, corner, period):
    if not path.is_file():
        raise Unreadable(f"no table {path}")
    table = {"clocks": {}, "checks": {}, "registers": [], "paths": {}}
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path}: no end line, the session stopped short")
    for number_, line in enumerate(lines[:-1], 1):
        where = f"{path}:{number_}"
        fields = line.split("\t")
        kind = fields[0]
        if kind == "source" and len(fields) == 6:
            if fields[3:5] != [mode, corner] or not math.isclose(number(fields[5], where), period, abs_tol=1e-9):
                raise Unreadable(f"{where}: table of {' '.join(fields[3:6])}, expected {mode} {corner} {period:g}")
            table["layout"], table["spef"] = fields[1], fields[2]
        elif kind == "constraints" and len(fields) == 2:
            table["constraints"] = Path(fields[1])
        elif kind == "path" and len(fields) == 7 and fields[1] in ("max", "min") and fields[6] in ("0", "1"):
            keep_end(table["paths"], (fields[1], fields[2], fields[4]), number(fields[3], where), fields[5],
                     fields[6] == "1")
        elif kind == "clock" and len(fields) == 3:
            table["clocks"][fields[1]] = number(fields[2], where)
        elif kind == "check" and len(fields) in (3, 5) and fields[1] in CHECKS:
            if fields[1] in table["checks"]:
                raise Unreadable(f"{where}: second row of {fields[1]}")
            if len(fields) == 3:
                if fields[2] != "none":
                    raise Unreadable(f"{where}: line not understood")
                table["checks"][fields[1]] = None
            else:
                table["checks"][fields[1]] = (number(fields[2], where), fields[3], fields[4])
        elif kind == "register" and len(fields) == 7 and fields[1] in ("watched", "bank"):
            early, late = number(fields[5], where), number(fields[6], where)
            table["registers"].append({"role": fields[1], "pin": fields[3], "clock": fields[4],
                                       "arrival": (early + late) / 2})
        else:
            raise Unreadable(f"{where}: line not understood")
    if "layout" not in table:
        raise Unreadable(f"{path}: no source line")
    if "constraints" not in table:
        raise Unreadable(f"{path}: no constraints line")
    if not table["paths"]:
        raise Unreadable(f"{path}: no path rows")
    missing = [check for check in CHECKS if check not in table["checks"]]
    if missing:
        raise Unreadable(f"{path}: no row of {', '.join(missing)}")
    for role in ("watched", "bank"):
        if not any(register["role"] == role for register in table["registers"]):
            raise Unreadable(f"{path}: no {role} register")
    return table


def signoff_slacks(path, base_period, corner_names):
    if not path.is_file():
        raise Unreadable(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        items = report["checks"]["slack"]["items"]
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no slack figures or items ({error})")
    period = figures.get("period_core_clk_ns")
    if period is None or not math.isclose(period, base_period, abs_tol=1e-9):
        raise Unreadable(f"{path}: signed off at core_clk {period} ns, not {base_period:g}")
    slacks = {}
    for item in items:
        parts = item.get("name", "").split("/")
        match = re.match(r"\s*(-?[0-9.]+(?:e-?[0-9]+)?) ns", item.get("text", ""))
        if len(parts) != 3 or parts[0] not in SIGNOFF_CHECKS + PORT_CHECKS:
            continue
        if not match:
            raise Unreadable(f"{path}: item {item.get('name')} has no slack in '{item.get('text')}'")
        # an item gives five digits, so half of its last digit is allowed on top of the limit
        decimals = len(match.group(1).partition(".")[2]) if "e" not in match.group(1) else 6
        slacks[tuple(parts)] = (float(match.group(1)), 0.5 * 10 ** -decimals)
    for mode in ("func", "shift"):
        for corner, name in corner_names.items():
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{name}_ns"
                if key in figures:
                    slacks[(check, mode, name)] = (figures[key], 0.0)
    return slacks


def endpoint_agreement(mode, corner, ours, theirs, limit):
    """Each endpoint's worst slack against the sign-off's, by kind of check, at one mode and corner.

    Ports whose delay counts from another register than the sign-off's, and the endpoints whose
    worst path starts at such an input, are listed with their figures instead of judged.
    """
    our_ends, our_references = ours
    their_ends, their_references = theirs
    apart = {port for port in set(our_references) | set(their_references)
             if our_references.get(port) != their_references.get(port)}
    apart_outputs = {port for direction, port in apart if direction == "output"}
    apart_inputs = {port for direction, port in apart if direction == "input"}
    lines, failures, listed, registers = [], [], [], []

    one_side = sorted(set(our_ends) ^ set(their_ends))
    if one_side:
        failures.append(f"{mode} {corner}: {len(one_side)} endpoints timed on one side only, "
                        f"such as {' '.join(one_side[0])}")
    kinds = {}
    for key in sorted(set(our_ends) & set(their_ends)):
        side, role, endpoint = key
        slack, startpoint, port = our_ends[key]
        their_slack, their_startpoint, _ = their_ends[key]
        if (port and endpoint in apart_outputs) or {startpoint, their_startpoint} & apart_inputs:
            listed.append(f"{mode:5} {corner:6} {side} {role.replace(' ', '_'):13} {endpoint} {slack:+.4f} against "
                          f"{their_slack:+.4f} ns ({slack - their_slack:+.4f})")
            continue
        kind = role if not port or role.startswith("output") else f"port {role}"
        kinds.setdefault(kind.replace(" ", "_"), []).append((slack - their_slack, endpoint))
        if not port:
            registers.append((slack - their_slack, f"{mode} {corner} {side} {endpoint}"))
    for kind in sorted(kinds):
        differences = kinds[kind]
        beyond = sum(1 for difference, _ in differences if abs(difference) > limit + ROUNDING)
        worst, endpoint = max(differences, key=lambda item: abs(item[0]))
        verdict = "ok" if beyond == 0 else "FAIL"
        lines.append(f"{mode:5} {corner:6} {kind:13} {len(differences):6d} {1e3 * worst:+9.3f} {beyond:6d}  {verdict:7} "
                     f"{endpoint}")
        if beyond:
            failures.append(f"{mode} {corner} {kind}: {beyond} endpoints beyond {limit:.3f} ns, worst {worst:+.4f} ns "
                            f"at {endpoint}")
    return lines, failures, listed, registers


def other_reference(ours, theirs):
    """Whether a port delay of the session counts from another register than the sign-off's."""
    return ours[1] != theirs[1]


def signed(value):
    return "none" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", type=Path, required=True, help="folder of MODE_CORNER_PERIOD.tsv")
    parser.add_argument("--base", type=float, required=True, help="the signed-off core period, ns")
    parser.add_argument("--period", type=float, required=True, help="the longer core period, ns")
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off's report.json")
    parser.add_argument("--signoff-timing", type=Path,
                        help="the sign-off's folder of MODE/CORNER timing; default timing/ beside --signoff")
    parser.add_argument("--signoff-limit", type=float, required=True, help="largest difference, ns")
    parser.add_argument("--corner", action="append", required=True, metavar="CORNER=SIGNOFF_NAME")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--summary", type=Path)
    args = parser.parse_args()
    if args.period <= args.base:
        parser.error("--period must be longer than --base")
    corner_names = dict(entry.split("=", 1) for entry in args.corner)

    try:
        tables = {}
        for mode in args.modes:
            for corner in corner_names:
                for period in (args.base, args.period):
                    path = args.tables / f"{mode}_{corner}_{period:g}.tsv"
                    tables[mode, corner, period] = read_table(path, mode, corner, period)
        signoff = signoff_slacks(args.signoff, args.base, corner_names)
        signoff_timing = args.signoff_timing or args.signoff.parent / "timing"
        endpoints = {}
        for mode in args.modes:
            for corner, signoff_name in corner_names.items():
                table = tables[mode, corner, args.base]
                endpoints[mode, corner] = ((table["paths"], port_references(table["constraints"])),
                                           signoff_ends(signoff_timing / mode / signoff_name))
    except Unreadable as error:
        print(f"FAIL  {error}")
        print("timing range: could not be judged")
        return 2

    failures = []
    out = []
    first = tables[args.modes[0], next(iter(corner_names)), args.base]
    out.append(f"timing of {first['layout']} on {Path(first['spef']).parent}, "
               f"core_clk {args.base:g} ns (signed off) against {args.period:g} ns")
    out.append(f"sign-off figures from {args.signoff}, agreeing within {args.signoff_limit:.3f} ns")
    out.append("")
    out.append(f"{'mode':5} {'corner':6} {'check':16} {f'{args.base:g} ns':>8} {f'{args.period:g} ns':>9} "
               f"{'sign-off':>8}  {'verdict':8} worst path at {args.period:g} ns")

    for mode in args.modes:
        for corner, signoff_name in corner_names.items():
            base, longer = tables[mode, corner, args.base], tables[mode, corner, args.period]
            if mode == "func":
                for period, table in ((args.base, base), (args.period, longer)):
                    got = table["clocks"].get("core_clk")
                    if got is None or not math.isclose(got, period, abs_tol=1e-6):
                        failures.append(f"{mode} {corner}: core_clk timed at {got} ns in the {period:g} ns table")
                        out.append(f"FAIL  {failures[-1]}")
            for check in CHECKS:
                before, after = base["checks"][check], longer["checks"][check]
                problems = []
                if before is None or after is None:
                    if before is not None or after is not None:
                        problems.append("a path at one period only")
                    elif (mode, check) not in NO_PATH:
                        problems.append("no path")
                elif check in SETUP_CHECKS and after[0] < before[0]:
                    problems.append(f"{after[0] - before[0]:+.6f} ns at the longer period")
                elif check in HOLD_CHECKS and abs(after[0] - before[0]) > ROUNDING:
                    problems.append(f"changed by {after[0] - before[0]:+.6f} ns")
                reference = None
                listed = False
                if check in SIGNOFF_CHECKS + PORT_CHECKS:
                    reference, printed = signoff.get((check, mode, signoff_name), (None, 0.0))
                    if reference is None and before is not None:
                        problems.append("the sign-off has no such item")
                    elif reference is not None and before is None:
                        problems.append(f"the sign-off has {reference:+.4f} ns")
                    elif reference is not None and abs(before[0] - reference) > args.signoff_limit + printed:
                        if check in PORT_CHECKS and other_reference(*endpoints[mode, corner]):
                            listed = True
                        else:
                            problems.append(f"{before[0] - reference:+.4f} ns from the sign-off")
                verdict = "FAIL" if problems else "listed" if listed else "ok"
                path = "" if after is None else f"{after[1]} -> {after[2]}"
                out.append(f"{mode:5} {corner:6} {check:16} {signed(before and before[0]):>8} "
                           f"{signed(after and after[0]):>9} {'' if reference is None else signed(reference):>8}  "
                           f"{verdict:8} {path}")
                for problem in problems:
                    failures.append(f"{mode} {corner} {check}: {problem}")
                    out.append(f"FAIL  {failures[-1]}")

    out.append("")
    out.append(f"every endpoint at {args.base:g} ns against the sign-off's timing in {signoff_timing}, "
               f"worst slack over the path groups")
    out.append(f"{'mode':5} {'corner':6} {'check':13} {'ends':>6} {'worst ps':>9} {'beyond':>6}  {'verdict':7} "
               "endpoint of the worst difference")
    listed_ports = []
    registers = []
    for mode in args.modes:
        for corner in corner_names:
            lines, problems, listed, differences = endpoint_agreement(mode, corner, *endpoints[mode, corner],
                                                                      args.signoff_limit)
            out += lines
            for problem in problems:
                failures.append(problem)
                out.append(f"FAIL  {problem}")
            listed_ports += listed
            registers += differences
    if registers:
        worst, where = max(registers, key=lambda item: abs(item[0]))
        out.append(f"registers: {len(registers)} ends, worst difference {1e3 * worst:+.3f} ps ({where})")
    out.append(f"ports on another reference register than the sign-off's: {len(listed_ports) or 'none'}")
    out += [f"listed {line}" for line in listed_ports]

    out.append("")
    out.append("clock arrival, midway between early and late, and skew against the CTRL bank's registers")
    out.append(f"{'mode':5} {'corner':6} {'register clock pin':48} {'clock':9} {'arrival':>7}  skew to the bank")
    for mode in args.modes:
        for corner in corner_names:
            base, longer = tables[mode, corner, args.base], tables[mode, corner, args.period]
            pins = [(register["pin"], register["clock"], register["role"]) for register in base["registers"]]
            if pins != [(register["pin"], register["clock"], register["role"]) for register in longer["registers"]]:
                failures.append(f"{mode} {corner}: other registers at the two periods")
                out.append(f"FAIL  {failures[-1]}")
                continue
            for register, other in zip(base["registers"], longer["registers"]):
                if abs(register["arrival"] - other["arrival"]) > ROUNDING:
                    failures.append(f"{mode} {corner} {register['pin']}: clock arrival changed with the period")
                    out.append(f"FAIL  {failures[-1]}")
            for register in base["registers"]:
                if register["role"] != "watched":
                    continue
                bank = [entry["arrival"] for entry in base["registers"] if entry["role"] == "bank"
                        and entry["clock"] == register["clock"] and entry["pin"] != register["pin"]]
                if not bank:
                    failures.append(f"{mode} {corner} {register['pin']}: no other bank register on {register['clock']}")
                    out.append(f"FAIL  {failures[-1]}")
                    continue
                out.append(f"{mode:5} {corner:6} {register['pin']:48} {register['clock']:9} "
                           f"{register['arrival']:7.3f}  {register['arrival'] - max(bank):+.3f} to "
                           f"{register['arrival'] - min(bank):+.3f} ns ({len(bank)} registers)")

    out.append("")
    out.append("timing range: passed" if not failures else f"timing range: {len(failures)} failed")
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.summary:
        args.summary.write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
