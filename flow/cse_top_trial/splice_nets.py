#!/usr/bin/env python3
"""Splice routed nets into a layout"""

import argparse
import sys


def net_name(line):
    # Name of the net that a NETS entry starts on, without DEF escapes
    words = line.split()
    if len(words) >= 2 and words[0] == "-":
        return words[1].replace("\\", "")
    return None


def read_entries(path, wanted):
    # Take the entries of the wanted nets from the NETS section, each up to its closing semicolon
    entries = {}
    in_nets = False
    current = None
    with open(path) as source:
        for line in source:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            if current is None:
                name = net_name(line)
                if name in wanted:
                    current = name
                    entries[name] = []
            if current is not None:
                entries[current].append(line)
                if line.rstrip().endswith(";"):
                    current = None
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="layout whose NETS entries are replaced")
    parser.add_argument("--take", action="append", required=True, metavar="DEF:NETS",
                        help="routed layout and the file that lists the nets taken from it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the routed entries
    routed = {}
    for pair in args.take:
        layout, listing = pair.split(":", 1)
        with open(listing) as source:
            wanted = {name.strip().replace("\\", "") for name in source if name.strip()}
        entries = read_entries(layout, wanted)
        missing = sorted(wanted - entries.keys())
        if missing:
            sys.exit(f"splice: {len(missing)} nets missing from {layout}: {' '.join(missing[:5])}")
        for name, lines in entries.items():
            if name in routed:
                sys.exit(f"splice: net {name} is taken twice")
            if not any("ROUTED" in line for line in lines):
                print(f"splice: net {name} has no wiring in {layout}")
            routed[name] = lines
        print(f"splice: {len(entries)} nets from {layout}")

    # Copy the base, with those entries replaced
    replaced = set()
    in_nets = False
    skipping = False
    with open(args.base) as source, open(args.out, "w") as out:
        for line in source:
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            if in_nets and line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                name = net_name(line)
                if name in routed:
                    if name in replaced:
                        sys.exit(f"splice: net {name} appears twice in {args.base}")
                    out.writelines(routed[name])
                    replaced.add(name)
                    skipping = not line.rstrip().endswith(";")
                    continue
            elif line.startswith("NETS "):
                in_nets = True
            out.write(line)
    missing = sorted(routed.keys() - replaced)
    if missing:
        sys.exit(f"splice: {len(missing)} nets missing from {args.base}: {' '.join(missing[:5])}")
    print(f"splice: {len(replaced)} nets replaced in {args.out}")


if __name__ == "__main__":
    main()
