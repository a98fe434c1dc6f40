#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from verdict import report_verdict

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def physical_only_cells(lef_paths):
    # Find the cells that have supply pins alone, such as taps, fillers and decaps
    signal_pins = {}
    macro = pin = None
    for path in lef_paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                signal_pins[macro] = 0
            elif words[0] == "PIN" and macro:
                pin = words[1]
                signal_pins[macro] += 1
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                signal_pins[macro] -= 1
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not signal_pins:
        raise ValueError("no cell in the LEF files")
    return {name for name, count in signal_pins.items() if count <= 0}


def read_netlist(path, top):
    # Count the instances of each cell in the top module of a flat netlist
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", pathlib.Path(path).read_text(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S)
    bodies = {name: body for name, body in modules}
    if top not in bodies:
        raise ValueError(f"{path} has no module {top}")
    counts = collections.Counter()
    header, _, body = bodies[top].partition(");")
    for statement in re.split(r";(?=\s)", body):
        statement = " ".join(statement.split())
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise ValueError(f"{path}: unparsed statement '{statement[:80]}'")
        counts[found.group(1)] += 1
    return counts


def classify(counts, physical, path, allowed_macros):
    # Split the instances into flavours, physical-only cells and macros
    share = collections.Counter()
    for cell, count in counts.items():
        if cell in physical:
            share["physical"] += count
        elif STANDARD_CELL.match(cell):
            share[FLAVOURS[STANDARD_CELL.match(cell).group(1)]] += count
        elif cell in allowed_macros:
            share["macro " + cell] += count
        else:
            raise ValueError(f"{path}: cell {cell} is neither a standard cell nor a known macro")
    share["cells"] = share["SLVT"] + share["LVT"] + share["RVT"]
    return share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="standard cell LEF files")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    lines = []
    faults = []

    # Read the cell views and both netlists
    try:
        print(f"check-slvt: reading {len(options.lef)} LEF files")
        physical = physical_only_cells(options.lef)
        print(f"check-slvt: reading {options.tile}")
        tile = classify(read_netlist(options.tile, "cse_tile"), physical, options.tile, set())
        print(f"check-slvt: reading {options.top}")
        top = classify(read_netlist(options.top, "cse_top"), physical, options.top, {"cse_tile", "fakeregfile_128x64"})
    except (OSError, ValueError) as error:
        print(f"fault: {error}")
        print("check-slvt: FAIL")
        return 1

    # Count the flat design, every tile copy and the top's own cells
    copies = top["macro cse_tile"]
    if copies == 0:
        faults.append(f"{options.top} has no instance of cse_tile")
    flat = collections.Counter()
    for key in ("SLVT", "LVT", "RVT", "cells", "physical"):
        flat[key] = copies * tile[key] + top[key]

    # Tabulate the shares
    lines.append(f"Tile netlist: {options.tile}")
    lines.append(f"Top netlist:  {options.top} ({copies} tile copies, "
                 f"{top['macro fakeregfile_128x64']} SRAM macros)")
    lines.append("Physical-only cells (taps, fillers, decaps) and macros are left out of the counts.")
    lines.append("")
    lines.append(f"  {'level':22s} {'cells':>8s} {'SLVT':>8s} {'LVT':>8s} {'RVT':>8s} {'SLVT %':>7s} "
                 f"{'left out':>9s}")
    for name, counts in (("tile, one copy", tile), ("top, own cells", top), (f"flat, {copies} tiles and top", flat)):
        if counts["cells"] == 0:
            faults.append(f"{name}: no standard cells")
            continue
        percent = 100.0 * counts["SLVT"] / counts["cells"]
        lines.append(f"  {name:22s} {counts['cells']:8d} {counts['SLVT']:8d} {counts['LVT']:8d} {counts['RVT']:8d} "
                     f"{percent:7.2f} {counts['physical']:9d}")
        if percent > options.limit:
            faults.append(f"{name}: SLVT share {percent:.2f}% above {options.limit:g}%")

    lines.append("")
    return report_verdict("check-slvt", lines, faults, options.report)


if __name__ == "__main__":
    sys.exit(main())
