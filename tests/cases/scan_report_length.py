#!/usr/bin/env python3
"""Tile chain report with one chain a flop too long"""

import os
import re
import sys


def main():
    # Copy the tile's chain report, with the flop count of one chain raised by one
    report = sys.argv[1] if len(sys.argv) > 1 else "build/cse_tile/reports/scan_chains.rpt"
    target = sys.argv[2] if len(sys.argv) > 2 else "build/checks/cases/scan_report_length/scan_chains.rpt"
    chain = 2

    lines = open(report).read().splitlines()
    changed = False
    for index, line in enumerate(lines):
        found = re.match(r"(chain (\d+) clock \S+ flops )(\d+)( .*)", line)
        if found and int(found.group(2)) == chain:
            lines[index] = f"{found.group(1)}{int(found.group(3)) + 1}{found.group(4)}"
            changed = True
    if not changed:
        sys.exit(f"scan_report_length: chain {chain} is not in {report}")

    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan_report_length: chain {chain} one flop longer in {target}")


if __name__ == "__main__":
    main()
