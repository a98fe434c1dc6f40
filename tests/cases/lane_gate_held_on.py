#!/usr/bin/env python3
"""Top with tile 4's lane clock gate held on by an inverted point_valid[5]"""

import os
import re
import subprocess
import sys

TARGET = "build/cases/lane_gate_held_on"
ENABLE = "assign lane_enable = front_valid | (|point_valid) |"
HELD = "assign lane_enable = front_valid | (|(point_valid ^ 8'h20)) |"


def write_design():
    # Copy the tile as a second module with the inverted bit in the lane gate's enable
    tile = open("rtl/cse_tile.sv").read()
    if tile.count(ENABLE) != 1:
        sys.exit("lane_gate_held_on: lane clock gate enable not found in rtl/cse_tile.sv")
    tile = re.sub(r"\bmodule cse_tile\b", "module cse_tile_held", tile.replace(ENABLE, HELD))

    # Copy the top with that module in slot 4 alone
    top, count = re.subn(r"\bcse_tile u_tile4\b", "cse_tile_held u_tile4",
                         open("rtl/cse_top.sv").read())
    if count != 1:
        sys.exit("lane_gate_held_on: u_tile4 not found in rtl/cse_top.sv")

    os.makedirs(TARGET, exist_ok=True)
    with open(f"{TARGET}/cse_tile_held.sv", "w") as handle:
        handle.write(tile)
    with open(f"{TARGET}/cse_top.sv", "w") as handle:
        handle.write(top)
    print(f"lane_gate_held_on: point_valid[5] inverted in u_tile4's lane gate, in {TARGET}")


def main():
    write_design()
    rtl = sorted(f"rtl/{name}" for name in os.listdir("rtl") if name != "cse_top.sv")
    files = (["tb/cse_ref_pkg.sv"] + rtl + [f"{TARGET}/cse_tile_held.sv", f"{TARGET}/cse_top.sv"]
             + sorted(f"tb/models/{name}" for name in os.listdir("tb/models")) + ["tb/cse_tb.sv"])

    # Build the top bench on the copy
    print("lane_gate_held_on: building the top bench")
    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4",
                            "--top-module", "cse_tb", "-Mdir", f"{TARGET}/obj"] + files,
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if build.returncode != 0:
        print(build.stdout[-4000:])
        sys.exit("lane_gate_held_on: the bench did not build")

    # Run the random run and expect the bank pin check to fail at tile 4. From a zero start the
    # workload and bins runs keep the idle lanes' values, so they pass on this design.
    test = sys.argv[1] if len(sys.argv) > 1 else "random"
    print(f"lane_gate_held_on: running +test={test}")
    run = subprocess.run([f"{TARGET}/obj/Vcse_tb", f"+test={test}", "+period_ns=0.680"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(f"{TARGET}/{test}.log", "w") as handle:
        handle.write(run.stdout)
    failures = [line for line in run.stdout.splitlines()
                if line.startswith("ERROR [") and "SRAM:" in line]
    for line in failures[:4]:
        print(line)
    others = [line for line in failures if "tile 4 bank" not in line]
    if "BENCH PASS" in run.stdout or not failures or others:
        sys.exit(f"lane_gate_held_on: FAIL, the bench did not fail at tile 4 alone "
                 f"(see {TARGET}/{test}.log)")
    print(f"lane_gate_held_on: PASS, {len(failures)} bank pin failures printed, all at tile 4")


if __name__ == "__main__":
    main()
