import hashlib
import re
from collections import defaultdict
from pathlib import Path

import numpy as np

WORDS = 96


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


def smt_function(text, argument):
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
            return f"(not {primary()})"
        if item == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif item in ("0", "1"):
            result = "true" if item == "1" else "false"
        else:
            result = argument(item)
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    def chain(operator, symbols, inner):
        result = inner()
        while peek() in symbols:
            take()
            result = f"({operator} {result} {inner()})"
        return result

    def exclusive():
        return chain("xor", ("^",), primary)

    def conjunction():
        return chain("and", ("*", "&"), exclusive)

    def disjunction():
        return chain("or", ("+", "|"), conjunction)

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
            name, master, x, y, status, dont_touch, orient = words[1:8]
            pins = {}
            for index in range(8, len(words), 3):
                pins[words[index]] = (canonical(words[index + 1]), words[index + 2])
            netlist.add_instance(canonical(name), master, pins, (int(x), int(y)),
                                 status in ("FIRM", "LOCKED", "COVER") or dont_touch == "1")
            netlist.instances[canonical(name)]["orient"] = orient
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

    def leaf_value(self, instance, pin):
        return leaf_values(pin if instance == "" else f"{instance}/{pin}")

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
                self.values[current] = self.leaf_value(instance, pin)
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


