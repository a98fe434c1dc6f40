#!/usr/bin/env python3
"""Inputs whose setup or hold cells the ECO stage's trim changed"""

import argparse
import csv
import os
import re
import sys


def read_tables(folder):
    """Each input's hold at FF and setup at SS, in the mode that times it"""
    figures = {}
    for mode in ("func", "shift"):
        for corner, column in (("fast", "hold_ps"), ("slow", "setup_ps")):
            path = os.path.join(folder, f"{mode}.{corner}.tsv")
            with open(path) as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    value = row[column if corner == "fast" else "setup_ps"]
                    if value == "-":
                        continue
                    key = "hold" if corner == "fast" else "setup"
                    figures.setdefault(row["port"], {})[key] = float(value)
                    figures[row["port"]]["mode"] = mode
    if not figures:
        sys.exit(f"input_trim_setup: no inputs in {folder}")
    return figures


def read_cells(trim, probe):
    """Cells that stayed off, with the inputs behind them"""
    cells = {}
    with open(trim) as handle:
        for line in list(handle)[1:]:
            match = re.match(r"^(\S+)\s+(remove|swap)\s+(-?[0-9.]+)\s+(.+)$", line.strip())
            if not match:
                sys.exit(f"input_trim_setup: unparsed line in {trim}: {line.strip()}")
            cells[match.group(1)] = (match.group(2), match.group(4).replace("{", "").replace("}", "").split())
    with open(probe) as handle:
        for line in list(handle)[1:]:
            match = re.match(r"^(\S+)\s+(\S+)\s+(remove|swap)\s+(\S+)\s+(\S+)\s+(\S+)\s+(off|back after round \d+)\s+(.+)$",
                             line.strip())
            if not match:
                sys.exit(f"input_trim_setup: unparsed line in {probe}: {line.strip()}")
            if match.group(7) == "off":
                cells[match.group(1)] = (match.group(3), match.group(8).replace("{", "").replace("}", "").split())
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="tables of runs/input_hold_setup.tcl before the trim")
    parser.add_argument("--after", required=True, help="the same tables after it")
    parser.add_argument("--trim", required=True, help="the ECO stage's first-round report")
    parser.add_argument("--probe", required=True, help="the ECO stage's second-round report")
    parser.add_argument("--least", type=float, default=0.05, help="smallest setup change listed, in ps")
    options = parser.parse_args()

    before = read_tables(options.before)
    after = read_tables(options.after)
    cells = read_cells(options.trim, options.probe)
    by_port = {}
    for cell, (action, ports) in sorted(cells.items()):
        for port in ports:
            by_port.setdefault(port, []).append(cell + (" (buffer)" if action == "swap" else ""))

    rows = []
    for port in sorted(after, key=lambda name: (re.sub(r"\[\d+\]", "", name), int((re.findall(r"\d+", name) or [0])[-1]))):
        old, new = before.get(port), after[port]
        if old is None or "setup" not in new or "setup" not in old:
            continue
        change = new["setup"] - old["setup"]
        if abs(change) < options.least and port not in by_port:
            continue
        rows.append((port, new["mode"], f"{old['hold']:+.2f}", f"{new['hold']:+.2f}", f"{old['setup']:+.2f}",
                     f"{new['setup']:+.2f}", f"{change:+.2f}", len(by_port.get(port, [])),
                     " ".join(by_port.get(port, [])) or "-"))

    header = ("port", "mode", "hold FF before", "hold FF after", "setup SS before", "setup SS after", "change",
              "cells off", "cells")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(item).ljust(width) for item, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(item).ljust(width) for item, width in zip(row, widths)))
    print(rule)
    print(f"input_trim_setup: {len(rows)} inputs listed, {len(cells)} cells off", file=sys.stderr)


if __name__ == "__main__":
    main()
