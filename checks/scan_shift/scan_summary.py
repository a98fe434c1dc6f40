#!/usr/bin/env python3
# Scan shift verdict of one level

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from verdict import read_simulation_log, simulation_verdict, simulator_problems

CHAIN_LINE = re.compile(
    r"^chain (\d+) length (-?\d+) report (-?\d+) netlist (\d+) inverted ([01]) compared (\d+) "
    r"mismatches (\d+) rises (\d+) falls (\d+) result (.+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--usage", required=True)
    args = parser.parse_args()

    problems = simulator_problems(args.status)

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
    found = read_simulation_log(args.log, "chain ", CHAIN_LINE, "scan shift: PASS",
                                lambda match: int(match.group(1)), "chain {} reported twice", problems)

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

    return simulation_verdict(f"scan shift {args.level}", problems, args.usage, f"{len(expected)} chains")


if __name__ == "__main__":
    sys.exit(main())
