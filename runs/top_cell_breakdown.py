#!/usr/bin/env python3
"""Placed cells of the top by origin and use"""

import argparse
import collections
import re
import sys

CELL_MASTER = re.compile(r"_ASAP7_75t_[A-Z]+$")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}

ROWS = [
    ("registers", "scan flops and reset synchronizer flops from synthesis"),
    ("clock gates", "clock gates from synthesis"),
    ("logic", "other cells from synthesis, kept or resized"),
    ("rebuilt logic", "cones of logic that setup repair rebuilt"),
    ("tie cells", "the feeder SRAMs' write-mask pins and the reset synchronizers' constant pins"),
    ("clock buffers", "the clock tree of both clocks"),
    ("hold buffers", "hold repair after the tree and on global routes"),
    ("tile scan delay cells", "delay cells in front of the 32 tile scan inputs (ECO)"),
    ("scan-enable buffers", "the buffer tree of scan_en"),
    ("port buffers", "buffers on a signal port's net (ECO and repair)"),
    ("write-mask drivers", "one strong driver for each SRAM write-mask half"),
    ("repeaters", "other buffers that repair inserted for setup, slew, load and wire length"),
]


def fail(message):
    print(f"cell breakdown: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = text.find(f"\nEND {name}")
    if not start or end < 0:
        fail(f"no {name} section in {path}")
    return int(start.group(1)), text[start.end():end]


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    # Read the instances
    declared, body = section(text, "COMPONENTS", path)
    masters = {}
    for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M):
        masters[found.group(1).replace("\\", "")] = found.group(2)
    if len(masters) != declared:
        fail(f"{path} declares {declared} components and lists {len(masters)}")

    # Read each net's connections
    _, body = section(text, "NETS", path)
    net_pins = collections.defaultdict(list)
    pin_nets = collections.defaultdict(dict)
    for found in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", body, re.M):
        net = found.group(1)
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2)):
            inst = inst.replace("\\", "")
            net_pins[net].append((inst, pin))
            if inst != "PIN":
                pin_nets[inst][pin] = net
    return masters, net_pins, pin_nets


def read_synthesis(path):
    with open(path) as handle:
        text = handle.read()
    names = {}
    for found in re.finditer(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.M):
        if found.group(1) not in VERILOG_WORDS:
            names[found.group(2).lstrip("\\")] = found.group(1)
    if not names:
        fail(f"no instances in {path}")
    return names


def scan_enable_tree(masters, net_pins, pin_nets):
    if "scan_en" not in net_pins:
        fail("no scan_en net")
    tree = set()
    pending = ["scan_en"]
    while pending:
        for inst, pin in net_pins[pending.pop()]:
            if inst in masters and PASS_THROUGH.match(masters[inst]) and pin == "A" and inst not in tree:
                tree.add(inst)
                if "Y" in pin_nets[inst]:
                    pending.append(pin_nets[inst]["Y"])
    return tree


def classify(name, master, synthesized, scan_tree, port_nets, pin_nets):
    if name in synthesized:
        if master.startswith(("SDFH", "DFF")):
            return "registers"
        if master.startswith("ICG"):
            return "clock gates"
        if master.startswith("TIE"):
            return "tie cells"
        return "logic"
    if master.startswith("TIE"):
        return "tie cells"
    if name.startswith("clkbuf"):
        return "clock buffers"
    if name.startswith("scan_hold"):
        return "tile scan delay cells"
    if name.startswith("hold"):
        return "hold buffers"
    if name in scan_tree:
        return "scan-enable buffers"
    if name.startswith("mask_driver"):
        return "write-mask drivers"
    if name.startswith("remap"):
        return "rebuilt logic"
    if PASS_THROUGH.match(master):
        nets = pin_nets[name]
        if name.startswith("port_buffer") or nets.get("A") in port_nets or nets.get("Y") in port_nets:
            return "port buffers"
        return "repeaters"
    return None


def end_pins(start, masters, net_pins, pin_nets, rows):
    """Pins that a buffer's output reaches through further buffers of the rows given"""
    found = set()
    pending = [start]
    seen = {start}
    while pending:
        net = pin_nets[pending.pop()].get("Y")
        for inst, pin in net_pins.get(net, []):
            if inst in seen:
                continue
            if inst in rows and pin == "A":
                seen.add(inst)
                pending.append(inst)
            else:
                found.add((inst, pin))
    return found


