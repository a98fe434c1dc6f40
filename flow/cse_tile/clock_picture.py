#!/usr/bin/env python3
"""Tile clock tree picture"""

import re
import sys

import klayout.lay as lay

WIDTH = 1600
BORDER = 16
PORT = "core_clk"
SPARE_NET = "core_clk_spares"
SPARE_CHAIN = re.compile(r"clock_(chain|root)_spares")
OUTPUTS = ("Y", "GCLK")

WHITE = 0xFFFFFF
OUTLINE = 0x606060
SINK_LINE = 0xC4D2E6
LEAF_LINE = 0x7F9FD0
TRUNK_LINE = 0x1F4FB0
BUFFER = 0x1F4FB0
GATE = 0x108040
SPARE_LINE = 0xF07000
SPARE_BUFFER = 0xF07000
SPARE_FLOP = 0xD00000
EDGE = 0x000000
PORT_MARK = 0x000000


def read_sizes(lef_paths):
    # Read the cell sizes from the cell LEFs
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(def_path):
    units = die = port = None
    cells = {}
    pins = {}
    section = None
    pin_name = None
    statement = ""
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(n) for n in re.findall(r"-?\d+", line)]
            elif re.match(r"(COMPONENTS|PINS|NETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                if section == "NETS":
                    break
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "PINS":
                if line.lstrip().startswith("- "):
                    pin_name = line.split()[1]
                match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if pin_name == PORT and match:
                    port = (int(match.group(2)), int(match.group(3)))
            elif section == "NETS":
                # Keep only the connections, which end at the first option or at the semicolon
                if line.startswith("    - "):
                    statement = line
                elif statement:
                    statement += line
                else:
                    continue
                head = re.split(r"\s\+\s|;", statement)
                if len(head) > 1:
                    name = statement.split()[1]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                        pins.setdefault(name, []).append((inst, pin))
                    statement = ""
    if units is None or die is None or port is None or PORT not in pins:
        sys.exit(f"clock picture: no units, outline, {PORT} port or {PORT} net in {def_path}")
    return units, die, port, cells, pins


def trace(pins):
    # Walk the tree from the port, and list each driver's loads
    output_net = {}
    for net, terms in pins.items():
        for inst, pin in terms:
            if pin in OUTPUTS:
                output_net[inst] = net
    loads = {}
    nets = {PORT: PORT}
    queue = [PORT]
    while queue:
        driver = queue.pop(0)
        loads[driver] = []
        for inst, pin in pins[nets[driver]]:
            if inst == "PIN" or pin in OUTPUTS:
                continue
            loads[driver].append(inst)
            if inst in output_net and inst not in nets:
                nets[inst] = output_net[inst]
                queue.append(inst)
    return loads, nets


def main(def_path, picture_path, *lef_paths):
    sizes = read_sizes(lef_paths)
    units, die, port, cells, pins = read_def(def_path)
    loads, nets = trace(pins)
    if SPARE_NET not in nets.values():
        sys.exit(f"clock picture: {SPARE_NET} is not reached from the {PORT} port")

    # Mark the spares' branch, from the chain down to the spare flops
    spare_cells = {inst for inst in nets if SPARE_CHAIN.match(inst)}
    queue = list(spare_cells)
    while queue:
        for load in loads.get(queue.pop(), []):
            if load not in spare_cells:
                spare_cells.add(load)
                queue.append(load)
    spare_flops = {inst for inst in spare_cells if inst not in nets}
    strays = sorted(inst for inst in spare_flops if not inst.startswith("spare_"))
    if strays:
        sys.exit(f"clock picture: the spares' branch clocks {len(strays)} other cells, such as {strays[0]}")

    # Fit the outline to the picture width
    scale = (WIDTH - 2 * BORDER) / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 2 * BORDER
    pixels = [WHITE] * (WIDTH * height)

    def point(x, y):
        return int(BORDER + (x - die[0]) * scale), int(height - 1 - BORDER - (y - die[1]) * scale)

    def centre(inst):
        if inst == PORT:
            return point(*port)
        master, x, y = cells[inst]
        if master not in sizes:
            sys.exit(f"clock picture: no size for {master} in the cell LEFs")
        width, tall = sizes[master]
        return point(x + width * units / 2, y + tall * units / 2)

    def square(px, py, half, colour, edge=None):
        for dy in range(-half, half + 1):
            for dx in range(-half, half + 1):
                qx, qy = px + dx, py + dy
                if 0 <= qx < WIDTH and 0 <= qy < height:
                    on_edge = edge is not None and max(abs(dx), abs(dy)) == half
                    pixels[qy * WIDTH + qx] = edge if on_edge else colour

    def disc(px, py, radius, colour, edge):
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                distance = dx * dx + dy * dy
                qx, qy = px + dx, py + dy
                if distance <= radius * radius + radius and 0 <= qx < WIDTH and 0 <= qy < height:
                    inner = radius - 1
                    pixels[qy * WIDTH + qx] = colour if distance <= inner * inner + inner else edge

    def line(start, end, colour, thickness):
        (x0, y0), (x1, y1) = start, end
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        low = -(thickness // 2)
        for step in range(steps + 1):
            x = round(x0 + (x1 - x0) * step / steps)
            y = round(y0 + (y1 - y0) * step / steps)
            for dy in range(low, low + thickness):
                for dx in range(low, low + thickness):
                    if 0 <= x + dx < WIDTH and 0 <= y + dy < height:
                        pixels[(y + dy) * WIDTH + x + dx] = colour

    # Draw the outline
    left, top = point(die[0], die[3])
    right, bottom = point(die[2], die[1])
    for corners in (((left, top), (right, top)), ((right, top), (right, bottom)),
                    ((right, bottom), (left, bottom)), ((left, bottom), (left, top))):
        line(*corners, OUTLINE, 1)

    # Draw the main tree, the leaves to their flops lightly and the upper levels strongly
    main_drivers = [driver for driver in loads if driver not in spare_cells]
    for driver in main_drivers:
        for load in loads[driver]:
            if load not in spare_cells and load not in nets:
                line(centre(driver), centre(load), SINK_LINE, 1)
    for driver in main_drivers:
        for load in loads[driver]:
            if load in nets and load not in spare_cells:
                leaf = all(sink not in nets for sink in loads[load])
                line(centre(driver), centre(load), LEAF_LINE if leaf else TRUNK_LINE, 1 if leaf else 2)
    for inst in main_drivers:
        if inst == PORT:
            continue
        if cells[inst][0].startswith("ICG"):
            square(*centre(inst), 4, GATE, EDGE)
        elif any(load in nets for load in loads[inst]):
            square(*centre(inst), 3, BUFFER, EDGE)
        else:
            square(*centre(inst), 2, BUFFER)

    # Draw the spares' branch over it
    for driver in [PORT] + sorted(spare_cells & set(loads)):
        for load in loads[driver]:
            if load in spare_cells:
                line(centre(driver), centre(load), SPARE_LINE, 2 if load in spare_flops else 3)
    for inst in sorted(spare_cells - spare_flops):
        square(*centre(inst), 3, SPARE_BUFFER, EDGE)
    for inst in sorted(spare_flops):
        disc(*centre(inst), 4, SPARE_FLOP, EDGE)

    # Mark the clock port by a triangle pointing into the tile
    px, py = centre(PORT)
    for row in range(11):
        for dx in range(-(10 - row), 11 - row):
            qy = py - 4 + row
            if 0 <= px + dx < WIDTH and 0 <= qy < height:
                pixels[qy * WIDTH + px + dx] = PORT_MARK

    # Write the picture
    picture = lay.PixelBuffer(WIDTH, height)
    for y in range(height):
        for x in range(WIDTH):
            picture.set_pixel(x, y, 0xFF000000 | pixels[y * WIDTH + x])
    picture.write_png(picture_path)
    main_buffers = sum(1 for inst in main_drivers if inst != PORT)
    main_flops = sum(1 for driver in main_drivers for load in loads[driver] if load not in nets)
    chain = sum(1 for inst in spare_cells if SPARE_CHAIN.match(inst))
    print(f"clock picture: {WIDTH} x {height} pixels, {main_buffers} cells of the main tree to {main_flops} flops, "
          f"{len(spare_cells) - len(spare_flops)} of the spares' branch ({chain} in its chain and root) "
          f"to {len(spare_flops)} spare flops")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: clock_picture.py DEF PNG CELL_LEF...")
    main(*sys.argv[1:])
