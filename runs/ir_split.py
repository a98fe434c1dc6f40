#!/usr/bin/env python3
# Split of the static drop at the worst cells
#
# Reads the sign-off's ir/NET.voltage.csv, ir/NET.current.csv and power/instances.tsv from one run
# folder and, for the worst cells, follows the supply from the cell along its rail to the nearest M7
# strap, up that strap to the M8 strap that feeds it, and along the M8 strap to the nearest M8 to M9
# via. The drop in each metal is the sum of current times resistance over the segments of that path,
# with the sign-off's sheet resistances and the grid's strap widths. The rails' share is read from the
# cell voltages themselves, and what is left of the drop at the foot of the M7 strap is the via stack's.
# The sources are the M9 straps, so M9 itself carries no drop here.
#
# A ground net's rise is reported as a drop.
#
# Usage: ir_split.py RUN_FOLDER [NET] [COUNT]

import csv
import math
import sys
from collections import defaultdict

SHEET_OHMS = {"M7": 0.401, "M8": 0.401}
WIDTH_UM = {"M7": 0.544, "M8": 1.6}
SUPPLY_V = 0.70


def load_voltages(path):
    cells = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            cells.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                          float(row["Voltage"])))
    if not cells:
        raise SystemExit(f"ir split: no cells in {path}")
    return cells


def load_segments(path):
    segments = defaultdict(list)
    vias = defaultdict(list)
    count = 0
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 7:
            raise SystemExit(f"ir split: unexpected header in {path}: {header}")
        for layer0, x0, y0, layer1, x1, y1, current in reader:
            count += 1
            x0, y0, x1, y1, current = float(x0), float(y0), float(x1), float(y1), abs(float(current))
            if layer0 == layer1:
                segments[layer0].append((x0, y0, x1, y1, current))
            else:
                vias[(layer0, layer1)].append((x0, y0, current))
    print(f"ir split: read {count} resistors")
    return segments, vias


def load_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = float(row["total_w"])
    if not power:
        raise SystemExit(f"ir split: no instance power in {path}")
    return power


def bands(values, gap=1.0):
    """Group node coordinates into straps: a strap is meshed as several lanes within its width."""
    groups = []
    for value in sorted(set(values)):
        if groups and value - groups[-1][-1] <= gap:
            groups[-1].append(value)
        else:
            groups.append([value])
    return [(group[0], group[-1]) for group in groups]


def band_of(value, straps):
    return min(straps, key=lambda band: 0 if band[0] <= value <= band[1] else min(abs(value - band[0]),
                                                                                  abs(value - band[1])))