def destination(pins, masters):
    kinds = set()
    for inst, pin in pins:
        master = masters.get(inst, "")
        if master == "fakeregfile_128x64":
            kinds.add("sram write data" if pin.startswith("wdata") else "sram")
        elif inst == "PIN" or master == "cse_tile":
            kinds.add("tile or port")
        elif master.startswith(("SDFH", "DFF")):
            kinds.add("register")
    for kind in ("sram write data", "sram", "tile or port", "register"):
        if kind in kinds:
            return kind
    return "other"


def name_prefix(name, master, synthesized):
    if name in synthesized:
        return "from synthesis"
    if master.startswith("TIE"):
        return "named after the cell that they hold"
    return re.match(r"[A-Za-z_]+?(?=_?\d|\.|\[|$)", name).group(0) + "*"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", default="build/cse_top/final.def")
    parser.add_argument("--synth", default="build/cse_top/synth.v")
    args = parser.parse_args()

    # Read both netlists
    print(f"cell breakdown: reading {args.layout}", file=sys.stderr)
    masters, net_pins, pin_nets = read_def(args.layout)
    print(f"cell breakdown: reading {args.synth}", file=sys.stderr)
    synthesized = {name for name, master in read_synthesis(args.synth).items() if CELL_MASTER.search(master)}

    # Set the macros, taps and fillers apart
    macros = {name for name, master in masters.items() if not CELL_MASTER.search(master)}
    fillers = {name for name, master in masters.items() if master.startswith("FILLER")}
    taps = {name for name, master in masters.items() if master.startswith("TAPCELL")}
    placed = set(masters) - macros - fillers - taps

    # Sort the placed cells
    port_nets = {net for net, pins in net_pins.items()
                 if any(inst == "PIN" and pin not in ("core_clk", "fabric_clk") for inst, pin in pins)}
    scan_tree = scan_enable_tree(masters, net_pins, pin_nets)
    counts = collections.Counter()
    rows = {}
    unknown = collections.Counter()
    prefixes = collections.defaultdict(collections.Counter)
    for name in placed:
        prefix = name_prefix(name, masters[name], synthesized)
        prefixes[prefix][CELL_MASTER.sub("", masters[name])] += 1
        row = classify(name, masters[name], synthesized, scan_tree, port_nets, pin_nets)
        if row is None:
            unknown[re.sub(r"\d+$", "", name)] += 1
        else:
            counts[row] += 1
            rows[name] = row
    if unknown:
        fail("cells of no known origin: " + ", ".join(f"{prefix}* {count}" for prefix, count in unknown.most_common(8)))

    print(f"cell breakdown: {len(placed):,} placed cells sorted", file=sys.stderr)

    # Print the tables
    kept = len(placed & synthesized)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - cells")
    print("     - count")
    print("     - what they are")
    for row, meaning in ROWS:
        print(f"   * - {row}\n     - {counts[row]:,}\n     - {meaning}")
    print(f"   * - placed in all\n     - {len(placed):,}\n     - of which {kept:,} from synthesis")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - name")
    print("     - count")
    print("     - most used masters")
    for prefix, by_master in sorted(prefixes.items(), key=lambda item: (-sum(item[1].values()), item[0])):
        common = ", ".join(f"{master} {count:,}" for master, count in by_master.most_common(3))
        print(f"   * - {prefix}\n     - {sum(by_master.values()):,}\n     - {common}")
    print()

    # Follow the repeaters and hold buffers to their end pins
    buffers = {name for name, row in rows.items() if row in ("repeaters", "hold buffers", "port buffers",
                                                             "scan-enable buffers", "tile scan delay cells")}
    ends = collections.defaultdict(collections.Counter)
    for name, row in rows.items():
        if row in ("repeaters", "hold buffers"):
            ends[row][destination(end_pins(name, masters, net_pins, pin_nets, buffers), masters)] += 1
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - buffers\n     - in all\n     - SRAM pins\n     - of those, write data\n     - tile or port pins"
          "\n     - registers\n     - other cells only")
    for row in ("repeaters", "hold buffers"):
        by_end = ends[row]
        sram = by_end["sram write data"] + by_end["sram"]
        columns = [counts[row], sram, by_end["sram write data"], by_end["tile or port"], by_end["register"],
                   by_end["other"]]
        print(f"   * - {row}" + "".join(f"\n     - {value:,}" for value in columns))
    print()
    print(f"synthesized {len(synthesized):,}, kept {kept:,}, removed by repair {len(synthesized) - kept:,}; "
          f"macros {len(macros)}, taps and end caps {len(taps):,}, fillers {len(fillers):,}")


if __name__ == "__main__":
    main()
