#!/usr/bin/env python3
import math
import sys

from pin_table import AbstractError, format_micron, read_any


def shape_text(shape, dbu):
    return " ".join([shape[0]] + [format_micron(value, dbu) for value in shape[1:]])


def compare(reference, candidate):
    dbu = math.lcm(reference.dbu, candidate.dbu)
    differences = []
    if candidate.die != reference.die:
        differences.append("die: " + " ".join(format_micron(value, dbu) for value in reference.die) + " became "
                           + " ".join(format_micron(value, dbu) for value in candidate.die))

    for name in sorted(reference.pins.keys() - candidate.pins.keys()):
        differences.append(f"pin {name}: missing")
    for name in sorted(candidate.pins.keys() - reference.pins.keys()):
        differences.append(f"pin {name}: added")

    for name in sorted(reference.pins.keys() & candidate.pins.keys()):
        old = reference.pins[name]
        new = candidate.pins[name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                differences.append(f"pin {name}: {field} {old[field]} became {new[field]}")
        if name in candidate.unplaced:
            differences.append(f"pin {name}: not placed")
            continue
        if old["shapes"] == new["shapes"]:
            continue
        lost = [shape for shape in old["shapes"] if shape not in new["shapes"]]
        gained = [shape for shape in new["shapes"] if shape not in old["shapes"]]
        if len(lost) == 1 and len(gained) == 1:
            differences.append(f"pin {name}: {shape_text(lost[0], dbu)} became {shape_text(gained[0], dbu)}")
            continue
        differences.extend(f"pin {name}: shape {shape_text(shape, dbu)} missing" for shape in lost)
        differences.extend(f"pin {name}: shape {shape_text(shape, dbu)} added" for shape in gained)
        if not lost and not gained:
            differences.append(f"pin {name}: {len(old['shapes'])} shapes became {len(new['shapes'])}")
    return differences


def main(argv):
    if len(argv) != 2:
        sys.exit("usage: check_abstract.py REFERENCE CANDIDATE")
    try:
        reference, candidate = (read_any(path) for path in argv)
        differences = compare(reference, candidate)
    except AbstractError as error:
        print(f"FAIL: {error}")
        sys.exit(2)
    for line in differences:
        print(line)
    if differences:
        count = len(differences)
        print(f"FAIL: {count} difference{'' if count == 1 else 's'} between {argv[0]} and {argv[1]}")
        sys.exit(1)
    shapes = sum(len(pin["shapes"]) for pin in candidate.pins.values())
    print(f"PASS: die and {len(candidate.pins)} pins ({shapes} shapes) of {argv[1]} match {argv[0]}")


if __name__ == "__main__":
    main(sys.argv[1:])
