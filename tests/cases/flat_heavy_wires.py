#!/usr/bin/env python3
"""Tile parasitics with heavy wires"""

import re
import sys

from case_copy import copy_lines


def main():
    # Copy a SPEF with every capacitance multiplied by a factor
    source, target = sys.argv[1], sys.argv[2]
    factor = float(sys.argv[3]) if len(sys.argv) > 3 else 3.0
    section = None

    def scale(line):
        nonlocal section
        if line.startswith("*D_NET"):
            parts = line.split()
            return f"{parts[0]} {parts[1]} {float(parts[2]) * factor:g}\n", False
        if line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*"):
            section = None
        elif section == "cap":
            # Ground capacitance has three fields, coupling four; the value is the last
            fields = line.split()
            if len(fields) in (3, 4) and re.match(r"^\d+$", fields[0]):
                fields[-1] = f"{float(fields[-1]) * factor:g}"
                return " ".join(fields) + "\n", True
        return line, False

    scaled = copy_lines(source, target, scale)
    if scaled == 0:
        sys.exit(f"no capacitance found in {source}")
    print(f"flat_heavy_wires: {scaled} capacitances times {factor:g} in {target}")


if __name__ == "__main__":
    main()
