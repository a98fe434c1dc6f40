#!/usr/bin/env python3
"""Tile netlist with one scan flop out of shift mode"""

import re
import sys

from case_copy import connect_pin, write_copy


def main():
    # Copy the tile netlist, with scan enable of the first flop of one chain tied low
    netlist = sys.argv[1] if len(sys.argv) > 1 else "build/cse_tile/views/cse_tile.v"
    report = sys.argv[2] if len(sys.argv) > 2 else "build/cse_tile/reports/scan_chains.rpt"
    target = sys.argv[3] if len(sys.argv) > 3 else "build/checks/cases/scan_enable_cut/cse_tile.v"
    chain = 1

    # Take the flop's name from the chain report, without the report's escapes
    first = None
    for line in open(report):
        found = re.match(r"chain (\d+) .* first (\S+) last ", line)
        if found and int(found.group(1)) == chain:
            first = found.group(2).replace("\\[", "[").replace("\\]", "]")
    if first is None:
        sys.exit(f"scan_enable_cut: chain {chain} is not in {report}")

    text = open(netlist).read()
    instance = re.compile(r"^(\s*SDFH\w+\s+\\?" + re.escape(first) + r"\s*\()(.*?)(\);)", re.M | re.S)
    match = instance.search(text)
    if match is None:
        sys.exit(f"scan_enable_cut: no scan flop {first} in {netlist}")
    text = connect_pin(text, match, 2, "SE", "1'b0", "scan_enable_cut", first)
    write_copy(text, target)
    print(f"scan_enable_cut: SE of {first} (chain {chain}) tied low in {target}")


if __name__ == "__main__":
    main()
