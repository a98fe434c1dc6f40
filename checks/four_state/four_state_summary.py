#!/usr/bin/env python3
# Four-state reset verdict of one run

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from verdict import read_simulation_log, simulation_verdict, simulator_problems

OUTPUT_LINE = re.compile(
    r"^output (\S+) result (ok|bad): checked from (-?[\d.]+) ns, (\d+) samples, (\d+) unknown"
    r"(?:, first at ([\d.]+) ns, bits ([01]+))?, (?:never unknown|unknown until ([\d.]+) ns)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--usage", required=True)
    parser.add_argument("--outputs", type=int, required=True)
    args = parser.parse_args()

    problems = simulator_problems(args.status)

    # Read the monitors' lines
    outputs = read_simulation_log(args.log, "output ", OUTPUT_LINE, "four-state: PASS",
                                  lambda match: match.group(1), "{} reported twice", problems)
    if len(outputs) != args.outputs:
        problems.append(f"{len(outputs)} outputs reported, {args.outputs} expected")

    # Table of the outputs, times in ns
    print(f"{'output':<24}  {'checked from':>12}  {'samples':>7}  {'unknown':>7}  {'first unknown':>13}  "
          f"{'last unknown in run':>19}  result")
    for name, match in outputs.items():
        first = match.group(6) or "-"
        last = match.group(8) or "never"
        print(f"{name:<24}  {match.group(3):>12}  {match.group(4):>7}  {match.group(5):>7}  {first:>13}  "
              f"{last:>19}  {match.group(2)}")
        if match.group(2) != "ok":
            problems.append(f"{name} unknown from {first} ns (bits {match.group(7)})")

    return simulation_verdict(f"four-state {args.run}", problems, args.usage, f"{len(outputs)} outputs")


if __name__ == "__main__":
    sys.exit(main())
