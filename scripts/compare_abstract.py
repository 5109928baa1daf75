#!/usr/bin/env python3
# Compares two LEF abstracts of the block: size, every pin with its direction,
# use and shapes, and every obstruction. With --outline the die may differ, and
# pins are compared by edge, order along it, layer and size, and obstructions by
# what they cover. Prints a summary and the differences; exits 1 if they differ
# or either file can't be read.

import re
import sys


def fail(message):
    print(f"FAIL compare_abstract: {message}")
    sys.exit(1)


def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = None
    size = None
    pins = {}
    obstructions = set()
    section = None
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                fail(f"{path}: more than one MACRO")
            macro = words[1]
            section = "macro"
        elif macro is None:
            continue
        elif keyword == "SIZE" and section == "macro":
            size = (words[1], words[3])
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": set()}
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
            layer = None
        elif keyword == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if values and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4:
                fail(f"{path}:{number}: unparsed RECT")
            shape = (layer, *(f"{float(value):.4f}" for value in values))
            if section == "pin":
                pins[pin]["shapes"].add(shape)
            elif section == "obs":
                obstructions.add(shape)
            else:
                fail(f"{path}:{number}: RECT outside a pin or OBS")
        elif keyword in ("POLYGON", "VIA"):
            fail(f"{path}:{number}: {keyword} is not handled")
        elif keyword == "END" and len(words) > 1 and words[1] == macro:
            section = None
        elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = "macro"
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = "macro"
    if macro is None or size is None:
        fail(f"{path}: no MACRO with a SIZE")
    if not pins:
        fail(f"{path}: no pins")
    return macro, size, pins, obstructions


def area(shape):
    x0, y0, x1, y1 = (float(value) for value in shape[1:])
    return (x1 - x0) * (y1 - y0)


def edge_of(shape, width, height):
    x0, y0, x1, y1 = (float(value) for value in shape[1:])
    sides = [side for side, touches in (("west", x0 <= 1e-6), ("east", x1 >= width - 1e-6),
                                        ("south", y0 <= 1e-6), ("north", y1 >= height - 1e-6)) if touches]
    return sides[0] if len(sides) == 1 else None


def keepout_of(obstructions, layer):
    # the notch at the origin that a layer's obstructions leave open, or None
    shapes = [shape for shape in obstructions if shape[0] == layer]
    if any(float(shape[1]) <= 1e-6 and float(shape[2]) <= 1e-6 for shape in shapes):
        return None
    x = min((float(shape[1]) for shape in shapes if float(shape[2]) <= 1e-6), default=None)
    y = min((float(shape[2]) for shape in shapes if float(shape[1]) <= 1e-6), default=None)
    if x is None or y is None:
        return None
    return x, y


def outline_free(abstract):
    # Properties that do not depend on the outline: pin sides and order, shape
    # sizes and layers, and each obstruction layer covering the die except the
    # keep-out and the supply pins.
    macro, size, pins, obstructions = abstract
    width, height = (float(value) for value in size)
    findings = []
    sides = {}
    shapes = {}
    for name, pin in pins.items():
        shapes[name] = sorted((shape[0], f"{float(shape[3]) - float(shape[1]):.4f}",
                               f"{float(shape[4]) - float(shape[2]):.4f}") for shape in pin["shapes"])
        if pin["use"] in ("POWER", "GROUND"):
            continue
        found = {edge_of(shape, width, height) for shape in pin["shapes"]}
        if len(found) != 1 or None in found:
            findings.append(f"pin {name} lies on no single edge")
            continue
        side = found.pop()
        position = min(float(shape[2]) if side in ("west", "east") else float(shape[1]) for shape in pin["shapes"])
        sides.setdefault(side, []).append((position, name))
    order = {side: [name for position, name in sorted(entries)] for side, entries in sides.items()}
    supply = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supply[name] = sorted({(shape[0], f"{float(shape[3]) - float(shape[1]):.4f}") for shape in pin["shapes"]})
    layers = sorted({shape[0] for shape in obstructions})
    keepouts = {}
    for layer in layers:
        keepout = keepout_of(obstructions, layer)
        covered = sum(area(shape) for shape in obstructions if shape[0] == layer)
        pinned = sum(area(shape) for pin in pins.values() if pin["use"] in ("POWER", "GROUND")
                     for shape in pin["shapes"] if shape[0] == layer)
        opened = keepout[0] * keepout[1] if keepout else 0.0
        if abs(width * height - covered - pinned - opened) > 1e-3:
            findings.append(f"obstruction on {layer} covers {covered:.3f} um2, the die less the keep-out and "
                            f"supply pins is {width * height - pinned - opened:.3f} um2")
        if keepout:
            keepouts[layer] = (keepout[0] / width, keepout[1] / height)
    return {"order": order, "shapes": shapes, "supply": supply, "layers": layers, "keepouts": keepouts,
            "findings": findings}


