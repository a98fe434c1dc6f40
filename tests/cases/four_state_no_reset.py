#!/usr/bin/env python3
"""Tile netlist whose idle register is never reset"""

import os
import re
import sys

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
    body, count = re.subn(r"\.D\([^)]*\)", f".D({pins['QN'].strip()})", match.group(3))
    if count != 1:
        sys.exit(f"four_state_no_reset: {match.group(2)} has no D pin")
    text = text[:match.start(3)] + body + text[match.end(3):]

    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"four_state_no_reset: D of {match.group(2)} tied to its own QN in {target}")


if __name__ == "__main__":
    main()
