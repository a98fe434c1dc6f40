#!/usr/bin/env python3
# Scan shift verdict of one level

import argparse
import re
import sys

CHAIN_LINE = re.compile(
    r"^chain (\d+) length (-?\d+) report (-?\d+) netlist (\d+) inverted ([01]) compared (\d+) "
    r"mismatches (\d+) rises (\d+) falls (\d+) result (.+)$")


def read_usage(path):
    try:
        seconds, kilobytes = open(path).read().split()[-2:]
        return f"{float(seconds):.1f} s, {int(kilobytes) / 1024:.0f} MB"
    except (OSError, ValueError):
        return "run time not recorded"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--usage", required=True)
    args = parser.parse_args()

    problems = []
    if args.status == 124:
        problems.append("the simulation timed out")
    elif args.status != 0:
        problems.append(f"the simulator exited with {args.status}")

    # Chains as the netlist trace found them
    expected = {}
    try:
        rows = open(args.tsv).read().splitlines()[1:]
        for row in rows:
            index, clock, report, netlist, inverted, source, verdict = row.split("\t")
            expected[int(index)] = (clock, int(report), int(netlist), int(inverted), source, verdict)
    except (OSError, ValueError) as error:
        problems.append(f"no chain table: {error}")

    # Chains as the simulation found them
    found = {}
    passed = False
    try:
        for line in open(args.log, errors="replace"):
            line = line.rstrip("\n")
            if line.startswith("chain "):
                match = CHAIN_LINE.match(line)
                if not match:
                    problems.append(f"unparsed line: {line}")
                    continue
                index = int(match.group(1))
                if index in found:
                    problems.append(f"chain {index} reported twice")
                found[index] = match
            elif line.startswith("scan shift: PASS"):
                passed = True
    except OSError as error:
        problems.append(f"no simulation log: {error}")
    if not passed:
        problems.append("no pass line in the simulation log")

    # Compare chain by chain
    print(f"{'chain':>5}  {'clock':<10}  {'report':>6}  {'netlist':>7}  {'found':>6}  {'inverted':>8}  result")
    for index in sorted(set(expected) | set(found)):
        clock, report, netlist, inverted, source, verdict = expected.get(index, ("?", -1, -1, 0, "", "missing"))
        match = found.get(index)
        length = int(match.group(2)) if match else None
        result = match.group(10) if match else "not simulated"
        if verdict != "ok":
            result = f"{result}, netlist trace {verdict}"
        if match is None or match.group(10) != "ok" or length != report or verdict != "ok":
            problems.append(f"chain {index}: {result}")
        shown = "-" if length is None else str(length)
        print(f"{index:>5}  {clock:<10}  {report:>6}  {netlist:>7}  {shown:>6}  {inverted:>8}  {result}")
    if not expected:
        problems.append("no chain to check")

    usage = read_usage(args.usage)
    if problems:
        for problem in problems[:20]:
            print(f"scan shift {args.level}: {problem}")
        print(f"scan shift {args.level}: FAIL ({usage})")
        return 1
    print(f"scan shift {args.level}: PASS, {len(expected)} chains ({usage})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
