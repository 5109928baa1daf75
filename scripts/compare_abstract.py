#!/usr/bin/env python3
# Compares two LEF abstracts of the block: size, every pin with its direction,
# use and shapes, and every obstruction. Prints a summary and the differences;
# exits 1 if they differ or either file can't be read.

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


def main():
    if len(sys.argv) != 3:
        fail("usage: compare_abstract.py BEFORE.lef AFTER.lef")
    before_path, after_path = sys.argv[1:]
    before = read_abstract(before_path)
    after = read_abstract(after_path)
    differences = []
    if before[0] != after[0]:
        differences.append(f"macro {before[0]} became {after[0]}")
    if before[1] != after[1]:
        differences.append(f"size {' x '.join(before[1])} became {' x '.join(after[1])}")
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
        for shape in sorted(old["shapes"] - new["shapes"]):
            differences.append(f"pin {name}: shape {' '.join(shape)} is gone")
        for shape in sorted(new["shapes"] - old["shapes"]):
            differences.append(f"pin {name}: shape {' '.join(shape)} is new")
    for shape in sorted(before[3] - after[3]):
        differences.append(f"obstruction {' '.join(shape)} is gone")
    for shape in sorted(after[3] - before[3]):
        differences.append(f"obstruction {' '.join(shape)} is new")

    signal = [name for name, pin in before_pins.items() if pin["use"] not in ("POWER", "GROUND")]
    supply = [name for name, pin in before_pins.items() if pin["use"] in ("POWER", "GROUND")]
    supply_shapes = sum(len(before_pins[name]["shapes"]) for name in supply)
    print(f"compare_abstract: {before_path} against {after_path}")
    print(f"compare_abstract: macro {before[0]}, size {' x '.join(before[1])} um")
    print(f"compare_abstract: {len(signal)} signal pins, {len(supply)} supply pins with {supply_shapes} shapes, "
          f"{len(before[3])} obstruction shapes")
    for line in differences[:50]:
        print(f"compare_abstract: {line}")
    if differences:
        print(f"FAIL compare_abstract: {len(differences)} differences")
        sys.exit(1)
    print("compare_abstract: the abstracts are equal")


if __name__ == "__main__":
    main()
