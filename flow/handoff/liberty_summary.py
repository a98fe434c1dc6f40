#!/usr/bin/env python3
"""Tile model against flat timing: summary"""

import argparse
import pathlib
import sys

GROUPS = ("bank_read", "bank_read_data", "bank_write", "particle_in", "particle_ready", "idle", "reset",
          "scan_in", "scan_out")
OUTPUTS = ("bank_read", "bank_write", "particle_ready", "idle", "scan_out")
CHECKS = ("setup", "hold")
VIEWS = ("flat", "model")


def read_result(path):
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} ends before its last line")
    values = {}
    for line in lines[:-1]:
        words = line.split()
        if len(words) == 2 and words[0] in ("view", "corner", "spef_warnings", "sdc_warnings"):
            values[words[0]] = words[1]
        elif len(words) == 3 and words[0] in GROUPS and words[1] == "ports":
            values[words[0], "ports"] = int(words[2])
        elif len(words) == 3 and words[0] in GROUPS and words[1] in CHECKS and words[2] == "none":
            values[words[0], words[1]] = None
        elif len(words) == 5 and words[0] in GROUPS and words[1] in CHECKS:
            values[words[0], words[1]] = (float(words[2]), words[3], words[4])
        else:
            raise ValueError(f"{path}: unparsed line '{line}'")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--better", type=float, required=True,
                        help="ps by which a group may read better through the model than flat")
    parser.add_argument("--output-worse", type=float, required=True,
                        help="ps by which an output group may read worse through the model than flat")
    parser.add_argument("--input", action="append", default=[], help="NAME=PATH of an input")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    folder = pathlib.Path(options.dir)
    corners = options.corners.split()
    faults = []
    lines = []

    # List the inputs
    # The flat timing summary lists its inputs in the same way. Each summary stays one file that
    # make runs by its path, so the few lines are repeated rather than imported across folders.
    lines.append("Inputs")
    for item in options.input:
        name, _, path = item.partition("=")
        present = pathlib.Path(path).is_file()
        lines.append(f"  {name:14s} {path}{'' if present else '  (missing)'}")
        if not present:
            faults.append(f"missing input {path}")

    # Read each session's result and reports
    results = {}
    for view in VIEWS:
        for corner in corners:
            path = folder / f"{view}.{corner}.result"
            if not path.is_file():
                faults.append(f"no result from the {view} {corner} session (see {path.with_suffix('.log')})")
                continue
            try:
                result = read_result(path)
            except ValueError as error:
                faults.append(str(error))
                continue
            for key in ("spef_warnings", "sdc_warnings"):
                if result.get(key) != "0":
                    faults.append(f"{view} {corner}: {key} {result.get(key)} (see {path.with_suffix('.log')})")
            for check in CHECKS:
                report = folder / f"{view}.{corner}.{check}.rpt"
                if not report.is_file() or "Startpoint" not in report.read_text():
                    faults.append(f"{view} {corner}: no paths in {report}")
            results[view, corner] = result

    # Tabulate the worst slack of each group, model against flat
    lines.append("")
    lines.append("Worst slack in ps by port group; difference is model less flat")
    for corner in corners:
        lines.append("")
        lines.append(f"  {corner} corner")
        lines.append(f"  {'group':16s} {'ports':>5s} {'setup flat':>11s} {'model':>8s} {'diff':>7s} "
                     f"{'hold flat':>10s} {'model':>8s} {'diff':>7s}")
        for group in GROUPS:
            row = f"  {group:16s}"
            flat = results.get(("flat", corner), {})
            model = results.get(("model", corner), {})
            ports = flat.get((group, "ports"))
            if ports is None and ("flat", corner) in results:
                faults.append(f"flat {corner}: group {group} not read")
            if ports is not None and ports != model.get((group, "ports"), ports):
                faults.append(f"{corner}: group {group} has {ports} ports flat and "
                              f"{model.get((group, 'ports'))} in the model")
            row += f" {ports if ports is not None else '-':>5}"
            for check in CHECKS:
                figures = []
                for view, values in (("flat", flat), ("model", model)):
                    if (view, corner) not in results:
                        figures.append(None)
                        continue
                    path = values.get((group, check))
                    if path is None:
                        faults.append(f"{view} {corner}: no {check} path for group {group}")
                    figures.append(path)
                width = 11 if check == "setup" else 10
                row += f" {figures[0][0] if figures[0] else '-':>{width}}"
                row += f" {figures[1][0] if figures[1] else '-':>8}"
                if figures[0] and figures[1]:
                    difference = round(figures[1][0] - figures[0][0], 1)
                    row += f" {difference:>+7.1f}"
                    if difference > options.better:
                        faults.append(f"{corner}: {group} {check} reads {difference:.1f} ps better than flat "
                                      f"through the model (at most {options.better:.1f} ps)")
                    if group in OUTPUTS and -difference > options.output_worse:
                        faults.append(f"{corner}: {group} {check} reads {-difference:.1f} ps worse than flat "
                                      f"through the model, so its delay arcs are derated twice "
                                      f"(at most {options.output_worse:.1f} ps)")
                else:
                    row += f" {'-':>7s}"
            lines.append(row)

    # Name the worst paths of each session
    for (view, corner), values in sorted(results.items()):
        lines.append("")
        lines.append(f"Worst paths, {view} view, {corner} corner")
        for group in GROUPS:
            for check in CHECKS:
                path = values.get((group, check))
                if path:
                    lines.append(f"  {group:16s} {check:5s} {path[0]:7.1f}  {path[1]} -> {path[2]}")

    lines.append("")
    for fault in faults:
        lines.append(f"check-tile-liberty: {fault}")
    lines.append(f"check-tile-liberty: {'FAIL' if faults else 'PASS'}")
    text = "\n".join(lines) + "\n"
    pathlib.Path(options.report).write_text(text)
    print(text, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
