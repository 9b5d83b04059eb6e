#!/usr/bin/env python3
# =============================================================================
# lef_pins.py  Compare the pins of two abstract views
# =============================================================================
"""Usage: lef_pins.py REFERENCE.lef VIEW.lef

Prints LEF-PINS PASS when both views have the same macro size and the same
pins, each with its direction, use and port shapes, and LEF-PINS FAIL with
the first differences otherwise.
"""

import re
import sys


def read_view(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        lines = [" ".join(line.split()) for line in body.splitlines() if line.strip()]
        pins[name] = lines
    if not pins:
        raise ValueError(f"{path}: no PIN")
    return size.groups(), pins


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    try:
        reference_size, reference = read_view(sys.argv[1])
        view_size, view = read_view(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"LEF-PINS FAIL: {error}")
        return 1

    faults = []
    if reference_size != view_size:
        faults.append(f"size {' x '.join(view_size)} against {' x '.join(reference_size)}")
    for name in sorted(set(reference) - set(view)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(view) - set(reference)):
        faults.append(f"pin {name} added")
    for name in sorted(set(reference) & set(view)):
        if reference[name] != view[name]:
            faults.append(f"pin {name} differs")

    print(f"lef-pins: {len(reference)} pins in the reference, {len(view)} in the view")
    if faults:
        for fault in faults[:10]:
            print(f"lef-pins: {fault}")
        print(f"LEF-PINS FAIL: {len(faults)} differences")
        return 1
    print("LEF-PINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
