#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

NUMBER = r"(-?\d+)"
POINT = rf"\(\s*{NUMBER}\s+{NUMBER}\s*\)"


class Unreadable(Exception):
    pass


def read_def(path):
    """Die, database units and pins {name: (direction, [(layer, x0, y0, x1, y1)])} of a DEF."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    units = die = None
    declared = None
    pins = {}
    in_pins = False
    statement = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not in_pins:
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", text):
                units = int(match[1])
            elif text.startswith("DIEAREA"):
                points = re.findall(POINT, text)
                if len(points) != 2:
                    raise Unreadable(f"{path}:{number}: a die that is no rectangle: {text}")
                die = tuple(int(value) for point in points for value in point)
            elif match := re.match(r"PINS (\d+) ;", text):
                declared = int(match[1])
                in_pins = True
            continue
        if text == "END PINS":
            break
        statement.append((number, text))
        if text.endswith(";"):
            name, pin = read_pin(path, statement)
            if name in pins:
                raise Unreadable(f"{path}:{statement[0][0]}: pin {name} given twice")
            pins[name] = pin
            statement = []
    else:
        if in_pins:
            raise Unreadable(f"{path}: the PINS section does not end")
    if units is None or die is None or declared is None:
        missing = [word for word, value in (("UNITS", units), ("DIEAREA", die), ("PINS", declared))
                   if value is None]
        raise Unreadable(f"{path}: no {' or '.join(missing)}")
    if statement:
        raise Unreadable(f"{path}:{statement[0][0]}: a pin without its closing ';'")
    if len(pins) != declared:
        raise Unreadable(f"{path}: PINS {declared} declared, {len(pins)} read")
    return units, die, pins


def read_pin(path, statement):
    """One pin statement: its ports' shapes moved to where the port is placed."""
    first, head = statement[0]
    match = re.match(r"- (\S+) \+ NET \S+(.*)", head)
    if not match:
        raise Unreadable(f"{path}:{first}: no pin name in '{head}'")
    name = match[1]
    direction = re.search(r"\+ DIRECTION (\w+)", head)
    direction = direction[1] if direction else "-"
    shapes = []
    port = []
    for number, text in statement[1:]:
        text = text.rstrip(";").strip()
        if text == "+ PORT":
            if port:
                raise Unreadable(f"{path}:{number}: pin {name} has a port that is not placed")
            continue
        if match := re.fullmatch(rf"\+ LAYER (\S+) {POINT} {POINT}", text):
            port.append((match[1], *(int(value) for value in match.groups()[1:])))
        elif match := re.fullmatch(rf"\+ (?:FIXED|PLACED|COVER) {POINT} (\w+)", text):
            x, y, orientation = int(match[1]), int(match[2]), match[3]
            if orientation != "N":
                raise Unreadable(f"{path}:{number}: pin {name} is placed in orientation "
                                 f"{orientation}, which the check does not turn")
            if not port:
                raise Unreadable(f"{path}:{number}: pin {name} is placed without a shape")
            shapes += [(layer, x0 + x, y0 + y, x1 + x, y1 + y) for layer, x0, y0, x1, y1 in port]
            port = []
        elif text:
            raise Unreadable(f"{path}:{number}: pin {name}: unread statement '{text}'")
    if port:
        raise Unreadable(f"{path}:{first}: pin {name} has a port that is not placed")
    if not shapes:
        raise Unreadable(f"{path}:{first}: pin {name} has no shape")
    return name, (direction, sorted(shapes))


def write_reference(args):
    units, die, pins = read_def(args.def_file)
    lines = [f"# written by flow/pin_check.py reference from the DEF of {args.source}",
             f"units {units}",
             "die {} {} {} {}".format(*die)]
    for name in sorted(pins):
        direction, shapes = pins[name]
        lines += [f"pin {name} {direction} {layer} {x0} {y0} {x1} {y1}"
                  for layer, x0, y0, x1, y1 in shapes]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    count = sum(len(shapes) for _, shapes in pins.values())
    print(f"reference: die and {len(pins)} pins with {count} shapes from {args.def_file} to {args.out}")


