#!/usr/bin/env python3
"""Flat timing summary"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from verdict import report_verdict

FIELDS = ("view", "mode", "corner", "clocks", "spef_warnings", "sdc_warnings", "setup_wns", "setup_tns",
          "hold_wns", "hold_tns", "setup_path", "hold_path", "tile_setup_path", "tile_hold_path")


def read_result(path):
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} ends before its last line")
    values = {}
    for line in lines[:-1]:
        key, _, value = line.partition(" ")
        if key not in FIELDS or not value or key in values:
            raise ValueError(f"{path}: unparsed line '{line}'")
        values[key] = value
    for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "spef_warnings", "sdc_warnings"):
        if key not in values:
            raise ValueError(f"{path} has no {key}")
        values[key] = float(values[key])
    return values


def path_text(value):
    slack, start, end = value.split(" ")
    return f"{float(slack):7.1f} ps  {start} -> {end}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--input", action="append", default=[], help="NAME=PATH of an input")
    parser.add_argument("--top-source", default="", help="where the top's netlist and parasitics came from")
    options = parser.parse_args()
    folder = pathlib.Path(options.dir)
    faults = []
    lines = []

    # List the inputs
    lines.append("Inputs")
    for item in options.input:
        name, _, path = item.partition("=")
        present = pathlib.Path(path).is_file()
        lines.append(f"  {name:18s} {path}{'' if present else '  (missing)'}")
        if not present:
            faults.append(f"missing input {path}")
    lines.append(f"  top parasitics     {options.top_source}")
    if not options.top_source.startswith("extracted"):
        faults.append(f"the top's parasitics are not extracted from a routed layout ({options.top_source})")

    # Read each session's result
    results = {}
    for view in ("flat", "model"):
        for mode in options.modes.split():
            for corner in options.corners.split():
                path = folder / f"{view}.{mode}.{corner}.result"
                if not path.is_file():
                    faults.append(f"no result from the {view} {mode} {corner} session (see {path.with_suffix('.log')})")
                    continue
                try:
                    results[view, mode, corner] = read_result(path)
                except ValueError as error:
                    faults.append(str(error))

    # Tabulate the slack, flat against the tiles' timing models
    lines.append("")
    lines.append("Slack in ps, flat against the tiles' timing models")
    lines.append(f"  {'mode':6s} {'corner':6s} {'clocks':10s} {'setup WNS':>10s} {'TNS':>9s} {'model':>8s} "
                 f"{'hold WNS':>9s} {'TNS':>9s} {'model':>8s}")
    for mode in options.modes.split():
        for corner in options.corners.split():
            flat = results.get(("flat", mode, corner))
            model = results.get(("model", mode, corner))
            if flat is None:
                continue
            model_setup = f"{model['setup_wns']:8.1f}" if model else f"{'-':>8s}"
            model_hold = f"{model['hold_wns']:8.1f}" if model else f"{'-':>8s}"
            lines.append(f"  {mode:6s} {corner:6s} {flat['clocks']:10s} {flat['setup_wns']:10.1f} "
                         f"{flat['setup_tns']:9.1f} {model_setup} {flat['hold_wns']:9.1f} {flat['hold_tns']:9.1f} "
                         f"{model_hold}")
            if flat["clocks"] != "propagated":
                faults.append(f"{mode} {corner}: clocks {flat['clocks']}, since the top has no clock tree")
            if flat["setup_wns"] < 0:
                faults.append(f"{mode} {corner}: setup slack {flat['setup_wns']:.1f} ps")
            if flat["hold_wns"] < 0:
                faults.append(f"{mode} {corner}: hold slack {flat['hold_wns']:.1f} ps")

    # List the worst paths
    lines.append("")
    lines.append("Worst paths")
    order = [(view, mode, corner) for view in ("flat", "model") for mode in options.modes.split()
             for corner in options.corners.split()]
    for view, mode, corner in [key for key in order if key in results]:
        values = results[view, mode, corner]
        for key in ("setup_path", "hold_path", "tile_setup_path", "tile_hold_path"):
            if key in values:
                label = f"{view} {mode} {corner} {key.replace('_path', '')}"
                lines.append(f"  {label:28s} {path_text(values[key])}")
        for key in ("spef_warnings", "sdc_warnings"):
            if values[key] > 0:
                faults.append(f"{view} {mode} {corner}: {int(values[key])} {key.replace('_', ' ')}")

    # Give the verdict
    lines.append("")
    return report_verdict("check-flat-timing", lines, faults, folder / "flat_timing.rpt")


if __name__ == "__main__":
    sys.exit(main())
