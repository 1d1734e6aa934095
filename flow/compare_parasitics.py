#!/usr/bin/env python3
"""Compares the flow's extraction of a routed layout with the sign-off's at one corner.

The timing tables come from flow/parasitics_timing.tcl, one for each mode and SPEF. The exit status
is 1 when a clock sink's arrival differs beyond its limit, or a mode's worst setup or hold slack
where --slack-limit is given (unless --report-only), and 2 when an input is missing or holds a line
that is not understood.
"""

import argparse
import math
import statistics
import sys

UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}
HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT")


class InputError(Exception):
    pass


class Net:
    __slots__ = ("capacitance", "resistance", "ground", "coupling")

    def __init__(self, capacitance):
        self.capacitance = capacitance
        self.resistance = 0.0
        self.ground = 0.0
        self.coupling = 0.0


def read_spef(path):
    """Each net's total capacitance (fF) and resistance (ohm), by its full name."""
    try:
        spef = open(path)
    except OSError as error:
        raise InputError(f"cannot read SPEF {path}: {error.strerror}")
    names = {}
    nets = {}
    capacitance_unit = resistance_unit = None
    section = None
    net = None
    with spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            try:
                if keyword == "*C_UNIT":
                    capacitance_unit = float(words[1]) * UNITS[words[2].upper()]
                elif keyword == "*R_UNIT":
                    resistance_unit = float(words[1]) * UNITS[words[2].upper()]
                elif keyword in HEADER:
                    pass
                elif keyword in ("*NAME_MAP", "*PORTS"):
                    section = keyword
                elif keyword == "*D_NET":
                    if capacitance_unit is None or resistance_unit is None:
                        raise InputError(f"{path}:{number}: a net before *C_UNIT and *R_UNIT")
                    name = names.get(words[1], words[1])
                    net = nets[name] = Net(float(words[2]) * capacitance_unit)
                    section = "*D_NET"
                elif keyword in ("*CONN", "*CAP", "*RES") and net is not None:
                    section = keyword
                elif keyword == "*END" and net is not None:
                    net = None
                    section = None
                elif section == "*NAME_MAP" and len(words) == 2 and keyword.startswith("*"):
                    names[keyword] = words[1]
                elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    pass
                elif section == "*CONN" and keyword in ("*P", "*I") and len(words) >= 3:
                    pass
                elif section == "*CAP" and len(words) == 3:
                    net.ground += float(words[2]) * capacitance_unit
                elif section == "*CAP" and len(words) == 4:
                    net.coupling += float(words[3]) * capacitance_unit
                elif section == "*RES" and len(words) == 4:
                    net.resistance += float(words[3]) * resistance_unit
                else:
                    raise InputError(f"{path}:{number}: line not understood: {line.strip()[:80]}")
            except (ValueError, IndexError, KeyError):
                raise InputError(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if net is not None:
        raise InputError(f"{path}: ends inside a net")
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets


def read_timing(path):
    """Mode, corner, sink arrivals, tree nets and worst slacks of one table."""
    try:
        table = open(path)
    except OSError as error:
        raise InputError(f"cannot read timing table {path}: {error.strerror}")
    result = {"sinks": {}, "clock_nets": {}, "unannotated": set(), "slacks": {}}
    ended = False
    with table:
        for number, line in enumerate(table, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if ended:
                    raise ValueError
                if words[0] == "source" and len(words) == 4 and number == 1:
                    result["spef"], result["mode"], result["corner"] = words[1:]
                elif number == 1:
                    raise ValueError
                elif words[0] == "sink" and len(words) == 5:
                    result["sinks"][(words[1], words[2])] = (float(words[3]), float(words[4]))
                elif words[0] == "clock_net" and len(words) == 4:
                    result["clock_nets"].setdefault(words[1], set()).add(words[2])
                    if words[3] != "1":
                        result["unannotated"].add(words[2])
                elif words[0] == "slack" and len(words) == 5 and words[1] in ("setup", "hold"):
                    result["slacks"][(words[1], words[2])] = (float(words[3]), words[4])
                elif words == ["end"]:
                    ended = True
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if not ended:
        raise InputError(f"{path}: no end line, the timing session did not finish")
    if not result["sinks"]:
        raise InputError(f"{path}: no clock sinks")
    return result


def quantile(values, share):
    return values[min(len(values) - 1, int(share * (len(values) - 1) + 0.5))]


def wire_lines(label, names, flow, signoff):
    lines = []
    for kind, unit, scale in (("C", "pF", 1e-3), ("R", "kohm", 1e-3)):
        attribute = "capacitance" if kind == "C" else "resistance"
        flow_total = sum(getattr(flow[name], attribute) for name in names)
        signoff_total = sum(getattr(signoff[name], attribute) for name in names)
        ratios = sorted((getattr(signoff[name], attribute) / getattr(flow[name], attribute), name)
                        for name in names if getattr(flow[name], attribute) > 0 and getattr(signoff[name], attribute) > 0)
        if not ratios or flow_total <= 0:
            lines.append(f"note {label:<7} {kind}: no net with a value on both sides")
            continue
        values = [ratio for ratio, _ in ratios]
        worst_ratio, worst_name = max(ratios, key=lambda item: abs(math.log(item[0])))
        lines.append(
            f"note {label:<7} {kind} {len(names):6d} nets  flow {flow_total * scale:10.3f} {unit}  "
            f"sign-off {signoff_total * scale:10.3f} {unit}  ratio {signoff_total / flow_total:.3f}  "
            f"per net {quantile(values, 0.01):.3f} / {statistics.median(values):.3f} / {quantile(values, 0.99):.3f} "
            f"(1 %, median, 99 %), furthest {worst_ratio:.3f} ({worst_name})")
    shares = []
    for side in (flow, signoff):
        coupling = sum(side[name].coupling for name in names)
        ground = sum(side[name].ground for name in names)
        shares.append(100.0 * coupling / (coupling + ground) if coupling + ground > 0 else 0.0)
    lines.append(f"note {label:<7} coupling {shares[0]:.0f} % of the flow's capacitance, {shares[1]:.0f} % of the sign-off's")
    return lines


def tree_figures(sinks, clock):
    middles = [(early + late) / 2.0 for (name, _), (early, late) in sinks.items() if name == clock]
    lates = [late for (name, _), (_, late) in sinks.items() if name == clock]
    return max(lates), max(middles) - min(middles), len(lates)


def compare(arguments):
    flow = read_spef(arguments.flow_spef)
    signoff = read_spef(arguments.signoff_spef)
    lines = []
    beyond = 0

    flow_timing = [read_timing(path) for path in arguments.flow_timing]
    signoff_timing = [read_timing(path) for path in arguments.signoff_timing]
    pairs = {}
    for side, tables in (("flow", flow_timing), ("sign-off", signoff_timing)):
        for table in tables:
            if table["corner"] != arguments.corner:
                raise InputError(f"a {side} table of {table['spef']} is of corner {table['corner']}, "
                                 f"not {arguments.corner}")
            if table["mode"] in pairs.get(side, {}):
                raise InputError(f"two {side} tables of mode {table['mode']}")
            pairs.setdefault(side, {})[table["mode"]] = table
    modes = sorted(set(pairs.get("flow", {})) | set(pairs.get("sign-off", {})))
    for mode in modes:
        if mode not in pairs.get("flow", {}) or mode not in pairs.get("sign-off", {}):
            raise InputError(f"mode {mode} has a timing table on one side only")

    # wires
    common = [name for name in flow if name in signoff]
    clock_names = sorted({name for table in flow_timing for nets in table["clock_nets"].values() for name in nets})
    missing = [name for name in clock_names if name not in flow or name not in signoff]
    if missing:
        lines.append(f"FAIL {arguments.corner} {len(missing)} tree nets not in both SPEF files ({missing[0]})")
        beyond += 1
    if clock_names:
        lines += wire_lines("clock", [name for name in clock_names if name in flow and name in signoff], flow, signoff)
    lines += wire_lines("signal", common, flow, signoff)
    only_flow = len(flow) - len(common)
    only_signoff = len(signoff) - len(common)
    if only_flow or only_signoff:
        lines.append(f"note {len(common)} nets in both, {only_flow} in the flow's SPEF alone, "
                     f"{only_signoff} in the sign-off's alone")

    # clock trees and sinks
    for mode in modes:
        flow_table = pairs["flow"][mode]
        signoff_table = pairs["sign-off"][mode]
        for side, table in (("flow", flow_table), ("sign-off", signoff_table)):
            if table["unannotated"]:
                lines.append(f"FAIL {mode} {arguments.corner} {side}: {len(table['unannotated'])} tree nets "
                             f"without parasitics ({sorted(table['unannotated'])[0]})")
                beyond += 1
        clocks = sorted({clock for clock, _ in flow_table["sinks"]} | {clock for clock, _ in signoff_table["sinks"]})
        for clock in clocks:
            flow_insertion, flow_skew, count = tree_figures(flow_table["sinks"], clock)
            signoff_insertion, signoff_skew, _ = tree_figures(signoff_table["sinks"], clock)
            lines.append(
                f"note {mode:<5} {arguments.corner:<4} {clock:<8} {count:5d} sinks  insertion {flow_insertion:.3f} "
                f"against {signoff_insertion:.3f} ns ({1e3 * (flow_insertion - signoff_insertion):+.0f} ps), "
                f"skew {flow_skew:.3f} against {signoff_skew:.3f} ns ({1e3 * (flow_skew - signoff_skew):+.0f} ps)")
        keys = set(flow_table["sinks"]) | set(signoff_table["sinks"])
        unmatched = sorted(keys ^ (set(flow_table["sinks"]) & set(signoff_table["sinks"])))
        if unmatched:
            lines.append(f"FAIL {mode} {arguments.corner} {len(unmatched)} clock sinks timed on one side only "
                         f"({unmatched[0][1]})")
            beyond += 1
        worst = None
        over = 0
        differences = []
        for key in keys - set(unmatched):
            for edge, flow_time, signoff_time in zip(("early", "late"), flow_table["sinks"][key],
                                                     signoff_table["sinks"][key]):
                difference = flow_time - signoff_time
                differences.append(difference)
                if abs(difference) > arguments.arrival_limit:
                    over += 1
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, edge, key)
        if differences:
            differences.sort()
            lines.append(f"note {mode:<5} {arguments.corner:<4} sink arrival {1e3 * differences[0]:+.1f} to "
                         f"{1e3 * differences[-1]:+.1f} ps, {1e3 * quantile(differences, 0.01):+.1f} / "
                         f"{1e3 * statistics.median(differences):+.1f} / {1e3 * quantile(differences, 0.99):+.1f} "
                         f"(1 %, median, 99 %) over {len(differences)} arrivals")
        if worst is not None:
            difference, edge, (clock, pin) = worst
            verdict = "ok  " if abs(difference) <= arguments.arrival_limit else "FAIL"
            beyond += verdict == "FAIL"
            lines.append(f"{verdict} {mode:<5} {arguments.corner:<4} sink arrival {1e3 * difference:+.1f} ps at most, "
                         f"limit {1e3 * arguments.arrival_limit:.0f}, {over} arrivals beyond "
                         f"({edge} {clock} {pin})")

        # slack
        for check in ("setup", "hold"):
            groups = sorted({group for kind, group in flow_table["slacks"] if kind == check}
                            | {group for kind, group in signoff_table["slacks"] if kind == check})
            for group in groups:
                flow_slack = flow_table["slacks"].get((check, group))
                signoff_slack = signoff_table["slacks"].get((check, group))
                if flow_slack is None or signoff_slack is None:
                    lines.append(f"note {mode:<5} {arguments.corner:<4} {check:<5} {group}: timed on one side only")
                    continue
                lines.append(f"note {mode:<5} {arguments.corner:<4} {check:<5} {group:<12} {flow_slack[0]:8.3f} against "
                             f"{signoff_slack[0]:8.3f} ns ({1e3 * (flow_slack[0] - signoff_slack[0]):+.1f} ps)")
            flow_worst = min((value for (kind, _), value in flow_table["slacks"].items() if kind == check), default=None)
            signoff_worst = min((value for (kind, _), value in signoff_table["slacks"].items() if kind == check),
                                default=None)
            if flow_worst is None and signoff_worst is None:
                lines.append(f"note {mode:<5} {arguments.corner:<4} {check}: no timed path")
                continue
            if flow_worst is None or signoff_worst is None:
                lines.append(f"FAIL {mode} {arguments.corner} {check}: no slack on one side")
                beyond += 1
                continue
            difference = flow_worst[0] - signoff_worst[0]
            if arguments.slack_limit is None:
                verdict, limit = "note", "not judged"
            else:
                verdict = "ok  " if abs(difference) <= arguments.slack_limit else "FAIL"
                limit = f"limit {1e3 * arguments.slack_limit:.0f}"
            beyond += verdict == "FAIL"
            lines.append(f"{verdict} {mode:<5} {arguments.corner:<4} worst {check} {flow_worst[0]:.3f} against "
                         f"{signoff_worst[0]:.3f} ns ({1e3 * difference:+.1f} ps), {limit} "
                         f"({flow_worst[1]}, {signoff_worst[1]})")
    return lines, beyond


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--flow-timing", nargs="*", default=[])
    parser.add_argument("--signoff-timing", nargs="*", default=[])
    parser.add_argument("--arrival-limit", type=float, default=0.010, help="ns")
    parser.add_argument("--slack-limit", type=float, help="ns; without it the worst slacks are shown only")
    parser.add_argument("--report-only", action="store_true")
    arguments = parser.parse_args()
    try:
        lines, beyond = compare(arguments)
    except InputError as error:
        print(f"FAIL {arguments.corner}: {error}")
        print("parasitics check: input error")
        return 2
    print("\n".join(lines))
    if beyond == 0:
        print(f"parasitics check {arguments.corner}: passed")
        return 0
    print(f"parasitics check {arguments.corner}: {beyond} beyond the aim"
          + (", reported only" if arguments.report_only else ""))
    return 0 if arguments.report_only else 1


if __name__ == "__main__":
    sys.exit(main())
