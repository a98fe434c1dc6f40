#!/usr/bin/env python3
"""Copy of a metal change's list of used spares with one spare dropped or one added"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="list of used spares, as the change writes it")
    parser.add_argument("target")
    parser.add_argument("--drop", help="spare to leave out")
    parser.add_argument("--add", nargs=4, metavar=("SPARE", "CELL", "X_UM", "Y_UM"), help="spare to add")
    options = parser.parse_args()

    # Read the list and keep its heading
    lines = open(options.source).read().splitlines()
    if not lines or not lines[0].startswith("spare\t"):
        sys.exit(f"spares_used_list: {options.source} has no heading")
    names = [line.split("\t")[0] for line in lines[1:]]

    # Drop or add the one spare
    if options.drop:
        if options.drop not in names:
            sys.exit(f"spares_used_list: {options.drop} is not in {options.source}")
        lines = [line for line in lines if line.split("\t")[0] != options.drop]
        print(f"spares_used_list: {options.drop} left out of the list")
    if options.add:
        if options.add[0] in names:
            sys.exit(f"spares_used_list: {options.add[0]} is already in {options.source}")
        lines.append("\t".join(options.add + ["not used by the change"]))
        print(f"spares_used_list: {options.add[0]} added to the list")

    with open(options.target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spares_used_list: {len(lines) - 1} spares listed in {options.target}")


if __name__ == "__main__":
    main()
