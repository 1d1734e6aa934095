#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^  (\w+) (\\\S+|[\w$]+) +\(\n((?:    \.\w+\([^)]*\),?\n)*)  \);\n", re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^)]*)\)")
COUNT_LINE = re.compile(r"^gate activity (\S+) (\d+)$", re.M)
GATE_CELL = "sg13g2_slgcp_1"
ROOT = "root"
CORE = "core_clk"


def fail(message):
    sys.exit(f"gate activity: FAIL {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(net):
    # a netlist name that holds dots or brackets outside an index is written escaped
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else net + " "


def read_gates(path):
    if not path.is_file():
        fail(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:4] != ["gate", "enable", "bits", "unit"]:
        fail(f"{path}: no gate table")
    gates = {}
    for line in lines[1:]:
        fields = line.split("\t")
        gates[fields[0]] = (int(fields[2]), fields[3])
    if not gates:
        fail(f"{path}: no gates")
    return gates


def write_probe(arguments):
    gates = read_gates(arguments.gates)
    text = arguments.netlist.read_text()
    clocks = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) != GATE_CELL:
            continue
        name = plain(match.group(2))
        pins = dict(CONNECTION.findall(match.group(3)))
        if name == arguments.root_gate:
            clocks[ROOT] = pins["GCLK"].strip()
        elif name in gates:
            clocks[name] = pins["GCLK"].strip()
    missing = sorted(set(gates) - set(clocks)) + ([arguments.root_gate] if ROOT not in clocks else [])
    if missing:
        fail(f"{len(missing)} gates not in {arguments.netlist}, such as {missing[0]}")

    names = [CORE] + sorted(clocks)
    nets = [CORE] + [clocks[name] for name in sorted(clocks)]
    lines = [
        "module gate_activity #(parameter int COUNT = 1) (",
        "    input logic             test_mode,",
        "    input logic [COUNT-1:0] clocks",
        ");",
        "",
        "    longint edges [COUNT];",
        "",
        "    for (genvar k = 0; k < COUNT; k++) begin : g_clock",
        "        initial edges[k] = 0;",
        "",
        "        always @(posedge clocks[k]) begin",
        "            if (test_mode === 1'b0) begin",
        "                edges[k] += 1;",
        "            end",
        "        end",
        "    end",
        "",
        "    final begin",
    ]
    for index, name in enumerate(names):
        lines.append(f'        $display("gate activity {name} %0d", edges[{index}]);')
    lines += ["    end", "", "endmodule", ""]
    connections = ",\n".join(f"    {escaped(net)}" for net in reversed(nets))
    lines += [
        f"bind {arguments.top} gate_activity #(.COUNT({len(nets)})) u_gate_activity (",
        "    .test_mode (test_mode),",
        "    .clocks ({",
        connections,
        "    })",
        ");",
        "",
    ]
    arguments.out.write_text("\n".join(lines))
    print(f"gate activity: probe of {len(nets)} clocks in {arguments.out}")


def estimate(arguments):
    gates = read_gates(arguments.gates)
    if not arguments.log.is_file():
        fail(f"{arguments.log}: missing")
    counts = {name: int(value) for name, value in COUNT_LINE.findall(arguments.log.read_text())}
    missing = [name for name in [CORE, ROOT, *gates] if name not in counts]
    if missing:
        fail(f"{len(missing)} clocks without a count in {arguments.log}, such as {missing[0]}")
    core = counts[CORE]
    root = counts[ROOT]
    if core == 0 or root == 0:
        fail("no core clock edges counted")

    # Every register behind a gate had the root gate's edges before, and each edge that the gate
    # now holds back saves the register and the leaf of the clock tree above it. The gate itself
    # takes every edge of the root gate.
    per_register = arguments.register_uw + arguments.tree_uw
    units = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, (bits, unit) in gates.items():
        edges = counts[name]
        if edges > root:
            fail(f"{name} has {edges} edges, more than the root gate's {root}")
        row = units[unit]
        row[0] += 1
        row[1] += bits
        row[2] += bits * edges / core
        row[3] += bits * per_register * (root - edges) / core - arguments.gate_uw * root / core

    print(f"core clock edges {core}, root gate open {100.0 * root / core:.1f}%")
    print(f"{'unit':18s} {'gates':>5s} {'bits':>5s} {'loads':>7s} {'saved_mW':>9s}")
    total = [0, 0, 0.0]
    for unit in sorted(units):
        count, bits, loads, saved = units[unit]
        print(f"{unit:18s} {count:5d} {bits:5d} {100.0 * loads / bits:6.2f}% {saved / 1000.0:9.2f}")
        total[0] += count
        total[1] += bits
        total[2] += saved
    print(f"{'total':18s} {total[0]:5d} {total[1]:5d} {'':7s} {total[2] / 1000.0:9.2f}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probe")
    probe.add_argument("--netlist", type=Path, required=True)
    probe.add_argument("--gates", type=Path, required=True)
    probe.add_argument("--top", required=True)
    probe.add_argument("--root-gate", required=True)
    probe.add_argument("--out", type=Path, required=True)
    saving = commands.add_parser("estimate")
    saving.add_argument("--gates", type=Path, required=True)
    saving.add_argument("--log", type=Path, required=True)
    saving.add_argument("--register-uw", type=float, default=6.0)
    saving.add_argument("--tree-uw", type=float, default=1.8)
    saving.add_argument("--gate-uw", type=float, default=3.8)
    arguments = parser.parse_args()
    if arguments.command == "probe":
        write_probe(arguments)
    else:
        estimate(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