def path_drop(layer, segments, band, lo, hi, vertical, step=0.25):
    """Integrate the strap's current times its resistance per length from lo to hi."""
    lanes = []
    for x0, y0, x1, y1, current in segments:
        across0, across1, along0, along1 = (x0, x1, y0, y1) if vertical else (y0, y1, x0, x1)
        if across0 != across1 or not band[0] - 1e-3 <= across0 <= band[1] + 1e-3:
            continue
        lanes.append((min(along0, along1), max(along0, along1), current))
    if not lanes:
        return 0.0, 0
    drop = 0.0
    position = lo + step / 2
    while position < hi:
        flowing = sum(current for start, end, current in lanes if start <= position < end)
        drop += flowing * SHEET_OHMS[layer] * step / WIDTH_UM[layer]
        position += step
    return drop, len(lanes)


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: ir_split.py RUN_FOLDER [NET] [COUNT]")
    folder = sys.argv[1]
    net = sys.argv[2] if len(sys.argv) > 2 else "VDD"
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 3
    ground = net.upper().endswith("SS")
    cells = load_voltages(f"{folder}/ir/{net}.voltage.csv")
    if ground:
        # Measure a ground net's rise as the drop of a supply at the same level
        cells = [(name, x, y, SUPPLY_V - volts) for name, x, y, volts in cells]
    segments, vias = load_segments(f"{folder}/ir/{net}.current.csv")
    power = load_power(f"{folder}/power/instances.tsv")

    # Find the straps and the feeds
    m7_straps = bands([x0 for x0, y0, x1, y1, i in segments["M7"]] + [x1 for x0, y0, x1, y1, i in segments["M7"]])
    m8_straps = bands([y0 for x0, y0, x1, y1, i in segments["M8"]] + [y1 for x0, y0, x1, y1, i in segments["M8"]])
    m9_feeds = sorted({(x, y) for x, y, i in vias[("M8", "M9")]})
    if not m7_straps or not m8_straps or not m9_feeds:
        raise SystemExit("ir split: no M7 or M8 strap or no M8 to M9 via found")
    print(f"ir split: {len(m7_straps)} M7 straps, {len(m8_straps)} M8 straps, {len(m9_feeds)} M8 to M9 vias")

    # Take the worst cells, one per 5 um
    cells.sort(key=lambda cell: cell[3])
    worst = []
    for cell in cells:
        if cell[0].startswith(("FILLER", "TAP", "PHY_")) or "u_sram" in cell[0] or "u_tile" in cell[0]:
            continue
        if all(math.hypot(cell[1] - other[1], cell[2] - other[2]) > 5.0 for other in worst):
            worst.append(cell)
        if len(worst) == count:
            break

    rows = defaultdict(list)
    for name, x, y, volts in cells:
        rows[round(y, 3)].append((x, volts))
    print("cell | drop mV | rails | via stack | M7 | M8 | M9 | current within 10 um (mA)")
    for name, x, y, volts in worst:
        drop = SUPPLY_V - volts
        m7_band = band_of(x, m7_straps)
        strap_x = (m7_band[0] + m7_band[1]) / 2
        row = rows[round(y, 3)]
        foot_v = max((v for rx, v in row if m7_band[0] - 0.6 <= rx <= m7_band[1] + 0.6), default=None)
        if foot_v is None:
            raise SystemExit(f"ir split: no cell on the row of {name} under the M7 strap at x = {strap_x}")
        rails = foot_v - volts

        # Nearest M8 strap crossing this M7 strap, and nearest M9 feed along that M8 strap
        crossings = sorted({y0 for x0, y0, i in vias[("M7", "M8")] if m7_band[0] - 1e-3 <= x0 <= m7_band[1] + 1e-3})
        if not crossings:
            raise SystemExit(f"ir split: the M7 strap at x = {strap_x} has no via to M8")
        strap_y = min(crossings, key=lambda value: abs(value - y))
        m8_band = band_of(strap_y, m8_straps)
        m8_strap = (m8_band[0] + m8_band[1]) / 2
        feeds = [fx for fx, fy in m9_feeds if m8_band[0] - 1e-3 <= fy <= m8_band[1] + 1e-3]
        if not feeds:
            raise SystemExit(f"ir split: the M8 strap at y = {m8_strap} has no via to M9")
        feed_x = min(feeds, key=lambda value: abs(value - strap_x))
        m7_drop, m7_used = path_drop("M7", segments["M7"], m7_band, min(y, strap_y), max(y, strap_y), True)
        m8_drop, m8_used = path_drop("M8", segments["M8"], m8_band, min(strap_x, feed_x), max(strap_x, feed_x),
                                     False)
        via_drop = drop - rails - m7_drop - m8_drop
        local = sum(power.get(other[0].replace("\\", ""), 0.0) for other in cells
                    if math.hypot(other[1] - x, other[2] - y) <= 10.0) / SUPPLY_V
        print(f"{name} ({x:.3f}, {y:.3f}) | {1000 * drop:.2f} | {1000 * rails:.2f} | {1000 * via_drop:.2f} | "
              f"{1000 * m7_drop:.2f} ({m7_used} segments, x = {strap_x:.3f}) | "
              f"{1000 * m8_drop:.2f} ({m8_used} segments, y = {m8_strap:.3f}, fed at x = {feed_x:.3f}) | 0 | "
              f"{1000 * local:.3f}")


main()