def compare_outline_free(before, after):
    differences = []
    old, new = outline_free(before), outline_free(after)
    differences += [f"before: {finding}" for finding in old["findings"]]
    differences += [f"after: {finding}" for finding in new["findings"]]
    for side in sorted(set(old["order"]) | set(new["order"])):
        if old["order"].get(side) != new["order"].get(side):
            differences.append(f"pin order on the {side} edge differs")
    for name in sorted(set(old["shapes"]) & set(new["shapes"])):
        if name in old["supply"]:
            if old["supply"][name] != new["supply"].get(name):
                differences.append(f"pin {name}: supply shape layers or widths differ")
        elif old["shapes"][name] != new["shapes"][name]:
            differences.append(f"pin {name}: shape layers or sizes differ")
    if old["layers"] != new["layers"]:
        differences.append(f"obstructed layers {' '.join(old['layers'])} became {' '.join(new['layers'])}")
    if sorted(old["keepouts"]) != sorted(new["keepouts"]):
        differences.append(f"keep-out open on {' '.join(sorted(old['keepouts']))} "
                           f"became {' '.join(sorted(new['keepouts']))}")
    width, height = (float(value) for value in after[1])
    for layer in sorted(set(old["keepouts"]) & set(new["keepouts"])):
        for axis, length, step in ((0, width, 0.054), (1, height, 0.27)):
            if abs(old["keepouts"][layer][axis] - new["keepouts"][layer][axis]) * length > step + 1e-6:
                differences.append(f"keep-out on {layer} is a different share of the die")
    return differences


def main():
    arguments = sys.argv[1:]
    outline = arguments[:1] == ["--outline"]
    if outline:
        arguments = arguments[1:]
    if len(arguments) != 2:
        fail("usage: compare_abstract.py [--outline] BEFORE.lef AFTER.lef")
    before_path, after_path = arguments
    before = read_abstract(before_path)
    after = read_abstract(after_path)
    differences = []
    if before[0] != after[0]:
        differences.append(f"macro {before[0]} became {after[0]}")
    if before[1] != after[1] and not outline:
        differences.append(f"size {' x '.join(before[1])} became {' x '.join(after[1])}")
    if outline:
        ratio = [float(value) for value in after[1]]
        if abs(ratio[0] / ratio[1] - 1.5) > 0.001:
            differences.append(f"size {' x '.join(after[1])} is not 3:2")
    before_pins, after_pins = before[2], after[2]
    for name in sorted(set(before_pins) - set(after_pins)):
        differences.append(f"pin {name} is gone")
    for name in sorted(set(after_pins) - set(before_pins)):
        differences.append(f"pin {name} is new")
    for name in sorted(set(before_pins) & set(after_pins)):
        old, new = before_pins[name], after_pins[name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                differences.append(f"pin {name}: {field} {old[field]} became {new[field]}")
        if outline:
            continue
        for shape in sorted(old["shapes"] - new["shapes"]):
            differences.append(f"pin {name}: shape {' '.join(shape)} is gone")
        for shape in sorted(new["shapes"] - old["shapes"]):
            differences.append(f"pin {name}: shape {' '.join(shape)} is new")
    if outline:
        differences += compare_outline_free(before, after)
    else:
        for shape in sorted(before[3] - after[3]):
            differences.append(f"obstruction {' '.join(shape)} is gone")
        for shape in sorted(after[3] - before[3]):
            differences.append(f"obstruction {' '.join(shape)} is new")

    signal = [name for name, pin in before_pins.items() if pin["use"] not in ("POWER", "GROUND")]
    supply = [name for name, pin in before_pins.items() if pin["use"] in ("POWER", "GROUND")]
    supply_shapes = sum(len(before_pins[name]["shapes"]) for name in supply)
    print(f"compare_abstract: {before_path} against {after_path}")
    print(f"compare_abstract: macro {before[0]}, size {' x '.join(before[1])} um")
    if outline:
        after_supply = sum(len(after_pins[name]["shapes"]) for name in after_pins
                           if after_pins[name]["use"] in ("POWER", "GROUND"))
        print(f"compare_abstract: outline compared by pin sides, order, layers and sizes; size "
              f"{' x '.join(after[1])} um, {after_supply} supply pin shapes")
    print(f"compare_abstract: {len(signal)} signal pins, {len(supply)} supply pins with {supply_shapes} shapes, "
          f"{len(before[3])} obstruction shapes")
    for line in differences[:50]:
        print(f"compare_abstract: {line}")
    if differences:
        print(f"FAIL compare_abstract: {len(differences)} differences")
        sys.exit(1)
    print("compare_abstract: the abstracts are equal" + (" apart from the outline" if outline else ""))


if __name__ == "__main__":
    main()
