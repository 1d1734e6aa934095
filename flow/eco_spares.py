import argparse
import math
import random
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import numpy as np

from eco_netlist import (Netlist, Simulator, canonical, compile_function, database_name, leaf_values, read_dump,
                         read_liberty, read_verilog, sink_pins, smt_function)

BLOCKING_LAYERS = ("Metal1", "Metal2")
# half the widest wire of the two layers, and the pad of a Via1 or Via2 around its point (nm)
WIRE_HALF_WIDTH = 200
VIA_HALF_SIZE = 200


def fail(message):
    sys.exit(f"eco spares: {message}")


def register_name(instance):
    return instance.split("$", 1)[0]


def registers_by_name(netlist, cells):
    found = {}
    for name, instance in netlist.instances.items():
        master = instance["master"]
        if master in cells and cells[master]["sequential"] and "D" in cells[master]["inputs"]:
            found[register_name(name)] = name
    return found


def output_pins(cells, master):
    return list(cells[master]["outputs"])


def center(netlist, sizes, instance):
    record = netlist.instances[instance]
    width, height = sizes.get(record["master"], (0, 0))
    x, y = record["location"]
    return (x + width // 2, y + height // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# cell sizes and Metal1 pin shapes from the cells' LEF
def read_lef(path):
    text = Path(path).read_text()
    sizes = {}
    pins = {}
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        master, body = match.group(1), match.group(2)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size:
            sizes[master] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
            rects = []
            for port in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
                if port.group(1) != "Metal1":
                    continue
                for rect in re.finditer(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", port.group(2)):
                    rects.append(tuple(round(float(value) * 1000) for value in rect.groups()))
            pins[(master, pin.group(1))] = rects
    return sizes, pins


def placed_rect(rect, location, size, orient):
    x0, y0, x1, y1 = rect
    x, y = location
    width, height = size
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    return (x + x0, y + y0, x + x1, y + y1)


# Metal1 and Metal2 shapes of the routed nets over the given pin boxes: net names by pin
def covering_nets(def_path, boxes, bin_size=5000):
    bins = defaultdict(list)
    for key, (x0, y0, x1, y1) in boxes.items():
        for i in range(x0 // bin_size, x1 // bin_size + 1):
            for j in range(y0 // bin_size, y1 // bin_size + 1):
                bins[(i, j)].append((key, (x0, y0, x1, y1)))
    covered = defaultdict(set)

    def test(net, x0, y0, x1, y1):
        for i in range(x0 // bin_size, x1 // bin_size + 1):
            for j in range(y0 // bin_size, y1 // bin_size + 1):
                for key, (a0, b0, a1, b1) in bins.get((i, j), ()):
                    if x0 < a1 and a0 < x1 and y0 < b1 and b0 < y1:
                        covered[key].add(net)

    section = False
    net = None
    with open(def_path) as text:
        for line in text:
            if line.startswith("NETS "):
                section = True
                continue
            if not section:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = canonical(stripped.split()[1])
            match = re.search(r"(?:ROUTED|NEW) (\S+)(.*)", stripped)
            if not match:
                continue
            layer, rest = match.groups()
            words = rest.replace("(", " ( ").replace(")", " ) ").split()
            points = []
            index = 0
            rect = None
            via = None
            while index < len(words):
                word = words[index]
                if word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    if rect is not None:
                        rect = [int(value) for value in values]
                    else:
                        x = points[-1][0] if values[0] == "*" else int(values[0])
                        y = points[-1][1] if values[1] == "*" else int(values[1])
                        points.append((x, y))
                    index = end + 1
                elif word == "RECT":
                    rect = []
                    index += 1
                elif word.startswith("Via"):
                    via = word
                    index += 1
                else:
                    index += 1
            if layer in BLOCKING_LAYERS:
                if rect:
                    x, y = points[-1]
                    test(net, x + rect[0], y + rect[1], x + rect[2], y + rect[3])
                for start, end in zip(points, points[1:]):
                    test(net, min(start[0], end[0]) - WIRE_HALF_WIDTH, min(start[1], end[1]) - WIRE_HALF_WIDTH,
                         max(start[0], end[0]) + WIRE_HALF_WIDTH, max(start[1], end[1]) + WIRE_HALF_WIDTH)
            if via and points and (via.startswith("Via1") or (via.startswith("Via2") and True)):
                x, y = points[-1]
                test(net, x - VIA_HALF_SIZE, y - VIA_HALF_SIZE, x + VIA_HALF_SIZE, y + VIA_HALF_SIZE)
    return covered


# signals of the start layout, found by function over register outputs and signals found before
class Finder:
    def __init__(self, netlist, cells, registers):
        self.netlist = netlist
        self.cells = cells
        self.registers = registers
        self.found = {}
        self.functions = {}

    def leaf_net(self, kind, name):
        if kind == "q":
            if name not in self.registers:
                fail(f"no register {name} in the layout")
            return self.netlist.instances[self.registers[name]]["pins"]["Q"][0]
        if name not in self.found:
            fail(f"signal {name} is used before it is found")
        return self.found[name]

    def leaves(self, function, extra):
        used = []

        def record(kind):
            def get(name):
                if (kind, name) not in used:
                    used.append((kind, name))
                return np.zeros(1, dtype=np.uint64)
            return get
        self.evaluate(function, record("q"), record("s"))
        for name in extra:
            if ("q", name) not in used:
                used.append(("q", name))
        return used

    @staticmethod
    def evaluate(function, q, s):
        def zero(bus, high, low):
            result = ~q(f"{bus}[{high}]")
            for bit in range(high - 1, low - 1, -1):
                result = result & ~q(f"{bus}[{bit}]")
            return result
        return eval(function, {"__builtins__": {}}, {"q": q, "s": s, "zero": zero})

    def gate(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = eval(f"lambda p, zero, one: {compile_function(self.cells[master]['outputs'][pin])}")
        return self.functions[key]

    def find(self, name, function, extra, max_leaves=24):
        leaves = self.leaves(function, extra)
        if len(leaves) > max_leaves:
            fail(f"signal {name} reads {len(leaves)} leaves, more than {max_leaves}")
        words = max(1, (1 << len(leaves)) // 64)
        pattern = np.arange(words * 64, dtype=np.uint64)
        values = {}
        by_leaf = {}
        for index, (kind, leaf) in enumerate(leaves):
            bits = ((pattern >> np.uint64(index)) & np.uint64(1)).astype(np.uint8)
            value = np.packbits(bits, bitorder="little").view(np.uint64)
            net = self.leaf_net(kind, leaf)
            values[net] = value
            by_leaf[(kind, leaf)] = value
        zero = np.zeros(words, dtype=np.uint64)
        inside = set(values)
        work = list(values)
        while work:
            net = work.pop()
            for instance, _ in self.netlist.loads.get(net, []):
                if instance == "":
                    continue
                record = self.netlist.instances[instance]
                master = record["master"]
                if master not in self.cells or self.cells[master]["sequential"]:
                    continue
                pins = record["pins"]
                inputs = [pins[pin][0] for pin in self.cells[master]["inputs"] if pin in pins]
                if not all(item in inside for item in inputs):
                    continue
                arguments = {pin: values[pins[pin][0]] for pin in self.cells[master]["inputs"] if pin in pins}
                for pin, (output, direction) in pins.items():
                    if direction == "OUTPUT" and output not in inside:
                        values[output] = self.gate(master, pin)(arguments, zero, ~zero)
                        inside.add(output)
                        work.append(output)
        target = self.evaluate(function, lambda leaf: by_leaf[("q", leaf)], lambda leaf: by_leaf[("s", leaf)])
        hits = [net for net in inside if net not in values or not any(net == self.leaf_net(*leaf) for leaf in leaves)]
        hits = [net for net in hits if np.array_equal(values[net], target)]
        return hits, leaves


# cones of one netlist as SMT terms over shared leaves
class Cones:
    def __init__(self, netlist, cells, prefix, leaf_key):
        self.netlist = netlist
        self.cells = cells
        self.prefix = prefix
        self.leaf_key = leaf_key
        self.terms = {}
        self.lines = []
        self.leaves = set()

    def term(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.terms:
                stack.pop()
                continue
            if current.startswith("constant:"):
                self.terms[current] = "true" if current.endswith("1") else "false"
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.terms[current] = "false"
                stack.pop()
                continue
            instance, pin = driver
            master = self.netlist.instances[instance]["master"] if instance else None
            if instance == "" or master not in self.cells or self.cells[master]["sequential"]:
                key, inverted = self.leaf_key(instance, pin)
                self.leaves.add(key)
                self.terms[current] = f"(not {key})" if inverted else key
                stack.pop()
                continue
            pins = self.netlist.instances[instance]["pins"]
            waiting = [pins[name][0] for name in self.cells[master]["inputs"] if name in pins
                       and pins[name][0] not in self.terms]
            if waiting:
                stack.extend(waiting)
                continue
            expression = smt_function(self.cells[master]["outputs"][pin],
                                      lambda name: self.terms[pins[name][0]] if name in pins else "false")
            symbol = f"{self.prefix}{len(self.lines)}"
            self.lines.append(f"(define-fun {symbol} () Bool {expression})")
            self.terms[current] = symbol
            stack.pop()
        return self.terms[net]


# one leaf name for the same register, port or macro pin in every netlist
LEAF_SYMBOLS = {}
CELLS = {}


def prove(pairs, first, second, z3):
    # pairs: (label, net in first, net in second); returns the labels that differ
    lines = ["(set-option :produce-models false)"]
    checks = []
    for label, net_a, net_b in pairs:
        checks.append((label, first.term(net_a), second.term(net_b)))
    leaves = sorted(first.leaves | second.leaves)
    lines += [f"(declare-const {leaf} Bool)" for leaf in leaves]
    lines += first.lines + second.lines
    for label, term_a, term_b in checks:
        lines += ["(push 1)", f"(assert (xor {term_a} {term_b}))", "(check-sat)", "(pop 1)"]
    result = subprocess.run([z3, "-smt2", "-in"], input="\n".join(lines) + "\n", capture_output=True, text=True,
                            timeout=600)
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(checks) or any(a not in ("sat", "unsat") for a in answers):
        fail(f"the proof did not finish: {result.stdout[-300:]} {result.stderr[-300:]}")
    return [label for (label, _, _), answer in zip(checks, answers) if answer == "sat"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist dump of the routed database")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--change", required=True, help="the change in spare cells")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed database as DEF")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True, help="the cells' LEF")
    parser.add_argument("--patch", required=True, help="Tcl commands that make the change")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--clock-neighbours", help="each new flip-flop's clock pin and its reference unit, for the clock check")
    parser.add_argument("--max-fanout", type=int, default=8, help="the library's fanout limit")
    parser.add_argument("--reach", type=float, default=200.0, help="farthest spare from its place, um")
    parser.add_argument("--search", type=float, default=3.0, help="spares looked at, in reaches from the place")
    parser.add_argument("--anneal-steps", type=int, default=200000)
    parser.add_argument("--z3", default="z3")
    arguments = parser.parse_args()

    change = tomllib.loads(Path(arguments.change).read_text())
    cells = read_liberty(arguments.liberty)
    CELLS.update(cells)
    start = read_dump(arguments.start)
    macro_directions = defaultdict(dict)
    for instance in start.instances.values():
        if instance["master"] not in cells:
            for pin, (net, direction) in instance["pins"].items():
                macro_directions[instance["master"]][pin] = direction
    synth = read_verilog(arguments.synth, cells, macro_directions)
    sizes, pin_shapes = read_lef(arguments.lef)
    start_registers = registers_by_name(start, cells)
    synth_registers = registers_by_name(synth, cells)
    summary = []

    # the patch must add each new register and keep every other one
    for flop in change.get("flop", []):
        if flop["register"] not in synth_registers:
            fail(f"the patched RTL has no register {flop['register']}: the patch is not applied")
        if flop["register"] in start_registers:
            fail(f"register {flop['register']} exists in the layout already")
    added = set(synth_registers) - set(start_registers)
    unplanned = added - {flop["register"] for flop in change.get("flop", [])}
    if unplanned:
        fail(f"{len(unplanned)} registers of the patched RTL have no spare flop, first {sorted(unplanned)[:4]}")
    for rewire in change.get("rewire", []):
        if ("register" in rewire) == ("signal" in rewire):
            fail(f"a rewire names a register or a signal, not both: {rewire}")
        if "signal" in rewire and not rewire.get("changes"):
            fail(f"the rewire of signal {rewire['signal']} names no register that it changes")
    changed_registers = [item["register"] for item in change.get("rewire", []) if "register" in item]
    changed_registers += [name for key in ("rewire", "move") for item in change.get(key, [])
                          for name in item.get("changes", [])]
    for register in changed_registers:
        for table, where in ((start_registers, "layout"), (synth_registers, "patched RTL")):
            if register not in table:
                fail(f"no register {register} in the {where}")

    # signals by function, each from the net nearest to the registers that it reads
    finder = Finder(start, cells, start_registers)
    for signal in change.get("signal", []):
        hits, leaves = finder.find(signal["name"], signal["function"], signal.get("extra", []))
        hits = [net for net in hits if len(start.loads.get(net, [])) < arguments.max_fanout]
        if not hits:
            fail(f"no net of the layout gives signal {signal['name']} with room for a load")
        points = [center(start, sizes, start.drivers[finder.leaf_net(*leaf)][0]) for leaf in leaves]
        anchor = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
        driver = lambda net: center(start, sizes, start.drivers[net][0])
        net = min(hits, key=lambda item: (distance(driver(item), anchor), item))
        finder.found[signal["name"]] = net
        summary.append(f"signal {signal['name']} = net {net} ({len(leaves)} leaves, {len(hits)} nets with room)")

    # endpoints of the new logic
    def endpoint(text):
        kind, _, name = text.partition(":")
        if kind == "q":
            return ("net", start.instances[start_registers[name]]["pins"]["Q"][0])
        if kind == "d":
            return ("net", start.instances[start_registers[name]]["pins"]["D"][0])
        if kind == "s":
            return ("net", finder.found[name])
        if kind == "n":
            return ("new", name)
        fail(f"unread endpoint {text}")

    gates = []
    for gate in change.get("gate", []):
        master = gate["cell"]
        if master not in cells:
            fail(f"no cell {master}")
        outputs = output_pins(cells, master)
        gates.append({"name": gate["output"], "master": master, "flop": None, "weight": gate.get("weight", 1),
                      "inputs": {pin: endpoint(value) for pin, value in gate["inputs"].items()},
                      "outputs": {outputs[0]: gate["output"]}})
    for flop in change.get("flop", []):
        gates.append({"name": flop["register"], "master": flop["cell"], "flop": flop, "weight": flop.get("weight", 1),
                      "inputs": {"D": endpoint(flop["D"])}, "outputs": dict(flop["outputs"])})
    new_nets = {}
    for index, gate in enumerate(gates):
        for pin, net in gate["outputs"].items():
            if net in new_nets:
                fail(f"net {net} has two drivers")
            new_nets[net] = (index, pin)
    sinks = defaultdict(list)
    for index, gate in enumerate(gates):
        for pin, (kind, net) in gate["inputs"].items():
            if kind == "new" and net not in new_nets:
                fail(f"net {net} has no driver")
            sinks[(kind, net)].append(("gate", index, pin))
    # a net's driver behind buffers
    def through_buffers(net):
        while True:
            instance = start.drivers.get(net, ("", ""))[0]
            master = start.instances[instance]["master"] if instance else None
            if master not in cells or cells[master]["sequential"] or len(cells[master]["inputs"]) != 1:
                return instance
            function = (cells[master]["outputs"].get(output_pins(cells, master)[0]) or "").replace(" ", "")
            if function != cells[master]["inputs"][0]:
                return instance
            net = start.instances[instance]["pins"][cells[master]["inputs"][0]][0]

    # register inputs, inputs of the gate that drives a register's input or a signal, and the loads
    # of a signal that move to a new net
    rewires = []
    for rewire in change.get("rewire", []):
        if "signal" in rewire:
            if rewire["signal"] not in finder.found:
                fail(f"signal {rewire['signal']} is rewired before it is found")
            gate_name = start.drivers.get(finder.found[rewire["signal"]], ("", ""))[0]
            what = f"signal {rewire['signal']}"
        else:
            register = start_registers[rewire["register"]]
            if "D" in rewire:
                rewires.append((register, "D", endpoint(rewire["D"])))
                continue
            gate_name = through_buffers(start.instances[register]["pins"]["D"][0])
            what = f"the input of {rewire['register']}"
        if not gate_name or start.instances[gate_name]["master"] != rewire["gate"]:
            fail(f"{what} is not driven by a {rewire['gate']}")
        for pin, value in rewire["inputs"].items():
            if pin not in start.instances[gate_name]["pins"]:
                fail(f"{gate_name} has no input {pin}")
            rewires.append((gate_name, pin, endpoint(value)))
    for move in change.get("move", []):
        net = finder.found[move["signal"]]
        taken = {(instance, pin) for instance, pin, _ in rewires}
        loads = [(instance, pin) for instance, pin in start.loads.get(net, []) if instance and (instance, pin) not in taken]
        if not loads:
            fail(f"signal {move['signal']} has no load left to move")
        rewires += [(instance, pin, endpoint(move["to"])) for instance, pin in loads]
    for instance, pin, target in rewires:
        sinks[target].append(("cell", instance, pin))
    # the spares' anchor and wire length count only the pins that move onto new nets, since a pin
    # moved onto a net of the layout is wired alike whichever spares are chosen
    rewired = [center(start, sizes, instance) for instance, _, (kind, _) in rewires if kind == "new"] \
        or [center(start, sizes, instance) for instance, _, _ in rewires]
    anchor = (sum(x for x, _ in rewired) // len(rewired), sum(y for _, y in rewired) // len(rewired))
    for net in new_nets:
        if not sinks[("new", net)]:
            fail(f"net {net} has no load")

    # spare cells: cells whose every input is held by a tie cell and whose outputs are free
    ties = {name for name, cell in cells.items() if not cell["inputs"] and cell["outputs"]
            and all(function in ("0", "1") for function in cell["outputs"].values())}
    tie_nets = {net for net, (instance, _) in start.drivers.items()
                if instance and start.instances[instance]["master"] in ties}
    spares = defaultdict(list)
    for name, record in start.instances.items():
        master = record["master"]
        if master not in cells or master in ties:
            continue
        inputs = [(pin, net) for pin, (net, direction) in record["pins"].items() if direction == "INPUT"]
        outputs = [pin for pin, (net, direction) in record["pins"].items() if direction == "OUTPUT"]
        held = [pin for pin, net in inputs if pin not in cells[master]["clocks"]]
        if held and not outputs and all(net in tie_nets for pin, net in inputs if pin in held):
            spares[master].append(name)
    summary.append("spare cells free before the change: " + ", ".join(
        f"{master} {len(names)}" for master, names in sorted(spares.items())))

    # the clock root of a register: its clock net traced up through buffers and inverters
    def clock_root(instance):
        net = start.instances[instance]["pins"]["CLK"][0]
        inverted = False
        path = []
        while True:
            driver = start.drivers.get(net)
            if driver is None or driver[0] == "":
                return (net, inverted), path
            cell, pin = driver
            master = start.instances[cell]["master"]
            function = cells.get(master, {}).get("outputs", {}).get(pin)
            inputs = cells.get(master, {}).get("inputs", [])
            if master in cells and not cells[master]["sequential"] and len(inputs) == 1 \
                    and function and function.replace(" ", "") in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})"):
                inverted ^= function.startswith("!")
                path.append(cell)
                net = start.instances[cell]["pins"][inputs[0]][0]
                continue
            return (cell, inverted), path

    # places: each gate between the cells and gates that it connects
    fixed_points = defaultdict(list)
    for index, gate in enumerate(gates):
        for pin, (kind, net) in gate["inputs"].items():
            if kind == "net":
                fixed_points[index].append(center(start, sizes, start.drivers[net][0]))
    for instance, pin, (kind, net) in rewires:
        if kind == "new":
            fixed_points[new_nets[net][0]].append(center(start, sizes, instance))
    places = {}
    for index in range(len(gates)):
        points = fixed_points[index] or [anchor]
        places[index] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    neighbours = defaultdict(set)
    for index, gate in enumerate(gates):
        for pin, (kind, net) in gate["inputs"].items():
            if kind == "new":
                neighbours[index].add(new_nets[net][0])
                neighbours[new_nets[net][0]].add(index)
    for _ in range(30):
        for index in range(len(gates)):
            points = fixed_points[index] + [places[other] for other in neighbours[index]]
            if points:
                places[index] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

    # candidate spares near the places, with the Metal1 and Metal2 shapes over their pins
    reach = arguments.reach * 1000
    candidates = defaultdict(list)
    for index, gate in enumerate(gates):
        for name in spares.get(gate["master"], []):
            if distance(center(start, sizes, name), places[index]) <= arguments.search * reach:
                candidates[index].append(name)
        if not candidates[index]:
            fail(f"no free {gate['master']} within {arguments.search * arguments.reach:.0f} um of the place of {gate['name']}")
    boxes = {}
    for index, names in candidates.items():
        master = gates[index]["master"]
        pins = list(gates[index]["inputs"]) + list(gates[index]["outputs"])
        for name in names:
            record = start.instances[name]
            for pin in pins:
                for number, rect in enumerate(pin_shapes.get((master, pin), [])):
                    boxes[(name, pin, number)] = placed_rect(rect, record["location"], sizes[master], record["orient"])
    covered = covering_nets(arguments.def_file, boxes)

    def blocked(name, pins):
        own = {net for net, _ in start.instances[name]["pins"].values()}
        nets = set()
        for (instance, pin, _), covering in covered.items():
            if instance == name and pin in pins:
                nets |= covering - own
        return nets

    # spares that a gate may take: pins clear of other nets' wires, and flops on the reference's clock root
    refused = defaultdict(int)
    eligible = {}
    for index, gate in enumerate(gates):
        pins = list(gate["inputs"]) + list(gate["outputs"]) + (["RESET_B"] if gate["flop"] else [])
        eligible[index] = []
        for name in candidates[index]:
            if blocked(name, pins):
                refused["pin covered"] += 1
                continue
            if gate["flop"]:
                reference = start_registers[gate["flop"]["clock_like"]]
                if clock_root(name)[0] != clock_root(reference)[0]:
                    refused["other clock root"] += 1
                    continue
            eligible[index].append(name)
        if not eligible[index]:
            fail(f"no free {gate['master']} with free pins near {gate['name']}")

    # the nearest eligible spare for each gate, the heaviest gates and those with the most fixed ends first
    chosen = {}
    used = set()
    order = sorted(range(len(gates)), key=lambda index: (-gates[index]["weight"], -len(fixed_points[index]), index))
    for index in order:
        points = fixed_points[index] + [places[other] if other not in chosen else center(start, sizes, chosen[other])
                                        for other in neighbours[index]]
        place = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
        free = [name for name in eligible[index] if name not in used]
        if not free:
            fail(f"no free {gates[index]['master']} left for {gates[index]['name']}: {len(eligible[index])} with free "
                 f"pins within {arguments.search * arguments.reach:.0f} um of its place, taken by "
                 + ", ".join(sorted(gates[other]['name'] for other, name in chosen.items() if name in eligible[index])))
        chosen[index] = min(free, key=lambda name: (distance(center(start, sizes, name), place), name))
        used.add(chosen[index])

    # then moves and swaps while the wire length of the new connections falls
    connections_of = defaultdict(list)
    net_points = defaultdict(list)
    for index, gate in enumerate(gates):
        for pin, (kind, net) in gate["inputs"].items():
            if kind == "new":
                net_points[net].append(("gate", index))
            else:
                net_points[("existing", net, index)] += [("fixed", center(start, sizes, start.drivers[net][0])),
                                                         ("gate", index)]
        for pin, net in gate["outputs"].items():
            net_points[net].append(("gate", index))
    for instance, pin, (kind, net) in rewires:
        if kind == "new":
            net_points[net].append(("fixed", center(start, sizes, instance)))
    for key, points in net_points.items():
        for kind, value in points:
            if kind == "gate":
                connections_of[value].append(key)

    # A net counts as often as the heaviest gate on it, so that gates on paths with little slack stay
    # short. A flip-flop's weight is that of the paths that it starts, so it counts on its outputs alone.
    def net_weight(key):
        weights = [1]
        for kind, value in net_points[key]:
            if kind == "gate" and (not gates[value]["flop"] or key in gates[value]["outputs"].values()):
                weights.append(gates[value]["weight"])
        return max(weights)

    weights = {key: net_weight(key) for key in net_points}

    def length(key):
        points = [value if kind == "fixed" else center(start, sizes, chosen[value]) for kind, value in net_points[key]]
        return weights[key] * (max(x for x, _ in points) - min(x for x, _ in points)
                         + max(y for _, y in points) - min(y for _, y in points))

    def gate_cost(indices):
        return sum(length(key) for key in {key for index in indices for key in connections_of[index]})

    # Annealing first, since single moves from the nearest spares leave a chain of gates strung over
    # several clusters: a gate moves to another free spare of its kind or swaps with a gate of the
    # same cell, and a longer result is kept with a chance that falls as the run cools.
    owner = {spare: index for index, spare in chosen.items()}
    generator = random.Random(1)
    temperature = max(gate_cost(range(len(gates))) / len(net_points), 1.0)
    for _ in range(arguments.anneal_steps):
        index = generator.randrange(len(gates))
        name = generator.choice(eligible[index])
        other = owner.get(name)
        if other == index or (other is not None and chosen[index] not in eligible[other]):
            continue
        involved = [index] + ([other] if other is not None else [])
        before = gate_cost(involved)
        previous = chosen[index]
        chosen[index] = name
        if other is not None:
            chosen[other] = previous
        change_cost = gate_cost(involved) - before
        if change_cost <= 0 or generator.random() < math.exp(-change_cost / temperature):
            owner[name] = index
            if other is not None:
                owner[previous] = other
            else:
                del owner[previous]
        else:
            chosen[index] = previous
            if other is not None:
                chosen[other] = name
        temperature *= 0.9999 if temperature > 1.0 else 1.0

    for _ in range(20):
        improved = False
        for index in range(len(gates)):
            for name in eligible[index]:
                if name == chosen[index]:
                    continue
                other = next((item for item, spare in chosen.items() if spare == name), None)
                if other is not None and gates[other]["master"] != gates[index]["master"]:
                    continue
                if other is not None and chosen[index] not in eligible[other]:
                    continue
                involved = [index] + ([other] if other is not None else [])
                before = gate_cost(involved)
                previous = chosen[index]
                chosen[index] = name
                if other is not None:
                    chosen[other] = previous
                if gate_cost(involved) < before:
                    improved = True
                    previous = chosen[index]
                else:
                    chosen[index] = previous
                    if other is not None:
                        chosen[other] = name
        if not improved:
            break

    # the place of each gate is the centre of the pins that it connects
    beyond = []
    for index, gate in enumerate(gates):
        points = [value if kind == "fixed" else center(start, sizes, chosen[value])
                  for key in connections_of[index] for kind, value in net_points[key] if value != index]
        places[index] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
        if distance(center(start, sizes, chosen[index]), places[index]) > reach:
            beyond.append(gate["name"])

    # the flip-flop's reset from the nearest net of the reference register's reset with room
    reset_of = {}
    signature = Simulator(start, cells)
    for index, gate in enumerate(gates):
        if not gate["flop"]:
            continue
        reference = start_registers[gate["flop"]["reset_like"]]
        reset_net = start.instances[reference]["pins"]["RESET_B"][0]
        value = signature.value(reset_net)
        place = center(start, sizes, chosen[index])
        options = []
        for net, (instance, _) in start.drivers.items():
            taken = sum(1 for other in reset_of.values() if other == net)
            if not instance or len(start.loads.get(net, [])) + taken >= arguments.max_fanout:
                continue
            if net in tie_nets:
                continue
            if np.array_equal(signature.value(net), value):
                options.append((distance(center(start, sizes, instance), place), net))
        if not options:
            fail(f"no net of the block reset with room near {chosen[index]}")
        reset_of[index] = min(options)[1]

    # the changed netlist
    eco = Netlist()
    eco.ports = dict(start.ports)
    connections = {}
    for index, gate in enumerate(gates):
        name = chosen[index]
        record = start.instances[name]
        pins = dict(record["pins"])
        for pin, (kind, net) in gate["inputs"].items():
            pins[pin] = (net, "INPUT")
        for pin, net in gate["outputs"].items():
            pins[pin] = (net, "OUTPUT")
        if gate["flop"]:
            pins["RESET_B"] = (reset_of[index], "INPUT")
        connections[name] = pins
    for instance, pin, (kind, net) in rewires:
        pins = dict(connections.get(instance, start.instances[instance]["pins"]))
        pins[pin] = (net, "INPUT")
        connections[instance] = pins
    for name, record in start.instances.items():
        eco.add_instance(name, record["master"], connections.get(name, record["pins"]), record["location"],
                         record["fixed"])
    for port, (direction, net) in start.ports.items():
        if direction == "INPUT":
            eco.drivers[net] = ("", port)
        else:
            eco.loads[net].append(("", port))
    eco.clock_nets = set(start.clock_nets)

    # fanout within the library's limit on every net that gains loads
    for net in {net for pins in connections.values() for net, direction in pins.values() if direction == "INPUT"}:
        if len(eco.loads.get(net, [])) > arguments.max_fanout:
            fail(f"net {net} would drive {len(eco.loads[net])} loads, over {arguments.max_fanout}")

    # the change against the patched synthesis: random patterns on every register input and output, and
    # a proof on the changed registers and on every register of the named units
    renamed = {chosen[index]: gate["flop"]["register"] for index, gate in enumerate(gates) if gate["flop"]}

    class Named(Simulator):
        def __init__(self, netlist, names):
            super().__init__(netlist, cells)
            self.names = names

        def leaf_value(self, instance, pin):
            master = self.netlist.instances[instance]["master"] if instance else None
            if master in cells and cells[master]["sequential"] and "D" in cells[master]["inputs"]:
                base = leaf_values(f"{self.names.get(instance, register_name(instance))}/Q")
                inverted = (cells[master]["outputs"].get(pin) or "").strip().startswith("IQN")
                return ~base if inverted else base
            return super().leaf_value(instance, pin)

    new_sim = Named(synth, {})
    eco_sim = Named(eco, renamed)
    eco_by_register = {register_name(name): name for name in start_registers.values()}
    eco_by_register.update({register: instance for instance, register in renamed.items()})
    mismatched = []
    compared = 0
    for name, pin in sink_pins(synth, cells):
        if synth.instances[name]["master"] not in cells:
            eco_name = name
        else:
            eco_name = eco_by_register.get(register_name(name))
        if eco_name is None or pin not in eco.instances.get(eco_name, {"pins": {}})["pins"]:
            continue
        compared += 1
        if not np.array_equal(new_sim.value(synth.instances[name]["pins"][pin][0]),
                              eco_sim.value(eco.instances[eco_name]["pins"][pin][0])):
            mismatched.append(f"{name}/{pin}")
    for port, (direction, net) in synth.ports.items():
        if direction == "OUTPUT" and port in eco.ports and not port.startswith("scan_out"):
            compared += 1
            if not np.array_equal(new_sim.value(net), eco_sim.value(eco.ports[port][1])):
                mismatched.append(port)
    if mismatched:
        fail(f"{len(mismatched)} of {compared} register inputs and outputs differ from the patched RTL under random "
             f"patterns, first {mismatched[:4]}")
    summary.append(f"random patterns: {compared} register inputs and outputs equal to the patched synthesis")

    # Every register input, clock gate enable and macro pin that a changed gate reaches within the
    # cycle is proved, so that a rewired gate with loads outside the named units cannot pass.
    changed_cells = sorted(name for name, pins in connections.items()
                           if any(start.instances[name]["pins"].get(pin, (None,))[0] != net for pin, (net, _) in pins.items()))
    reached = set()
    reached_pins = set()
    seen = set()
    work = [net for name in changed_cells if not cells[eco.instances[name]["master"]]["sequential"]
            for net, direction in connections[name].values() if direction == "OUTPUT"]
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in eco.loads.get(net, []):
            master = eco.instances[instance]["master"] if instance else None
            if master in cells and not cells[master]["sequential"]:
                work += [net for net, direction in eco.instances[instance]["pins"].values() if direction == "OUTPUT"]
            elif master in cells and pin == "D" and "D" in cells[master]["inputs"]:
                reached.add(renamed.get(instance, register_name(instance)))
            else:
                reached_pins.add((instance, pin))
    unproved = sorted(f"{instance}/{pin}" if instance else f"port {pin}" for instance, pin in reached_pins
                      if instance not in synth.instances or pin not in synth.instances[instance]["pins"])
    if unproved:
        fail(f"the change reaches {len(unproved)} inputs that the patched synthesis lacks, first {unproved[:4]}")
    missing = sorted(register for register in reached if register not in synth_registers)
    if missing:
        fail(f"the change reaches {len(missing)} registers that the patched RTL lacks, first {missing[:4]}")
    summary.append(f"the changed gates reach {len(reached)} register inputs and {len(reached_pins)} other inputs: "
                   + ", ".join(f"{instance}/{pin}" for instance, pin in sorted(reached_pins)))

    units = tuple(f"{unit}." for unit in change.get("units", []))
    synth_cones = Cones(synth, cells, "s", lambda instance, pin: leaf_symbol(synth, instance, pin, {}))
    eco_cones = Cones(eco, cells, "e", lambda instance, pin: leaf_symbol(eco, instance, pin, renamed))
    start_cones = Cones(start, cells, "o", lambda instance, pin: leaf_symbol(start, instance, pin, {}))

    def pairs_for(names):
        pairs = []
        for register in names:
            synth_instance = synth_registers[register]
            eco_instance = eco_by_register[register]
            pairs.append((register, synth.instances[synth_instance]["pins"]["D"][0],
                          eco.instances[eco_instance]["pins"]["D"][0]))
        return pairs

    proved = [register for register in synth_registers if register.startswith(units) and register in eco_by_register]
    proved = sorted(set(proved) | set(changed_registers) | reached | {item["register"] for item in change.get("flop", [])})
    pin_pairs = [(f"{instance}/{pin}", synth.instances[instance]["pins"][pin][0], eco.instances[instance]["pins"][pin][0])
                 for instance, pin in sorted(reached_pins)]
    differing = prove(pairs_for(proved) + pin_pairs, synth_cones, eco_cones, arguments.z3)
    if differing:
        fail(f"{len(differing)} registers differ from the patched RTL by proof: {differing[:6]}")
    summary.append(f"proof: the next state of {len(proved)} registers and {len(pin_pairs)} other inputs equals the "
                   f"patched synthesis")

    # every rewired register must change: without the patch the change is refused
    before = []
    for register in changed_registers:
        before.append((register, synth.instances[synth_registers[register]]["pins"]["D"][0],
                       start.instances[start_registers[register]]["pins"]["D"][0]))
    changed = prove(before, synth_cones, start_cones, arguments.z3)
    unchanged = [register for register, _, _ in before if register not in changed]
    if unchanged:
        fail(f"the patched RTL leaves {unchanged} as they are in the layout: the change does not apply")
    summary.append(f"proof: {len(changed)} rewired registers differ between the layout and the patched synthesis")

    # nets whose pins change, and the patch
    touched = set()
    for name, pins in connections.items():
        old = start.instances[name]["pins"]
        for pin, (net, direction) in pins.items():
            if old.get(pin, (None,))[0] != net:
                touched.add(net)
                if pin in old:
                    touched.add(old[pin][0])
    left_without_loads = sorted(net for net in touched if net in start.drivers and not eco.loads.get(net)
                                and net not in new_nets)
    with open(arguments.patch, "w") as patch:
        patch.write("# generated by flow/eco_spares.py\n")
        for net in sorted(new_nets):
            patch.write(f"eco_add_net {{{database_name(net)}}}\n")
        for name, pins in sorted(connections.items()):
            old = start.instances[name]["pins"]
            for pin, (net, direction) in sorted(pins.items()):
                if old.get(pin, (None,))[0] != net:
                    patch.write(f"eco_connect {{{database_name(name)}}} {pin} {{{database_name(net)}}}\n")
        for index, gate in enumerate(gates):
            patch.write(f"eco_spare {{{database_name(chosen[index])}}} {{{gate['name']}}} "
                        f"{distance(center(start, sizes, chosen[index]), places[index]) / 1000:.1f}\n")
            if gate["flop"]:
                reference = start_registers[gate["flop"]["clock_like"]]
                patch.write(f"eco_flop {{{database_name(chosen[index])}}} {{{database_name(reference)}}} "
                            f"{distance(center(start, sizes, chosen[index]), center(start, sizes, reference)) / 1000:.1f}\n")
        for net in sorted(touched):
            patch.write(f"eco_touched_net {{{database_name(net)}}}\n")

    if arguments.clock_neighbours:
        with open(arguments.clock_neighbours, "w") as listing:
            for index, gate in enumerate(gates):
                if gate["flop"]:
                    unit = gate["flop"]["clock_like"].split(".")[0]
                    listing.write(f"{chosen[index]}/CLK {unit}.\n")

    summary.append(f"spare cells used {len(chosen)}")
    for index, gate in enumerate(gates):
        name = chosen[index]
        x, y = center(start, sizes, name)
        summary.append(f"  {name} {gate['master']} for {gate['name']} at {x / 1000:.2f} {y / 1000:.2f}, "
                       f"{distance((x, y), places[index]) / 1000:.1f} um from its place")
    for index, net in reset_of.items():
        summary.append(f"  reset of {chosen[index]} from net {net}")
    for index, gate in enumerate(gates):
        if gate["flop"]:
            root, path = clock_root(chosen[index])
            reference_root, reference_path = clock_root(start_registers[gate["flop"]["clock_like"]])
            summary.append(f"  clock of {chosen[index]}: root {root[0]} through {len(path)} buffers, "
                           f"{gate['flop']['clock_like']}: {reference_root[0]} through {len(reference_path)}")
    summary.append(f"spares refused: " + ", ".join(f"{reason} {count}" for reason, count in sorted(refused.items())))
    total = sum(length(key) / weights[key] for key in net_points)
    summary.append(f"wire length of the new connections {total / 1000:.0f} um (half perimeters)")
    summary.append(f"spares beyond {arguments.reach:.0f} um of their place {len(beyond)}" + (f": {beyond}" if beyond else ""))
    # the names that the sign-off's frozen check reports as changed, for its except list
    summary.append("frozen except: [" + ", ".join(f'"{name}"' for name in changed_cells) + "]")
    summary.append(f"nets touched {len(touched)} ({len(new_nets)} new)")
    for net in sorted(touched):
        summary.append(f"  touched {net}")
    summary.append(f"drivers left without a load {len(left_without_loads)}")
    for net in left_without_loads:
        summary.append(f"  without a load {net} from {start.drivers[net][0]}")
    Path(arguments.summary).write_text("\n".join(summary) + "\n")
    print("\n".join(line for line in summary if not line.startswith("  ")))




def leaf_symbol(netlist, instance, pin, renamed):
    inverted = False
    if instance == "":
        name = f"port {pin}"
    else:
        master = netlist.instances[instance]["master"]
        cell = CELLS.get(master)
        if cell and cell["sequential"] and "D" in cell["inputs"]:
            inverted = (cell["outputs"].get(pin) or "").strip().startswith("IQN")
            name = f"register {renamed.get(instance, register_name(instance))}"
        else:
            name = f"cell {instance}/{pin}"
    if name not in LEAF_SYMBOLS:
        LEAF_SYMBOLS[name] = f"leaf{len(LEAF_SYMBOLS)}"
    return LEAF_SYMBOLS[name], inverted


if __name__ == "__main__":
    main()
