#!/usr/bin/env python3
"""Picture of the changed area"""

import sys

import klayout.lay as lay

PIXELS_PER_UM = 50
COLOURS = {
    "cell": 0xFFD8D8D8,
    "spare": 0xFFB0C4DE,
    "used_spare": 0xFFFFA500,
    "edited": 0xFF87CEEB,
    "M1": 0xFF1E40FF,
    "M2": 0xFFE02020,
    "M3": 0xFF10A010,
    "M4": 0xFF9030C0,
    "M5": 0xFF806000,
    "M6": 0xFF008080,
    "M7": 0xFF404040,
    "via": 0xFF000000,
}
OUTLINE = 0xFF808080
FILLED = {"used_spare", "edited"}


def main(shapes_path, picture_path):
    # Read the area and the shapes
    rows = [line.rstrip("\n").split("\t") for line in open(shapes_path) if line.strip()]
    if not rows or rows[0][0] != "area":
        sys.exit(f"change picture: no area in {shapes_path}")
    x1, y1, x2, y2, dbu = (int(value) for value in rows[0][1:6])
    scale = PIXELS_PER_UM / dbu
    width = int((x2 - x1) * scale) + 1
    height = int((y2 - y1) * scale) + 1
    picture = lay.PixelBuffer(width, height)
    picture.fill(0xFFFFFFFF)

    def box(left, bottom, right, top, colour, filled):
        px1 = max(0, int((left - x1) * scale))
        px2 = min(width - 1, int((right - x1) * scale))
        py1 = max(0, int((y2 - top) * scale))
        py2 = min(height - 1, int((y2 - bottom) * scale))
        for py in range(py1, py2 + 1):
            for px in range(px1, px2 + 1):
                if filled or py in (py1, py2) or px in (px1, px2):
                    picture.set_pixel(px, py, colour)

    # Draw the cells, then the wires by layer, then the vias
    order = ["cell", "spare", "edited", "used_spare", "M1", "M2", "M3", "M4", "M5", "M6", "M7", "via"]
    counts = {}
    for kind in order:
        for row in rows[1:]:
            if row[0] != kind:
                continue
            left, bottom, right, top = (int(value) for value in row[1:5])
            counts[kind] = counts.get(kind, 0) + 1
            if kind == "via":
                half = 0.015 * dbu
                box(left - half, bottom - half, right + half, top + half, COLOURS[kind], True)
            elif kind in ("cell", "spare"):
                box(left, bottom, right, top, OUTLINE if kind == "cell" else COLOURS[kind], kind == "spare")
            else:
                box(left, bottom, right, top, COLOURS[kind], True)
    unknown = {row[0] for row in rows[1:]} - set(order)
    if unknown:
        sys.exit(f"change picture: unknown shapes {sorted(unknown)} in {shapes_path}")
    picture.write_png(picture_path)
    print(f"change picture: {width} x {height} pixels, " + ", ".join(f"{counts[k]} {k}" for k in order if k in counts))


if __name__ == "__main__":
    main(*sys.argv[1:3])
