#!/usr/bin/env python3
# Four-state reset verdict of one run

import argparse
import re
import sys

OUTPUT_LINE = re.compile(
    r"^output (\S+) result (ok|bad): checked from (-?[\d.]+) ns, (\d+) samples, (\d+) unknown"
    r"(?:, first at ([\d.]+) ns, bits ([01]+))?, (?:never unknown|unknown until ([\d.]+) ns)$")


def read_usage(path):
    try:
        seconds, kilobytes = open(path).read().split()[-2:]
        return f"{float(seconds):.1f} s, {int(kilobytes) / 1024:.0f} MB"
    except (OSError, ValueError):
        return "run time not recorded"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--usage", required=True)
    parser.add_argument("--outputs", type=int, required=True)
    args = parser.parse_args()

    problems = []
    if args.status == 124:
        problems.append("the simulation timed out")
    elif args.status != 0:
        problems.append(f"the simulator exited with {args.status}")

    # Read the monitors' lines
    outputs = {}
    passed = False
    try:
        for line in open(args.log, errors="replace"):
            line = line.rstrip("\n")
            if line.startswith("output "):
                match = OUTPUT_LINE.match(line)
                if not match:
                    problems.append(f"unparsed line: {line}")
                elif match.group(1) in outputs:
                    problems.append(f"{match.group(1)} reported twice")
                else:
                    outputs[match.group(1)] = match
            elif line.startswith("four-state: PASS"):
                passed = True
    except OSError as error:
        problems.append(f"no simulation log: {error}")
    if not passed:
        problems.append("no pass line in the simulation log")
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

    usage = read_usage(args.usage)
    if problems:
        for problem in problems[:20]:
            print(f"four-state {args.run}: {problem}")
        print(f"four-state {args.run}: FAIL ({usage})")
        return 1
    print(f"four-state {args.run}: PASS, {len(outputs)} outputs ({usage})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
