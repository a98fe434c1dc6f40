#!/usr/bin/env python3
"""Mutants of the RTL lines changed for base revision 1"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys
import time

# Runs that meet the changed lines first, so that most mutants fail early
FIRST_RUNS = ["+test=reset_fabric", "+test=clear_start", "+test=ahb"]

# RTL files that an equivalence proof reads beside its harness
PROOF_SOURCES = ["cse_sync.sv", "cse_reset_sync.sv", "cse_status_send.sv", "cse_status_receive.sv"]


def bench_runs():
    design = json.load(open("designs/cse_top.json"))
    runs = design["bench"]["plusargs"]
    return sorted(runs, key=lambda run: FIRST_RUNS.index(run) if run in FIRST_RUNS else len(FIRST_RUNS))


def simulate(folder, rtl, run, command, limit):
    # Run the bench once on the sources in rtl and say whether it passed
    folder.mkdir(parents=True, exist_ok=True)
    files = (["tb/cse_ref_pkg.sv"] + sorted(str(path) for path in rtl.glob("*.sv"))
             + sorted(str(path) for path in pathlib.Path("tb/models").glob("*.sv")) + ["tb/cse_tb.sv"])
    name = run.replace("+test=", "").replace(" ", "_").replace("+", "").replace("=", "")
    (folder / f"{name}.f").write_text("\n".join(files + run.split() + ["+period_ns=0.680"]) + "\n")
    log = folder / f"{name}.log"
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command.replace("FILES", str(folder / f"{name}.f")), shell=True,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        return name, "hangs", time.time() - start
    lines = log.read_text(errors="replace").splitlines()
    passed = status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines
    first = next((line for line in lines if line.startswith("ERROR [")), f"exit {status}")
    return name, "passes" if passed else f"fails: {first}", time.time() - start


def prove(folder, mutant, limit):
    # Prove the mutant equal to rtl/ at the register slave, and say whether the proof passed
    source = pathlib.Path(mutant["file"])
    proof = pathlib.Path(__file__).parent / mutant["proof"]
    folder.mkdir(parents=True, exist_ok=True)
    for name in PROOF_SOURCES:
        shutil.copy(pathlib.Path("rtl") / name, folder / name)
    shutil.copy(proof.with_suffix(".sv"), folder)
    shutil.copy(proof.with_suffix(".sby"), folder / "proof.sby")
    text = source.read_text().replace(mutant["old"], mutant["new"], 1)
    module = f"module {source.stem} ("
    if text.count(module) != 1:
        return f"'{module}' is not found once in the mutant of {source}"
    (folder / f"{source.stem}_mutant.sv").write_text(text.replace(module, f"module {source.stem}_mutant (", 1))
    log = folder / "proof.log"
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        return f"the proof did not finish in {limit} s"
    lines = log.read_text(errors="replace").splitlines()
    if status == 0 and any(line.endswith("DONE (PASS, rc=0)") for line in lines):
        return None
    failed = [line.split("summary: ")[-1].strip() for line in lines if "failed assertion" in line]
    done = [line.split("] ")[-1] for line in lines if "DONE (" in line]
    return f"exit {status}, {(done or ['no verdict'])[0]}, {(failed or ['no assertion named'])[0]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--simulate", required=True, help="command line with FILES for the file list")
    parser.add_argument("--every-run", action="store_true", help="do not stop at the first failing run")
    parser.add_argument("--limit", type=int, default=600)
    parser.add_argument("--proof-limit", type=int, default=900)
    args = parser.parse_args()
    mutants = json.load(open(args.mutants))
    runs = bench_runs()
    shutil.rmtree(args.out, ignore_errors=True)

    # every run must pass without a mutant
    print(f"mutants: {len(runs)} runs of the bench on rtl/ as it is")
    clean = True
    for run in runs:
        name, verdict, seconds = simulate(args.out / "clean", pathlib.Path("rtl"), run, args.simulate, args.limit)
        print(f"mutants: clean {name} {verdict} ({seconds:.1f} s)")
        clean = clean and verdict == "passes"
    if not clean:
        print("changed-line mutants: FAIL, the bench fails without a mutant")
        return 1

    # each mutant in its own copy of rtl/
    survivors = []
    unproved = []
    rows = []
    for number, mutant in enumerate(mutants):
        folder = args.out / f"mutant_{number:02d}"
        source = pathlib.Path(mutant["file"])
        text = source.read_text()
        if text.count(mutant["old"]) != 1:
            print(f"changed-line mutants: FAIL, '{mutant['old']}' is not found once in {source}")
            return 1

        # A mutant listed as equivalent is proved, not simulated
        if "proof" in mutant:
            print(f"mutant {number} ({mutant['name']}): proving it equivalent with {mutant['proof']}")
            start = time.time()
            fault = prove(folder / "proof", mutant, args.proof_limit)
            if fault:
                unproved.append(mutant["name"])
                print(f"mutant {number} ({mutant['name']}): not proved equivalent: {fault}")
            else:
                print(f"mutant {number} ({mutant['name']}): proved equivalent ({time.time() - start:.1f} s)")
            rows.append(f"{number}\t{mutant['file']}\t{mutant['name']}\t{'not proved' if fault else 'proved equivalent'}")
            continue

        shutil.copytree("rtl", folder / "rtl")
        (folder / "rtl" / source.name).write_text(text.replace(mutant["old"], mutant["new"], 1))
        killed_by = []
        for run in runs:
            name, verdict, seconds = simulate(folder, folder / "rtl", run, args.simulate, args.limit)
            if verdict != "passes":
                killed_by.append(name)
                print(f"mutant {number} ({mutant['name']}): {name} {verdict} ({seconds:.1f} s)")
                if not args.every_run:
                    break
        if not killed_by:
            survivors.append(mutant["name"])
            print(f"mutant {number} ({mutant['name']}): survives every run")
        rows.append(f"{number}\t{mutant['file']}\t{mutant['name']}\t{' '.join(killed_by) or 'survives'}")
    (args.out / "mutants.tsv").write_text("number\tfile\tmutant\tfailing runs\n" + "\n".join(rows) + "\n")

    if survivors or unproved:
        print(f"changed-line mutants: FAIL, {len(survivors)} of {len(mutants)} survive"
              f"{': ' + ', '.join(survivors) if survivors else ''}, {len(unproved)} not proved equivalent"
              f"{': ' + ', '.join(unproved) if unproved else ''}")
        return 1
    proved = sum(1 for mutant in mutants if "proof" in mutant)
    print(f"changed-line mutants: PASS, {len(mutants) - proved} of {len(mutants)} killed, "
          f"{proved} proved equivalent")
    return 0


if __name__ == "__main__":
    sys.exit(main())
