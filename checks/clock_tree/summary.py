#!/usr/bin/env python3
"""Clock tree summary"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from verdict import report_verdict

KEYS = ("parasitics", "heading", "line", "figure", "fault", "verdict")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--levels", default="cse_tile cse_top")
    parser.add_argument("--input", action="append", default=[], help="LEVEL=LAYOUT")
    options = parser.parse_args()
    folder = pathlib.Path(options.dir)
    layouts = dict(item.split("=", 1) for item in options.input)
    lines = []
    faults = []

    for level in options.levels.split():
        lines.append(f"{level}: {layouts.get(level, '')}")
        path = folder / f"{level}.result"
        if not path.is_file():
            faults.append(f"{level}: no result (see {folder / (level + '.log')})")
            lines.append("")
            continue
        verdict = None
        for line in path.read_text().splitlines():
            key, _, value = line.partition(" ")
            if key not in KEYS or not value:
                faults.append(f"{path}: unparsed line '{line}'")
            elif key == "parasitics":
                lines.append(f"  parasitics {value}")
                if value != "extracted":
                    faults.append(f"{level}: parasitics {value}, not extracted from a routed layout")
            elif key == "heading":
                lines.append(f"  {value}")
            elif key == "line":
                lines.append(f"    {value}")
            elif key == "fault":
                faults.append(f"{level}: {value}")
            elif key == "verdict":
                verdict = value
        if verdict not in ("PASS", "FAIL"):
            faults.append(f"{path} has no verdict")
        lines.append("")

    return report_verdict("check-clock-tree", lines, faults, folder / "clock_tree.rpt")


if __name__ == "__main__":
    sys.exit(main())
