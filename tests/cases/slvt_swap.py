#!/usr/bin/env python3
"""Netlist with a third of its cells swapped to SLVT"""

import re
import sys

from case_copy import copy_lines


def main():
    # Copy a netlist, with every third LVT or RVT standard cell taken in its SLVT flavour
    source, target = sys.argv[1], sys.argv[2]
    cell = re.compile(r"^(\s*)(\w+_ASAP7_75t_)(L|R)(\s)")
    count = 0

    def swap(line):
        nonlocal count
        found = cell.match(line)
        if found and not found.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
            count += 1
            if count % 3 == 0:
                return cell.sub(r"\1\2SL\4", line, count=1), True
        return line, False

    swapped = copy_lines(source, target, swap)
    if swapped == 0:
        sys.exit(f"no LVT or RVT cell found in {source}")
    print(f"slvt_swap: {swapped} of {count} LVT and RVT cells swapped to SLVT in {target}")


if __name__ == "__main__":
    main()
