#!/usr/bin/env python3
"""Monitor keep-out in the top's abstract"""

import argparse
import re
import sys

OPEN_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
FOOTPRINT = "OVERLAP"
# Placed frame from the macro frame, for a macro W by H placed with its lower left corner at the origin
TO_PLACED = {
    "R0": lambda x, y, w, h: (x, y),
    "MY": lambda x, y, w, h: (w - x, y),
    "MX": lambda x, y, w, h: (x, h - y),
    "R180": lambda x, y, w, h: (w - x, h - y),
}
# The monitor's wires leave across the outline, so the opening must run this far past an edge that it meets.
EDGE_REACH_UM = 1.0


class CheckError(Exception):
    pass


# Notes

def rst_sections(path):
    # Map each heading of an RST file to the lines below it, up to the next heading
    lines = open(path).read().split("\n")
    sections = {}
    title = None
    for index, line in enumerate(lines):
        following = lines[index + 1] if index + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"([=~\-^])\1+", following.strip()) and len(following.strip()) >= len(line.strip()):
            title = line.strip()
            sections[title] = []
        elif title is not None:
            sections[title].append(line)
    return sections


def orientation_table(lines, path, title):
    # Rows of the list-table under TITLE whose header starts with "orientation", each a list of its cells
    tables = []
    for line in lines:
        row = re.match(r"^\s*\* - (.*)$", line)
        cell = re.match(r"^\s+- (.*)$", line)
        if line.strip().startswith(".. list-table::"):
            tables.append([])
        elif row and tables:
            tables[-1].append([row.group(1).strip()])
        elif cell and tables and tables[-1]:
            tables[-1][-1].append(cell.group(1).strip())
    found = [table for table in tables if table and table[0][0] == "orientation"]
    if len(found) != 1:
        raise CheckError(f"{path}: {len(found)} orientation tables under {title}, expected 1")
    return found[0][1:]


def read_notes(path, units):
    sections = rst_sections(path)
    for title in ("Placement in the node", "Keep-out"):
        if title not in sections:
            raise CheckError(f"{path} has no section {title}")
    allowed = [row[0] for row in orientation_table(sections["Placement in the node"], path, "Placement in the node")]
    if not allowed:
        raise CheckError(f"{path}: no orientation listed under Placement in the node")
    squares = {}
    for row in orientation_table(sections["Keep-out"], path, "Keep-out"):
        if row[0] not in TO_PLACED:
            raise CheckError(f"{path}: keep-out row for orientation {row[0]}, which this check cannot place")
        try:
            x1, y1 = (float(value) for value in row[1].split(","))
            x2, y2 = (float(value) for value in row[2].split(","))
        except (IndexError, ValueError):
            raise CheckError(f"{path}: cannot read the keep-out corners of {row[0]}: {row[1:3]}")
        squares[row[0]] = tuple(round(value * units) for value in (x1, y1, x2, y2))
    missing = [orientation for orientation in allowed if orientation not in squares]
    if missing:
        raise CheckError(f"{path}: the keep-out table gives no place for {', '.join(missing)}")
    return allowed, squares


# LEF

