import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

WORDS = 96
ANTENNA = "sg13g2_antennanp"
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")


# names: the database escapes brackets, the netlist escapes whole identifiers
def canonical(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# liberty functions
def tokens(text):
    for match in re.finditer(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*+^&|])", text):
        yield match.group(1)


def compile_function(text):
    items = list(tokens(text))
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            return f"(~{primary()})"
        if item == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            result = f"({inner})"
        elif item == "0":
            result = "zero"
        elif item == "1":
            result = "one"
        else:
            result = f"p['{item}']"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&"):
            take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if position != len(items):
        raise ValueError(f"unread part of function {text}")
    return expression


def read_liberty(path):
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            depth += character == "{"
            depth -= character == "}"
            index += 1
        body = text[match.end():index]
        sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None \
            or "clock_gating_integrated_cell" in body
        cell = {"sequential": sequential, "inputs": [], "outputs": {}, "clocks": set()}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            depth = 1
            position = pin.end()
            while depth:
                character = body[position]
                depth += character == "{"
                depth -= character == "}"
                position += 1
            pin_body = body[pin.end():position]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            direction = direction.group(1) if direction else ""
            if direction == "input":
                cell["inputs"].append(pin.group(1))
                if re.search(r"\bclock\s*:\s*true", pin_body):
                    cell["clocks"].add(pin.group(1))
            elif direction == "output":
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
        cells[match.group(1)] = cell
    return cells


# the routed database, as the dump lists it
class Netlist:
    def __init__(self):
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.clock_nets = set()

    def add_instance(self, name, master, pins, location=None, fixed=False):
        self.instances[name] = {"master": master, "pins": pins, "location": location, "fixed": fixed}
        for pin, (net, direction) in pins.items():
            if direction == "OUTPUT":
                if net in self.drivers:
                    raise ValueError(f"net {net} has two drivers")
                self.drivers[net] = (name, pin)
            elif direction == "INPUT":
                self.loads[net].append((name, pin))


def read_dump(path):
    netlist = Netlist()
    for line in Path(path).read_text().splitlines():
        words = tcl_words(line)
        if words[0] == "port":
            name, direction, net = map(canonical, words[1:4])
            netlist.ports[name] = (direction, net)
            if direction == "INPUT":
                netlist.drivers[net] = ("", name)
            else:
                netlist.loads[net].append(("", name))
        elif words[0] == "clock_net":
            netlist.clock_nets.add(canonical(words[1]))
        elif words[0] == "inst":
            name, master, x, y, status, dont_touch = words[1:7]
            pins = {}
            for index in range(7, len(words), 3):
                pins[words[index]] = (canonical(words[index + 1]), words[index + 2])
            netlist.add_instance(canonical(name), master, pins, (int(x), int(y)),
                                 status in ("FIRM", "LOCKED", "COVER") or dont_touch == "1")
        else:
            raise ValueError(f"unread dump line: {line[:80]}")
    return netlist


def tcl_words(line):
    words = []
    index = 0
    while index < len(line):
        if line[index] == " ":
            index += 1
        elif line[index] == "{":
            end = line.index("}", index)
            words.append(line[index + 1:end])
            index = end + 1
        else:
            end = line.find(" ", index)
            end = len(line) if end < 0 else end
            words.append(line[index:end])
            index = end
    return words


# the synthesized netlist
def verilog_names(text):
    return [item.strip() for item in text.split(",")]


def verilog_net(item):
    item = item.strip()
    if item.startswith("\\"):
        return item[1:].strip()
    if re.fullmatch(r"\d+'b[01]", item):
        return "constant:" + item[-1]
    return item


