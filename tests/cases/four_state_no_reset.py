#!/usr/bin/env python3
"""Tile netlist whose idle register is never reset"""

import re
import sys

from case_copy import connect_pin, write_copy

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    # Copy the tile netlist, with the flop behind the idle port feeding back its own output
    netlist = sys.argv[1] if len(sys.argv) > 1 else "build/cse_tile/views/cse_tile.v"
    target = sys.argv[2] if len(sys.argv) > 2 else "build/checks/cases/four_state_no_reset/cse_tile.v"
    text = open(netlist).read()

    # Index every cell by the net that it drives
    drivers = {}
    for match in STATEMENT.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        for output in ("Y", "QN"):
            if output in pins:
                drivers[pins[output].strip()] = (match, pins)

    # Walk back from the port through buffers and inverters to its register
    net = "idle"
    while net in drivers and not drivers[net][0].group(1).startswith("SDFH"):
        net = drivers[net][1]["A"].strip()
    if net not in drivers:
        sys.exit(f"four_state_no_reset: no register drives idle in {netlist}")
    match, pins = drivers[net]
    text = connect_pin(text, match, 3, "D", pins["QN"].strip(), "four_state_no_reset", match.group(2))
    write_copy(text, target)
    print(f"four_state_no_reset: D of {match.group(2)} tied to its own QN in {target}")


if __name__ == "__main__":
    main()
