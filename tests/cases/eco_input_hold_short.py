#!/usr/bin/env python3
"""ECO stage's input hold check on session tables with one input short"""

import argparse
import os
import re
import shutil
import subprocess
import sys

SESSIONS = ("func/fast", "func/slow", "shift/fast", "shift/slow")

CHECK = r"""
source flow/cse_top/corner_sessions.tcl
set outs {}
foreach session {%s} {
  lappend outs [list $session $::env(CASE_DIR)/[string map {/ .} $session]]
}
if {[catch {check_input_hold [read_sessions $outs] $::env(CASE_MARGIN)} message]} {
  puts "check failed: $message"
  exit 1
}
"""


def run_check(folder, margin):
    environment = dict(os.environ, CASE_DIR=folder, CASE_MARGIN=str(margin), SDC="", SHIFT_SDC="")
    result = subprocess.run(["tclsh"], input=CHECK % " ".join(SESSIONS), text=True, capture_output=True,
                            env=environment)
    return result.returncode, (result.stdout + result.stderr).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix", help="session tables of a layout, such as build/cse_top/eco.verdict")
    parser.add_argument("folder", help="where the copies go")
    parser.add_argument("--port", default="particle_data[24]")
    parser.add_argument("--slack", type=float, default=1.0, help="hold slack in ps that the port is given")
    options = parser.parse_args()
    margin = float(re.search(r"^set port_hold_margin ([0-9.]+)$", open("flow/cse_top/port_hold_trim.tcl").read(),
                             re.MULTILINE).group(1))

    # Copy the tables as they are, and check them
    good = os.path.join(options.folder, "good")
    bad = os.path.join(options.folder, "bad")
    for folder in (good, bad):
        os.makedirs(folder, exist_ok=True)
    for session in SESSIONS:
        name = session.replace("/", ".")
        for kind in ("inputs", "slack"):
            shutil.copy(f"{options.prefix}.{name}.{kind}.tsv", os.path.join(good, f"{name}.{kind}.tsv"))
    status, text = run_check(good, margin)
    print(f"eco_input_hold_short: tables as written: {text}")
    if status != 0:
        sys.exit("eco_input_hold_short: FAIL, the check fails on the tables as written")

    # Give the port less hold in every session that times it, and check again
    changed = 0
    for session in SESSIONS:
        name = session.replace("/", ".")
        shutil.copy(os.path.join(good, f"{name}.slack.tsv"), os.path.join(bad, f"{name}.slack.tsv"))
        with open(os.path.join(good, f"{name}.inputs.tsv")) as reader, \
                open(os.path.join(bad, f"{name}.inputs.tsv"), "w") as writer:
            for line in reader:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == options.port:
                    fields[1] = f"{options.slack:.4f}"
                    changed += 1
                writer.write("\t".join(fields) + "\n")
    if not changed:
        sys.exit(f"eco_input_hold_short: FAIL, no session times {options.port}")
    status, text = run_check(bad, margin)
    print(f"eco_input_hold_short: {options.port} at {options.slack:g} ps: {text}")
    if status == 0 or f"{options.port} {options.slack:.2f} ps" not in text:
        sys.exit(f"eco_input_hold_short: FAIL, the check did not fail on {options.port}")
    print(f"eco_input_hold_short: PASS, the check fails on {options.port} below the {margin:g} ps margin")


if __name__ == "__main__":
    main()
