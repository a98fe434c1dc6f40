#!/usr/bin/env python3
"""Tile with spare_out[0] tied high instead of low"""

import os
import subprocess
import sys

TARGET = "build/cases/spare_out_high"
TIED = "assign spare_out = 2'b00;"
HIGH = "assign spare_out = 2'b01;"
TILE_FILES = ["rtl/cse_clock_gate.sv", "rtl/cse_mul16.sv", "rtl/cse_spline_axis.sv",
              "rtl/cse_front.sv", "rtl/cse_rotator.sv", "rtl/cse_lane.sv"]


def main():
    # Copy the tile with spare_out[0] tied high
    tile = open("rtl/cse_tile.sv").read()
    if tile.count(TIED) != 1:
        sys.exit("spare_out_high: the spare_out tie was not found in rtl/cse_tile.sv")
    os.makedirs(TARGET, exist_ok=True)
    with open(f"{TARGET}/cse_tile.sv", "w") as handle:
        handle.write(tile.replace(TIED, HIGH))
    print(f"spare_out_high: spare_out tied to 01 in {TARGET}/cse_tile.sv")

    # Build the tile bench on the copy
    print("spare_out_high: building the tile bench")
    files = (["tb/cse_ref_pkg.sv"] + TILE_FILES + [f"{TARGET}/cse_tile.sv",
             "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/cse_tile_tb.sv"])
    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4",
                            "--top-module", "cse_tile_tb", "-Mdir", f"{TARGET}/obj"] + files,
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if build.returncode != 0:
        print(build.stdout[-4000:])
        sys.exit("spare_out_high: the bench did not build")

    # Run with seed 1 and expect the spare_out check alone to fail
    print("spare_out_high: running +seed=1")
    run = subprocess.run([f"{TARGET}/obj/Vcse_tile_tb", "+seed=1", "+period_ns=0.680"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(f"{TARGET}/run.log", "w") as handle:
        handle.write(run.stdout)
    failures = [line for line in run.stdout.splitlines() if line.startswith("ERROR [")]
    for line in failures[:4]:
        print(line)
    others = [line for line in failures if "spare_out 01" not in line]
    if "BENCH FAIL" not in run.stdout or not failures or others:
        sys.exit(f"spare_out_high: FAIL, the bench did not fail on spare_out alone "
                 f"(see {TARGET}/run.log)")
    print(f"spare_out_high: PASS, the bench failed on spare_out ({len(failures)} error lines)")


if __name__ == "__main__":
    main()