def read_verilog(path, cells, macro_directions):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    netlist = Netlist()
    widths = {}
    for match in re.finditer(r"^\s*(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        kind, _, high, low, names = match.groups()
        for name in verilog_names(names):
            name = verilog_net(name)
            bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) - 1, -1)] if high else [name]
            widths[name] = bits
            if kind in ("input", "output"):
                for bit in bits:
                    netlist.ports[bit] = (kind.upper(), bit)
                    if kind == "input":
                        netlist.drivers[bit] = ("", bit)
                    else:
                        netlist.loads[bit].append(("", bit))
    if re.search(r"^\s*assign\b", text, re.M):
        raise ValueError("assign statements are not read")
    body = text[text.index(");") + 2:]
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "module"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pin_name, expression = pin.group(1), pin.group(2).strip()
            if not expression:
                continue
            if expression.startswith("{"):
                items = []
                for item in re.findall(r"\\\S+\s|[^,{}\s]+", expression.strip("{} ")):
                    items.append(item)
                nets = [verilog_net(item) for item in items]
                bit_names = [f"{pin_name}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
            else:
                net = verilog_net(expression)
                if net in widths and len(widths[net]) > 1:
                    nets = widths[net]
                    bit_names = [f"{pin_name}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
                else:
                    nets = [net]
                    bit_names = [pin_name]
            for bit_name, net in zip(bit_names, nets):
                if master in cells:
                    cell = cells[master]
                    direction = "OUTPUT" if bit_name in cell["outputs"] else "INPUT"
                else:
                    direction = macro_directions[master][bit_name]
                pins[bit_name] = (net, direction)
        netlist.add_instance(name, master, pins)
    return netlist


# signatures from random patterns, each leaf seeded by its name
def leaf_values(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    draw = lambda: generator.integers(0, 2**64, size=WORDS, dtype=np.uint64)
    values = draw()
    third = WORDS // 3
    values[third:2 * third] &= draw()[third:2 * third] & draw()[third:2 * third]
    values[2 * third:] |= draw()[2 * third:] | draw()[2 * third:]
    return values


class Simulator:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.values = {}
        self.functions = {}
        self.zero = np.zeros(WORDS, dtype=np.uint64)
        self.one = ~self.zero

    def is_leaf_driver(self, instance, pin):
        if instance == "":
            return True
        master = self.netlist.instances[instance]["master"]
        return master not in self.cells or self.cells[master]["sequential"]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells[master]["outputs"][pin]
            if text is None:
                raise ValueError(f"{master}/{pin} has no function")
            self.functions[key] = eval(f"lambda p, zero, one: {compile_function(text)}")
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("constant:"):
                self.values[current] = self.one if current.endswith("1") else self.zero
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.values[current] = self.zero
                stack.pop()
                continue
            instance, pin = driver
            if self.is_leaf_driver(instance, pin):
                leaf = pin if instance == "" else f"{instance}/{pin}"
                self.values[current] = leaf_values(leaf)
                stack.pop()
                continue
            inputs = self.netlist.instances[instance]["pins"]
            missing = [inputs[name][0] for name in self.cells[self.netlist.instances[instance]["master"]]["inputs"]
                       if name in inputs and inputs[name][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            master = self.netlist.instances[instance]["master"]
            arguments = {name: self.values[inputs[name][0]] for name in self.cells[master]["inputs"] if name in inputs}
            self.values[current] = self.function(master, pin)(arguments, self.zero, self.one)
            stack.pop()
        return self.values[net]


def sink_pins(netlist, cells):
    for name, instance in netlist.instances.items():
        master = instance["master"]
        if master in cells:
            cell = cells[master]
            if not cell["sequential"]:
                continue
            for pin in cell["inputs"]:
                if pin in instance["pins"] and pin not in cell["clocks"]:
                    yield name, pin
        else:
            for pin, (net, direction) in instance["pins"].items():
                if direction == "INPUT" and "CLK" not in pin:
                    yield name, pin


# free sites that no wire of Metal1 or Metal2 crosses, so that every new pin can be reached
# without moving a routed net
def read_sizes(path):
    text = Path(path).read_text()
    sizes = {}
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    return sizes


def read_sites(def_path, sizes, window, blocking_layers, margin):
    rows = []
    cells = defaultdict(list)
    shapes = []
    section = None
    low_x, low_y, high_x, high_y = window
    inside = lambda x0, y0, x1, y1: x1 >= low_x and x0 <= high_x and y1 >= low_y and y0 <= high_y
    with open(def_path) as text:
        for line in text:
            if line.startswith("ROW "):
                words = line.split()
                x, y, orient, count, step = int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])
                rows.append((y, x, x + count * step, orient, step))
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.lstrip().startswith("- "):
                match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", line)
                if match and not match.group(2).startswith("sg13g2_fill_") and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    x, y = int(match.group(3)), int(match.group(4))
                    cells[y].append((x, x + width))
            elif section == "NETS" and ("ROUTED" in line or line.lstrip().startswith("NEW")):
                words = line.replace("(", " ( ").replace(")", " ) ").split()
                layer = words[words.index("ROUTED") + 1 if "ROUTED" in words else words.index("NEW") + 1]
                points = []
                index = 0
                while index < len(words):
                    if words[index] == "(" and index + 3 < len(words):
                        x_word, y_word = words[index + 1], words[index + 2]
                        if words[index - 1] == "RECT":
                            break
                        x = points[-1][0] if x_word == "*" else int(x_word)
                        y = points[-1][1] if y_word == "*" else int(y_word)
                        points.append((x, y))
                        index = words.index(")", index) + 1
                    else:
                        index += 1
                via = words[-1] if words[-1] not in (")",) and not words[-1].lstrip("-").isdigit() else None
                boxes = []
                for start, end in zip(points, points[1:]):
                    boxes.append((layer, min(start[0], end[0]), min(start[1], end[1]),
                                  max(start[0], end[0]), max(start[1], end[1])))
                if len(points) == 1:
                    boxes.append((layer, points[0][0], points[0][1], points[0][0], points[0][1]))
                if via and via.startswith("Via1") and points:
                    boxes.append(("Metal2", points[-1][0], points[-1][1], points[-1][0], points[-1][1]))
                for layer_name, x0, y0, x1, y1 in boxes:
                    if layer_name in blocking_layers and inside(x0, y0, x1, y1):
                        shapes.append((x0 - margin, y0 - margin, x1 + margin, y1 + margin))
    return rows, cells, shapes


def choose_sites(targets, rows, cells, shapes, sizes):
    taken = defaultdict(list)
    chosen = {}
    for name, master, (target_x, target_y) in targets:
        width, height = sizes[master]
        best = None
        for row_y, row_x0, row_x1, orient, step in rows:
            distance_y = abs(row_y - target_y)
            if best and distance_y >= best[0]:
                continue
            busy = sorted(cells.get(row_y, []) + taken[row_y])
            start = row_x0 + max(0, (target_x - row_x0) // step) * step
            for offset in range(0, 400):
                for x in (start + offset * step, start - offset * step):
                    if x < row_x0 or x + width > row_x1:
                        continue
                    cost = distance_y + abs(x - target_x)
                    if best and cost >= best[0]:
                        continue
                    if any(a < x + width and b > x for a, b in busy):
                        continue
                    if any(x0 < x + width and x1 > x and y0 < row_y + height and y1 > row_y
                           for x0, y0, x1, y1 in shapes):
                        continue
                    best = (cost, x, row_y, orient)
        if best is None:
            sys.exit(f"eco patch: no free site without wires near {name}")
        _, x, y, orient = best
        taken[y].append((x, x + width))
        chosen[name] = (x, y, orient)
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist dump of the routed database")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--patch", required=True, help="Tcl commands that apply the patch")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed database as DEF")
    parser.add_argument("--lef", required=True, help="the cells' LEF")
    parser.add_argument("--max-fanout", type=int, default=8, help="the library's fanout limit")
    parser.add_argument("--buffer-cell", default="sg13g2_buf_1")
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="an output that layout rewires (scan), left out of the comparison")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    start = read_dump(arguments.start)
    macro_directions = defaultdict(dict)
    for instance in start.instances.values():
        if instance["master"] not in cells:
            for pin, (net, direction) in instance["pins"].items():
                macro_directions[instance["master"]][pin] = direction
    synth = read_verilog(arguments.synth, cells, macro_directions)

    old = Simulator(start, cells)
    new = Simulator(synth, cells)
    summary = []

    # every register, clock gate and macro of the patched netlist must stand in the database
    missing = [name for name in synth.instances if synth.instances[name]["master"] not in cells
               or cells[synth.instances[name]["master"]]["sequential"]]
    missing = [name for name in missing if name not in start.instances]
    if missing:
        sys.exit(f"eco patch: {len(missing)} registers or macros of the patched netlist are not in the database, "
                 f"first {missing[:5]}")

    # sinks whose function changed
    changed = []
    compared = 0
    for name, pin in sink_pins(synth, cells):
        new_net = synth.instances[name]["pins"][pin][0]
        if pin not in start.instances[name]["pins"]:
            sys.exit(f"eco patch: {name}/{pin} is not connected in the database")
        old_net = start.instances[name]["pins"][pin][0]
        compared += 1
        if not np.array_equal(new.value(new_net), old.value(old_net)):
            changed.append((name, pin, new_net, old_net))
    for port, (direction, net) in synth.ports.items():
        if direction != "OUTPUT" or any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted_port):
            continue
        compared += 1
        old_net = start.ports[port][1]
        if not np.array_equal(new.value(net), old.value(old_net)):
            sys.exit(f"eco patch: output {port} changed, which this stage does not patch")
    summary.append(f"compared sinks {compared}")
    summary.append(f"changed sinks {len(changed)}")
    for name, pin, _, _ in changed:
        summary.append(f"  changed {name}/{pin}")

    # nets of the database by function, clock nets aside
    by_signature = defaultdict(list)
    for net, (instance, pin) in start.drivers.items():
        if net in start.clock_nets:
            continue
        by_signature[old.value(net).tobytes()].append(net)

    def location(instance):
        return start.instances[instance]["location"]

    def nearest(candidates, target):
        def distance(net):
            instance = start.drivers[net][0]
            if instance == "":
                return 10**12
            x, y = location(instance)
            return abs(x - target[0]) + abs(y - target[1])
        return min(candidates, key=distance)

    added = {}
    added_nets = []
    mapped = {}
    reused = set()

    def build(net, target):
        if net in mapped:
            return mapped[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            candidates = by_signature.get(new.value(current).tobytes())
            if candidates:
                mapped[current] = nearest(candidates, target)
                reused.add(mapped[current])
                stack.pop()
                continue
            instance, pin = synth.drivers[current]
            if new.is_leaf_driver(instance, pin):
                sys.exit(f"eco patch: {current} is driven by {instance}/{pin}, which has no equal in the database")
            pins = synth.instances[instance]["pins"]
            master = synth.instances[instance]["master"]
            inputs = [pins[name][0] for name in cells[master]["inputs"] if name in pins]
            waiting = [item for item in inputs if item not in mapped]
            if waiting:
                stack.extend(waiting)
                continue
            index = len(added)
            cell_name = f"eco_cell_{index}"
            connections = {}
            for name in cells[master]["inputs"]:
                if name in pins:
                    connections[name] = mapped[pins[name][0]]
            for name, (output, _) in pins.items():
                if name in cells[master]["outputs"]:
                    net_name = f"eco_net_{len(added_nets)}"
                    added_nets.append(net_name)
                    mapped[output] = net_name
                    connections[name] = net_name
            added[cell_name] = {"master": master, "pins": connections, "source": instance}
            stack.pop()
        return mapped[net]

    reconnect = []
    for name, pin, new_net, old_net in changed:
        result = build(new_net, location(name))
        reconnect.append((name, pin, old_net, result))

    # dead logic after the reconnection
    loads = {net: [load for load in items if not (load[0] and start.instances[load[0]]["master"] == ANTENNA)]
             for net, items in start.loads.items()}
    for name, pin, old_net, result in reconnect:
        loads[old_net] = [load for load in loads[old_net] if load != (name, pin)]
    for cell in added.values():
        for net in cell["pins"].values():
            pass
    new_loads = defaultdict(int)
    for cell_name, cell in added.items():
        master = cell["master"]
        for pin, net in cell["pins"].items():
            if pin in cells[master]["inputs"]:
                new_loads[net] += 1
    for name, pin, old_net, result in reconnect:
        new_loads[result] += 1

    removed = set()
    work = [old_net for _, _, old_net, _ in reconnect]
    while work:
        net = work.pop()
        if loads.get(net) or new_loads.get(net) or net in start.clock_nets:
            continue
        instance, pin = start.drivers.get(net, ("", ""))
        if instance == "" or instance in removed:
            continue
        record = start.instances[instance]
        master = record["master"]
        if master not in cells or cells[master]["sequential"] or record["fixed"]:
            continue
        outputs = [net for name, (net, direction) in record["pins"].items() if direction == "OUTPUT"]
        if any(loads.get(item) or new_loads.get(item) for item in outputs):
            continue
        removed.add(instance)
        for name, (input_net, direction) in record["pins"].items():
            if direction == "INPUT":
                loads[input_net] = [load for load in loads[input_net] if load[0] != instance]
                work.append(input_net)
    dead_nets = set()
    for instance in removed:
        for name, (net, direction) in start.instances[instance]["pins"].items():
            if direction == "OUTPUT":
                dead_nets.add(net)
    diodes = set()
    for net in dead_nets:
        for instance, pin in start.loads.get(net, []):
            if instance and start.instances[instance]["master"] == ANTENNA:
                diodes.add(instance)

    # a net that the patch takes past the library's fanout limit passes its new loads through a
    # buffer, and hands it as many of its old loads as the limit needs
    moved_away = {(name, pin) for name, pin, _, _ in reconnect}
    new_load_pins = defaultdict(list)
    for cell_name, cell in added.items():
        for pin, net in cell["pins"].items():
            if pin in cells[cell["master"]]["inputs"]:
                new_load_pins[net].append((cell_name, pin))
    for index, (name, pin, old_net, result) in enumerate(reconnect):
        new_load_pins[result].append(("reconnect", index))
    buffer_input, buffer_output = cells[arguments.buffer_cell]["inputs"][0], \
        next(iter(cells[arguments.buffer_cell]["outputs"]))
    moved_loads = []
    for net in sorted(new_load_pins):
        if net not in start.drivers:
            continue
        existing = [load for load in start.loads.get(net, []) if load[0] not in removed and load[0] not in diodes
                    and load not in moved_away]
        if len(existing) + len(new_load_pins[net]) <= arguments.max_fanout:
            continue
        cell_name = f"eco_cell_{len(added)}"
        buffered = f"eco_net_{len(added_nets)}"
        added_nets.append(buffered)
        added[cell_name] = {"master": arguments.buffer_cell, "pins": {buffer_input: net, buffer_output: buffered},
                            "source": f"fanout of {net}"}
        for owner, pin in new_load_pins[net]:
            if owner == "reconnect":
                name, sink_pin, old_net, _ = reconnect[pin]
                reconnect[pin] = (name, sink_pin, old_net, buffered)
            else:
                added[owner]["pins"][pin] = buffered
        surplus = len(existing) + 1 - arguments.max_fanout
        if surplus > 0:
            if len(new_load_pins[net]) + surplus > arguments.max_fanout:
                sys.exit(f"eco patch: {net} cannot share its loads within a fanout of {arguments.max_fanout}")
            movable = [load for load in existing if load[0] and start.instances[load[0]]["master"] != ANTENNA
                       and not start.instances[load[0]]["fixed"]]
            for load in movable[-surplus:]:
                moved_loads.append((load[0], load[1], buffered))

    # places: each new cell between the cells that it connects
    places = {}
    neighbours = defaultdict(list)
    for cell_name, cell in added.items():
        for pin, net in cell["pins"].items():
            if net in start.drivers and start.drivers[net][0]:
                neighbours[cell_name].append(location(start.drivers[net][0]))
    for name, pin, old_net, result in reconnect:
        for cell_name, cell in added.items():
            if result in cell["pins"].values():
                neighbours[cell_name].append(location(name))
    for cell_name in added:
        points = neighbours[cell_name] or [location(name) for name, _, _, _ in reconnect]
        places[cell_name] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    for _ in range(20):
        for cell_name, cell in added.items():
            points = list(neighbours[cell_name])
            for other, other_cell in added.items():
                if other != cell_name and set(cell["pins"].values()) & set(other_cell["pins"].values()):
                    points.append(places[other])
            if points:
                places[cell_name] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

    # sites clear of Metal1 and Metal2 wires, nearest to each place first
    sizes = read_sizes(arguments.lef)
    xs = [x for x, _ in places.values()]
    ys = [y for _, y in places.values()]
    window = (min(xs) - 60000, min(ys) - 60000, max(xs) + 60000, max(ys) + 60000) if places else (0, 0, 0, 0)
    rows, row_cells, shapes = read_sites(arguments.def_file, sizes, window, {"Metal1", "Metal2"}, 150)
    sites = choose_sites([(name, added[name]["master"], places[name]) for name in added], rows, row_cells, shapes, sizes)

    touched = set(added_nets) | reused | {old_net for _, _, old_net, _ in reconnect}
    touched |= {net for instance in removed for name, (net, direction) in start.instances[instance]["pins"].items()
                if direction == "INPUT"}
    touched -= dead_nets
    with open(arguments.patch, "w") as patch:
        patch.write("# generated by flow/eco_patch.py\n")
        for instance in sorted(removed | diodes):
            patch.write(f"eco_remove_cell {{{database_name(instance)}}}\n")
        for net in added_nets:
            patch.write(f"eco_add_net {net}\n")
        for cell_name, cell in added.items():
            x, y, orient = sites[cell_name]
            orient = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}[orient]
            patch.write(f"eco_add_cell {cell_name} {cell['master']} {x} {y} {orient}\n")
            for pin, net in cell["pins"].items():
                patch.write(f"eco_connect {cell_name} {pin} {{{database_name(net)}}}\n")
        for name, pin, old_net, result in reconnect:
            patch.write(f"eco_connect {{{database_name(name)}}} {pin} {{{database_name(result)}}}\n")
        for name, pin, net in moved_loads:
            patch.write(f"eco_connect {{{database_name(name)}}} {pin} {{{database_name(net)}}}\n")
        for net in sorted(touched):
            patch.write(f"eco_touched_net {{{database_name(net)}}}\n")

    summary.append(f"cells added {len(added)}")
    for cell_name, cell in added.items():
        x, y, orient = sites[cell_name]
        summary.append(f"  added {cell_name} {cell['master']} from {cell['source']} at {x / 1000:.2f} {y / 1000:.2f} "
                       f"{orient}, {abs(x - places[cell_name][0]) / 1000 + abs(y - places[cell_name][1]) / 1000:.1f} um "
                       "from its place")
    summary.append(f"cells removed {len(removed) + len(diodes)} ({len(removed)} logic, {len(diodes)} antenna diodes)")
    for instance in sorted(removed | diodes):
        summary.append(f"  removed {instance} {start.instances[instance]['master']}")
    summary.append(f"old loads moved behind a fanout buffer {len(moved_loads)}")
    for name, pin, net in moved_loads:
        summary.append(f"  moved {name}/{pin} to {net}")
    summary.append(f"nets reused {len(reused)}")
    summary.append(f"nets added {len(added_nets)}")
    summary.append(f"nets removed {len(dead_nets)}")
    summary.append(f"nets touched {len(touched)}")
    Path(arguments.summary).write_text("\n".join(summary) + "\n")
    print("\n".join(line for line in summary if not line.startswith("  ")))


if __name__ == "__main__":
    main()
