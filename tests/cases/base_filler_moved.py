#!/usr/bin/env python3
"""Routed DEF with one filler moved by a site"""

import re
import sys

PLACEMENT = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def main():
    source, target = sys.argv[1:3]

    # Read the site width of the first row
    step = None
    with open(source) as layout:
        for line in layout:
            words = line.split()
            if words[:1] == ["ROW"] and "STEP" in words:
                step = int(words[words.index("STEP") + 1])
                break
    if not step:
        sys.exit(f"base_filler_moved: no row with a step in {source}")

    # Take the first filler of the second half of the components and move it one site east
    moved = None
    count = None
    index = 0
    in_components = False
    with open(source) as layout, open(target, "w") as copy:
        for line in layout:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                in_components = True
                count = int(words[1])
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and words[:1] == ["-"]:
                index += 1
                found = PLACEMENT.search(line)
                if moved is None and index > count // 2 and words[2].startswith("FILLER") and found:
                    x, y = int(found.group(2)), int(found.group(3))
                    line = line[:found.start(2)] + str(x + step) + line[found.end(2):]
                    moved = (words[1], words[2], x, y)
            copy.write(line)
    if moved is None:
        sys.exit(f"base_filler_moved: no placed filler in the second half of {source}")
    name, cell, x, y = moved
    print(f"base_filler_moved: {name} ({cell}) moved from ({x}, {y}) to ({x + step}, {y}) in {target}")


if __name__ == "__main__":
    main()
