#!/usr/bin/env python3
"""Inputs that keep a hold cell for the ports' margin"""

import argparse
import csv
import sys


def read_table(path):
    with open(path) as handle:
        return {row["port"]: row for row in csv.DictReader(handle, delimiter="\t")}


def read_before(path):
    # Rows of the ECO stage's session table: port, hold slack, cells in the chain, then the cells' delays
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                sys.exit(f"{path}: unparsed line '{line.rstrip()}'")
            cells[fields[0]] = int(fields[2])
    return cells


def write_table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(cells):
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="the earlier build's ECO session table at FF")
    parser.add_argument("--hold", nargs="+", required=True, help="input_hold_setup.tcl tables at the fast corner")
    parser.add_argument("--setup", nargs="+", required=True, help="input_hold_setup.tcl tables at the slow corner")
    parser.add_argument("--window", type=float, default=1.0,
                        help="the old trim tried a cell when the hold without it was predicted at -window or better")
    options = parser.parse_args()

    # Join the tables by port
    before = read_before(options.before)
    fast = {port: row for path in options.hold for port, row in read_table(path).items()}
    slow = {port: row for path in options.setup for port, row in read_table(path).items()}
    missing = sorted(set(fast) ^ set(slow))
    if missing:
        sys.exit(f"inputs timed at one corner only: {' '.join(missing)}")
    unknown = sorted(set(fast) - set(before))
    if unknown:
        sys.exit(f"inputs missing from {options.before}: {' '.join(unknown)}")

    # Keep the inputs whose smallest cell the old trim would have tried
    rows = []
    for port, row in fast.items():
        if row["smallest_cell_ps"] == "-":
            continue
        hold = float(row["hold_ps"])
        without = hold - float(row["smallest_cell_ps"])
        if without >= -options.window:
            rows.append((without, port, row["mode"], before[port], int(row["cells"]), hold,
                         float(row["smallest_cell_ps"]), float(slow[port]["setup_ps"])))
    rows.sort(reverse=True)

    # Write the table
    write_table(("port", "mode", "cells, release 1.5", "cells", "hold, FF (ps)", "smallest cell (ps)",
                 "without it (ps)", "setup, SS (ps)"),
                [(port, mode, str(was), str(now), f"{hold:+.2f}", f"{cell:.2f}", f"{without:+.2f}", f"{setup:+.2f}")
                 for without, port, mode, was, now, hold, cell, setup in rows])
    total_before = sum(before[port] for port in fast)
    total_now = sum(int(row["cells"]) for row in fast.values())
    print(f"\n{len(rows)} inputs listed; {total_now} hold cells behind {len(fast)} timed inputs, "
          f"against {total_before} in the earlier build.", file=sys.stderr)


if __name__ == "__main__":
    main()
