#!/usr/bin/env python3
"""Tile layout with a pin on the south edge"""

import re
import sys


def main():
    # Copy a placed tile DEF, with particle_valid moved below its place on the north edge
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().split("\n")
    in_pin = False
    moved = False
    for index, line in enumerate(lines):
        if re.match(r"\s*- particle_valid \+ NET particle_valid ", line):
            in_pin = True
        elif in_pin:
            found = re.match(r"(\s*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+ ;)", line)
            if found:
                # Move the pin's centre to half its length above the die's lower edge
                lines[index] = f"{found.group(1)}{found.group(2)} 100{found.group(4)}"
                moved = True
                break
    if not moved:
        sys.exit("particle_valid has no placed pin in " + source)
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"tile_pin_south: moved particle_valid to the south edge in {target}")


if __name__ == "__main__":
    main()
