#!/usr/bin/env python3
"""The LEF abstract and the GDS of the block agree on outline, pins and supply pins.

Every signal pin lies on the die's edge, the supply pins are on TopMetal1 only, and the
obstructions cover the die on Metal1 to Metal5. A statement of the LEF that is not understood
fails the check.
"""

import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SUPPLY_LAYER = "TopMetal1"
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SKIPPED = re.compile(r"(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE|FOREIGN|CLASS|ORIGIN|SYMMETRY|DIRECTION|USE|SHAPE"
                     r"|ANTENNA\w+)\b")


class Failed(Exception):
    pass


def gds_layers(map_file):
    """Layer name to GDS (layer, pin datatype, label datatype)."""
    pins, labels = {}, {}
    with open(map_file) as text:
        for line in text:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            if "PIN" in words[1].split(",") and words[0] != "NAME":
                pins[words[0]] = (int(words[2]), int(words[3]))
            elif words[0] == "NAME" and words[1].endswith("/PIN"):
                labels[words[1][:-4]] = (int(words[2]), int(words[3]))
    return {name: (pins[name][0], pins[name][1], labels[name][1]) for name in pins if name in labels}


def read_lef(path, top, dbu):
    """Outline size, pins as {name: (use, [(layer, box)])} and obstructions as {layer: [box]}."""
    size, pins, obstructions = None, {}, {}
    macro = pin = layer = None
    in_port = in_obs = in_units = False
    with open(path) as text:
        lines = text.read().split("\n")
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{path}:{number}"
        if words[0] == "UNITS":
            in_units = True
        elif words[0] == "END" and len(words) == 2 and words[1] == "UNITS":
            in_units = False
        elif in_units or SKIPPED.match(line):
            continue
        elif words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro == top:
            size = (round(float(words[1]) / dbu), round(float(words[3]) / dbu))
        elif words[0] == "PIN" and macro == top:
            pin = words[1]
            pins[pin] = ["SIGNAL", []]
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and (in_port or in_obs) and len(words) == 5:
            box = db.Box(*(round(float(value) / dbu) for value in words[1:]))
            if in_port:
                pins[pin][1].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif words[0] == "END" and len(words) == 1:
            in_port = in_obs = False
        elif words[0] == "END" and len(words) == 2 and words[1] in (pin, macro, "LIBRARY"):
            pin = None
        else:
            raise Failed(f"{where}: statement not understood: {line}")
    with open(path) as text:
        for match in re.finditer(r"PIN (\S+)\s.*?USE (\w+)", text.read(), re.S):
            if match.group(1) in pins:
                pins[match.group(1)][0] = match.group(2)
    if size is None:
        raise Failed(f"{path}: no SIZE of macro {top}")
    if not lines[-1] == "" or "END LIBRARY" not in lines[-2]:
        raise Failed(f"{path}: does not end with END LIBRARY")
    return size, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", default=os.path.join(PLATFORM, "sg13g2.map"))
    args = parser.parse_args()

    layers = gds_layers(args.map)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise Failed(f"{args.gds}: no cell {args.top}")
    dbu = layout.dbu
    size, pins, obstructions = read_lef(args.lef, args.top, dbu)

    results = []

    outline_index = layout.find_layer(189, 4)
    outlines = [shape.box for shape in top.shapes(outline_index).each()] if outline_index is not None else []
    die = outlines[0] if len(outlines) == 1 else None
    results.append((die is not None and die.left == 0 and die.bottom == 0 and (die.width(), die.height()) == size,
                    f"outline: LEF {size[0] * dbu:g} x {size[1] * dbu:g} um, GDS {die if die else 'no single die box'}"))
    if die is None:
        die = db.Box(0, 0, *size)

    # pin shapes and labels of the GDS, by layer name
    gds_boxes, gds_labels = {}, {}
    for name, (number, pin_type, label_type) in layers.items():
        index = layout.find_layer(number, pin_type)
        if index is not None:
            gds_boxes[name] = [shape.box for shape in top.shapes(index).each() if shape.is_box()]
        index = layout.find_layer(number, label_type)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    gds_labels.setdefault(shape.text.string, []).append((name, shape.text.trans.disp))

    signals = sorted(name for name, (use, _) in pins.items() if use == "SIGNAL")
    supplies = sorted(name for name, (use, _) in pins.items() if use in ("POWER", "GROUND"))
    gds_signals = sorted(name for name in gds_labels if name not in supplies)
    missing = sorted(set(gds_signals) - set(signals))
    extra = sorted(set(signals) - set(gds_signals))
    results.append((not missing and not extra and signals,
                    f"signal pins: {len(signals)} in the LEF, {len(gds_signals)} labelled in the GDS"
                    + (f", only in the GDS {missing[:3]}" if missing else "")
                    + (f", only in the LEF {extra[:3]}" if extra else "")))

    unmatched, inside, off_edge = [], [], []
    for name in signals:
        shapes = pins[name][1]
        if not shapes:
            unmatched.append(name)
            continue
        for layer, box in shapes:
            if box not in gds_boxes.get(layer, []):
                unmatched.append(name)
            if not (box.left == die.left or box.right == die.right or box.bottom == die.bottom or box.top == die.top):
                off_edge.append(name)
        for layer, point in gds_labels.get(name, []):
            if not any(layer == pin_layer and box.contains(point) for pin_layer, box in shapes):
                inside.append(name)
    results.append((not unmatched, f"signal pin shapes equal to the GDS pin shapes on their layers: "
                    f"{len(signals) - len(set(unmatched))} of {len(signals)}" + (f", first miss {unmatched[0]}" if unmatched else "")))
    results.append((not inside, "every GDS pin label inside its LEF pin" + (f", not {inside[0]}" if inside else "")))
    results.append((not off_edge, "every signal pin on the die's edge" + (f", not {off_edge[0]}" if off_edge else "")))

    supply_shapes = [(layer, box) for name in supplies for layer, box in pins[name][1]]
    lef_supply = db.Region([box for layer, box in supply_shapes])
    gds_supply = db.Region(gds_boxes.get(SUPPLY_LAYER, []))
    labelled = all(any(layer == SUPPLY_LAYER and box.contains(point) for layer, box in pins[name][1])
                   for name in supplies for _, point in gds_labels.get(name, [(None, None)]) if point is not None)
    results.append((supplies == ["VDD", "VSS"] and supply_shapes
                    and all(layer == SUPPLY_LAYER for layer, _ in supply_shapes)
                    and (lef_supply ^ gds_supply).is_empty() and labelled
                    and all(name in gds_labels for name in supplies),
                    f"supply pins {', '.join(supplies) or 'none'}: {len(supply_shapes)} {SUPPLY_LAYER} shapes in the LEF, "
                    f"{gds_supply.count()} in the GDS"))

    covered = [layer for layer in OBSTRUCTED if (db.Region(die) - db.Region(obstructions.get(layer, []))).is_empty()]
    results.append((sorted(obstructions) == sorted(OBSTRUCTED) and covered == OBSTRUCTED,
                    f"obstructions over the die on {', '.join(covered) or 'no layer'}; LEF layers {', '.join(sorted(obstructions))}"))

    failures = 0
    for passed, text in results:
        print(f"{'ok   ' if passed else 'FAIL '} {text}")
        failures += not passed
    print(f"hand-off layout: {'passed' if failures == 0 else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failed, OSError, RuntimeError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
