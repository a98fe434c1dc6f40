#!/usr/bin/env python3
"""Top whose ID register differs from the register map in each of its three fields"""

import os
import subprocess
import sys

TARGET = "build/cases/id_fields_changed"
CHANGES = [
    ("localparam logic [23:0] ID_CODE = 24'h43_5345;",
     "localparam logic [23:0] ID_CODE = 24'h43_5344;"),
    ("localparam logic [3:0]  BASE_REVISION = 4'h1;",
     "localparam logic [3:0]  BASE_REVISION = 4'h2;"),
    ("localparam logic [3:0]  METAL_REVISION = 4'h1;",
     "localparam logic [3:0]  METAL_REVISION = 4'h0;"),
]
FIELDS = ["ID code [31:8]", "ID base revision [7:4]", "ID metal revision [3:0]"]


def main():
    # Copy the AHB slave with every ID field changed
    slave = open("rtl/cse_ahb_slave.sv").read()
    for old, new in CHANGES:
        if slave.count(old) != 1:
            sys.exit(f"id_fields_changed: '{old}' not found in rtl/cse_ahb_slave.sv")
        slave = slave.replace(old, new)
    os.makedirs(TARGET, exist_ok=True)
    with open(f"{TARGET}/cse_ahb_slave.sv", "w") as handle:
        handle.write(slave)
    print(f"id_fields_changed: ID 4353_4420 instead of 4353_4511 in {TARGET}/cse_ahb_slave.sv")

    # Build the top bench on the copy
    rtl = sorted(f"rtl/{name}" for name in os.listdir("rtl") if name != "cse_ahb_slave.sv")
    files = (["tb/cse_ref_pkg.sv"] + rtl + [f"{TARGET}/cse_ahb_slave.sv"]
             + sorted(f"tb/models/{name}" for name in os.listdir("tb/models")) + ["tb/cse_tb.sv"])
    print("id_fields_changed: building the top bench")
    build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4",
                            "--top-module", "cse_tb", "-Mdir", f"{TARGET}/obj"] + files,
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if build.returncode != 0:
        print(build.stdout[-4000:])
        sys.exit("id_fields_changed: the bench did not build")

    # Run the ahb run and expect a failure for each field, and for nothing else
    print("id_fields_changed: running +test=ahb")
    run = subprocess.run([f"{TARGET}/obj/Vcse_tb", "+test=ahb", "+period_ns=0.680"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(f"{TARGET}/ahb.log", "w") as handle:
        handle.write(run.stdout)
    failures = [line for line in run.stdout.splitlines() if line.startswith("ERROR [")]
    for field in FIELDS:
        named = [line for line in failures if field in line]
        print(f"id_fields_changed: {len(named)} failures name the {field}")
        if named:
            print(named[0])
    missing = [field for field in FIELDS if not any(field in line for line in failures)]
    others = [line for line in failures if not any(field in line for field in FIELDS)]
    if "BENCH FAIL" not in run.stdout or missing or others:
        sys.exit(f"id_fields_changed: FAIL, the bench did not fail on each ID field alone "
                 f"(see {TARGET}/ahb.log)")
    print("id_fields_changed: PASS, every ID field's check failed")


if __name__ == "__main__":
    main()
