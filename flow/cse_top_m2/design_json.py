#!/usr/bin/env python3
"""Design description of a patched copy of the sources"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="design description of the base")
    parser.add_argument("--sources", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Point the RTL and the bench at the patched copy
    design = json.load(open(args.base))
    moved = lambda paths: [f"{args.sources}/{path}" if path.startswith(("rtl/", "tb/")) else path for path in paths]
    design["files"] = moved(design["files"])
    design["bench"]["files"] = moved(design["bench"]["files"])
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"design json: {len(design['files'])} sources and {len(design['bench']['plusargs'])} bench runs in {args.out}")


if __name__ == "__main__":
    main()
