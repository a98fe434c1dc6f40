#!/usr/bin/env python3
"""Bad input for the top's floorplan check: one SRAM mirrored so that its pins face away from its pin channel.

Usage: top_flipped_sram.py GOOD.def BAD.def

The first fakeregfile_128x64 in the DEF is mirrored about its vertical axis (N becomes FN, FS becomes S). The
floorplan check must then fail on macro orientation.
"""
import re
import sys

MIRROR_Y = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def main():
    good, bad = sys.argv[1], sys.argv[2]
    pattern = re.compile(r"^(\s*-\s+(\S+)\s+fakeregfile_128x64\b.*\(\s*-?\d+\s+-?\d+\s*\)\s+)(N|FN|S|FS)(\s*;.*)$")
    flipped = None
    lines = []
    with open(good) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match and flipped is None:
                flipped = match.group(2)
                line = match.group(1) + MIRROR_Y[match.group(3)] + match.group(4) + "\n"
                print(f"top_flipped_sram: {flipped} {match.group(3)} -> {MIRROR_Y[match.group(3)]}")
            lines.append(line)
    if flipped is None:
        sys.exit("top_flipped_sram: no fakeregfile_128x64 component found")
    with open(bad, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
