#!/usr/bin/env python3
# SRAM views for power analysis and the clock tree
#
# power: a copy of the register file's Liberty without its energy tables and with zero leakage.
# The platform's tables are placeholders (1.345 pJ an edge on each clock, about 8 mW a macro at
# 1.47 GHz), and the specification's estimate of 1.2 mW a macro is added to each instance in
# their place, so the copy carries no power of its own.
#
# macro: a copy that marks the cell as a macro. The platform's Liberty does not, so the layout
# tool counts the SRAMs' clock pins among the registers when it looks for the register nearest the
# mean clock arrival, from which the port budgets count, and on the trunk of top-23 it took an
# SRAM 36 ps ahead of the registers where the sign-off, which knows the macro from its abstract,
# took a register.
#
# tree: a copy of the macro view that gives each clock pin an insertion delay (min and max clock
# tree path) of ADVANCE ns, so that the tree builder brings the SRAM's clock that much ahead of
# the registers. Timing analysis does not use these arcs.
#
# Timing arcs are left as they are in all three.
#
# abstract: a copy of the register file's LEF whose supply stripes start where its M4
# obstruction starts. In the platform's abstract the M4 stripes, 96 nm wide, reach to 48 nm from
# the west edge and so lie 24 nm from 78 of the signal pins there, against the 72 nm that M4
# wants beside wide metal. Every wire that lands on such a pin then breaks that rule, and the
# first routes of the top left about 4,000 such violations. The macro has no layout, so the GDS
# is not affected.
#
# Usage: sram_view.py power IN.lib OUT.lib
#        sram_view.py macro IN.lib OUT.lib
#        sram_view.py tree ADVANCE IN.lib OUT.lib
#        sram_view.py abstract IN.lef OUT.lef

import re
import sys


def strip_groups(text, name):
    """Remove every group NAME(...) { ... } with its nested braces."""
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    pieces = []
    position = 0
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise SystemExit(f"sram power view: unbalanced braces in a {name} group")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        pieces.append(text[position:match.start()])
        position = index
        removed += 1
    pieces.append(text[position:])
    return "".join(pieces), removed


def power_view(text):
    # Drop the energy tables
    text, tables = strip_groups(text, "internal_power")
    if tables == 0:
        raise SystemExit("sram view: no internal_power group found; the view has changed")

    # Zero the leakage
    text, leakages = re.subn(r"(?<![a-z_])cell_leakage_power\s*:\s*[-0-9.eE+]+\s*;", "cell_leakage_power : 0.0 ;", text)
    if leakages != 1:
        raise SystemExit(f"sram view: expected one cell_leakage_power, found {leakages}")
    return text, f"removed {tables} energy tables and the leakage", "energy tables removed and leakage set to zero"


def macro_view(text):
    # Mark the cell as a macro
    text, cells = re.subn(r"(\bcell\s*\(\s*fakeregfile_128x64\s*\)\s*\{)", r"\1\n    is_macro_cell : true ;", text)
    if cells != 1:
        raise SystemExit(f"sram view: expected one cell fakeregfile_128x64, found {cells}")
    return text, "marked the cell as a macro", "marked as a macro cell"


def tree_view(text, advance):
    # Add both clock tree paths to each clock pin
    arcs = "".join(
        f"""
        timing() {{
            timing_type : {kind}_clock_tree_path;
            timing_sense : positive_unate;
            cell_rise(scalar) {{ values ("{advance:.4f}"); }}
            cell_fall(scalar) {{ values ("{advance:.4f}"); }}
        }}"""
        for kind in ("min", "max"))
    text, pins = re.subn(r"(pin\((?:rclk|wclk)\)\s*\{)", lambda match: match.group(1) + arcs, text)
    if pins != 2:
        raise SystemExit(f"sram view: expected the clock pins rclk and wclk, found {pins}")
    return text, f"gave {pins} clock pins {advance} ns of insertion delay", \
        f"clock pins given {advance} ns of insertion delay for the tree builder"


def abstract_view(text):
    # Find where the M4 obstruction starts
    obstruction = re.search(r"\bOBS\b(.*?)\bEND\b", text, re.S)
    if not obstruction:
        raise SystemExit("sram view: no obstruction in the abstract")
    found = re.search(r"LAYER M4 ;\s*RECT ([-0-9.]+) ", obstruction.group(1))
    if not found:
        raise SystemExit("sram view: no M4 obstruction in the abstract")
    start = float(found.group(1))

    # Pull the supply stripes back to it
    moved = 0

    def trim(pin):
        nonlocal moved
        body = pin.group(0)
        if not re.search(r"USE (POWER|GROUND) ;", body):
            return body

        def move(rect):
            nonlocal moved
            x1, y1, x2, y2 = (float(value) for value in rect.groups())
            if x1 >= start:
                return rect.group(0)
            moved += 1
            return f"RECT {start:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"

        return re.sub(r"RECT ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", move, body)

    text = re.sub(r"\n\s*PIN (\S+)\n.*?\n\s*END \1\b", trim, text, flags=re.S)
    if moved == 0:
        raise SystemExit("sram view: no supply stripe starts west of the obstruction; the view has changed")
    return text, f"moved {moved} supply stripes to start at {start} um", \
        f"supply stripes start at {start} um, where the M4 obstruction starts"


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "abstract":
        source, target = sys.argv[2:]
        with open(source) as handle:
            text = handle.read()
        text, done, note = abstract_view(text)
        with open(target, "w") as handle:
            handle.write(f"# Generated by flow/common/sram_view.py from {source.rsplit('/', 1)[-1]}: {note}.\n")
            handle.write(text)
        print(f"sram view: {done}, wrote {target}")
        return
    if len(sys.argv) == 4 and sys.argv[1] == "power":
        source, target = sys.argv[2:]
        make = power_view
        extra = ()
    elif len(sys.argv) == 4 and sys.argv[1] == "macro":
        source, target = sys.argv[2:]
        make = macro_view
        extra = ()
    elif len(sys.argv) == 5 and sys.argv[1] == "tree":
        advance = float(sys.argv[2])
        source, target = sys.argv[3:]
        make = tree_view
        extra = (advance,)
    else:
        raise SystemExit("usage: sram_view.py power IN.lib OUT.lib | macro IN.lib OUT.lib | tree ADVANCE IN.lib OUT.lib | "
                         "abstract IN.lef OUT.lef")
    with open(source) as handle:
        text = handle.read()
    text, done, note = make(text, *extra)
    with open(target, "w") as handle:
        handle.write(f"/* Generated by flow/common/sram_view.py from {source.rsplit('/', 1)[-1]}: {note}. */\n")
        handle.write(text)
    print(f"sram view: {done}, wrote {target}")


if __name__ == "__main__":
    main()