def read_reference(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    source = units = die = None
    pins = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if match := re.match(r"# written by .* from the DEF of (.*)$", line):
            source = match[1]
        elif line.startswith("#") or not words:
            continue
        elif words[0] == "units" and len(words) == 2 and words[1].isdigit():
            units = int(words[1])
        elif words[0] == "die" and len(words) == 5:
            die = tuple(int(word) for word in words[1:])
        elif words[0] == "pin" and len(words) == 8:
            direction, shapes = pins.setdefault(words[1], (words[2], []))
            if direction != words[2]:
                raise Unreadable(f"{path}:{number}: pin {words[1]} with two directions")
            shapes.append((words[3], *(int(word) for word in words[4:])))
        else:
            raise Unreadable(f"{path}:{number}: unread line '{line}'")
    if source is None or units is None or die is None or not pins:
        raise Unreadable(f"{path}: no source, units, die or pins")
    return source, units, die, {name: (direction, sorted(shapes)) for name, (direction, shapes) in pins.items()}


def microns(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def describe(shape, units):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} ({microns(x0, units)}, {microns(y0, units)}) ({microns(x1, units)}, {microns(y1, units)})"


def compare(path, reference):
    """Lines of the differences between a DEF and the reference."""
    source, units, die, pins = reference
    layout_units, layout_die, layout_pins = read_def(path)
    if layout_units != units:
        return [f"database units {layout_units}, {source} {units}"]
    faults = []
    if layout_die != die:
        faults.append("die ({}, {}) ({}, {}) um".format(*(microns(value, units) for value in layout_die))
                      + ", {} ({}, {}) ({}, {}) um".format(source, *(microns(value, units) for value in die)))
    for name in sorted(set(pins) - set(layout_pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(layout_pins) - set(pins)):
        faults.append(f"pin {name} is not in {source}")
    for name in sorted(set(pins) & set(layout_pins)):
        direction, shapes = layout_pins[name]
        reference_direction, reference_shapes = pins[name]
        if direction != reference_direction:
            faults.append(f"pin {name} is {direction}, {source} {reference_direction}")
        if shapes == reference_shapes:
            continue
        extra = [shape for shape in shapes if shape not in reference_shapes]
        lacking = [shape for shape in reference_shapes if shape not in shapes]
        faults.append(f"pin {name}: " + "; ".join([describe(shape, units) for shape in extra][:2])
                      + f", {source} " + "; ".join([describe(shape, units) for shape in lacking][:2])
                      + (f" ({len(extra)} shapes against {len(lacking)})" if max(len(extra), len(lacking)) > 2 else ""))
    return faults


def check(args):
    try:
        reference = read_reference(args.reference)
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 1
    source, units, die, pins = reference
    count = sum(len(shapes) for _, shapes in pins.values())
    failed = 0
    for path in args.layouts:
        try:
            faults = compare(path, reference)
        except Unreadable as error:
            print(f"FAIL  {error}")
            failed += 1
            continue
        for fault in faults:
            print(f"FAIL  {path}: {fault}")
        if faults:
            failed += 1
        else:
            width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
            print(f"ok    {path}: die {width:g} x {height:g} um and {len(pins)} pins with {count} shapes "
                  f"as in {source}")
    print(f"pin check: {failed} of {len(args.layouts)} layouts differ from {source}" if failed
          else "pin check: passed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    reference = commands.add_parser("reference", help="write the reference from a release's DEF")
    reference.add_argument("--def", dest="def_file", required=True)
    reference.add_argument("--source", required=True, help="the release, as the check's lines name it")
    reference.add_argument("--out", required=True)
    checked = commands.add_parser("check", help="compare layouts with the reference")
    checked.add_argument("--reference", required=True)
    checked.add_argument("layouts", nargs="+", metavar="DEF")
    args = parser.parse_args()
    if args.command == "reference":
        try:
            write_reference(args)
        except Unreadable as error:
            print(f"FAIL  {error}")
            return 1
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
