#!/usr/bin/env python3
"""Endpoint slacks of the changed top against the base"""

import argparse
import pathlib
import re
import sys

SESSIONS = ["func.slow", "func.fast", "shift.slow", "shift.fast"]
CHECKS = ["setup", "hold"]
# Slack moves below this, in ps, are taken as none
MOVED_PS = 0.01
SHOWN = 12
ROW = re.compile(r"^(\S+)\s+(?:\(\S+\)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\((MET|VIOLATED)\)$")


def endpoints(path):
    # Read the endpoint table that report_checks -format end writes
    found = {}
    if not path.exists():
        sys.exit(f"endpoint compare: {path} is missing")
    for line in path.read_text().splitlines():
        words = line.strip()
        if not words or words.startswith(("Endpoint", "---", "max_delay", "min_delay", "Startpoint")):
            continue
        match = ROW.match(words)
        if not match:
            if re.match(r"^\S+\s+-?\d", words):
                sys.exit(f"endpoint compare: unparsed line in {path}: {words}")
            continue
        name = match.group(1)
        required, actual, slack = (float(match.group(index)) for index in (2, 3, 4))
        if name not in found or slack < found[name][2]:
            found[name] = (required, actual, slack)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="prefix of the base's session files")
    parser.add_argument("--changed", required=True, help="prefix of the changed top's session files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    moved_total = 0
    for session in SESSIONS:
        for check in CHECKS:
            base = endpoints(pathlib.Path(f"{args.base}.{session}.{check}.endpoints.rpt"))
            changed = endpoints(pathlib.Path(f"{args.changed}.{session}.{check}.endpoints.rpt"))
            through = set(endpoints(pathlib.Path(f"{args.changed}.{session}.{check}.through.rpt")))
            through |= set(endpoints(pathlib.Path(f"{args.base}.{session}.{check}.through.rpt")))
            if not base or not changed:
                sys.exit(f"endpoint compare: no endpoints read for {session} {check}")

            # Sort each moved endpoint by its cause: a path through a changed net, a capture clock that moved (its
            # required time), or else its launch clock, input budget or data path (its arrival)
            causes = {"changed net": [], "capture clock": [], "launch or data": [], "new or gone": []}
            for name in sorted(base.keys() | changed.keys()):
                before, after = base.get(name), changed.get(name)
                if before is None or after is None:
                    causes["new or gone"].append((name, before, after))
                elif abs(after[2] - before[2]) >= MOVED_PS:
                    if name in through:
                        causes["changed net"].append((name, before, after))
                    elif abs(after[0] - before[0]) >= MOVED_PS:
                        causes["capture clock"].append((name, before, after))
                    else:
                        causes["launch or data"].append((name, before, after))
            moved = sum(len(entries) for entries in causes.values())
            moved_total += moved
            worst_base = min(entry[2] for entry in base.values())
            worst_changed = min(entry[2] for entry in changed.values())
            lines.append(f"{session} {check}: {len(changed)} endpoints, worst {worst_base:+.2f} ps in the base and "
                         f"{worst_changed:+.2f} ps changed, {moved} moved")
            for cause, entries in causes.items():
                if not entries:
                    continue
                shifts = [after[2] - before[2] for name, before, after in entries if before and after]
                span = f", {min(shifts):+.3f} to {max(shifts):+.3f} ps" if shifts else ""
                lines.append(f"  {cause}: {len(entries)}{span}")

                # Show the largest moves and the lowest slacks of each cause
                entries.sort(key=lambda entry: -abs((entry[2] or (0, 0, 0))[2] - (entry[1] or (0, 0, 0))[2]))
                for name, before, after in entries[:SHOWN]:
                    shown_before = "none" if before is None else f"{before[2]:+.3f}"
                    shown_after = "none" if after is None else f"{after[2]:+.3f}"
                    lines.append(f"    {name}: {shown_before} -> {shown_after} ps")

    text = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(text)
    print(text, end="")
    print(f"endpoint compare: {moved_total} endpoint slacks moved over the sessions")


if __name__ == "__main__":
    main()
