#!/usr/bin/env python3
"""Abstract comparison"""

import argparse
import pathlib
import re
import sys

PIN_START = re.compile(r"^  PIN (\S+)\s*$")


def read_abstract(path):
    frame = []
    pins = {}
    order = []
    name = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.rstrip("\n")
            if name is None:
                start = PIN_START.match(line)
                if start:
                    name = start.group(1)
                    if name in pins:
                        raise ValueError(f"{path}:{number}: pin {name} is listed twice")
                    pins[name] = [line]
                    order.append(name)
                    frame.append("  PIN *")
                else:
                    frame.append(line)
                continue
            pins[name].append(line)
            if line == f"  END {name}":
                name = None
    if name is not None:
        raise ValueError(f"{path}: pin {name} has no END line")
    if not pins:
        raise ValueError(f"{path}: no pin found")
    return frame, pins, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("other")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    report = pathlib.Path(options.report)
    report.unlink(missing_ok=True)

    try:
        base_frame, base_pins, base_order = read_abstract(options.base)
        frame, pins, order = read_abstract(options.other)
    except (OSError, ValueError) as error:
        sys.exit(f"lef-compare: FAIL, {error}")

    # Compare the lines outside the pins in order, and each pin's lines by its name
    faults = []
    if frame != base_frame:
        first = next((index for index, (a, b) in enumerate(zip(base_frame, frame)) if a != b), min(len(frame), len(base_frame)))
        faults.append(f"the lines outside the pins differ from the base's, first at their line {first + 1}")
    for name in sorted(set(base_pins) - set(pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(base_pins)):
        faults.append(f"pin {name} is not in the base")
    for name in sorted(set(pins) & set(base_pins)):
        if pins[name] != base_pins[name]:
            faults.append(f"pin {name} has other lines than the base's")

    lines = sum(len(block) for block in pins.values()) + len(frame) - len(pins)
    if faults:
        for fault in faults[:20]:
            print(f"lef-compare: {fault}")
        if len(faults) > 20:
            print(f"lef-compare: and {len(faults) - 20} more")
        print(f"lef-compare: FAIL, {options.other} differs from {options.base} in {len(faults)} places")
        sys.exit(1)

    moved = sum(1 for a, b in zip(base_order, order) if a != b)
    verdict = "in the same order" if moved == 0 else f"{moved} of them in another place"
    summary = (f"{options.other} holds the same {lines} lines as {options.base}, with the lines outside the pins "
               f"in the same order and each of its {len(pins)} pins of the same lines, {verdict}")
    report.write_text(summary + "\n")
    print(f"lef-compare: PASS, {summary}")


if __name__ == "__main__":
    main()
