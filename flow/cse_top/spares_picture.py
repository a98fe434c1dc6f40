#!/usr/bin/env python3
"""Spare clusters over the routed top's picture"""

import re
import sys
from collections import defaultdict

import klayout.lay as lay

MARK = 0xFFFFFF00
EDGE = 0xFF000000


def main(def_path, picture_in, picture_out):
    # Read the die and the spare cells from the DEF
    units = None
    die = None
    clusters = defaultdict(list)
    in_components = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[2] / units, numbers[3] / units
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (spare_(tile\d+_tie\d|[^_\s]+)_\S*)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    clusters[match.group(2)].append((int(match.group(3)) / units, int(match.group(4)) / units))
    if units is None or die is None or not clusters:
        sys.exit(f"spares picture: no die or no spare cells in {def_path}")

    # Mark each cluster's centre on the picture
    picture = lay.PixelBuffer.read_png(picture_in)
    scale = picture.width() / die[0]
    size = 6
    for cells in clusters.values():
        x = sum(c[0] for c in cells) / len(cells)
        y = sum(c[1] for c in cells) / len(cells)
        px = int(x * scale)
        py = int(picture.height() - 1 - y * scale)
        for dy in range(-size - 1, size + 2):
            for dx in range(-size - 1, size + 2):
                qx, qy = px + dx, py + dy
                if 0 <= qx < picture.width() and 0 <= qy < picture.height():
                    edge = max(abs(dx), abs(dy)) > size
                    picture.set_pixel(qx, qy, EDGE if edge else MARK)
    picture.write_png(picture_out)
    print(f"spares picture: {len(clusters)} groups of spare cells marked on {picture_out}")


if __name__ == "__main__":
    main(*sys.argv[1:4])
