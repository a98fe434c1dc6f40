#!/usr/bin/env python3
"""Verdict of the bench on release 1.4's RTL and on the current RTL"""

import argparse
import pathlib
import re
import sys

F1_LINE = re.compile(r"ERROR \[core \d+, \d+\] status_reset (frame end step|group \d+ step) \d+: "
                     r"(PARTICLES|DROPPED|FRAMES) read \d+ at \d+, but the core reached \d+ "
                     r"[0-9.]+ ns before$")
F2_LINE = re.compile(r"ERROR \[core \d+, \d+\] clear_dropped pass (\d+) offset \d+: "
                     r"DROPPED read \d+, expected \d+, the drops among the last \d+ transfers$")
ID_LINE = re.compile(r"ERROR \[core \d+, \d+\] .*: ID base revision \[7:4\] expected 1 got 0$")
GROUP_LINE = re.compile(r"status_reset: (group \d+|frame end), (\d+) of (\d+) steps failed$")
STATUS_GROUPS = ["frame end", "group 0", "group 1", "group 2", "group 3"]


def read_run(folder, run):
    # Return the log's lines, or the reason that the run cannot be judged
    path = folder / run / "sim.log"
    try:
        lines = path.read_text(errors="replace").splitlines()
        status = int((folder / run / "status").read_text().split()[0])
    except (OSError, ValueError, IndexError) as error:
        return None, f"{run}: no log or exit status ({error})"
    if status == 124:
        return None, f"{run}: the simulation timed out"
    if not any(re.match(rf"cse_tb: {run} finished at \d+", line) for line in lines):
        return None, f"{run}: the bench did not finish (exit {status})"
    return (lines, status), None


def expect_pass(folder, run, faults):
    result, problem = read_run(folder, run)
    if problem:
        faults.append(f"current RTL, {problem}")
        return
    lines, status = result
    errors = [line for line in lines if line.startswith("ERROR")]
    if status != 0 or errors or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        first = errors[0] if errors else "no BENCH PASS"
        faults.append(f"current RTL, {run}: fails (exit {status}), {first}")
    else:
        print(f"release 1.4 bench: {run} passes on the current RTL")


def expect_failure(folder, run, pattern, what, faults):
    # The run must fail and print at least one line of its own kind; return those lines
    result, problem = read_run(folder, run)
    if problem:
        faults.append(f"release 1.4, {problem}")
        return []
    lines, status = result
    if status == 0 or "BENCH FAIL" not in lines:
        faults.append(f"release 1.4, {run}: passes, no {what} failure")
        return []
    found = [line for line in lines if pattern.match(line)]
    if not found:
        faults.append(f"release 1.4, {run}: fails, but without the {what} message")
        return []
    print(f"release 1.4 bench: {run} fails on release 1.4 with {len(found)} {what} lines, first:")
    print(f"  {found[0]}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    args = parser.parse_args()
    faults = []

    # release 1.4: F1, F2 and the ID, each by its own message
    lines = expect_failure(args.dir / "release_1_4", "status_reset", F1_LINE, "F1", faults)
    if lines:
        groups = {}
        for line in lines:
            match = GROUP_LINE.match(line)
            if match:
                groups[match.group(1)] = int(match.group(2))
        for group in STATUS_GROUPS:
            if group not in groups:
                faults.append(f"release 1.4, status_reset: no summary of {group}")
            elif groups[group] == 0:
                faults.append(f"release 1.4, status_reset: no step of {group} failed")
        print("release 1.4 bench: failed steps of status_reset: "
              + ", ".join(f"{group} {groups.get(group, '?')}" for group in STATUS_GROUPS))
    lines = expect_failure(args.dir / "release_1_4", "clear_dropped", F2_LINE, "F2", faults)
    if lines:
        passes = {F2_LINE.match(line).group(1) for line in lines if F2_LINE.match(line)}
        for single in ("0", "1"):
            if single not in passes:
                faults.append(f"release 1.4, clear_dropped: no F2 failure in pass {single}")
    expect_failure(args.dir / "release_1_4", "ahb", ID_LINE, "ID", faults)

    # current RTL: the same runs pass
    for run in ("status_reset", "clear_dropped", "ahb"):
        expect_pass(args.dir / "current", run, faults)

    for fault in faults:
        print(f"release 1.4 bench: {fault}")
    if faults:
        print(f"check-release-1-4-bench: FAIL, faults: {len(faults)}")
        return 1
    print("check-release-1-4-bench: PASS, release 1.4 fails by F1, F2 and the ID, the current RTL passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
