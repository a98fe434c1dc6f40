#!/usr/bin/env python3
"""Bank pin and latency rules on a tile port probe's trace"""

import argparse
import sys


def read_trace(path):
    cycles = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 13:
                sys.exit(f"{path}:{number}: expected 13 fields, found {len(fields)}")
            cycles[int(fields[0])] = {
                "reset": fields[1] == "0",
                "read": int(fields[2]),
                "write": int(fields[3]),
                "transfer": fields[4] == "1",
                "pins": fields[5:],
            }
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("--points", type=int, required=True)
    args = parser.parse_args()

    cycles = read_trace(args.trace)
    quiet = {"reset": False, "read": 0, "write": 0}
    changes = 0
    outside_bank = 0
    outside_tile = 0

    # Check every pin change of a bank whose enables are both low
    for cycle in sorted(cycles):
        if cycle - 1 not in cycles:
            continue
        now = cycles[cycle]
        after = cycles.get(cycle + 1, quiet)
        before = [cycles.get(cycle - k, quiet) for k in (1, 2, 3)]
        # Skip the reset and the first two cycles after it
        if now["reset"] or before[0]["reset"] or before[1]["reset"]:
            continue
        for bank in range(8):
            mask = 1 << bank
            if (now["read"] | now["write"]) & mask:
                continue
            if now["pins"][bank] == cycles[cycle - 1]["pins"][bank]:
                continue
            changes += 1
            bank_rule = (after["read"] & mask) or any(entry["write"] & mask for entry in before)
            tile_rule = now["read"] or now["write"] or after["read"] or any(entry["write"] for entry in before)
            outside_bank += not bank_rule
            outside_tile += not tile_rule

    print(f"POINTS = {args.points}: {changes} pin changes with both enables low")
    print(f"  outside the rule of each bank: {outside_bank}")
    print(f"  outside the rule of the tile: {outside_tile}")

    # Find the one delay from transfer to first read that explains every read cycle
    transfers = [cycle for cycle in cycles if cycles[cycle]["transfer"]]
    reads = {cycle for cycle in cycles if cycles[cycle]["read"]}
    steps = 64 // args.points
    delays = []
    for delay in range(1, 100):
        expected = set()
        for cycle in transfers:
            expected.update(range(cycle + delay, cycle + delay + steps))
        if expected == reads:
            delays.append(delay)
    if len(delays) != 1:
        print(f"  no single delay explains the reads of {len(transfers)} transfers")
        return 1
    spacing = min(later - earlier for earlier, later in zip(sorted(transfers), sorted(transfers)[1:]))
    print(f"  closest transfers {spacing} cycles apart")
    print(f"  {len(transfers)} transfers, bank_rd_en high {delays[0]} to {delays[0] + steps - 1} cycles after each")
    print(f"  the SRAMs sample the first read at edge {delays[0]} after the transfer")
    return 1 if outside_tile or spacing != steps else 0


if __name__ == "__main__":
    sys.exit(main())
