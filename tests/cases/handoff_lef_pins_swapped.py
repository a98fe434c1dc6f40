#!/usr/bin/env python3
"""Abstract whose first two pins on one layer have swapped their shapes"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="an abstract of the top")
    parser.add_argument("out", help="the copy to write")
    options = parser.parse_args()

    with open(options.lef) as text:
        lines = text.read().splitlines(keepends=True)

    # Find the shape line of each pin that has exactly one shape
    shapes = {}
    pin = None
    layer = None
    for index, line in enumerate(lines):
        start = re.match(r"^  PIN (\S+)\s*$", line)
        if start:
            pin, layer, found = start.group(1), None, []
            continue
        if pin is None:
            continue
        if re.match(r"^\s+LAYER \S+ ;", line):
            layer = line.split()[1]
        elif re.match(r"^\s+RECT ", line):
            found.append((layer, index))
        elif line.rstrip() == f"  END {pin}":
            if len(found) == 1:
                shapes.setdefault(found[0][0], []).append((pin, found[0][1]))
            pin = None

    # Swap the shapes of the first two such pins on the same layer
    pair = next((pins[:2] for pins in shapes.values() if len(pins) >= 2), None)
    if pair is None:
        sys.exit("handoff_lef_pins_swapped: no two pins of one shape on the same layer")
    (first, first_line), (second, second_line) = pair
    lines[first_line], lines[second_line] = lines[second_line], lines[first_line]
    with open(options.out, "w") as out:
        out.writelines(lines)
    print(f"handoff_lef_pins_swapped: pins {first} and {second} swapped their shapes in {options.out}")


if __name__ == "__main__":
    main()
