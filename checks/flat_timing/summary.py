#!/usr/bin/env python3
"""Flat timing summary"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from verdict import report_verdict

FIELDS = ("view", "mode", "corner", "clocks", "spef_warnings", "sdc_warnings", "setup_wns", "setup_tns",
          "hold_wns", "hold_tns", "setup_path", "hold_path", "tile_setup_path", "tile_hold_path")
UNJUDGED = {
    "clock": "a clock port",
    "setup_only": "setup paths only, no hold check",
    "unconnected": "a net that reaches no cell",
    "constant": "a constant in this mode",
    "unconstrained": "no constrained path",
}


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


def read_ports(path):
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} ends before its last line")
    ports = {}
    for line in lines[:-1]:
        fields = line.split("\t")
        if len(fields) == 4:
            name, direction, slack, other = fields
            try:
                ports[name] = (direction, float(slack), other)
            except ValueError:
                raise ValueError(f"{path}: unparsed line '{line}'") from None
        elif len(fields) == 3 and fields[2] in UNJUDGED:
            ports[fields[0]] = (fields[1], fields[2], "")
        else:
            raise ValueError(f"{path}: unparsed line '{line}'")
    if not ports:
        raise ValueError(f"{path} lists no port")
    return ports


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
    parser.add_argument("--port-hold-margin", type=float, required=True, help="least hold slack of a port, in ps")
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
    port_results = {}
    for view in ("flat", "model"):
        for mode in options.modes.split():
            for corner in options.corners.split():
                path = folder / f"{view}.{mode}.{corner}.result"
                if not path.is_file():
                    faults.append(f"no result from the {view} {mode} {corner} session (see {path.with_suffix('.log')})")
                    continue
                try:
                    results[view, mode, corner] = read_result(path)
                    port_results[view, mode, corner] = read_ports(path.with_suffix(".ports"))
                except (OSError, ValueError) as error:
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

    # Judge every port's hold against the margin, in each view over its sessions
    margin = options.port_hold_margin
    lines.append("")
    lines.append(f"Port hold in ps, the worst session of each view, judged at {margin:.2f} ps or more")
    for view in ("flat", "model"):
        sessions = {key: value for key, value in port_results.items() if key[0] == view}
        if not sessions:
            continue
        worst = {}
        states = {}
        for (_, mode, corner), ports in sessions.items():
            for name, (direction, slack, other) in ports.items():
                if isinstance(slack, float):
                    if name not in worst or slack < worst[name][0]:
                        worst[name] = (slack, f"{mode} {corner}", other)
                    if slack < margin:
                        faults.append(f"{view} {mode} {corner}: {name} hold {slack:.2f} ps, below {margin:.2f} ps")
                else:
                    states.setdefault(name, set()).add(f"{mode}: {UNJUDGED[slack]}")
        ranked = sorted(worst.items(), key=lambda item: item[1][0])
        lines.append(f"  {view}: {len(worst)} ports judged")
        for name, (slack, session, other) in ranked[:8]:
            lines.append(f"    {name:20s} {slack:8.2f}  {session:12s} {other}")
        unjudged = {}
        for name in sorted(name for name in states if name not in worst):
            unjudged.setdefault("; ".join(sorted(states[name])), []).append(name)
            if all(state.endswith(UNJUDGED["unconstrained"]) for state in states[name]):
                faults.append(f"{view}: {name} has no constrained path in any session")
        for reason, names in unjudged.items():
            lines.append(f"    not judged, {len(names)} ports ({reason}):")
            for start in range(0, len(names), 6):
                lines.append("      " + " ".join(names[start:start + 6]))

    # Give the verdict
    lines.append("")
    return report_verdict("check-flat-timing", lines, faults, folder / "flat_timing.rpt")


if __name__ == "__main__":
    sys.exit(main())