def lef_tokens(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def statement(tokens, index):
    # Words of the statement that starts at INDEX, and the index after its semicolon
    end = index
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        raise CheckError(f"statement {' '.join(tokens[index:index + 4])} has no semicolon")
    return tokens[index:end], end + 1


def polygon_rects(points):
    # Split a rectilinear polygon into rectangles over the grid of its own vertices
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 != x2 and y1 != y2:
            raise CheckError(f"polygon edge ({x1}, {y1}) to ({x2}, {y2}) is not rectilinear")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    rects = []
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            cx, cy = (xa + xb) / 2, (ya + yb) / 2
            inside = False
            for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
                if (y1 > cy) != (y2 > cy) and cx < x1 + (cy - y1) * (x2 - x1) / (y2 - y1):
                    inside = not inside
            if inside:
                rects.append((xa, ya, xb, yb))
    return rects


def shape(words, units):
    # Rectangles of a RECT or POLYGON statement, in database units
    keyword, values = words[0], words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if values[:1] == ["ITERATE"]:
        raise CheckError(f"{keyword} ITERATE is not read")
    try:
        numbers = [round(float(value) * units) for value in values]
    except ValueError:
        raise CheckError(f"cannot read {' '.join(words)}")
    if keyword == "RECT":
        if len(numbers) != 4:
            raise CheckError(f"cannot read {' '.join(words)}")
        x1, y1, x2, y2 = numbers
        return [(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]
    if len(numbers) < 8 or len(numbers) % 2:
        raise CheckError(f"cannot read {' '.join(words)}")
    return polygon_rects(list(zip(numbers[0::2], numbers[1::2])))


def read_lef(path, macro):
    tokens = lef_tokens(path)
    units = 1000
    for index, token in enumerate(tokens[:-2]):
        if token == "DATABASE" and tokens[index + 1] == "MICRONS":
            units = int(tokens[index + 2])
    try:
        index = next(i for i in range(len(tokens) - 1) if tokens[i] == "MACRO" and tokens[i + 1] == macro) + 2
    except StopIteration:
        raise CheckError(f"{path} has no MACRO {macro}")
    size = None
    origin = (0, 0)
    obstructions = {}
    pins = {}
    block = None
    layer = None
    while True:
        if index >= len(tokens):
            raise CheckError(f"{path}: MACRO {macro} has no END")
        token = tokens[index]
        if block is None and token == "END" and tokens[index + 1] == macro:
            break
        if token == "PIN" and block is None:
            block, index = "pin", index + 2
        elif token == "PORT" and block == "pin":
            block, index, layer = "port", index + 1, None
        elif token == "OBS" and block is None:
            block, index, layer = "obs", index + 1, None
        elif token == "END" and block == "port":
            block, index = "pin", index + 1
        elif token == "END" and block == "pin":
            block, index = None, index + 2
        elif token == "END" and block == "obs":
            block, index = None, index + 1
        else:
            words, index = statement(tokens, index)
            keyword = words[0]
            if block is None and keyword == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif block is None and keyword == "ORIGIN":
                origin = (round(float(words[1]) * units), round(float(words[2]) * units))
            elif block in ("port", "obs") and keyword == "LAYER":
                layer = words[1]
            elif block in ("port", "obs") and keyword in ("RECT", "POLYGON"):
                if layer is None:
                    raise CheckError(f"{path}: {keyword} before any LAYER")
                target = obstructions if block == "obs" else pins
                target.setdefault(layer, []).extend(shape(words, units))
            elif block in ("port", "obs") and keyword in ("VIA", "WIDTH", "PATH"):
                raise CheckError(f"{path}: {keyword} in {block.upper()} is not read")
    if size is None:
        raise CheckError(f"{path}: MACRO {macro} has no SIZE")
    ox, oy = origin
    for shapes in (obstructions, pins):
        for name in shapes:
            shapes[name] = [(x1 + ox, y1 + oy, x2 + ox, y2 + oy) for x1, y1, x2, y2 in shapes[name]]
    return units, size, obstructions, pins


# Geometry

def place(rect, orientation, width, height):
    x1, y1, x2, y2 = rect
    ax, ay = TO_PLACED[orientation](x1, y1, width, height)
    bx, by = TO_PLACED[orientation](x2, y2, width, height)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def clip(rects, region):
    rx1, ry1, rx2, ry2 = region
    clipped = []
    for x1, y1, x2, y2 in rects:
        box = (max(x1, rx1), max(y1, ry1), min(x2, rx2), min(y2, ry2))
        if box[0] < box[2] and box[1] < box[3]:
            clipped.append(box)
    return clipped


def union_area(rects):
    xs = sorted({x for x1, _, x2, _ in rects for x in (x1, x2)})
    area = 0
    for xa, xb in zip(xs, xs[1:]):
        spans = sorted((y1, y2) for x1, y1, x2, y2 in rects if x1 <= xa and x2 >= xb)
        covered = 0
        top = None
        for y1, y2 in spans:
            if top is None or y1 > top:
                covered += y2 - y1
                top = y2
            elif y2 > top:
                covered += y2 - top
                top = y2
        area += covered * (xb - xa)
    return area


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--notes", required=True)
    parser.add_argument("--macro", default="cse_top")
    options = parser.parse_args()

    passed = 0
    failed = 0

    def judge(name, ok, detail):
        nonlocal passed, failed
        print(f"check: {'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            passed += 1
        else:
            failed += 1

    try:
        print(f"top-abstract: reading {options.lef}")
        units, (width, height), obstructions, pins = read_lef(options.lef, options.macro)
        print(f"top-abstract: reading the keep-out of {options.notes}")
        orientations, squares = read_notes(options.notes, units)
    except (CheckError, OSError) as error:
        print(f"check: FAIL top-abstract cannot run: {error}")
        return 2

    um = lambda value: value / units
    um2 = lambda value: value / (units * units)
    box_text = lambda box: " ".join(f"{um(value):.3f}" for value in box)
    outline = (0, 0, width, height)
    print(f"top-abstract: {options.macro} {um(width):.3f} x {um(height):.3f} um, obstructions on "
          f"{' '.join(obstructions) or 'no layer'}, orientations {' '.join(orientations)}")
    for name in OPEN_LAYERS:
        if name not in obstructions:
            judge(f"obstruction {name}", False, f"the abstract has no obstruction on {name}")

    reach = round(EDGE_REACH_UM * units)
    for orientation in orientations:
        square = squares[orientation]
        placed = {name: [place(rect, orientation, width, height) for rect in rects] for name, rects in obstructions.items()}
        placed_pins = {name: [place(rect, orientation, width, height) for rect in rects] for name, rects in pins.items()}
        inner = clip([square], outline)
        if not inner or inner[0] != square:
            judge(f"{orientation} place", False, f"the keep-out {box_text(square)} of the notes is not inside the outline")
            continue

        # Free region: the square, run on past the outline where it meets an edge
        x1, y1, x2, y2 = square
        free = (x1 - reach if x1 == 0 else x1, y1 - reach if y1 == 0 else y1,
                x2 + reach if x2 == width else x2, y2 + reach if y2 == height else y2)
        blocked = {}
        for name in OPEN_LAYERS:
            shapes = placed.get(name, []) + placed_pins.get(name, [])
            inside = union_area(clip(shapes, square))
            beyond = union_area(clip(shapes, free)) - inside
            if inside or beyond:
                first = next(rect for rect in shapes if clip([rect], free))
                text = f"{um2(inside):.3f} um2 inside and {um2(beyond):.3f} um2 past the edge, such as {box_text(first)}"
                blocked.setdefault(text, []).append(name)
        blocked = [f"{' '.join(names)}: {text}" for text, names in blocked.items()]
        judge(f"{orientation} open", not blocked,
              f"keep-out {box_text(square)} and its edge blocked: {'; '.join(blocked)}" if blocked else
              f"keep-out {box_text(square)} free of {OPEN_LAYERS[0]} to {OPEN_LAYERS[-1]} up to {EDGE_REACH_UM:.1f} um past the edge")

        # Rest of the outline, obstructed on every open layer
        rest_area = area(outline) - area(square)
        open_rest = {}
        for name in OPEN_LAYERS:
            rects = placed.get(name, [])
            covered = union_area(clip(rects, outline)) - union_area(clip(rects, square))
            if covered < rest_area:
                open_rest.setdefault(f"{um2(rest_area - covered):.3f} um2", []).append(name)
        open_rest = [f"{' '.join(names)}: {text}" for text, names in open_rest.items()]
        judge(f"{orientation} obstructed", not open_rest,
              f"open outside the keep-out: {'; '.join(open_rest)}" if open_rest else
              f"the rest of the outline obstructed on {OPEN_LAYERS[0]} to {OPEN_LAYERS[-1]}")

        # Footprint with its notch
        footprint = placed.get(FOOTPRINT, [])
        if not footprint:
            judge(f"{orientation} notch", False, f"no {FOOTPRINT} outline in the abstract, so the placer takes the whole outline")
            continue
        in_notch = union_area(clip(footprint, square))
        covered = union_area(clip(footprint, outline)) - in_notch
        beyond = union_area(footprint) - union_area(clip(footprint, outline))
        faults = []
        if in_notch:
            faults.append(f"{um2(in_notch):.3f} um2 of the keep-out inside the {FOOTPRINT} outline")
        if covered < rest_area:
            faults.append(f"{um2(rest_area - covered):.3f} um2 of the rest of the outline outside it")
        if beyond:
            faults.append(f"{um2(beyond):.3f} um2 of it beyond the outline")
        judge(f"{orientation} notch", not faults, "; ".join(faults) if faults else
              f"the {FOOTPRINT} outline is the outline less the keep-out")

    print(f"check: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
