#!/usr/bin/env python3
"""Metal revision of the ID register"""

import argparse
import math
import re
import sys
import time

CELLS = {"high": ("TIEHIx1_ASAP7_75t_L", "H", 1), "low": ("TIELOx1_ASAP7_75t_L", "L", 0)}
BIT = "g_metal_revision[{}].u_bit"
KEYWORDS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri", "reg"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.\s*([A-Za-z_][\w$]*)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\s*\[\d+\])?)$")


class CheckError(Exception):
    pass


class Design:
    def __init__(self):
        self.cells = {}
        self.places = {}
        self.nets = {}
        self.rows = []
        self.units = None


def plain(name):
    # Compare names without escapes, and with either hierarchy divider
    return name.replace("\\", "").replace("/", ".").strip()


def pin_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro, pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not directions:
        raise CheckError("no pin directions in the LEF files")
    return directions


def read_def(path, wanted):
    # Read the cells and places of every instance, and the connections of the nets that touch a wanted one
    design = Design()
    section = None
    statement = []
    net = None
    connections = []
    in_header = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.units = int(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO columns BY 1 STEP step 0
                if len(words) < 12 or words[6] != "DO" or words[10] != "STEP":
                    raise CheckError(f"unparsed row: {line.strip()[:80]}")
                x, y, columns, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design.rows.append((words[1], y, x, x + columns * step))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        if section == "COMPONENTS":
            statement.extend(words)
            if not statement[-1].endswith(";"):
                continue
            name, cell = plain(statement[1]), statement[2]
            design.cells[name] = cell
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED") and statement[index + 1] == "(":
                    design.places[name] = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
            statement = []
        else:
            # Take the connections up to the first + of the statement, and skip its routes
            if words[0] == "-":
                net = plain(words[1])
                connections = []
                in_header = True
                words = words[2:]
            if in_header:
                index = 0
                while index < len(words):
                    if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        connections.append((plain(words[index + 1]), words[index + 2]))
                        index += 4
                    elif words[index].startswith("+") or words[index].startswith(";"):
                        in_header = False
                        break
                    else:
                        raise CheckError(f"unparsed connection of net {net}: {line.strip()[:80]}")
            if words and words[-1].endswith(";") and net is not None:
                if any(instance in wanted for instance, _ in connections):
                    design.nets[net] = connections
                net = None
                in_header = False
    if design.units is None or not design.cells or not design.rows:
        raise CheckError(f"{path} has no units, rows or components")
    return design


def read_netlist(path, top, wanted):
    # Read the cells and connections of the top module of a flat netlist
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    modules = dict(re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S))
    if top is None and len(modules) == 1:
        top = next(iter(modules))
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")
    design = Design()
    aliases = {}
    header, _, body = modules[top].partition(");")
    for statement in re.split(r";(?=\s)", body):
        statement = " ".join(statement.split())
        if not statement or statement.split()[0] in KEYWORDS:
            continue
        if statement.startswith("assign "):
            found = ASSIGN.match(statement)
            if not found:
                raise CheckError(f"{path}: unparsed statement '{statement[:80]}'")
            aliases[plain(found.group(1)).replace(" ", "")] = plain(found.group(2)).replace(" ", "")
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise CheckError(f"{path}: unparsed statement '{statement[:80]}'")
        cell, name = found.group(1), plain(found.group(2))
        design.cells[name] = cell
        for pin, net in PIN.findall(found.group(3)):
            if net:
                design.nets.setdefault(plain(net).replace(" ", ""), []).append((name, pin))

    # Join the nets that an assign makes one
    for left, right in aliases.items():
        joined = design.nets.pop(left, []) + design.nets.pop(right, []) + [("PIN", left)]
        design.nets[right] = joined
    design.nets = {net: pins for net, pins in design.nets.items() if any(pin[0] in wanted for pin in pins)}
    return design


def net_of(design, instance, pin):
    for net, pins in design.nets.items():
        if (instance, pin) in pins:
            return net, pins
    return None, []


def row_of(design, name):
    # Name the row whose origin line and span hold the cell's origin
    x, y, _ = design.places[name]
    for row, row_y, low, high in design.rows:
        if y == row_y and low <= x < high:
            return row, y
    return None, y


def check_bit(design, directions, scope, index, distance, faults):
    # Find the bit's two cells, the one that drives the read logic and the one that drives nothing
    prefix = (scope + "." if scope else "") + BIT.format(index)
    found = {}
    for side, (cell, pin, _) in CELLS.items():
        name = f"{prefix}.u_tie_{side}"
        if name not in design.cells:
            faults.append(f"bit {index}: {name} is missing")
            continue
        if design.cells[name] != cell:
            faults.append(f"bit {index}: {name} is a {design.cells[name]}, not a {cell}")
            continue
        net, pins = net_of(design, name, pin)
        loads = []
        others = []
        drivers = []
        for instance, other_pin in pins:
            if (instance, other_pin) == (name, pin):
                continue
            if instance == "PIN":
                others.append(f"port {other_pin}")
                continue
            direction = directions.get((design.cells.get(instance), other_pin))
            if direction is None:
                raise CheckError(f"no direction for pin {other_pin} of {design.cells.get(instance)} ({instance})")
            if direction == "INPUT" and not instance.startswith(prefix + "."):
                loads.append((instance, other_pin))
            elif direction == "INPUT":
                others.append(f"{instance}/{other_pin}")
            else:
                drivers.append(f"{instance}/{other_pin}")
        found[side] = (name, net, loads, others, drivers)
    if len(found) < 2:
        return None

    used = [side for side in CELLS if found[side][2] or found[side][3] or found[side][4]]
    if len(used) != 1:
        for side in CELLS:
            name, net, loads, others, drivers = found[side]
            faults.append(f"bit {index}: {name} drives {len(loads)} loads and {len(others) + len(drivers)} other "
                          f"pins on net {net}")
        faults.append(f"bit {index}: exactly one of its two cells must drive the bit, {len(used)} do")
        return None
    side = used[0]
    opposite = "low" if side == "high" else "high"
    name, net, loads, others, drivers = found[side]
    value = CELLS[side][2]
    if drivers:
        faults.append(f"bit {index}: net {net} of {name} has further drivers: {', '.join(drivers[:4])}")
    if others:
        faults.append(f"bit {index}: net {net} of {name} reaches {', '.join(others[:4])}, not read logic alone")
    if not loads:
        faults.append(f"bit {index}: net {net} of {name} reaches no read logic")
    print(f"check-metal-revision: bit {index} = {value}, {name} drives {len(loads)} "
          f"load{'s' if len(loads) != 1 else ''} on net {net} ({', '.join(f'{cell}/{pin}' for cell, pin in loads[:3])})")

    # Measure the distance between the origins of the two cells
    if distance is not None:
        opposite_name = found[opposite][0]
        if name not in design.places or opposite_name not in design.places:
            faults.append(f"bit {index}: {name} or {opposite_name} is not placed")
        else:
            (x1, y1, _), (x2, y2, _) = design.places[name], design.places[opposite_name]
            apart = math.hypot(x1 - x2, y1 - y2) / design.units
            print(f"check-metal-revision: bit {index}, {opposite_name} lies {apart:.3f} um from it, "
                  f"at ({x2 / design.units:.3f}, {y2 / design.units:.3f})")
            if apart > distance:
                faults.append(f"bit {index}: {opposite_name} lies {apart:.3f} um from {name}, over {distance} um")

    # Find the rows of the pair and of the cells that read the bit
    # A reader in another row than the pair puts the bit's net across the rails, so that only M3 and above can
    # move it to the other cell.
    if distance is not None:
        readers = sorted({cell for cell, _ in loads})
        unplaced = [cell for cell in [name, found[opposite][0]] + readers if cell not in design.places]
        if unplaced:
            faults.append(f"bit {index}: {', '.join(unplaced[:4])} not placed")
            return value
        pair_rows = {row_of(design, cell) for cell in (name, found[opposite][0])}
        reader_rows = {cell: row_of(design, cell) for cell in readers}
        for row, y in pair_rows | set(reader_rows.values()):
            if row is None:
                faults.append(f"bit {index}: a cell at y {y / design.units:.3f} um stands on no row")
        if len(pair_rows) != 1:
            faults.append(f"bit {index}: its two tie cells stand in different rows")
            return value
        (pair_row, pair_y), = pair_rows
        print(f"check-metal-revision: bit {index}, its pair stands in {pair_row} (y {pair_y / design.units:.3f} um), "
              f"its readers in {', '.join(sorted({row or '?' for row, _ in reader_rows.values()}))}")
        for cell, (row, y) in reader_rows.items():
            if row != pair_row:
                rows_apart = abs(y - pair_y) / design.units
                faults.append(f"bit {index}: {cell} reads the bit in {row} (y {y / design.units:.3f} um), "
                              f"{rows_apart:.3f} um {'above' if y > pair_y else 'below'} the pair's {pair_row} "
                              f"(y {pair_y / design.units:.3f} um)")
    return value


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="routed layout, for structure and positions")
    source.add_argument("--netlist", help="flat netlist, for structure alone")
    parser.add_argument("--top", help="module of the netlist, its only module by default")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for pin directions")
    parser.add_argument("--scope", default="u_ctrl.u_ahb_slave", help="instance path of the register slave")
    parser.add_argument("--bits", type=int, default=4)
    parser.add_argument("--expect", type=lambda text: int(text, 0), default=1, help="metal revision of the base")
    parser.add_argument("--distance", type=float, default=2.0, help="um between the origins of a bit's cells")
    options = parser.parse_args()

    start = time.time()
    faults = []
    path = options.def_path or options.netlist
    wanted = {(options.scope + "." if options.scope else "") + BIT.format(index) + f".u_tie_{side}"
              for index in range(options.bits) for side in CELLS}
    try:
        directions = pin_directions(options.lef)
        print(f"check-metal-revision: reading {path}", flush=True)
        if options.def_path:
            design = read_def(options.def_path, wanted)
        else:
            design = read_netlist(options.netlist, options.top, wanted)
        print(f"check-metal-revision: {len(design.cells)} instances, {len(design.nets)} nets at the tie cells",
              flush=True)
        values = []
        for index in range(options.bits):
            values.append(check_bit(design, directions, options.scope, index,
                                    options.distance if options.def_path else None, faults))
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"check-metal-revision: {error}")
        print(f"check-metal-revision: FAIL, the check could not run on {path}")
        return 1

    # Read the revision from the bits
    if None not in values:
        revision = sum(value << index for index, value in enumerate(values))
        bits = "".join(str(value) for value in reversed(values))
        print(f"check-metal-revision: metal revision reads {revision} (bits {options.bits - 1}:0 = {bits})")
        if revision != options.expect:
            faults.append(f"the metal revision reads {revision}, and this base must read {options.expect}")
    for fault in faults:
        print(f"check-metal-revision: {fault}")
    scope = "layout" if options.def_path else "netlist alone, positions not checked"
    seconds = time.time() - start
    if faults:
        count = f"{len(faults)} fault{'s' if len(faults) != 1 else ''}"
        print(f"check-metal-revision: FAIL, {count} in {path} ({scope}, {seconds:.1f} s)")
        return 1
    if options.def_path:
        scope += f", each pair within {options.distance} um and in its readers' row"
    print(f"check-metal-revision: PASS, metal revision {revision} in {path} ({scope}, {seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
