#!/usr/bin/env python3
"""Tile timing model whose bank read data pins have lost their arcs"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="a timing model of the tile")
    parser.add_argument("out", help="the copy to write")
    parser.add_argument("--bus", default="bank_rd_data", help="bus whose pins lose their timing groups")
    options = parser.parse_args()

    # Copy the model, leaving out every timing group inside the bus's pins
    pin_start = re.compile(rf'^\s*pin\s*\(\s*"?{re.escape(options.bus)}\[\d+\]"?\s*\)\s*\{{')
    depth = 0
    pin_depth = None
    skip_depth = None
    pins = 0
    dropped = 0
    kept = []
    with open(options.model) as text:
        for line in text:
            opening = line.count("{")
            closing = line.count("}")
            if pin_depth is None and pin_start.match(line):
                pin_depth = depth
                pins += 1
            elif pin_depth is not None and skip_depth is None and depth == pin_depth + 1 and \
                    re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
                skip_depth = depth
                dropped += 1
            depth += opening - closing
            if skip_depth is None:
                kept.append(line)
            elif depth == skip_depth:
                skip_depth = None
            if pin_depth is not None and depth == pin_depth:
                pin_depth = None
    if not pins or not dropped:
        sys.exit(f"handoff_liberty_no_arcs: no timing groups of {options.bus} in {options.model}")
    with open(options.out, "w") as out:
        out.writelines(kept)
    print(f"handoff_liberty_no_arcs: {dropped} timing groups of {pins} {options.bus} pins left out in {options.out}")


if __name__ == "__main__":
    main()
