#!/usr/bin/env python3
"""Tile parasitics with heavy wires"""

import re
import sys


def main():
    # Copy a SPEF with every capacitance multiplied by a factor
    source, target = sys.argv[1], sys.argv[2]
    factor = float(sys.argv[3]) if len(sys.argv) > 3 else 3.0
    section = None
    scaled = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*D_NET"):
                parts = line.split()
                line = f"{parts[0]} {parts[1]} {float(parts[2]) * factor:g}\n"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                section = None
            elif section == "cap":
                # Ground capacitance has three fields, coupling four; the value is the last
                fields = line.split()
                if len(fields) in (3, 4) and re.match(r"^\d+$", fields[0]):
                    fields[-1] = f"{float(fields[-1]) * factor:g}"
                    line = " ".join(fields) + "\n"
                    scaled += 1
            writer.write(line)
    if scaled == 0:
        sys.exit(f"no capacitance found in {source}")
    print(f"flat_heavy_wires: {scaled} capacitances times {factor:g} in {target}")


if __name__ == "__main__":
    main()
